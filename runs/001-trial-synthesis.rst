Run 001: trial synthesis at C = 4 and C = 5
===========================================

The number of expand columns was chosen from a synthesis of the complete RTL
at both sizes the RTL supports. Synthesis used the SS LVT libraries at the
0.909 ns period, with registers kept by name and polarity, and the layout
estimate of the synthesis tool for wires. No layout was made.

========= ======== ========= ===================== ================ ================
C         Cells    Registers Area with macros, um2 Cycles a pixel   Estimated slack
========= ======== ========= ===================== ================ ================
4         63,394   22,162    30,627                512              +11 ps
5         68,502   23,817    31,547                416              +13 ps
========= ======== ========= ===================== ================ ================

Both exceed the planned 50,000 cells, and C = 4 is the nearer. The storage
that the specification needs comes to 15,936 flops at C = 4 (accumulator slots
6,624, windows 3,840, project row weights 2,048, partial sums 1,536, shadow and
active weights 1,152, lane buffer 736). The product registers of the expand
array (1,152) and the periphery (about 1,250) come on top. About 12,000 of
the cells are single inverters, because ASAP7 flops have only an inverted
output and synthesis keeps each register's polarity.

The largest units at C = 4 are the expand array (about 18,700 cells) and the
project array (about 17,600). The limiting path is the 8x8 multiply stage,
from the window operand register to the product register, at about 850 ps.

Decision: C = 4 (``EXPAND_COLUMNS`` = 4). C = 5 would add 5,100 cells for a
pixel rate the requirements do not ask for.

Before this run the accumulator slots were rings; storing them as one word a
pair, each with its own clock gate, saved about 2,700 cells in the project
array and cut the slot writes from 736 to 46 flops a cycle.
