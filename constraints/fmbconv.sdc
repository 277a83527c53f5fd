# Timing constraints of fmbconv, modes func and shift, in ps and fF

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times func.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "fmbconv.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
    set core_period 909
    set register_period 5000
} else {
    set core_period 10000
    set register_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock
create_clock -name rclk -period $register_period [get_ports rclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks rclk]

# Scan enable
# scan_en selects the scan inputs of every flop and opens every clock gate, so each mode holds it.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry twice the cells' derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival rclk]

# Feature input (west)
set feature_inputs [get_ports {feat_in_valid feat_in_data[*]}]
set_input_delay {*}$core_side -max 360 $feature_inputs
set_input_delay {*}$core_side -min 0 $feature_inputs
set_output_delay {*}$core_side -max 455 [get_ports feat_in_ready]
set_output_delay {*}$core_side -min 0 [get_ports feat_in_ready]

# Weight load (west)
set weight_inputs [get_ports {wload_valid wload_addr[*] wload_data[*]}]
set_input_delay {*}$core_side -max 410 $weight_inputs
set_input_delay {*}$core_side -min 0 $weight_inputs
set_output_delay {*}$core_side -max 455 [get_ports wload_ready]
set_output_delay {*}$core_side -min 0 [get_ports wload_ready]

# Activation output (east)
set_input_delay {*}$core_side -max 455 [get_ports act_out_ready]
set_input_delay {*}$core_side -min 0 [get_ports act_out_ready]
set activation_outputs [get_ports {act_out_valid act_out_data[*]}]
set_output_delay {*}$core_side -max 455 $activation_outputs
set_output_delay {*}$core_side -min 0 $activation_outputs

# Interrupt (north)
set_output_delay {*}$core_side -max 360 [get_ports irq_done]
set_output_delay {*}$core_side -min 0 [get_ports irq_done]

# Register port (north)
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 2500 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 2500 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Scan (north)
# Chains 0 to 14 shift on clk and chain 15 on rclk. In func the ports still
# connect to the chain ends, so they get a core-cycle budget there.
if {$mode eq "shift"} {
    set scan_budget 3000
} else {
    set scan_budget 455
}
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$register_side -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_side -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock rclk 0 [get_ports rrst_n]
# rst_n and rrst_n are asynchronous at the pins and synchronized inside, so
# they get a one-core-cycle bound from the pin instead of a clock relation.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
# The reset synchronizers take any arrival at the pins, so no hold applies.
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# Register crossing
# The register request crosses by a four-phase handshake through two-flop
# synchronizers, with address and data held while it is open. Every path
# between the clocks is bounded to one core cycle in place of a period relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
# The synchronizers settle whatever arrives in the crossing, so no hold applies between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
