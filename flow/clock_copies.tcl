# Later clocks for the launch side of register copies
#
# Several wide registers are copied whole from one clock-gated group into
# another with no logic between (the window's fill columns into the current
# copy, the tap weights' stations into their shadows). The tree gives each
# gate its own branch, so a capture branch can arrive a few picoseconds after
# its launch branch, and with the 10 ps hold uncertainty every bit of such a
# copy then needs a hold buffer. Here the launch branch of each wide copy gets
# clock buffers behind its gate, so that data leaves after the capture edge.
# Setup gains on the paths into the delayed groups and loses the same on their
# copies, which have no logic.

proc gate_group {gate} {
    set flops {}
    set pending {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc data_source {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
    }
    return ""
}

# Groups behind each clock gate
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach flop [gate_group $inst] {
            set group_of($flop) $inst
        }
    }
}

# Copies between groups
# A copy is a pair of groups with at least copy_min_bits flops whose D comes
# straight from a flop of the other group.
set copies [dict create]
foreach gate $gates {
    foreach flop [gate_group $gate] {
        set source [data_source [$flop findITerm D]]
        if {$source ne "" && [info exists group_of($source)] && $group_of($source) ne $gate} {
            dict incr copies [list $group_of($source) $gate]
        }
    }
}
set edges {}
dict for {pair bits} $copies {
    if {$bits >= $copy_min_bits} {
        lappend edges [list {*}$pair $bits]
    }
}

# Delay buffers behind the launch gates
# Launch gates are settled from the end of each chain of copies backwards. A
# launch gate gets buffers, one at a time, until its earliest flop clocks
# copy_lead after the latest flop of every group it copies into. Both are the
# late arrivals at the slow corner, on placement estimates. No group may clock
# later than copy_skew_budget after the earliest flop, which keeps the tree's
# skew within the 80 ps of the requirements.
proc clock_pins {gate} {
    lmap flop [gate_group $gate] {get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"}
}

proc arrival_range {gate} {
    set earliest 1e9
    set latest -1e9
    foreach pin [clock_pins $gate] {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    list $earliest $latest
}

proc gate_output {gate} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getNet] getName]
        }
    }
}

set stage [dict create]
foreach gate $gates {
    dict set stage $gate 0
}
for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach edge $edges {
        lassign $edge launch capture
        set wanted [expr {[dict get $stage $capture] + 1}]
        if {[dict get $stage $launch] < $wanted} {
            dict set stage $launch $wanted
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
if {$changed} {
    error "clock copies: the copies between clock-gated groups form a loop"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set earliest_flop 1e9
foreach flop $scan_flops(clk) {
    set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]
    set earliest_flop [expr {min($earliest_flop, [get_property $pin arrival_max_rise])}]
}
set ceiling [expr {$earliest_flop + $copy_skew_budget}]

set stream [open $reports/6_cts_copies.txt w]
puts $stream [format "%-64s %-64s %6s" launch capture bits]
foreach edge $edges {
    lassign $edge launch capture bits
    puts $stream [format "%-64s %-64s %6d" [$launch getName] [$capture getName] $bits]
}
puts $stream ""
puts $stream [format "Earliest flop %.1f ps, latest allowed %.1f ps" $earliest_flop $ceiling]
puts $stream [format "%-64s %7s %9s %9s %9s" "delayed gate" buffers "short ps" "after ps" "latest ps"]
set inserted 0
foreach launch [lmap entry [lsort -integer -index 1 [lmap gate [dict keys $stage] {list $gate [dict get $stage $gate]}]] {
    lindex $entry 0
}] {
    if {[dict get $stage $launch] == 0} {
        continue
    }
    set captures [lsort -unique [lmap edge $edges {expr {[lindex $edge 0] eq $launch ? [lindex $edge 1] : [continue]}}]]
    set wanted -1e9
    foreach capture $captures {
        set wanted [expr {max($wanted, [lindex [arrival_range $capture] 1] + $copy_lead)}]
    }
    lassign [arrival_range $launch] first last
    set short [expr {$wanted - $first}]
    set step $copy_buffer_step
    set count 0
    while {$first < $wanted && $last + $step <= $ceiling && $count < $copy_max_buffers} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [gate_output $launch] \
            -buffer_name copy_delay -net_name copy_delay
        estimate_parasitics -placement
        set before $last
        lassign [arrival_range $launch] first last
        set step [expr {max($step, $last - $before)}]
        incr count
        incr inserted
    }
    puts $stream [format "%-64s %7d %9.1f %9.1f %9.1f" [$launch getName] $count $short [expr {$wanted - $first}] $last]
}
close $stream
puts "clock copies: [llength $edges] copies, $inserted delay buffers"
