# Every spare as it was planned: there, of its cell, locked, untouched and tied

proc check_spares {report_file} {
    set block [ord::get_db_block]
    set clusters [lsort -unique [lmap inst [$block getInsts] {
        expr {[regexp {^(spare_c\d+)_} [$inst getName] -> prefix] ? $prefix : [continue]}
    }]]
    set faults {}
    set counts [dict create]
    foreach prefix $clusters {
        foreach {kind count} $::spare_mix {
            for {set i 0} {$i < $count} {incr i} {
                set name ${prefix}_[string tolower $kind]_$i
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    lappend faults "$name is missing"
                    continue
                }
                dict incr counts $kind
                set master [[$inst getMaster] getName]
                if {$master ne "${kind}_ASAP7_75t_$::spare_flavour"} {
                    lappend faults "$name is a $master"
                }
                if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
                    lappend faults "$name is [$inst getPlacementStatus]"
                }
                if {![$inst isDoNotTouch]} {
                    lappend faults "$name is not under dont_touch"
                }
                set flop [[$inst getMaster] isSequential]
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
                    if {[$iterm isOutputSignal] && !$flop && $net ne "NULL"} {
                        lappend faults "$name/$pin drives $net_name"
                    } elseif {[$iterm isInputSignal] && (!$flop || $pin eq "D") &&
                              ![string match ${prefix}_tie_net_* $net_name]} {
                        lappend faults "$name/$pin is on '$net_name', not a tie net of its cluster"
                    } elseif {$flop && $pin in {CLK SE SI QN} && $net eq "NULL"} {
                        lappend faults "$name/$pin is open"
                    }
                }
            }
        }
    }
    set stream [open $report_file w]
    puts $stream "clusters [llength $clusters]"
    dict for {kind count} $counts {
        puts $stream [format "%-10s %5d" $kind $count]
    }
    puts $stream "faults [llength $faults]"
    foreach fault [lrange $faults 0 49] {
        puts $stream "  $fault"
    }
    close $stream
    if {[llength $faults]} {
        error "spares: [llength $faults] faults, such as [lindex $faults 0]"
    }
    puts "spares: [llength $clusters] clusters as planned"
}
