# Macro row along the south edge, and the parameter memories in the band

# Memories by role: master, hierarchy pattern, count
# The index of a bank is the first bracketed number in its instance name
# (the generate index): line-buffer bank 0..7, tap 0..8.
set macro_roles {
    line_buffer    fakeram_256x64   *u_line_buffer*    8
    tap            fakeram_256x128  *u_tap_weights*    9
    project        fakeram_256x128  *u_project_array*  1
    expand_param   fakeram7_128x64  *                  1
    project_param  fakeram_32x46    *                  1
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {role master pattern count} $macro_roles {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            set index 0
            regexp {\[(\d+)} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] != $count} {
        error "macros: $role has [llength $found] instances of $master matching $pattern, not $count"
    }
    set memory($role) [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
if {[llength $macros] != 20} {
    error "macros: the netlist has [llength $macros] macros, not 20"
}

# Columns west to east
# Line-buffer column c holds banks 2c (bottom) and 2c+1 (top), the tap banks
# follow in tap order, then the project bank.
set columns {}
foreach {bottom top} $memory(line_buffer) {
    lappend columns [list $bottom $top]
}
foreach inst [concat $memory(tap) $memory(project)] {
    lappend columns [list $inst]
}

# Columns pair up across pin channels: the west one of each pair is mirrored
# so that its pins face east. Pairs stand back to back across narrow gaps,
# and the channel of the middle pair lies on the die's vertical centre line,
# where the clock enters.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set column_count [llength $columns]
set middle_column [expr {$column_count / 2 - 1}]
set x 0.0
set offsets {}
for {set i 0} {$i < $column_count} {incr i} {
    set master [[lindex $columns $i 0] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    lappend offsets $x
    set x [expr {$x + $width}]
    if {$i == $middle_column} {
        set middle_gap_x $x
    }
    if {$i < $column_count - 1} {
        set x [expr {$x + ($i % 2 == 0 ? $pin_channel : $back_gap)}]
    }
}
set row_west [expr {$centre_x - $middle_gap_x - $pin_channel / 2}]
set row_west [expr {round($row_west / $site_width) * $site_width}]
if {$row_west < $core_llx || $row_west + $x > $core_urx} {
    error [format "macros: the row of %.1f um does not fit the core of %.1f um" $x [expr {$core_urx - $core_llx}]]
}

for {set i 0} {$i < $column_count} {incr i} {
    set orient [expr {$i % 2 == 0 ? "MY" : "R0"}]
    set y $core_lly
    foreach inst [lindex $columns $i] {
        set column_x [expr {$row_west + [lindex $offsets $i]}]
        place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
    }
}
set row_top [expr {[[[lindex $columns 0 end] getBBox] yMax] / double($dbu)}]

# Parameter memories
# Both stand at the east end of the band with their pins facing west. The
# small one is crossed by one strap of each net, so it is set with its centre
# midway between a VDD strap and the next VSS strap, which keeps the path
# along its M4 supply pins short for both.
set expand_param [lindex $memory(expand_param) 0]
set project_param [lindex $memory(project_param) 0]
set expand_width [expr {[[$expand_param getMaster] getWidth] / double($dbu)}]
set expand_height [expr {[[$expand_param getMaster] getHeight] / double($dbu)}]
set project_width [expr {[[$project_param getMaster] getWidth] / double($dbu)}]
set expand_y [expr {$row_top + $band_gap}]
place_macro -macro_name [$expand_param getName] -orientation R0 \
    -location [list [expr {$core_urx - $expand_width}] $expand_y]

set vdd_strap [expr {$core_llx + $m9_pitch / 2}]
set project_shift [expr {round(($m9_pitch / 2 - [[$project_param getMaster] getWidth] / double($dbu)) / 2 / $site_width) * $site_width}]
while {$vdd_strap + $m9_pitch + $project_shift + $project_width <= $core_urx} {
    set vdd_strap [expr {$vdd_strap + $m9_pitch}]
}
set project_x [expr {$vdd_strap + $project_shift}]
place_macro -macro_name [$project_param getName] -orientation R0 \
    -location [list $project_x [expr {$expand_y + $expand_height + $band_gap}]]

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Channel mouths
# The pin channels hold no rows. Soft blockages over their mouths keep the
# placer from crowding the wires that leave the channels, and still let
# repair put buffers there.
for {set i 0} {$i < $column_count - 1} {incr i 2} {
    set west_box [[lindex $columns $i end] getBBox]
    set east_box [[lindex $columns [expr {$i + 1}] end] getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMax] [$east_box xMin] \
        [expr {[$west_box yMax] + int($channel_mouth * $dbu)}]]
    $blockage setSoft
}
