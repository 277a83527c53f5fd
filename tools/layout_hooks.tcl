# Options and steps of the layout tool beyond OpenROAD's, sourced by flow/load.tcl

# Tree builder bounds
# Without a skew bound the tree builder spends skew on timing.
proc clock_tree_options {} {
    list -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# Tree evened out once the SRAMs hang on it
proc balance_clock_tree {} {
    repair_clock_tree -max_skew $::clock_max_skew -max_slew $::clock_max_slew -no_timing
}
