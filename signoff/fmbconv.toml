# Sign-off configuration of the flat block fmbconv
include = "signoff/fmbconv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fmbconv/results/1_synth.v"
def = "build/fmbconv/final/fmbconv.def"
gds = "build/fmbconv/final/fmbconv.gds"

# Goals of release 1.3 (specification, section Power): workload power 20%
# under release 1.2's 140.6 mW, leakage and placed cells under release 1.2's,
# and its slack kept. Hold buffers, the SLVT share, clock skew and the SRAM
# inputs' hold are goals of the own checks.
[[goal]]
figure = "power_mw"
max = 112.0

[[goal]]
figure = "leakage_power_mw"
max = 2.80

[[goal]]
figure = "placed_cells"
max = 74236

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

# SRAM macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fmbconv.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmbconv.sdc"]

# Asynchronous inputs and the register crossing
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "reset pins, asynchronous at the block edge, synchronized in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_flag", "u_regs.core_flag_repeat", "u_regs.port_flag_answer", "u_regs.u_port.core_flag_answer", "u_regs.u_port.port_flag", "u_regs.u_port.request"]
reason = "request and acknowledge levels of the four-phase register handshake, each domain's reset flag and its answer, and the core flag's repeat mark, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.u_port.reg_rdata"]
reason = "read data held in the core while the acknowledge level is high, sampled on rclk only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.command_write", "u_regs.u_port.command_data", "u_regs.u_port.command_address"]
to = ["u_regs.access_write", "u_regs.access_data", "u_regs.access_address"]
reason = "register command held on rclk while the request level is high, copied in the core only after the synchronized request"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 23; the port keeps the full 32-bit width of the NPU register bus"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Ports the locked budgets leave out of a mode, and the clock and reset drivers
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rrst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "feat_in_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "wload_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "act_out_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "irq_done"
modes = ["shift"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Hand-off views kept in the repository, equal to the ones built from the layout
[[rebuilt]]
committed = "views/fmbconv.lef"
built = "build/fmbconv/views/fmbconv.lef"

[[rebuilt]]
committed = "views/fmbconv_*.lib"
built = "build/fmbconv/views/fmbconv_*.lib"
