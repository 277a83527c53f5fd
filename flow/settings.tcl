# Flow settings by stage

# Floorplan
# The outline was sized at the RTL freeze for 52% utilization at 2.2:1 and is
# frozen since (605 rows of 6751 sites), so later netlists keep it.
set core_rows 605
set core_sites 6751
set core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Macros
set macro_halo 2.0
# The upper line-buffer bank stands two M4 pitches above the lower one. Its
# lowest pin lies 0.048 um above its edge, and the lower bank's wide M4
# obstruction wants 0.072 um of space.
set stack_gap 0.096
set pin_channel 10.0
set back_gap 4.0
set band_gap 6.0
set channel_mouth 6.0
set row_min_width 15.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_layer_high M9
set m9_width 0.8
set m9_pitch 5.4

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.65

# Spares
# Thirty cells a cluster (doc/flow.rst, section Spare cells). The kit has no
# two-input multiplexer, so AO22 with an inverter on the select stands in.
set spare_flavour L
set spare_mix {
    INVx1 2 INVx2 2 NAND2x1 3 NAND3x1 1 NOR2x1 3 NOR3x1 1 AND2x2 1 OR2x2 1
    AO21x1 2 AO22x1 2 OA21x2 2 OA22x2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1
    BUFx2 2 BUFx4 1 SDFHx1 2
}
set spare_grid {8 3}
set spare_grid_least 200
set spare_reach 50
set spare_interfaces {feat_in wload act_out reg_ irq_done}
set spare_tie_fanout 16
set spare_row_cells 10

# Scan
set scan_chains 16
set register_scan_chain 15

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
# Each SRAM clock gate takes the place of a leaf buffer (BUFx12f). The lower
# line-buffer banks' clock pins lie far below the band, where ICGx4 gave them
# 62 to 67 ps of slew at TT and the strongest gate 43 to 47 ps (BUFx12f 42 to
# 45 ps).
set sram_gate_cell ICGx8DC_ASAP7_75t_SL
# Sign-off reads clock slew at TT (at most 60 ps) about 13% above the flow's
# extraction, and TT is 0.8 of SS here, so the tree is bounded at 62 ps at SS.
set clock_max_slew 62
# A clock driver whose routed leaf misses that bound takes the next cell here
set stronger_clock_cells {
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
# A data driver whose routed net misses the slew limit at SS takes the next
# cell here. Hold repair can leave a small buffer or delay cell driving a bus
# net that fans out to several SRAMs. The delay cells all have the same weak
# output, so each goes to the smallest buffer.
set stronger_data_cells {
    HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
    HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
    HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
}
# Setup is repaired to a margin once the tree stands (doc/flow.rst, section
# Clock tree): without one, repair acts only where slack is negative, and a
# layout that happens to meet the clock keeps whatever slack it has.
set setup_margin 53
set hold_margin 8.5
# Hold repair takes the kit's LVT delay cells as well as buffers. They give
# more delay a cell than BUFx2 and are barred everywhere else by the pattern
# that keeps the smallest drive strengths out.
set hold_delay_cells HB*_ASAP7_75t_L
# The SRAM data, address and control inputs: 6 ps at sign-off plus 6.8 ps, the
# largest amount by which the flow read such a pin's hold better than sign-off
# on the base of release 1.1 (doc/flow.rst, section Clock tree)
set sram_hold_margin 13
# The hold uncertainty of both clocks in the constraints, to which the SRAM
# margin adds on the SRAMs' clock pins
set clock_hold_uncertainty 10
set copy_min_bits 32
set copy_max_buffers 4
set copy_lead 10
set copy_skew_budget 65
set copy_buffer_step 12
# A clock leaf whose earliest flop clocks more than this ahead of the latest
# clock pin on placement estimates gets a clock buffer behind it, 7 ps under
# the skew goal of 65 ps.
set clock_leaf_aim 58
set port_buffer BUFx2_ASAP7_75t_L

# Routing
# Each threshold flavour needs fill of its own flavour beside it.
set fill_cells {}
foreach flavour {L SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}
set route_adjustment 0.25
set route_setup_floor 40
# Sign-off target of 6 ps plus the 2.4 ps by which the flow reads hold
# optimistic at the worst endpoint (doc/flow.rst, section Clock tree)
set route_hold_floor 8.4
# On extracted wires, a leaf more than routed_leaf_aim ahead (5 ps under the
# skew goal of 65 ps) gets a clock buffer too, if every path from its flops
# has leaf_launch_guard of setup slack: recover_margin plus about what such a
# buffer and its reroute added in the trials (12 to 18 ps).
set routed_leaf_aim 60
set leaf_launch_guard 70
set route_hold_rounds 6
set recover_margin 55
