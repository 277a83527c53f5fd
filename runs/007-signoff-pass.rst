Run 007: whole sign-off, recorded
=================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from the RTL to GDS
and views with the floorplan and grid fixes of run 006 (commit 10516cf, the
layout unchanged since 70940d1), ran the whole sign-off command and then the
project's own checks. The command took 38 minutes; the figures it recorded
are in ``runs/signoff.csv``, which it wrote and which later runs are held to.

Verdict::

    SIGNOFF PASS fmbconv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths, from the report::

    setup/func/SS   +0.045606 ns  u_expand_array.product[1][8][0][2] to u_expand_array.tree_sum[1][2][17]
    output_setup/func/SS +0.14522 ns  u_out.act_out_data[59] to act_out_data[59]
    hold/func/FF    +0.004477 ns  u_project_array.gen_slot[0].gen_pair[4].stored[16] to ...gen_slot[3].gen_pair[15].stored[31] (scan path)
    ir drop/VDD     1.9743 % (at most 2), 13.8 mV at u_project_params.u_macro

================================ ================ ================
Figure                           Run 004          Run 007
================================ ================ ================
Verdict                          FAIL (6 checks)  PASS
Setup, func, SS                  +54.0 ps         +45.6 ps
Hold, FF                         +5.0 ps          +4.5 ps
Static drop, VDD                 2.05 %           1.97 %
Router markers                   4                0
DRC markers, judged              97               0
Clock skew (sign-off)            21.5 ps          28.1 ps
Clock-pin slew, TT               43.7 ps          47.3 ps
Placed cells                     89,934           89,498
Utilization                      58.9 %           58.8 %
Power, workload, TT              139.4 mW         138.8 mW
================================ ================ ================

The own checks on the same layout: insertion delay 252.3 ps and skew
35.6 ps on extracted wires (limits 350 and 80), SLVT share 8.02% (limit
25%), and the bus table in doc/bus_table.rst. The rtl check rests 1,385 of
68,693 compare points on 20,000 random cycles rather than a proof, as its
note says. Hold at FF leaves 4.5 ps, on scan paths between accumulator
slots.
