# Liberty timing model of the routed block at one corner

set corners $::env(VIEW_CORNER)
set clock_tree_built 1
set SIGNOFF_MODE func
set input_db 9_final.odb
source flow/load.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

read_spef $views/$design.spef
read_constraints
write_timing_model -library_name ${design}_$corners -cell_name $design $views/${design}_$corners.lib
