# Global placement, with the pins placed after a first pass

set input_db 2_floorplan.odb
source flow/load.tcl
source flow/checks.tcl
# Pins follow the cells they serve
# The edges and groups of the floorplan are kept in the database.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl

estimate_parasitics -placement
report_design_area
write_db $results/3_place_global.odb
