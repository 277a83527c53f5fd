Run 009: supply grid
====================

Run 007 read a static drop of 1.97% on VDD and 1.79% on VSS, against 2%,
both at the small project parameter memory (``fakeram_32x46``). The grid then
had 1.6 um M9 straps, a VDD and a VSS strap every 10.8 um, and no M8 straps.

Reading the drop map. Sign-off feeds every M9 strap along its length and
draws each SRAM's current (the requirements' estimate plus its Liberty power,
4.09 mW for the small memory) at the middle of each M4 supply pin. The
small memory is 6.08 um wide, so one strap of each net crosses it, at its
edge. The current files show 0.417 mA in each of its 14 VDD stacks, every one
of which first runs about 2 um along a 0.096 um M4 pin. In the logic the
worst cell read 7.3 mV, midway between stacks 10.8 um apart on a 0.018 um
rail, and the two stacks at the west edge of tap bank 0 had been dropped by
the grid generator (PDN-0195), which gave that bank the highest drop of the
nine.

Two grids were tried on the flow of runs/008:

- X2, a layer of M8 straps at the M9 pitch, joined to M9 at every crossing.
  The grid generator stopped (PDN-0179, "Unable to repair all channels"):
  under each horizontal M8 strap the rails lost the other net's stacks, and
  nothing else reaches them. M8 runs the same way as the rails and the SRAM
  pins, so it adds no crossing with either, and the deck's 1 um spacing for
  long M8 edges leaves room for a strap over at most one SRAM pin in five.
- X1, M9 straps of 0.8 um, alternating every 2.7 um (each net every 5.4 um),
  the small memory centred between a VDD and a VSS strap. Sign-off's grid,
  DRC and IR checks passed on it (``--only grid,drc,ir``).

The layout of runs/010 has X1's grid with the rest of the closure work.

================================ ============ ============ ============
Figure                           Run 007      X1           Run 010
================================ ============ ============ ============
Drop, VDD                        1.97%        1.65%        1.65%
Drop, VSS                        1.79%        1.47%        1.48%
Worst cell, VDD / VSS, mV        7.3 / 7.2    2.9 / 4.8    3.9 / 4.0
Cells at 99%, VDD / VSS, mV      2.8 / 2.8    1.4 / 1.4    1.4 / 1.4
Project parameters, mV           13.8 / 12.5  11.5 / 10.3  11.5 / 10.3
Expand parameters, mV            5.0 / 4.4    2.9 / 2.3    2.9 / 2.4
Line buffer banks, mV            2.9-3.3 /    1.8-2.1 /    1.8-2.1 /
                                 3.2-3.9      1.6-2.0
Tap weight banks, mV             1.7-2.7 /    0.9-1.2 /    0.9-1.2 /
                                 1.7-2.8      0.9-1.4
Project weight bank, mV          1.6 / 1.8    1.0 / 1.1    1.0 / 1.1
Global route overflow            0            0            0
Router markers                   0            0            0
DRC, judged / stock markers      0 / 70,513   0 / 96,899   0 / 96,849
================================ ============ ============ ============

Memory figures are VDD / VSS. The stock markers are the deck's rules that
stock blocks break too, which sign-off counts and does not judge; the
narrower pitch puts more stacks on the die and so more of them.

The grid generator still drops the stacks of three crossings at the edges
of tap banks 0 and 5 (PDN-0195, at x = 115.65, 131.66 and
253.21 um); those banks read at most 1.4 mV, so the crossings were left as
they are.

What limits the small memory now is its own pin structure: 14 pins of each
net, each crossed by one strap, with one four-cut stack each (a wider stack
leaves M7 metal over the deck's width limit). The drop there fell by a sixth,
and everywhere else by about half. The SRAM powers remain estimates.
