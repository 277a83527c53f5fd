Run 018: the base of release 1.2
================================

Release 1.2 is a new base in every layer, with release 1.1's function put
on it by the same scripted metal-only stage (run 019). The base fixes the
three weak points of release 1.1's sign-off (doc/design_review.rst, rows D1
to D3). This record gives the work that led to it and the base's whole
sign-off, ``make signoff_base SIGNOFF_ARGS=--record`` from a clean checkout
of commit c6e596a with an empty build folder, with no other sign-off run on
the machine (the release's build ran beside it on other cores). The
build and the sign-off run took 63 minutes together (17:42 to 18:44 UTC).

Register names (D1)
-------------------

Synthesis named the expand array's products and tree sums by element
(``product[0][1][1][14]``), where sign-off's reader of the RTL names the
bits of an array of two or more unpacked dimensions by the first index and
the bit counted over the rest (``product[0][286]``). Three netlists of the
base were put through sign-off's rtl check or its flow:

========================================= ============================================================
Netlist                                   Result
========================================= ============================================================
Whole synthesis reading the RTL with      rtl FAIL on the synthesized netlist (scratch configuration,
bits named as the reader names them       2,464 s): 384 partial-sum registers paired with the wrong
                                          bits (the synthesis joins the rows of one-dimensional
                                          arrays, the reader does not); products and tree sums
                                          paired by name. Its build was also slower (route stage
                                          +28.8 ps against +65.2 ps)
Synthesis as before, all 2,975 names      not judged: the same names as above
of the second run taken
Synthesis as before, the 1,380 products   this run: rtl PASS (below)
and tree sums renamed
========================================= ============================================================

Hold at the SRAM inputs (D2)
----------------------------

``flow/sram_hold.tcl`` listed the flow's hold at every SRAM input of the
base of release 1.1 (run 016, try B, commit 85a3e5b), and
``checks/hold_compare.py`` set it beside sign-off's fast-corner slack at the
same pins. Over the pins that sign-off read under 30 ps the flow read up to
6.7 ps (write data) and 6.8 ps (address) better; the derivation of the
13 ps margin is in doc/flow.rst, section Clock tree. On this base the flow,
with the extra 4.5 ps in its reading, and sign-off compare as follows::

    kind      pins  flow worst  signoff worst  pins under  largest flow - signoff
    address    156       17.76          20.22          32                    2.35
    control     40       15.10          16.93           8                   -1.04
    data      1902       14.00          15.39         210                    5.30

Hold buffers by the class of the pins they delay (``reports/9_hold_buffers.txt``):

=================== ===================== ==========
Class               Base of 1.1 (85a3e5b) This base
=================== ===================== ==========
Scan flop SI        862                   1,167
Flop D              1,037                 2,175
SRAM input          387                   473
Other               184                   400
Mixed               6                     8
Total               2,476                 4,223
=================== ===================== ==========

The total grew by 1,747. Setup is now repaired to a margin (next section),
which swapped 4,177 cells to SLVT and sized up 2,956 at global route; faster
cells shorten the short paths too, which is the likely cause, though no run
isolated it. The first extraction after detailed routing read -11.1 ps of
hold, and three rounds of repair brought it to +10.4 ps.

Setup (D3)
----------

Worst register-to-register paths at SS, sign-off:

=============================== =========== ==========================================================
Layout                          Setup       Path
=============================== =========== ==========================================================
Release 1.0 (run 010)           +85.1 ps    ``u_expand_array.product[1][1][0][2]`` to ``tree_sum[1][0][17]``
Base of 1.1 (run 016)           +69.5 ps    ``u_tap_weights.active_weights[50]`` to
                                            ``u_expand_array.product[3][0][0][14]``
This base                       +102.3 ps   ``u_expand_requant.gen_activation.act_mul_stage[34]`` to
                                            ``scaled_5[14]``; the worst of all, +99.5 ps, is
                                            ``act_out_ready`` to ``u_out.head_layer_end``
=============================== =========== ==========================================================

Release 1.0's figure was measured again on a build of tag 1.0 with
sign-off's timing checks alone: +85.1 ps on the same path.

On the routed layouts, in the flow's reading (extracted, SS), the products
lost most: active weights to products +97.8 ps (1.0) against +65.2 ps (base
of 1.1), operand bytes to products +111.9 against +72.9, while products to
tree sums stayed (+73.7 and +74.9). The launch clock of the active weights
came 12.2 ps later against the products' than in 1.0; the rest is in the
data paths. At placement, with ideal clocks, the multiplier paths differed
by only 3.5 to 4.1 ps between 1.0 and the base, and the same base legalized
without its spare clusters read 16 to 21 ps better on them (doc/flow.rst,
section Spare cells). Setup repair then acted only on negative slack, so
the final slack depended on how far each layout's paths happened to fall
below zero: a first base of release 1.2, with new register names and the
SRAM hold margin but no setup margin, met the clock at global route by
chance, resized nothing and read +29.9 ps there.

Fixes: setup is repaired to a margin of 70 ps after the tree and at global
route. Keeping the clusters' boxes free through a second global placement
was tried and did not recover the multiplier paths (+41.7 and +54.3 ps at
placement), so the clusters stay.

Other flow changes
------------------

- The route stage may take six rounds of hold repair (three rounds were not
  enough once the SRAM margin was in: -3.5, 3.1, 6.1 and 6.9 ps on a first
  try), and deletes the last build's extractions before its first round.
- The base has 37 spare clusters (1,110 spares, 185 tie cells), against 32
  in release 1.1's base: the clusters follow the placement, and five more
  were needed to keep every cell within 50 um (farthest 46.7 um).

Sign-off
--------

Verdict (excerpt of ``build/base/logs/signoff.log``)::

    PASS  equiv        6 of 6 items passed, 669 s
    PASS  slack        36 of 36 items passed, 1096 s
    PASS  lvs          7 of 7 items passed, 1230 s
    PASS  gatesim      24 of 24 items passed, 1713 s
    PASS  drc          3 of 3 items passed, 2381 s
    PASS  ir           2 of 2 items passed, 2441 s
    PASS  clocks       16 of 16 items passed, 2748 s
    PASS  rtl          7 of 7 items passed, 3125 s
            note: not a full proof: 1407 of 68739 compare points rest on 20000
            random cycles (u_expand_array.gen_bank[0].gen_column[0].partial[7][10], ...)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmbconv_base: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The rtl check paired every register by name; 3 bits of the RTL
(``cfg_cin[0]``, ``[6]``, ``[7]``) have no partner, since synthesis removes
them as unread, and the spare flops needed no entry. Its ``points.txt``
lists the 1,407 points that rest on random cycles, all registers whose next
state its prover left undecided: the expand array's products (864) and tree
sums (216), the project array's products (96), ring-head partial sums (94),
and the requantizers' multiply stages and outputs (``low_2`` and ``high_2``
of both, 116; ``scaled_5``, 13; ``out_value``, 8). All are multiplier and
adder-tree cones; the names are not the cause. A full proof was the aim and
was not reached. A synthesis that leaves out rewrites that are hard to prove
(the synthesis tool's provable setting) was tried on the base's synthesized
netlist alone, with sign-off's rtl check on a scratch configuration whose
DEF is that netlist's floorplan (1,298 s): 1,398 of 68,705 points still
rested on random cycles, the same multiplier and adder-tree registers. The
netlist's form is therefore not what leaves them undecided, and no change
of synthesis that was tried removes them.

Figures (``runs/figures.py``)::

    Setup, func, SS      +99.5 ps (act_out_ready to u_out.head_layer_end)
    Hold, func, FF       +10.2 ps (scan_in[15] to a register port flop's SI);
                         the worst SRAM input +15.4 ps
    Setup, shift, SS     +731.1 ps
    Placed cells         74,236; cell area 13,692.3 um2; wire 784,671 um
    Power, workload      140.6 mW; leakage 2.87 mW
    Static drop          1.65%, 11.5 mV

Own checks after the run (``make signoff_base`` runs them): the floorplan
check on the floorplan and on the routed DEF (0 faults), SLVT share 18.31%
(limit 25%), clock insertion 299.4 ps (limit 350) and skew 75.9 ps (limit
80), the bus table (6 buses, 0 faults), the scan flush of 16 chains and the
four-state check with its failing input all passed. The equivalence job of
the base's synthesis against its RTL was stopped in that run: its
reference then carried the RTL reader's names, and it was stopped without a
verdict after a few minutes, to keep the machine's memory for the release's
sign-off run. Commit 40a4ce8 writes the
reference with names by element again; on the same build, at commit
3fcc48c, the job proved the synthesis equal to the base's RTL in 55 s.
