Runs
====

Each run that decided something has a record beside this file. Slacks are
at SS for setup and at the worst of SS and FF for hold, in ps, from the flow
unless the stage says sign-off. Area is the design area (cells and macros)
that the flow reports; synthesis gives its own estimate. Overflow counts
global-route edges past their free tracks, and DRC the router's markers.

===== ====================== ======== ===== ======== ======== ===== ============
Run   Stage reached          WNS      TNS   Hold     Overflow DRC   Area, um2
===== ====================== ======== ===== ======== ======== ===== ============
001   synthesis              +11      0     .        .        .     30,627
002   clock tree             0        0     +5.4     .        .     34,476
003   detailed route         +33.9    0     +3.7     0        4     34,882
003   sign-off timing only   +46.8    0     -2.7     .        .     .
004   detailed route         +33.4    0     +8.0     0        4     35,052
004   whole sign-off         +54.0    0     +5.0     .        101   .
005   detailed route, trial  +25.2    0     +7.8     0        0     34,954
006   sign-off, layout only  +45.6    0     +4.5     .        0     .
007   whole sign-off         +45.6    0     +4.5     0        0     35,023
===== ====================== ======== ===== ======== ======== ===== ============

Run 002's WNS of 0 means that no path failed; the stage did not record the
worst positive slack. Run 004's DRC count at sign-off is the router's 4
markers and 97 of the layout deck's.

``signoff.csv`` holds the figures of run 007 as the sign-off command wrote
them with ``--record``; every later run is held to them within 2%.
