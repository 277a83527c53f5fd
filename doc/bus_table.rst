Bus table
=========

Every bus that crosses the block, on the routed layout of run 010 (runs/),
as ``make bus_table`` measured it (checks/bus_table.tcl). Lengths are from
the detailed routes. Slack is the worst setup slack at the slow corner of any
path through a bus driver, with extracted parasitics. "Longest" is the
longest bit, a driver's net together with the nets behind its repeaters; for
the weight load it is the whole fan-out tree of one bit to the twelve
memories, not a distance. Stations are the register stages of the RTL.

===================== ===== =========== ============ ====================== ========= ======== ==========
Bus                   Width Length (um) Longest (um) Layers                 Repeaters Stations Slack (ps)
===================== ===== =========== ============ ====================== ========= ======== ==========
tap weights           144   14606       160.8        M2, M3, M4, M5, M6     544       2        568.3
line buffer to window 384   11069       75.9         M2, M3, M4, M5, M7     384       1        654.5
expand to project     19    498         158.6        M2, M3, M4, M5, M6     9         1        142.2
residual              64    1855        39.8         M2, M3, M4, M5         129       2        645.7
output                64    11574       213.9        M2, M3, M4, M6         281       2        166.0
weight load           140   82616       843.9        M2, M3, M4, M5, M6, M7 2152      2        176.6
===================== ===== =========== ============ ====================== ========= ======== ==========
