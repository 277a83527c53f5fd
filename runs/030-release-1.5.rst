Runs 030 to 032: release 1.5, a register write after a second core reset
===========================================================================

Release 1.5 repairs one fault of release 1.4 that legal input at the ports
could reach, and is laid out again in one step from its RTL, as release 1.4
was. The first layout failed sign-off on data slew and the own check of
clock skew, so the flow gained two steps before the release was signed off.

Fault and fix
-------------

A core reset that comes while the flag of the reset before is still being
cleared (the core has lowered the flag and waits for the rclk side's answer
to fall) raises the flag only when that clearing ends, several rclk edges
after the reset took effect. The rclk side tells an old access from one
raised after the reset by the edge at which it first sees the flag, so a
write raised at the first or second rclk edge after the second reset took
effect was taken for an old one, cancelled, acknowledged and lost. The core
performs no access from one flag to the next in that case, so a flag raised
at the end of a clearing now carries a repeat mark, crossing through a
two-flop synchronizer of its own, and the rclk side then begins any pending
access again instead of answering it with zero. The mark is read only once
the flag has fallen, long after it last changed (commit 7d6ce50).

The bench run ``core_reset`` has a new part, ``reset_again``: a first core
reset across one to three clk edges, a second falling 5 to 45 cycles after
the first rises (every cycle), second resets across one and two edges and of
50 cycles, and a write of WIDTH raised at the first and second rclk edge
after the second takes effect, each read back (738 writes). On release 1.4's
RTL with the new testbench:

::

    BENCH FAIL at 20094000, cycle 22081: WIDTH written at the first rclk edge after a core
    reset across 1 clk edges, 15 cycles after one across 1: register 0c reads 00000000, expected 000000a8

The bench stops at 20 errors. A scratch copy without that limit counted 191
of the 738 writes lost (193 at ``EXPAND_COLUMNS`` = 5), all with the second
fall 13 to 28 cycles after the first rise. With ``+skip=reset_again`` the run
passes on release 1.4, so the run's existing checks are unchanged. On the
repaired RTL the run passes at C = 4 and 5, and a scratch bench at clk
periods of 1.25 to 6 ns lost no write either (release 1.4 lost 88, 108 and
34 at 1.7, 2.5 and 6 ns). Scratch sweeps of the rclk phase, of three resets
in a row and of register-port resets around the second found no write raised
after the last reset took effect that was lost on the repaired RTL.

The same sweeps found one case that the documents allow but that a host may
not expect: a write that has waited through one reset and is begun at the
rclk edge at which the flag of a third reset, falling 15 or more cycles
after the second rises, is first captured is taken for a write raised
before that reset took effect and answered with zero (2,694 of 29,520 such
writes). It is listed in the README.

Run 030
-------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
12c784c with an empty build folder, 21:11 to 21:48 UTC on 2026-12-22.
Synthesis gave 500 fewer cells than for release 1.4, and placement, the tree
and the routes all moved.

::

    FAIL  electrical   11 of 13 items passed, 233 s
            fail slew/func/SS: 5 pins over; worst hold21545/Y 0.4098 ns (at most 0.32), hold21548/Y 0.3721 ns (at most 0.32)
            fail slew/shift/SS: 5 pins over; worst hold21545/Y 0.4098 ns (at most 0.32), hold21548/Y 0.3721 ns (at most 0.32)
    SIGNOFF FAIL fmbconv (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

    clock_tree: clk latest    285.1 ps at u_tap_weights.near_station[104]$_DFF_P_/CLK
    clock_tree: clk earliest  216.7 ps at u_expand_requant.biased_1[17]$_DFF_P_/CLK
    clock_tree: clk skew 68.4 ps, limit 80, goal 65: FAIL

The own checks stopped at the clock tree, so the rest of them and the
equivalence job did not run. Every other sign-off group passed, the bench
with the new part included (lines 100.0%, branches 99.7% covered: the new
part reaches the clearing branch that no test reached before).

The five pins are the outputs of ``BUFx2`` hold buffers that repair after
the tree had put on the line buffer's write-data nets, each of which fans
out to seven or eight SRAM write-data inputs (56 to 64 fF). The flow had
reported them in ``reports/8_route_limits.txt`` (424.8 ps at worst) but had
no step that mends data slew after the route.

The clock arrivals were bimodal: most flops at 225 to 250 ps, the launch
groups that the register copies delay on purpose at 255 to 285 ps, and a
tail of leaves of 11 to 24 flops (the expand requantizer's lane, the
window's operand bytes, a few ungated leaves) at 216.7 to 222 ps. Release
1.4's layout had 61.3 ps.

Flow trials on the RTL of run 030
---------------------------------

Each trial is the whole flow from synthesis (about four minutes), judged by
the own clock tree check, the flow's slack on extracted wires and the hold
cell count. One change at a time:

===== ====================================================== ====== ====== ===== =====
Trial Change                                                 Skew   Setup  Hold  Hold
                                                             ps     ps     ps    cells
===== ====================================================== ====== ====== ===== =====
030   as built                                               68.4   +54.9  +10.4 .
A     data drivers over the slew limit sized up in the route 68.4   +54.9  +10.4 1,970
      rounds
B     A, and the routed tree evened out again by the layout  .      +54.9  +9.6  .
      tool (its round was undone: 75.9 ps by its own measure)
C     A, copy groups bounded at 60 ps after the earliest     65.5   +55.0  +10.5 1,954
      flop (was 65)
D     A, copy groups bounded at 55 ps                        67.7   +52.0  +8.9  2,163
E     A, leaves more than 58 ps ahead on extracted wires     57.8   +40.7  +10.3 2,121
      get a clock buffer in the first route round
F     A, leaves more than 58 ps ahead on placement           64.7   +54.7  +10.3 1,870
      estimates get a clock buffer before setup repair
G     F, and E's step at 60 ps on extracted wires, only      62.0   +54.7  +10.3 1,843
      where the leaf's paths have 70 ps of setup slack
===== ====================================================== ====== ====== ===== =====

A mended the slew (six drivers to ``BUFx4``, and in C one delay cell to
``BUFx2``), with no other change to the layout. Tighter copy bounds (C, D)
moved the latest group by whole buffers and left the early leaves where they
were. E met the skew goal but cost the window's operand bytes 18 ps of
launch delay on their paths into the expand array's products, with no setup
repair after it (setup +40.7 ps, under the goal of 50 ps). F moved the early
leaves before setup repair, and G added E's step only for leaves whose paths
can afford it. G is the flow of commit ad3591f. Sign-off on G's layout
(``--only slack,electrical,clocks``): setup +56.0 ps at SS, hold +8.4 ps at
FF, no slew or capacitance violation, clocks passed.

Run 031
-------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
5c455b2 (the flow of trial G and the timing models it builds) with an empty
build folder, 22:41 to 23:15 UTC on 2026-12-22 (34 minutes with the build),
alone on the machine. The clock tree stage put 11 clock buffers behind
early leaves on placement estimates, and the first route round 14 more on
the extracted wires; the same round sized six hold buffers up for slew.

::

    PASS  electrical   13 of 13 items passed, 289 s
    PASS  rtl          7 of 7 items passed, 1489 s
            note: not a full proof: 1413 of 68796 compare points rest on 20000 random cycles (...)
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmbconv: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks and the equivalence job on the same build:

::

    check_floorplan: placed, utilization 81.76%, die 368.9 x 167.7 um, 20 macros, 0 faults
    slvt_share: 3.35%, limit 25%, goal 12%: PASS
    clock_tree: clk insertion delay 286.1 ps, limit 350: PASS
    clock_tree: clk skew 62.0 ps, limit 80, goal 65: PASS
    hold_buffers: scan_si 720, functional_d 754, sram_pin 102, other 265, mixed 2
    hold_buffers: 1843 in all, goal 2500: PASS
    hold_compare: worst SRAM input at sign-off 15.91 ps, aim 6 ps: PASS
    bus_table: 6 buses, 0 faults: PASS
    scan_flush: PASS, 16 chains
    xcheck: known after reset; unknown without one, as expected

and EQUIVALENT for the synthesis (21.9 s) and for the final netlist (23.3 s)
against the RTL; make ended with exit 0. The flow read setup +54.7 ps and
hold +10.3 ps after the route, with a design area of 33,718 um2.

Against release 1.4 (run 028):

=========================================== ============= =============
Figure                                      Release 1.4   Release 1.5
=========================================== ============= =============
Synthesized cells                           62,710        62,210
Placed cells                                72,037        72,384
Cell area, um2                              13,511.5      13,513.8
Wire length, um                             739,693       769,928
Workload power at TT, mW                    94.3          95.6
SRAMs, mW                                   66.6          66.5
Leakage, mW                                 2.75          2.75
Setup at SS, ps                             +59.1         +56.0
Hold at FF, ps                              +10.3         +8.4
Setup in shift at SS, ps                    +754.3        +747.4
Static drop, worst rail                     1.09%         0.53%
Clock insertion, skew (own check), ps       291.0, 61.3   286.1, 62.0
Hold cells                                  1,780         1,843
SLVT share                                  2.64%         3.35%
Worst SRAM input hold at FF, ps             +14.2         +15.9
Bus slack, worst (weight load), ps          +95.8         +88.9
Points on random cycles (rtl)               1,377/68,790  1,413/68,796
=========================================== ============= =============

Hold at FF is 1.9 ps lower than release 1.4's and 2.4 ps over the 6 ps
goal; the flow read +10.3 ps, as before, so the flow-to-sign-off difference
at the worst endpoint grew from 0.1 to 1.9 ps on this layout, within the
2.4 ps that the route stage's hold floor allows for. The SRAM clock
pins, outside sign-off's slew check, read 21.2 to 48.4 ps at TT in an
OpenSTA session on this layout's extraction (limit 60 ps). The SRAM bus
pins' internal power, which sign-off does not count, is 1.06 mW by the
Liberty energies (``doc/power/sram_pins_1.5.rst``).

Not checked: a synchronizer that resolves late (the bench's synchronizers
resolve at once), glitch power, the SRAMs beyond their typical views, the
block at the NPU top, and the new flow steps on any layout but this one.

Run 032
-------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
e927dec, which holds run 031's record and otherwise only documents and the
hand-off tables, with an empty build folder, alone on the machine, 23:19 to
23:51 UTC on 2026-12-22 (32 minutes with the build). The build gave the
committed timing models and abstract, and the same DEF and netlist as run
031, byte for byte. SHA-256 of the final files:

::

    ca84236bcf1ed0ceb93fedabafb334c30a6b66b364e11a9f6988e4e2d8ffec19  fmbconv.def
    130b52a9126da775073a405a53e2ae799f26f4017ab995b5873fe0ce26dd7d5b  fmbconv.gds
    bfa1ff73a3682064b326b7e4a076faf465a47eeda624854db602d9a872e6d50d  fmbconv.v

The release bars pass with nothing open, and every figure of the record
is met within its tolerance:

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 1389 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmbconv: 30 passed; not applicable: frozen, antenna, levels, faults

The rtl check again rested 1,413 of 68,796 points on its random cycles.
Every own check gave run 031's figures (SLVT 3.35%, insertion 286.1 ps,
skew 62.0 ps, 1,843 hold cells, worst SRAM input +15.91 ps, bus table and
floorplan 0 faults, scan flush of 16 chains, four-state check), and the
equivalence job gave EQUIVALENT for the synthesis (26.4 s) and for the
final netlist (23.5 s); make ended with exit 0. Commit e927dec is release
1.5.
