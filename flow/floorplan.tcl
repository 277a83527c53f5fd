# Floorplan: outline, macros, pins, taps, power grid and scan flops

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set m $core_margin

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(TRACKS_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $reports/2_floorplan_area.txt w]
puts $report [format "standard cells   %10.1f um2" $cell_area]
puts $report [format "macros           %10.1f um2" $macro_area]
puts $report [format "core             %10.3f x %.3f um (%d rows)" $core_width $core_height $core_rows]
puts $report [format "die              %10.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization      %10.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# Macros, pins, taps and power
source flow/macros.tcl
source flow/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Since release 1.1 every signal pin stands where release 1.0's abstract has
# it, so a new base leaves the top's wiring to the block as it was.
source flow/pins_frozen.tcl

# Row pieces narrower than row_min_width (the pin channels and any strip beside
# the macro row) are dropped. They would get no taps, and no M9 strap is sure
# to cross them to feed their rails.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
source flow/power.tcl

# Checks
# Endpoints are judged before the swap, since scan inputs stay open until the
# chains are stitched.
source flow/checks.tcl
check_endpoints
check_macros

# Scan flops
source flow/scan_swap.tcl
check_supplies -floorplanning

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
