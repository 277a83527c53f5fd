# Bus table: width, length, layers, repeaters, stations and slack of the buses across the block

# Buses and their hops
# Each hop is driven by ports or by registers under their RTL names (a name
# covers every bit of it). A hop runs from those drivers through buffers and
# inverters to the next cells. Stations are the hops driven by registers, and
# the width is that of the first hop.
set buses {
    "tap weights" {
        {u_tap_weights.bank_station}
        {u_tap_weights.near_station}
    }
    "line buffer to window" {
        {u_line_buffer.fill_data}
    }
    "expand to project" {
        {u_expand_requant.out_value u_expand_requant.stage_valid[6] u_expand_requant.stage_tag[6]}
    }
    "residual" {
        {u_line_buffer.residual_data}
        {u_residual.middle_data}
    }
    "output" {
        {u_residual.beat_data}
        {u_out.act_out_data}
    }
    "weight load" {
        {wload_data wload_addr}
        {u_wload.port_data u_wload.port_addr}
        {u_wload.wr_data u_wload.wr_addr u_wload.wr_tap u_wload.wr_project u_wload.wr_eparam u_wload.wr_pparam}
    }
}
set repeater_masters {^(BUF|HB|INV|CKINV)}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES) ne ""} {
    read_guides $::env(CHECK_GUIDES)
}
set ::SIGNOFF_MODE func
# Port budgets count from the registers' mean clock arrival, which the SDC
# takes from the built tree only when told that it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set extracted 1
} else {
    # Clock wires are estimated as on M5, as in the flow.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set extracted 0
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Wire length by layer, in dbu
# Detailed routes are walked point to point. Without them the global-route
# guides stand in: a guide is one gcell wide, so its run is its long side
# less its short side.
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set previous {}
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    set run [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr lengths [[$decoder getLayer] getName] $run
                }
                set previous $point
            }
        }
        return [list routed $lengths]
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        return [list none $lengths]
    }
    foreach guide $guides {
        set box [$guide getBox]
        set run [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        if {$run > 0} {
            dict incr lengths [[$guide getLayer] getName] $run
        }
    }
    return [list guides $lengths]
}

# Drivers of a hop, each a net and its timing pin, and whether they are registers
proc hop_drivers {names} {
    set quoted [lmap name $names {regsub -all {[][$.\\]} $name {\\&}}]
    set pattern "^([join $quoted |])(\\\[\\d+\\\])*(\\$.*)?$"
    set drivers {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [regexp $pattern [$bterm getName]]} {
            lappend drivers [list [$bterm getNet] [get_ports [$bterm getName]]]
        }
    }
    if {[llength $drivers]} {
        return [list 0 $drivers]
    }
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend drivers [list [$iterm getNet] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
            }
        }
    }
    return [list 1 $drivers]
}

# Nets of one bit, from its driver through repeaters
proc bit_nets {net} {
    set nets [list $net]
    set repeaters 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp $::repeater_masters [[$inst getMaster] getName]]} {
                continue
            }
            incr repeaters
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    list $nets $repeaters
}

# Measure every bus
set estimated 0
set rows {}
foreach {bus hops} $buses {
    set width 0
    set stations 0
    set total 0
    set longest 0
    set repeaters 0
    set layers [dict create]
    set slack 1e30
    set unrouted 0
    set untimed 0
    foreach hop $hops {
        lassign [hop_drivers $hop] registers drivers
        if {[llength $drivers] == 0} {
            lappend faults "$bus: no net is driven by [join $hop {, }]"
            continue
        }
        if {$width == 0} {
            set width [llength $drivers]
        }
        incr stations $registers
        foreach driver $drivers {
            lassign $driver net pin
            lassign [bit_nets $net] nets bit_repeaters
            incr repeaters $bit_repeaters
            set bit_length 0
            foreach bit_net $nets {
                lassign [wire_lengths $bit_net] source lengths
                if {$source eq "none"} {
                    incr unrouted
                } elseif {$source eq "guides"} {
                    set estimated 1
                }
                dict for {layer run} $lengths {
                    dict incr layers $layer $run
                    incr bit_length $run
                }
            }
            incr total $bit_length
            set longest [expr {max($longest, $bit_length)}]
            set pin_slack [get_property $pin slack_max]
            if {![string is double -strict $pin_slack] || abs($pin_slack) > 1e6} {
                incr untimed
            } else {
                set slack [expr {min($slack, $pin_slack)}]
            }
        }
    }
    if {$unrouted} {
        lappend faults "$bus: $unrouted nets are not routed"
    }
    if {$untimed} {
        lappend faults "$bus: $untimed drivers are not timed"
    }
    if {$slack < 0} {
        lappend faults [format "%s: worst slack %.1f ps" $bus $slack]
    }
    # Layers that carry at least 5% of the bus, so that pin access does not count
    set used [lsort -dictionary [dict keys [dict filter $layers script {layer run} {
        expr {$run >= 0.05 * $total}
    }]]]
    lappend rows [list $bus $width \
        [format %.0f [expr {$total / double($dbu)}]] [format %.1f [expr {$longest / double($dbu)}]] \
        [join $used {, }] $repeaters $stations [expr {$slack > 1e6 ? "-" : [format %.1f $slack]}]]
}

# Table
set header {Bus Width {Length (um)} {Longest (um)} Layers Repeaters Stations {Slack (ps)}}
set widths [lmap column $header {string length $column}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {cells widths} {
    string trimright [join [lmap cell $cells width $widths {format "%-${width}s" $cell}] " "]
}
set lengths_from [expr {$estimated ? "are estimates from the global-route guides" : "are from the detailed routes"}]
set slack_from [expr {$extracted ? "extracted parasitics" : "placement parasitics, as an estimate"}]
set table [list \
    "Lengths $lengths_from. Slack is the worst setup slack at the slow corner of any path through a" \
    "bus driver, with $slack_from." \
    "" $rule [table_line $header $widths] $rule]
foreach row $rows {
    lappend table [table_line $row $widths]
}
lappend table $rule
set table [join $table \n]
puts $table
if {[info exists ::env(CHECK_TABLE)] && $::env(CHECK_TABLE) ne ""} {
    set stream [open $::env(CHECK_TABLE) w]
    puts $stream $table
    close $stream
}

foreach text $faults {
    puts "FAULT $text"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "bus_table: [llength $rows] buses, [llength $faults] faults: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
