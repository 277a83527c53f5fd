Fused-MBConv engine: own checks
===============================

Sign-off measures the function, timing and layout of the block, but not every
target of the specification. The SLVT share, the clock insertion delay and
skew, and the bus table are measured by the scripts in ``checks/``, and
``tests/scan/`` shifts a pattern through every scan chain of a netlist. Each
prints its figures and a verdict line (PASS or FAIL), and exits non-zero on a
miss and on an input that it cannot read. Each also has a test that feeds it
a broken input and passes only when the check fails on it.

The scripts in ``checks/`` run in OpenROAD from the project root, with the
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
count. A cell of no known flavour stops the check. The SLVT share must be at most 25%.

Clock tree
----------

``checks/clock_tree.tcl`` times the clock network of a DEF after clock tree
synthesis, with extracted parasitics when a SPEF is given. The sinks are
every register clock pin, the 20 SRAM ``clk`` pins among them. Clock gates
are part of the tree and are not sinks. The insertion delay of a sink is the latest arrival of
the rising edge at its pin, with the late derate, and the skew is the largest
insertion delay less the smallest. For ``clk`` the insertion delay must be at
most 350 ps and the skew at most 80 ps. The figures of ``rclk`` are printed
with no limit. Every SRAM must be a sink of ``clk`` and every register must
have exactly one clock, or the check fails.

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
chain come from the stitching report. Every chain is shifted at once with a
random pattern, and once a chain is full, 256 bits are compared at
``scan_out``. A chain of N flops passes a bit through in N cycles and
inverts it when N is odd, since each flop has only an inverting output. Any
wrong or unknown bit fails the chain.

Integration tables
------------------

``doc/integration/tables.py`` writes the tables of the integration guide
(doc/integration.rst) from the views, the chain report, the sign-off report
and the limits, and runs ``doc/integration/clock_arrival.tcl`` in the timer
at SS and FF for the clock arrivals and the port slacks. It checks no target
of its own, but it must never write a table from a partial or mixed build, so
it stops with ``tables: FAIL`` and exits non-zero when

- an input is missing or empty, or a line of the LEF, a Liberty model, the
  constraints or the chain report cannot be read
- the final DEF is not the one that the sign-off report judged, or the
  views' netlist differs from the final netlist
- a chain of the report does not run, flop for flop, from ``scan_in`` to
  ``scan_out`` in the views' netlist
- the abstract's pin order departs from the RTL's port list
- a timer session fails, runs too long, or finds a net with loads and no
  parasitics

On a build whose layout had been made again after its sign-off run, it
stopped with "fmbconv.def is not the DEF that the sign-off report judged".

How each check was seen to fail
-------------------------------

Each test below makes its broken input in its work folder, runs the check,
and passes only when the check fails on it for the expected reason.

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
     - every tree buffer made BUFx2, and the ``clk`` pin of tap bank 4 taken
       off its net
     - insertion delay 588.4 ps and skew 174.3 ps, FAIL, and the bank
       reported as no sink of ``clk``
   * - ``tests/checks/bus_table_faults.sh``
     - the residual middle station renamed, and the tap stations near the
       array moved to the die's north-west corner
     - "no net is driven by u_residual.middle_data", and the tap weights at
       a slack of -1268.1 ps
   * - ``tests/scan/broken_chain.py``
     - the scan input of the middle flop of chain 3 tied low
     - 111 of 256 bits wrong on chain 3, the other 15 chains clean
   * - ``tests/integration_tables/bad_inputs.sh``
     - the views' LEF cut to half its lines, and the views' SPEF taken away
     - "fmbconv.lef: ends before END LIBRARY (truncated?)" and "missing input
       .../views/fmbconv.spef", each with exit 1 before any table was written
