# Fill, detailed route, and the timing on extracted wires

set corners {slow fast}
set clock_tree_built 1
set input_db 7_route_global.odb
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]

# Gate
# Detailed routing is the longest stage, so it starts only from a global
# route without overflow, which the global route stage ensures, and with setup
# at most route_setup_floor short.
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$route_setup_floor} {
    error [format "route: setup slack %.1f ps at global route, under -%s" $setup_slack $route_setup_floor]
}

# Fill
# Fill goes in ahead of the router, which then keeps its wires clear of the
# decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
regexp {^(M\d)-(M\d)$} $signal_layers -> bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $reports/8_route_drc_first.rpt {*}$route_options

# Threshold recovery
# Setup repair swapped cells to SLVT on estimated wires. On the extracted
# wires, each SLVT cell off the clock tree goes back to LVT, the cell with the
# most slack first, unless the worst setup slack through it would fall under
# recover_margin. The two flavours share their footprint, so no wire changes.
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set worst [expr {min($worst, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
        }
    }
    return $worst
}

extract_wires $results/8_route_0.spef
read_constraints
set candidates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> cell]} {
        continue
    }
    set lvt [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    set clock 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr outputs
            if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
    }
    if {$lvt ne "NULL" && $outputs > 0 && !$clock} {
        lappend candidates [list [output_slack $inst] $inst $lvt [$inst getMaster]]
    }
}
set recovered 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack inst lvt slvt
    if {$slack < $recover_margin} {
        break
    }
    replace_cell $inst $lvt
    if {[output_slack $inst] < $recover_margin} {
        replace_cell $inst $slvt
    } else {
        incr recovered
    }
}
puts "route: $recovered of [llength $candidates] SLVT cells back to LVT"

# Hold, slew and early clock leaves on extracted wires
# Hold is repaired on the extracted wires, with the fill taken out to make
# room. Every net whose cells are new, moved or resized loses its wires and
# is routed again. The new wires move a few other paths, so the round repeats
# until the worst hold on the extracted wires reaches route_hold_floor.
# The tree builder bounds the clock slew on its own estimate of the wires,
# and a routed leaf can end over that bound. In the same rounds, the driver of
# every clock pin whose slew at SS is over clock_max_slew takes the next
# stronger cell of its kind, and so does the driver of every data net over
# the slew limit of the libraries. In the first round, a clock leaf still
# more than routed_leaf_aim ahead of the latest clock pin gets a clock buffer
# behind it, unless a path from its flops would then lose setup.
proc slow_clock_drivers {limit stronger} {
    set drivers [dict create]
    set pins [concat [all_registers -clock_pins] \
        [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]
    foreach pin $pins {
        if {[get_property $pin slew_max] <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                if {![dict exists $stronger [[$driver getMaster] getName]]} {
                    error "route: clock slew over $limit ps at [get_full_name $pin], driven by a\
                        [[$driver getMaster] getName] with no stronger cell"
                }
                dict set drivers [$driver getName] $driver
            }
        }
    }
    dict values $drivers
}

proc slow_data_drivers {stronger} {
    set report [file join $::reports 8_route_slew_round.txt]
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    file delete $report
    set drivers [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> name]} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                if {![dict exists $stronger [[$driver getMaster] getName]]} {
                    error "route: slew over the limit at $name, driven by a\
                        [[$driver getMaster] getName] with no stronger cell"
                }
                dict set drivers [$driver getName] $driver
            }
        }
    }
    dict values $drivers
}

file delete -force $reports/8_route_drc.rpt
# The finish stage reads the extraction of the last round.
file delete -force {*}[glob -nocomplain $results/8_route_*.spef]
for {set round 1} {1} {incr round} {
    extract_wires $results/8_route_$round.spef
    read_constraints
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slow_drivers [slow_clock_drivers $clock_max_slew $stronger_clock_cells]
    set slow_data [slow_data_drivers $stronger_data_cells]
    set early_leaves {}
    if {$round == 1} {
        set early_leaves [early_clock_leaves $routed_leaf_aim $leaf_launch_guard]
    }
    puts [format "route: worst hold %.1f ps on extracted wires, %d clock and %d data drivers over the slew bound,\
        %d early clock leaves, round %d" $hold [llength $slow_drivers] [llength $slow_data] [llength $early_leaves] \
        $round]
    if {$hold >= $route_hold_floor && ![llength $slow_drivers] && ![llength $slow_data] && ![llength $early_leaves]} {
        break
    }
    if {$round > $route_hold_rounds} {
        error [format "route: worst hold %.1f ps, %d clock and %d data drivers over the slew bound after %d rounds" \
            $hold [llength $slow_drivers] [llength $slow_data] $route_hold_rounds]
    }

    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    foreach driver $slow_drivers {
        set master [[$driver getMaster] getName]
        puts "route: [$driver getName] $master to [dict get $stronger_clock_cells $master] for clock slew"
        replace_cell $driver [dict get $stronger_clock_cells $master]
    }
    foreach driver $slow_data {
        set master [[$driver getMaster] getName]
        puts "route: [$driver getName] $master to [dict get $stronger_data_cells $master] for slew"
        replace_cell $driver [dict get $stronger_data_cells $master]
    }
    foreach net $early_leaves {
        puts "route: clock buffer behind [$net getName], an early leaf"
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
            -buffer_name leaf_delay -net_name leaf_delay
    }
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_delay_cells]
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: [dict size $touched] nets routed again after hold repair"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/8_route_drc.rpt {*}$route_options
}

if {![file exists $reports/8_route_drc.rpt]} {
    file copy $reports/8_route_drc_first.rpt $reports/8_route_drc.rpt
}

# Antennas
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing
# and no diodes are placed; it stays in the flow for a kit that has them.
check_antennas -report_file $reports/8_antennas.txt

# Timing on extracted wires
set timing $reports/8_route_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
foreach corner $corners {
    set stream [open $timing a]
    puts $stream "\n== $corner"
    close $stream
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 -corner $corner >> $timing
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 -corner $corner >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_route_limits.txt
report_clock_skew > $reports/8_route_clock.txt
report_clock_latency >> $reports/8_route_clock.txt
report_design_area

write_db $results/8_route.odb
