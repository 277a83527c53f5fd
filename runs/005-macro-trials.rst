Run 005: trials of the two layout-rule faults of run 004
========================================================

Both faults lie in the floorplan and the power grid, not in the stages after
placement, so they were tried on a scratch copy of the repository and
nothing here is committed to the flow. The stack trial ran the flow to
detailed routing; the grid trials stopped at the floorplan.

Line-buffer stacks. The upper bank of each stack was placed 0.096 um (two M4
pitches) above its lower one in ``flow/macros.tcl``, and the floorplan check
was eased to accept a gap. The router then left no marker, where run 004 had
four, and the grid stayed connected:

======================== =========== ===========
Figure                   Run 004     Gap 0.096
======================== =========== ===========
Router markers           4           0
Setup, SS, flow          +33.4 ps    +25.2 ps
Hold, worst corner, flow +8.0 ps     +7.8 ps
======================== =========== ===========

SRAM stacks. The M7 shapes that break M7.W.2 are the bottom enclosures of
``via6_7_1600_96_1_14_114_114``, the 14-cut vias of the SRAM grid, 1.514 um
wide. Limiting that grid's stacks to four columns (``-max_columns 4``, as the
cell-rail stacks are limited to two) leaves only 4-cut vias. With all four
SRAM types in one grid, the VDD pins of ``u_project_params.u_macro`` were then
cut off (PSM-0069 at the floorplan), because its VDD strap covers only the
west end of its pins. A grid of its own for ``fakeram_32x46`` with two
columns, defined ahead of the grid of the other three, connected every SRAM;
the 14-cut vias were gone. That trial stopped at the floorplan, so the deck
and the drop were not run on it. Fewer cuts raise the resistance of the SRAM
stacks, and run 004 already missed the drop limit at that memory by 0.05 %,
so the drop must be checked with any such change.
