# Setup slack at every endpoint at the slow corner, from a stage database, on
# global-route estimates or on its extraction (SETUP_SPEF), one line an
# endpoint (pin, slack in ps)

set corners slow
set clock_tree_built 1
set input_path $::env(SETUP_DB)
source flow/load.tcl

if {[info exists ::env(SETUP_SPEF)] && $::env(SETUP_SPEF) ne ""} {
    read_spef $::env(SETUP_SPEF)
    read_constraints
} else {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route
    estimate_parasitics -global_routing
    read_constraints
    estimate_parasitics -global_routing
}

set stream [open $::env(SETUP_TABLE) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    puts $stream [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $stream
puts "setup_endpoints: $count endpoints"
