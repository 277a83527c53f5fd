# Hand-off views of the routed block: LEF abstract, netlist, parasitics and constraints

set corners slow
set clock_tree_built 1
set SIGNOFF_MODE func
set input_db 9_final.odb
source flow/load.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v

# Pin order
# The abstract lists its pins by name. They are put in the order of the
# module's ports, each bus from bit 0 up, with the supply pins last.
set stream [open $results/1_synth.v]
if {![regexp "module\\s+$design\\s*\\((\[^)\]*)\\)" [read $stream] -> port_list]} {
    error "views: no module $design in 1_synth.v"
}
close $stream
set stream [open $views/$design.lef]
set lines [split [read $stream] \n]
close $stream
set head {}
set tail {}
set pins {}
set order {}
set current ""
foreach line $lines {
    if {$current eq "" && [regexp {^  PIN (\S+)$} $line -> current]} {
        dict set pins $current [list $line]
        lappend order $current
    } elseif {$current ne ""} {
        dict lappend pins $current $line
        if {$line eq "  END $current"} {
            set current ""
        }
    } elseif {![llength $order]} {
        lappend head $line
    } else {
        lappend tail $line
    }
}
set sorted {}
foreach port [split $port_list ,] {
    set port [string trim $port]
    set bits {}
    foreach name $order {
        if {$name eq $port} {
            lappend bits [list -1 $name]
        } elseif {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    foreach entry [lsort -integer -index 0 $bits] {
        lappend sorted [lindex $entry 1]
    }
}
foreach name $order {
    if {$name ni $sorted} {
        lappend sorted $name
    }
}
# Header and symmetry
# The first line names this script. The block may be placed mirrored, so the
# abstract allows both axes.
if {![string match "#*" [lindex $head 0]]} {
    error "views: the abstract does not begin with a comment line"
}
set head [lreplace $head 0 0 "# Abstract of the routed $design block, from flow/views.tcl"]
set class [lsearch -exact $head "  CLASS BLOCK ;"]
if {$class < 0} {
    error "views: the abstract has no CLASS BLOCK line"
}
set head [linsert $head [expr {$class + 1}] "  SYMMETRY X Y ;"]
set stream [open $views/$design.lef w]
puts -nonewline $stream [join [concat $head [concat {*}[lmap name $sorted {dict get $pins $name}]] $tail] \n]
close $stream

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
extract_wires $views/$design.spef

# Constraints
# Each mode, read again on the extracted wires so that each budget counts
# from the register nearest this layout's mean clock arrival. The functional
# mode keeps the plain name.
read_constraints
write_sdc $views/$design.sdc
set SIGNOFF_MODE shift
read_constraints
write_sdc $views/${design}_shift.sdc
