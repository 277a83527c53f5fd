Bus table
=========

Every bus that crosses the block, on the routed layout of run 014 (runs/),
as ``make bus_table`` measured it (checks/bus_table.tcl). Lengths are from
the detailed routes. Slack is the worst setup slack at the slow corner of any
path through a bus driver, with extracted parasitics. "Longest" is the
longest bit, a driver's net together with the nets behind its repeaters; for
the weight load it is the whole fan-out tree of one bit to the twelve
memories, not a distance. Stations are the register stages of the RTL.

===================== ===== =========== ============ ====================== ========= ======== ==========
Bus                   Width Length (um) Longest (um) Layers                 Repeaters Stations Slack (ps)
===================== ===== =========== ============ ====================== ========= ======== ==========
tap weights           144   10929       128.8        M2, M3, M4, M5, M6     399       2        614.1
line buffer to window 384   11279       76.5         M2, M3, M4, M5, M7     385       1        652.5
expand to project     19    311         116.2        M2, M3, M4, M5, M6     5         1        143.0
residual              64    2698        74.2         M2, M3, M4, M5         130       2        256.8
output                64    2976        238.6        M2, M3, M4, M6         204       2        271.6
weight load           140   82698       857.6        M2, M3, M4, M5, M6, M7 2128      2        191.9
===================== ===== =========== ============ ====================== ========= ======== ==========
