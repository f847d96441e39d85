===========================
Stuck-at test of revision B
===========================

Release 1.9 adds the capture mode to sign-off and stuck-at patterns to both grades of revision B (plan, section
Stuck-at test). The layouts are B3's: run A3 rebuilt them from commit 9b90b19 in empty build folders with the final
DEFs f3dd8ea14f996ee7 (``m128b``) and f2d43a3907006d8a (``m128b-1g25``), the checksums of B3.

Runs
====

=====  =======  ==========================================================================================================
Run    Commit   What it did
=====  =======  ==========================================================================================================
P1     220e15b  sign-off's timing and crossings with the capture mode on B3's layouts, both grades: PASS
P2     126af20  ``make views`` and ``handoff-check`` on B3's layouts: 14 parts PASS on both grades
A0     f217ab2  ``make views`` on B3's layouts: the committed pattern files (389 and 365 patterns)
Ab     44f388b  ``make atpg-base`` on the scan exit revision's netlist (2:1 base, built from 79d55bb)
A1     44f388b  ``make signoff DERIVATIVE=m128b`` and ``m128b-1g25``, THREADS=8, SIGNOFF_JOBS=7, --record, side by side
R2     b4d562b  ``make rails-layout`` of ``m128-rails`` and ``m128-1g25-rails`` in an empty build folder (4 threads)
F0     44f388b  ``make pattern-faults`` of ``m128b-1g25`` alone on A1's build, six shards: one shard passed 22 GB, stopped
G1     d4c05c9  ``atpg/generate.py`` with the shift simulation on A1's netlists, both grades (as ``make atpg``)
Ab2    d4c05c9  ``make atpg-base`` again, with the shift simulation
F1     c35718e  ``make pattern-faults`` of ``m128b-1g25`` on A1's build, a netlist copy a shard: FAIL, one failing
                disagreement (the bench's start state, see Findings)
F2     9b90b19  the same on both grades with G1's fault lists and the bench's known start state: PASS, PASS
F3     9b90b19  F2's ``m128b`` with ``PATTERN_FAULT_UNARMED=1``: FAIL as it must (one DT fault left unarmed passes)
A2     c35718e  as A1; stopped after five minutes when F1 failed
A3     9b90b19  ``make signoff DERIVATIVE=m128b`` and ``m128b-1g25``, THREADS=8, SIGNOFF_JOBS=7, --record,
                PATTERN_FAULT_JOBS=6, side by side, in empty build folders
AR     9b90b19  ``signoff run signoff/rre-m128b.toml --release`` and the same for ``m128b-1g25`` on A3's build folders
                (-j 4 each, side by side)
=====  =======  ==========================================================================================================

A3 ended in SIGNOFF PASS on both grades (29 passed, rebuilt 8 of 8: LEF, six Liberty models and the pattern file
equal to the committed ones), and ``make signoff`` exited 0 on both, so every project check passed, the pattern
simulation and the fault injection among them. The record figures that A3 wrote equal A1's rows in runs/signoff.csv.
From the same commit and build folders the release bars (run AR) passed on both grades, with the rebuilt check
covering the new views and the pattern files::

    signoff run signoff/rre-m128b.toml --release --out build/rre-m128b/release -j 4
    PASS  rebuilt      8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/rre-m128b-1g25.toml --release --out build/rre-m128b-1g25/release -j 4
    PASS  rebuilt      8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b-1g25: 30 passed; not applicable: frozen, antenna, levels, faults

Capture timing
==============

Worst slack (ps) by path class on B3's layout of ``m128b`` (``make path-classes``, sign-off parasitics), setup at SS
and hold at FF:

==========================  ============  ===========  =============  ============  ===============  ==============
Class                       Func setup    Func hold    Shift setup    Shift hold    Capture setup    Capture hold
==========================  ============  ===========  =============  ============  ===============  ==============
clk_eq registers            44.7          13.9         63.5           13.9          63.5             13.9
clk_h to clk_eq             274.0         44.3         9,173.3        27.9          9,173.3          27.9
clk_q to clk_eq             151.8         41.3         9,055.1        23.2          9,055.1          23.2
capture to SRAM write data  160.1         27.6         9,059.3        11.1          9,059.3          11.1
other SRAM inputs           180.9         22.8         8,889.3        17.2          8,889.3          17.2
scan inputs                 467.1         9.4          6,466.3        5.1           6,472.4          9.1
==========================  ============  ===========  =============  ============  ===============  ==============

Capture equals shift class by class, because shift already times the D pins on the same clocks, and no capture fix
was needed (design review, finding 72). Sign-off's worst in A3 over all modes and corners: +44.7 / +9.1 ps
(``m128b``), +35.3 / +9.5 ps (``m128b-1g25``), as in B3. The three trees' insertion in capture is given by the review
(finding 72): at FF the clk_h and clk_q registers arrive about 22 ps before the clk_eq registers.

Patterns and coverage
=====================

From A3's ``make atpg`` (seed 1, four threads, backtrack limit 1000), with the pattern files equal byte for byte to
A0's committed ones, and for the base from ``make atpg-base`` at commit d4c05c9 (run Ab2):

=========================================  ==============  ==============  ===================
Figure                                     ``m128b``       ``m128b-1g25``  scan exit base (Ab2)
=========================================  ==============  ==============  ===================
Faults, collapsed (uncollapsed)            236,313         243,964         273,324
                                           (321,406)       (328,502)       (364,060)
DT / DI, uncollapsed                       213,868 /       219,033 /       252,395 /
                                           55,797          55,040          54,999
UR / UT / UU, uncollapsed                  12,598 / 42 /   12,659 / 42 /   19,009 / 41 / 82
                                           78              94
AU (of it SRAM shadow), uncollapsed        39,023          41,634          37,534 (18,212)
                                           (25,324)        (27,766)
AB / ND                                    0 / 0           0 / 0           0 / 0
Fault coverage, collapsed                  85.43%          85.55%          83.30%
Test coverage, collapsed                   90.23%          90.22%          89.52%
Test coverage outside the shadow, coll.    94.75%          94.82%          93.19%
Test coverage outside the shadow, uncoll.  95.17%          95.18%          94.09%
Patterns after the chain test              389             365             521
Tester cycles at 100 MHz                   393,173         369,101         523,473
=========================================  ==============  ==============  ===================

Test coverage by unit (collapsed; units as the generator's report assigns them, buffers with the unit that they
drive), from the same runs:

========================  ========  =======  ========  ========  =======  ========
Unit                      m128b     TC       outside   1g25      TC       outside
                          faults             shadow    faults             shadow
========================  ========  =======  ========  ========  =======  ========
clock network             1,084     95.66%   98.76%    1,050     95.14%   98.33%
ports and repair buffers  878       99.07%   99.07%    878       99.07%   99.07%
u_capture                 19,184    96.78%   96.78%    19,161    95.84%   95.84%
u_clocks                  127       44.09%   44.09%    138       40.15%   40.15%
u_equalizer               81,728    99.14%   99.14%    86,437    99.32%   99.32%
u_output                  11,499    93.09%   93.09%    11,512    93.94%   93.94%
u_packet                  10,371    88.72%   88.72%    10,374    88.28%   88.28%
u_position_model          18,676    75.92%   83.90%    18,665    76.04%   84.02%
u_regs                    5,468     98.89%   98.89%    5,560     97.77%   97.77%
u_resets                  681       70.71%   70.71%    673       71.27%   71.27%
u_sample_buffer           22,753    54.17%   76.91%    23,141    53.53%   76.99%
u_tap_interp              44,296    91.29%   96.33%    46,889    90.99%   96.19%
u_window                  19,568    99.85%   99.85%    19,486    99.84%   99.84%
========================  ========  =======  ========  ========  =======  ========

A1's figures, before the shift simulation, were 94.57%, 94.71% and 92.99% outside the shadow (collapsed); the
patterns are the same. Each generator run writes report.rst beside the pattern file with the figures per class, per
cause and per unit.

The aim of 95% outside the SRAM shadow is missed on collapsed faults on both grades (94.75% and 94.82%) and met on
uncollapsed ones (95.17% and 95.18%). It stands in signoff/pending after three attempts at the one class that holds
the gap, the scan enable stuck at its inactive value (about 5,500 uncollapsed faults a grade):

1. Literal flush credit (tried before A1 and not kept): a scan cell whose select is stuck
   counted detected wherever its D differs from its scan input in a flush phase. It gave 95.79% on ``m128b``, but 7 of
   50 faults that it credited passed both the chain test and every pattern in the simulation, so it was dropped.
2. Conservative flush credit (A1): the same, with the faulty cell and the rest of its chain unknown: 94.57% and
   94.71%.
3. Shift simulation (commit d4c05c9, this release's rule): the engine simulates every shift edge of the chain test
   three-valued from unknown states, with each fault in lanes of its own and the start values of the cells that it
   stops enumerated (the last stopped cell of each chain, then the states that a stopped clock gate's enable reads,
   then other stopped cells, at most five), and counts a fault only where every lane shows it at a strobed
   ``scan_out`` bit. It credits 582 and 450 more faults than rule 2 left (uncollapsed), and withdraws 378 and 385 of
   rule 2's credits: a buffer of the scan enable tree stops many cells of one chain at once, and a clock gate's test
   enable leaves its cells closed on an enable that they feed themselves, which the one-cell flush analysis did not
   see. The result, 94.75% and 94.82%, is the figure of this release.

What limits it: of the scan enable faults left in AU (5,315 and 5,460 uncollapsed), most stop a cell whose D follows
the flush or holds the cell's own value, so from some start state the chain test unloads exactly the flush. The
patterns' own loads and unloads would show many of them (A1's injection saw the patterns detect them), but the
generator credits no pattern with a scan enable fault; a sequential fault simulation of the patterns' shifting would
be the next step and was not written. A1's note that 43 of 50 such faults fail the chain test in simulation did not
hold as evidence: each fault run of the bench then started from the state that the run before it left, not from an
unknown one (see below). The held clk_h and clk_q resets cost about 1.8% outside the shadow (finding 74), and observe
and bypass logic at the SRAM ports would move most of the 10,679 collapsed shadow faults into the detectable classes,
about 4 points of test coverage overall (an estimate, no RTL change).

In A3, with both grades' runs side by side, the whole generation took 656 s on ``m128b`` and 686 s on
``m128b-1g25``, of which the engine's pattern search 30 and 33 s and the shift simulation 588 and 615 s (8,982 and
8,930 fault sites in 49,537 and 47,557 lanes, four threads).

Pattern simulation and fault injection
======================================

A3, ``m128b`` and ``m128b-1g25``::

    PASS pattern-sim: 389 patterns, 2632065 bits compared, chain test 8016 bits
    PASS pattern-faults: 116 of 120 faults agree with the generator (AU 10, AU-shadow 10, DI 10, DT 60, UR 10,
      UT 10, UU 10; 12 units); 0 failing disagreements (...); 4 in the safe direction (...)

    PASS pattern-sim: 365 patterns, 2471449 bits compared, chain test 8016 bits
    PASS pattern-faults: 117 of 120 faults agree with the generator (AU 10, AU-shadow 10, DI 10, DT 60, UR 10,
      UT 10, UU 10; 12 units); 0 failing disagreements (...); 3 in the safe direction (...)

Every pattern runs in the pattern simulation. The fault injection ran six shards of 20 faults a grade (933 s and
812 s side by side). The seven safe disagreements are scan enable faults stuck inactive that the generator leaves in
AU: the select pins of ``u_equalizer.g_lane[1].part_low[3]``, ``u_output.pending_data[11]``,
``u_packet.shift_rest[14]`` (shown by the patterns only) and ``u_regs.write_data[14]`` on ``m128b``, and of
``u_equalizer.g_lane[1].sum2[2][12]`` and ``u_regs.pes_drops[7]`` and the scan enable tree inverter ``rebuffer197``
(its output feeds select pins; the judge's cause text knows only select pins and says that no rule explains it) on
``m128b-1g25``. Each fault run now starts from the chain test's load (see below), one start state of many, and the
generator counts a scan enable fault only where every start state shows it, so these fall on the safe side. The
check fails on a detected fault that passes (seen before this release's changes with one fault left unarmed on the
packet unit, and again after them in run F3: ``FAIL pattern-faults`` with ``output162/A`` stuck-at-1, DT, left
unarmed) and on an undetectable one that fails, and it failed in run F1 on a real disagreement of the bench.

Findings of this release's runs
===============================

* The flush analysis over-credited scan enable faults (found by the shift simulation, fixed in d4c05c9): 378 and 385
  uncollapsed faults that it counted DI are not shown from every start state, mostly buffers of the scan enable tree
  that stop many cells of a chain at once and clock gate test enables whose cells feed the gate's own enable. They
  are AU now, and no release 1.9 figure counts them.
* The bench's fault runs started from what the run before left (fixed in 9b90b19). In run F1 on ``m128b-1g25``,
  ``clkbuf_1_0_0__10312_/A`` stuck-at-0 (DI, it stops a shift clock) held unknown values from the run before and
  passed the chain test with 3,006 unknown bits, a failing disagreement. Each fault run now first shifts the chain
  test's load into every chain with the fault-free netlist. The same bench weakness made A1's finding that 43 of 50
  AU scan enable faults fail the chain test no evidence for crediting them.
* One netlist copy with all 120 fault switches took one grade's simulation past 30 GB (A1's out-of-memory kill, seen
  again in F0), while copies with any 60 of the switches stayed under 1 GB. A search over subsets found no single
  switch or pair behind it, so the cause is not known. Each shard now compiles a copy with its own 20 switches
  (about 0.45 GB each) under an 8 GB virtual memory cap, so that such a shard fails its own run (fixed in c35718e).

Release 1.7 rebuilt
===================

R2 gave M7 7b2ad16793d2956a, F3 7b87353efc99446d and X2 3de849fadd3a0198 / 0605635dd9f935e0 (final DEFs) and the
netlists d03779c21ecfd94a, b0059b4c6f1f0baf, 23b0e97d40439b2a and 663aaf66a2659801. The commits after b4d562b change
no layout stage input.

Not checked
===========

Transition and at-speed test, bridging faults, IDDQ, memory test of the SRAMs, and the base's capture timing were not
run. The generator's thread independence was compared at 1, 4 and 8 threads on the engine's pattern search only,
and at 1 and 4 threads on the shift simulation's small test cases; the shift simulation has no random cross-check
against an independent simulator, and its credit was checked in the fault injection only through the 10 DI faults
a grade that the draw takes. The two grades' patterns were not cross-applied (each file stops on the other's
netlist checksum by design). The CI dry run was made on c35718e, before the bench change and these records.
