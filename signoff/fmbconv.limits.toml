# Fused-MBConv engine: the specification's limits for the flat block fmbconv
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]               # IR-analysis estimates
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.0
fakeram_32x46 = 1.0

[timing]
max_delay_ns = 0.909           # longest bound on a crossing or an asynchronous input

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# Port budgets by interface
[[timing.port]]
name = "feat_in_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "wload_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "act_out_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "irq_done"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# One output pixel per 512 cycles on a 32-128-32 layer
[[goal]]
figure = "bench_pixel_cycles"
max = 512

# A 16x4-pixel tile in under 40,000 cycles
[[goal]]
figure = "bench_tile_cycles"
max = 39999

# Outline at RTL freeze: 52% starting utilization, 2.2:1, from the frozen
# synthesized area (core 364.554 x 163.350 um, die 368.874 x 167.670 um)
[[goal]]
figure = "die_area_um2"
min = 61700
max = 62000
