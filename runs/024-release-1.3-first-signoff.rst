Run 024: first sign-off of release 1.3, and its clock slew
===========================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
fbb1281 (run 023's build G) with an empty build folder, alone on the
machine, 05:36 to 06:11 UTC (35 minutes with the build):

::

    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fmbconv: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed (floorplan 0 faults, SLVT 2.71%, clock insertion
289.3 ps and skew 60.5 ps, 1,921 hold cells, worst SRAM input hold 10.86 ps
at sign-off's FF, bus table, scan flush of 16 chains, four-state check), and
the equivalence job proved the synthesis and the final netlist equal to the
RTL (EQUIVALENT, 33.0 s and 32.4 s). The goals of release 1.3:

::

    power_mw | 94.848 (at most 112)
    leakage_power_mw | 2.7472 (at most 2.8)
    placed_cells | 72075 (at most 74236)
    setup_slack_func_SS_ns | 0.054492 (at least 0.05)
    hold_slack_func_FF_ns | 0.010327 (at least 0.006)

The power check saw the gated clocks: in its activity the clock pin of the
project parameter memory toggles 1.25e8 times a second against 2.2e9 in
release 1.2, and the twenty clock pins take 15.0 mW instead of 59.1 mW
(``doc/power/sram_pins_1.3.rst``), the saving that the specification
foretold. No ``tool:`` row is needed.

Run 025, ``signoff run signoff/fmbconv.toml --release --out
build/signoff/release`` on the same build at commit 3a9b1f6 (which holds
run 024's record), 06:14 to 06:42 UTC beside lighter work, gave

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fmbconv: 30 passed; not applicable: frozen, antenna, levels, faults

Both were superseded before the release, because of the clock slew.
Sign-off's slew check read

::

    slew/func/TT | 59.354 ps (at most 60), u_project_array.gen_slot[2].gen_pair[6].stored[14]$_DFF_P_/CLK; 0 of 22234 pins over

0.6 ps under the limit, where release 1.2 read 41.9 ps. The check counts
22,234 of the 22,254 clock pins: the twenty SRAM clock pins are left out.
Timed in OpenSTA on the same layout and extraction at TT, those pins read
62.1 to 67.2 ps at the lower bank of each stacked pair of line-buffer banks
(38 to 40 ps elsewhere), against 42.2 to 44.6 ps in release 1.2, whose
BUFx12f drove them where the ICGx4 gate now stands; the gate stands in the
band above the pair, and the lower bank's pin is a macro's height below it.
The flop leaf is one gated group of 46 flops behind a single BUFx12f, which
the flow's extraction read at 66.5 ps at SS, over the tree's bound of 62 ps;
the tree builder's own estimate had kept it under the bound.

Commit 2c586f3 takes the gates to ICGx8DC (43 to 47 ps at those pins) and
makes the route stage's hold rounds take any clock driver over the bound to
the next stronger buffer; on the next build one leaf buffer went from
BUFx12f to BUFx16f and the leaf reads 54.3 ps at TT. Run 026 signs that
layout off.
