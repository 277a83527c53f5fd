Run 016: whole sign-off of the base, alone
==========================================

The base of release 1.1 (run 012) had not been through a complete whole
sign-off run at its final commit, because its runs had been stopped by the
machine's memory beside the release's runs. We ran it twice more, each time
alone on the machine, from a clean checkout and an empty build folder:

===== ======== ========================================== ======== ==========================================
Try   Commit   Command                                    Time     Result
===== ======== ========================================== ======== ==========================================
A     02b07d7  ``make signoff_base SIGNOFF_ARGS=--record`` 67 min   FAIL, 27 passed; rtl ended in an error,
                                                                   record failed on the pending row that
                                                                   asked for the record
B     85a3e5b  ``make signoff_base``                      79 min   FAIL, 28 passed; rtl ended in the same
                                                                   error, record passed (18 of 18)
===== ======== ========================================== ======== ==========================================

Both tries built the same routed DEF, byte for byte, as the build of the
base under release 1.1's build at 85a3e5b, and gave the same 16 recorded
figures (setup +69.5 ps, hold +4.8 ps). Try A
wrote the base's figures to ``runs/signoff.csv``, and commit 85a3e5b took
them in and dropped the pending row, so try B compared them (record, 18 of 18
within 2%).

Verdict of try B::

    PASS  equiv        6 of 6 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1855 s
    PASS  ir           2 of 2 items passed, 2039 s
    PASS  clocks       16 of 16 items passed, 2257 s
    ERROR rtl          0 of 1 items passed, 3743 s
            error run: nothing behind [[retimed]] changed in the random cycles
            (u_expand_array.gen_bank[0].gen_column[0].partial[7][0], ... and 192 more);
            check the design's clocks and each reset's level
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL fmbconv_base (not signed off): 28 passed; failed: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults

The rtl check
-------------

The base lists the expand array's products and tree sums under
``[[retimed]]``, because synthesis names them by all four array indexes and
the check's reader of the RTL by two, and the check then asks that its
random cycles move some register that they feed. Those are the 195 ring-head
partial sums (``partial[7]`` of each bank and column), which only change
while a layer runs. A layer runs only after a legal shape and a START have
come through the four-phase register handshake, so random inputs seldom
start one. Both tries stopped with the same message after about an hour, so
the draw is fixed for this netlist. The same entry passed on the release's
netlist (run 014, where 1,402 points rested on the random cycles) and on the
base at aa88889 (run 012, try 2). We did not change the draw (``--seed``),
and the design is not changed to suit the check.

The miss stands in ``signoff/pending`` as ``fmbconv_base:rtl`` with a reason
that starts with ``tool:``. What stands in for it is a complete proof in two
steps. Sign-off's equiv check passed in both tries and proves the final
netlist equal to the base's synthesis (22,193 registers, 101 outputs, 2,118
macro inputs). The equivalence job (``make BUILD_DIR=build/base
equivalence_release``, now part of ``make signoff_base``) proves that
synthesis equal to the base's RTL, with ``scan_en`` held at 0, in 67 s and
1.5 GB (the log lines are in the tool notes, tools/README.rst, section
Equivalence).

The same job was given the base's synthesis against the changed RTL of
release 1.1 as a wrong pair, and it did not pass it: it ended without a
verdict, exit status 2, when its 1,536 s search budget ran out. So the job
fails on that input, but through its budget and not by showing the
difference. That is too slow for CI, so we did not add it to the tests.

Figures
-------

Printed by ``runs/figures.py`` from try B's ``report.json``. The flow figures
are from the build (run 012):

=============================== ================== =====================
Figure                          Base, try B        Source
=============================== ================== =====================
Synthesized cells               62,343             sign-off size
Placed cells                    72,572             sign-off placement
Spare cells, area               960, 114.3 um2     flow, spare report
Cell area, um2                  13,540.4           sign-off
Utilization                     56.7%              sign-off
Die area, um2                   61,849             sign-off goals
Wire length, um                 740,020            sign-off routing
Power, workload, mW             138.9              sign-off power
Leakage, mW                     2.80               sign-off power
Setup, func, SS, ps             +69.5              sign-off slack
Hold, func, FF, ps              +4.8               sign-off slack
Setup, shift, SS, ps            +753.3             sign-off slack
Static drop, VDD and VSS        1.65%, 1.48%       sign-off ir
Global route overflow           0                  flow, global route
Router markers, DRC violations  0, 0               sign-off routing, drc
Lines, branches covered         99.8%, 99.5%       sign-off coverage
Mutants, control mutants caught 100%, 90%          sign-off mutants
=============================== ================== =====================

The own checks passed after both tries: floorplan check (0 faults), SLVT
share 10.09%, clock insertion 289.4 ps and skew 62.2 ps, bus table (worst
+143.0 ps), scan flush of 16 chains, four-state check, and the spare check
in the finish stage.

Not checked: the layout of the SRAMs (black boxes), device extraction (the
kit has no LVS deck) and glitch power. The rtl check's random part did not
run to an end, as above.
