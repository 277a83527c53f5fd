# Global placement around the frozen pins

set input_db 2_floorplan.odb
source flow/load.tcl
source flow/checks.tcl
global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl

estimate_parasitics -placement
report_design_area
write_db $results/3_place_global.odb
