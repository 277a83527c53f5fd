Run 012: the base of release 1.1
================================

The base is release 1.0's function laid out again with spare cells and
revision ties (flow document, sections Spare cells and Revision ties), from
frozen copies of the two units that the change touches. Its layout is the
one whose base layers the change of run 013 keeps. Its own whole sign-off
(``make signoff_base SIGNOFF_ARGS=--record``, configuration
``signoff/fmbconv_base.toml``) went through these attempts:

====== ======== ========================================================= ==========================================
Try    Commit   What the base held                                        Result
====== ======== ========================================================= ==========================================
1      70eb9be  pins frozen, one spare flop swapped to SLVT by a repair   FAIL rtl (1,380 products and tree sums
                                                                          unpaired, 64 spare flops unpaired) and
                                                                          record (no row yet); 26 passed
2      aa88889  spare flops under dont_touch, products listed as retimed  FAIL clocks: slew 64.1 ps at TT on a gated
                                                                          leaf of 46 flops (limit 60); 26 passed,
                                                                          rtl among them
3      64092b5  clock tree slew aim 62 ps at SS                           stopped by the machine's memory five
                                                                          times, beside the release's runs
====== ======== ========================================================= ==========================================

The base of the final commit (try 3) is the layout that release 1.1 was
changed from, and the release's sign-off (runs 014 and 015) judged it through
the frozen check: no cell added, removed, moved or turned, the clock tree,
pins, outline and M8 and M9 unchanged. Of the base's own checks, try 3
passed design, size, placement, structure, grid, LVS, equivalence with its
synthesis, crossings, electrical limits, parasitics, slack in both modes at
every corner, corners and power before it was stopped. Its flow figures
(``build/base``, identical in every rebuild at eight threads):

=============================== =========================
Figure                          Base, flow
=============================== =========================
Setup at SS, extracted          +65.2 ps
Hold, extracted                 +9.2 ps
Hold buffers                    2,476
Spare cells, ties, revision     960, 160, 16
Spare area                      114.3 um2 (7.0 um2 of ties)
Farthest cell from a cluster    49.4 um (bound 50 um)
Clock slew at TT, worst pin     45.4 ps (flow reading)
Global route overflow           0
Router markers                  0
=============================== =========================

The own checks of the base passed on the build of try 3: floorplan and scan
check with 0 faults, clock insertion 289.4 ps and skew 62.2 ps, SLVT share
10.09%, the bus table, the scan flush of 16 chains, the four-state check,
and the spare check (every spare as planned, in the finish stage) with its
test failing on a swapped and on a used spare.

Tries 1 and 2 ran alone and completed; try 3 was run beside the release's
runs to save time, and the memory of the machine (48 GB) does not hold two
whole runs of this block at once. The base's whole sign-off at the final
commit then ran alone, twice, in run 016.
