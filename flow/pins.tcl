# Pins by interface and edge

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
# West and east pins stay above the macro row, so that their wires enter the
# logic band and not the SRAM channels.
set band [format "%.3f-%.3f" [expr {$macro_top + 2 * $macro_halo}] [expr {$die_height - 2 * $macro_halo}]]

# West: feature input and weight load
set feature_pins [concat feat_in_valid feat_in_ready [bus_bits feat_in_data 64]]
set weight_pins [concat wload_valid wload_ready [bus_bits wload_addr 12] [bus_bits wload_data 128]]
set_io_pin_constraint -region left:$band -pin_names [concat $feature_pins $weight_pins]
set_io_pin_constraint -group -order -pin_names $feature_pins
set_io_pin_constraint -group -order -pin_names $weight_pins

# East: activation output
set output_pins [concat act_out_valid act_out_ready [bus_bits act_out_data 64]]
set_io_pin_constraint -region right:$band -pin_names $output_pins
set_io_pin_constraint -group -order -pin_names $output_pins

# North: register port, interrupt and scan
set register_pins [concat rclk rrst_n reg_req reg_we reg_ack [bus_bits reg_addr 8] [bus_bits reg_wdata 32] \
    [bus_bits reg_rdata 32]]
set_io_pin_constraint -region top:* -pin_names [concat $register_pins irq_done scan_en \
    "scan_in\[$register_scan_chain\]" "scan_out\[$register_scan_chain\]"]
set_io_pin_constraint -group -order -pin_names $register_pins

# North: scan ports of the core chains
# The core chains take the clk flops in slabs of equal count, west to east,
# so the ports of chain i stand over the i-th of as many equal parts of the
# north edge.
set core_chains [expr {$scan_chains - 1}]
set part [expr {$die_width / $core_chains}]
for {set i 0} {$i < $core_chains} {incr i} {
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$i * $part + 1.0}] [expr {($i + 1) * $part - 1.0}]] \
        -pin_names [list "scan_in\[$i\]" "scan_out\[$i\]"]
}

# South: clock and reset in the middle channel
set centre_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$centre_x - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$centre_x + 1.0}] 0] -force_to_die_boundary
