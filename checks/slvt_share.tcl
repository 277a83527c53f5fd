# Share of SLVT cells in a placed or routed DEF

set limit 25.0
# Release 1.3 aims lower than the limit
set goal 12.0
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Every standard cell counts but fill, decap and tap cells, which are
# spacers and well taps in the kit's LEF. Macros do not count.
set counts [dict create L 0 SL 0 R 0]
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        error "slvt_share: [$inst getName] is a [$master getName] of no known threshold flavour"
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    error "slvt_share: no standard cells in $::env(CHECK_DEF)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= min($limit, $goal) ? "PASS" : "FAIL"}]
puts [format "slvt_share: %d SLVT of %d cells (LVT %d, RVT %d; %d fill, decap and tap cells left out)" \
    [dict get $counts SL] $total [dict get $counts L] [dict get $counts R] $skipped]
puts [format "slvt_share: %.2f%%, limit %.0f%%, goal %.0f%%: %s" $share $limit $goal $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
