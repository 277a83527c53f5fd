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
# Register names. The netlist is built from the RTL read with bits of
# unpacked arrays named by element (product[0][1][1][14]). Sign-off's reader
# of the RTL names the bits of such arrays by the first index and the bit
# counted over the rest (product[0][286]), and joins rows that only constant
# indexes reach. A second run of this script with REGISTER_NAMES set reads
# the RTL that way (-arrays bits), builds quickly and writes only its register
# record; tools/register_names.py then gives each register of the netlist
# that holds a bit of an array of two or more unpacked dimensions the name
# that the second run gave the same bit (doc/flow.rst, section Synthesis).
set names_only [expr {[info exists ::env(REGISTER_NAMES)] && $::env(REGISTER_NAMES) ne ""}]
if {$names_only} {
    read_rtl -top $::env(DESIGN) -arrays bits {*}$::env(RTL_FILES)
} else {
    read_slang -top $::env(DESIGN) {*}$::env(RTL_FILES)
}
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

if {$names_only} {
    synthesize -effort low
    write_register_record -declared $::env(REGISTER_NAMES)
    exit
}
synthesize -effort medium -stages $results/stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_design_area > $reports/synth_area.txt
write_register_record -declared $results/1_synth_registers.tsv
write_netlist $results/1_synth.v
