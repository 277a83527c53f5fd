Run 021: the release's final netlist proved equal to the changed RTL
=====================================================================

Release 1.2's layout is unchanged: this run adds a proof and records why the
rtl check's last points stay on random cycles. Commits d9d8551 (the
equivalence job for a final netlist, under tools/) and 284cfb9 (the target
in the own checks and in CI).

Direct proof of the final netlist
---------------------------------

Until now the release's netlist was joined to the changed RTL by two proofs
in a chain: sign-off's equiv check from the final netlist to the changed
RTL's synthesis, and the equivalence job from that synthesis to the RTL. The
job on the final netlist itself had found no relation between the registers
within its 1,800 s budget, with 2,812 registers without a partner (run 019).

Cause: the reference and the synthesis stages that guide the job name the
products and tree sums by element (``u_expand_array.product[3][8][1]``),
while the netlist carries sign-off's RTL reader's names for them
(``product[0][272]``, since release 1.2), and the two registers that the
change put into spare flops (``u_regs.stall_seen``,
``u_regs.output_stalled``) keep the spares' names. The job's copy of the
netlist and of the stage ladder now names those 1,382 instances as the
reference does (``tools/equivalence_names.py``, with its failing inputs in
``tests/equivalence_names``); only instance names change.

Tries on the build of run 019, on 7 threads (each a job with the settings
of ``make equivalence_final`` unless stated):

- Array bits named by element, spare flops not renamed, the release's
  stages: no verdict (exit 2) after 1,753 s.
- The same with the base's stages: no verdict (exit 2) after 1,831 s.
- Array bits and the two spare flops named, the release's stages:
  EQUIVALENT (exit 0) in 41 s.
- With the setting that lets registers no output reads (the unused spare
  flops) go: refused at once, since that setting needs a rule on resets;
  with plain clocks and resets and a reset required on every register, the
  netlist was refused (22,161 of 22,461 storage cells without a reset, the
  datapath's registers among them).
- With registers paired one to one and either polarity allowed: refused at
  once (that setting needs plain clocks and resets).

In CI (``.ci/run`` on a clean clone of 284cfb9 with an empty HOME, 8
threads), ``make equivalence_final`` on the release, after the base's whole
flow and the change::

    equivalence names: 1382 register instances named as the reference names them

and the job's verdict: EQUIVALENT (exit 0), its certificate accepted by the
Lean checker, one way (each power-up of the netlist acts as one of the
reference) with registers free, scan_en held at 0, the
20 SRAMs compared at their pins, 0 instances dropped in the reference and
107,563 in the netlist, in 39.32 s and 1.8 GB (its lines are in
``tools/equivalence_excerpt.txt``).

The 107,563 dropped instances are the netlist's fill, decap and tap cells
(counted: 107,563 instances of DECAP, FILLER and TAPCELL cells), which have
no outputs. The unused spare flops are free registers without a partner.
The same job on the base's final netlist against the base's RTL (``make
BUILD_DIR=build/base equivalence_final`` in that clone): EQUIVALENT, 38.74 s.

That CI run passed 13 steps with none failed in 932 s (00:33:43 to 00:49:15
UTC), with the base's and the release's DEFs equal, byte for byte, to runs
018 and 019. ``make signoff`` (``eco_checks``) and ``make signoff_base`` now
run the direct proof among their own checks.

One build folder on this machine gave no verdict after 1,362 s with the same
target: its synthesis stages came from an earlier trial synthesis whose
ladder named the partial sums otherwise, while its final netlist was the
release's. The job's hints must come from the synthesis that built the
netlist; a clean build makes them so.

Wrong pairs
-----------

The job does not fail quickly on a wrong pair. Each ended without a verdict,
which is a failure (only exit 0 passes), but only at the end of its budget:

- The base's final netlist against the changed RTL, with the release's
  stages: no verdict (exit 2) after 1,914 s. Its diagnosis names the
  difference: 23 points differ with registers paired by name or behaviour,
  the suspects are the data inputs of ``u_out.act_out_data[0]`` and ``[1]``
  (the output stall that the change adds holds them), and the changed RTL's
  ``u_regs.stall_seen`` and ``u_regs.output_stalled`` have no partner.
  With the base's stages as hints and a 900 s budget: no verdict after
  806 s, with the same diagnosis. With a 300 s budget it ended without a
  verdict and named nothing.
- The release's final netlist with version bit 0 moved from its low tie to
  its high tie (a one-wire change, as the revision is meant to be made):
  no verdict after 1,200 s (stopped by a time-out of this run) and none with
  a 300 s budget.
- The search that lists the points left in one sweep is refused beside
  hints and free registers.

So no wrong-pair test is in the landing test: none ends in minutes, and none
ends with a verdict of difference.

The rtl check's points on random cycles
---------------------------------------

Read from ``points.txt`` of run 019's rtl check (1,416 points), grouped by
register word:

=============================================== ===== ===== ==============
Registers                                       Bits  Words Lowest bit left
=============================================== ===== ===== ==============
``u_expand_array.product`` (8 x 8 products)     864   4     4
``u_project_array.gen_row[*].product``          96    4     4
``u_expand_requant.low_2``, ``high_2``          58    2     4
``u_project_requant.low_2``, ``high_2``         58    2     4
``u_expand_requant...scaled_5`` (product)       13    1     4
``u_expand_requant.out_value`` (from a product) 8     1     0
``u_expand_array.tree_sum`` (six-term sums)     216   4     1
``u_expand_array...partial`` (ring head sums)   103   8     6 to 16
=============================================== ===== ===== ==============

Every word in the list is a product or a sum of several products; within a
product the low bits are proved and the bits from 4 up are left. The
check's command line, in its folder, runs its prover with a conflict limit
on each call (``&fraig -x -C 3000; &sat -a -z -C 3000``), and its read
script maps the RTL's operators with Yosys's ``alumacc`` and default
``techmap``, which build products and multi-term sums from rows of full
adders and one final adder, while synthesis builds products as AND
rows or radix-4 digits and sums as a tree with one carry network, chosen by
timing; its manual names no option that picks the form. Registers that take
the sum of two products (``scaled_3``) are proved. The cone of
``tree_sum`` bit 1 in the base's synthesized netlist is 14 cells over 12
product bits, yet the point is left: why the prover leaves so small a cone
was not found, and its internals were not read.

Three changes have been tried against these points: the reader's names for
every multi-dimensional array (1,407 and 1,416 left, runs 018 and 019), a
synthesis without the rewrites that are hardest to prove (1,398 left on the
base's synthesized netlist), and a synthesis that reads the whole RTL with
the reader's names (failed the check on 384 partial sums paired with the
wrong bits). The RTL is frozen by the lock, and no synthesis setting picks
the multipliers' form, so the full proof stays out of reach; the check
passes with its note, as sign-off's notes describe for a restructured
multiplier.
