Release 1.10 signed off with the corrected divider bench (run V1)
=================================================================

The divider bench of release 1.2 failed "divided clock rises in reset" whenever a divided clock rose on a clk_eq edge
that sampled ``rst_n`` low. The dividers of the reset mend (runs/reset.rst) stop through their two arming registers
and may rise, whole, on the first two clk_eq edges after the fall, as the plan (section Clocks) says, so ``make
signoff`` failed the divider simulations on every configuration of release 1.10. Commit 91c2710 takes the corrected
bench into tb/rre_divider_tb.sv unchanged and removes the pending row ``divider_bench_reset_stop``. The corrected
bench allows a rise in reset only on the first two clk_eq edges that sample ``rst_n`` low after a fall outside scan
mode, asks both divided clocks low from the third, and fails any falling edge of clk_h or clk_q outside scan mode that
does not lie on a clk_eq rising edge, except a level that the bypass muxes switch at a change of ``scan_mode``. The
scan exit revision's bench patch applies to it unchanged.

Divider simulations before and after
------------------------------------

RTL simulations, seeds 1 to 8 from both starts (``DIVIDER_SEEDS="1 2 3 4 5 6 7 8"``), each from a clone with an empty
build folder: 32396db has the bench of release 1.2, 91c2710 the corrected one, and the RTL is the same.

=============================================  =====================================  =====================================
Target                                         32396db (bench of release 1.2)         91c2710 (corrected bench)
=============================================  =====================================  =====================================
``make divider-sim``                           16 of 16 runs fail, 52 errors, every   16 of 16 runs pass
                                               one "divided clock rises in reset"
``make eco-divider-sim``                       16 of 16 fail, 102 errors: 101 rises   13 of 16 pass; the random starts of
                                               in reset, 1 ``cmd_ready`` early at     seeds 3, 4 and 8 fail at power-up
                                               power-up (seed 8, random start)        (4 errors, below)
``make eco-divider-sim DERIVATIVE=m128b``      the same as the line above             the same as the line above
=============================================  =====================================  =====================================

The four errors on the patched RTL all come in the power-up reset of a random two-state start: seeds 3 and 8 "divided
clock rises in reset" and "divided clock not low from the third clk_eq edge in reset" at 2.667 ns, seed 4 the second
of them, and seed 8 also "first clk_q edge with cmd_ready high is 8, expected 64". In those starts the scan exit
register starts cleared, so the synchronizers' clear never falls and ``rre_sync`` keeps its random contents, the
weakness of the RTL model that runs/eco_scan_exit.rst lists for seeds 3 and 8; the new check from the third edge adds
seed 4. ``make signoff`` runs seeds 1 and 2, which pass.

On V1's routed netlists, ``make eco-divider-sim-netlist DIVIDER_SEEDS="3 4 5 6 7 8"`` after the sign-off runs below:
12 of 12 runs pass on rre-scan-exit and 12 of 12 on m128b, so the power-up failures above
belong to the RTL model alone.

Run V1
------

From clones of 91c2710, each with an empty build folder, ``make signoff THREADS=<n> SIGNOFF_JOBS=<j>
SIGNOFF_ARGS=--record`` for each configuration that release 1.10 keeps: the bases and revision B at the thread counts
of their layouts in runs Q4 and Q5 (4 and 8), m128-1g25 at Q3's 4, three or four side by side. m128-1g25's first run
was stopped by hand in its sign-off stage, when four sign-off runs left 8 GB of memory free, and was run again from an
empty build folder after the bases had ended.

====================  ===========  ==========================  ===================  ========================================
Configuration         Threads,     Final DEF (first 16 hex of  Sign-off             ``make signoff``
                      jobs         SHA-256)
====================  ===========  ==========================  ===================  ========================================
rre                   4, 4         90536024ba32eaea (Q4's)     PASS, 28 passed      exit 0 with the scan exit revision,
rre-scan-exit         (on rre)     7ef556aa8f4ef0ab (Q4's)     PASS, 29 passed      every project check passing, 85 min
rre-1g25              4, 4         e1961f6d088504b4 (Q4's)     PASS, 28 passed      exit 0 with the scan exit revision,
rre-1g25-scan-exit    (on 1g25)    874a4c67b8d62a17 (Q4's)     PASS, 29 passed      every project check passing, 84 min
rre-m128-1g25         4, 4         7fbf190f62ef133b (Q3's)     PASS, 28 passed      exit 0, every project check passing,
                                                                                    36 min
rre-m128b             8, 6         6a5b1d9b0c9e4989 (Q5's)     PASS, 29 passed      exit 0, every project check passing,
                                                                                    60 min
rre-m128b-1g25        8, 6         77ee53b2314fc7e2 (Q5's)     PASS, 29 passed      exit 0, every project check passing,
                                                                                    57 min
====================  ===========  ==========================  ===================  ========================================

The layouts came out byte for byte as in runs Q3 to Q5, so every sign-off figure equals the row of runs/signoff.csv
that those runs recorded (15 figures a configuration, power to the third decimal). The divider simulations of ``make
signoff`` now pass on every configuration: ``divider-sim`` on the bases' RTL, ``eco-divider-sim`` and
``eco-divider-sim-netlist`` on the scan exit revisions' and the derivatives' patched RTL and routed netlists, and
``eco-divider-sim-base-netlist``, in which the unpatched bench must fail on the exit table alone, failing there as
expected (4 table errors a run).

From 91c2710 on V1's build folders, the release bars (run AR3, ``signoff run ... --release -j 3``, runs/release.rst)
passed on both grades of revision B: 30 passed, rebuilt 8 of 8 (the committed views and pattern files), record 17 of
17, in 36 and 34 minutes.

Integration tables
------------------

``make integration-tables RUN=V1 RUN_COMMIT=91c2710`` (scripts/integration_tables.py, new) ran on each hand-off layout
of V1 after its sign-off: the scan exit revisions of both bases, m128-1g25 and both grades of revision B. It runs the
crossing table on the sign-off command's parasitics and the ``scan_en`` report at SS and FF, and writes the pin,
insertion, crossing and ``scan_en`` tables and the chain lengths into doc/tables/, which doc/integration.rst includes.
It fails on a missing file or section, an unread line or a pin off its edge; it was seen to fail on a crossing report
cut after its first table and on a DEF with ``clk_eq`` moved off the south edge.
