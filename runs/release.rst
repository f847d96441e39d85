Release 1.0
===========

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
