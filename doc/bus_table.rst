Bus table
=========

Every bus that crosses the block, on the routed layout of release 1.2, run 019 (runs/),
as ``make bus_table`` measured it (checks/bus_table.tcl). Lengths are from
the detailed routes. Slack is the worst setup slack at the slow corner of any
path through a bus driver, with extracted parasitics. "Longest" is the
longest bit, a driver's net together with the nets behind its repeaters; for
the weight load it is the whole fan-out tree of one bit to the twelve
memories, not a distance. Stations are the register stages of the RTL.

===================== ===== =========== ============ ====================== ========= ======== ==========
Bus                   Width Length (um) Longest (um) Layers                 Repeaters Stations Slack (ps)
===================== ===== =========== ============ ====================== ========= ======== ==========
tap weights           144   8774        107.4        M2, M3, M4, M5         710       2        602.3
line buffer to window 384   11057       109.6        M2, M3, M4, M5         468       1        638.0
expand to project     19    363         91.4         M2, M3, M4, M5, M6     8         1        207.0
residual              64    2740        36.6         M2, M3, M4, M5         130       2        656.0
output                64    3171        210.2        M2, M3, M4, M6         224       2        273.6
weight load           140   84464       930.2        M2, M3, M4, M5, M6, M7 2502      2        179.8
===================== ===== =========== ============ ====================== ========= ======== ==========
