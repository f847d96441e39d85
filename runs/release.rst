Releases
========

Release 1.5
-----------

Release 1.5 adds the memory derivative ``m128`` and lays the compact derivative out again with the tap gate fix
(runs/m128.rst). Its first sign-off runs, from commit 8b32449 (M6 for m128, C7 for compact), passed every check but
power, ir and the power goal: the locked limits then gave the SRAM power of the 256x256 and of the 256x128 in one table
that every configuration includes, and the sign-off command stops those checks on an entry whose macro the layout does
not hold (design review, finding 45). The ``--release`` bars, run from c2ae969 with their other record rows, failed on
the same three checks (26 passed each).

The lock now gives m128 limits of its own (signoff/rre-m128.limits.toml, the 256x128 in its SRAM power table), rre's
limits name the 256x256 again, and signoff/rre-m128.toml includes its own limits; ``signoff lock`` passes and no row
is left in signoff/pending. From commit aeb5346 and one empty build folder, side by side:

* ``make signoff DERIVATIVE=m128 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` (run M7): ``SIGNOFF PASS rre-m128:
  28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with every project check passing.
* ``make signoff DERIVATIVE=compact THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` (run C8): ``SIGNOFF PASS
  rre-compact: 28 passed``, with every project check passing.
* ``make signoff THREADS=4 SIGNOFF_JOBS=4`` (runs S9 and S10, 87 minutes for both): ``SIGNOFF PASS rre: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`` with ``PASS  record  17 of 17 items passed`` on the committed rows, then
  ``SIGNOFF PASS rre-scan-exit: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (record 17 of 17), with every project check of both passing.

The record rows of both derivatives gained their power figures (rre-m128 90.277 mW, rre-compact 88.975 mW; every other
row unchanged) and were committed in 9a02a5c. From that commit, on the same build folders::

    signoff run signoff/rre-m128.toml --release --out build/rre-m128/release -j 4

    PASS  lock         2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    figures: ... power_mw=90.277 period_ns=0.889 setup_slack_ns=0.055956 hold_slack_ns=0.007915 ...
    SIGNOFF PASS rre-m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same bars on compact (``signoff run signoff/rre-compact.toml --release --out build/rre-compact/release -j 4``):
``PASS  record  17 of 17 items passed`` and ``SIGNOFF PASS rre-compact: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. The goals are the sector's cycles, the two die area goals and the power goal of at most
100 mW (m128 90.277, compact 88.975 mW).

M7 and C8 have the layouts of M6 and C7 (byte-identical synthesized netlists and final DEFs), and their power and drop
equal the figures that release 1.5's first runs took from a copy of the limits. The base's layouts, S9 and S10, are
byte-identical in their global route, routed and final DEFs to those of a build of release 1.2's commit 972635e made
beside them, so the flow settings of release 1.5 (``sram_retarget``, ``port_buffers_kept``, the tree crossing aim)
do not reach the base. The 1.25 GHz grade and its revision were not signed off again: their synthesized netlists are
byte-identical to release 1.4's, and the same settings are off for them.

Release 1.4
-----------

Release 1.4 gates the clocks of the compact derivative (runs/power.rst). From commit 4c6453e and an empty build folder,
``make signoff DERIVATIVE=compact SIGNOFF_ARGS=--record`` ended in SIGNOFF PASS for rre-compact with its power goal met
and every project check passing (run P5, 21 minutes). Its record rows were committed in 297204b, and the release bars
then passed on its configuration in 13 minutes::

    signoff run signoff/rre-compact.toml --release --out build/release-compact -j 8

    PASS  lock         2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=6268.5 wire_length_um=4.6458e+05 power_mw=88.943 period_ns=0.889
             setup_slack_ns=0.054353 hold_slack_ns=0.009495

The goals are the sector's cycles, the two die area goals and the derivative's new power goal of at most 100 mW.

Release 1.2's configurations were not signed off again. Without the define the RTL builds the same netlists (the
synthesized netlists of ``rre``, ``rre-1g25`` and both scan exit revisions are byte-identical to release 1.3's), and
the flow changes of this release act only through settings that the compact derivative sets: from commit 4c6453e both
bases were built again through every stage, and their global route, routed and final DEFs are byte-identical to those
of runs S5 and S6. The revisions' ECO scripts and constraints have not changed since 17937f1. Their record rows stand.

Release 1.3
-----------

Release 1.3 adds the compact derivative (runs/compact.rst). From commit 17937f1 and an empty build folder, ``make
signoff DERIVATIVE=compact SIGNOFF_ARGS=--record`` ended in SIGNOFF PASS for rre-compact with every project check
passing (run C3, 27 minutes). Its record rows were committed in 0049436, and the release bars then passed on its
configuration in 19 minutes::

    signoff run signoff/rre-compact.toml --release --out build/release-compact -j 6

    PASS  lock         2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=45072 core_area_um2=43145 cell_area_um2=6699 wire_length_um=5.1656e+05 power_mw=121.98
             period_ns=0.889 setup_slack_ns=0.042891 hold_slack_ns=0.003973

The goals are the sector's cycles and the two die area goals, the specification's 57,500 um2 and the derivative's own
45,200 um2.

The derivative changed files that release 1.2's flow reads (flow/settings.tcl, floorplan.tcl, spares.tcl and
clock_tree.tcl, scripts/check_floorplan.tcl, the Makefile and sim.mk), each in a way that leaves the base's stages as
they were. Both grades were therefore signed off again from commit 17937f1 with empty build folders, ``make signoff
SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` and the same with ``GRADE=1g25``, side by side with run C3. All four
configurations ended in SIGNOFF PASS with every project check passing (runs S5 to S8), and every figure that
runs/signoff.csv records came out equal to runs S1 to S4, so the file did not change::

    SIGNOFF PASS rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.034218 hold_slack_ns=0.003152
    SIGNOFF PASS rre-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.034039 hold_slack_ns=0.004043
    PASS  frozen       18 of 18 items passed
    SIGNOFF PASS rre-scan-exit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.034218 hold_slack_ns=0.00322
    PASS  frozen       18 of 18 items passed
    SIGNOFF PASS rre-1g25-scan-exit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.032578 hold_slack_ns=0.003692

The two base runs took about 100 minutes each at 3 sign-off jobs, beside run C3, the derivative's release bars, its hand-off
and a CI run. The frozen check of both ECO configurations now holds V4 as well (runs/eco_scan_exit.rst).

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
