# Release 1.1 as a metal-only change of the routed base: edits
#
# The change request is mapped by hand onto spare cells and the revision ties
# that the base already holds. Every input of the patch is a register's output
# or a port's net, found by name, so that the script holds for any rebuild of
# the base. No cell is added, removed, moved or resized; the nets whose pins
# change lose their wires and are routed again in a session of their own.

set corners {slow fast}
set clock_tree_built 1
set input_path $::env(BASE_RESULTS)/9_final.odb
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
    string map {\\ {}} $name
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by their RTL name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+$} [plain_name [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    dict get $::registers $name
}

# Inverted output of a register (the kit's scan flops have QN alone)
proc inverted {name} {
    set net [[[register $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: $name drives nothing"
    }
    return $net
}

# Net of the same value nearest to a place, along the buffers and inverters
# that repair put on it. A net's distance is that of its nearest pin, driver
# or reader, since the router joins a new reader to the net's nearest wire;
# only nets behind an even number of inverters carry the same value. (Until
# release 1.1 only buffers were followed and only the driver's place
# counted. On the base of release 1.2 that took a reset copy whose pins stood
# about 155 um from the patch, and the added wire broke the slew limit at
# its readers.)
proc nearest_copy {net x y} {
    set best $net
    set best_distance -1
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {!$inverted} {
                lassign [inst_centre $inst] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
                    }
                }
            }
        }
    }
    return $best
}

# Spares, nearest first
set used [dict create]
proc take {kind x y purpose} {
    set best ""
    set best_distance -1
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_c* $name] || [dict exists $::used $name] ||
            [[$inst getMaster] getName] ne "${kind}_ASAP7_75t_$::spare_flavour"} {
            continue
        }
        lassign [inst_centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare $kind left"
    }
    dict set ::used [$best getName] [list $kind $purpose [expr {$best_distance / double($::dbu)}]]
    $best setDoNotTouch 0
    return $best
}

set changed [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] $net
    }
}

# A pin moved to another net
# Tie and revision nets are under dont_touch, which is lifted for the move.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach candidate [list $old $net] {
        if {$candidate ne "NULL" && [$candidate isDoNotTouch]} {
            $candidate setDoNotTouch 0
            lappend held $candidate
        }
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach candidate $held {
        $candidate setDoNotTouch 1
    }
}

# Pins of a cell joined anew; its output gets a net of its own
proc join_pins {inst pins output} {
    foreach {pin net} $pins {
        move_pin [$inst findITerm $pin] $net
    }
    if {$output eq ""} {
        return
    }
    set iterm [$inst findITerm $output]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_[$inst getName]]
        $iterm connect $net
    }
    touch $net
    return $net
}

# Data input of a register moved to a new net
proc drive_data {name net} {
    move_pin [[register $name] findITerm D] $net
}

# Places
lassign [inst_centre [register u_regs.irq_done]] irq_x irq_y
lassign [inst_centre [register u_regs.done]] status_x status_y
lassign [inst_centre [register u_regs.read_hold\[3\]]] read_x read_y
lassign [inst_centre [register u_out.act_out_valid]] stall_x stall_y

# Inputs
set reset_root [inverted u_reset_sync_core.stage_last]
set ready_root [[$block findBTerm act_out_ready] getNet]
set done_n [inverted u_regs.done]
set error_n [inverted u_regs.config_error]
set enable_n [inverted u_regs.irq_enable]
set perform_n [inverted u_regs.perform]
set write_n [inverted u_regs.access_write]
set data3_n [inverted u_regs.access_data\[3\]]
set valid_n [inverted u_out.act_out_valid]
for {set bit 0} {$bit < 8} {incr bit} {
    set address_n($bit) [inverted u_regs.access_address\[$bit\]]
}

# Interrupt on DONE or CONFIG_ERROR
# irq_done.D = not rst and IRQ_ENABLE and (DONE or CONFIG_ERROR)
set gate [take AOI21x1 $irq_x $irq_y "irq_done: IRQ_ENABLE and (DONE or CONFIG_ERROR)"]
set raised [join_pins $gate [list A1 $done_n A2 $error_n B $enable_n] Y]
set gate [take AND2x2 $irq_x $irq_y "irq_done: reset"]
set irq_next [join_pins $gate [list A $raised B [nearest_copy $reset_root $irq_x $irq_y]] Y]
drive_data u_regs.irq_done $irq_next

# Stall taken into a register beside the output port
# stall_seen.D = not rst and act_out_valid and not act_out_ready
set gate [take NOR2x1 $stall_x $stall_y "stall_seen: valid and not ready"]
set stall [join_pins $gate [list A $valid_n B [nearest_copy $ready_root $stall_x $stall_y]] Y]
set gate [take AND2x2 $stall_x $stall_y "stall_seen: reset"]
set stall_next [join_pins $gate [list A $stall B [nearest_copy $reset_root $stall_x $stall_y]] Y]

# act_out_ready may change right after the edge (its input budget starts at
# 0), and the path from the port is two gates long, which missed hold at FF by
# 4.5 ps. Two spare buffers delay it.
foreach step {1 2} {
    set gate [take BUFx2 $stall_x $stall_y "stall_seen: hold delay $step"]
    set stall_next [join_pins $gate [list A $stall_next] Y]
}
set stall_seen [take SDFHx1 $stall_x $stall_y "stall_seen register"]
join_pins $stall_seen [list D $stall_next] ""
set stall_seen_n [[$stall_seen findITerm QN] getNet]

# The stall register stands by the output port, across the die from the
# register block. Its flop drives too weakly for that wire, so two spare
# buffers repeat the value: one at the flop and one half way.
set gate [take BUFx4 $stall_x $stall_y "stall_seen: drive"]
set stall_far [join_pins $gate [list A $stall_seen_n] Y]
set gate [take BUFx4 [expr {($stall_x + $status_x) / 2}] [expr {($stall_y + $status_y) / 2}] "stall_seen: repeater"]
set stall_far [join_pins $gate [list A $stall_far] Y]

# STATUS write decode
# status_clear = perform and access_write and access_data[3] and address 0x08
set gate [take NAND3x1 $status_x $status_y "address bits 7 to 5 clear"]
set high_set [join_pins $gate [list A $address_n(7) B $address_n(6) C $address_n(5)] Y]
set gate [take NAND3x1 $status_x $status_y "address bits 4, 2 and 1 clear"]
set low_set [join_pins $gate [list A $address_n(4) B $address_n(2) C $address_n(1)] Y]
set gate [take NOR3x1 $status_x $status_y "address 0x08 or 0x09"]
set status_address [join_pins $gate [list A $high_set B $low_set C $address_n(3)] Y]
set gate [take NOR3x1 $status_x $status_y "write with data bit 3"]
set write_bit3 [join_pins $gate [list A $perform_n B $write_n C $data3_n] Y]
set gate [take NAND3x1 $status_x $status_y "OUTPUT_STALLED clear, inverted"]
set clear_n [join_pins $gate [list A $status_address B $write_bit3 C $address_n(0)] Y]
set gate [take INVx1 $status_x $status_y "OUTPUT_STALLED clear"]
set clear [join_pins $gate [list A $clear_n] Y]

# OUTPUT_STALLED
# output_stalled.D = not rst and (stall_seen or (output_stalled and not clear))
set output_stalled [take SDFHx1 $status_x $status_y "OUTPUT_STALLED register"]
set stalled_n [[$output_stalled findITerm QN] getNet]
set gate [take OAI21x1 $status_x $status_y "OUTPUT_STALLED set or hold"]
set stalled_hold [join_pins $gate [list A1 $stalled_n A2 $clear B $stall_far] Y]
set gate [take AND2x2 $status_x $status_y "OUTPUT_STALLED reset"]
set stalled_next [join_pins $gate [list A $stalled_hold B [nearest_copy $reset_root $status_x $status_y]] Y]
join_pins $output_stalled [list D $stalled_next] ""

# STATUS bit 3 on the read data
# Bit 3 of STATUS read 0 in the base, so the flag joins the old read data by OR:
# read_hold[3].D = old or (perform and not access_write and address 0x08 and output_stalled)
set gate [take NAND3x1 $read_x $read_y "STATUS read, inverted"]
set status_read_n [join_pins $gate [list A $status_address B $address_n(0) C $write_n] Y]
set gate [take NOR3x1 $read_x $read_y "OUTPUT_STALLED on the read data"]
set stalled_read [join_pins $gate [list A $status_read_n B $perform_n C $stalled_n] Y]
set old_read [[[register u_regs.read_hold\[3\]] findITerm D] getNet]
set gate [take OR2x2 $read_x $read_y "read data bit 3"]
set read_next [join_pins $gate [list A $old_read B $stalled_read] Y]
drive_data u_regs.read_hold\[3\] $read_next

# Version 2
# Each bit's net moves to the tie of the new value.
set version 2
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst revision_bit${bit}_hi]
    set low [$block findInst revision_bit${bit}_lo]
    set net [[$high findITerm H] getNet]
    if {$net eq "NULL"} {
        set net [[$low findITerm L] getNet]
    }
    set wanted [expr {($version >> $bit) & 1}]
    set source [expr {$wanted ? [$high findITerm H] : [$low findITerm L]}]
    if {[$source getNet] eq $net} {
        continue
    }
    foreach tie [list $high $low] {
        $tie setDoNotTouch 0
    }
    $net setDoNotTouch 0
    foreach iterm [list [$high findITerm H] [$low findITerm L]] {
        $iterm disconnect
    }
    $source connect $net
    $net setDoNotTouch 1
    foreach tie [list $high $low] {
        $tie setDoNotTouch 1
    }
    touch $net
    dict set used [[$source getInst] getName] [list tie "version bit $bit = $wanted" 0.0]
}

# Used spares stay under dont_touch
foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 1
}

# Wires of the changed nets
# Clock and supply nets never change here.
foreach {name net} $changed {
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} {
        error "eco: $name is a [$net getSigType] net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Record
set stream [open $results/10_eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $stream $name
}
close $stream
set stream [open $reports/10_eco_cells.txt w]
puts $stream [format "%-28s %-8s %-8s %8s  %s" cell kind cluster "from_um" purpose]
foreach name [lsort [dict keys $used]] {
    lassign [dict get $used $name] kind purpose distance
    set cluster [expr {[regexp {^(spare_c\d+)} $name -> prefix] ? $prefix : "revision"}]
    puts $stream [format "%-28s %-8s %-8s %8.1f  %s" $name $kind $cluster $distance $purpose]
}
close $stream
puts "eco: [dict size $used] cells joined anew, [dict size $changed] nets changed"

# Spare flops that now hold registers of the RTL, for the equivalence job
set stream [open $results/10_eco_registers.txt w]
puts $stream "[$stall_seen getName] u_regs.stall_seen\$_DFF_P_"
puts $stream "[$output_stalled getName] u_regs.output_stalled\$_DFFE_PP_"
close $stream

write_def $results/10_eco_edit.def
