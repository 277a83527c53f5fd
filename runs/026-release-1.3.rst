Runs 026 and 027: release 1.3 signed off
========================================

Run 026 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 2c586f3 with an empty build folder, alone on the machine, 06:43 to
07:15 UTC (32 minutes with the build). It built the same DEF, byte for byte,
as the checkout's build of that commit from which the committed timing
models and the picture come.

::

    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmbconv: 29 passed; not applicable: frozen, antenna, levels, faults, record

    power_mw | 94.807 (at most 112)
    leakage_power_mw | 2.7489 (at most 2.8)
    placed_cells | 71695 (at most 74236)
    setup_slack_func_SS_ns | 0.053665 (at least 0.05)
    hold_slack_func_FF_ns | 0.010302 (at least 0.006)
    slew/func/TT | 53.978 ps (at most 60), u_project_array.gen_slot[2].gen_pair[6].stored[14]$_DFF_P_/CLK; 0 of 22234 pins over

The own checks and the equivalence job on the same build:

::

    check_floorplan: placed, utilization 81.76%, die 368.9 x 167.7 um, 20 macros, 0 faults
    slvt_share: 3.04%, limit 25%, goal 12%: PASS
    clock_tree: clk insertion delay 288.2 ps, limit 350: PASS
    clock_tree: clk skew 61.4 ps, limit 80, goal 65: PASS
    hold_buffers: scan_si 701, functional_d 716, sram_pin 273, other 180, mixed 4
    hold_buffers: 1874 in all, goal 2500: PASS
    hold_compare: worst SRAM input at sign-off 12.39 ps, aim 6 ps: PASS
    bus_table: 6 buses, 0 faults: PASS
    scan_flush: PASS, 16 chains
    xcheck: known after reset; unknown without one, as expected

and EQUIVALENT for the synthesis (18.1 s) and for the final netlist
(17.7 s) against the RTL. The rtl check rested 1,373 of 68,760 points on
its random cycles, the multiplier and adder-tree registers as before.

Run 027 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit a968e62, which holds run 026's record and otherwise only documents
and the landing test's order, with an empty build folder, alone on the
machine, 07:40 to 08:12 UTC on 2026-12-22 (32 minutes with the build; the
sign-off command 24 of them). The build gave the committed timing models and
abstract byte for byte, and the flow read the same figures as run 026's
(setup +54.9 ps, hold +10.2 ps, design area 33,656 um2). SHA-256 of the
final files:

::

    ec077797768c8bacf8cf16c78f6144cc3fd300adb7a861b2ecba90d8d8efead5  fmbconv.def
    5fc0db378305026d45fc45a12a83b74ad963d3d5c756c3f29a312b9a332388e6  fmbconv.gds
    8bd050a04d6860b065e7ddd041c14129afae7e1413c420e831cdfe3e6f4a01f9  fmbconv.v

The release bars pass with nothing open, and every figure of the record
is met within its tolerance:

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 1394 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=94.807 period_ns=0.909 setup_slack_ns=0.053665 hold_slack_ns=0.010302 ...
    SIGNOFF PASS fmbconv: 30 passed; not applicable: frozen, antenna, levels, faults

The rtl check again rested 1,373 of 68,760 points on its random cycles.
Every own check gave run 026's figures (SLVT 3.04%, insertion 288.2 ps,
skew 61.4 ps, 1,874 hold cells, worst SRAM input +12.39 ps, bus table and
floorplan 0 faults, scan flush of 16 chains, four-state check), and the
equivalence job gave EQUIVALENT for the synthesis (20.6 s) and for the
final netlist (21.4 s); make ended with exit 0.

Against release 1.2 (run 022):

=========================================== ============= =============
Figure                                      Release 1.2   Release 1.3
=========================================== ============= =============
Workload power at TT, mW                    140.6         94.8
SRAMs (Liberty and fixed estimates), mW     110.7         66.5
SRAM clock pins, mW                         59.1          15.0
Registers, mW                               13.1          12.9
Logic, mW                                   10.8          9.8
Clock network, mW                           6.0           5.6
Leakage, mW                                 2.87          2.75
Setup at SS, ps                             +98.9         +53.7
Hold at FF, ps                              +10.4         +10.3
Clock insertion, skew (own check), ps       299.4, 75.9   288.2, 61.4
Clock slew at TT, ps                        41.9          54.0
Hold cells                                  4,223         1,874
SLVT share                                  18.31%        3.04%
Placed cells                                74,236        71,695
Cell area, um2                              13,692.3      13,451.9
=========================================== ============= =============

The power came out 2 mW under the specification's expectation of about
97 mW: the clock gates saved what the Liberty model foretold (44.1 mW,
``doc/power/sram_pins_1.3.rst``), the twenty gates take 0.26 mW, and
the standard cells' repair recovery took 1.6 mW off the registers, logic
and clock network. Leakage fell by 0.12 mW, all of it in the standard cells,
since the SRAMs' 2.58 mW of leakage is fixed by their views; it meets the
2.80 mW goal with 0.05 mW to spare. Setup gave up 45 ps for the threshold
recovery and meets the 50 ps goal by 3.7 ps, the flow having read +54.9 ps
on its last extraction (flow 1.2 ps optimistic, within the 4.6 ps that the
recovery margin allows).

The SRAM clock pins are left out of sign-off's slew check. On this layout
OpenSTA reads them at 22 to 47 ps at TT on the flow's extraction (the
lower line-buffer banks the highest), under the 60 ps limit; the route
stage bounds them with the other clock pins.

Not checked: glitch power (sign-off's activity has no cell delays), the
SRAMs' own timing and power beyond their typical views, and the block at
the NPU top.
