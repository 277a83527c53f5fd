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

# Spare clusters and revision ties, marked
if {[info exists ::env(PICTURE_SPARES)]} {
    select -type Inst -name spare_c* -highlight 0
    select -type Inst -name revision_bit* -highlight 1
}
save_image -width 1600 {*}$hidden $::env(PICTURE_FILE)
