Bus table
=========

Every bus that crosses the block, on the routed layout of run 007 (runs/),
as ``make bus_table`` measured it (checks/bus_table.tcl). Lengths are from
the detailed routes. Slack is the worst setup slack at the slow corner of any
path through a bus driver, with extracted parasitics. "Longest" is the
longest bit, a driver's net together with the nets behind its repeaters; for
the weight load it is the whole fan-out tree of one bit to the twelve
memories, not a distance. Stations are the register stages of the RTL.

===================== ===== =========== ============ ====================== ========= ======== ==========
Bus                   Width Length (um) Longest (um) Layers                 Repeaters Stations Slack (ps)
===================== ===== =========== ============ ====================== ========= ======== ==========
tap weights           144   14996       178.2        M2, M3, M4, M5, M6, M7 683       2        567.6
line buffer to window 384   12069       80.1         M2, M3, M4, M5, M7     552       1        653.5
expand to project     19    427         100.0        M2, M3, M4, M5, M6, M7 13        1        118.5
residual              64    1815        139.0        M2, M3, M4             211       2        194.4
output                64    12338       188.4        M2, M3, M4, M6         406       2        140.5
weight load           140   80142       813.3        M2, M3, M4, M5, M6, M7 2147      2        177.5
===================== ===== =========== ============ ====================== ========= ======== ==========
