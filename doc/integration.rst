Fused-MBConv engine: integration
================================

``fmbconv`` is one flat ASAP7 block, closed at 1.1 GHz at SS, with its
twenty SRAMs in a row along the south edge and the logic in a band above
them. The NPU top receives it as a hard block and places two instances beside
its shared activation buffer, the second one mirrored about the vertical axis
(MY). What the ports do is specified in the interface specification
(doc/interface.rst) and the function in the specification
(doc/specification.rst).

Every figure in the tables is generated from the built views, the reports of
the flow and the sign-off report by ``doc/integration/tables.py``
(``make integration_tables``, see the last section), so the tables are made
again after each sign-off run. The text around them holds only what does not
move with the layout.

.. include:: integration/source.rst

Release 1.5
-----------

Release 1.5 has release 1.4's ports, register map and version field (2), and
repairs one fault of release 1.4: a register access raised after a core
reset has taken effect is now performed after it also where that reset
came while the flag of the reset before was still being cleared (interface,
section Register port). A driver written to the interface needs no change,
and it cannot tell the release from 1.4 by CAPABILITY. Every layer is new,
so the GDS, the netlist, the parasitics and the timing models are new,
while the abstract is still release 1.0's file, byte for byte. Power, setup
and hold keep release 1.3's goals; the tables below give the figures of the
build they were made from.

Release 1.4
-----------

Release 1.4 has release 1.3's ports, register map and version field (2), and
repairs three faults of release 1.3: a START taken soon after DONE now
always starts the next layer as from idle, layers with one strip a row, one
group and five or more rows end, and a register access raised after a core
reset has taken effect is performed after it (interface, sections Streams
and Register port). A driver written to the interface needs no change, but
it cannot tell the two releases apart by CAPABILITY. Every layer is new, so
the GDS, the netlist, the parasitics and the timing models are new, while
the abstract is still release 1.0's file, byte for byte.

Release 1.3
-----------

Release 1.3 has release 1.2's function, ports, register map and version
field (2); a driver sees nothing new. Each SRAM is now clocked only in the
cycles in which it is enabled, through a clock gate of its own, and the
standard cells carry less repair, which together bring the workload power at
TT from 140.6 mW to about 95 mW (see Power). Every layer is new, so the GDS,
the netlist, the parasitics and the timing models are new, while the
abstract is still release 1.0's file, byte for byte. The block keeps release
1.2's spare plan and revision ties, so a later fix can still be made in its
metal alone. Setup at the slow corner keeps at least 50 ps inside the block
and hold at the fast corner at least 6 ps; the tables below give the figures
of the build they were made from.

Release 1.2
-----------

Release 1.2 has release 1.1's function and ports; a driver sees nothing
new, and the version field still reads 2. Its base layers are new, so the
GDS, the netlist, the parasitics and the timing models are new, while the
abstract is still release 1.0's file, byte for byte. Inside the block, hold
at the fast corner is at least 10 ps (it was 4.8 ps at an SRAM input in
release 1.1) and setup at the slow corner +98.9 ps; the tables below
give the figures of the build they were made from.

Release 1.1
-----------

Release 1.1 changes three things that a driver sees and nothing that the
top's wiring sees (specification, section Release 1.1):

- ``irq_done`` is IRQ_ENABLE and (DONE or CONFIG_ERROR), so a START with a
  refused shape raises the interrupt, and a W1C of CONFIG_ERROR drops it.
- STATUS bit 3, OUTPUT_STALLED (W1C), records that a layer's output waited
  on ``act_out_ready``.
- The version field of CAPABILITY reads 2, so software can tell the releases
  apart.

The abstract of release 1.1 is the same file as release 1.0's, byte for
byte: the pins stand where release 1.0 put them and the obstructions cover
the same layers, so the top keeps its floorplan and its wiring to the block.
The GDS, the netlist, the parasitics and the timing models are new.

The change was made in the block's metal alone, on spare cells that the base
layout carries: in release 1.2, 37 clusters of 30 cells (35 in release
1.3) (inverters, NAND,
NOR, AND-OR and OR-AND gates, XOR, two buffer strengths and two scan flops)
spread over the logic band, beside each interface's ports and beside the
register block, and a pair of tie cells for each version bit. The spare
flops are clocked and in the scan chains. A later fix of the same kind
changes only the block's wires and vias on V1 to M7, which the abstract's
obstructions already cover, so it leaves the abstract as it is, and the top
needs only the new GDS and timing views. The version field says which metal
revision a part carries.

Hand-off
--------

================================ ======================= ===========================================
File                             Kept in                 Contents
================================ ======================= ===========================================
``fmbconv.lef``                  ``views/``              abstract, pins in the order of the module's
                                                         ports, supply pins last
``fmbconv_<corner>.lib``         ``views/``              functional timing model of one corner
                                                         (see Timing model)
``fmbconv_shift_<corner>.lib``   ``views/``              shift-mode timing model of one corner
``fmbconv.gds``                  ``build/fmbconv/final`` layout, with the SRAMs as empty cells
``fmbconv.v``                    ``build/fmbconv/views`` routed netlist
``fmbconv.spef``                 ``build/fmbconv/views`` extracted parasitics, one set for every
                                                         corner
``fmbconv.sdc``                  ``build/fmbconv/views`` functional constraints on the built clock
                                                         tree, ``scan_en`` held at 0
``fmbconv_shift.sdc``            ``build/fmbconv/views`` shift-mode constraints on the built clock
                                                         tree, ``scan_en`` held at 1 and both clocks
                                                         at the shift period
``bus_table.rst``                ``doc/``                every bus across the block, with its slack
================================ ======================= ===========================================

The abstract and the six timing models are kept in the repository, so the
top can take them without building the block. Sign-off builds them again
from the layout and compares them with the kept files (its rebuilt check),
the abstract word for word and each model's figures to within 1% (or 0.5 ps
for a time). The GDS, the netlist, the parasitics and both constraint files
are kept only in the build folder and are made again by every build. Each
view names the script that wrote it in its first line, a comment
(``flow/views.tcl`` for the abstract, ``flow/views_corner.tcl`` for the
models). The ``model_<mode>_<corner>.sdc`` files beside the built views are
the working copies of the constraints from which the models were written,
and are no part of the hand-off.

.. include:: integration/committed.rst

The flow document (doc/flow.rst, section Final layout and hand-off views)
describes how each view is written. The platform has no layout for the
SRAMs, so the GDS holds them as empty cells under their LEF names.

Outline and placement
---------------------

.. include:: integration/outline.rst

The second engine needs MY. A placer that follows the LEF strictly allows a
macro only the orientations that its ``SYMMETRY`` statement names. The
abstract states the symmetry that the table gives, and ``X Y`` allows R0,
MX, MY and R180, so the top's placer can take MY from the abstract as it
stands.

The east edge carries the activation output, so it is the edge that faces
the activation buffer. The engine in R0 stands west of the buffer and the
engine in MY east of it, and each hands its ``act_out`` bus to the buffer
across the gap between them. The feature input and the weight load enter on
the far side of each engine, and the register port, the interrupt and scan on
the north edge.

Mirroring changes only x. The west and east pins swap edges and keep their
heights, so the two ``act_out`` buses meet the buffer at the same heights.
The order along the north and south edges is reversed, so ``clk`` and
``rst_n`` change places in the middle of the south edge, and the phase of the
supply straps against the instance's west edge changes as well. For each
item, the table gives the position in both orientations, counted from the
instance's own lower left corner.

.. include:: integration/mirrored.rst

Supply and routing over the block
---------------------------------

The block has no ring. Its supply pins are the vertical straps on M9 that
cover the core from the south to the north row, a VDD and a VSS strap
alternating at a fixed pitch, the VDD strap first from the west. Below them
the block has via stacks to the M1 and M2 rails and to the SRAMs' M4 supply
pins, and no straps on M8 (doc/flow.rst, section Power grid).

.. include:: integration/supply.rst

Sign-off measured the static drop with an ideal supply on every strap (see
Power), so the top must feed every strap of both nets and not only a few. The
straps end inside the die edge, within the obstruction on M9, so a wire of the
top on M9 can reach them only by overlapping their pin shapes. A horizontal
grid of the top on the layer above M9 (Pad), with V9 cuts down onto each
strap, reaches every strap without crossing an obstruction. If the top runs
straps of its own on M9 beside the blocks, the mirrored table gives the phase
of the block's straps in each orientation.

The abstract obstructs whole layers. The top can route over the block only
on the layers that the table lists as open.

.. include:: integration/layers.rst

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges, evenly spaced within a group at the pitch that the tables give.
Each interface forms one group in bit order. On the west edge ``feat_in`` lies below ``wload``, on the east
edge is ``act_out``, and on the north edge the register port with
``irq_done`` beside it. The west and east groups stand above the SRAM row, so
that their wires inside the block enter the logic band and not the channels
between the SRAMs. The scan ports are spread along the whole north edge, each
clk chain's pair above its own flops, and ``scan_en`` and the ports of the
rclk chain lie where the pin placer put them (see Scan). ``clk`` and
``rst_n`` enter at the middle of the south edge.

The tables list each edge in physical order, with buses as ranges. "From"
and "To" are the centres of the first and last pin of a range, as y on the
west and east edges and as x on the north and south edges.

.. include:: integration/pins.rst

The LEF lists its pins in the order of the module's ports, each bus from bit
0 up, with the supply pins last. The generator compares this order with the
port list of ``rtl/fmbconv.sv`` and stops on any difference.

.. include:: integration/port_order.rst

Clocks
------

``clk`` enters at the middle of the south edge, in the channel between tap
banks 2 and 3, and the trunk of the block's tree rises from there into the
logic band. The tree serves every flop and the twenty SRAM clock pins. Where
a wide register is copied whole from one clock gate's group into another's,
the launch group gets extra clock buffers behind its gate, so that its data
leaves after the capture edge (doc/flow.rst, section Clock tree). These
groups clock later than the rest on purpose, and the table's figures include
them.
``rclk`` enters on the north edge beside the register port and has a small
tree of its own. The clocks are asynchronous to each other.

The requirements hold the insertion delay of ``clk`` to at most 350 ps and
its skew to at most 80 ps, both at SS. The table gives the insertion delay
of every sink, measured by ``doc/integration/clock_arrival.tcl`` in the
functional timer session of each corner, on the netlist and parasitics of the
views with the corner's cell libraries and the views' functional
constraints. The figures are the
latest arrival of the rising edge with the constraints' late derate, counted
from the clock pin, with a 20 ps transition at the pin and no driver in front
of it. The own clock tree check (doc/checks.rst) counts from the edge in
front of the BUFx4 driver that the constraints put on the pin, so its figures
are higher by that driver's delay. The last two columns are the clock tree
arcs of the timing model at the same transition.

.. include:: integration/clock.rst

The port budgets count from the mean arrival at the block's port registers,
for which the constraints name one reference register (see Timing model). The
top should therefore balance its tree so that the edge reaches the registers
of the activation buffer at the time it reaches the engines' port registers,
which is about the table's mean after it reaches each engine's ``clk`` pin.
The two engines are the same block, so equal branches to their ``clk`` pins
keep them balanced with each other. The requirements' bound of 350 ps holds
for every later layout of the block, while the table's figures move with
each one.

Resets and the register crossing
--------------------------------

Both resets are asynchronous at the pins and synchronized inside, each in its
own clock domain, and a reset takes effect and ends on edges of its own clock.
The interface specification (section Register port) and the specification
(section Clocks, resets and modes) give the cycles. The constraints bound each reset pin only by a
maximum delay from the pin and apply no hold to it, so the timing model has
setup arcs on them and no hold arcs. The register port is a four-phase
handshake on ``rclk``, and the crossing into the core, with its
synchronizers, lies wholly inside the block. The model therefore has no arc
between ``clk`` and ``rclk``.

What the top must hold:

====================================== ===================================================
Situation                              The top
====================================== ===================================================
core reset, ``rst_n`` low              keeps ``clk`` running and holds ``rst_n`` low
                                       across at least one rising edge, takes every ready,
                                       ``act_out_valid`` and ``irq_done`` as low until the
                                       reset has ended, and loads the weights again after it
register-port reset, ``rrst_n`` low    keeps ``rclk`` running, lowers ``reg_req`` (a
                                       request still high when the reset ends is ignored
                                       until it falls) and repeats any access that had not
                                       been acknowledged
functional operation                   holds ``scan_en`` at 0
scan shift                             holds ``scan_en`` at 1 and runs both clocks at the
                                       shift period
====================================== ===================================================

A core reset alone leaves the register port working, and a register-port
reset alone leaves a running layer going. Each engine has its own pair of
reset pins, so the top can reset one engine while the other runs.

Scan
----

The block has 16 scan chains. Chains 0 to 14 shift on ``clk`` and take its
flops in fifteen slabs of equal count, west to east, and chain 15 holds the
``rclk`` flops. The chains are stitched by location after the first
placement and stitched again by clock leaf once the clock tree stands
(doc/flow.rst, section Scan). The flops of one leaf then follow one another,
and a chain moves to another leaf only between runs, which the Leaves column
counts.

Every scan flop has only an inverting output, so a chain of N flops passes
``scan_in`` to ``scan_out`` inverted N times, unless an odd number of
inverters stands between its flops. The generator reads the flow's chain
report of the second stitching and follows each chain backwards through the
netlist of the views, from ``scan_out`` to ``scan_in``. It stops when a
chain's length or its last flop differs from the report, and it counts the
inversions along the way, which the table gives as the value at
``scan_out`` after N shifts.

The pins are placed with the chains in view. The flow cuts the north edge
into fifteen equal parts, counted from 0 at the west end, and places both
ports of clk chain i over part i, above the chain's own slab, so each chain
starts and ends near its flops. The ports of chain 15 and ``scan_en`` are
free on the north edge. The table gives each port's position and the part
it stands over, and the note below it counts the chains whose ports stand
over their own part. In MY the parts count from the east end of the
instance instead.

.. include:: integration/scan.rst

In the shift mode both clocks run at the shift period with ``scan_en`` at 1.
The limits give the scan ports budgets of their own in that mode, and the
views' shift constraints carry them. In the functional mode the views'
constraints give the scan ports the budget of the other core ports. The
sign-off slacks below are for the whole block in the shift mode.

A top that times the engines flat in the shift mode meets a fault of the
kit's clock gates. Held open by ``scan_en``, a gate passes no rising edge in
the timer unless its library is mended (see Making the tables), and every
flop behind it is then left without a clock.

.. include:: integration/shift.rst

Timing model
------------

Each Liberty file is the extracted timing model of the routed block at one
corner in one mode. It is written from the extracted parasitics in a session
that loads only that corner, from the constraints of its mode without their
driving cells. The functional models (``fmbconv_<corner>.lib``) hold
``scan_en`` at 0, and the shift models (``fmbconv_shift_<corner>.lib``) hold
it at 1 with both clocks at the shift period. The generator lists every
``fmbconv_*.lib`` of the views and takes the corner and the mode from the
file name.

.. include:: integration/models.rst

A model contains these arcs:

- setup and hold at each input, against its clock
- a late and an early clock-to-output arc at each output, the early one
  marked with an ``sdf_cond``
- the clock tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``),
  the minimum pulse width and the minimum period on ``clk`` and ``rclk``

The setup and hold times include the derates of the constraints, but the
clock-to-output times do not, so the top must apply its late and early cell
derate to them as the block's own timing does. The margins below agree with
the block's own slacks only in this reading. The model leaves out:

- the clock uncertainty of the constraints, which the top applies as its own
- any arc between ``clk`` and ``rclk``, and any arc on the unread top bits
  of ``reg_wdata`` (listed above)
- any arc on ``scan_en``, which each mode holds constant
- power and noise

Both modes have the same arcs. The scan flops of the cell library have
setup and hold arcs on their data input that hold whatever their scan enable
is, so a shift model keeps the arcs of the functional ports and a functional
model those of the scan ports. The
note under the table above says how far the two modes' models differ at
each corner. The minimum period of a shift model is close to the functional
one, as the functional paths are timed in both modes, and is no limit on the
shift period.

The tables compare each interface's model with the port budgets of the limits
file. Setup figures are read from the SS model and hold figures from the FF
model, as the worst of rise and fall over the interface's pins, at 20 ps on
the clock and data pins and at the budgets' load of 5 fF. The budgets count
from the arrival at the reference register that the views' constraints name
for each clock, so the margins are

::

    input setup margin  = T - Us - S - Rlate - Dmax
    input hold margin   = Rearly + Dmin - Uh - H
    output setup margin = T - Us + Rlate - Dmax - kl Clate
    output hold margin  = ke Cearly - Rearly - Uh + Dmin

where T is the period, Us and Uh the setup and hold uncertainty of the
limits, S and H the model's setup and hold time, Clate and Cearly its latest
and earliest clock-to-output time, kl and ke the late and early derate of the
views' constraints, Dmax and Dmin the budget, and R the late (SS) or early
(FF) arrival at the reference register. A margin that is not negative means
that the model honours the budget. The last two columns are the worst slack
through the same ports in the generator's timer sessions, under the views'
constraints of the row's mode (setup at SS, hold at FF). Where model and
block agree to a few ps, the model can stand in for the block at the top.
The scan rows are in the shift mode. They use the shift period and budgets of
the limits, the shift models, and for the block slack the timer sessions
under ``fmbconv_shift.sdc``. The reference registers and their arrivals
below come from the sessions of each mode.

.. include:: integration/reference.rst

Inputs, all times in ps but the period:

.. include:: integration/budget_inputs.rst

Outputs, all times in ps but the period:

.. include:: integration/budget_outputs.rst

Power
-----

The workload power is the sign-off figure of the bench's workload, a
32-128-32 layer on a tile of 16 x 4 pixels, with the activity of a simulation
without cell delays.

.. include:: integration/power.rst

The SRAMs are the platform's fakeram macros, with typical views only. Their
share rests on what their Liberty views state and on the estimates of the
limits file (``[power.macro_mw]``), which the requirements set for each kind
of SRAM. The report's SRAM figure is larger than the sum of the estimates,
because the SRAM Liberty views add power of their own, most of it on the
clock pin of each macro. From release 1.3 that pin toggles only in the
cycles in which the macro is enabled, and the estimates stay fixed, so they
are most of the SRAMs' share now (specification, section Power). The top
sees the gates only as lower power: the block's ports and timing models do
not change for them.

.. include:: integration/srams.rst

The static drop was measured by sign-off with an ideal supply on every M9
strap and the SRAM estimates above. The table gives the share of the block's
limit that each rail uses. A drop in the top's grid, up to the straps, adds
to the block's figure, so the top must keep its own part of the chip's drop
budget to what the block leaves.

.. include:: integration/drop.rst

Estimates and what was not checked
----------------------------------

These figures are estimates:

- SRAM timing, from typical-only views with a derate of 10% on each side,
  which every path into or out of an SRAM carries
- SRAM power and, through it, the static drop
- the workload power, which leaves out glitch power

These were not checked:

- the block in MY, which has the same layout and was checked in R0 only
- the timing models against a top, since the margins above compare each
  model with the budgets and with the block, not with the top's paths
- the timing models at TT, which the tables list but do not compare
- the change of ``scan_en`` between shift and capture, which neither mode
  times, since each holds it constant
- the layout of the SRAMs, which are empty cells in the GDS and black boxes
  for the layout checks

The sign-off report adds its own notes on what each check left out:

.. include:: integration/notes.rst

Making the tables
-----------------

``make integration_tables INTEGRATION_RUN=<run> INTEGRATION_COMMIT=<commit>``
runs the generator on the build folder ``INTEGRATION_BUILD`` (default
``build/fmbconv``) and the sign-off folder ``INTEGRATION_SIGNOFF`` (default
``build/signoff/fmbconv``), with the cell and SRAM libraries and the
technology LEF that the Makefile exports. The run and the commit name the
sign-off run that the build belongs to. The generator reads:

========================================== ==================================================
Input                                      Used for
========================================== ==================================================
``views/fmbconv.lef``                      outline, supply, layers, pins, port order
``views/fmbconv.v``, ``.spef``             clock arrivals, chains, SRAM count, block slacks
``views/fmbconv.sdc``                      functional budgets, timer sessions of that mode
``views/fmbconv_shift.sdc``                shift budgets, timer sessions of that mode
``views/fmbconv_*.lib``                    timing model tables, margins against the budgets
``final/fmbconv.def``, ``final/fmbconv.v`` agreement of views and sign-off report
``reports/6_cts_scan_chains.txt``          chains and their leaves
``report.json`` of the sign-off folder     core, power, drop, shift slacks, rebuilt views,
                                           notes
views/ of the repository                   kept abstract and models, against the built ones
signoff/fmbconv.limits.toml                budgets, clocks, SRAM estimates, drop limit
rtl/fmbconv.sv                             port order
technology LEF of the platform             routing layers
========================================== ==================================================

It times the block in four sessions, at SS and FF in each mode. The kit's
clock gates carry a condition on their falling clock arc that, with the gate
held open by ``scan_en``, makes the timer drop their rising arc as well, so
in the shift mode no rising edge would reach a gated flop. The sessions
therefore read copies of the kit's sequential libraries without that
condition, as sign-off does. Without the copies, only the sinks on ``clk``
directly kept a clock arrival in the shift sessions.

It stops with ``tables: FAIL`` and a non-zero exit when an input is missing,
a line cannot be read, the final DEF is not the one the sign-off report
judged, the views' netlist differs from the final one, a chain differs from
the netlist, the views' constraints of a mode hold ``scan_en`` at another
value or give a clock another period than the limits, or a timer session
fails. The timer sessions and their logs are in ``INTEGRATION_WORK``
(default ``build/integration``).
