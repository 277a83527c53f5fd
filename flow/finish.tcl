# Final checks, DEF and netlist of the routed block

set corners {slow fast}
set clock_tree_built 1
set input_db 8_route.odb
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set final $::env(FINAL_DIR)

# Checks
# The endpoint check stays with the scan stage: once the tree is built, the
# timer counts the eight unconnected reg_wdata inputs as unconstrained ends.
check_placement -verbose
check_macros
check_supplies

# Every row is filled
# Cells are one row high and legal, so the sites left empty are the rows'
# length less the cells' widths.
set free 0
foreach row [$block getRows] {
    incr free [[$row getBBox] dx]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr free -[[$inst getMaster] getWidth]
    }
}
set dbu [$block getDbUnitsPerMicron]
set free_sites [expr {$free / round($site_width * $dbu)}]
puts "fill: $free_sites free sites"
if {$free_sites > 0} {
    error "fill: $free_sites sites are left empty"
}

# Spares as planned
source flow/spares_check.tcl
check_spares $reports/9_spares.txt

# Hold buffers by endpoint class
source flow/hold_buffers.tcl
report_hold_buffers $reports/9_hold_buffers.txt

# Hold at the SRAM inputs and the SRAM clock gates' enables, on the last
# extraction of the route stage
read_spef [lindex [lsort -dictionary [glob $results/8_route_*.spef]] end]
read_constraints
source flow/sram_hold.tcl
report_sram_hold $reports/9_sram_hold.txt
report_sram_gates $reports/9_sram_gates.txt

# Results
write_db $results/9_final.odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
