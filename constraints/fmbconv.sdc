# Timing constraints of fmbconv, in ps and fF

# Mode
# Sign-off names the mode, func or shift, in SIGNOFF_MODE. The flow leaves it
# unset and gets func with scan_en left free, so that placement and repair
# see the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "fmbconv.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set register_period 10000
} else {
    set core_period 909
    set register_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name rclk -period $register_period [get_ports rclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks rclk]

# Scan enable
# scan_en selects the scan input of every flop and opens every clock gate, so
# each sign-off mode holds it at its value.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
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
# Every input, clocks and resets too, is driven by the buffer of the budgets,
# and every output carries their load, in every mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the port registers. The
# functional ports keep their budgets in shift as well, since they stay
# connected while the chains shift.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival rclk]

proc port_budget {side inputs outputs input_delay output_delay} {
    if {[llength $inputs]} {
        set_input_delay {*}$side -max $input_delay $inputs
        set_input_delay {*}$side -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$side -max $output_delay $outputs
        set_output_delay {*}$side -min 0 $outputs
    }
}

# Feature input and weight load (west)
port_budget $core_side [get_ports {feat_in_valid feat_in_data[*]}] [get_ports feat_in_ready] 360 455
port_budget $core_side [get_ports {wload_valid wload_addr[*] wload_data[*]}] [get_ports wload_ready] 410 455

# Activation output (east)
port_budget $core_side [get_ports act_out_ready] [get_ports {act_out_valid act_out_data[*]}] 455 455

# Register port and interrupt (north)
port_budget $register_side [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] \
    [get_ports {reg_ack reg_rdata[*]}] 2500 2500
port_budget $core_side {} [get_ports irq_done] 0 360

# Scan (north)
# Chains 0 to 14 shift on clk and chain 15 on rclk. Outside shift the scan
# ports stay connected to the chain ends, so they get the core budget of the
# other interfaces.
set scan_budget [expr {$mode eq "shift" ? 3000 : 455}]
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains $chain
}
port_budget $core_side [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]] \
    [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]] $scan_budget $scan_budget
port_budget $register_side [get_ports {scan_in[15]}] [get_ports {scan_out[15]}] $scan_budget $scan_budget
if {$mode eq "flow"} {
    set_input_delay {*}$core_side 0 [get_ports scan_en]
}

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
