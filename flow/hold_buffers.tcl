# Hold buffers by the class of the endpoints they delay
#
# Hold repair names its buffers hold<N>. Each one is followed forward through
# further hold buffers to the pins it delays: a scan flop's SI, a flop's D, an
# SRAM pin, or anything else (logic, clock gates, ports). A buffer whose
# endpoints fall into several classes counts as mixed.

proc hold_endpoint_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram_pin
    }
    if {[string match SDFH* [$master getName]]} {
        switch -- $pin {
            SI {return scan_si}
            D {return functional_d}
        }
    }
    return other
}

proc hold_buffer_classes {inst} {
    set classes {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[llength [$net getBTerms]]} {
                lappend classes other
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[regexp {^hold\d+$} [[$iterm getInst] getName]]} {
                    lappend pending [$iterm getInst]
                } else {
                    lappend classes [hold_endpoint_class $iterm]
                }
            }
        }
    }
    lsort -unique $classes
}

proc report_hold_buffers {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create scan_si 0 functional_d 0 sram_pin 0 other 0 mixed 0]
    set areas [dict create scan_si 0.0 functional_d 0.0 sram_pin 0.0 other 0.0 mixed 0.0]
    set total 0
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        set classes [hold_buffer_classes $inst]
        set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
        set master [$inst getMaster]
        dict incr counts $class
        dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr total
    }
    set stream [open $file w]
    puts $stream [format "%-14s %8s %10s" class buffers "area um2"]
    dict for {class count} $counts {
        puts $stream [format "%-14s %8d %10.1f" $class $count [dict get $areas $class]]
    }
    puts $stream [format "%-14s %8d %10.1f" total $total [tcl::mathop::+ {*}[dict values $areas]]]
    close $stream
}
