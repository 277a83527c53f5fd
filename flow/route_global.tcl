# Global route, repair on its wires, and the congestion and timing there

set corners {slow fast}
set clock_tree_built 1
set input_db 6_cts.odb
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]

# Capacity
# A quarter of each layer is held back for the detailed router, as in the
# platform's own setting.
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# A route with overflow past the free tracks stops the stage here.
global_route

# Repair on routed estimates
# The budgets follow the tree's mean arrival, which moves with the wires.
# Hold is not repaired here: on these estimates the repair added hold
# buffers that the routed layout does not need, and the routed stage repairs
# hold on extracted wires (doc/flow.rst, section Clock tree).
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Port buffers
# Setup repair may take a port's buffer out. Every port that switches gets
# one back, so that no port meets logic directly.
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal] && ![regexp {^BUF} [$master getName]]} {
            set buffered 0
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^BUF} [$master getName]]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr restored
    }
}
puts "route: $restored port buffers restored"
detailed_placement
# The report lists the places over the adjusted capacity, which still have
# free tracks.
global_route -end_incremental -congestion_report_file $reports/7_congestion.rpt
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
set timing $reports/7_route_global_timing.txt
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_global_limits.txt
report_clock_skew > $reports/7_route_global_clock.txt
report_design_area

write_db $results/7_route_global.odb
