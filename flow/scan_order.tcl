# Scan chains stitched again by clock leaf, once the tree stands
#
# Before the tree the chains follow location alone, so neighbours on a chain
# hang on different leaves and nearly every SI pin needs hold buffers against
# the skew between them. Here the flops of each leaf net follow one another,
# and a chain crosses from one leaf to the next only at the ends of its runs.

source flow/scan_trace.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Flops by domain and leaf
set scan_flops(clk) {}
set scan_flops(rclk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk rclk}} {
        error "scan order: [$inst getName] is clocked from '$port', neither clk nor rclk"
    }
    set domain($inst) $port
    lappend scan_flops($port) $inst
}

# Chain ends
# Each chain starts on the net behind scan_in[i] and its port buffer. It ends
# on the input of the buffer that drives scan_out[i], or of an inverter pair
# that drives only the port. Repair may share buffers further back with the
# flop's own loads, so those stay where they are.
for {set i 0} {$i < $scan_chains} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set next ""
                break
            }
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [output_net [$iterm getInst]]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    set head($i) $net

    set bterm [$block findBTerm "scan_out\[$i\]"]
    set sink $bterm
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL"} {
        error "scan order: scan_out\[$i\] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
        set sink [single_input $driver]
    } elseif {[string match INV* $master]} {
        set inner [net_driver [[single_input $driver] getNet]]
        if {$inner eq "NULL" || ![string match INV* [[$inner getMaster] getName]] ||
            [llength [[output_net $inner] getITerms]] != 2} {
            error "scan order: scan_out\[$i\] is driven by [$driver getName] without a private inverter pair"
        }
        set sink [single_input $inner]
    } elseif {![string match SDFH* $master]} {
        error "scan order: scan_out\[$i\] is driven by [$driver getName], neither a buffer, an inverter nor a flop"
    }
    set tail($i) $sink
}

# Leaves
# A leaf is the net on the flops' clock pins. Its place is the centre of its
# flops.
proc leaves_of {members} {
    set groups [dict create]
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaves {}
    dict for {name group} $groups {
        set x 0
        set y 0
        foreach inst $group {
            lassign [centre $inst] cx cy
            incr x $cx
            incr y $cy
        }
        set count [llength $group]
        lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] $group]
    }
    return $leaves
}

# Order inside a run of one leaf
# Nearest neighbour from the point where the chain enters the leaf.
proc nearest_path {group x y} {
    set left [lmap inst $group {list $inst {*}[centre $inst]}]
    set path {}
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend path $inst
        set left [lreplace $left $best $best]
    }
    return $path
}

# Runs of one chain, in serpentine order
# The runs are split into a west and an east half by their centres. The chain
# goes down the west half and up the east half, so that it starts and ends
# near the north edge, where its pins are.
proc chain_order {runs start_x start_y} {
    set runs [lsort -integer -index 0 $runs]
    set half [expr {[llength $runs] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $runs 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $runs $half end]]
    set chain {}
    set x $start_x
    set y $start_y
    foreach run [concat $down $up] {
        set path [nearest_path [lindex $run 2] $x $y]
        lassign [centre [lindex $path end]] x y
        lappend chain {*}$path
    }
    return $chain
}

# Chains
# The core leaves are taken west to east and cut into chains of equal count.
# A leaf at a cut is split between two chains.
set core_chains [expr {$scan_chains - 1}]
set total [llength $scan_flops(clk)]
set runs_of [dict create]
set index 0
set taken 0
foreach leaf [lsort -integer -index 0 [leaves_of $scan_flops(clk)]] {
    set group [lmap entry [lsort -integer -index 1 [lmap inst [lindex $leaf 2] {list $inst {*}[centre $inst]}]] {
        lindex $entry 0
    }]
    while {[llength $group]} {
        set room [expr {($index + 1) * $total / $core_chains - $taken}]
        set part [lrange $group 0 [expr {$room - 1}]]
        set group [lrange $group $room end]
        dict lappend runs_of $index [list {*}[lrange [lindex [leaves_of $part] 0] 0 1] $part]
        incr taken [llength $part]
        if {$taken == ($index + 1) * $total / $core_chains} {
            incr index
        }
    }
}
dict set runs_of $register_scan_chain [leaves_of $scan_flops(rclk)]
if {[dict size $runs_of] != $scan_chains || $register_scan_chain != $scan_chains - 1} {
    error "scan order: [dict size $runs_of] chains, not $scan_chains with the rclk chain last"
}

# Stitching
# Every SI pin leaves its net first. Then each flop's SI takes the QN net of
# the one before it, the first flop's SI the chain's head net, and the tail
# pin the last flop's QN net. A chain does not end on a synchronizer's first
# stage.
foreach inst [concat $scan_flops(clk) $scan_flops(rclk)] {
    [$inst findITerm SI] disconnect
}
set report [open $reports/6_cts_scan_chains.txt w]
puts $report "Every flop inverts: a chain of N flops passes scan_in to scan_out inverted N times."
puts $report "Chains stitched again by clock leaf after the clock tree."
puts $report [format "%-6s %-5s %7s %6s %s" chain clock flops leaves "last flop"]
set crossings 0
for {set i 0} {$i < $scan_chains} {incr i} {
    set box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
    set chain [chain_order [dict get $runs_of $i] [$box xMin] [$box yMin]]
    set last [lindex $chain end]
    if {[first_stage $last] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }

    set net $head($i)
    set leaf ""
    set leaves 0
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${i}_[llength [$block getNets]]"]
            $qn connect $net
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne $leaf} {
            incr leaves
            set leaf $clock_net
        }
    }
    $tail($i) disconnect
    $tail($i) connect $net
    incr crossings [expr {$leaves - 1}]

    set clock [lindex {clk rclk} [expr {$i == $register_scan_chain}]]
    puts $report [format "%-6d %-5s %7d %6d %s" $i $clock [llength $chain] $leaves [[lindex $chain end] getName]]
}
puts $report "Leaf changes along the chains: $crossings"
close $report

# Buffers left without loads
# Repair had buffered some QN nets toward their old SI pins. Buffers and
# inverters that now drive nothing are removed, back along their inputs.
# Spares drive nothing on purpose and are under dont_touch.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE" ||
            [$inst isDoNotTouch]} {
            continue
        }
        set net [output_net $inst]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
            continue
        }
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
puts "scan order: $crossings leaf changes on the chains, $removed buffers without loads removed"
