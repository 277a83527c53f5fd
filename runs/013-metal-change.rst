Run 013: release 1.1 as a metal-only change of the base
=======================================================

The change request of release 1.1 (specification, section Release 1.1) was
applied to the routed base of run 012 by ``flow/eco.tcl``,
``flow/eco_route.tcl``, ``flow/eco_splice.py`` and ``flow/eco_finish.tcl``
(flow document, section Metal-only change). The stage takes about a minute,
and the GDS merge and the views another three. The figures below are from
the release folder of the build that run 014 signed off; the build is
deterministic at eight threads, so every rebuild gives the same layout.

Cells used
----------

Twenty-one spare cells of six clusters and two revision ties, out of 960
spares and 16 ties. ``reports/10_eco_cells.txt``, in part::

    cell                         kind     cluster   from_um  purpose
    revision_bit0_lo             tie      revision      0.0  version bit 0 = 0
    revision_bit1_hi             tie      revision      0.0  version bit 1 = 1
    spare_c06_nand3x1_0          NAND3x1  spare_c06     28.0  STATUS read, inverted
    spare_c10_bufx4_0            BUFx4    spare_c10     34.8  stall_seen: repeater
    spare_c17_and2x2_0           AND2x2   spare_c17     16.3  stall_seen: reset
    spare_c17_bufx2_0            BUFx2    spare_c17     16.4  stall_seen: hold delay 1
    spare_c17_bufx2_1            BUFx2    spare_c17     17.0  stall_seen: hold delay 2
    spare_c17_bufx4_0            BUFx4    spare_c17     16.6  stall_seen: drive
    spare_c17_nor2x1_2           NOR2x1   spare_c17     15.1  stall_seen: valid and not ready
    spare_c17_sdfhx1_0           SDFHx1   spare_c17     18.0  stall_seen register
    spare_c22_aoi21x1_0          AOI21x1  spare_c22      4.5  irq_done: IRQ_ENABLE and (DONE or CONFIG_ERROR)
    spare_c23_sdfhx1_0           SDFHx1   spare_c23      9.2  OUTPUT_STALLED register

By kind: three AND2, one AOI21, two BUFx2, two BUFx4, one INV, four NAND3,
one NOR2, three NOR3, one OAI21, one OR2 and two scan flops. By cluster: one
each from 6 and 10, six from 17 (beside the output port), two from 21, five
from 22 and six from 23 (beside the register block).

``from_um`` is the distance from the register that the cell serves. Cluster
17 stands by the output port and clusters 21 to 23 by the register block, so
the patch stays within 20 um of its registers but for the stall's repeater
half way across the die and one NAND3 that the nearer clusters had run out
of.

Routing
-------

Fifty-five nets changed: the new nets of the used spares, the tie nets that
lost a pin, the two version bits, the old data inputs of ``irq_done`` and
``read_hold[3]``, and the register outputs, reset copies and port nets that
the patch taps. Every other net was held as special wires while the router
ran, so its routing is the base's. ``reports/10_eco_wires.txt``::

    changed nets 55
    M2         22.36 um
    M3         18.98 um
    M4        468.01 um
    M5        311.96 um
    M6        222.00 um
    M7         61.76 um
    total    1105.06 um

with 344 V1, 310 V2, 255 V3, 294 V4, 107 V5 and 28 V6 cuts. No wire lies on
M1, M8 or M9. The router's last iteration left no marker.

The own comparison (``make eco_checks``) found no component added, removed,
moved, remastered or turned among 180,054, no difference on a base layer of
the GDS, and exactly the 55 listed nets changed; the layers that changed are
V1 to M7. The abstract is byte for byte the base's, which is release 1.0's.

Timing of the changed paths
---------------------------

Slack at the data inputs of the four registers that the change touches, on
extracted wires (``reports/10_eco_timing.txt``), in ps:

======================== ========= ======= ========= =======
Register                 Setup SS  Hold SS Setup FF  Hold FF
======================== ========= ======= ========= =======
``stall_seen`` (spare)   +226.3    +68.1   +317.4    +23.3
``output_stalled``       +517.8    +95.7   +658.6    +42.5
``irq_done``             +593.7    +88.8   +714.0    +39.4
``read_hold[3]``         +342.6    +95.2   +591.8    +41.8
======================== ========= ======= ========= =======

The worst slacks of the whole block stay the base's (+65.2 ps setup and
+9.2 ps hold in the flow).

Attempts
--------

1. The patch as first written put ``stall_seen``'s inverted output straight
   onto the wire to the register block: 534 ps of slew at the far gate,
   against a limit of 320 ps. Two spare ``BUFx4`` now repeat it.
2. On the base with frozen pins before the last one (the spare flops then
   under dont_touch, the tree's slew aim still 75 ps), the port-to-register
   path of the stall missed hold at FF by 4.5 ps. Two spare ``BUFx2`` now
   delay it (+23.3 ps on the final base), and the finish of the change
   stops on such a miss.
3. The router was never run on the full database: the held-net session was
   the first and only routing attempt, and it routed the change clean and in
   metal alone.

The equivalence job could not prove the release's netlist against the
changed RTL directly (no relation found within 30 minutes with either
synthesis's hints, or with the spare flops renamed; no proof with the search
kept to moved registers; and paired registers refused for the 62 unused
spare flops). The changed RTL's synthesis is proved equal to the RTL by the
job in 43 s, and sign-off's equiv check proves the release's netlist equal
to that synthesis (run 014), which joins the two.
