# Release 1.1 ECO: the spliced layout, its checks, timing and record

set corners {slow fast}
set clock_tree_built 1
set input_def $::env(RESULTS_DIR)/10_eco.def
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set final $::env(FINAL_DIR)

# Checks
check_placement -verbose
check_macros
check_supplies

# Wires of the changed nets by layer
set changed {}
set stream [open $results/10_eco_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: changed net $name is not in the layout"
    }
    lappend changed $net
}
close $stream
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set lengths [dict create]
set vias [dict create]
set unrouted {}
foreach net $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict incr vias [$via getName]
        } else {
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
            dict incr lengths $layer $length
        }
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] changed nets have no wires, such as [lindex $unrouted 0]"
}
set stream [open $reports/10_eco_wires.txt w]
puts $stream "changed nets [llength $changed]"
set total 0
foreach layer [lsort [dict keys $lengths]] {
    set length [expr {[dict get $lengths $layer] / double($dbu)}]
    set total [expr {$total + $length}]
    puts $stream [format "%-6s %9.2f um" $layer $length]
}
puts $stream [format "%-6s %9.2f um" total $total]
foreach via [lsort [dict keys $vias]] {
    puts $stream [format "%-12s %5d" $via [dict get $vias $via]]
}
close $stream

# Timing on extracted wires
extract_wires $results/10_eco.spef
read_constraints
set timing $reports/10_eco_timing.txt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
set endpoints {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_regs\.(irq_done|read_hold\\?\[3\\?\])\$} $name] ||
        ([string match spare_c*_sdfhx1_* $name] && [[[$inst findITerm D] getNet] getName] ne "" &&
         ![string match spare_c*_tie_* [[[$inst findITerm D] getNet] getName]])} {
        lappend endpoints [get_pins "$name/D"]
    }
}
if {[llength $endpoints] != 4} {
    error "eco: [llength $endpoints] changed registers found, 4 expected"
}
foreach corner $corners {
    foreach delay {max min} {
        set stream [open $timing a]
        puts $stream "\n== $corner $delay: the changed registers' data inputs"
        close $stream
        foreach endpoint $endpoints {
            report_checks -path_delay $delay -corner $corner -to $endpoint -digits 1 -format end >> $timing
        }
        report_checks -path_delay $delay -corner $corner -to $endpoints -group_path_count 4 -digits 1 \
            -fields {slew cap} >> $timing
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_limits.txt
source flow/sram_hold.tcl
report_sram_hold $reports/10_eco_sram_hold.txt

# Gate
# The change must leave setup met and hold at the route stage's floor.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < 0 || $hold_slack < $route_hold_floor} {
    error [format "eco: worst setup %.1f ps and hold %.1f ps after the change (hold floor %s)" \
        $setup_slack $hold_slack $route_hold_floor]
}
set limits [open $reports/10_eco_limits.txt]
if {[regexp {VIOLATED} [read $limits]]} {
    error "eco: slew, capacitance or fanout limits broken, see 10_eco_limits.txt"
}
close $limits

# Results
write_db $results/9_final.odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
