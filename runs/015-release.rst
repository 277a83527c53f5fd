Run 015: release sign-off of release 1.1
========================================

``signoff run signoff/fmbconv.toml --release -j 12`` on the build of run 014
(commit 2511c06), from a checkout beside the lock, with the later commits
(records, documents) pulled in. No input of the flow had changed, so the
layout, the views and the netlist are run 014's. The command applied the
release bars, compared the lock and the figures with run 014's record, and
took 62 minutes beside the base's run; the own checks of run 014 stand for
the same build.

Verdict::

    SIGNOFF PASS fmbconv: 31 passed; not applicable: antenna, levels, faults
    report.json: verdict PASS, release true, not run: none

Lines of the report::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       8 of 8 items passed
    PASS  record       18 of 18 items passed

The figures equal run 014's (setup +69.5 ps at SS, hold +4.8 ps at FF, drop
1.65%), since the layout is the same. Listed, not open: the two surviving
control mutants (as in release 1.0) and the random-cycle share of the rtl
check. Not checked by this run: the layout of the SRAMs (black boxes),
device extraction (the kit has no LVS deck), and glitch power.
