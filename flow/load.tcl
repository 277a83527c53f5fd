# Views, the previous stage's database and the constraints

source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

if {[info exists input_db]} {
    read_db $results/$input_db
} else {
    read_verilog $results/1_synth.v
    link_design $::env(DESIGN)
}

# Constraints
# Every query in the constraints must find its objects, so an empty result of
# a query without -quiet is recorded and stops the stage.
set unmatched_queries {}
proc note_unmatched {command code result operation} {
    if {$code == 0 && $result eq "" && "-quiet" ni $command} {
        lappend ::unmatched_queries $command
    }
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $sdc_queries {
    trace add execution $query leave note_unmatched
}
read_sdc $::env(SDC_FILE)
foreach query $sdc_queries {
    trace remove execution $query leave note_unmatched
}
if {[llength $unmatched_queries]} {
    error "constraints: [llength $unmatched_queries] queries match nothing: [join $unmatched_queries {; }]"
}
source $::env(RC_FILE)
# The platform leaves M8 and M9 without resistance, which stops power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists input_db]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
