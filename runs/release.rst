Releases
========

Release 1.2
-----------

Release 1.2 adds spare cells to the base of both grades and the scan exit revision as a metal-only ECO on each
(runs/spares.rst, runs/eco_scan_exit.rst). From commit 972635e and empty build folders, ``make signoff
SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1g25 SIGNOFF_ARGS=--record`` ran side by side at 7 jobs each, 48
minutes each, and ended in SIGNOFF PASS for all four configurations with every project check passing (runs S1 to
S4). Their record rows were committed in 7721f1c, and the release bars were then run on both ECO configurations, side
by side at 7 jobs, in 19 minutes::

    signoff run signoff/rre-scan-exit.toml --release --out build/release/rre-scan-exit -j 7
    signoff run signoff/rre-1g25-scan-exit.toml --release --out build/release/rre-1g25-scan-exit -j 7

1.125 GHz, scan exit revision (run S3's layout)::

    PASS  frozen       17 of 17 items passed
    PASS  slack        48 of 48 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-scan-exit: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=122.13 period_ns=0.889 setup_slack_ns=0.034218 hold_slack_ns=0.00322

1.25 GHz, scan exit revision (run S4's layout)::

    PASS  frozen       17 of 17 items passed
    PASS  slack        48 of 48 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-1g25-scan-exit: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=127.38 period_ns=0.8 setup_slack_ns=0.032578 hold_slack_ns=0.003692

signoff/pending is empty. The base configurations were not run again with the release bars in this release; their
runs S1 and S2 passed every check that applies, with the record check renewing their rows. Not applicable for the
ECOs: the kit has no antenna rules, no generated view is committed (rebuilt), the block has no hardened macro of its
own (levels), and no project-specific fault is listed (faults).

Release 1.1
-----------

Both grades from commit 8807060, each judged on the layout that its ``make signoff`` had just built from an empty
build folder (runs R8 and G4) with the release bars, in which nothing may be open. The two runs shared the machine
at 6 jobs each and took about 19 minutes::

    signoff run signoff/rre.toml --release --out build/rre/release -j 6
    signoff run signoff/rre-1g25.toml --release --out build/rre-1g25/release -j 6

1.125 GHz (run R8's layout, the layout of release 1.0)::

    PASS  lock         3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=122.21 period_ns=0.889 setup_slack_ns=0.078653 hold_slack_ns=0.008294

1.25 GHz (run G4's layout)::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=127.41 period_ns=0.8 setup_slack_ns=0.052628 hold_slack_ns=0.009116

Each record check compared the run's figures with its own rows of runs/signoff.csv: the rre rows written by run R7
and the rre-1g25 rows written by run G4. signoff/pending is empty. Not applicable, for both: no ECO freezes a
database (frozen), the kit has no antenna rules, no generated view is committed (rebuilt), the block has no hardened
macro of its own (levels), and no project-specific fault is listed (faults).

Release 1.0
-----------

The release run judged run R7's layout (commit 96463bf, build folder build/rre of ``make signoff``) with the release
bars, in which nothing may be open::

    signoff run signoff/rre.toml --release --out build/rre/release -j 8

It took 15 minutes and passed every check that applies, and its figures equal those recorded in runs/signoff.csv::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty. Not applicable: no ECO freezes a database (frozen), the kit has no antenna rules, no
generated view is committed (rebuilt), the block has no hardened macro of its own (levels), and no project-specific
fault is listed (faults). The open items that fail no check are listed in the README.
