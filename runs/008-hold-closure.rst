Run 008: hold closed at its causes
======== ======================================= ======= ======= ======= ==== ===== =====
Flow run Change                                  Buffers Scan SI Func. D SRAM Setup Hold
======== ======================================= ======= ======= ======= ==== ===== =====
007      (before)                                21,608  16,012  3,777   173  .     +8.1
A        margin 5, chains by leaf                5,783   484     4,995   72   +18.6 +5.1
B        copies, one buffer a stage, margin 7    3,477   523     2,684   87   +36.2 +7.3
D        copies by measured arrival, budget 65   2,321   567     1,457   97   +23.8 +7.1
E        scan ports over their slabs             2,196   779     1,040   120  +17.6 +7.0
F        M9 grid of runs/009                     2,179   616     1,212   110  +30.6 +7.7
G        extraction read back after routing      2,353   666     1,281   136  +40.6 +9.2
J        margin 8.5, repair rounds after routing 2,621   849     1,371   149  +73.7 +10.7
======== ======================================= ======= ======= ======= ==== ===== =====

Setup and hold are the flow's own figures after routing, in ps; up to run F
they were route estimates (see Margins), from run G on they are extracted.
Run J is the layout that runs/010 signs off, where the sign-off figures of
the same layout are given. Run E's clock tree read 286.1 ps of insertion and
61.8 ps of skew on extracted wires (limits 350 and 80).

Not done: the functional hold buffers that remain sit mostly on the window's
current copy (155 in run D) and on the weight load's port registers (128),
where the delayed launch would push a group past the skew budget. They were
left to hold repair.
