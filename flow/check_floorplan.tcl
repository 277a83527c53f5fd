# Floorplan and scan targets, checked on a DEF of the floorplan or of the placed block

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
}
proc microns {value} {
    expr {$value / double($::dbu)}
}

# Settings
if {$core_rows != 605 || $core_sites != 6751} {
    fault "settings: core of $core_rows rows of $core_sites sites, not the frozen 605 of 6751"
}
if {$scan_chains != 16 || $register_scan_chain != 15} {
    fault "settings: $scan_chains chains with the rclk chain at $register_scan_chain, not 16 and 15"
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
    if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $high > 7} {
        fault "settings: $name layers $range reach above M7"
    }
}
if {$strap_layer_high ne "M9"} {
    fault "settings: supply straps on $strap_layer_high, not M9"
}

# Outline and utilization
# At the floorplan every flop is already a scan flop; it counts with the area
# of the plain flop that synthesis gave.
# A DEF keeps no core outline, so the core is the die less core_margin.
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core_south [expr {[$die yMin] + $margin}]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
if {abs($die_width / $die_height - 2.2) > 0.02} {
    fault [format "outline: %.1f x %.1f um is not 2.2:1" $die_width $die_height]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
        if {[regexp {^SDFHx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
            set plain [[ord::get_db] findMaster DFFHQNx${drive}_$suffix]
            if {$plain ne "NULL"} {
                set area [expr {[microns [$plain getWidth]] * [microns [$plain getHeight]]}]
            }
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan" && abs($utilization - 52) > 1} {
    fault [format "utilization: %.2f%% at the floorplan, not 52 +/- 1" $utilization]
}

# Macros
# The row holds the line buffer, the taps in order and the project bank from
# west to east on the core's south edge. Columns alternate MY and R0 (FN and N
# in DEF), so that each pair faces across its channel; the parameter memories
# stand in R0.
set text [read [open flow/macros.tcl]]
regexp {set macro_roles \{[^\}]*\}} $text table
eval $table
set columns {}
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
        fault "macros: $role has [llength $found] instances, not $count"
        continue
    }
    set memory($role) [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
if {[llength $macros] != 20} {
    fault "macros: [llength $macros] in the layout, not 20"
}
if {[info exists memory(line_buffer)] && [info exists memory(tap)] && [info exists memory(project)]} {
    set row {}
    foreach {bottom top} $memory(line_buffer) {
        lappend row $bottom
        set gap [expr {[[$top getBBox] yMin] - [[$bottom getBBox] yMax]}]
        if {$gap < 0 || $gap > [expr {int(0.2 * $dbu)}] || [[$top getBBox] xMin] != [[$bottom getBBox] xMin]} {
            fault "macros: [$top getName] does not stand on [$bottom getName]"
        }
    }
    set row [concat $row $memory(tap) $memory(project)]
    set previous -1
    set column 0
    foreach inst $row {
        set box [$inst getBBox]
        set expected [expr {$column % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            fault "macros: [$inst getName] is [$inst getOrient], not $expected"
        }
        if {[$box yMin] != $core_south} {
            fault "macros: [$inst getName] is not on the core's south edge"
        }
        if {[$box xMin] <= $previous} {
            fault "macros: [$inst getName] is out of the west-to-east order"
        }
        set previous [$box xMin]
        incr column
    }
    set middle [lindex $row 7]
    set channel_centre [expr {([[[lindex $row 6] getBBox] xMax] + [[$middle getBBox] xMin]) / 2.0}]
    if {abs([microns $channel_centre] - $die_width / 2) > 1.0} {
        fault "macros: the middle channel is not on the die's centre line"
    }
}
foreach role {expand_param project_param} {
    if {[info exists memory($role)] && [[lindex $memory($role) 0] getOrient] ne "R0"} {
        fault "macros: the $role memory is not R0"
    }
}

# Keep-outs
# No row comes within the halo of a macro, and soft blockages cover the mouths
# of the seven pin channels.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach row_object [$block getRows] {
        set row_box [$row_object getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            fault "keep-out: row [$row_object getName] enters the halo of [$inst getName]"
            break
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 7} {
    fault "keep-out: $soft soft blockages over the pin channels, not 7"
}

# Ports on their edges
set edges {
    west  {feat_in_* wload_*}
    east  {act_out_*}
    north {rclk rrst_n reg_* irq_done scan_*}
    south {clk rst_n}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge ""
    dict for {side patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set edge $side
            }
        }
    }
    set box [$bterm getBBox]
    set on [dict create \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}] \
        south [expr {[$box yMin] == [$die yMin]}]]
    if {$edge eq ""} {
        fault "ports: $name belongs to no interface"
    } elseif {![dict get $on $edge]} {
        fault "ports: $name is not on the $edge edge"
    }
    if {$edge eq "south" && abs([microns [$box xMin]] - $die_width / 2) > 5.0} {
        fault "ports: $name is not at the middle of the south edge"
    }
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
                fault "ports: $name has a shape on [[$pin_box getTechLayer] getName]"
            }
        }
    }
}

# Supply and signal layers
# Supply wires lie on the rails (M1, M2) and on M8 and M9 only; the layers
# between carry the via stacks and their fill. Signal wires, where routed,
# stay on M1 to M7.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire_box [$swire getWires] {
                if {![$wire_box isVia] && [$wire_box getWireShapeType] ne "DRCFILL" &&
                    [[$wire_box getTechLayer] getName] ni {M1 M2 M8 M9}} {
                    fault "layers: [$net getName] has a strap on [[$wire_box getTechLayer] getName]"
                    break
                }
            }
        }
    }
}

# The database gives no walk over a signal wire's shapes here, so routed
# wires are read from the DEF's NETS section.
set stream [open $::env(CHECK_DEF)]
set text [read $stream]
close $stream
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[89]|Pad)\M} [string range $text $start $end]] {
        fault "layers: a signal wire is routed on $layer"
        break
    }
}
unset text

# Scan chains
# Chain 15 holds the rclk flops and no other; the others hold the clk flops,
# in chains of equal length within one flop.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [lindex [lmap candidate [$driver getITerms] {
                expr {[$candidate isInputSignal] ? $candidate : [continue]}
            }] 0]
        }
    }
    return ""
}

# Driver of a pin's net behind buffers and inverters: a scan flop, or
# port:NAME for an input port
proc scan_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set iterm [lindex [lmap candidate [$driver getITerms] {
            expr {[$candidate isInputSignal] ? $candidate : [continue]}
        }] 0]
    }
    return ""
}

if {$stage eq "placed"} {
    # Each chain is traced back from scan_out[i] along QN and SI, through any
    # buffers and inverter pairs that repair put in between, to scan_in[i].
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set stitched 0
    set lengths {}
    for {set i 0} {$i < 16} {incr i} {
        set expected [expr {$i == 15 ? "rclk" : "clk"}]
        set scan_out [$block findBTerm "scan_out\[$i\]"]
        set source ""
        if {$scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
            foreach iterm [[$scan_out getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [scan_source [lindex [lmap candidate [[$iterm getInst] getITerms] {
                        expr {[$candidate isInputSignal] ? $candidate : [continue]}
                    }] 0]]
                    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                        set source [$iterm getInst]
                    }
                }
            }
        }
        set length 0
        while {$source ne "" && ![string match port:* $source] && $length <= $scan_flops} {
            incr length
            set clock [clock_source [$source findITerm CLK]]
            if {$clock ne $expected} {
                fault "chains: [$source getName] in chain $i is clocked by '$clock', not $expected"
            }
            set source [scan_source [$source findITerm SI]]
        }
        if {$source ne "port:scan_in\[$i\]"} {
            fault "chains: scan_out\[$i\] does not lead back to scan_in\[$i\] ($length flops, then '$source')"
        }
        incr stitched $length
        if {$i < 15} {
            lappend lengths $length
        }
    }
    if {$stitched != $scan_flops} {
        fault "chains: $stitched of $scan_flops scan flops are on the chains"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fault "chains: the clk chains are not balanced ([lsort -integer $lengths])"
    }
}

puts [format "check_floorplan: %s, utilization %.2f%%, die %.1f x %.1f um, %d macros, %d faults" \
    $stage $utilization $die_width $die_height [llength $macros] [llength $faults]]
if {[llength $faults]} {
    foreach text $faults {
        puts "FAULT $text"
    }
    exit 1
}
exit 0
