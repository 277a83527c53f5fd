# The spare check must pass on the base and fail on a swapped spare and on a used one

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(SPARES_DB)
source flow/spares_check.tcl
set block [ord::get_db_block]
set reports $::env(SPARES_TEST_DIR)
file mkdir $reports

check_spares $reports/intact.txt

set inverter [$block findInst spare_c00_invx1_0]
$inverter setDoNotTouch 0
$inverter swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
if {![catch {check_spares $reports/swapped.txt} message]} {
    error "spare check passed with a swapped spare"
}
puts "spare check failed on a swapped spare, as expected: $message"
$inverter swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
$inverter setDoNotTouch 1

set gate [$block findInst spare_c01_nand2x1_0]
$gate setDoNotTouch 0
[$gate findITerm Y] connect [odb::dbNet_create $block spare_test_net]
$gate setDoNotTouch 1
if {![catch {check_spares $reports/used.txt} message]} {
    error "spare check passed with a used spare"
}
puts "spare check failed on a used spare, as expected: $message"
puts "spare check test: PASS"
