Fused-MBConv engine: own checks
===============================

Sign-off measures the function, timing and layout of the block, but not every
target of the specification. The SLVT share, the clock insertion delay and
skew, and the bus table are measured by the scripts in ``checks/``, and
``tests/scan/`` shifts a pattern through every scan chain of a netlist. Each
prints its figures and a verdict line (PASS or FAIL), and exits non-zero on a
miss and on an input that it cannot read. Each also has a test that feeds it
a broken input and passes only when the check fails on it.

The Tcl scripts in ``checks/`` run in OpenROAD from the project root, with the
views and constraints that the Makefile exports, and take their inputs from
the environment:

================ ====================================================
Variable         Contents
================ ====================================================
``CHECK_DEF``    placed, clock-tree or routed DEF of the block
``CHECK_SPEF``   extracted parasitics of that DEF (optional)
``CHECK_GUIDES`` global-route guides of that DEF (optional, bus table)
``CHECK_TABLE``  file that receives the bus table (optional)
================ ====================================================

Timing is taken at the slow corner (SS, 0.63 V, 100 C) in the func mode,
with propagated clocks and the derates of the constraints. Without a SPEF
the wires are estimated from the placement, and the timing figures are then
estimates.

Utilization has no script of its own, because ``flow/check_floorplan.tcl``
already holds the floorplan to 52% within one point.

SLVT share
----------

``checks/slvt_share.tcl`` counts the standard cells of a DEF by threshold
flavour, from the suffix of the master name (``_SL``, ``_L`` or ``_R``).
Fill, decap and tap cells (classes CORE SPACER and CORE WELLTAP in the kit's
LEF) and the SRAMs are left out, while tie cells and clock-tree buffers
count. A cell of no known flavour stops the check. The SLVT share must be at
most 25%, and release 1.3 aims at 12%, which the check holds it to.

Clock tree
----------

``checks/clock_tree.tcl`` times the clock network of a DEF after clock tree
synthesis, with extracted parasitics when a SPEF is given. The sinks are
every register clock pin, the 20 SRAM ``clk`` pins among them. Clock gates
are part of the tree and are not sinks. The insertion delay of a sink is the latest arrival of
the rising edge at its pin, with the late derate, and the skew is the largest
insertion delay less the smallest. For ``clk`` the insertion delay must be at
most 350 ps and the skew at most 80 ps, and release 1.3 aims at 65 ps,
which the check holds it to. The figures of ``rclk`` are printed with no
limit. Every SRAM must be a sink of ``clk`` behind its own clock gate (see
SRAM clock gates), and every register must have exactly one clock, or the
check fails.

Before routing, the platform's clock wire (51 ohm/um) would be more resistive
than any layer that the tree is routed on, so the tree is estimated as routed
on M5, as in the flow. On a trial tree this estimate gave 296 ps and 27 ps,
where extraction after routing gave 253 ps and 36 ps.

Bus table
---------

``checks/bus_table.tcl`` writes the table of the buses that cross the block
as reStructuredText, for the README and the documents to include. A bus
is a chain of hops, and each hop is found by the RTL names of the registers
(or ports) that drive it. The table at the top of the script lists them:

===================== ========================================================== ========
Bus                   Drivers of each hop                                        Stations
===================== ========================================================== ========
tap weights           ``bank_station`` beside the banks, ``near_station``        2
line buffer to window ``fill_data`` beside the banks                             1
expand to project     ``out_value``, ``stage_valid[6]`` and ``stage_tag[6]`` of  1
                      the expand requantize lane
residual              ``residual_data`` beside the line buffer, ``middle_data``  2
output                ``beat_data`` of the residual adder, ``act_out_data``      2
weight load           ports ``wload_data`` and ``wload_addr``, the port station, 2
                      the decode station ``wr_*``
===================== ========================================================== ========

A hop runs from the output of each driver through buffers and inverters (the
repeaters) to the next cells. For each bus the script gives:

- the width, as the number of drivers of the first hop
- the routed length of all its nets, and of its longest bit (a driver's net
  with the nets behind its repeaters)
- the layers that carry at least 5% of its length, so that pin access does
  not count
- the number of repeaters, and the stations (hops driven by registers)
- the worst setup slack of any path through a driver of the bus

Lengths come from the detailed routes. Where a net has none, its global-route
guides stand in (each guide counts its long side less its short side), and
the table says that its lengths are estimates. The flops have a single
output, so a driver's net also carries its scan connection, which is counted
with the bus. The check fails when a slack is negative, when a hop matches
no register or port, and when a bus net is not routed.

Scan flush
----------

``tests/scan/run_flush.sh NETLIST CHAIN_REPORT WORK_DIR`` simulates a
netlist after scan stitching (``4_scan.v`` or a later one) in four states,
with the kit's cell models and the project's models of the SRAMs and the
clock gate, and without cell timing. The kit models only its RVT cells, so a
copy of the netlist is made in which every cell takes its RVT twin, every
clock gate the project's model, and cells without logic are left out.

The bench (``tests/scan/scan_flush_tb.sv``) holds ``scan_en`` high and runs
both clocks at the shift period of 10 ns, a quarter period apart, so that a
flop on the wrong clock drops or repeats a bit. The length and clock of each
chain come from the chain report: for the routed netlist the one written
when the chains are stitched again after the tree
(``reports/6_cts_scan_chains.txt``), for the netlist of CI the first
stitching's (``reports/4_scan_chains.txt``). Every chain is shifted at once with a
random pattern, and once a chain is full, 256 bits are compared at
``scan_out``. A chain of N flops passes a bit through in N cycles and
inverts it when N is odd, since each flop has only an inverting output. Any
wrong or unknown bit fails the chain.

Testbench rules
---------------

The testbench (``tb/fmbconv_tb.sv``) checks more than the output beats. The
rules below were added after the RTL freeze (design review, V rows). Each
prints a ``BENCH FAIL`` line on a miss, so the run fails in sign-off as well.

Feature input ready. In every cycle of every run the testbench holds
``feat_in_ready`` to the table in the interface specification (section
Streams). It counts the feature beats taken and the output beats offered in
the layer, which give the row of the next beat and tell whether the first
beat of the last pixel of output row y - 3 has been offered. It checks nothing
in core reset, while the ``short_reset`` run cannot know whether its START was
performed, or where the table says free. A miss prints "feat_in_ready low
before beat N of layer L, whose row slot is free" or "feat_in_ready high with
no layer started or all its beats in". With ``+row_slots=N`` the testbench
expects N row slots instead of four.

DONE against the end of a layer. The run ``done_clear`` leaves DONE set,
starts the ``tiny`` layer with IRQ_ENABLE, holds its last output beat and
writes STATUS to clear DONE. The beat is released 3.5 to 9.25 ns after the
rclk edge at which the write is requested, in 24 steps of 0.25 ns, which moves
the end of the layer across the edge at which the write is performed. That
edge shows at the ports as the fall of ``irq_done`` one edge later, and the
last beat gives the edge at which DONE sets. Each step is classed by the table
in the interface specification (section Registers), and STATUS and
``irq_done`` must then read as stated, with the clear performed between the
rise of ``reg_req`` and that of ``reg_ack``. The run fails unless it meets all
three cases. In the passing run 9 steps clear after the end, 2 meet it and 13
clear before it. With ``+clear_wins`` the testbench expects the clear to win
the meeting.

Shape limits. The run ``bounds`` loads one 32-128-32 weight image and walks a
list of 52 shapes from ``model/gen_cases.py``: a legal 2 x 2 8-4-8 base, each
of W, H, Cin, Cexp and Cout set in turn to values at and beyond its limits,
and three residual cases. The list gives the model's verdict
(``shape_is_legal``) and its T and G at C = 4 and C = 5 for each shape. A
refused shape must set CONFIG_ERROR alone and leave SCHEDULE, PIXELS_OUT and
the shape registers as the interface states, while the beats of the next legal
shape are offered and must not be taken. A legal shape must run with the
model's schedule and outputs. Of the 52 shapes, 37 are refused and 15 run.

Project row clock gates
-----------------------

``tests/latency/fmb_row_gate_check.sv`` is bound into ``fmb_project_array``
in the latency bench (``make latency``), since sign-off does not allow a bind
in the testbench. In every cycle it compares the enable of each row's clock
gate with the row's work. The gate must be open in reset, and from the cycle
in which the row's operand loads (``operand_load``, a signal that the
specification names) through the Cout / 2 + 1 cycles after it, which covers
the pair selects, multiplies and adds. It must be closed in every other cycle:
the rest of the T cycles in which the row holds its operand, hold slots and
the time between layers. In an expand-idle slot the project rows work, and
their gates are open. A miss prints ``ROW GATE FAIL`` with the row, and the
run ends with ``ROW GATE PASS`` or ``ROW GATE FAIL`` and the counts. With
``+row_busy_offset=N`` the check expects the work of a row to end N cycles
later.

Interrupt and output stall edges
--------------------------------

``tests/latency/fmb_interrupt_check.sv`` is bound into ``fmb_regs`` in the
latency bench. At every edge outside core reset it compares ``irq_done``
after the edge with IRQ_ENABLE and (DONE or CONFIG_ERROR) as they stood
before it, and it requires OUTPUT_STALLED to set at an edge if and only if
the edge before was a stall. A stall at an edge in core reset sets nothing.
The testbench cannot place the edge at which a refused START sets
CONFIG_ERROR, because nothing else changes at the ports, so this check is the
only one that sees it. Each run names the events that the check must see
(``+interrupt_events``, from ``error``, ``done`` and ``stall``, all three by
default), and a missing event fails the check. A rise of ``irq_done`` is put
down to the bit that set one edge before it, and a START written as 0x3
counts as IRQ_ENABLE. With ``+irq_edge_offset=N`` or ``+stall_edge_offset=N``
the check expects the edge N edges later. In the runs that must see all
three events it printed ``INTERRUPT PASS`` with these counts:

====== ====== =================== ========== ================ ======================== ============
Run    Edges  Rises after         Rises      Rises after      OUTPUT_STALLED set       Stall edges
              CONFIG_ERROR        after DONE IRQ_ENABLE
====== ====== =================== ========== ================ ======================== ============
status 26,055 1                   23         25               50                       1,748
bounds 44,297 37                  15         0                4                        11
====== ====== =================== ========== ================ ======================== ============

The check was seen to fail on a wrong expectation and on a hand mutant of
``fmb_regs`` (section How each check was seen to fail). The mutant takes
CONFIG_ERROR into ``irq_done`` as a refused START sets it, so the interrupt
rises at the same edge as the bit. On the latency bench's model of it, all
twelve testbench runs printed BENCH PASS. With DONE taken the same way as
well, the clear sweep of the ``status`` run failed the mutant ("irq_done fell
at 0 and rose at 1 from the beat, which no write edge gives in the model").

Mutants that sign-off leaves alive
----------------------------------

Two control mutants in ``fmb_project_array`` survive the sign-off draw at its
own seed:

- The enable of row 0's clock gate stuck at 1. The results do not change,
  because the registers behind the gate are read only in cycles where the
  gate is open anyway. Sign-off did not prove this in its time, and its
  testbench cannot see inside the block, because a bind is against its rules
  and the mutants run on a flattened netlist. The row gate check catches the
  mutant: on a copy of the RTL with that enable tied high, the ``shapes`` and
  ``stalls`` runs printed BENCH PASS and failed the check in 12,439 and 7,252
  row cycles.
- ``select_active`` set at an operand load whatever ``last_pair`` is. This
  mutant is equivalent. ``last_pair`` is ``cfg_cout[5:1] - 1``, and the layer
  copy ``cfg_cout`` has two writers: a core reset, which gives 0 (``last_pair``
  15), and a START that passes the shape check, which gives 8, 16, 24 or 32
  (``last_pair`` 3, 7, 11 or 15). The check is registered one cycle behind the
  shape registers, but the four-phase handshake puts several core cycles
  between two accesses, so a START always sees the check of the current
  registers. ``last_pair`` is therefore never 0, and the test is always true.
  On a copy of the RTL with this mutant all eleven bench runs passed,
  ``bounds`` among them.

Neither copy is kept in the repository.

Testbench at five expand columns
--------------------------------

``make bench_c5`` (``tests/c5/run.sh``) runs the testbench in the four-state
simulator from ``tests/c5/fmbconv_c5_tb.sv``, which sets EXPAND_COLUMNS = 5 by
a defparam. Verilator takes no defparam through two levels of hierarchy, and
sign-off does not allow the testbench to override a parameter. The ``shapes``
and ``workload`` runs must pass, the testbench must read 5 columns from
CAPABILITY (``+columns=5``), and the workload must give ``pixel_cycles`` 416.
The script also runs the same checks on a wrong expected rate and on a run
that expects four columns, and fails unless both miss.

Integration tables
------------------

``doc/integration/tables.py`` writes the tables of the integration guide
(doc/integration.rst) from the views, the chain report, the sign-off report
and the limits, and runs ``doc/integration/clock_arrival.tcl`` in the timer
at SS and FF, under the views' functional and shift constraints, for the
clock arrivals and the port slacks. It checks no target
of its own, but it must never write a table from a partial or mixed build, so
it stops with ``tables: FAIL`` and exits non-zero when

- an input is missing or empty, or a line of the LEF, a Liberty model, the
  constraints or the chain report cannot be read
- the final DEF is not the one that the sign-off report judged, or the
  views' netlist differs from the final netlist
- a chain of the report does not run, flop for flop, from ``scan_in`` to
  ``scan_out`` in the views' netlist
- the abstract's pin order departs from the RTL's port list
- the views' constraints of a mode hold ``scan_en`` at another value than
  that mode's, or give a clock another period than the limits
- a timer session fails, runs too long, or finds a net with loads and no
  parasitics

On a build whose layout had been made again after its sign-off run, it
stopped with "fmbconv.def is not the DEF that the sign-off report judged".

Equivalence of the final netlist
--------------------------------

``make equivalence_release`` proves the synthesis equal to the RTL, which
sign-off's equiv check joins to the final netlist register by register, and
``make equivalence_final`` proves the final netlist itself equal to the RTL.
For the second, the job's copy of the netlist names the products and tree
sums by element, as the reference names them (tools/README.rst, section
Equivalence); without those names the job found no relation between the
registers within 30 minutes. Sign-off's rtl check also compares the final
netlist with the RTL, with the multiplier and adder-tree registers on random
cycles (runs/021).

The direct proof does not fail quickly on a wrong input. Release 1.1's base
netlist against the changed RTL ended without a verdict (exit 2) after
1,914 s, with a diagnosis that names the output stall's registers as
without a partner and the data inputs of ``act_out_data`` as the points
that differ; with a 300 s budget it named nothing. Release 1.2's netlist
with one version bit moved to its other tie gave no verdict in 1,200 s.
Both are failures, since only exit 0 passes, but neither ends with a
verdict of difference or within minutes, so neither is a landing test
(runs/021).

Releases 1.1 and 1.2 were metal-only changes on a routed base, and the own
check ``eco_compare`` compared each with its base in the DEF and the GDS
(release 1.2's commit, f4f421e). Release 1.3 is built in one step, so it has
no base to be compared with.

SRAM clock gates
----------------

``tests/latency/fmb_sram_gate_check.sv`` is bound into the four SRAM
wrappers in the latency bench. In every cycle it counts the rising edges at
the macro's clock pin between two falling edges of ``clk`` and compares the
count with ``ce`` at the rising edge between them: exactly one edge in a
cycle with the chip enable, none in any other, in reset as well. The first
three misses of each macro print ``SRAM GATE FAIL`` with the macro, and the
run ends with ``SRAM GATE PASS`` or ``SRAM GATE FAIL`` and the counts. Each
macro also prints its enabled and total cycles outside reset, which in the
``workload`` run are the access rates of the specification's Power section.
With ``+sram_ce_offset=N`` the check compares each cycle with the chip
enable of N cycles before.

A gate that is always open changes no result, because the macros obey
``ce_in``, so neither the testbench nor sign-off's mutants can see it. The
latency bench builds a hand mutant with the enable of every wrapper's gate
tied high; the testbench passes it, and the check fails it in all twenty
macros, in reset too. In the layout, the clock tree check traces each SRAM's
clock pin to its gate, the gate's enable to the logic that drives ``ce_in``
and its test enable to a low tie. The trace passes buffers and pairs of
inverters, which repair inserts, and stops at a single inverter. No broken
copy with a single inverter on a gate's enable has been tried.

Hold buffers and the SRAM inputs
--------------------------------

``checks/hold_buffers.py`` reads the finish stage's count of hold cells by
class (``reports/9_hold_buffers.txt``), checks that the classes add up to
the total, and fails over the goal of release 1.3, 2,500. ``make
check_sram_hold`` runs ``checks/hold_compare.py`` on the flow's hold at
every SRAM input and sign-off's fast-corner table, and fails if any pin
reads under 6 ps at sign-off.

How each check was seen to fail
-------------------------------

Two checks were seen to fail once on a copy of the repository outside it. The
row gate check, on the RTL with row 0's gate enable tied high, is described
under the surviving mutants above. The ``bounds`` run, with the 2 x 2 8-4-16
shape marked illegal in ``shapes.hex``, stopped after 20 errors, the first
"feat_in_ready high with no layer started or all its beats in" as the layer
that the list said to refuse began to take its beats.

Each test below makes its broken input in its work folder or gives it as a
plusarg, runs the check, and passes only when the check fails on it for the
expected reason.

.. list-table::
   :header-rows: 1

   * - Test
     - Broken input
     - Seen
   * - ``tests/checks/slvt_over_limit.sh``
     - every third LVT cell of the placed DEF made SLVT, and the placed DEF
       cut to half its length
     - 39.18% and FAIL, and a DEF read error
   * - ``tests/checks/clock_tree_faults.sh``
     - every tree buffer made BUFx2, the ``clk`` pin of tap bank 4 taken
       off its net, and the enable pin of tap bank 5's clock gate taken off
       its net
     - insertion delay 699.0 ps and skew 224.6 ps, FAIL; the bank reported
       as no sink of ``clk`` and not driven by a clock gate; "the enable of
       u_tap_weights.gen_bank[5].u_bank.u_clock_gate.u_cell is not ce_in"
       (the last two on placement estimates, which also read the skew over
       the goal, 70.9 ps)
   * - ``tests/checks/hold_buffers_faults.sh``
     - the finish stage's count with 3,000 scan hold cells added, and the
       count cut after three lines
     - "4921 in all, goal 2500: FAIL", and "no total row"
   * - ``tests/latency/run.sh``, runs ``wrong_sram_gate`` and
       ``mutant_sram_gate``
     - ``+sram_ce_offset=1`` on the ``shapes`` run, and a copy of the RTL
       with every SRAM wrapper's gate enable tied high
     - "SRAM GATE FAIL" with BENCH PASS in both; the mutant failed in all 20
       macros, in reset too
   * - ``tests/sram_power/bad_inputs.sh``
     - six damaged copies of a sign-off power run: one macro's clock
       activity removed, an activity line cut, an instance's power doubled,
       the SPEF taken away, a macro kind without an estimate, and a clock
       energy that depends on slew
     - each stopped with exit 1 and its own message, such as "the pin
       classes add up to 1.5699 mW, instances.tsv has 2.9163 mW"
   * - ``checks/setup_compare.py`` (run by hand)
     - every second line of release 1.2's flow table left out, and a line
       with no number
     - "169 of 331 endpoints under 150 ps at sign-off have no flow reading",
       and "cannot parse", each with exit 1
   * - ``tests/checks/bus_table_faults.sh``
     - the residual middle station renamed, and the tap stations near the
       array moved to the die's north-west corner
     - "no net is driven by u_residual.middle_data", and the tap weights at
       a slack of -1268.1 ps
   * - ``tests/scan/broken_chain.py``
     - the scan input of the middle flop of chain 3 tied low
     - 111 of 256 bits wrong on chain 3, the other 15 chains clean
   * - ``tests/latency/run.sh``, run ``wrong_row_gate``
     - ``+row_busy_offset=-1`` on the ``shapes`` run
     - "ROW GATE FAIL" on every row in the last cycle of its work, with
       BENCH PASS
   * - ``tests/latency/run.sh``, run ``wrong_row_slots``
     - ``+row_slots=5`` on the ``stalls`` run
     - "feat_in_ready low before beat 32 of layer narrow, whose row slot is
       free", the first beat of row 4
   * - ``tests/latency/run.sh``, run ``wrong_done_rule``
     - ``+clear_wins`` on the ``done_clear`` run
     - "irq_done stayed high, expected CLEAR_WON" at the two steps that meet
       the end of the layer, 5.75 and 6.25 ns
   * - ``tests/latency/run.sh``, runs ``wrong_irq_edge`` and
       ``wrong_stalled_edge``
     - ``+irq_edge_offset=1`` and ``+stall_edge_offset=1`` on the ``status``
       run
     - "INTERRUPT FAIL" at 97 and 53 edges, the first "irq_done is 1 after
       the edge, expected 0 from IRQ_ENABLE 0, DONE 0, CONFIG_ERROR 1" and
       "OUTPUT_STALLED set with no stall 2 edges before", with BENCH PASS
   * - ``tests/latency/run.sh``, runs ``mutant_status`` and ``mutant_bounds``
     - a copy of the RTL in the build folder with ``fmb_regs``'s
       ``irq_done`` line changed by sed to take ``start_request &&
       !shape_legal`` as CONFIG_ERROR
     - "irq_done is 1 after the edge, expected 0 from IRQ_ENABLE 1, DONE 0,
       CONFIG_ERROR 0" at 2 and 37 edges, with BENCH PASS
   * - ``tests/c5/run.sh``
     - 415 as the expected ``pixel_cycles`` of the workload, and
       ``+columns=4`` on the ``shapes`` run
     - "pixel_cycles is 416, expected 415", and "CAPABILITY EXPAND_COLUMNS is
       5, the build has 4"
   * - ``tests/integration_tables/bad_inputs.sh``
     - the views' LEF cut to half its lines, and the views' SPEF taken away
     - "fmbconv.lef: ends before END LIBRARY (truncated?)" and "missing input
       .../views/fmbconv.spef", each with exit 1 before any table was written
