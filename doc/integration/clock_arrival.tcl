# Clock arrivals, reference registers and port slacks at one corner in one mode

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)
set faults {}

# Parasitics
# A driver without parasitics is accepted only where its net has no load, as
# on the unused carry outputs of the adders.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend faults "unannotated driver $name is no pin of the netlist"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend faults "net of $name has loads but no parasitics"
        continue
    }
    incr unloaded
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend faults "no annotation summary from the timer"
    set unannotated ?
} elseif {$partial > 0} {
    lappend faults "$partial drivers are partly annotated"
}
puts [format "annotation: %s unannotated drivers, %d of them without loads" $unannotated $unloaded]

# Sinks by clock
# Register clock pins, the SRAM clk pins among them, as the own clock tree
# check counts them; clock gates are part of the tree.
foreach pin [all_registers -clock_pins] {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] != 1} {
        lappend faults "[get_full_name $pin] is clocked by '$pin_clocks'"
        continue
    }
    lappend sinks([lindex $pin_clocks 0]) $pin
}
set clocks [lsort [array names sinks]]

# Latest arrival of the rising edge at each sink, with the late derate,
# counted from the clock pin at the stated slew
# The copy of the constraints that this session reads has no driving cell on
# the clock pins, because a driving cell takes precedence over the slew.
foreach clock $clocks {
    set sources [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
    set_input_transition $::env(CLOCK_SLEW) [get_ports $sources]
}
foreach clock $clocks {
    set count 0
    set sum 0.0
    set earliest 1e30
    set latest -1e30
    foreach pin $sinks($clock) {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend faults "[get_full_name $pin] has no clock arrival"
            continue
        }
        incr count
        set sum [expr {$sum + $arrival}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    if {$count == 0} {
        lappend faults "clock $clock reaches no sink"
        continue
    }
    puts [format "arrival: %s %s sinks %d minimum %.2f mean %.2f maximum %.2f" \
        $clock $corner $count $earliest [expr {$sum / $count}] $latest]
}

# Reference registers of the port budgets
# The late arrival counts for setup, the early one for hold.
foreach {clock name} $::env(REFERENCE_PINS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend faults "reference register pin $name is not in the netlist"
        continue
    }
    puts [format "reference: %s %s late %.2f early %.2f pin %s" $clock $corner \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name]
}

# Worst slack through each interface's ports, as the block's own timing sees
# them under the views' constraints of this mode
foreach {label direction ports} $::env(PORT_GROUPS) {
    set found {}
    foreach bound {max min} {
        set ends [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] [get_ports $ports] \
            -path_delay $bound -group_path_count 1]
        if {![llength $ends]} {
            lappend faults "no $bound path through the $direction ports of $label"
            lappend found none
            continue
        }
        lappend found [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    }
    puts [format "slack: %s %s %s setup %s hold %s" $label $direction $corner {*}$found]
}

foreach text $faults {
    puts "FAULT $text"
}
puts [format "clock_arrival: %s %s %s" $corner $::env(MODE) [expr {[llength $faults] ? "FAIL" : "DONE"}]]
exit [expr {[llength $faults] ? 1 : 0}]
