==========================
Stuck-at test of revision B
==========================

Release 1.9 adds the capture mode to sign-off and stuck-at patterns to both grades of revision B (plan, section
Stuck-at test). The layouts are B3's: run A1 rebuilt them from commit 44f388b in empty build folders with the final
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
=====  =======  ==========================================================================================================

A1 ended in SIGNOFF PASS on both grades (29 passed, rebuilt 8 of 8: LEF, six Liberty models and the pattern file
equal to the committed ones). On ``m128b`` every project check passed, the pattern simulation and the fault injection
among them. On ``m128b-1g25`` the fault injection was killed by the out-of-memory killer (six simulation shards, one at
46 GB, while the other grade's run was still going), so that check failed and has not been run again on that grade.
--release was not run for release 1.9.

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
was needed (design review, finding 72). Sign-off's worst in A1 over all modes and corners: +44.7 / +9.1 ps
(``m128b``), +35.3 / +9.5 ps (``m128b-1g25``), as in B3. The three trees' insertion in capture is given by the review
(finding 72): at FF the clk_h and clk_q registers arrive about 22 ps before the clk_eq registers.

Patterns and coverage
=====================

From A1's ``make atpg`` (seed 1, four threads, backtrack limit 1000), equal byte for byte to A0's committed files:

=========================================  ==============  ==============  ===================
Figure                                     ``m128b``       ``m128b-1g25``  scan exit base (Ab)
=========================================  ==============  ==============  ===================
Faults, collapsed (uncollapsed)            236,313         243,964         273,324
                                           (321,406)       (328,502)       (364,060)
DT / DI, uncollapsed                       213,868 /       219,033 /       252,395 /
                                           55,593          54,975          54,710
UR / UT / UU, uncollapsed                  12,598 / 42 /   12,659 / 42 /   19,009 / 41 / 82
                                           78              94
AU (of it SRAM shadow), uncollapsed        39,227          41,699          37,823 (18,212)
                                           (25,324)        (27,766)
AB / ND                                    0 / 0           0 / 0           0 / 0
Fault coverage, collapsed                  85.27%          85.45%          83.12%
Test coverage, collapsed                   90.06%          90.12%          89.32%
Test coverage outside the shadow, coll.    94.57%          94.71%          92.99%
Test coverage outside the shadow, uncoll.  95.09%          95.16%          94.00%
Patterns after the chain test              389             365             521
Tester cycles at 100 MHz                   393,173         369,101         523,473
=========================================  ==============  ==============  ===================

The aim of 95% outside the SRAM shadow is missed on collapsed faults on both grades and met on uncollapsed ones. It
stands in signoff/pending. What limits it: scan enable stuck-at-0 faults are counted as detected by the chain test
only where a conservative analysis proves it (the cell and the rest of its chain unknown). A literal analysis gave
95.79%, but 7 of 50 faults that it credited passed both the chain test and every pattern in the simulation, so it was
dropped. Of 50 faults that the conservative rule left in AU, 43 fail the chain test in simulation, so the figure is a
lower bound. A faulty-machine simulation of the shift would recover them and was not written. Two attempts were made
(the literal and the conservative credit); the third was not. The held clk_h and clk_q resets cost about 1.8% outside
the shadow (finding 74), and observe and bypass logic at the SRAM ports would move most of the 10,679 collapsed
shadow faults into the detectable classes, about 4 points of test coverage overall (an estimate, no RTL change).

The engine's time on ``m128b`` was about 20 s, and the whole generation about one minute.

Pattern simulation and fault injection
======================================

A1, ``m128b``::

    PASS pattern-sim: 389 patterns, 2632065 bits compared, chain test 8016 bits
    PASS pattern-faults: 115 of 120 faults agree with the generator (AU 10, AU-shadow 10, DI 10, DT 60, UR 10,
      UT 10, UU 10; 12 units); 0 failing disagreements; 5 in the safe direction

A1, ``m128b-1g25``: ``PASS pattern-sim: 365 patterns, 2471449 bits compared, chain test 8016 bits``; the fault injection
failed (killed for memory, see above). The five safe disagreements on ``m128b`` are scan enable stuck-at-0 faults
that the generator counts AU and the chain test shows (``u_capture.pack[55]``, ``u_equalizer.eq_data[8]``,
``u_output.queue[81]``, ``u_regs.end_tag[15]``, a bank 4 read data register). The check fails on a detected fault
that passes (seen with one fault left unarmed on the packet unit) and on an undetectable one that fails; a safe
disagreement is listed and counted.

Release 1.7 rebuilt
===================

R2 gave M7 7b2ad16793d2956a, F3 7b87353efc99446d and X2 3de849fadd3a0198 / 0605635dd9f935e0 (final DEFs) and the
netlists d03779c21ecfd94a, b0059b4c6f1f0baf, 23b0e97d40439b2a and 663aaf66a2659801. The commits after b4d562b change
no layout stage input.

Not checked
===========

Transition and at-speed test, bridging faults, IDDQ, memory test of the SRAMs, and the base's capture timing were not
run. The fault injection on ``m128b-1g25``, --release and a CI dry run of release 1.9 were not run. The generator's
thread independence was compared at 1, 4 and 8 threads on the engine only, and the two grades' patterns were not
cross-applied (each file stops on the other's netlist checksum by design).
