# Release 1.1 ECO: the changed nets routed alone
#
# The router moves neighbours and even clock trunks when it routes on a full
# database, whatever their wire type. So this session holds every other net
# as a special net, its wires turned into special wires of the same shapes,
# which the router treats as fixed metal. Only the changed nets are routed;
# their wiring is then spliced into the edited layout.

source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The router stops on a database read back from its own format, so this
# session starts from the DEF.
read_def $results/10_eco_edit.def
set block [ord::get_db_block]

set changed [dict create]
set stream [open $results/10_eco_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set changed $name 1
}
close $stream

# Held nets
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held, [dict size $changed] to route"

# Route
source $::env(TRACKS_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
regexp {^(M\d)-(M\d)$} $signal_layers -> bottom_layer top_layer
detailed_route -output_drc $reports/10_eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_def $results/10_eco_routed.def
