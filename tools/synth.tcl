# Synthesis of the block with gatesyn

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# Libraries
# Standard cells come first because the first library sets the units (ps, fF);
# the SRAM views are in ns and pF.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES) {*}$::env(MACRO_LIB_FILES)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)

# Design rules
# Registers keep their names and polarity, and constant or equal ones stay, so
# that sign-off's register mapping and the equivalence check follow the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# The revision module is built once, as a module of its own, so that each
# version bit stays a tie cell that a metal change can join anew.
set_keep_hierarchy -ports fmb_revision

# Design
read_slang -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium -stages $results/stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_design_area > $reports/synth_area.txt
write_netlist $results/1_synth.v
