Run 023: release 1.3 flow trials
================================

The release 1.3 RTL (each SRAM behind its own clock gate, commit 6ed6049)
was laid out in one step with the flow changed one idea at a time, with
eight threads. A and B were whole builds in the checkout. C to F started
from B's placement in scratch copies of it, each with one or two lines
changed, so their stages before the tree are B's. G is the checkout again.
Release 1.2's base (run 022) is the reference.

===== ===================================================== ======= ====== ===== ===== ===== ===== ====== ====== ======
Build Flow                                                  Scan SI Flop D SRAM  Other Mixed Total SLVT   Setup  Hold
===== ===================================================== ======= ====== ===== ===== ===== ===== ====== ====== ======
1.2   release 1.2's base (run 022)                          1,167   2,175  473   400   8     4,223 18.31% +92.6  +10.4
A     SRAM gates on the tree, no hold repair at global      1,177   964    289   482   5     2,917 17.52% +100.0 +10.4
      route, setup margin 70 ps
B     A with the setup margin 53 ps and threshold recovery  824     1,151  313   484   6     2,778 2.83%  +55.0  +9.5
      at 55 ps
C     B without hold repair after the tree                  858     1,140  336   458   10    2,802 .      +54.6  +9.4
D     B with a hold margin of 0 after the tree              778     1,202  292   447   9     2,728 .      +51.7  +9.0
E     B with the kit's delay cells in hold repair           724     717    278   200   2     1,921 .      +55.0  +9.4
F     E with a hold margin of 0 after the tree              696     682    180   204   6     1,768 .      +52.5  +10.4
G     E in the checkout (commit 57fac08)                    724     717    278   200   2     1,921 2.71%  +55.0  +9.4
===== ===================================================== ======= ====== ===== ===== ===== ===== ====== ====== ======

Columns are the hold cells by the class of the pins they delay
(``reports/9_hold_buffers.txt``), the SLVT share by the own check, and the
flow's setup at SS and hold on the last extraction of the route stage, in
ps. A dot is a figure not taken.

The SRAM clock gates and the missing hold repair at global route (A) take
the hold cells from 4,223 to 2,917, as run 022's trial G foretold. The
derived setup margin with the threshold recovery (B) takes the SLVT share
from 17.5% to 2.8%: 9,343 of 10,564 SLVT cells went back to LVT, and every
path now keeps 55 ps in the flow. Hold repair after the tree is not what
leaves the other 2,800 hold cells: without it (C) the route stage's repair
made up the difference on extracted wires, and with a margin of 0 there (D)
only 50 fewer remained. The hold cells are few in delay each: BUFx2 and
BUFx4 only, because the pattern that keeps the smallest drive strengths out
of synthesis also bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``.
With those allowed in hold repair alone (E) the same margins took 1,921
cells of 131 um2, against 2,778 of 228 um2. F saves 150 more but lets hold
repair take the route stage's setup to 52.5 ps, under the 55 ps of the
recovery, so E was taken: G is E in the checkout, cell for cell.

Clock figures of G by the own check on the routed layout with its
extraction:

::

    clock_tree: clk insertion delay 289.3 ps, limit 350: PASS
    clock_tree: clk skew 60.5 ps, limit 80, goal 65: PASS
    slvt_share: 2.71%, limit 25%, goal 12%: PASS
    hold_buffers: 1921 in all, goal 2500: PASS
    sram gates: worst enable setup 129.3 ps

The design area of G is 33,707 um2 (release 1.2's base 33,896) and its
placed cells 72,075 (74,236). The equivalence job proved G's synthesis and
its final netlist equal to the RTL (EQUIVALENT, 30.6 s for the final
netlist).

Per stage, setup repair of release 1.2's base and of G resized (up, down,
to another threshold flavour) and inserted hold cells:

============== ======================= =========== ======================= ==========
Stage          Release 1.2 base,       1.2 hold    G, resized              G hold
               resized                 cells       up / down / flavour     cells
               up / down / flavour
============== ======================= =========== ======================= ==========
placement      5,498 / 5,517 / 13,699  .           3,225 / 3,084 / 10,383  .
clock tree     3,460 / 1,372 / 7,970   1,873       2,546 / 1,455 / 6,519   1,160
global route   719 / 283 / 1,806       1,686       2,809 / 88 / 3,832      108
route          .                       664         10,475 to LVT           653
============== ======================= =========== ======================= ==========

Nothing here was signed off; run 024 signs the build off.
