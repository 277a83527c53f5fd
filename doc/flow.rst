Fused-MBConv engine: floorplan and flow
=======================================

The block is laid out as one flat ASAP7 design with the SRAMs in a single row
along the south edge and the logic in a band above them. This document derives
the outline, the macro row, the pins, the power grid and the scan chains, and
lists the flow's stages. The scripts named here are in ``flow/``; the settings
they share are in ``flow/settings.tcl``. The tools that run each stage are
listed in ``tools/README.rst``.

Outline
-------

Utilization is the standard-cell area plus the macro area over the core area,
both taken from the synthesized netlist before scan and repair. The target is
52%. The die is a 2.2:1 rectangle, long side east to west, and the core lies
2.16 um (eight rows) inside it on every side.

With cell area A\ :sub:`c`, macro area A\ :sub:`m`, aspect k = 2.2 and margin
m = 2.16 um, the die height h solves

    (k h - 2m)(h - 2m) = (A\ :sub:`c` + A\ :sub:`m`) / 0.52

The core height is then rounded to whole rows (0.27 um) and the core width to
whole sites (0.054 um), so utilization and aspect move by a few hundredths of
a percent. For example, a netlist with 10,585 um\ :sup:`2` of cells and the
20,092 um\ :sup:`2` of the twenty macros asks for a core of 58,993
um\ :sup:`2`. The floorplan makes it 362.772 x 162.540 um (602 rows) in a die
of 367.092 x 166.860 um, which is 52.03%. ``flow/floorplan.tcl`` computes this
from every netlist, so the outline follows the RTL until it is frozen, and
writes the figures to ``reports/2_floorplan_area.txt``.

The outline was frozen with the RTL at 605 rows of 6,751 sites, a core of
364.554 x 163.350 um in a die of 368.874 x 167.670 um (61,849 um\ :sup:`2`).
Since release 1.1 the settings give these counts and the floorplan no longer
sizes the core from the netlist, so the base of release 1.1, whose netlist is
a few hundred cells smaller, keeps the outline of release 1.0.

Macro row
---------

All twenty SRAMs have their signal and clock pins on the west edge on M4 and
obstruct M1 to M4. The row holds fourteen columns of 16.72 um, west to east:

=========== ============================== ========================
Columns     Contents                       Height
=========== ============================== ========================
0 to 3      line-buffer banks 2c and 2c+1  2 x 42 um, even bank below
4 to 12     tap banks 0 to 8               84 um
13          project weight bank            84 um
=========== ============================== ========================

Columns pair up (0 and 1, 2 and 3, and so on). The west column of a pair is
mirrored (MY), so its pins face east across a 10 um pin channel to the pins of
its partner, which stands in R0. Pairs stand back to back 4 um apart, which
the 2 um halo on each side fills, so no row is left between them. The row is
therefore

    14 x 16.72 + 7 x 10 + 6 x 4 = 328.1 um

wide. Pair 3 (tap banks 2 and 3) has its channel on the die's vertical centre
line, where ``clk`` and ``rst_n`` enter and the clock trunk rises. In the
example outline that leaves 17.4 um of core on each side of the row. All
banks sit on the core's south edge, so the row is 84 um high and the logic
band above it, from the halo over the row to the top of the core, is
76.5 um high.

The expand parameter memory (16.72 x 21.6 um) stands at the east end of the
band, flush with the core's east edge and 6 um above the row, pins facing
west towards the requantize lanes. The project parameter memory (6.08 x 11.2
um) stands 6 um above it. It is narrower than a VDD and VSS pair of M9 straps,
so its position is taken from the strap grid (see below).

Keep-outs. Rows are cut 2 um around every macro, and every row piece narrower
than 15 um is removed. This removes the rows in the pin channels and any strip
beside the row that is too narrow: such pieces would get no tap cell, and no
M9 strap is sure to cross them. Soft placement blockages, 6 um deep, cover the
mouth of each pin channel. They keep the placer from packing cells where the
channel wires rise into the band, and still let repair place buffers there.

The flow finds the macros by master and hierarchical name, through the table
at the top of ``flow/macros.tcl``; the bank index is the generate index in
the instance name. A netlist with a different count of any kind stops the
floorplan.

Pins
----

====== ================================================ ================
Edge   Ports                                            Layer
====== ================================================ ================
west   ``feat_in_*``, ``wload_*``                       M4
east   ``act_out_*``                                    M4
north  ``rclk``, ``rrst_n``, ``reg_*``, ``irq_done``,   M5
       ``scan_en``, ``scan_in``, ``scan_out``
south  ``clk``, ``rst_n``, in the middle channel        M5
====== ================================================ ================

West and east pins are kept above the macro row, so their wires enter the
band and not the SRAM channels. Each interface is one group in bit order. In
release 1.0 the pins were placed again after a first global placement, so
that each group lay next to the logic it serves.

Since release 1.1 the pins are frozen where release 1.0 put them.
``flow/pins_frozen.tcl``, generated by ``flow/freeze_pins.py`` from the
abstract of release 1.0 (``make pins_frozen``), places every signal pin at
its old shape after the constraints above, and global placement no longer
moves them. A first base built without this moved 166 of the 387 signal pins,
because its netlist differs a little from 1.0's; with it, the
base's abstract equals release 1.0's byte for byte, so the top's wiring to
the block does not change.

Power grid
----------

The cell rails run on M1 and M2 (0.018 um, following the rows). The straps
are on M9: vertical, 0.8 um wide, a VDD and a VSS strap alternating every
2.7 um, so each net has a strap every 5.4 um, the VDD strap first, 2.7 um into
the core. The M9 straps are the block's supply pins over their whole length.
Every crossing of an M9 strap with a rail of its net gets a via stack from M2
to M9, two cuts wide, and every crossing with an SRAM supply pin (M4, across
the macro) gets a stack from M4 to M9, four cuts wide. A wider stack leaves
M7 metal over the deck's width limit.

Where the drop comes from. Sign-off feeds every M9 strap along its length and
draws each SRAM's current at the middle of each of its M4 supply pins. With
the first grid (1.6 um straps, 10.8 um per net) the drop read 1.97% on VDD
at the small project parameter memory, which only one strap of each net
crosses: each pin's current ran along the 0.096 um M4 pin for about 2 um and
then through one stack. In the logic the worst cell read 7.3 mV, midway along
a rail between stacks 10.8 um apart. Halving the pitch and the width keeps
the metal on M9 and halves both paths: each rail is fed every 5.4 um, and
every SRAM has a strap of each net within 1.4 um of its centre. The small
memory stands with its centre midway between a VDD and a VSS strap.
runs/009 gives the drop per rail and at each memory before and after.

M8 carries no straps. M8 runs horizontally, like the rails and the SRAMs' M4
pins, so a strap there adds no crossing with them and no new stack. It would
only carry current between M9 straps, which are all fed. Lying over the rails
it blocks the other net's stacks beneath it: with a layer of M8 straps at the
M9 pitch the grid could not be built, because the rows under each strap were
left without stacks of the other net (runs/009). Straps over single SRAM pins
cannot stand closer than 1 um on M8 (the deck's spacing for long edges), so
at most one pin in five could get one.

Clocks
------

``clk`` enters at the middle of the south edge, in the channel between tap
banks 2 and 3, whose clock pins face that channel; the tree's trunk rises
there into the band. ``rclk`` enters on the north edge beside the register
port. Until clock tree synthesis, the placed timing uses ideal clocks.

Clock tree
----------

One tree serves ``clk``: about 20,000 flops behind the 225 clock gates of
the registers, some 1,900 flops on the clock directly, and the twenty SRAMs,
each behind a clock gate of its own. Its targets are an
insertion delay of at most 350 ps to every flop and SRAM and a skew of at
most 80 ps, both at SS. ``rclk`` gets a small tree of its own for its 81
flops.

The tree is built from SLVT buffers (``BUFx16f`` at the root, ``BUFx12f``
below), with a skew bound of 40 ps for the tree builder and a slew aim of 62
ps at the clock pins at SS. Sign-off limits the clock-pin slew to 60 ps at
the typical corner. Until release 1.0 the aim was 75 ps, and the worst pin
read 52.3 ps at sign-off. The first base of release 1.1 met 75 ps at SS in
the flow (70.7 ps, with 56.6 ps at TT) on a gated leaf of 46 flops, and
sign-off read 64.1 ps at TT there, 13% above the flow's extraction. At TT the
slew is about 0.8 of that at SS, so an aim of 62 ps at SS keeps sign-off's
reading under 60 ps with that margin. Clock wires are estimated as M5
(19 ohm/um), where the platform's default clock estimate assumes 51 ohm/um;
with the default the tree builder sees far slower wires than the router gives
it. In a first build with LVT buffers the registers lay between 280 and 340
ps, too close to the limit, and SLVT buffers took about 40 ps off every
branch (runs/002).

Each SRAM is clocked through its own clock gate, enabled by its chip enable
(specification, section Power). The tree builder would give the gates a
branch of their own, clocked well ahead of the flops, so the gates' clock
pins are taken off ``clk`` before the tree is built. Afterwards each gate
takes the place of a leaf buffer: its clock pin joins the parent net of the
nearest ungated leaf buffer, and the gate, sized up to ``ICGx8DC`` in SLVT
(``sram_gate_cell``) to drive like that buffer, moves to the band straight
above its SRAM's clock pin, since the pin channels have no rows. The lower
bank of each stacked pair of line-buffer banks has its clock pin far below
the band: ``ICGx4`` gave those pins 62 to 67 ps of slew at TT, over the
60 ps limit, where release 1.2's buffer gave 42 to 45 ps and ``ICGx8DC``
gives 43 to 47 ps (sign-off's slew check leaves the SRAM pins out; the
figures are OpenSTA's on the extracted layout, runs/024). The SRAM's
clock then arrives with the registers' and not a leaf later.
``reports/6_cts_memories.txt`` lists each SRAM with its parent net, and the
finish stage writes each gate's clock gating check and the arrival at its
SRAM (``reports/9_sram_gates.txt``). Until release 1.2 a plain buffer like
the leaf's stood in the gate's place. Hanging the SRAMs directly on leaf
nets instead put up to four of them on one leaf and made the farthest 424 ps
late.

Once the tree stands, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the tree's mean
arrival (see Constraints), and setup and hold are repaired with the slow and
the fast corner loaded together.

Setup is repaired to a margin (``setup_margin``), after the tree and again
at global route. Without a margin the repair acts only on paths with
negative slack, so the slack a layout ends with follows from how far its
paths happened to fall below zero at each stage: release 1.0's global route
started with misses and its repair resized 5,969 cells, the base of release
1.1 resized 4,874, and a first base of release 1.2 met the clock at global
route by chance, resized none and read +29.9 ps there against +63.8 ps.
Release 1.2 took a fixed margin of 70 ps, which swapped 4,177 cells to SLVT
and sized up 2,956 for a sign-off slack of +98.9 ps, far above the 50 ps
that the block needs.

The margin is now derived from release 1.2's layout, as the SRAM hold margin
below was. ``checks/setup_endpoints.tcl`` times every endpoint of a stage
database at SS, on global-route estimates or on an extraction, and
``checks/setup_compare.py`` sets that beside sign-off's setup slack at the
same endpoints (``timing/func/SS/sta.tsv`` in sign-off's folder), both run by
``make setup_compare``. On the global route of release 1.2's base, against
sign-off's run 022 of the release:

================================= ========= ==================== ================
Endpoints under 150 ps at         Endpoints Flow - sign-off,     Largest flow -
sign-off                                    median (ps)          sign-off (ps)
================================= ========= ==================== ================
from registers and SRAMs          249       -12.3                +2.2
from input ports                  82        +40.4                +61.2
================================= ========= ==================== ================

The port paths take their slack from the port budgets, which setup repair
does not change, and the worst of them reads +98.9 ps at sign-off. The cause
of their difference was not isolated. The margin is sign-off's goal of
50 ps plus the 2.2 ps of the register paths, rounded up to 53 ps.

The constraints carry sign-off's derates: 5% on-chip variation on every cell
and wire, early and late, and 10% on the SRAMs, whose timing views are typical
only. The flow reads the same file, so its repairs see each path with the
derates that sign-off applies.

Hold is repaired to a margin of 8.5 ps at every corner. Until run 007 the
flow repaired to 8 ps and put 18 ps of hold uncertainty on the SRAM clock
pins instead of the constraints' 10, after run 003 had read the SRAM write
paths 6 to 7 ps tighter at sign-off than in the flow. The cause turned up in
runs/010: the flow's repair and report after routing still timed the route
estimates, because the extraction reaches the timer only through a SPEF (see
Routing). With the extraction read back and the extra uncertainty gone, the
flow read +9.2 ps of hold after routing, at the write data of line buffer
bank 0, and sign-off read +6.8 ps at the same endpoint, the worst of the
block. The flow therefore still reads hold up to 2.4 ps optimistic there
(sign-off's extraction sets the cut layers' resistance itself, 17.2 ohm a
cut on V1, and with the same setting the flow's extractor stopped on one net
with too many resistors in a row, so the flow keeps the platform's setting).
The aim is at least 6 ps at sign-off, because flat timing at the NPU top
reads hold inside a block a few picoseconds worse than the block alone (a
different slew at the clock port, and the top's own derate on the common
clock path). The margin of the flip-flops is the sum, 6 + 2.4, rounded up to
8.5 ps.

The SRAM inputs are a class of their own. On the base of release 1.1 (run
016, try B, commit 85a3e5b) the flow read +9.2 ps at the worst SRAM input,
the write data bit 57 of line buffer bank 0, and sign-off +4.8 ps, under the
aim. ``flow/sram_hold.tcl`` lists the flow's hold slack at every SRAM input
pin on the last extraction of the route stage (``reports/9_sram_hold.txt``),
and ``checks/hold_compare.py`` sets it beside sign-off's fast-corner slack
at the same pins (the table ``timing/func/FF/sta.tsv`` in sign-off's
folder). On that build, over the pins that sign-off read under 30 ps:

=========== ===== ================ =============== ====================
Kind        Pins  Pins under 30 ps Median flow -   Largest flow -
                                   sign-off (ps)   sign-off (ps)
=========== ===== ================ =============== ====================
Write data  1,902 345              2.7             6.7
Address     156   64               2.9             6.8
Control     40    15               2.8             5.5
=========== ===== ================ =============== ====================

The cause of the larger difference was not isolated. The SRAM inputs
differ from the flip-flops in that their data comes over long wires and many
cuts to pins on the macros' west edges, and the cuts' resistance is where the
two extractions differ. Their margin is 6 + 6.8, rounded
up to 13 ps (``sram_hold_margin`` in ``flow/settings.tcl``). OpenROAD's hold
repair takes one margin for all endpoints, so once the tree stands the flow
puts the difference, 4.5 ps, on the SRAMs' clock pins as hold uncertainty in
its own reading of the constraints (``read_constraints`` in
``flow/load.tcl``): 14.5 ps there against the constraints' 10 ps. Repair,
the route stage's floor of 8.4 ps and the reports all see it; sign-off and
the timing views read the constraints as they are.

Register copies. Several wide registers are copied whole from one clock
gate's group into another's with no logic between: the window's five fill
groups into its current copy (1,920 bits), the tap weights' stations into
their shadows and the shadows into the active weights, the project array's
station into its row weights, and the residual and line buffer stages. The
tree builder gives each gate its own branch, and a capture branch that
arrives a few picoseconds after its launch branch leaves such a copy short of
hold on every bit (in the first run of runs/008, 1,906 hold buffers on
the window copy alone). ``flow/clock_copies.tcl`` finds every pair of gated
groups with at least 32 bits copied directly, and settles the launch gates
from the end of each chain of copies backwards: a launch gate gets clock
buffers behind it, one at a time, until its earliest flop clocks 10 ps after
the latest flop of every group it copies into (late arrivals at SS on
placement estimates). No group may clock more than 65 ps after the earliest
flop, which keeps the skew under the 80 ps limit, and no gate gets more than
four buffers. ``reports/6_cts_copies.txt`` lists the copies and the buffers.
Setup gains on the paths into the delayed groups, which mostly come from SRAM
read data, and loses the same on their copies, which have no logic.

Early leaves. The tree builder leaves a few lightly loaded leaves ahead of
the rest, and the routed tree shows them earlier still. On the first layout
of release 1.5 the own check read a skew of 68.4 ps against the goal of 65
ps: most flops clocked at 225 to 250 ps and the delayed copy groups at up to
285 ps, but leaves of 11 to 24 flops (the expand requantizer's lane, the
window's operand bytes, a few ungated leaves) clocked at 216.7 to 222 ps.
Tighter copy bounds did not help, since the latest group moved by whole
buffers and the early leaves stayed (runs/030). Two steps now lift them.
After the copies, every leaf whose earliest flop clocks more than 58 ps
ahead of the latest clock pin on placement estimates gets a clock buffer
behind it, before setup repair. In the first of the route stage's rounds,
on the extracted wires, every leaf still more than 60 ps ahead gets one too,
unless a path from its flops has less than 70 ps of setup slack, since no
setup repair follows there.

Hold is repaired after the tree on placement estimates and after routing on
extracted wires, and no longer at global route. In release 1.2's base, 1,686
of the 4,223 hold buffers came at global route, on that stage's estimates,
in the hold repair inside setup repair and in the hold repair call after
it; without that call the route stage's repair ended with 830 fewer and the
same sign-off slack (runs/022). Hold repair also takes the kit's LVT delay
cells (``HB1xp67`` to ``HB4xp67``, ``hold_delay_cells``), which give more
delay a cell than ``BUFx2`` and which the pattern that keeps the smallest
drive strengths out of synthesis and setup repair would otherwise bar. On
one build they took the hold cells from 2,778 to 1,921 and their area from
228 to 131 um2 (runs/023).

Hold buffers are counted by the class of the pins they delay in
``reports/9_hold_buffers.txt``: a scan flop's SI, a flop's D, an SRAM pin or
anything else.

Scan
----

After the floorplan every ``DFFHQNx<n>`` becomes the ``SDFHx<n>`` of its
threshold flavour, under the same instance name, with ``SE`` on ``scan_en``.
After the first global placement the flops are stitched by location into 16
chains. The clk flops are cut into 15 vertical slabs of equal count, west to
east, one chain each; a chain runs down the west half of its slab and up the
east half, so both ends are near the north edge, where the ports of chain i
stand over the i-th fifteenth of the edge. Chain 15 holds the rclk flops. A
chain never ends on the first stage of a synchronizer. This netlist is the
one that CI proves equal to the RTL.

Once the tree stands, the chains are stitched again by clock leaf
(``flow/scan_order.tcl``). A chain joins QN of one flop to SI of the next
with no logic between, and at FF the clock-to-output time barely covers the
hold time, the 10 ps of uncertainty and the derate on the two flops' separate
clock paths, so any skew between neighbours needs a hold buffer. Ordered by
location alone, neighbours hung on different leaves, and 16,012 of the 21,608
hold buffers of run 007 sat on SI pins. Now the clk leaves are taken west to
east by the centre of their flops and cut into 15 chains of equal count (a
leaf at a cut is split between two chains). Within a chain the leaves run
down the west half and up the east half, and the flops of a leaf follow one
another by nearest neighbour. The chains change leaf 547 times in 22,162
flops. Buffers that repair had put on the old scan paths and that drive
nothing afterwards are removed.

``SDFH`` has only an inverting output, so a bit shifted through a chain of N
flops arrives at ``scan_out`` inverted N times. ``reports/6_cts_scan_chains.txt``
gives each chain's clock, length and number of leaves, and the scan flush of
the routed netlist reads it. ``scan_en`` is buffered as a tree.

Spare cells
-----------

A fix found after the base layers are made must go in by a change of metal
alone, so the base carries spare cells for it (``flow/spares.tcl``, run at
the end of the first global placement). They come in clusters of 30 cells:

============================================ ======
Cells                                        Count
============================================ ======
``INVx1``, ``INVx2``                         2 + 2
``NAND2x1``, ``NAND3x1``                     3 + 1
``NOR2x1``, ``NOR3x1``                       3 + 1
``AND2x2``, ``OR2x2``                        1 + 1
``AO21x1``, ``AO22x1``, ``AOI21x1``          2 + 2 + 1
``OA21x2``, ``OA22x2``, ``OAI21x1``          2 + 1 + 1
``XOR2x1``, ``XNOR2x1``                      1 + 1
``BUFx2``, ``BUFx4``                         2 + 1
``SDFHx1`` (scan flop)                       2
============================================ ======

The kit has no two-input multiplexer, so ``AO22x1`` with an inverter on the
select stands in for one, and the AND-OR and OR-AND cells also build small
decodes. All are LVT, the flavour of most of the logic, so that a patch
meets the same delays as the logic around it.

Clusters stand at three kinds of place. A grid of 8 x 3 pieces over the area
the cells occupy puts one at the mean position of the cells in each piece that
holds at least 200 of them. One stands at the mean position of the first cells
behind each interface's ports (``feat_in``, ``wload``, ``act_out``, ``reg_``
and ``irq_done``) and one at the mean position of the register block's cells
outside the rclk front end. Then, while any cell is more than 50 um
(Manhattan) from every centre, a cluster is added at the farthest such cell;
these fill the pin channels between the SRAMs and the strip along the north
edge. The base of release 1.2 has 37 clusters, 1,110 spare cells (1.8% of
the 62,343 synthesized cells) and 185 tie cells; the base of release 1.1
had 32 clusters, 960 spares and 160 ties, since the clusters follow the
placement. ``reports/3_spares.txt`` lists each cluster with its place and
purpose, and the farthest cell from any centre (46.7 um in the base of
release 1.2, 49.4 um in that of 1.1).

The clusters cost setup on the multiplier paths. On the base of release
1.1 (commit 85a3e5b) the same first global placement, legalized once with
the clusters and once without them, read at placement (ideal clocks, the
worst path of each group):

==================================== ============= ================ ==============
Paths                                Release 1.0   Base, clusters   Base, none
==================================== ============= ================ ==============
Active weights to products           +51.7 ps      +47.6 ps         +63.8 ps
Operand bytes to products            +58.6 ps      +55.1 ps         +76.1 ps
Products to tree sums                +63.5 ps      +58.4 ps         +62.2 ps
==================================== ============= ================ ==============

The grid clusters stand at the mean position of the densest cells, in the
expand array, and their legalization pushes its cells apart. Keeping each
cluster's box free by a placement blockage through a second global placement
was tried and did not recover it (+41.7 and +54.3 ps on the first two rows,
from a placement that came out different elsewhere too), so the clusters
stay as they are, and the setup margin after the tree (section Clock tree)
takes up the loss.

Every input of a combinational spare is tied low, 16 pins to a ``TIELOx1``
of its own cluster, and every output is left open. The cells of a cluster
are created in rows around the centre and legalized with the rest at the
first detailed placement, after which they are ``LOCKED``. The combinational
spares, their tie cells and the tie nets are under dont_touch from the start,
so no repair sizes, buffers, moves or removes them; the buffer clean-up after
the scan reorder skips them too.

The spare flops take the core clock, ``scan_en`` and a tied ``D``, and stand
in the scan chains like every other flop. Their clock pins therefore hang on
a nearby leaf of the tree, which the tree builder chooses, so a fix that takes
one finds it clocked, scanned and timed. They are under dont_touch like the
other spares, but the chain stitching and the tree lift it while they connect
them, because the tree builder refuses to connect a flop under dont_touch.
A first base left them free until the tree, and the repair of the scan
enable's tree swapped one of them to SLVT. Tying their clocks instead would have left the chains
broken at every spare and every fix would have had to route a clock.

Names tell the cells apart: ``spare_cNN_<cell>_<i>`` for a spare of cluster
NN, ``spare_cNN_tie_<i>`` for its tie cells and ``spare_cNN_tie_net_<i>`` for
their nets. A net never shares a name with a cell, because a SPEF reader takes
``name:node`` of such a net for a pin of the cell.

Revision ties
~~~~~~~~~~~~~

The version field of CAPABILITY comes from the module ``fmb_revision``, which
synthesis keeps apart so that each bit leaves it from a tie cell and is not
folded into the read logic as a constant. After the first global placement
the tie of each bit is replaced by a pair, ``revision_bit<k>_hi``
(``TIEHIx1``) and ``revision_bit<k>_lo`` (``TIELOx1``), side by side at the
bit's reader, and the bit's net joins the one that gives the RTL's value. A
bit's index is found from the read data register its net reaches. A new
version is then a change of the wires between the pair and the net.

Metal-only change
-----------------

Releases 1.1 and 1.2 reached the layout as a change of metal on a routed
base: spare cells and revision ties joined anew, nothing else, routed in a
session where every other net was held as fixed metal, and compared with the
base by the own check ``eco_compare``. The scripts run in release 1.2's
commit (f4f421e) and are kept under ``eco/release-1.2``, with their records
in runs/013 and runs/019.

Release 1.3 is built in one step from its RTL, with the same spare plan and
revision ties. Its change adds twenty clock gates, which no spare can stand
in for, and its flow changes (no hold repair at global route, the derived
setup margin, the threshold recovery) move cells in every layer, so a
metal-only change on release 1.2 could not make it. Release 1.4 is built in
one step as well: its repairs add registers and logic in six units, far more
than a hand-mapped change on the spares is worth when the whole flow takes
minutes (runs/028). Release 1.5 adds a register and its synchronizer to the
register crossing and is built in one step for the same reason (runs/030).
The spares and ties serve a later change of metal in the same way.

Constraints
-----------

``constraints/fmbconv.sdc`` holds both modes. Sign-off reads it once for each
mode, which it names in ``SIGNOFF_MODE``: ``func`` holds ``scan_en`` at 0 and
``shift`` holds it at 1 with both clocks at 10 ns. The flow reads the file with
no mode; it then gets the func clocks with ``scan_en`` free, so that placement
and repair also see the paths from each flop to the next one in its chain.
Every input is driven by a BUFx4 and every output carries 5 fF in every mode.

The budgets count from the mean clock arrival at the port registers. Before
the tree that is the ideal clock edge. Every stage after the tree sets
``clock_tree_built`` before it reads the constraints, so that each budget
gets the register nearest the mean arrival as its reference pin, and reads
them again once its wires change (after the tree, at global route, after
extraction). In the flow reading, ``scan_en`` counts from the mean arrival
too. With a plain clock reference its paths to the scan enables would start
at the ideal edge and end at a clock pin some 300 ps later, which read as a
hold miss of about 200 ps at every flop.
The functional ports keep their budgets in shift, and the scan ports get the
3.0 ns of shift there and the 455 ps of the other core ports otherwise.

Stages
------

Each stage is one Tcl script that reads the previous stage's database and
writes its own. A stage runs again when the content of its inputs changes:
the scripts, the netlist or database before it, and the settings. Make keeps
a hash of them for each stage in ``build/fmbconv/hashes``.

============== ============================ ===================================================
Target         Script                       Result
============== ============================ ===================================================
synth          ``tools/synth.tcl``,         ``1_synth.v`` with the registers named as the
               ``tools/register_names.py``  RTL reader names them (section Synthesis)
floorplan      ``flow/floorplan.tcl``       ``2_floorplan.odb``, ``.def``: outline, macros,
                                            pins, taps, power grid, scan flops
place_global   ``flow/place_global.tcl``    ``3_place_global.odb``
scan           ``flow/scan_stitch.tcl``     ``4_scan.odb``, ``.def``, ``.v``: chains,
                                            ``scan_en`` tree
place          ``flow/place_detail.tcl``    ``5_place.odb``, ``.def``: port buffers, repair,
                                            legal placement, timing by category
cts            ``flow/cts.tcl``             ``6_cts.odb``: clock trees, SRAM clock gates,
                                            setup and hold repair at SS and FF
route_global   ``flow/route_global.tcl``    ``7_route_global.odb``: global route, setup
                                            repair on its wires, congestion report
route          ``flow/route_detail.tcl``    ``8_route.odb``: fill, detailed route, threshold
                                            recovery and hold repair on extracted wires,
                                            antenna check, timing
finish         ``flow/finish.tcl``,         ``final/fmbconv.def``, ``.v``, ``.gds``, hold
               ``flow/finish_gds.py``       cells, SRAM inputs and gates
views          ``flow/views.tcl``,          ``views/``: LEF, netlist, SPEF, SDC and a Liberty
               ``flow/views_corner.tcl``    model for each corner
============== ============================ ===================================================

The layout stages run with eight threads, pinned to the machine's last eight
cores, and each stage's elapsed time and peak memory go to
``build/fmbconv/logs/STAGE.time``.

Synthesis
---------

Synthesis (``tools/synth.tcl``) keeps every register of the RTL under its
name and polarity. Sign-off's rtl check pairs the registers of the layout's
netlist with those of its own reading of the RTL by name, and that reader
names the bits of an unpacked array by the first index and the bit counted
over the rest, with rows that only constant indexes reach joined: the
expand array's ``product[0][1][1][14]`` is ``product[0][286]`` there (the
first element takes the highest bits), and the rows of the ring-head partial
sums become one row. Synthesis names such bits by element. Until release
1.1, the 1,380 products and tree sums therefore had no partner by name, the
rtl check rested the registers they feed on random cycles, and it needed a
``[[retimed]]`` entry on the base, where its random cycles then moved none
of those registers (runs/016).

The synthesis step now runs the synthesis tool twice. The first run builds
the netlist and writes its register record (the instance of every bit of the
RTL). The second reads the RTL with the bits of unpacked arrays named by the
first index and the counted bit, builds at low effort and writes only its
record; both runs keep the same registers under the same design rules.
``tools/register_names.py`` pairs the two records bit by bit and renames the
first run's registers that hold bits of arrays of two or more unpacked
dimensions, in the netlist and in the stage list that guides the
equivalence job: the 1,152 products and 228 tree sums, 1,380 of 22,186 bits
on the base. It stops on any bit, fate or name that does not pair, and its
test (``tests/register_names/run.sh``) shows it stopping on six bad inputs.
The netlist is otherwise the first run's, cell for cell.

The second run also joins the rows of one-dimensional arrays and names some
registers after a wire that copies them. Those names are not the reader's: a
netlist with all of the second run's names failed sign-off's rtl check, with
the ring-head partial sums' rows (384 registers) paired with the wrong bits,
while the products and tree sums paired by name. So only the bits of
multi-dimensional arrays are renamed.

A synthesis that reads the RTL that way from the start gives the same
names, but its build came out slower on the base: the estimate missed the
clock by 25 ps against 15 ps, and the route stage read +28.8 ps of setup
against +65.2 ps, with every datapath group 40 to 65 ps worse (a scratch
build of the base at commit 6c0be4b with only that change, before the setup
margin of section Clock tree).

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries only the
cell pins and rails, and M8 and M9 only the supply. The global router keeps a
quarter of every layer for the detailed router. A global route that overflows
past the free tracks stops the stage. Its report lists the places over the
reduced capacity, which still have free tracks.

After global routing the constraints are read again on the routed estimates,
and setup is repaired once more. Setup repair may take out the
buffer of a port, so every port that switches and meets logic directly gets a
buffer back at that point. Detailed routing starts only from
a global route without overflow whose setup slack at SS is at most 40 ps
short. Fill cells (decaps, then plain fill down to one site) go in before the
detailed router, in the flavour of the cells beside them, so the router keeps
its wires clear of their metal. After the first detailed route the wires are
extracted, SLVT cells go back to LVT where setup allows (below), and hold is
repaired once more, with the fill taken out to make room. Every net whose cells are new or moved loses its wires, and the router
runs again from the wires that are left. The finish stage checks that no site
is left empty.

The extraction reaches the timer only through a SPEF, so the stage writes
the extracted parasitics and reads them back before each repair and report.
Until run 010 it did not, and the repair and the route report both timed the
route estimates. On run 010's first layout the flow then read +7.7 ps of
hold and sign-off -6.0 ps, at the write data of a line buffer bank, whose
clock comes late through its own buffer and whose data arrives over a long
wire. The extra SRAM hold uncertainty of the early runs had covered the same
error.

Threshold recovery. Setup repair swaps cells to SLVT on estimated wires, and
on the extracted wires many of them are no longer needed. The route stage
takes every SLVT cell off the clock tree back to LVT, the cell with the most
slack first, unless the worst setup slack through it would then fall under
``recover_margin``. The two flavours share footprint and pins, so no wire
moves. The margin follows from the comparison above on release 1.2's routed
base with its last extraction: over the endpoints that sign-off read under
200 ps, the flow read at most 4.6 ps better than sign-off (at
``u_out.act_out_valid``), so the margin is 50 + 4.6 ps, rounded up to 55 ps.
The slower cells add delay to short paths too, so the recovery comes before
the hold repair on extracted wires. On the first build with it, 9,343 of
10,564 SLVT cells went back and the share fell from 17.5% to 2.8% (runs/023).

Clock slew on extracted wires. The tree builder bounds the slew on its own
estimate of the wires. In release 1.3's first layout one gated leaf of 46
project-array flops read 66.5 ps at SS once routed and 59.4 ps at TT at
sign-off, 0.6 ps under the limit (runs/024). The route stage's hold rounds
therefore also look at the slew of every clock pin at SS, and the driver of
any pin over ``clock_max_slew`` takes the next stronger clock buffer
(``stronger_clock_cells``) before the round's legalization and routing.

Data slew on extracted wires. On the first layout of release 1.5, hold
repair had left ``BUFx2`` cells driving six of the line buffer's write-data
nets, each of which fans out to seven or eight SRAM inputs (56 to 64 fF), at
up to 425 ps at SS against the libraries' 320 ps, and sign-off failed them.
The hold rounds therefore also read the slew limits on every data net, and
the driver of any net over its limit takes the next stronger buffer
(``stronger_data_cells``; a delay cell takes ``BUFx2``) in the same round.

ASAP7's technology LEF has no antenna rules. The route stage still runs the
antenna check, which finds nothing, and no diodes are placed.

Final layout and hand-off views
-------------------------------

The finish stage checks placement, macros and supplies and writes the final
DEF and netlist. The GDS is merged with KLayout from the DEF, with the
platform's layer map. Every standard cell stays an instance of the kit's
layout. The SRAMs have no layout in the platform and stay empty cells. The
merge runs in the DEF's folder and gets the full list of LEF files, because a
DEF streamed without the technology LEF loses its vias with only a warning.

``make views`` writes the hand-off views into ``build/fmbconv/views``:

================================ ==============================================
File                             Contents
================================ ==============================================
``fmbconv.lef``                  abstract, pins in the order of the module's
                                 ports, each bus from bit 0 up, supply pins
                                 last, ``SYMMETRY X Y`` for a mirrored place
``fmbconv.v``                    final netlist
``fmbconv.spef``                 extracted parasitics (ASAP7 has one set of
                                 rules)
``fmbconv.sdc``                  functional mode on the built tree
``fmbconv_shift.sdc``            shift mode on the built tree
``fmbconv_<corner>.lib``         functional timing model at SS, TT and FF
                                 (``slow``, ``typical``, ``fast``)
``fmbconv_shift_<corner>.lib``   shift-mode timing model at each corner
================================ ==============================================

The abstract and the six timing models are kept in ``views/``, and sign-off's
rebuilt check compares them with the ones built from the layout. Each view's
first line names the script that wrote it.

Each Liberty model is written in a session of its own with only that corner
loaded. With several corners loaded, every model gets the slow clock-to-output
times, which would hide hold misses at the NPU top. The models are written
from a copy of the constraints without the ``set_driving_cell`` lines, since
the model would otherwise count the BUFx4 driver of the clock port into every
arc.

Sign-off
--------

``make signoff`` builds the block from the RTL to the GDS and the views, then
runs the sign-off command on ``signoff/fmbconv.toml`` and the project's own
checks (``make own_checks``). Both always run, and the target fails if either
fails. The command's log is ``build/fmbconv/logs/signoff.log`` and its report
``build/signoff/fmbconv/report.json``. A whole run took about 47 minutes
(runs/004) and much of the machine's memory, so nothing else heavy should run
beside it.

The floorplan stops on an unconstrained endpoint, on a query in the
constraints that matches nothing, on a misplaced macro and on an unconnected
supply pin or grid. The scan stage repeats these checks after stitching.
``make ci`` runs the flow to the stitched netlist, the floorplan check on it
(``flow/check_floorplan.tcl``), the test of that check
(``tests/floorplan_check/moved_port.sh``, which moves one port into the die and
expects the check to fail), and the equivalence of the stitched netlist with
the RTL. The same check also runs on the routed DEF (``make check_floorplan
PLACED_DEF=build/fmbconv/final/fmbconv.def``), where it traces the chains as
stitched again after the tree and reads the layers of the routed signal
wires from the DEF's NETS section. A copy of the routed DEF with one signal
wire moved to M8 failed it ("a signal wire is routed on M8"). ``make
picture`` draws ``reports/5_place.png``.
