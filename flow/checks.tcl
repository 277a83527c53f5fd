# Checks that stop the flow

# Every endpoint is timed.
proc check_endpoints {} {
    with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
        puts $report
        error "timing: $count unconstrained endpoints"
    }
}

# Macros stand inside the core, on the manufacturing grid and apart from each other,
# with no row under them, and are fixed.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
                [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
                lappend faults "$name covers row [$row getName]"
                break
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Every supply pin is on its net and both nets are one connected grid.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] supply pins off their nets, as [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}
