Bus table
=========

Every bus that crosses the block, on the routed layout of release 1.4, run 028 (runs/),
as ``make bus_table`` measured it (checks/bus_table.tcl). Lengths are from
the detailed routes. Slack is the worst setup slack at the slow corner of any
path through a bus driver, with extracted parasitics. "Longest" is the
longest bit, a driver's net together with the nets behind its repeaters; for
the weight load it is the whole fan-out tree of one bit to the twelve
memories, not a distance. Stations are the register stages of the RTL.

===================== ===== =========== ============ ====================== ========= ======== ==========
Bus                   Width Length (um) Longest (um) Layers                 Repeaters Stations Slack (ps)
===================== ===== =========== ============ ====================== ========= ======== ==========
tap weights           144   14962       169.8        M2, M3, M4, M5, M6, M7 441       2        601.9
line buffer to window 384   11320       76.2         M2, M3, M4, M5, M7     388       1        628.2
expand to project     19    407         106.9        M2, M3, M4, M5, M7     9         1        122.9
residual              64    1871        35.5         M2, M3, M4, M5         128       2        660.9
output                64    12357       189.0        M2, M3, M4, M6         276       2        124.2
weight load           140   86534       1061.1       M2, M3, M4, M5, M6, M7 2120      2        95.8
===================== ===== =========== ============ ====================== ========= ======== ==========
