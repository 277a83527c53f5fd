Run 002: first clock trees
==========================

The clock tree stage was built on the placed design of the flow (62,616
cells, setup +58.6 ps at SS with ideal clocks) in four builds. Each build ran
the tree, read the constraints again on the built tree, and repaired setup
and hold with the SS and FF corners loaded. Figures are the stage's own, on
placement estimates.

Scan enable. The first build found 37,921 hold misses at FF and stopped hold
repair at its buffer limit (14,312 buffers). The worst were the SE pins, at
-206 ps::

    u_expand_array.gen_bank[0].gen_column[1].partial[1][14]$_DFF_P_/SE  322.94  116.58 -206.36 (VIOLATED)

In the flow reading of the constraints ``scan_en`` had a plain input delay
on ``clk``, so its paths started at the ideal edge and ended at clock pins
about 300 ps into the tree. It now counts from the mean clock arrival like
every other port. After that the misses came down to 14,375 endpoints, almost
all on the scan paths (7,919 of the hold buffers drive an SI pin directly,
4,850 drive another hold buffer).

SRAM clocks. The SRAM clock pins are taken off ``clk`` before the tree. Hung
directly on the nearest ungated leaf net, up to four SRAMs shared a leaf and
the farthest was clocked at 424.7 ps. With a buffer of their own on the
parent net of that leaf, the latest SRAM came to 355.6 ps, and 351.0 ps once
the tree was evened out with the SRAMs on it. The buffers now stand in the
band straight above each clock pin.

Buffer flavour. With LVT tree buffers the registers lay between 274 and 304
ps at SS by the tree builder's own estimate (280 to 340 ps by the timer),
too near the 350 ps limit once the SRAMs were counted. SLVT buffers gave 243
to 257 ps with 14 ps of skew.

============================== =========== =========== =========== ===========
Build                          Hold misses Hold bufs   Latest SRAM Registers
============================== =========== =========== =========== ===========
LVT, SRAMs on leaf nets        37,921      14,312      424.7 ps    274-304 ps
LVT, scan_en from mean arrival 14,375      14,318      355.6 ps    274-304 ps
LVT, tree evened out           14,331      14,340      351.0 ps    274-304 ps
SLVT tree buffers              13,121      14,425      309.3 ps    243-257 ps
============================== =========== =========== =========== ===========

"Hold misses" counts endpoints under the 8 ps margin at the start of hold
repair; "Registers" is the tree builder's range at SS.

Still open: about 14,000 hold buffers, most on scan paths. Reordering each
chain after the tree, so that neighbours share a leaf, would remove most of
them; it was not tried.
