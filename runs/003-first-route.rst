Run 003: first routed layout and its timing at sign-off
=======================================================

The flow ran from the SLVT clock tree of run 002 through global and detailed
routing, fill, the GDS merge and the views. Timing was then checked alone by
sign-off (``--only timing``) on that layout.

Flow figures. Global routing kept every edge within its free tracks (8 gcell
edges over the capacity reduced by a quarter). Setup at SS was +26.0 ps at
global route and +33.9 ps on extracted wires after detailed routing, hold
+8.0 and +3.7 ps (worst of SS and FF). The router left 4 markers, all M4
spacing at the line-buffer stacks::

    violation type: Metal Spacing
        srcs: net:_022227_ inst:u_line_buffer.gen_bank\[0\].u_bank.u_macro
        bbox = (37.1080, 44.1600) - (37.1320, 44.2080) on Layer M4

Each upper bank stands directly on its lower one. Its lowest pin
(``rd_out[0]``) lies 0.048 um above its bottom edge, and the lower bank's M4
obstruction, which is wide metal, wants 0.072 um. No route can reach that pin
legally; the banks must stand at least 0.024 um apart. This is a floorplan
change and was not made here.

Sign-off timing found two faults:

- ``hold/func/FF`` and ``hold/shift/FF``: -2.7 ps, 6 of 46,638 endpoints,
  all SRAM write data (``u_line_buffer.gen_bank[4].u_bank.u_macro/wd_in[8]``
  and its neighbours). The flow had read these paths 6 to 7 ps better. The
  SRAMs ask 50 ps of hold.
- ``electrical`` ``port_buffers``: ``feat_in_valid`` meets logic directly.
  Setup repair at placement had taken its buffer out.

Setup at SS came out +46.8 ps at sign-off against +33.9 ps in the flow.

Fixes. The flow's own reading of the constraints now asks 18 ps of hold
uncertainty at the SRAM clock pins instead of 10. Hold is repaired once more
on the extracted wires after the first detailed route, with the fill taken
out, and the changed nets are routed again. Port buffers that setup repair
removed are put back after the last setup repair.

================================ ============ ============ ========= ==========
Figure                           Before       After        Unit      Source
================================ ============ ============ ========= ==========
Setup, SS, flow                  +33.9        +33.4        ps        flow
Hold, worst corner, flow         +3.7         +8.0         ps        flow
Cells without fill and taps      87,279       89,934                 DEF
Buffers                          21,613       24,234                 DEF
Router markers                   4            4                      flow
================================ ============ ============ ========= ==========

The second layout went to the whole sign-off run (run 004).
