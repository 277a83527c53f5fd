Runs
====

Each run that decided something has a record beside this file. Slacks are
at SS for setup and at the worst of SS and FF for hold, in ps, from the flow
unless the stage says sign-off. Area is the design area (cells and macros)
that the flow reports; synthesis gives its own estimate. Overflow counts
global-route edges past their free tracks, and DRC the router's markers.

====== ======================== ====== === ===== ======== === =========
Run    Stage reached            WNS    TNS Hold  Overflow DRC Area, um2
====== ======================== ====== === ===== ======== === =========
001    synthesis                +11    0   .     .        .   30,627
002    clock tree               0      0   +5.4  .        .   34,476
003    detailed route           +33.9  0   +3.7  0        4   34,882
003    sign-off timing only     +46.8  0   -2.7  .        .   .
004    detailed route           +33.4  0   +8.0  0        4   35,052
004    whole sign-off           +54.0  0   +5.0  .        101 .
005    detailed route, trial    +25.2  0   +7.8  0        0   34,954
006    sign-off, layout only    +45.6  0   +4.5  .        0   .
007    whole sign-off           +45.6  0   +4.5  0        0   35,023
008 A  detailed route           +18.6  0   +5.1  0        0   .
008 A  sign-off timing only     +40.4  0   +4.0  .        .   .
008 F  detailed route           +30.6  0   +7.7  0        0   .
009 X1 sign-off grid, DRC, drop .      .   .     0        0   .
009 X2 floorplan, stopped       .      .   .     .        .   .
010 G  sign-off timing only     +45.8  0   +6.8  .        .   .
010 F  whole sign-off, failed   .      .   -6.0  0        0   .
010    detailed route           +73.7  0   +10.7 0        0   33,639
010    whole sign-off           +85.1  0   +10.6 0        0   33,639
011    release sign-off         +85.1  0   +10.6 0        0   33,639
012    base, detailed route     +65.2  0   +9.2  0        0   .
012    base sign-off, stopped   .      .   .     .        .   .
013    change in metal          +65.2  0   +9.2  .        0   .
014    whole sign-off, 1.1      +69.5  0   +4.8  0        0   33,632
015    release sign-off, 1.1    +69.5  0   +4.8  0        0   33,632
016 A  base whole sign-off      +69.5  0   +4.8  0        0   33,632
016 B  base whole sign-off      +69.5  0   +4.8  0        0   33,632
017    release sign-off, 1.1    +69.5  0   +4.8  0        0   33,632
018    base 1.2, detailed route +92.6  0   +10.4 0        0   33,896
018    base 1.2 whole sign-off  +99.5  0   +10.2 0        0   33,896
019    change in metal, 1.2     +92.6  0   +10.4 .        0   .
019    whole sign-off, 1.2      +98.9  0   +10.4 0        0   33,896
020    release sign-off, 1.2    +98.9  0   +10.4 0        0   33,896
021    final netlist proved     .      .   .     .        .   .
022    whole sign-off, 1.2      +98.9  0   +10.4 0        0   33,896
022 G  base, route, trial       +92.0  0   +9.6  0        0   .
022 G  sign-off slack only      +100.3 0   +10.2 .        .   .
023 A  1.3 trial, route         +100.0 0   +10.4 0        0   .
023 E  1.3 trial, route         +55.0  0   +9.4  0        0   33,707
023 G  1.3, detailed route      +55.0  0   +9.4  0        0   33,707
024    whole sign-off, 1.3      +54.5  0   +10.3 0        0   33,707
025    release sign-off, 1.3    +54.5  0   +10.3 0        0   33,707
026    whole sign-off, 1.3      +53.7  0   +10.3 0        0   33,656
027    release sign-off, 1.3    +53.7  0   +10.3 0        0   33,656
028 A  whole sign-off, stopped .      .   .     .        .   .
028    whole sign-off, 1.4      +59.1  0   +10.3 0        0   33,716
029    release sign-off, 1.4    +59.1  0   +10.3 0        0   33,716
030    whole sign-off, failed   +52.3  0   +9.8  0        0   33,723
030 A  1.5 trial, route         +54.9  0   +10.4 0        0   33,725
030 E  1.5 trial, route         +40.7  0   +10.3 0        0   .
030 G  1.5 trial, route         +54.7  0   +10.3 0        0   33,718
030 G  sign-off slack only      +56.0  0   +8.4  .        .   .
031    whole sign-off, 1.5      +56.0  0   +8.4  0        0   33,718
032    release sign-off, 1.5    +56.0  0   +8.4  0        0   33,718
====== ======================== ====== === ===== ======== === =========

Run 002's WNS of 0 means that no path failed; the stage did not record the
worst positive slack. Run 004's DRC count at sign-off is the router's 4
markers and 97 of the layout deck's.

Runs 008 to 010 closed hold, the supply grid and the correlation of the
flow with sign-off; their letters name the flow runs of the records. Run
009's X2 stopped in the grid generator (runs/009). Run 008 F's figures are
the flow's reading on route estimates, before the extraction was read back
(runs/010).

Runs 012 to 015 make release 1.1: the base with spares (012), the change in
metal on it (013), and the release's recorded (014) and release (015)
sign-off. Run 013's figures are the flow's after the change. The base's own
whole sign-off ran alone in run 016 (two tries); both ended with the rtl
check's error on its random cycles, which stands as a pending row (runs/016).
Run 017 signed the release off again with the final testbench.

Runs 018 to 020 make release 1.2: a new base with the registers named as
sign-off's RTL reader names them, a hold margin of its own for the SRAM
inputs and setup repaired to a margin (018), and the change of release 1.1
made on it in metal, signed off with ``--record`` (019) and ``--release``
(020). Run 021 proves the release's and the base's final netlists equal to
their RTL with the equivalence job, on an unchanged layout, and records the
rtl check's points on random cycles by register.
Run 022 is ``make signoff`` again on a clean checkout with that proof among
the own checks, and measures where release 1.2's extra hold buffers come
from with base builds that change one factor each; its G is the base's
flow without the hold repair call at global route, a trial for the next
base.

Run 023 is release 1.3's flow, tried one change at a time on the RTL with
gated SRAM clocks: A with the SRAM clock gates and no hold repair at global
route, E with the derived setup margin, the threshold recovery and the kit's
delay cells in hold repair, and G, the same as E, in the checkout.
Runs 024 (``--record``) and 025 (``--release``) signed G off, and were
superseded for the clock slew at one leaf and at the lower line-buffer
banks' SRAM pins (runs/024). Run 026 (``--record``, commit 2c586f3) signed
off the layout with the SRAM clock gates at the strongest size and the
route stage's clock slew bound, and run 027 (``--release``, commit a968e62)
the same layout rebuilt from a clean checkout of the record's commit: that
is release 1.3 (runs/026).

Run 028 makes release 1.4, the repairs of release 1.3, from a new layout of
the repaired RTL: 028 A stopped when the machine ran out of memory and the
own clock tree check failed on a pair of inverters (runs/028), and 028 is
the recorded sign-off. Run 029 (``--release``, commit d52843a) signs the
same layout off again from a clean checkout of the record's commit: that is
release 1.4 (runs/028).

Runs 030 to 032 make release 1.5, the register write after a second core
reset. The recorded sign-off 030 failed on data slew at five line-buffer
write-data nets and on the own check of clock skew. Its letters are flow
trials on the same RTL, one change at a time: A sizes up data drivers over
the slew limit in the route rounds, E delays early clock leaves on the
extracted wires (setup fell to +40.7 ps), and G, the flow of commit
ad3591f, delays them on placement estimates before setup repair and on the
extracted wires only where setup allows (runs/030). Run 031 is the recorded
sign-off of G, and run 032 (``--release``, commit e927dec) signs the same
layout off again from a clean checkout of the record's commit: that is
release 1.5.

``signoff.csv`` holds the figures of run 031 for release 1.5, as the
sign-off command wrote them with ``--record``; every later run is held to
them within 2%. Release 1.4's rows (run 028) are in its commit, and
release 1.3's (run 026) in its own. The rows of release 1.2 (run 019) and of its base (run 018)
are in that release's commit.
