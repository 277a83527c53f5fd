Fused-MBConv engine: specification
==================================

The engine computes one stride-1 Fused-MBConv layer on INT8 data. A 3x3
expand convolution takes up to 32 input channels to up to 128 expanded
channels, a per-channel requantize and a clamped ReLU or hard-swish bring each
expanded value back to INT8, a 1x1 project convolution takes the expanded
channels to up to 32 output channels, a second requantize follows, and a
saturating residual adder can add the input pixel. Rows are up to 128 pixels
wide. The block is `fmbconv`, one flat ASAP7 block closed at 1.1 GHz at SS,
0.63 V, 100 C. What the ports and registers show is specified in the interface
specification (doc/interface.rst); this document covers the function, the
schedule, the memories, the clocks and resets, and the floorplan.

The bias, scale, round and saturate steps follow the output data path of the
NVDLA design ("NVDLA architecture and convolution pipeline", section on the
single data point processor), and the banked line buffer follows its
convolution buffer (same document, section on the convolution buffer). The
numbers below are our own.

Sizes
-----

Two parameters set the size.

=================== ===== ===========================================
Parameter           Value Meaning
=================== ===== ===========================================
``EXPAND_COLUMNS``  4     expanded channels computed at once (C)
``STRIP_PIXELS``    8     neighbouring output pixels of a strip (S)
=================== ===== ===========================================

The RTL elaborates for C = 4 and C = 5. C = 3 is excluded because 128
channels then need 43 groups and 688 cycles a pixel. The built configuration is
C = 4; the trial synthesis record in runs/ gives the cell counts that decided
it. The expand array has 9 x 2 x C multipliers (72) and the project array 2C
(8).

Layer shape
-----------

A layer is set by five registers. A shape outside these ranges is refused at
start (``STATUS.CONFIG_ERROR``).

=========== =========================== ==================================
Symbol      Legal values                Note
=========== =========================== ==================================
W           1 to 128                    row width in pixels
H           1 to 65535                  rows
Cin         8, 16, 24, 32               input channels
Cexp        1 to 128                    expanded channels
Cout        8, 16, 24, 32               output channels
residual    0 or 1                      needs Cout = Cin
=========== =========================== ==================================

Function
--------

This section is the reference for the model in model/ and for the testbench.
Every value is an exact integer; ``>>`` is an arithmetic shift and ``sat8``
clamps to -128..127.

Expand. For output pixel (y, x) and expanded channel e::

    acc(y, x, e) = sum over ky, kx in 0..2 and ci < Cin of
                   in(y + ky - 1, x + kx - 1, ci) * we(3 ky + kx, e, ci)

where ``in`` is zero outside the image (same padding). The sum fits 24 bits
signed (at most 9 x 32 x 128 x 128 = 4,718,592 in magnitude).

Requantize. Each channel has a bias (24 bits signed), a multiplier (16 bits
unsigned) and a shift (6 bits unsigned)::

    s = acc + bias
    m = s * mult
    r = m                           if shift = 0
        (m + 2^(shift - 1)) >> shift  otherwise
    q = sat8(r)

Rounding is therefore half up, toward positive infinity.

Activation, expand side only, chosen per channel:

======= ================ ==================================================
Code    Activation       Result z
======= ================ ==================================================
0, 3    none             q
1       clamped ReLU     min(max(q, 0), act_max)
2       hard-swish       t = min(max(q + (act_max >> 1), 0), act_max);
                         z = sat8((q * t * act_mul + 2048) >> 12)
======= ================ ==================================================

``act_max`` is unsigned 8 bits and stands for the level of 6.0 in hard-swish.
``act_mul`` is unsigned 8 bits and is normally round(4096 / act_max), which
fits 8 bits for act_max of 17 and more. The expanded value is a(y, x, e) = z.

Project and output::

    p(y, x, o)  = sum over e < Cexp of a(y, x, e) * wp(e, o)
    v(y, x, o)  = requantize of p with the project parameters of o
    out(y, x, o) = sat8(v + in(y, x, o))   with residual
                   v                        without

p fits 23 bits signed. The project requantize has no activation.

Memories
--------

All twenty memories are single-port ASAP7 fakeram macros behind the wrappers
``fmb_sram_*``. They are written only through the weight-load port (or the
feature input for the line buffer) and only read while a layer runs, because
``wload_ready`` is low from start to done.

================== ================= ===== ===============================================
Memory             Macro             Count Contents
================== ================= ===== ===============================================
line buffer        fakeram_256x64    8     4 row slots of 128 pixels x 32 channels
tap weights        fakeram_256x128   9     bank t holds tap t = 3 ky + kx
project weights    fakeram_256x128   1     128 x 32 project weights
expand parameters  fakeram7_128x64   1     one 64-bit entry per expanded channel
project parameters fakeram_32x46     1     one 46-bit entry per output channel
================== ================= ===== ===============================================

Line buffer. Input row y is kept in row slot y mod 4. Pixel x, channel octet
q (channels 8q to 8q + 7) is word ``{x[6:1], q[1:0]}`` of bank
``{slot[1:0], x[0]}``. Byte b of the word is channel 8q + b.

Tap weights. Word ``2e + h`` of bank t holds, in byte b, the weight from input
channel 16h + b to expanded channel e at tap t. One word therefore serves one
expanded channel and 16 input channels, whatever C is, so a pass never needs a
word that another C would pack differently.

Project weights. Word ``2e + h`` holds, in byte b, the weight from expanded
channel e to output channel 16h + b.

Expand parameters, entry e:

======= ======== ===========================
Bits    Field    Type
======= ======== ===========================
23:0    bias     signed
39:24   mult     unsigned
45:40   shift    unsigned
47:46   act      activation code
55:48   act_max  unsigned
63:56   act_mul  unsigned
======= ======== ===========================

Project parameters, entry o: bias in 23:0, mult in 39:24, shift in 45:40, as
above.

The weight-load word address map is in the interface specification. Unused
bytes (channels beyond Cin, Cexp or Cout) are never used in a result.

Schedule
--------

The datapath is weight-stationary and the whole schedule is fixed by the
configuration. A strip is S = 8 neighbouring output pixels of one row; the
last strip of a row may run past W, and those pixels are computed from zero
input and never sent. The loop order is row, strip, group, pass slot, pixel.

* A group produces C expanded channels (e = gC to gC + C - 1) for the whole
  strip. A row has G = ceil(Cexp / C) groups per strip. Columns with
  e >= Cexp give zero to the project array.
* A group slot lasts T pass slots, and a pass slot lasts S = 8 cycles. Pass
  slot k < Cin / 2 carries the pass of input channel pair k: one cycle for each
  pixel of the strip, all nine taps, both channels, all C columns. The other
  pass slots are expand-idle.
* The pixel time is

  ::

      T = max(Cin / 2, Cout / 2, C, ceil(Cout / G))

  The first two terms are the expand and project work of a group, the third
  lets the expand requantize lane drain a group (8 C values), and the fourth
  lets the project requantize lane drain a strip (8 Cout values) at one value a
  cycle. A pixel costs G x T cycles, plus the hold slots of the table below
  where T is under 16 and G is 2 or more: 32 x 16 = 512 for a 32-128-32
  layer at C = 4, and 26 x 16 = 416 at C = 5.

Examples at C = 4:

=============== ==== ==== ================ ==========================
Layer           G    T    cycles a pixel   note
=============== ==== ==== ================ ==========================
32-128-32       32   16   512              the sign-off workload
32-4-32         1    32   32               T set by the project lane
8-8-8           2    4    11               T set by C, 3 hold slots a strip
8-128-32        32   16   512              12 of 16 slots expand-idle
=============== ==== ==== ================ ==========================

Group slots follow each other without a gap through strips and rows, and are
numbered n over the whole layer. The expand array accumulates group n during
group slot n; the project array consumes group n during group slot n + 1, in
lockstep, without back-pressure between the arrays. One more group slot after
the last closes the layer. It drains only the pixels inside W and ends with
the burst of the last of them, so the sequencer is idle before the layer's last
beat leaves, and a START taken after BUSY clears always finds it idle. Before
group slot 0 an initial pass slot fills the
first window run and prefetches the weights of pass 0; it waits until input row
min(1, H - 1) is complete and every accepted weight word has been written.

The cycle numbers in this document are the cycles in which the sequencer
issues a command. Each unit acts at a fixed offset after that (the drain read,
for example, is the fifth edge after its command), so the offsets cancel in
every latency and rate.

Expand-idle slots and hold slots are different things. In an expand-idle slot
only the expand array rests; the partial-sum drain, the project array, both
requantize lanes and the residual reads go on, because the project of the
previous group needs every slot of the group time. A hold slot is an empty pass
slot inserted by the sequencer: no unit starts new work in it, and work already
started finishes, because every command travels beside its data through
fixed-latency pipelines. A hold only delays the schedule, so it never lets one
piece of work overtake another.

The sequencer inserts a hold slot at a pass boundary when

* the next window fill needs an input row that is not yet complete, or
* a drain burst in the coming pass slot would start the first group of a pixel
  whose accumulator slot has not yet been copied out by the project lane.

A hold is taken only at a pass boundary where no drain burst is open. At
C = 4, T is always a multiple of 4, so every pass boundary qualifies. At C = 5
the sequencer checks, at a boundary where a hold can be taken, every burst up
to the next such boundary, and holds if any of them would find its slot
occupied.

With the input offered at full rate and the output always ready, a layer
runs at exactly G x T cycles a pixel where T is 16 or more or G is 1. Smaller
layers with G of 2 or more take hold slots in every strip after the first,
because the project lane needs Cout cycles a pixel while the drain finishes
one every T cycles, so the next strip's first group finds its accumulator
slots still occupied. The hold slots a strip are the same for every G of 2
or more:

==== ============== ==== ==== ========== ======================================
C    Cin            Cout T    hold slots example, cycles a strip
==== ============== ==== ==== ========== ======================================
4    8              8    4    3          8-8-8: 88 for 64
4    8, residual    8    4    5          8-8-8 with the residual: 104 for 64
4    8, 16          16   8    1          16-16-16: 264 for 256
4    8, 16, 24      24   12   1          24-128-24: 3,080 for 3,072
5    8              8    5    5          8-8-8: 120 for 80
5    8, residual    8    5    7          8-8-8 with the residual: 136 for 80
5    8, 16          16   8    1          16-8-16: 136 for 128
5    24             16   12   3          24-8-16: 216 for 192
5    8, 16, 24      24   12   10         24-6-24: 272 for 192
==== ============== ==== ==== ========== ======================================

The residual changes only the 8-8-8 rows. The first strip of a row that
follows a row ending past W can take fewer hold slots, down to none, the more
of that row's last strip lies past W. Every other combination of Cin and Cout
runs at G x T, and so does the 32-128-32 workload.

Expand side
-----------

Window. The window stands beside the expand array and holds one channel octet
of 3 rows x 10 columns (pixels 8s - 1 to 8s + 8), double buffered. A run of
four passes uses one octet. The fill of the next run starts at the pass
boundary where the current run's first pass starts and reads the six banks of
the three rows in parallel, five words each, through one station. It has at
least four pass slots (32 cycles) to finish. No fill after the one that starts
output row r + 1 reads input row r - 1, so the sequencer reports that row for
release when it issues this fill (section Line buffer rows). Positions outside
the image are filled with zero and not read. For pass k, pixel i, the window gives the 18
bytes of rows 0..2, columns i..i + 2, channels 2k and 2k + 1 of the octet.

Tap weights. Each pass needs, per tap, two bytes for each of the C columns.
During pass slot k the sequencer prefetches for the next pass k' (k + 1,
or pass 0 of the next group in a group's last slot). In cycles 0 to C - 1 it
reads word ``2e + (k' >> 3)`` for column c = cycle (e = gC + c) of all nine
tap banks at once. A station beside each bank selects bytes ``(2k' mod 16)``
and the next one from the word, so each
tap bus carries 16 bits, and a second station near the array drives the shadow
registers. The weight latency is 3 (see below). At the pass boundary the
active weight registers take the shadow values, aligned with the first pixel
of the pass in the pipeline.

Expand array. Each column multiplies 18 bytes of window by its 18 active
weights, sums them and adds the sum into its partial sum for pixel i. The
partial sums are two banks of 8 pixels x C columns x 24 bits (ping-pong): group
n accumulates into bank n mod 2 and the first pass of a group overwrites.

Drain. During group slot n + 1 the bank of group n is read one value a cycle:
pixel i, column c in cycle iT + c of the slot. C values of one pixel form a
burst. The expand requantize lane reads the parameter entry e for each value,
requantizes and applies the activation, and the result goes to project row c.

Project side
------------

The project array has C rows of two multipliers. Row c takes a(y, x, gC + c)
into its operand register exactly 7 edges after the drain read (the hand-off
latency), holds it for T cycles, and in the Cout / 2 cycles after the load
multiplies it by the weights of output pair j = 0, 1, ... A registered sum
chain runs down the rows: row c adds its two products to the pair sum that row
c - 1 formed one cycle before, so the value of row c meets its pair one cycle
after row c - 1. The last row's pair sums go into the accumulator slot of the
pixel.

Row weights. Each row keeps two banks of the 32 project weights of one
expanded channel. The weights for group g are read (two words per row) in
cycles 8T - 16 to 8T - 17 + 2C of the group's own expand slot n and written
into bank n mod 2 of the rows, after the previous user of that bank has
finished. The bank follows the slot number n and not the group number g,
because with an odd G the last group of one strip and the first of the next
would otherwise share a bank.

Accumulator slots. There are S + 1 = 9 slots of 32 output channels x 23 bits.
Strip pixels are numbered in order over the whole layer, and pixel p uses slot
p mod 9. The first group of a strip overwrites its slot and later groups add.
After the last group the pixel is finished and waits in its slot. A start
frees all nine slots, because the pixels past W of a layer's last strip are
never finished.

Project requantize lane. The lane takes finished pixels in order. To start a
pixel it needs a whole pixel's room in the output queue (Cout / 8 beats) and
its residual words. It then copies the slot into its own buffer, one pair of
channels a cycle, and produces one channel a cycle: parameter read,
requantize, residual add, then eight channels form a beat of the output queue.
Pixels past W are skipped, and the lane stops after the layer's last pixel
inside W.

The slot counts as free from the copy of its first pair. This is safe
because the next pixel of that slot writes its first pair at least 17 cycles
after the sequencer sees the slot free, and the copy stays ahead of the
writes. Freeing the slot only at the end of the copy costs one hold a strip
and 513 cycles a pixel.

Residual. The residual reads of a pixel (Cout / 8 words of input row y) are
made ahead of the lane, into a buffer of two pixels. A residual read waits
until its input row is complete. Window fills have priority at a bank and a
residual read waits for a free cycle.

Output queue. Eight beats. ``act_out_valid`` shows the head; a beat leaves on
``act_out_valid`` and ``act_out_ready``. The lane never starts a pixel that
the queue cannot take, so the queue cannot overflow and the arrays never wait
for the output port except through a hold.

Fixed latencies
---------------

Both latencies are counted in core clock edges and are constants of the
design.

=========== ============================================ ============================================== ===== =====
Latency     Edge 0                                       Last edge                                      Value Limit
=========== ============================================ ============================================== ===== =====
weight      a tap bank samples the read address          the word's bytes are loaded into the shadow    3     5
hand-off    a sum is read out of the partial-sum buffer  its INT8 result loads the project operand      7     8
=========== ============================================ ============================================== ===== =====

The weight path is: bank (edge 0), byte-select station beside the bank (edge 1),
station near the array (edge 2), shadow register (edge 3). The hand-off path is:
partial-sum read (edge 0), bias (1), two multiply stages (2, 3), round and
saturate (4), two activation stages (5, 6), project operand register (7).

These latencies cannot be seen at the ports. The latency bench binds probes to
the following signals, which the RTL keeps under these names:

================== ================================== ==============================================
Module             Signal                             Meaning, in the cycle before the edge
================== ================================== ==============================================
fmb_tap_weights    ``bank_read[8:0]``                 bank t samples a read address
fmb_tap_weights    ``read_column``                    column of that read
fmb_tap_weights    ``shadow_load[t][c]``              shadow register of tap t, column c loads
fmb_expand_array   ``drain_read``, ``drain_column``   a partial sum of column c is read out
fmb_project_array  ``operand_load[c]``                the operand register of row c loads
================== ================================== ==============================================

Line buffer rows
----------------

Input row y is written into row slot y mod 4 once row y - 4 has been released.
Output row r needs input rows r - 1, r and r + 1 (rows outside the image are
zero) for its windows and row r for its residual. Output row r starts when
input row min(r + 1, H - 1) is complete.

Input row q is released once its last window read and its last residual read
have been made. The last window read of row q is made for output row q + 1,
and the sequencer reports row q when it issues the window fill that starts
output row q + 2. With the residual on, the residual reader reports row q
after it has read the last words of output row q. Both reports come in row
order, and the feature input releases each row one edge after the later of
its two reports, so an eight-pixel row whose residual reads lag far behind
its window reads is still safe. The last two rows of a layer are never
released, because no later row needs their slots, and a start frees all four
slots.

The release does not wait for the project lane. With one strip a row and one
group, a group slot is a whole output row, and the fill that starts output row
r + 1 needs input row r + 2, which takes the slot of row r - 2. A release made
only when the lane starts the last pixel of output row r - 1 would wait for
the drain of the very slot that the sequencer holds, and the layer would stop.

A slot that is being written is never read, so feature writes never meet window
or residual reads at a bank.

Clocks, resets and modes
------------------------

======= ======== =========== ============================== ===================
Clock   Port     Period      Domain                         Setup / hold uncert.
======= ======== =========== ============================== ===================
clk     clk      0.909 ns    everything but the port front   30 / 10 ps
rclk    rclk     5.0 ns      register port front end         150 / 10 ps
======= ======== =========== ============================== ===================

The clocks are asynchronous. Modes are ``func`` and ``shift``; in ``shift``
both clocks run at 10 ns with ``scan_en`` = 1. There are 16 scan chains, 15
on clk and one on rclk, stitched by location after the first global placement.

Resets. ``rst_n`` (core) and ``rrst_n`` (register port) are active low and
asynchronous at the pins. Each is synchronized in its own domain by
``fmb_reset_sync``, and every flop with a reset resets synchronously, so every
flop can be a scan flop. Control flops reset; datapath storage (window,
weights, partial sums, accumulator slots, stations) has no reset, because it
is always written before it is read. Every clock gate is open while its domain
is in reset, so that flops behind it see the reset.

While the core is in reset, ``feat_in_ready``, ``wload_ready``,
``act_out_valid`` and ``irq_done`` are low and ``reg_ack`` is withheld. A core
reset clears every core register and ends a running layer.

Register crossing. The register port runs on rclk and the register file on
clk. A request crosses by a four-phase level handshake: the rclk side raises a
request level with address, write flag and data held stable, the core answers
with an acknowledge level and held read data, and both levels return to zero.
Each level passes a two-flop synchronizer (``fmb_sync``); the held buses are
sampled only while the synchronized level says they are stable.

Each domain's reset state also crosses to the other, as a flag that stays set
until the other side has answered it:

* The core raises its reset flag while in reset and keeps it set after reset
  until the rclk side returns a synchronized answer and has dropped its
  request. Until then the core ignores requests. A core reset of any length,
  even shorter than an rclk period, is therefore seen by the rclk side, and an
  old request cannot run again after it. The core then lowers the flag and
  still ignores requests until it sees the answer fall. A reset in that time
  raises the flag again at its end, with a repeat mark that crosses through a
  synchronizer of its own and tells the rclk side that no access has been
  performed since the flag before.
* The rclk side does the same with its own reset flag, and the core ignores
  requests while that flag is set.

Fate of a pending access:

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
* Register-port reset. A pending access is dropped without ``reg_ack``. It has
  been performed exactly once or not at all, depending on whether the core had
  seen it. A register-port reset alone leaves the core registers and a running
  layer untouched. Where it overlaps a core reset, the rclk side answers the
  core's flag at the first rclk edge after its own reset has ended, and an
  access raised after both resets have ended is performed.

Test. ``scan_en`` is the test enable of every clock gate and selects the scan
path. The RTL declares ``scan_in`` and ``scan_out``, with ``scan_out`` tied
low until stitching.

Floorplan and clocking
----------------------

The macros stand in one row along the south edge: the line buffer as four
columns of two banks in the west, then the nine tap banks in tap order, then
the project bank. Pin edges face in pairs across shared channels, and one
channel lies at the middle of the die, where ``clk`` and ``rst_n`` enter and
the clock trunk rises. The logic band above holds, from west to east, the
feature input over the line buffer, the window and expand array over the
middle of the tap banks, the requantize lanes with the parameter memories, the
project array, the residual adder and the output queue at the east edge. The
register port and the sequencer lie along the north edge. The derivation of
the outline, the channels, the power grid and the clock tree is in the flow
document (doc/flow.rst).

Because each tap station selects two bytes beside its bank, the tap buses are
9 x 16 bits wide and not 9 x 128: the station does the byte selection the
array would otherwise need, and the channels above the banks carry an eighth
of the wires.

RTL freeze
----------

The RTL is frozen at commit 48ff09c. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and is recorded in runs/.

Synthesis of the frozen RTL at the slow corner gives 62,616 instances: the
20 SRAMs and 62,596 standard cells, of which 22,162 are registers, with
10,842.8 um2 of standard cells. Sign-off counts the standard cells alone. The twenty macros
take 20,092.0 um2. At 52% utilization the core must hold

::

    (10,842.8 + 20,092.0) / 0.52 = 59,490 um2

With the die at 2.2:1 and the core 2.16 um inside it on every side, the die
height h solves (2.2 h - 4.32)(h - 4.32) = 59,490, so h is about 167.6 um.
Rounding the core to whole rows (0.27 um) and sites (0.054 um) gives

============ ========================= ==========
Outline      Size                      Area
============ ========================= ==========
core         364.554 x 163.350 um      59,550 um2
die          368.874 x 167.670 um      61,849 um2
============ ========================= ==========

and a starting utilization of 51.95%.

Power
-----

Release 1.2 takes 140.6 mW at TT on the sign-off workload (the 32-128-32
layer on a 16 x 4 tile), and the SRAMs take 110.7 mW of it. Of those, 48.0 mW
are the fixed per-macro estimates that sign-off adds to every SRAM whatever
it does, and 59.1 mW is the clock pin: each fakeram view charges 1.345 pJ on
every clock edge, whether ``ce_in`` is high or not, which is 2.96 mW a macro
at 1.1 GHz. The address, control and data pins hardly count. The table
splits each macro's sign-off power by pin class, with its access rate (the
share of cycles with its chip enable) in the same run.

.. include:: power/sram_pins_1.2.rst

The schedule leaves most macros idle in most cycles. For the 32-128-32
layer at C = 4 (T = 16, a group slot of 128 cycles) the rates while a layer
runs are:

================== ================================================ ========= ==========
Memory             Reads and writes                                 Scheduled Workload
================== ================================================ ========= ==========
tap weights        C of the 8 cycles of every pass slot             50%       45.4%
line buffer        window fill, five words a bank for six of the    12.5%     6.5 to 9.6%
                   eight banks in each run of four passes, and the
                   residual and input words
project weights    2C cycles of each group slot of 8T cycles        6.3%      6.3%
expand parameters  one read for each drained value, 8C a group slot 25%       22.7%
project parameters one read for each output value, 8 Cout a strip   6.3%      5.7%
================== ================================================ ========= ==========

The workload column is the measured rate over the whole run, which also
holds the weight load and the last drain, and whose 16-pixel rows and four
rows leave many window positions outside the image, so that the line buffer
reads less than in the middle of a large layer.

Clocking each macro only in the cycles with its chip enable therefore saves
the clock pin's power in the idle cycles: 41.8 mW at the scheduled rates and
44.1 mW at the workload's, less the power of the twenty clock gates. The
estimates stay as they are, because sign-off adds them as fixed figures. We
expect the workload power near 97 mW, 31% under release 1.2.

Release 1.3 measured 94.8 mW on the same workload at sign-off (run 026).
The clock pins took 15.0 mW, so the gates saved the 44.1 mW that the rates
foretold, the gates themselves took 0.26 mW, and the standard cells' lighter
repair took 1.6 mW off the rest. The table of release 1.3:

.. include:: power/sram_pins_1.3.rst

Release 1.4 measured 94.3 mW on the same workload (run 028), with the SRAMs
at 66.6 mW and their clock pins at 15.0 mW as before
(``doc/power/sram_pins_1.4.rst``).
Release 1.5 measured 95.6 mW (run 031), with the SRAMs at 66.5 mW and their
clock pins at 15.0 mW (``doc/power/sram_pins_1.5.rst``).

Holding a macro's address and data while it is idle does not pay here. The
nets into the address, control and write-data pins of all twenty macros
switch 0.2 mW, and sign-off counts no internal power on the bus pins (by the
Liberty energies they would add 1.06 mW). A hold needs a register or a
latch on each of those bits, whose clock costs more than that.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through an integrated clock gate (the
ASAP7 ICG, as in ``fmb_clock_gate``) enabled by the macro's chip enable, which
also drives ``ce_in`` as before. The gate opens for exactly the cycles whose
rising edge sees the chip enable high, so the macro sees the same enabled
edges as before and nothing else changes for it: a read still shows its word
until the next enabled edge.

* Scan shift. The test enable of these gates is tied low, so in shift the
  gate still follows the chip enable. The macros hold no scan state, and
  their contents after a scan test are undefined, as before.
* Reset. The core reset leaves the gates alone. The chip enables fall with
  the reset's first edge, so the macros see no clock while the core is held in
  reset, and their contents are kept. Only the first edge of a reset taken
  in the middle of a layer can still carry a read that was already
  scheduled.

Release 1.1
-----------

Release 1.1 changes the register block, and the top only to bring the output
handshake to it. Each item answers a problem that host software met with
release 1.0. The interface specification gives the exact rules (sections
Registers and Writes that meet the end of a layer or a stall).

==== ========================================================= =========================================================
Item Change                                                    Reason
==== ========================================================= =========================================================
1    ``irq_done`` is IRQ_ENABLE and (DONE or CONFIG_ERROR),    A refused START sets CONFIG_ERROR and never DONE, so a
     from a register, one edge after either bit sets. A clear  host that enabled the interrupt and started a refused
     of CONFIG_ERROR drops it as a clear of DONE does.         shape waited forever.
2    STATUS bit 3, OUTPUT_STALLED, write 1 to clear. It sets   The host could not tell whether a layer was held up by
     one edge after a stall and wins over a clear at that      the activation buffer. A layer that the buffer held up
     edge. A START clears neither it nor CONFIG_ERROR, and a   only took longer.
     core reset clears both.
3    CAPABILITY bits 23:16 read 2 (were 1).                    Software reads the version to know whether item 1 and
                                                               bit 3 are there.
==== ========================================================= =========================================================

A stall is taken into a register before it sets OUTPUT_STALLED because
``act_out_ready`` arrives late in the cycle (interface specification, section
Timing at the ports). The version comes from a module of its own,
``fmb_revision``, which synthesis keeps apart, so that each bit of it is a
tie cell and a later revision needs a change of metal only.

The base of releases 1.1 and 1.2 kept the function of release 1.0 with
version 1. It was made from frozen copies of the register block and the top,
which had no stall input, and shared every other unit. Its testbench runs
carried ``+release=base``, under which the testbench holds the block to the
rules of release 1.0. Releases 1.3 and 1.4 are built in one step, without a
base (flow document, section Metal-only change).
