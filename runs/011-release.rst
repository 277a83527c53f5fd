Run 011: release sign-off
=========================

``make signoff SIGNOFF_ARGS=--release`` on commit cf0a70a, in the checkout of
run 010 with the commits since (records, documents, the own-check target for
the routed floorplan) pulled in. No input of the flow had changed, so the
layout, the views and the netlist are run 010's and no stage ran again. The
command applied the release bars, compared the figures with the record of
run 010, and took 48 minutes; the own checks followed.

Verdict::

    SIGNOFF PASS fmbconv: 30 passed; not applicable: frozen, antenna, levels, faults
    report.json: verdict PASS, release true, not run: none

Lines of the report::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    note: survivor 95 (control): rtl/fmb_project_array.sv:254: 'rst || selecting[row] || multiplying[row]' stuck at 1 ...
    note: survivor 96 (control): rtl/fmb_project_array.sv:239: the value after 'if (operand_load[row]) begin' stuck at 1 ...
    note: not a full proof: 1380 of 68705 compare points rest on 20000 random cycles ...

The figures equal run 010's (setup +85.1 ps at SS, hold +10.6 ps at FF,
drop 1.65%), since the layout is the same. The own checks passed again: the
floorplan and scan check on the routed DEF (0 faults), insertion 293.7 ps and
skew 65.9 ps, SLVT share 10.24%, the bus table, the scan flush of 16 chains
and the four-state check.

Listed, not open: the two surviving control mutants of the notes. Survivor
95, a project row's clock-gate enable held at 1, changes nothing at the
ports and sign-off's bench may not reach inside the design, so the latency
bench's row gate check catches it (doc/design_review.rst, V4). Survivor 96
is equivalent, because the layer's copy of Cout only ever holds 0, 8, 16, 24
or 32 (V3). Not checked by this run: the layout of the SRAMs (black boxes),
device extraction (the kit has no LVS deck), and glitch power.
