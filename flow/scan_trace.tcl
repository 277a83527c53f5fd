# Clock domains and data sources of scan flops

# Clock port of a flop
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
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
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [lmap candidate [$driver getITerms] {
                expr {[$candidate isInputSignal] ? $candidate : [continue]}
            }]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# Driver behind buffers and inverters, as an instance or a port name
proc source_of {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                    return $driver
                }
                set iterm [lindex [lmap candidate [$driver getITerms] {
                    expr {[$candidate isInputSignal] ? $candidate : [continue]}
                }] 0]
            }
        }
    }
    return ""
}

# First synchronizer stages load from the other clock or from a reset pin.
# A chain must not end on one, or its scan output would carry a crossing.
proc first_stage {inst} {
    set source [source_of [$inst findITerm D]]
    if {$source in {rst_n rrst_n}} {
        return 1
    }
    if {$source ne "" && [info exists ::domain($source)] && $::domain($source) ne $::domain($inst)} {
        return 1
    }
    return 0
}

