# Port buffers, design repair, detailed placement and the placed timing

set input_db 4_scan.odb
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Spares and revision ties stay where this first legalization puts them
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] || [string match revision_bit* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_supplies

# Threshold flavours
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" &&
        [regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set stream [open $reports/5_place_flavours.txt w]
dict for {flavour count} $counts {
    puts $stream [format "%-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $stream

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set memories [get_cells -filter "ref_name =~ fakeram*" *]
set timing $reports/5_place_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
foreach {category selection} [list \
    reg2reg [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    input [list -from [all_inputs]] \
    output [list -to [all_outputs]] \
    macro_read [list -from [get_pins -of_objects $memories -filter "direction == output"]] \
    macro_write [list -to [get_pins -of_objects $memories -filter "direction == input"]]] {
    set stream [open $timing a]
    puts $stream "\n== $category"
    close $stream
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 -fields {slew cap fanout} {*}$selection >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.txt
report_design_area

write_db $results/5_place.odb
write_def $results/5_place.def
