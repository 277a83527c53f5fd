Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added four
cases (S1 to S4). Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. Later changes to
the architecture are reviewed the same way and added at the end (A rows).
Gaps in verification found after the RTL freeze follow them (V rows). Since
the RTL is frozen, their fix is a stated rule or a test. Faults of method in
the layout found after the first sign-off follow (P rows), and the items of
release 1.1 follow (C rows). The weak points of release 1.1's sign-off,
read as a hand-off, follow (D rows); release 1.2 fixes them. The SRAM clock
gates of release 1.3 follow (G rows), and the repairs of releases 1.3 and
1.4 come last (H rows).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With all project rows loading together, the four sums of a pixel leave
       the buffer on edges t to t + 3 and can only load at t + 10, so the
       hand-off latency is 10 for the first value and not one constant.
     - high
     - Systolic project array: row c loads c cycles after row 0 and a
       registered sum chain runs down the rows. Every value loads 7 edges
       after its read.
     - latency bench (``make latency``), hand-off latency 7 on every row and
       value
   * - R2
     - With ``act_out_ready`` low late in a strip, a hold that stops only the
       expand array lets the project array go on, and a new pixel takes the
       accumulator slot of one that the lane has not read.
     - high
     - A hold slot starts no new work in any unit. The lane starts a pixel only
       with room for it in the output queue, and the sequencer holds while a
       slot it needs is occupied.
     - bench run ``stalls``
   * - R3
     - After a core reset alone the rclk side still held a request, so the core
       ran START again; after an rclk reset alone the core ran an access that
       nobody had issued.
     - high
     - Four-phase level handshake, and each domain's reset state crosses to
       the other as a flag held until answered.
     - bench runs ``core_reset``, ``port_reset`` and ``short_reset``
   * - R4
     - C = 3 needs 688 cycles a pixel and a 44,032-cycle tile; C = 5 gives 416
       cycles, not 409.6.
     - medium
     - RTL for C = 4 and 5, C = 3 excluded, cells counted at both.
     - run 001 (runs/)
   * - R5
     - A 32-4-32 layer finishes 256 project sums in a 128-cycle strip while
       the lane drains 128; a 16-cycle group cannot drain 32 expand sums.
     - high
     - Pixel time T = max(Cin / 2, Cout / 2, C, ceil(Cout / G)), set per layer.
     - bench run ``shapes``; RTL assertions that no slot or partial sum is
       overwritten before it is read, on in the latency bench
   * - R6
     - Gated control flops never see their synchronous reset and reach
       ``act_out_valid`` as X.
     - medium
     - Every clock gate is open in reset; datapath storage has no reset.
     - four-state check (``make xcheck``); gate-level runs of sign-off
   * - R7
     - The plan's own storage is about 14,000 flops, so a 340 x 155 um die
       would start near 58% utilization.
     - medium
     - Outline sized from the synthesized area at 52%.
     - floorplan check (``make check_floorplan``) in CI
   * - R8
     - With the window over the line buffer, 144 bits a cycle had to travel
       70 to 150 um to the array outside any plan.
     - medium
     - The window stands beside the array; the line buffer to window bus is
       the long one, with its station in the pass control.
     - bus table (doc/bus_table.rst), line buffer to window
   * - R9
     - A tile 4 pixels wide and 16 rows high takes 65,536 cycles.
     - low
     - The tile is 16 pixels wide and 4 rows high.
     - bench run ``workload``, ``tile_cycles``
   * - R10
     - The tap buses are 180 to 195 um long, not 110.
     - low
     - Station above each channel.
     - bus table (doc/bus_table.rst), tap weights
   * - S1
     - The DMA sends the next layer's weights while a layer runs. A write meets
       a read of a single-port tap bank, or later strips read the new weights.
     - high
     - ``wload_ready`` is low from start to done, and a layer starts only after
       every accepted word is written.
     - bench run ``wload_busy``
   * - S2
     - A core reset of 5 cycles falls between two rclk edges; the rclk side
       never sees it, keeps its request, and START runs again after the reset.
     - high
     - The core's reset flag stays set until the rclk side has answered it and
       dropped its request.
     - bench run ``short_reset``, 24 offsets around a START write
   * - S3
     - In an 8-128-32 layer 12 of 16 pass slots are empty. If empty slots also
       stop the project array, it gets 32 of its 128 cycles.
     - high
     - Two kinds of slot: an expand-idle slot rests only the expand array, a
       hold slot rests every unit.
     - bench run ``shapes`` (8-128-32 layer)
   * - S4
     - In an 8-pixel 8-8-8 layer the residual reads of row 0 run past the
       window's last use, so row 4 can overwrite row 0 before its residual is
       read.
     - high
     - Input row q is released only after both its last window read and its
       last residual read have been made, whichever comes later.
     - bench runs ``stalls`` (8-pixel 8-8-8 layer with residual, 12 rows) and
       ``shapes`` (one-strip layers with residual)
   * - A1
     - Packing a pass's weights densely made C = 5 need a realigner and two
       reads a pass, and sent 1,152 bits across the block.
     - medium
     - Tap and project words hold one expanded channel each; a pass reads one
       word per column, and a station beside each bank selects 16 bits.
     - latency bench, weight latency 3 on every tap and column; bus table
   * - V1
     - ``feat_in_ready`` was checked only where it must be low, so a port that
       kept a free row waiting would pass.
     - medium
     - The interface gives the cycles in which it must be high, low, or is
       free.
     - every bench run; latency bench run ``wrong_row_slots``
   * - V2
     - A STATUS write that clears DONE as the layer ends could hide the end
       of the layer from the NPU.
     - medium
     - The end of the layer wins. The interface gives the edges of BUSY, DONE
       and ``irq_done``, and a host that clears DONE reads STATUS after it.
     - bench run ``done_clear``, 24 offsets across the end of a layer
   * - V3
     - A Cout of 2 or 3 would give ``last_pair`` = 0, and a row would
       multiply pair 0 alone. The mutant of that test survives sign-off.
     - low
     - Every field out of range is refused at START with CONFIG_ERROR, and
       the interface states what a refused shape leaves. The mutant is
       equivalent, because the layer copy of Cout only ever holds 0, 8, 16,
       24 or 32.
     - bench run ``bounds``, 37 refused shapes and 15 legal ones against the
       model
   * - V4
     - The clock gate of a project row held open (a mutant of its enable that
       sign-off leaves alive) clocks the row in every hold slot and idle
       cycle, and nothing at the ports shows it.
     - medium
     - The gate of each row is open exactly from its operand load to the add
       of its last pair, and in reset. The rule is in the own checks
       document.
     - latency bench (``make latency``), row gate check on every row and cycle
       of the ``shapes`` and ``stalls`` runs
   * - V5
     - EXPAND_COLUMNS = 5 was never simulated in a committed test.
     - medium
     - The testbench runs at C = 5 from a top that sets the parameter.
     - ``make bench_c5``, runs ``shapes`` and ``workload`` (416 cycles a
       pixel)
   * - P1
     - The chains were stitched by location before the tree, so neighbours
       hung on different clock leaves and 16,012 of 21,608 hold buffers sat
       on scan inputs.
     - medium
     - The chains are stitched again by clock leaf once the tree stands,
       still balanced, by domain, with chain 15 on rclk.
     - runs/008; scan flush, floorplan and scan check and sign-off's own
       scan checks in runs/010
   * - P2
     - Hold was repaired with a blanket 8 ps margin and 18 ps more
       uncertainty at the SRAM clock pins, taken from one early reading of
       the SRAM write paths.
     - medium
     - The extra uncertainty is gone, and the 7 ps margin is derived from the
       measured flow to sign-off difference (doc/flow.rst).
     - runs/008 (flow +5.1 ps against sign-off +4.0 ps); hold at FF in
       runs/010
   * - P3
     - Wide copies between clock-gated groups needed a hold buffer on every
       bit (1,906 on the window's current copy).
     - medium
     - The launch gates of copies get clock buffers, within a skew budget
       of 65 ps.
     - runs/008; clock tree check (skew at most 80 ps) in runs/010
   * - P4
     - The static drop was 1.97% of 2% at the small parameter memory, with
       only estimated SRAM powers behind it.
     - high
     - M9 straps of 0.8 um every 2.7 um; M8 straps were shown not to help.
     - runs/009; sign-off ir in runs/010
   * - P5
     - The outline joined the locked limits as a goal on the die area.
     - low
     - The lock is copied into signoff/ and the outline kept.
     - sign-off lock and goals checks, CI and runs/010
   * - P6
     - The README's synthesized count (62,616) differed from the sign-off
       record (62,596).
     - low
     - Synthesis counts the 20 SRAMs among its 62,616 instances; sign-off
       counts the 62,596 standard cells. The README quotes both so.
     - README, targets table
   * - C1
     - A host that enables the interrupt and starts a refused shape waits
       forever, because a refused START sets CONFIG_ERROR and never DONE.
     - high
     - ``irq_done`` is IRQ_ENABLE and (DONE or CONFIG_ERROR). A clear of
       either bit drops it only when the other is clear.
     - bench run ``status`` (a refused START with the interrupt off and on,
       IRQ_ENABLE written over CONFIG_ERROR, each bit cleared alone, every
       change of ``irq_done`` inside its write); bench run ``bounds`` (37
       refused shapes with IRQ_ENABLE set); latency bench, interrupt check on
       every edge of the ``status`` and ``bounds`` runs (``irq_done`` one edge
       after CONFIG_ERROR or DONE sets), runs ``wrong_irq_edge``,
       ``mutant_status`` and ``mutant_bounds``
   * - C2
     - The host cannot tell whether a layer was held up by the activation
       buffer.
     - medium
     - STATUS bit 3, OUTPUT_STALLED, sets one edge after a stall. A clear at
       that edge loses, a START leaves the bit, a core reset clears it. A
       host that sees DONE sees every stall of the layer.
     - bench run ``status``, clear sweep of 24 steps from 2 edges before to 4
       after the held beat, each against the model's table, with the
       deciding edges met (the clear loses at the beat, and at DONE's edge
       clears bit 3 but not DONE), and a core reset during a stall; every
       run's STATUS reads against the stalls seen at the ports; latency bench
       run ``wrong_stall_edge``; latency bench, interrupt check of the edge at
       which OUTPUT_STALLED sets in every run, run ``wrong_stalled_edge``
   * - C3
     - Software cannot tell the register behaviour of release 1.1 from that
       of 1.0.
     - low
     - CAPABILITY reads version 2, and 1 in the base build.
     - every bench run, at its first access; latency bench run
       ``wrong_release``
   * - C4
     - A START written as a layer ends is ignored when it meets the edge at
       which BUSY clears. The interrupt that follows then comes from the end
       of the last layer, and the host may take it for the new layer's end or
       for a refusal.
     - low
     - A START is ignored at every edge at which BUSY is still set, including
       that one. The interface gives the table, and the host reads STATUS
       after such a START.
     - bench run ``status``, START sweep of 24 steps over a refused shape,
       ignored at DONE's edge and refused at the next
   * - C5
     - The base build must keep the register behaviour of release 1.0.
     - medium
     - Frozen copies of the register block and the top. The testbench checks
       the 1.0 rules under ``+release=base``.
     - the twelve runs of the base's design description, each with
       ``+release=base``; latency bench run ``wrong_release`` (the base's
       rules fail on the RTL of release 1.1)
   * - C6
     - A fix found after the base layers are made would cost every mask,
       since release 1.0 had no spare cells and a synthesized version field.
     - medium
     - 32 clusters of 30 spare cells and a pair of revision ties for each
       version bit in the base; the change of release 1.1 made in metal
       alone (flow document, sections Spare cells and Metal-only change).
     - runs/012 (base), runs/013 (the change and its comparison with the
       base), runs/014 and runs/015 (release 1.1)
   * - D1
     - The rtl check's ``[[retimed]]`` entry for the expand array's products
       and tree sums was not true: nothing moved them, synthesis only named
       them by element where sign-off's RTL reader names them by the first
       index and the counted bit. The check then rested 1,402 points of the
       release on random cycles and ended in an error on the base (run 016).
     - high
     - Synthesis renames those 1,380 registers to the reader's names
       (flow document, section Synthesis); both configurations lose the
       entry, and the spare flops need none. The equivalence job names them
       by element again in its copy of a final netlist, so it proves each
       final netlist against its RTL directly. The rtl check still rests the
       multiplier and adder-tree registers on random cycles (open).
     - run 018 (the base's whole sign-off, rtl check), run 019 (release
       1.2), run 021 (direct proofs); ``tests/register_names/run.sh``,
       ``tests/equivalence_names/run.sh``
   * - D2
     - Hold at FF was +4.8 ps at a line buffer's write data, under the
       6 ps aim, because the flow read the SRAM inputs up to 6.8 ps better
       than sign-off, against 2.4 ps at the flip-flops.
     - medium
     - The SRAM inputs have a hold margin of their own, 13 ps, derived from
       that difference pin by pin (flow document, section Clock tree).
       Hold buffers rose from 2,476 to 4,223 with the new base; builds that
       change one factor each put 1,460 of them on the layout that the
       renamed registers give and under 300 on the margins, most made at
       global route. Leaving out the hold repair call there saves 830 at
       the same sign-off slack; release 1.3 leaves it out and has 1,874
       hold cells (runs/023, runs/026).
     - runs 018 and 019, hold at FF; ``reports/9_sram_hold.txt`` with
       ``checks/hold_compare.py``; run 022 (hold buffers by cause)
   * - D3
     - Setup fell from +85.1 ps (release 1.0) to +69.5 ps (the base) with
       the same function, and no record said why.
     - medium
     - The spare clusters cost the multiplier paths 16 to 21 ps at
       placement (flow document, section Spare cells), and setup repair
       acted only on negative slack, so the final slack was left to chance.
       Setup is now repaired to a margin after the tree and at global
       route (section Clock tree): 70 ps in release 1.2, and 53 ps, derived
       from release 1.2's flow-to-sign-off difference, in release 1.3.
     - runs 018 and 019, setup at SS; runs/018 names the worst paths of
       release 1.0 and of both bases
   * - G1
     - A clock gate in front of each SRAM adds its enable to the timing: the
       chip enable must now also meet the gate's clock gating check, against
       a clock that reaches the gate a leaf earlier than the registers.
     - medium
     - The enable is the chip enable itself, from the same logic as before.
       The finish stage lists each gate's clock gating check at SS and FF
       (``reports/9_sram_gates.txt``), and sign-off times the gates in both
       modes.
     - run 026 (setup at SS, the gates' report: worst enable +108.3 ps)
   * - G2
     - A gate between the tree and the SRAM clocks the SRAM one gate later
       than the registers, which costs the read paths setup and the SRAM
       inputs hold, and the tree builder would put the gates on a branch of
       their own.
     - medium
     - Each gate takes the place of the leaf buffer that release 1.2 gave
       each SRAM, on the parent net of the nearest leaf, sized like that
       buffer and placed straight above the SRAM's clock pin (flow document,
       section Clock tree), at the kit's strongest gate so that the lower
       line-buffer banks' far pins keep their slew. The own clock tree check
       holds insertion to 350 ps and skew to the 65 ps aim at every flop
       and SRAM pin.
     - run 024 (the slew at the far pins), run 026 (own clock tree check,
       288.2 and 61.4 ps)
   * - G3
     - The SRAM inputs' hold depends on the SRAM clock's arrival, which the
       gate moves.
     - medium
     - The SRAM inputs keep their own hold margin of 13 ps; ``make
       check_sram_hold`` holds every SRAM input to 6 ps at sign-off's FF
       corner.
     - run 026 (hold at FF, ``check_sram_hold``: worst SRAM input +12.4 ps)
   * - G4
     - With the test enable on ``scan_en``, as for the register gates, the
       SRAMs would be clocked in every shift cycle with random chip enables,
       for nothing: they hold no scan state.
     - low
     - The SRAM gates' test enable is tied low, so in shift they follow the
       chip enable as in every other mode (specification, section SRAM clock
       gates). The own clock tree check finds each gate's test enable on a
       low tie and its enable on the logic of ``ce_in``.
     - run 026 (own clock tree check), ``tests/checks/clock_tree_faults.sh``
   * - G5
     - A gate held open wastes power and changes no result, so neither the
       testbench nor sign-off's mutants can see it.
     - medium
     - The latency bench's SRAM gate check counts each macro's clock edges
       against its chip enable in every cycle, reset included, and fails a
       hand mutant with all twenty gates open, which the testbench passes.
     - ``make latency`` (runs ``mutant_sram_gate``, ``wrong_sram_gate``)
   * - H1
     - BUSY clears at a layer's last beat, but the sequencer went on draining
       the pixels past W of the last strip for up to 8 T cycles. A START in
       that time skipped the shape and timing steps and claimed slots still
       held, so the next layer read stale rows or never ended.
     - high
     - The closing group slot ends with the burst of the last pixel inside W,
       before that pixel's beats, so every unit is idle when BUSY clears. A
       start frees the accumulator slots, and the project lane stops after
       the last pixel inside W.
     - bench run ``shapes`` (layers started 10 to 160 cycles after DONE, of
       the same and of other shapes)
   * - H2
     - With one strip a row and one group, the fill for output row r + 1
       waited for input row r + 2, whose slot was released only when the lane
       started the last pixel of output row r - 1, which is drained in the
       held slot. Layers of five or more such rows never ended.
     - high
     - Input row q is released after its last window fill and its last
       residual read, reported by the sequencer and the residual reader
       (specification, section Line buffer rows).
     - bench run ``shapes`` (one-strip layers of five and six rows, with and
       without residual)
   * - H3
     - The rclk side cancelled every access pending when it first saw the
       core's reset flag, so a write raised after a short core reset had
       ended, or during a long one, was acknowledged and lost.
     - high
     - Only an access raised before the reset took effect is cancelled and
       answered with zero. One raised later is dropped for the flag exchange
       and begun again, and the core performs it after the reset
       (specification, section Clocks, resets and modes).
     - bench run ``core_reset`` (writes raised after core resets of one to
       three edges, and 3 to 50 cycles into a long one, each read back)
   * - H4
     - A core reset during the flag exchange of the reset before raises the
       flag only when that exchange ends, so the rclk side took a write
       raised after the second reset had taken effect for an older one, and
       acknowledged and lost it.
     - high
     - A flag raised again at the end of an exchange carries a repeat mark,
       and the rclk side then begins any pending access again, since the core
       has performed none since the flag before (specification, section
       Clocks, resets and modes).
     - bench run ``core_reset`` (second resets 5 to 45 cycles after the
       first, writes raised at the first and second rclk edge after the
       second reset takes effect, each read back)
