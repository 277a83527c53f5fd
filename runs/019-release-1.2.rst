Runs 019 and 020: release 1.2
=============================

Release 1.2 is the base of run 018 with release 1.1's change made in metal
alone, by the same scripted stage (doc/flow.rst, section Metal-only change).
Run 019 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 40a4ce8 with an empty build folder; run 020 is ``signoff run
signoff/fmbconv.toml --release`` on the same build.

The change stage
----------------

One thing in the script changed. On the new base the patch's reset input
for ``stall_seen`` took the copy of the core reset whose driver stood
nearest, and that net's pins stood about 155 um from the patch: the added
wire brought its 21 readers to 333 ps of slew and the new pin to 405 ps,
over the 320 ps limit, and the stage stopped on its own limit check. A copy
is now chosen by its nearest pin, driver or reader, and copies behind two
inverters count too. With that the stage met every limit.

The change used 21 spares and two revision ties (``reports/10_eco_cells.txt``):

=========================== ======= ==========================================
Kind                        Used    Clusters
=========================== ======= ==========================================
NAND3x1                     4       c06, c22, c23, c24
AND2x2                      3       c18, c23, c24
NOR3x1                      3       c22, c23, c24
BUFx2, BUFx4                2, 2    c18 (both BUFx2, one BUFx4), c10
SDFHx1 (scan flop)          2       c18 (``stall_seen``), c24 (OUTPUT_STALLED)
AOI21x1, OAI21x1            1, 1    c23, c24
NOR2x1, OR2x2, INVx1        1, 1, 1 c18, c22, c24
Revision ties               2       bits 0 and 1
=========================== ======= ==========================================

By cluster: c06 1, c10 1, c18 6, c22 3, c23 4, c24 6.

Nets and wire (``reports/10_eco_wires.txt``): 57 nets routed anew, 827.8 um
of wire: M2 27.8, M3 21.7, M4 420.6, M5 291.9, M6 41.9 and M7 23.9 um, with
402 V1, 352 V2, 281 V3, 285 V4, 44 V5 and 7 V6 cuts; M1, M8 and M9 are
untouched.

The changed registers' data inputs, in the change stage's reading on its
own extraction (``reports/10_eco_timing.txt``), slack in ps:

================================= ========= ========= ======== ========
Register                          Setup SS  Setup FF  Hold SS  Hold FF
================================= ========= ========= ======== ========
``stall_seen`` (spare flop, c18)  +172.9    +286.4    +102.5   +47.0
OUTPUT_STALLED (spare flop, c24)  +520.0    +665.2    +96.5    +42.8
``u_regs.irq_done``               +550.8    +685.2    +92.2    +40.1
``u_regs.read_hold[3]``           +351.0    +598.1    +88.7    +38.7
================================= ========= ========= ======== ========

The whole layout read +92.6 ps of setup and +10.4 ps of hold there, the
base's figures: the worst paths lie outside the change.

Sign-off
--------

Run 019 (``--record``) took 65 minutes with the build and its own checks
(18:45 to 19:50 UTC; the build had been made beforehand in the same folder,
so ``make`` found it up to date), with no other sign-off run on the
machine. Excerpt of ``build/fmbconv/logs/signoff.log``::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  slack        36 of 36 items passed, 795 s
    PASS  frozen       8 of 8 items passed, 832 s
    PASS  lvs          7 of 7 items passed, 1259 s
    PASS  gatesim      24 of 24 items passed, 1497 s
    PASS  equiv        6 of 6 items passed, 1605 s
    PASS  drc          3 of 3 items passed, 2475 s
    PASS  ir           2 of 2 items passed, 2579 s
    PASS  clocks       16 of 16 items passed, 2682 s
    PASS  rtl          7 of 7 items passed, 3372 s
            note: not a full proof: 1416 of 68745 compare points rest on 20000
            random cycles (u_expand_array.gen_bank[0].gen_column[0].partial[7][10], ...)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmbconv: 30 passed; not applicable: antenna, levels, faults, record

Own checks of the same ``make signoff``: the floorplan check (0 faults on
the floorplan and on the routed DEF), SLVT share 18.31%, clock insertion
299.4 ps and skew 75.9 ps (limits 350 and 80), the bus table (6 buses, 0
faults, worst slack +179.8 ps), the scan flush of 16 chains, the four-state
check, the comparison with the base (``eco_compare: PASS``) and the
equivalence of the changed RTL's synthesis with that RTL (EQUIVALENT, 43 s).

The rtl check paired every register by name; its 1,416 points on random
cycles are the undecided multiplier and adder-tree registers of run 018 (9
more ring-head partial sums). The frozen check kept the base layers, clock
tree, ports, pins, pin order and outline, and counted 57 nets rerouted and
no cell moved or resized.

Figures: setup +98.9 ps at SS (``act_out_ready`` to
``u_out.head_layer_end``), hold +10.4 ps at FF (a register port flop's SI),
the worst SRAM input +15.4 ps at FF, shift setup +731.1 ps, 74,236 placed
cells, 785,250 um of wire, 140.6 mW on the workload, 1.65% drop.

The equivalence job was also tried on the release's final netlist against
the changed RTL directly (``make equivalence_final``): after its 1,800 s
budget it ended without a verdict (2,812 registers without a partner), so
the two proofs still chain through the changed RTL's synthesis.

Run 020 (``signoff run signoff/fmbconv.toml --release`` in the same folder,
at commit f4f421e, which adds only the recorded figures and documents) took
52 minutes (19:51 to 20:43 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  rtl          7 of 7 items passed, 3064 s
            note: not a full proof: 1416 of 68745 compare points rest on 20000
            random cycles (...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmbconv: 31 passed; not applicable: antenna, levels, faults

``report.json`` says ``"release": true``. The figures equal run 019's.
