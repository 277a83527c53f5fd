# Clock tree, SRAM clock gates beside its leaves, and repair on propagated clocks

set corners {slow fast}
set input_db 5_place.odb
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates
# Each SRAM is clocked through its own gate, enabled by its chip enable. The
# tree builder would give the gates a branch of their own, clocked ahead of
# the flops, so their clock pins leave the net here and go onto the tree
# beside the register leaves once it stands.
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] does not come from a clock gate"
    }
    set pin [$gate findITerm CLK]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$gate getName] is not clocked from clk"
    }
    $pin disconnect
    lappend memory_gates [list $gate $pin [$inst findITerm clk]]
}

# Spare flops
# The tree builder refuses to connect a flop under dont_touch, so the spare
# flops leave it until the tree and the chains have taken them.
foreach inst [$block getInsts] {
    if {[string match spare_c*_sdfh* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Tree
# The layout tool's hooks, where given, bound the tree's skew and slew.
set tree_options {}
if {[llength [info procs clock_tree_options]]} {
    set tree_options [clock_tree_options]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# Register leaves
# A leaf net drives flop clock pins and is reached from clk through tree
# buffers alone, never through a clock gate. Each leaf is kept with its
# driver, the buffer that an SRAM's own buffer copies.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {$flops > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} {
    error "cts: clk has no ungated register leaf driven by a buffer"
}

# SRAM gates on the tree
# Each gate takes the place of a leaf buffer: it hangs on the parent net of
# the nearest register leaf, so that its SRAM is clocked with the registers
# and not a leaf later. It stands in the band straight above its SRAM's clock
# pin, since the pin channels have no rows.
set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin]} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set band_bottom [expr {$row_top + round(($macro_halo + $row_height) * $dbu)}]
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
if {$gate_master eq "NULL"} {
    error "cts: no cell $sram_gate_cell"
}
set hung [open $reports/6_cts_memories.txt w]
puts $hung [format "%-48s %-32s %-24s %8s" memory "parent net" "leaf beside" distance]
foreach entry $memory_gates {
    lassign $entry gate pin memory_pin
    set box [$memory_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max(([$box yMin] + [$box yMax]) / 2, $band_bottom)}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    $pin connect $parent
    $gate swapMaster $gate_master
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    puts $hung [format "%-48s %-32s %-24s %8.1f" [[$memory_pin getInst] getName] [$parent getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
close $hung
global_connect
detailed_placement

# Scan chains by clock leaf
source flow/scan_order.tcl

estimate_parasitics -placement
if {[llength [info procs balance_clock_tree]]} {
    balance_clock_tree
}

# Register copies
source flow/clock_copies.tcl

# Early leaves
# The tree builder leaves a few lightly loaded leaves well ahead of the rest,
# and the routed tree shows them earlier still. Each leaf of clk whose
# earliest flop clocks more than clock_leaf_aim ahead of the latest clock pin
# gets one clock buffer behind it, on placement estimates, so that setup
# repair below sees the later launch.
estimate_parasitics -placement
set early_leaves [early_clock_leaves $clock_leaf_aim]
foreach net $early_leaves {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
        -buffer_name leaf_delay -net_name leaf_delay
}
puts "early leaves: [llength $early_leaves] clock buffers behind leaves over $clock_leaf_aim ps ahead"

# Spare flops under dont_touch again
foreach inst [$block getInsts] {
    if {[string match spare_c*_sdfh* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Constraints on the built tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
report_clock_latency > $reports/6_cts_clock.txt
report_clock_skew >> $reports/6_cts_clock.txt
set timing $reports/6_cts_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_limits.txt
report_design_area

write_db $results/6_cts.odb
