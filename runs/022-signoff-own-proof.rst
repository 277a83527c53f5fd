Run 022: the release signed off again with the direct proof among its own checks
================================================================================

Release 1.2's layout is unchanged. Run 021 put the equivalence job's direct
proof of the final netlist into ``make signoff``'s own checks (commit
284cfb9); this run is the whole ``make signoff`` with it, on a new machine
whose build folders were all empty.

Sign-off
--------

``make signoff`` (no ``SIGNOFF_ARGS``) on a clean clone of commit e477f8b,
with an empty build folder, alone on the machine: it built the base and the
release from the committed files, ran sign-off and then the own checks and
the checks of the change, and exited 0. It took 30 minutes with the build
(01:21:01 to 01:50:48 UTC, 2026-12-22). Excerpt of
``build/fmbconv/logs/signoff.log`` (sign-off 1.6d)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       8 of 8 items passed, 199 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  equiv        6 of 6 items passed, 465 s
    PASS  drc          3 of 3 items passed, 806 s
            note: 97907 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  rtl          7 of 7 items passed, 1330 s
            note: not a full proof: 1416 of 68745 compare points rest on 20000 random cycles
            (u_expand_array.gen_bank[0].gen_column[0].partial[7][10], ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmbconv: 31 passed; not applicable: antenna, levels, faults

The figures equal run 019's: setup +98.9 ps at SS, hold +10.4 ps at FF,
785,250 um of wire, 140.61 mW, 61,864 synthesized cells; the record check
compared all 18 with ``runs/signoff.csv``. ``report.json`` says
``"release": false``, as no ``--release`` was asked for: run 020 remains
the release run.

Own checks of the same call (its log)::

    check_floorplan: placed, utilization 81.76%, die 368.9 x 167.7 um, 20 macros, 0 faults
    slvt_share: 18.31%, limit 25%: PASS
    clock_tree: clk insertion delay 299.4 ps, limit 350: PASS
    clock_tree: clk skew 75.9 ps, limit 80: PASS
    bus_table: 6 buses, 0 faults: PASS
    scan_flush: PASS, 16 chains
    eco_compare: PASS
    equivalence names: 1382 register instances named as the reference names them

The equivalence job proved the changed RTL's synthesis equal to the changed
RTL (EQUIVALENT, exit 0, 21.1 s) and the final netlist equal to it
directly (EQUIVALENT, exit 0, 26.7 s, with the 107,563 fill, decap and tap
instances dropped); the verdict lines are in ``tools/equivalence_excerpt.txt``.

SHA-256 of the built layout, for later rebuilds to compare against:

=============================== ================================================================
File                            SHA-256
=============================== ================================================================
release ``final/fmbconv.def``   73a4bd9607edbc308c6087f96f04931d755eb05baa9317502892b91f16129644
release ``final/fmbconv.gds``   20e5d0581d4897099771d33b2a608026ca967f8742bd7fbdd77469beb0a4b485
release ``final/fmbconv.v``     3497cea36bded4445bf52aaf38bd1537522dabd2969ece0783b0c989f8b0e001
base ``final/fmbconv.def``      ee2ab108e88e99e5587b83ab0628f04655d63e60531e332f1b651db9aef90133
=============================== ================================================================

CI
--

``.ci/run`` on a clean clone of commit a034da7 (this record's first commit)
with an empty HOME, alone on the machine: 13 passed, 0 failed, 495 s
(03:26:35 to 03:34:50 UTC). The base's and the release's final DEFs it
built have the SHA-256 above.

The wrong pair on this machine
------------------------------

The base's final netlist against the changed RTL, with the base's stages as
hints and a 900 s budget, 8 threads, alone on the machine (the job of
``make equivalence_final`` with those inputs, run by hand in a scratch
folder): no verdict (exit 2) after 705 s, 3.4 GB peak, with the diagnosis of
run 021: 23 points differ with registers paired by name or behaviour, the
suspects are the data inputs of ``u_out.act_out_data[0]`` and ``[1]``
(lines in ``tools/equivalence_excerpt.txt``). It is
quicker here than in run 021 (806 s), but it ends only at its wall-clock
budget, and with a 300 s budget it named nothing (run 021): beside the
landing test's other steps, which share the cores, whether it names the
difference in time would depend on the load. It stays out of the landing
test.

Hold buffers: the cause measured
--------------------------------

The base of release 1.2 has 4,223 hold buffers where the base of release 1.1
had 2,476 (run 018). Run 018 named the setup margin's faster cells as the
likely cause without a run to show it. Eight base builds, most with one
factor changed, in scratch folders (not committed, not signed off except
where stated), 8 threads each, two side by side: A to F the whole flow
from synthesis to the finish stage, G and H from global route on, on the
base's clock-tree database:

==== ===================================== ======= ====== ====== ====== ===== ===== ========
Run  Flow                                  Scan SI Flop D SRAM   Other  Mixed Total clk skew
==== ===================================== ======= ====== ====== ====== ===== ===== ========
C    base of 1.1 (commit 85a3e5b) rebuilt  862     1,037  387    184    6     2,476 62.2 ps
F    1.2's flow, registers not renamed,    862     1,037  387    184    6     2,476 .
     setup margin 0, SRAM hold margin 8.5
E    1.2's flow, registers not renamed     968     1,027  492    270    6     2,763 63.0 ps
A    1.2's flow, setup margin 0            1,059   2,180  453    351    8     4,051 76.9 ps
B    1.2's flow, SRAM hold margin 8.5      1,182   2,493  400    314    11    4,400 72.9 ps
D    1.2's flow, 3 hold rounds at route    1,167   2,175  473    400    8     4,223 .
G    1.2's flow, no hold repair call at    1,097   1,512  441    337    6     3,393 .
     global route
H    1.2's flow, hold margin 0 at          1,146   2,206  447    356    10    4,165 .
     global route
base base of 1.2 (this run's build)        1,167   2,175  473    400    8     4,223 75.9 ps
==== ===================================== ======= ====== ====== ====== ===== ===== ========

Clock skew is the own clock-tree check on each build's last route-stage
extraction. C reproduces the base of 1.1 exactly, and F, which takes back
the three changes of release 1.2's flow that bear on the layout (the
registers' new names, the setup margin and the SRAM hold margin), gives the
same counts class by class, so no other change is in play. D equals the
base: only three rounds ran.

- The margins add little: 287 buffers on the old names (C to E); on the new
  names the setup margin accounts for 172 (A) and the SRAM margin for none
  (B has more).
- The new names add 1,460 (E to the base). The names alone change the
  placement, the spare clusters follow it (37 instead of 32), and the clock
  tree over it has 75.9 ps of skew where E's has 63.0 ps.
- The buffers come at global route. Counted in each stage's database, the
  base has 1,873 hold buffers after the clock tree, 3,559 after global
  route and 4,223 after routing; E has 1,653, 2,379 and 2,763. At global
  route the setup repair inserts hold buffers of its own (678 in its log),
  and the hold repair call after it 1,008 more, for 197 endpoints (the
  log lines are in ``tools/layout_excerpt.txt``).
- Where they go (endpoints of each buffer, grouped by register; base
  against E): the active weights' D inputs 371 against 0, the near weight
  stations' D 315 against 63, the window's current column D 106 against 0,
  the weight shadows' D 93 against 15, the tap-weight SRAM inputs 114
  against 34. On the route stage's extraction at the fast corner (a
  scratch timing run, not sign-off), the worst hold at the active weights'
  D inputs reads +14.2 ps on the base with its buffers and +17.2 ps on E
  without any; three buffered paths there read +29.4 to +40.7 ps, each
  with one or two buffers of about 10 ps.

So the increase follows the layout that the renamed netlist gives, and most
of it is made at global route, on that stage's parasitic estimates, before
the route stage repairs hold again on extracted parasitics (doc/flow.rst,
section Routing). G shows how much of it the routed wires do not need: the
base's flow without the hold repair call at global route ends with 3,393
buffers (830 fewer), the route stage reaching +9.6 ps in three rounds, and
sign-off's slack check on its layout (``signoff run
signoff/fmbconv_base.toml --only slack``) gives setup +100.3 ps at SS and
hold +10.2 ps at FF, against the base's +99.5 ps and +10.2 ps. The hold
buffers inside setup repair at global route (678) stay in G. Adopting G
changes the base layers under the released 1.2, so it is left for the next
base: the change is one line of
``flow/route_global.tcl``, and its whole sign-off has not been run.
