Run 010: whole sign-off after closure, recorded
================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 5cc5800
rebuilt the block from the RTL to GDS and views (flow run J of runs/008, with
the grid of runs/009), ran the whole sign-off command and then the project's
own checks. The command took 49 minutes; its figures are in
``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS fmbconv: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst paths and drop, from the report::

    setup/func/SS   +0.085087 ns
    hold/func/FF    +0.010592 ns  wload_addr[5] to u_wload.port_addr[5] (a port budget)
    ir drop/VDD     1.6456 % (at most 2), 11.5 mV at u_project_params.u_macro
    goals           die_area_um2 61849.1 (61,700 to 62,000)

Before this run, a first clean-checkout run on commit 5aa3532 (flow run F)
failed slack: hold at FF read -6.0 ps at two write-data inputs of line buffer
bank 6, where the flow had read +7.7 ps. The flow's repair and report after
routing had timed route estimates, because the extraction reaches the timer
only through a SPEF. The route stage now reads its extraction back, repairs
hold on it in rounds until the worst hold reaches 8.4 ps (three rounds,
from 1.4 ps), and the margin of 8.5 ps was derived again on extracted wires
(doc/flow.rst, section Clock tree). A first attempt to give the flow's
extraction sign-off's cut resistances stopped the extractor on one net
(RCX-0620) and was dropped. The combined ``--record --release`` run was
refused, since a release compares with the record, so the release has a run
of its own (runs/011).

======================================= ================== ==================
Figure                                  Run 007            Run 010
======================================= ================== ==================
Verdict                                 PASS (28)          PASS (29, lock too)
Setup, func, SS                         +45.6 ps           +85.1 ps
Hold, FF                                +4.5 ps            +10.6 ps
Hold buffers, total                     21,608             2,621
  on scan SI                            16,012             849
  on functional D                       3,777              1,371
  on SRAM pins                          173                149
  other and mixed                       1,646              252
Placed cells                            89,498             71,026
Cell area                               14,819.5 um2       13,434.9 um2
Utilization                             58.8%              56.5%
Wire length                             748,394 um         716,556 um
Power, workload, TT                     138.8 mW           138.5 mW
Leakage, TT                             2.81 mW            2.79 mW
Static drop, VDD / VSS                  1.97% / 1.79%      1.65% / 1.48%
Global route overflow                   0                  0
Router markers, DRC judged              0, 0               0, 0
Clock insertion, skew (own check)       252.3, 35.6 ps     293.7, 65.9 ps
Clock skew, port skew (sign-off)        28.1, 8.3 ps       60.5, 23.5 ps
SLVT share                              8.02%              10.24%
======================================= ================== ==================

Most of the workload power is the SRAMs' (110.7 mW of 138.5), so the 18,500
fewer cells show little there. The clock skew rose with the later launch
clocks of the register copies (runs/008), within the 80 ps limit.

The own checks on the same layout all passed: the floorplan and scan check
on the routed DEF (0 faults, chains as stitched after the tree), insertion
delay 293.7 ps and skew 65.9 ps on extracted wires, SLVT share 10.24%, the
bus table (doc/bus_table.rst, worst bus slack +142.2 ps), the scan flush of
all 16 chains and the four-state check. The rtl check rests 1,380 of 68,705
compare points on 64 random runs of 20,000 cycles rather than a proof, as
its note says. SRAM timing and power rest on typical-only views and remain
estimates.
