# Views, the previous stage's database and the constraints

source flow/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Libraries by corner
# Stages before the tree see the slow corner alone. Later stages set corners
# to slow and fast, so that hold is repaired at the fast one, and the timing
# views set it to the one corner they describe.
if {![info exists corners]} {
    set corners slow
}
set corner_libraries [dict create slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env([dict get $corner_libraries $corner]) $::env(MACRO_LIB_FILES)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env([dict get $corner_libraries $corners]) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
}

if {[info exists input_path]} {
    read_db $input_path
} elseif {[info exists input_def]} {
    read_def $input_def
} elseif {[info exists input_db]} {
    read_db $results/$input_db
} else {
    read_verilog $results/1_synth.v
    link_design $::env(DESIGN)
}

source $::env(RC_FILE)
# The platform leaves M8 and M9 without resistance, which stops power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The platform's clock estimate (51 ohm/um) is a lower-layer mix; the tree is
# routed on M4 to M7 and estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Constraints
# Every query in the constraints must find its objects, so an empty result of
# a query without -quiet is recorded and stops the stage. Once the tree is
# built (clock_tree_built), the port budgets count from its mean arrival, so
# a stage reads the constraints again after the tree or the wires change.
proc note_unmatched {command code result operation} {
    if {$code == 0 && $result eq "" && "-quiet" ni $command} {
        lappend ::unmatched_queries $command
    }
}

proc read_constraints {} {
    set ::unmatched_queries {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        trace add execution $query leave note_unmatched
    }
    read_sdc $::env(SDC_FILE)
    foreach query $queries {
        trace remove execution $query leave note_unmatched
    }
    if {[llength $::unmatched_queries]} {
        error "constraints: [llength $::unmatched_queries] queries match nothing: [join $::unmatched_queries {; }]"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        # The SRAM inputs have a hold margin of their own (doc/flow.rst,
        # section Clock tree): the difference to the margin of the other
        # endpoints goes on the SRAMs' clock pins as hold uncertainty, in the
        # flow's reading only. The timing views keep the constraints as they
        # are (SIGNOFF_MODE is set there).
        if {![info exists ::SIGNOFF_MODE]} {
            set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
            set extra [expr {$::sram_hold_margin - $::hold_margin}]
            set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $extra}] $memory_clocks
        }
    }
}

# Extraction
# The timer takes an extraction only through a SPEF, so the wires are written
# out and read back.
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Clock leaves of clk whose earliest flop clocks more than aim ahead of the
# latest clock pin, SRAMs included. With a guard, a leaf is left out where a
# path from one of its flops has less setup slack than that.
proc early_clock_leaves {aim {guard ""}} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "clk"} {
            lappend pins $pin
        }
    }
    set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
    set latest -1e9
    foreach pin [concat $pins $memory_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set earliest [dict create]
    set launch_slack [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} {
            dict set earliest $net $arrival
        }
        if {$guard ne ""} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set slack [get_property [sta::db_to_sta_pin $output] slack_max]
                    if {![dict exists $launch_slack $net] || $slack < [dict get $launch_slack $net]} {
                        dict set launch_slack $net $slack
                    }
                }
            }
        }
    }
    set leaves {}
    dict for {net arrival} $earliest {
        if {$arrival < $latest - $aim &&
            ($guard eq "" || ![dict exists $launch_slack $net] || [dict get $launch_slack $net] >= $guard)} {
            lappend leaves $net
        }
    }
    return $leaves
}

read_constraints
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists input_db] || [info exists input_path] || [info exists input_def]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
