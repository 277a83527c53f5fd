# Scan chains stitched by location

set input_db 3_place_global.odb
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_trace.tcl

set flops(clk) {}
set flops(rclk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk rclk}} {
        error "scan: [$inst getName] is clocked from '$port', neither clk nor rclk"
    }
    set domain($inst) $port
    lappend flops($port) $inst
}

# Chains by location
# The core flops are cut into vertical slabs of equal count, one chain each,
# west to east. A chain runs down the west half of its slab and up the east
# half, so that it starts and ends near the north edge, where its pins are.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {members} {
    set placed [lmap inst $members {list $inst {*}[centre $inst]}]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $down $up] {lindex $entry 0}
}

set core_chains [expr {$scan_chains - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $flops(clk) {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set total [llength $by_x]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * $total / $core_chains}]
    set last [expr {($i + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $flops(rclk)]
if {[llength $chains] != $scan_chains || $register_scan_chain != $scan_chains - 1} {
    error "scan: the rclk chain must be the last of $scan_chains"
}

# Stitching
# SI of each flop takes QN of the one before, so the chain inverts at every
# flop. scan_in drives the first SI, and the last QN drives scan_out in place
# of the tie cell that synthesis left on it.
set first_stages [llength [lmap inst [concat $flops(clk) $flops(rclk)] {
    expr {[first_stage $inst] ? $inst : [continue]}
}]]
set report [open $reports/4_scan_chains.txt w]
puts $report "Every flop inverts: a chain of N flops passes scan_in to scan_out inverted N times."
puts $report "Synchronizer first stages found: $first_stages; none ends a chain."
puts $report [format "%-6s %-5s %7s %s" chain clock flops "last flop"]
for {set i 0} {$i < $scan_chains} {incr i} {
    set chain [lindex $chains $i]
    set last [lindex $chain end]
    if {[first_stage $last] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$i\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$i\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${i}_[llength [$block getNets]]"]
            $qn connect $net
        }
        $inst setDoNotTouch $held
    }

    set scan_out [$block findBTerm "scan_out\[$i\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            } else {
                error "scan: scan_out\[$i\] is driven by [$tie getName], not a tie cell"
            }
        }
        $scan_out disconnect
        odb::dbNet_destroy $old_net
    }
    $scan_out connect $net

    set clock [lindex {clk rclk} [expr {$i == $register_scan_chain}]]
    puts $report [format "%-6d %-5s %7d %s" $i $clock [llength $chain] [[lindex $chain end] getName]]
}
close $report

# Scan enable tree
# scan_en is held by case analysis in every mode, so its loads are buffered
# explicitly; repair leaves such ports alone otherwise.
set_placement_padding -global -left 0 -right 0
repair_design -case_ports

# Checks
global_connect
check_endpoints
check_macros
check_supplies -floorplanning

write_db $results/4_scan.odb
write_def $results/4_scan.def
write_verilog $results/4_scan.v
