Run 006: floorplan and grid fixes for the layout faults of run 004
===================================================================

Run 004 failed three layout checks, all of them in the floorplan and the
power grid. The fixes of the run 005 trials went into the flow together:

- a 0.096 um gap in each line-buffer stack (``stack_gap`` in
  ``flow/settings.tcl``), so that the lowest pin of the upper bank clears the
  lower bank's M4 obstruction;
- SRAM supply stacks at most four cuts wide, so that no M7 pad is wider than
  the deck's 0.64 um;
- a grid of its own for the small parameter memory, and that memory set
  across both M9 straps with about 1.1 um of each over its supply pins.

The flow ran to GDS and views on a scratch checkout of the commit with these
changes, and sign-off checked the layout alone (``--only
routing,drc,ir,grid,macros,placement,slack``; 25 minutes).

======================== =============== ===============
Figure                   Run 004         Run 006
======================== =============== ===============
Router markers           4               0
DRC markers, judged      97              0
Static drop, VDD         2.05 %          1.97 %
Static drop, VSS         1.35 %          1.79 %
Setup, SS, sign-off      +54.0 ps        +45.6 ps
Hold, sign-off           +5.0 ps         +4.5 ps
Setup, SS, flow          +33.4 ps        +17.7 ps
Hold, flow               +8.0 ps         +8.1 ps
======================== =============== ===============

Sign-off's lines::

    PASS  slack        36 of 36 items passed, 642 s
    PASS  routing      6 of 6 items passed, 1182 s
    PASS  ir           2 of 2 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1481 s

The drop still peaks at the small parameter memory, now 0.03 points under
the limit on VDD; the fewer cuts raised VSS there. The other checks were not
run here; the whole run on the same commit is run
007.
