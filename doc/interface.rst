Fused-MBConv engine: interface
==============================

This is what the NPU sees of ``fmbconv``: its ports, the transfer rules on
each, the register map and the data formats. The function and the internal
schedule are in the specification (doc/specification.rst).

Ports
-----

All ports are scalars or packed vectors, active high unless the name ends in
``_n``. Every port but ``rclk``, ``rrst_n`` and the register port is timed on
``clk``.

========== ================= ===== ===== ===================================================
Edge       Port              Dir   Width Function
========== ================= ===== ===== ===================================================
south      clk               in    1     core clock, 1.1 GHz
south      rst_n             in    1     core reset, asynchronous, active low
west       feat_in_valid     in    1     feature beat offered
west       feat_in_ready     out   1     feature beat accepted when both are high
west       feat_in_data      in    64    eight channels of one pixel
west       wload_valid       in    1     weight word offered
west       wload_ready       out   1     weight word accepted when both are high
west       wload_addr        in    12    word address
west       wload_data        in    128   word
east       act_out_valid     out   1     output beat offered
east       act_out_ready     in    1     output beat taken when both are high
east       act_out_data      out   64    eight channels of one pixel
north      rclk              in    1     register port clock, 200 MHz, asynchronous to clk
north      rrst_n            in    1     register port reset, asynchronous, active low
north      reg_req           in    1     request level
north      reg_we            in    1     1 for a write
north      reg_addr          in    8     byte address
north      reg_wdata         in    32    write data
north      reg_ack           out   1     acknowledge level
north      reg_rdata         out   32    read data, valid while reg_ack is high
north      irq_done          out   1     interrupt on a layer's end or a refused start, level
north      scan_en           in    1     scan shift enable and clock-gate test enable
north      scan_in           in    16    scan chain inputs
north      scan_out          out   16    scan chain outputs
========== ================= ===== ===== ===================================================

The two clocks are asynchronous. Each may run at any frequency up to its rated
one, at any ratio to the other.

Streams
-------

The three streams (feature input, weight load, output) use valid and ready on
the rising edge of ``clk``. A transfer happens in a cycle where both are high.
Once valid is high, the sender keeps it and the data stable until the
transfer. Ready may rise and fall at any time. While the core is in reset
every ready and ``act_out_valid`` are low.

Feature input. A beat holds channels 8q to 8q + 7 of one pixel, channel
8q + b in bits 8b + 7 to 8b, as signed INT8. A layer takes exactly H x W x
Cin / 8 beats in order of row, pixel, octet. Beats offered before a start
wait.

``feat_in_ready`` comes from a register. It is high while a layer runs, not
all of its beats have arrived and the row of the next beat has a row slot, and
low otherwise. There are four row slots. A row takes one with its first beat
and keeps it until it is released, once no window fill or residual read needs
it any more (specification, section Line buffer rows). The release cannot be
seen at the ports, but input row q is always released before the first beat
of the last pixel of output row q + 1 is offered on ``act_out_valid``. In each cycle, with y the row of
the next beat, the testbench holds ``feat_in_ready`` to this table:

==================================================================== =============
Cycle                                                                feat_in_ready
==================================================================== =============
no layer runs, or all of the layer's beats have arrived              low
from the rise of ``reg_req`` for the START write to the rise of      free
``reg_ack``, or to the end of a register-port reset that drops that
access
the next beat continues row y, or y < 4                              high
the next beat begins row y >= 4, and the first beat of the last      high
pixel of output row y - 3 has been offered, in the cycle in which it
is first offered or later
the next beat begins row y >= 4, and that beat has not been offered  free
==================================================================== =============

Where the table says free, the value depends on progress inside the engine
that the ports do not show.

Weight load. ``wload_addr`` is a word address:

=============== ==================== =============================================
Address         Memory               Word
=============== ==================== =============================================
0x000 to 0x8FF  tap bank addr[11:8]  word addr[7:0], all 128 bits
0x900 to 0x9FF  project weights      word addr[7:0], all 128 bits
0xA00 to 0xA7F  expand parameters    entry addr[6:0], bits 63:0
0xA80 to 0xA9F  project parameters   entry addr[4:0], bits 45:0
0xAA0 to 0xFFF  none                 accepted and ignored
=============== ==================== =============================================

The layouts of the words are in the specification, section Memories.
``wload_ready`` is high whenever the core is out of reset and no layer runs.
It falls at the edge after BUSY sets and rises at the edge after BUSY clears,
so a weight load can never meet a read of the same single-port memory, and
the next layer's weights wait until the current layer has finished. A layer
starts only after every accepted word has been written. Two writes to one word take effect in order.

Output. A beat holds channels 8q to 8q + 7 of one output pixel, as the
feature input does. A layer sends exactly H x W x Cout / 8 beats in order of
row, pixel, octet.

Register port
-------------

The register port is a four-phase handshake on ``rclk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until it sees ``reg_ack``. The block raises ``reg_ack`` once the access is
done, with ``reg_rdata`` valid for a read (zero for a write). The host then
lowers ``reg_req``, and the block lowers ``reg_ack``, after which the next
request may start. Outside resets, at the rated clocks, ``reg_ack`` rises at
the fourth rclk edge after the one at which ``reg_req`` is raised, or at the
fifth where a synchronizer resolves late. In general the core's part of an
access takes at most five clk cycles from the rclk edge after the one at
which ``reg_req`` is raised or, if later, from the third rclk edge after
three clk cycles from the rise of the previous access's ``reg_ack`` (the
fourth rclk edge after four clk cycles where a synchronizer resolves late),
and ``reg_ack`` rises at the third rclk edge after that part ends, one later
where a synchronizer resolves late (with ``clk`` at 6 ns and ``rclk`` at 5 ns
an access takes up to 9 rclk cycles, 11 if raised within four rclk cycles of
the rise of the previous access's ``reg_ack``).
Accesses are performed one at a time in the order they are made.

Resets at the register port (the same rules as in the specification,
section Clocks, resets and modes):

* Core reset. The rclk side learns of a core reset through the core's reset
  flag and its two-flop synchronizer, and sees it at the second rclk edge
  after the reset takes effect, or at the third where the synchronizer
  resolves late. A core reset that comes while the flag of the reset before
  is being cleared, from the clk edge at which the core lowers it until the
  core sees the rclk side's answer fall, raises the flag again only when that
  clearing ends, and the rclk side sees it at the second or third rclk edge
  after that. The core performs no access in between, so an access pending
  then is performed after the reset, whenever it was raised. An access raised
  at an rclk edge before the reset takes
  effect may have been performed before it. It returns its normal data if its
  ``reg_ack`` rises by the edge at which the rclk side sees the flag.
  Otherwise it is answered after the reset, with read data zero and no effect
  (the reset clears a write that the core had performed), or, where the core
  had not yet seen it, by performing it after the reset. It is never performed
  twice. Every access raised at a later rclk edge, while the core is in reset
  or after the reset has ended, waits and is performed after the reset. Where
  the synchronizer resolves late, an access raised at the first rclk edge
  after the reset takes effect counts as raised before it.
* Register-port reset. While it is in force ``reg_ack`` is low. A pending
  access is dropped without ``reg_ack``, and a ``reg_req`` still high when the
  reset ends is ignored until it falls. The dropped access has been performed
  exactly once or not at all, depending on whether the core had seen it. A
  register-port reset alone leaves the core registers and a running layer
  untouched. Where it overlaps a core reset, the rclk side answers the
  core's flag at the first rclk edge after its own reset has ended, and an
  access raised after both resets have ended is performed.

A reset takes effect at the third rising edge of its own clock after the pin
falls, and the pin must be low across at least one rising edge to be seen.
From then until the reset ends the ports behave as stated for reset. A reset
ends at the third rising edge of its own clock after the pin rises; from then
on a request may be raised. Reset does not clear the memories. A weight word
taken at the edge at which a core reset takes effect, or at the edge before,
may be lost, and every word taken earlier is written.

Bounds that the testbench holds the block to: ``irq_done`` follows a write
of CONTROL or STATUS within 8 clk cycles, and ``wload_ready`` rises within 16
clk cycles of the end of a core reset.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. An address not listed
(including one with bits 1:0 not zero) reads zero and ignores writes. Fields
not listed read zero. Every register resets to zero on a core reset unless
stated.

======= ============ ====== ==========================================================================
Address Name         Access Fields
======= ============ ====== ==========================================================================
0x00    CAPABILITY   RO     7:0 EXPAND_COLUMNS (4), 15:8 STRIP_PIXELS (8), 23:16 version (2)
0x04    CONTROL      RW     0 START (write 1, reads 0), 1 IRQ_ENABLE
0x08    STATUS       RO/W1C 0 BUSY (RO), 1 DONE (W1C), 2 CONFIG_ERROR (W1C), 3 OUTPUT_STALLED (W1C)
0x0C    WIDTH        RW     7:0 W
0x10    HEIGHT       RW     15:0 H
0x14    CHANNELS     RW     7:0 Cin, 15:8 Cexp, 23:16 Cout
0x18    MODE         RW     0 RESIDUAL
0x1C    SCHEDULE     RO     7:0 T, 15:8 G, of the last layer started
0x20    PIXELS_OUT   RO     23:0 output pixels fully sent in the running or last layer, each counted
                            at the edge after the one at which its last beat is taken
======= ============ ====== ==========================================================================

A register access is performed at one rising edge of clk, after ``reg_req``
rises and before ``reg_ack`` rises.

Start. Writing CONTROL with bit 0 set starts a layer if none runs. Every
write of CONTROL also sets IRQ_ENABLE from bit 1, so a start with the
interrupt enabled writes 0x3. A start clears none of DONE, CONFIG_ERROR and
OUTPUT_STALLED.
The shape registers are checked first, against the legal values of the
specification (section Layer shape). The shape registers hold any value that
fits their fields, but a shape with any field out of range is refused as a
whole. This covers zero in any field, a W above 128, a Cin or Cout that is not
8, 16, 24 or 32 (for example 2, 3, 9, 33 or 255), a Cexp above 128, and
RESIDUAL with Cout unequal to Cin. A START with a legal shape and one with a
refused shape do the following:

================== ==================================== ====================================
Item               Legal shape                          Refused shape
================== ==================================== ====================================
STATUS             BUSY set                             CONFIG_ERROR set, BUSY stays clear
shape registers    copied for the layer                 keep and read back what was written
SCHEDULE           T and G of the new layer             unchanged
PIXELS_OUT         cleared                              unchanged
``feat_in_ready``  as in section Streams                low, no beat is taken
``act_out_valid``  the layer's beats                    low
``wload_ready``    low until done                       high
DONE               unchanged until the layer ends       unchanged
``irq_done``       unchanged until the layer ends       high from the edge after the write, if
                                                        IRQ_ENABLE is set
================== ==================================== ====================================

A refused shape therefore leaves the engine idle, and the host can correct
the registers and write START again. A host that waits for the interrupt
learns of the refusal at once. A START while BUSY is ignored, whatever the
shape. Writing the shape registers while BUSY is allowed and affects only the
next layer.

Done. BUSY clears and DONE sets at the rising edge of clk after the one at
which the last output beat of the layer is taken.

Interrupt. ``irq_done`` is IRQ_ENABLE and (DONE or CONFIG_ERROR), from a
register, so it rises one edge after either bit sets and follows a write of
IRQ_ENABLE by a few cycles. Writing STATUS with bit 1 set clears DONE, and
with bit 2 set clears CONFIG_ERROR. ``irq_done`` drops at the edge after the
write only if neither bit is left set. A host that clears DONE while
CONFIG_ERROR is set, for example, keeps the interrupt until it clears
CONFIG_ERROR as well.

Output stall. STATUS bit 3, OUTPUT_STALLED, tells the host that the
activation buffer held the output up. A stall is a rising edge of clk at
which ``act_out_valid`` is high and ``act_out_ready`` is low. Because
``act_out_ready`` arrives late in the cycle, the stall is first taken into a
register, and OUTPUT_STALLED sets at the following edge. Writing STATUS with
bit 3 set clears it. A START clears neither OUTPUT_STALLED nor CONFIG_ERROR,
a core reset clears both, and OUTPUT_STALLED never raises the interrupt.

A layer's last stall comes at the latest at the edge before its last beat is
taken, so OUTPUT_STALLED sets at the latest at the edge at which that beat is
taken, one edge before DONE. A host that sees DONE therefore sees every stall
of the layer in bit 3. For example, a last beat offered at edge n with
``act_out_ready`` low and taken at n + 1 sets OUTPUT_STALLED at n + 1, and
DONE sets at n + 2.

Writes that meet the end of a layer or a stall
----------------------------------------------

A write that clears DONE can meet the end of a layer. The end of the layer
wins, so the host never loses it to a clear made at the same time. With
CONFIG_ERROR clear:

=========================================== ==================== ===================================================
Edge at which the clear is performed        DONE afterwards      ``irq_done``, with DONE and IRQ_ENABLE set before
=========================================== ==================== ===================================================
before the edge at which DONE sets          set                  low from the edge after the clear until the edge
                                                                 after DONE sets
the edge at which DONE sets                 set                  stays high
after the edge at which DONE sets           clear                low from the edge after the clear
=========================================== ==================== ===================================================

A host that clears DONE while a layer may be ending cannot tell which edge
the write met, so it reads STATUS afterwards: BUSY clear says that the layer
has ended, even where DONE reads clear.

CONFIG_ERROR is set only by a START and cleared only by a STATUS write, and
accesses are performed one at a time, so a set and a clear of CONFIG_ERROR
never meet. A START can meet the end of a layer, though. It is ignored at
every edge at which BUSY is still set, and that includes the edge at which
BUSY clears. For a START over a refused shape:

=========================================== ===================================================
Edge at which the START is performed        Outcome
=========================================== ===================================================
before the edge at which BUSY clears        ignored, CONFIG_ERROR stays clear
the edge at which BUSY clears               ignored, CONFIG_ERROR stays clear
after the edge at which BUSY clears         refused, CONFIG_ERROR sets at that edge
=========================================== ===================================================

A legal shape is taken or ignored at the same edges. A legal shape taken at
any edge after the one at which BUSY clears starts as from idle, whatever the
shape of the last layer, because the last layer's closing group slot ends with
the drain of its last pixel inside W, before that pixel's beats. BUSY sets,
SCHEDULE gives the new T and G, and the first window fill waits for input row
min(1, H - 1) and for every accepted weight word. A host that writes
START while the last layer may be ending therefore reads STATUS afterwards.
BUSY set says the layer started and CONFIG_ERROR set says the shape was
refused. Neither says that the START met the end of the last layer and must
be written again.

A stall wins over a clear of OUTPUT_STALLED performed at the edge at which
the stall sets it, as the end of a layer does for DONE. With the last stall
at edge n:

=========================================== ==========================
Edge at which the clear is performed        OUTPUT_STALLED afterwards
=========================================== ==========================
n or before                                 set
n + 1, the edge at which the stall sets it  set
n + 2 or later                              clear
=========================================== ==========================

Taken together for a layer whose last beat waits at the head of the queue
until edge n + 1, a write that clears DONE, CONFIG_ERROR and OUTPUT_STALLED
at once (0xE), with all three and IRQ_ENABLE set before, gives:

======================================== ===== ============ ============== ===================================
Edge at which the clear is performed     DONE  CONFIG_ERROR OUTPUT_STALLED ``irq_done``
======================================== ===== ============ ============== ===================================
n + 1 or before                          set   clear        set            low from the edge after the clear
                                                                           until the edge after DONE sets
n + 2, the edge at which DONE sets       set   clear        clear          stays high
n + 3 or later                           clear clear        clear          low from the edge after the clear
======================================== ===== ============ ============== ===================================

Requests that meet
------------------

=============================================== ====================================================
Case                                            Outcome
=============================================== ====================================================
weight word offered while a layer runs          waits, ready is low until done
START written while BUSY                        ignored
START at the edge at which BUSY clears          ignored
START at any edge after BUSY clears             the layer starts as from idle
shape register written while BUSY                takes effect at the next start
DONE cleared at the edge at which DONE sets     DONE stays set, ``irq_done`` stays high
DONE cleared with CONFIG_ERROR set              ``irq_done`` stays high if IRQ_ENABLE is set
START with a shape out of range                 refused with CONFIG_ERROR and the interrupt if
                                                IRQ_ENABLE is set, nothing else changes
OUTPUT_STALLED cleared as a stall sets it       OUTPUT_STALLED stays set
feature beat offered before START               waits
output not taken (act_out_ready low)            the engine holds at pass boundaries, nothing is lost
core reset during a layer                       the layer ends, all core registers clear
register-port reset during a layer              the layer goes on
=============================================== ====================================================

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the port registers, with a
BUFx4_ASAP7_75t_L driver and a 5 fF load.

================== ======= ============ =============
Interface          Clock   Input delay  Output delay
================== ======= ============ =============
feat_in_*          clk     360 ps       455 ps
wload_*            clk     410 ps       455 ps
act_out_*          clk     455 ps       455 ps
reg_*              rclk    2.5 ns       2.5 ns
irq_done           clk                  360 ps
scan_* (shift)     clk     3.0 ns       3.0 ns
================== ======= ============ =============
