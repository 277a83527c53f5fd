Run 017: release sign-off of release 1.1 at the final bench
============================================================

Runs 014 and 015 signed off release 1.1 at commit 2511c06, before the
testbench's status run gained a core reset in the middle of a stall
(commit 43bcae7). Sign-off's gatesim check runs the testbench on the
synthesised and the final netlists, so we signed the release off again with
that step in. From a clean checkout of commit 85a3e5b beside the lock, with
an empty build folder, ``make synth finish views`` built the base and the
change (about 12 minutes), and then ``signoff run signoff/fmbconv.toml
--release`` and ``make own_checks eco_checks`` ran (87 minutes; a CI run
and an equivalence job shared the machine for part of that time).

The build equals run 014's: the seven committed views are equal to the ones
built (rebuilt, 7 of 7), the figures equal the recorded ones (record, 18 of
18), and the base's routed DEF is the same file as run 016's.

Verdict::

    SIGNOFF PASS fmbconv: 31 passed; not applicable: antenna, levels, faults
    report.json: verdict PASS, release true, not run: none

Lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  frozen       8 of 8 items passed, 1157 s
            base_layers, clock_tree, ports, pins, pin_order, outline, M8, M9: 0 changes
    PASS  bench        16 of 16 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 2110 s
    PASS  equiv        6 of 6 items passed, 2524 s
            22195 of 22195 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 4513 s
            20793 of 22195 registers' next states proved equal to the RTL
            0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  record       18 of 18 items passed, 0 s

The own checks passed on this build (floorplan check, SLVT share 10.09%,
clock insertion 289.4 ps and skew 62.2 ps, bus table, scan flush of 16
chains, four-state check), as did the comparison with the base and the
equivalence of the changed RTL's synthesis with that RTL (proved equal in
52 s).

Figures (``runs/figures.py`` on the run's ``report.json``): setup +69.5 ps
at SS, hold +4.8 ps at FF, shift setup +753.2 ps, drop 1.65% on VDD, 72,572
placed cells, 740,754 um of wire, 138.9 mW, DRC 0, coverage 99.8% and
99.5%, mutants 100% and 90%. They are run 014's.

Not checked by this run: the layout of the SRAMs (black boxes), device
extraction (the kit has no LVS deck) and glitch power. Listed, not open: the
two surviving control mutants and the random-cycle share of the rtl check
(1,402 registers).
