# Spare cells and the revision ties, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lib_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers that a net reaches through logic alone
proc registers_reached {net depth} {
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found [$inst getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_reached [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    lsort -unique $found
}

# Revision ties
# Synthesis leaves one tie cell for each version bit. Each bit gets a pair,
# one high and one low, side by side at its reader, and the bit's net joins
# the one that gives the RTL's value. The bit's index is that of the read
# data register its net reaches.
set untouched {}
set revision_bits 0
foreach inst [$block getInsts] {
    if {![string match *u_revision* [$inst getName]]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)x1_} $master_name -> level]} {
        error "spares: [$inst getName] in the revision module is a $master_name"
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set readers [registers_reached $net 8]
    if {[llength $readers] != 1 || ![regexp {^u_regs\.read_hold\\?\[(\d+)\\?\]} [lindex $readers 0] -> read_bit]} {
        error "spares: revision tie [$inst getName] reaches '$readers', not one read data register"
    }
    set bit [expr {$read_bit - 16}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    lassign [inst_centre [lindex $loads 0]] x y

    odb::dbInst_destroy $inst
    foreach {pair_level pin master_name} {HI H TIEHIx1_ASAP7_75t_L LO L TIELOx1_ASAP7_75t_L} {
        set tie [odb::dbInst_create $block [lib_master $master_name] revision_bit${bit}_[string tolower $pair_level]]
        $tie setLocation [expr {$pair_level eq "HI" ? $x : $x + round(0.216 * $dbu)}] $y
        $tie setPlacementStatus PLACED
        if {$pair_level eq $level} {
            [$tie findITerm $pin] connect $net
        }
        lappend untouched $tie
    }
    lappend untouched $net
    incr revision_bits
}
if {$revision_bits != 8} {
    error "spares: $revision_bits revision ties found, 8 expected"
}

# Cluster centres
# A grid over the logic band, each centre at the mean of the cells in its
# piece; then a cluster at the first cells of each interface and at the
# register block; then more, where any cell is still farther than
# spare_reach from every centre.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        lappend cells [inst_centre $inst]
    }
}
set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
set x_low [lindex $xs 0]
set x_span [expr {[lindex $xs end] - $x_low + 1}]
set y_low [lindex $ys 0]
set y_span [expr {[lindex $ys end] - $y_low + 1}]

lassign $spare_grid columns grid_rows
set centres {}
set purposes {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach cell $cells {
            lassign $cell x y
            if {($x - $x_low) * $columns / $x_span == $column && ($y - $y_low) * $grid_rows / $y_span == $row} {
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count >= $spare_grid_least} {
            lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            lappend purposes "grid $column,$row ($count cells)"
        }
    }
}

proc mean_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

foreach interface $spare_interfaces {
    set first_cells {}
    foreach bterm [$block getBTerms] {
        if {![string match $interface* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            lappend first_cells [$iterm getInst]
        }
    }
    if {[llength $first_cells] == 0} {
        error "spares: no cell at the ports of $interface"
    }
    lappend centres [mean_centre [lsort -unique $first_cells]]
    lappend purposes "ports $interface* ([llength [lsort -unique $first_cells]] cells)"
}

set register_block [lmap inst [$block getInsts] {
    expr {[string match u_regs.* [$inst getName]] && ![string match u_regs.u_port.* [$inst getName]] &&
          ![[$inst getMaster] isBlock] ? $inst : [continue]}
}]
lappend centres [mean_centre $register_block]
lappend purposes "register block ([llength $register_block] cells)"

proc farthest_cell {cells centres} {
    set worst -1
    set worst_cell {}
    foreach cell $cells {
        lassign $cell x y
        set nearest -1
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $cell
        }
    }
    list $worst $worst_cell
}

set reach [expr {round($spare_reach * $dbu)}]
lassign [farthest_cell $cells $centres] worst worst_cell
while {$worst > $reach} {
    lappend centres $worst_cell
    lappend purposes "reach"
    lassign [farthest_cell $cells $centres] worst worst_cell
}

# Clusters
# Cells of a cluster stand in rows of spare_row_cells around the centre, to be
# legalized with the rest. Inputs are tied low through tie cells of their own
# cluster, spare_tie_fanout pins a tie; outputs stay open. Flops take the
# core clock, scan_en and a tied D; the chains take them like any other flop.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set pitch [expr {round($site_width * $dbu)}]
set height [expr {round($row_height * $dbu)}]
set spare_count 0
set tie_count 0
set report [open $reports/3_spares.txt w]
puts $report [format "%-8s %9s %9s %6s  %s" cluster x_um y_um cells purpose]
for {set c 0} {$c < [llength $centres]} {incr c} {
    lassign [lindex $centres $c] cx cy
    set prefix [format "spare_c%02d" $c]
    set members {}
    foreach {kind count} $spare_mix {
        for {set i 0} {$i < $count} {incr i} {
            set name ${prefix}_[string tolower $kind]_$i
            lappend members [odb::dbInst_create $block [lib_master ${kind}_ASAP7_75t_$spare_flavour] $name]
        }
    }

    set tied {}
    foreach inst $members {
        set flop [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$flop && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$flop && $pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {!$flop || $pin eq "D"} {
                lappend tied $iterm
            }
        }
        lappend untouched $inst
    }
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set index [expr {$first / $spare_tie_fanout}]
        set tie [odb::dbInst_create $block [lib_master TIELOx1_ASAP7_75t_$spare_flavour] ${prefix}_tie_$index]
        set net [odb::dbNet_create $block ${prefix}_tie_net_$index]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend untouched $tie $net
        lappend members $tie
        incr tie_count
    }

    set x [expr {$cx - $spare_row_cells * 6 * $pitch / 2}]
    set y [expr {$cy - $cy % $height}]
    set placed 0
    foreach inst $members {
        set column [expr {$placed % $spare_row_cells}]
        set row [expr {$placed / $spare_row_cells}]
        $inst setLocation [expr {$x + $column * 6 * $pitch}] [expr {$y + $row * $height}]
        $inst setPlacementStatus PLACED
        incr placed
    }
    incr spare_count [llength $members]
    puts $report [format "%-8s %9.2f %9.2f %6d  %s" $prefix [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
        [llength $members] [lindex $purposes $c]]
}
global_connect

# No repair may size, swap, move, buffer or remove these. The chain stitching
# and the tree lift it from the spare flops while they connect them.
foreach object $untouched {
    $object setDoNotTouch 1
}

set spares [expr {$spare_count - $tie_count}]
puts $report ""
puts $report "clusters $c, spare cells $spares, tie cells $tie_count, revision ties [expr {2 * $revision_bits}]"
puts $report [format "farthest cell from a cluster centre: %.1f um (bound %.1f um, Manhattan)" [expr {double($worst) / $dbu}] $spare_reach]
close $report
puts "spares: $c clusters, $spares spare cells, $tie_count tie cells, [expr {2 * $revision_bits}] revision ties"
