# Layout picture from a DEF, for openroad with an offscreen display

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins; the supply straps would cover them
set hidden {}
foreach control {Layers/M8 Layers/M9 Layers/V8 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7
                 Layers/M1 Layers/M2} {
    lappend hidden -display_option [list $control false]
}

# The die with 4 um around it, so that marks can be drawn from DEF places
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list -4 -4 [expr {[$die xMax] / double($dbu) + 4}] [expr {[$die yMax] / double($dbu) + 4}]]
save_image -width 1600 -area $area {*}$hidden $::env(PICTURE_FILE)
