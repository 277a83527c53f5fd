Run 004: first whole sign-off
=============================

``make signoff`` ran on the second routed layout of run 003: hold repaired
again on extracted wires, 18 ps of hold uncertainty at the SRAM clock pins
in the flow's reading, port buffers restored. The flow took about five
minutes to GDS and views. The sign-off command took about 47 minutes, and
the machine showed up to 30 GB in use while it ran.

Verdict: SIGNOFF FAIL, 23 checks passed; failed: structure, crossings,
routing, ir, drc, record. Timing, clocks, electrical, LVS, power, equivalence
and the gate-level simulations passed.

======================== =================== ===========================
Figure                   Result              Limit
======================== =================== ===========================
Setup, func, SS          +54.0 ps            0
Hold, func and shift, FF +5.0 ps             0
Hold, SS                 +14.1 ps            0
Clock latency, mean, SS  223.9 ps            350 ps (own check)
Clock skew               21.5 ps             80 ps (own check)
Clock-pin slew, TT       43.7 ps             60 ps
Port skew, clk, FF       13.8 ps             45.5 ps
Static drop, VDD         2.05 %              2 %
Router markers           4                   0
DRC markers (judged)     97                  0
Power                    139.4 mW            (SRAMs 110.6 mW, estimate)
Placed cells             89,934
Utilization              58.9 %
======================== =================== ===========================

The failures, from the report:

- routing: ``rules/Metal_Spacing/M4``, 4 markers where each upper line-buffer
  bank stands on its lower one (run 003). The floorplan must leave at least
  0.024 um between the banks of a stack.
- drc: ``rule/M7.W.2``, 97 markers of "Max. horizontal width of M7 : 640nm",
  at x = 222.8 to 224.3 um and y = 79.4 to 84.8 um, one every 0.768 um.
  These are the 1.514 um wide M7 pads of the stacks from an M9 strap to the
  M4 supply pins of tap bank 4. The stacks to the cell rails are limited to
  two cuts a row and do not show it; the SRAM stacks are not.
- ir: ``drop/VDD`` 2.0521 % (at most 2), 14.4 mV at
  ``u_project_params.u_macro``, the small parameter memory whose VDD pins
  the VDD strap covers only at their west end.
- structure: ``unread_input``, the eight inputs ``reg_wdata[24]`` to
  ``reg_wdata[31]``, which the RTL does not read.
- crossings: ``unlisted/func``, 71 crossings of the register handshake with
  no ``[[crossing]]`` entry.
- record: ``runs/signoff.csv`` has no row for fmbconv; it is written by a run
  with ``--record``.

None of these is in the clock tree, routing or views stages. The own checks
passed on this layout: SLVT share 7.6 % (limit 25 %), insertion delay 268.3
ps and skew 38.7 ps on extracted wires, and the bus table with no negative
slack.
