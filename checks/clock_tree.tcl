# Clock insertion delay and skew at the slow corner, on a DEF after clock tree synthesis

set insertion_limit 350.0
set skew_limit 80.0
# Release 1.3 aims lower than the limit
set skew_goal 65.0

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted parasitics"
} else {
    # The platform's clock wire (51 ohm/um) is more resistive than any layer
    # the tree is routed on (M4 to M7), so the tree is estimated as on M5, as
    # in the flow.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Sinks by clock
# Every register clock pin counts, the SRAM clk pins among them; clock gate
# pins are part of the tree and do not.
set faults {}
set sinks(clk) {}
set sinks(rclk) {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk rclk}} {
        lappend faults "[get_full_name $pin] is clocked by '$clocks'"
        continue
    }
    lappend sinks([lindex $clocks 0]) $pin
}
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
if {[llength $memory_pins] != 20} {
    lappend faults "[llength $memory_pins] SRAM clk pins, not 20"
}
foreach pin $memory_pins {
    if {$pin ni $sinks(clk)} {
        lappend faults "[get_full_name $pin] is not a sink of clk"
    }
}

# SRAM clock gates
# Each SRAM's clock comes from a clock gate of its own, whose enable is the
# macro's chip enable and whose test enable is tied low, so that the gate
# follows the chip enable in every mode. Repair may put buffers or pairs of
# inverters on either pin's net, so each is traced back through them to its
# logic driver. A single inverter is logic and ends the trace.
proc net_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    return $driver
}

proc logic_driver {iterm} {
    while {1} {
        set driver [net_driver $iterm]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set iterm [[$driver getInst] findITerm A]
            continue
        }
        if {[regexp {^INV} $master]} {
            set before [net_driver [[$driver getInst] findITerm A]]
            if {$before ne "" && [regexp {^INV} [[[$before getInst] getMaster] getName]]} {
                set iterm [[$before getInst] findITerm A]
                continue
            }
        }
        return $driver
    }
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set gate [logic_driver [$inst findITerm clk]]
    if {$gate ne ""} {
        set gate [$gate getInst]
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        lappend faults "$name/clk is not driven by a clock gate"
        continue
    }
    set enable [logic_driver [$gate findITerm ENA]]
    if {$enable eq "" || $enable ne [logic_driver [$inst findITerm ce_in]]} {
        lappend faults "$name: the enable of [$gate getName] is not ce_in"
    }
    set test_driver [logic_driver [$gate findITerm SE]]
    if {$test_driver eq "" || ![string match TIELO* [[[$test_driver getInst] getMaster] getName]]} {
        lappend faults "$name: the test enable of [$gate getName] is not tied low"
    }
}

# Latest arrival of the rising edge at each sink, with the late derate
proc spread {pins} {
    set latest {-1e30 ""}
    set earliest {1e30 ""}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend ::faults "[get_full_name $pin] has no clock arrival"
            continue
        }
        if {$arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
    list $latest $earliest
}

set verdict PASS
foreach clock {clk rclk} {
    set count [llength $sinks($clock)]
    if {$count == 0} {
        lappend faults "clock $clock reaches no register"
        continue
    }
    lassign [spread $sinks($clock)] latest earliest
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "clock_tree: %s, %d sinks, %s" $clock $count $parasitics]
    puts [format "clock_tree: %s latest   %6.1f ps at %s" $clock {*}$latest]
    puts [format "clock_tree: %s earliest %6.1f ps at %s" $clock {*}$earliest]
    if {$clock eq "clk"} {
        set insertion_verdict [expr {[lindex $latest 0] <= $insertion_limit ? "PASS" : "FAIL"}]
        set skew_verdict [expr {$skew <= min($skew_limit, $skew_goal) ? "PASS" : "FAIL"}]
        puts [format "clock_tree: clk insertion delay %.1f ps, limit %.0f: %s" [lindex $latest 0] $insertion_limit $insertion_verdict]
        puts [format "clock_tree: clk skew %.1f ps, limit %.0f, goal %.0f: %s" $skew $skew_limit $skew_goal $skew_verdict]
        if {"FAIL" in [list $insertion_verdict $skew_verdict]} {
            set verdict FAIL
        }
    } else {
        puts [format "clock_tree: %s insertion delay %.1f ps, skew %.1f ps (no limit)" $clock [lindex $latest 0] $skew]
    }
}

foreach text $faults {
    puts "FAULT $text"
}
if {[llength $faults]} {
    set verdict FAIL
}
puts "clock_tree: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
