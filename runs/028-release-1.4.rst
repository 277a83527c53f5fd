Runs 028 and 029: release 1.4, the repairs of release 1.3
=========================================================

Release 1.4 repairs three faults of release 1.3 that legal input at the
ports could reach. Each is mended in the RTL, and the block is laid out
again in one step from that RTL, as release 1.3 was.

Faults and fixes
----------------

A START taken soon after DONE. BUSY clears at a layer's last beat, but the
sequencer went on draining the pixels past W of the last strip through the
rest of the closing group slot, up to 8 T cycles. A START in that time met
the phase machine still running, skipped the shape and timing steps, filled
the window before its rows were complete, and found accumulator slots still
claimed. The closing slot now ends with the burst of the last pixel inside W,
which comes before that pixel's beats, so every unit is idle when BUSY
clears. A start frees the accumulator slots, since the pixels past W of the
last strip are never finished, and the project lane stops after the last
pixel inside W (commit 5e64a17).

One strip a row, one group, five or more rows. The fill for output row r + 1
needs input row r + 2, whose slot belonged to row r - 2, and that row was
released only when the project lane started the last pixel of output row
r - 1. With a group slot a whole output row, that pixel is drained in the
very slot the sequencer held. A row is now released once its last window
fill and its last residual read have been made: the sequencer reports a row
when it issues the fill that starts the output row two below it, the
residual reader reports each row after its last residual read, and the
feature input releases the row one edge after the later of the two
(commit 7230ea7).

A register write lost around a core reset. The rclk side cancelled every
access pending when it first saw the core's reset flag, and answered it with
zero once the flag cleared, although the core ignores requests while its flag
is set. A write raised after a short core reset had ended, or during a long
one, was acknowledged and lost. Only an access begun before the flag could
reach the rclk side's synchronizer, one that the core may have performed
before the reset, is now cancelled. One begun at the edge after is dropped
for the flag exchange and begun again, and the core performs it after the
reset (commit a61c49f). A design that performs every access not yet seen by
the core was tried and fails two existing checks of the ``core_reset`` and
``short_reset`` runs: an access raised just before the reset pin falls and
one raised just after the reset takes effect reach the rclk side at the same
edge, and those checks require the first to be answered with zero. The rule
of both documents is therefore stated at rclk edges.

Each fault has a test in the bench, seen to fail on release 1.3's RTL with
the new testbench and to pass on the repaired RTL:

::

    shapes (one_strip):   BENCH FAIL: watchdog, test shapes still running after 100000 cycles, one_strip:
                          8 x 5, 8-1-8, G 1, layer one_strip_a has sent 8 of 40 output beats and taken 32 of 40 feature beats
    shapes (restart):     layer restart_same 2 (1 x 1, 32-4-32) beat 0: pixel 0 (row 0, x 0) channel 0 expected 16, got 32
    core_reset (reset_write): WIDTH written at the first rclk edge after a core reset across 1 clk edges:
                          register 0c reads 00000000, expected 0000004d   (19 errors in the run)

With ``+skip=reset_write`` the ``core_reset`` run passes on release 1.3, so
the existing checks of that run are unchanged. The ``shapes`` run also holds
two residual layers whose residual reads of a row end before its last window
fill. On a hand copy of the RTL whose release ignores a residual report that
comes first, they end in BENCH FAIL, and so does the one-strip layer 1x5
8-1-8 with residual.

First try
---------

The first try of this run, on commit 3ae041d at 16:36 UTC, ended in two
faults. The kernel killed the sign-off command for memory after the
equivalence group, while other simulations and sign-off groups ran beside it
on the machine. The own clock tree check then reported
``u_line_buffer.gen_bank[2]``'s gate enable as not ``ce_in``: repair had
driven that ``ce_in`` through two inverters from the logic that also drives
the gate's enable, and the check traced buffers only. The check now traces
pairs of inverters (commit bf6f8c7) and still rejects its three broken
copies. Run 028 was started again with nothing else on the machine.

Run 028
-------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
2d68315 with an empty build folder, 17:14 to 17:49 UTC on 2026-12-22 (35
minutes with the build). The build gave the committed timing models and
abstract (rebuilt 7 of 7).

::

    PASS  rtl          7 of 7 items passed, 1592 s
            note: not a full proof: 1377 of 68790 compare points rest on 20000 random cycles (...)
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmbconv: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks and the equivalence job on the same build:

::

    check_floorplan: placed, utilization 81.80%, die 368.9 x 167.7 um, 20 macros, 0 faults
    slvt_share: 2.64%, limit 25%, goal 12%: PASS
    clock_tree: clk insertion delay 291.0 ps, limit 350: PASS
    clock_tree: clk skew 61.3 ps, limit 80, goal 65: PASS
    hold_buffers: scan_si 661, functional_d 686, sram_pin 238, other 195, mixed 0
    hold_buffers: 1780 in all, goal 2500: PASS
    hold_compare: worst SRAM input at sign-off 14.18 ps, aim 6 ps: PASS
    bus_table: 6 buses, 0 faults: PASS
    scan_flush: PASS, 16 chains
    xcheck: known after reset; unknown without one, as expected

and EQUIVALENT for the synthesis and for the final netlist against the RTL
(28.3 s each). The flow read setup +55.0 ps and hold +10.4 ps after the
route, with a design area of 33,716 um2, no global-route overflow and no
router markers.

Against release 1.3 (run 026):

=========================================== ============= =============
Figure                                      Release 1.3   Release 1.4
=========================================== ============= =============
Synthesized cells                           61,949        62,710
Placed cells                                71,695        72,037
Cell area, um2                              13,451.9      13,511.5
Wire length, um                             763,615       739,693
Workload power at TT, mW                    94.8          94.3
SRAMs, mW                                   66.5          66.6
Leakage, mW                                 2.75          2.75
Setup at SS, ps                             +53.7         +59.1
Hold at FF, ps                              +10.3         +10.3
Setup in shift at SS, ps                    +721.1        +754.3
Static drop, worst rail                     0.79%         1.09%
Clock insertion, skew (own check), ps       288.2, 61.4   291.0, 61.3
Hold cells                                  1,874         1,780
SLVT share                                  3.04%         2.64%
Worst SRAM input hold at FF, ps             +12.4         +14.2
Bus slack, worst (weight load), ps          .             +95.8
Points on random cycles (rtl)               1,373/68,760  1,377/68,790
=========================================== ============= =============

Synthesis gave 761 more cells than for release 1.3. A scratch synthesis of
the two sequencing repairs alone, at lower effort, gave 213 more than
release 1.3's RTL; the rest was not broken down. The flow repairs setup to the same
53 ps margin on both layouts, and sign-off reads 5.4 ps more on this one.
The pixel rates did
not move: 512 cycles a pixel on the workload, 416 at C = 5, 33,215 cycles
for the tile, and the hold slots of small layers, measured on 24x2 layers
of every Cin and Cout at C = 4 and 5 with a scratch bench, are the same as
release 1.3's.

The SRAM clock pins are left out of sign-off's slew check. A timing session
in OpenSTA on this layout's extraction at TT reads them at 21.1 to 47.5 ps
(``u_line_buffer.gen_bank[2]``'s the highest), under the 60 ps limit.

Not checked: a synchronizer that resolves late (the bench's synchronizers
resolve at once, so the rclk edge at which the register port sees the core's
flag never slips), the 1x65535 layer of the one-strip fault (too long to
simulate), glitch power, the SRAMs beyond their typical views, and the block
at the NPU top.

Run 029
-------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
d52843a, which holds run 028's record and otherwise only documents and the
hand-off tables, with an empty build folder, alone on the machine, 18:10 to
18:42 UTC on 2026-12-22 (32 minutes with the build). The build gave the
committed timing models and abstract byte for byte, and the same DEF and
netlist as run 028. SHA-256 of the final files:

::

    1cbb0c03a7e2e955bfcb1f055ca6e828db26d4af027f1ed3a854e4ef7433b2d2  fmbconv.def
    73f4b38e60c3942b51b3a38fb0955e8136fa7c61a418def3e0de308f2eb805f5  fmbconv.gds
    975c847bfb58efe534fd66644d19cfbc93f0da1cd840337d4c0f703f6d4508d2  fmbconv.v

The release bars pass with nothing open, and every figure of the record
is met within its tolerance:

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 1424 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmbconv: 30 passed; not applicable: frozen, antenna, levels, faults

The rtl check again rested 1,377 of 68,790 points on its random cycles.
Every own check gave run 028's figures (SLVT 2.64%, insertion 291.0 ps,
skew 61.3 ps, 1,780 hold cells, worst SRAM input +14.18 ps, bus table and
floorplan 0 faults, scan flush of 16 chains, four-state check), and the
equivalence job gave EQUIVALENT for the synthesis (29.2 s) and for the
final netlist (30.8 s); make ended with exit 0. Commit d52843a is release
1.4.
