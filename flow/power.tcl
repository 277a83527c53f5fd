# Power grid: cell rails on M1 and M2, straps on M9 with stacks through M8

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic band
# M9 runs north to south over the whole core, a VDD and a VSS strap every
# m9_pitch, and reaches the rails by stacks at every crossing. The straps are
# the block's supply pins. The offset counts to the centre of the first
# strap, a VDD one, half a pitch into the core. The narrow straps at a short
# pitch feed each rail every 5.4 um and cross every SRAM near its centre,
# where the drop analysis draws the SRAM's current.
# M8 holds only the stacks. A horizontal strap would lie over the rails and
# block the other net's stacks beneath it: with a layer of M8 straps the grid
# could not be built, since the rows under them were left without stacks.
set m9_offset [expr {$m9_pitch / 2}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_high
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_high -width $m9_width -pitch $m9_pitch -offset $m9_offset \
    -spacing $m9_spacing -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# The stacks are two cuts wide, so that each blocks few vertical tracks on
# M3, M5 and M7. V8 wants 0.114 um between cuts.
add_pdn_connect -grid core -layers [list M2 $strap_layer_high] -max_columns 2 -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins run across them on M4, and M9 reaches them by stacks. M8
# carries no straps here either: over the pins, as over the rails, a
# horizontal strap would block the stacks beneath it. A stack is at most four
# cuts wide, because a wider one leaves M7 metal over the deck's 0.64 um
# limit (M7.W.2). The small parameter memory gets a grid of its own, defined
# first, since in the shared grid its VDD pins were cut off.
define_pdn_grid -name small_memory -voltage_domains CORE -macro -cells {fakeram_32x46} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid small_memory -layers [list M4 $strap_layer_high] -max_columns 4 -cut_pitch {0.114 0.114}
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers [list M4 $strap_layer_high] -max_columns 4 -cut_pitch {0.114 0.114}

pdngen
