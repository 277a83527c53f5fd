# Liberty timing model of the routed block at one corner

set corners $::env(VIEW_CORNER)
set clock_tree_built 1
set SIGNOFF_MODE $::env(VIEW_MODE)
set input_db 9_final.odb
source flow/load.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

read_spef $views/$design.spef
read_constraints
set name [expr {$SIGNOFF_MODE eq "func" ? "${design}_$corners" : "${design}_${SIGNOFF_MODE}_$corners"}]
write_timing_model -library_name $name -cell_name $design $views/$name.lib

# Header
# The first line names the script that wrote the model.
set stream [open $views/$name.lib]
set lines [split [read $stream] \n]
close $stream
if {![string match "/\**\*/" [lindex $lines 0]]} {
    error "views: $name.lib does not begin with a comment line"
}
set header "/* Timing model of the routed $design block, $SIGNOFF_MODE mode, $corners corner, from flow/views_corner.tcl */"
set stream [open $views/$name.lib w]
puts -nonewline $stream [join [lreplace $lines 0 0 $header] \n]
close $stream
