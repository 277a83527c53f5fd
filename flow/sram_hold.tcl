# Hold slack at every SRAM input pin
#
# One line a pin: the pin, its kind (data, address or control) and the worst
# hold slack in ps over the corners loaded, on the wires the timer holds.
# Once the tree stands the flow reads the SRAM inputs with the extra hold
# uncertainty of their margin (read_constraints in flow/load.tcl), and the
# slack here includes it. The list
# sets the flow's reading beside sign-off's, pin by pin, from which the hold
# margin of the SRAM inputs follows (doc/flow.rst, section Clock tree).

proc sram_input_kind {pin} {
    if {[regexp {^(wd_in|w_mask_in)} $pin]} {
        return data
    }
    if {[regexp {^addr_in} $pin]} {
        return address
    }
    return control
}

proc report_sram_hold {file} {
    set stream [open $file w]
    puts $stream "# pin\tkind\thold_ps (worst of the corners loaded)"
    set worst [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            if {[regexp {^clk} $name]} {
                continue
            }
            set pin [get_pins [$inst getName]/$name]
            set slack [get_property $pin slack_min]
            # Pins without a timed path (a constant input) report no slack.
            if {![string is double -strict $slack] || $slack > 1e9} {
                continue
            }
            set kind [sram_input_kind $name]
            puts $stream [format "%s\t%s\t%.2f" [get_full_name $pin] $kind $slack]
            if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
                dict set worst $kind $slack
            }
        }
    }
    close $stream
    dict for {kind slack} $worst {
        puts [format "sram hold: worst %.1f ps at the %s inputs" $slack $kind]
    }
}

# Clock gating check at every SRAM clock gate: the setup slack of its enable
# against the clock at the gate, worst of the corners loaded, and the arrival
# of the gated clock at the SRAM's clock pin
proc report_sram_gates {file} {
    set stream [open $file w]
    puts $stream "# memory\tgate\tenable_setup_ps\tclock_arrival_ps"
    set worst ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set gate ""
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "sram gates: the clock of [$inst getName] does not come from a clock gate"
        }
        set slack [get_property [sta::db_to_sta_pin [$gate findITerm ENA]] slack_max]
        set arrival [get_property [sta::db_to_sta_pin [$inst findITerm clk]] arrival_max_rise]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
            error "sram gates: the enable of [$gate getName] is not timed"
        }
        puts $stream [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$gate getMaster] getName] $slack $arrival]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    close $stream
    puts [format "sram gates: worst enable setup %.1f ps" $worst]
}
