Bus table
=========

Every bus that crosses the block, on the routed layout of release 1.5, run 031 (runs/),
as ``make bus_table`` measured it (checks/bus_table.tcl). Lengths are from
the detailed routes. Slack is the worst setup slack at the slow corner of any
path through a bus driver, with extracted parasitics. "Longest" is the
longest bit, a driver's net together with the nets behind its repeaters; for
the weight load it is the whole fan-out tree of one bit to the twelve
memories, not a distance. Stations are the register stages of the RTL.

===================== ===== =========== ============ ====================== ========= ======== ==========
Bus                   Width Length (um) Longest (um) Layers                 Repeaters Stations Slack (ps)
===================== ===== =========== ============ ====================== ========= ======== ==========
tap weights           144   10241       156.4        M2, M3, M4, M5, M6     539       2        598.9
line buffer to window 384   10302       120.7        M2, M3, M4, M5         439       1        634.2
expand to project     19    468         73.3         M2, M3, M4, M5, M6     4         1        70.8
residual              64    2791        45.5         M2, M3, M4, M5         132       2        648.5
output                64    1937        41.7         M2, M3, M4, M5         188       2        287.8
weight load           140   83398       877.3        M2, M3, M4, M5, M6, M7 1884      2        88.9
===================== ===== =========== ============ ====================== ========= ======== ==========
