Releases
========

Each release of ``rre`` is signed off from one commit with ``make signoff``, and its released configurations are then
judged by the sign-off command's release bars (``--release``), in which nothing may be open. The sections below, newest
first, give for each release what it added, the commit and runs of its sign-off, what it closed and its release bars.

Release 1.10
------------

Release 1.10 mends the asynchronous assertion of ``rst_n`` (runs/reset.rst, design review finding 86, interface
specification section Reset): only registers lie between ``rst_n`` and an SRAM input, a clock gate enable, a clock pin
or a divider register's input. The dividers start and stop through their two arming registers, the runout SRAM is
held through two clk_eq registers behind ``rst_main`` that change on no clk_q edge, and its clock gate takes the
requests alone. ``make reset-reach`` checks every netlist for such a path and ``make reset-write-sim`` drops
``rst_n`` around runout writes; ``make signoff`` runs both on every configuration and CI on each lane's synthesis.
The interface specification also closes eight gaps and two false statements (its section Ports gave one parameter
with a default of 10).

Every configuration that the release keeps was laid out again from empty build folders: the bases of both grades from
cb576fa with their scan exit ECO from c07d61e (run Q4), m128-1g25 from 36e9455 (run Q3), and both grades of revision B
from 322a574 (run Q5), whose final DEFs equal Q3's byte for byte. m128 (its layout missed the clk_h to clk_eq crossing
aim at the tree by 1.2 ps) and the two rail count revisions (their ECO does not apply to the new layouts) are
withdrawn; the rail count ECO runs at ae24116. The compact derivative was not signed off again: its runs from 36e9455
and 322a574 were stopped for memory beside the others and not finished in the release's time, so it is withdrawn too,
and release 1.5's layout builds at aeb5346.

The release is signed off from commit 91c2710, which takes the corrected divider bench, by run V1
(runs/divider_bench.rst): ``make signoff`` from empty build folders on every configuration that it keeps gave the final
DEFs of Q3 to Q5 byte for byte, SIGNOFF PASS, and every project check passing. From the same commit and V1's build
folders (run AR3)::

    signoff run signoff/rre-m128b.toml --release --out build/rre-m128b/release -j 3
    PASS  rebuilt      8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/rre-m128b-1g25.toml --release --out build/rre-m128b-1g25/release -j 3
    PASS  rebuilt      8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b-1g25: 30 passed; not applicable: frozen, antenna, levels, faults

The stuck-at coverage outside the SRAM shadow is 94.81% and 94.85% on the new layouts (aim 95%, signoff/pending). A CI
dry run of f69aa20 from a fresh clone with an empty HOME passed 51 steps in 18.7 minutes, beside the release bars; the
commits after it change documents, generated tables and run records only.

Release 1.9
-----------

Release 1.9 adds the stuck-at test to both grades of revision B (runs/stuck_at.rst, plan section Stuck-at test,
specification section Scan test): a capture mode at sign-off, stuck-at patterns from the project's generator (atpg/)
with their coverage, the patterns simulated through the ports of the routed netlists with faults switched in, and
the capture Liberty and the pattern files in the committed views. The plan section was reviewed before the capture
runs and the pattern generation (design review, findings 72 to 85). No capture fix was needed, so the layouts are
B3's.

From commit 9b90b19 and empty build folders, ``make signoff DERIVATIVE=m128b THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_ARGS=--record PATTERN_FAULT_JOBS=6`` and the same for ``m128b-1g25`` (run A3, side by side) rebuilt B3's final
DEFs byte for byte (f3dd8ea14f996ee7, f2d43a3907006d8a) and ended in SIGNOFF PASS on both (29 passed, rebuilt 8 of 8
with the pattern files), with every project check passing, the pattern simulation (389 and 365 patterns) and the
fault injection (116 and 117 of 120 faults agree, 0 failing disagreements) among them. Sign-off's worst slack over
all modes and corners is +44.7 / +9.1 ps and +35.3 / +9.5 ps, as in B3. The record figures equal A1's rows. From the
same commit and build folders::

    signoff run signoff/rre-m128b.toml --release --out build/rre-m128b/release -j 4
    PASS  rebuilt      8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/rre-m128b-1g25.toml --release --out build/rre-m128b-1g25/release -j 4
    PASS  rebuilt      8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b-1g25: 30 passed; not applicable: frozen, antenna, levels, faults

The coverage aim outside the SRAM shadow (95%) is missed on collapsed faults after three attempts, 94.75% and 94.82%
(95.17% and 95.18% uncollapsed), and stands in signoff/pending with the best figure and what limits it
(runs/stuck_at.rst). A CI dry run of c35718e from a fresh clone with an empty HOME passed (43 steps). Release 1.7's
configurations rebuild byte-identical from b4d562b (run R2), and the commits after it change no layout stage input.
Run A1 (44f388b) had passed sign-off on both grades and lost the 1.25 GHz fault injection to memory; its generator
counted 378 and 385 scan enable faults detected that not every start state shows (runs/stuck_at.rst, Findings).

Release 1.8
-----------

Release 1.8 is revision B of the memory derivative, ``rre-m128b`` at 1.125 GHz and ``rre-m128b-1g25`` at 1.25 GHz
(runs/m128b.rst, plan section Revision B). The rail count patches of release 1.7 are in the patched RTL from synthesis
on, and both grades are laid out afresh on m128's outline and floorplan. Both grades put SRAM input hold delay at the
pins, the post-route ECO included, and hold the port buffers; every SRAM clock branch has a BUFx16f feed and an ICGx5
gate, a pin left late by the balancing is fed again, and the clock tree stage stops if a pin misses its lead. The LEF
abstract and the four Liberty models of each grade are committed in views/ and judged under ``[[rebuilt]]``. The plan
section was reviewed before the release runs (design review, findings 63 to 71).

From commit dc22f36 and empty build folders, ``make signoff DERIVATIVE=m128b THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_ARGS=--record`` and the same for ``m128b-1g25`` (run B3, the second started once the first had reached its
GDS) ended in SIGNOFF PASS on both with every project check passing. ``m128b``: setup +44.7 ps, hold +9.1 ps,
90.30 mW, drop 1.32%. ``m128b-1g25``: setup +35.3 ps, hold +9.5 ps, 100.34 mW, drop 1.46%. The rebuilt check found
the committed views equal to those just built on both. Run B1 (96c540e) had passed
sign-off on m128b and failed the hand-off simulation, and B2 (fb05786) passed sign-off on both and failed the gate
mutants, both on the locked bench, which reads RAILS as unmapped; the project's own bench runs now take the patched
bench. Their record rows were committed in 1ef92f7, and from that commit on the same build folders::

    signoff run signoff/rre-m128b.toml --release --out build/rre-m128b/release -j 7
    PASS  rebuilt      5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/rre-m128b-1g25.toml --release --out build/rre-m128b-1g25/release -j 6
    PASS  rebuilt      5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128b-1g25: 30 passed; not applicable: frozen, antenna, levels, faults

The hand-off views of both grades read back with ``handoff-check: PASS, 10 parts``.

Release 1.7's configurations are unchanged: from commit fb05786, whose layout inputs dc22f36 keeps, ``make
rails-layout`` of ``m128-rails`` and ``m128-1g25-rails`` in an empty build folder (run R1, 4 threads) gave the final
DEFs of M7 (7b2ad16793d2956a), F3 (7b87353efc99446d) and X2 (3de849fadd3a0198 and 0605635dd9f935e0), and the
netlists d03779c21ecfd94a and b0059b4c6f1f0baf. CI gains a lane for revision B; a dry run from a fresh clone of
1ef92f7 with an empty HOME passed 41 steps in 10.0 minutes.

Release 1.7
-----------

Release 1.7 adds the register RAILS at 0x07, the count of output positions on the 8-bit rails, to both grades of the
memory derivative as a functional ECO on their signed-off routed layouts, M7's and F3's (runs/eco_rails.rst, plan
section Rail count revision). The revisions are ``rre-m128-rails`` and ``rre-m128-1g25-rails``. Their RTL and bench
are patches in eco/rails, reviewed before the RTL was written (design review, findings 52 to 62). One ECO stage
(flow/eco_functional.tcl) copies the new and changed registers' cones from the patched synthesis into a copy of each
final database, sweeps the dead gates, legalizes the new cells around locked old ones, stitches the new flops into the
nearest chain and hangs them on the nearest leaf, repairs hold on the new paths and routes the changed nets.

From commit 5c6acbc and empty build folders, ``make signoff DERIVATIVE=m128-rails THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_ARGS=--record`` and the same for ``m128-1g25-rails`` (run X2, 44 minutes side by side, the bases built one
after the other first) built the bases byte-identical to M7 and F3 and ended in SIGNOFF PASS on all four
configurations with every project check passing. ``m128-rails``: setup +56.1 ps, hold +8.1 ps, 324 cells added, 58
removed, none moved, 678 nets rerouted, 90.33 mW. ``m128-1g25-rails``: setup +45.9 ps, hold +8.5 ps, 319 added, 59
removed, none moved, 620 nets rerouted, 100.23 mW. The first pair of runs (X1, 695a85d) failed ``m128-rails`` on its
own nets_rerouted bound (678 against 668), which had left out the removed gates' nets; the bound is now counted from the
synthesis (866 and 878). Their record rows were committed in e843036, and from that commit on the same build folders::

    signoff run signoff/rre-m128-rails.toml --release --out build/rre-m128-rails/release -j 7
    SIGNOFF PASS rre-m128-rails: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/rre-m128-1g25-rails.toml --release --out build/rre-m128-1g25-rails/release -j 7
    SIGNOFF PASS rre-m128-1g25-rails: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views of both revisions read back with ``handoff-check: PASS, 10 parts``. ``make scan-en-report`` measures
``scan_en`` at every scan and clock gate enable on F3 (1,722 ps at SS against the 10 ns scan clock), which no mode
times. CI gains the revisions' lock and design checks, the patched bench, the revision bench and its mutants; a dry run from a
fresh clone of e843036 with an empty HOME passed 36 steps in 8.7 minutes.

Release 1.6
-----------

Release 1.6 adds the memory derivative at the 1.25 GHz grade, ``m128-1g25``: release 1.5's m128 with clk_eq at
0.800 ns, clk_h at 1.600 ns and clk_q at 3.200 ns on the same RTL, outline and floorplan (runs/m128_1g25.rst, plan
section Memory derivative at 1.25 GHz). The lock adds its limits (signoff/rre-m128-1g25.limits.toml, the SRAM power
table scaled by 1.25 / 1.125), which its configuration signoff/rre-m128-1g25.toml includes, with goals of 45,200 um2
and 111 mW. The first layout with m128's settings (run F1) failed the port buffer check at ``rst_n`` and had +9.1 ps of
setup, on the capture write data to the far sample banks, which carried hold buffers meant for the near banks. The
grade's two settings put that hold delay at each SRAM pin and hold the port buffers (run F2).

From commit 4a5f053 and an empty build folder, ``make signoff DERIVATIVE=m128-1g25 THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` (run F3, 26.6 minutes) ended in ``SIGNOFF PASS rre-m128-1g25: 28 passed`` with every project
check passing: setup +45.9 ps, hold +9.7 ps, 100.17 mW on the workload, drop 1.46% and 0.85%, die 45,072 um2. Its
record rows were committed in 4ba41c5, and from that commit on the same build folder::

    signoff run signoff/rre-m128-1g25.toml --release --out build/rre-m128-1g25/release -j 8

    PASS  lock         3 of 3 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of F3's layout read back with ``handoff-check: PASS, 10 parts`` (runs/handoff.rst). Release 1.5's
configurations (``rre``, ``rre-scan-exit``, ``rre-1g25``, ``rre-1g25-scan-exit``, ``rre-compact``, ``rre-m128``)
build byte-identical synthesized netlists and final DEFs from 4a5f053 and from aeb5346, so their runs and record rows
stand. CI runs its steps in lanes, one per build folder, and gained the grade's configuration, placement, test-enable
mutants, floorplan check and early checks. A CI dry run from a fresh clone of f8c844c with an empty HOME passed 31
steps in 7.0 minutes.

Closed in release 1.6:

* The memory derivative at 1.25 GHz, signed off with every project check passing (run F3), under both goals.
* The hand-off read-back no longer times the clock gates' test-enable checks in shift, which the layout's timing and
  the sign-off command do not time either; on F2's layout it had read -78.3 ps there.

Release 1.5
-----------

Release 1.5 adds the memory derivative ``m128`` and lays the compact derivative out again with the tap gate fix
(runs/m128.rst). Each of m128's seven sample banks is two ``fakeram_256x128`` macros at one address, the word split at
bit 128, selected by the define ``RRE_SAMPLE_M128``, with compact's function, clock gates and outline, 17 SRAMs on the
same die. The plan derives the bank, its clock gates (one beside each half's clock pin) and two floorplans (section
Memory derivative). A review found findings 45 to 51 (design review). Both floorplans were compared at global route
(runs M1 and M2), and A, with a bank's halves facing each other across a channel of their own, was kept.
runs/pictures/m128_domains.png draws the layout of run M6, which run M7 signed off unchanged, with its 14 sample halves
in the south row.

The release also fixes two findings of release 1.4. The tap banks' clock gates now open on clk_eq registers only, and
the clock report takes every gate as a capture point of the crossings into its enable and fails on release 1.4's
layout. The grid blend test and new gate mutants close the mutant gaps.

Release 1.5 was signed off from commit aeb5346 and empty build folders, with SIGNOFF PASS on ``rre-m128``,
``rre-compact``, ``rre`` and ``rre-scan-exit`` (runs M7, C8, S9 and S10). Its first sign-off runs, from commit 8b32449
and empty build folders (M6 for m128, C7 for compact, whose netlist the gate fix changed), passed every check but
power, ir and the power goal: the locked limits then gave the SRAM power of the 256x256 and of the 256x128 in one table
that every configuration includes, and the sign-off command stops those checks on an entry whose macro the layout does
not hold (design review, finding 45). Run M6 took 31 minutes at 8 threads and 8 jobs, beside run C7 at 4 and 4. The
``--release`` bars, run from c2ae969 with their other record rows, failed on the same three checks (26 passed each).

The lock now gives m128 limits of its own (signoff/rre-m128.limits.toml, the 256x128 in its SRAM power table), rre's
limits are release 1.4's again and name the 256x256, and signoff/rre-m128.toml includes its own limits. ``signoff lock``
passes and no row is left in signoff/pending. From commit aeb5346 and one empty build folder, side by side:

* ``make signoff DERIVATIVE=m128 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` (run M7, 33 minutes): ``SIGNOFF PASS
  rre-m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with every project check
  passing. Setup +56.0 ps, hold +7.9 ps, insertion at most 379 ps, skew at most 48.4 ps in a domain and 49.2 ps across
  crossings at the tree (aim 70), SLVT 12.4%, 90.28 mW on the workload (goal 100), drop 1.32% and 0.92%, die
  45,072 um2 (goal 45,200).
* ``make signoff DERIVATIVE=compact THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` (run C8, 48 minutes): ``SIGNOFF
  PASS rre-compact: 28 passed``, with every project check passing. Setup +39.3 ps, hold +9.2 ps, 88.97 mW, drop 0.95%
  and 0.68%.
* ``make signoff THREADS=4 SIGNOFF_JOBS=4`` (runs S9 and S10 at 1.125 GHz, without ``--record``, 87 minutes for both):
  ``SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` with ``PASS  record  17 of
  17 items passed`` on the committed rows, then ``SIGNOFF PASS rre-scan-exit: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`` (record 17 of 17), with every project check of both passing.

M7 and C8 have the layouts of M6 and C7 (byte-identical synthesized netlists and final DEFs), and their power and drop
equal the figures that release 1.5's first runs took from a copy of the limits. The base's layouts, S9 and S10, are
byte-identical in their global route, routed and final DEFs to those of a build of release 1.2's commit 972635e made
beside them, so the flow settings of release 1.5 (``sram_retarget``, ``port_buffers_kept``, the tree crossing aim)
do not reach the base. The 1.25 GHz grade and its revision were not signed off again: their synthesized netlists are
byte-identical to release 1.4's, and the same settings are off for them, as for the 1.125 GHz base.

Compact's setup fell from +54.4 ps (P5) to +39.3 ps through repair's draw, not the tree. runs/m128.rst (Compact's
setup, P5 against C7) divides the loss between the netlist (9.7 ps) and release 1.5's two flow settings (5.4 ps,
through the port buffer that they put back), and keeps both settings. The hand-off views of both derivatives read back
with ``make handoff-check``, 10 parts each (runs/handoff.rst).

Closed in release 1.5:

* The memory derivative ``m128`` on compact's outline with 17 SRAMs, signed off with every project check passing (run
  M7), and compact signed off again (run C8). Its scan chains hold every register that compact's hold, by name, with
  each bank's read register split into its halves.
* The locked SRAM power table: m128 has limits of its own, so both derivatives and the base run the power and drop
  checks (design review, finding 45), and no tool row is left in signoff/pending.
* The tap banks' gate enables no longer cross from clk_q (design review, finding 41), and the clock report counts a
  gate as the capture point of the crossings into its enable. It fails on release 1.4's layout (81.5 ps at the tree)
  and finds no gate pair on M6 and C7.
* The crossing skew at the tree stage is held to 70 ps on both derivatives (49.2 ps on m128, 62.2 ps on compact,
  against 77.9 ps in release 1.4), with each SRAM pin held to its lead again after the trees are balanced.
* Every gate has a late mutant and a test-enable mutant, and the grid blend test catches the tap banks' read-register
  open mutant, which survived in release 1.4 (runs/m128.rst, Mutants).
* A port buffer that timing-driven placement took out is put back on the derivatives (run C6 had failed
  ``port_buffers`` at ``smp_valid``).

The record rows of both derivatives gained their power figures (rre-m128 90.277 mW, rre-compact 88.975 mW; every other
row unchanged) and were committed in 9a02a5c. From that commit, on the same build folders, ``--release`` passed on
``rre-m128`` and ``rre-compact``::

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

Release 1.4
-----------

Release 1.4 gates the clocks of the compact derivative (runs/power.rst) to recover its power. Clock gates stand before
the ten SRAM clock pins, enabled by each SRAM's ``ce``, and on 3,524 register bits that hold for many cycles. The
define ``RRE_POWER_GATES`` selects them, so that release 1.2's configurations build the same netlists as before. The
plan derives each measure (section Power) and was reviewed (design review, findings 36 to 44). Measured with the
sign-off command's power check on routed layouts, the SRAM gates took the workload's power from 122.0 to 94.8 mW (run
P1) and the register gates to 88.8 mW (run P2). runs/pictures/power_domains.png draws the layout of run P5 with its
clock gates in yellow.

The compact derivative was signed off from commit 4c6453e (run P5). From an empty build folder, ``make signoff
DERIVATIVE=compact SIGNOFF_ARGS=--record`` ended in SIGNOFF PASS for rre-compact with its new goal of at most 100 mW
met (88.9 mW) and every project check passing, the new gate mutant test included (run P5, 21 minutes at 8 threads and
8 jobs). Its hand-off views come from ``make handoff DERIVATIVE=compact``, and ``make signoff DERIVATIVE=compact`` on
commit 4c6453e builds release 1.4's derivative again.

Release 1.2's configurations were not signed off again. Without the define the RTL builds the same netlists (the
synthesized netlists of ``rre``, ``rre-1g25`` and both scan exit revisions are byte-identical to release 1.3's), and
the flow changes of this release act only through settings that the compact derivative sets: from commit 4c6453e both
bases were built again through every stage, and their global route, routed and final DEFs are byte-identical to those
of runs S5 and S6. The revisions' ECO scripts and constraints have not changed since 17937f1. Their record rows stand.

Closed in release 1.4:

* Power on the compact derivative: 88.9 mW on the workload at TT, under the goal of 100 mW, against 122.0 mW. The ten
  SRAMs' clock pins drew 28.0 mW and now draw 0.75 mW, and the registers and the tree 14.0 mW, now 8.2 mW. Setup is
  +54.4 ps and hold +9.5 ps, insertion at most 392 ps and skew at most 77.9 ps across crossings, all through the gates.
* The layout's own timer now sees what lies behind a clock gate in shift (a gate whose test enable is held passes no
  rising edge in it), and the ECO keeps 5 ps of hold and 10% of slew in hand on the derivative. Run P4 had missed hold
  by 1.0 ps in shift at a gated SRAM's inputs without them.

Its record rows were committed in 297204b, and the release bars then passed on its configuration in 13 minutes::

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

Release 1.3
-----------

Release 1.3 (commit 36e31e3) adds the compact derivative (runs/compact.rst): release 1.2's function (the scan exit
revision's patched RTL) synthesized and laid out in full on a die of 45,072 um2, under the goal of 45,200 um2 (80% of
release 1.2's), at 1.125 GHz with every other target of the specification unchanged. Two floorplans were derived in
the plan (section Compact derivative), reviewed, and compared at placement and global route (runs C1 and C2), and the
single sample row at 2:1 was kept. runs/pictures/compact_domains.png draws the layout of run C3 with its spares in
magenta.

The compact derivative was signed off from commit 17937f1 (run C3). From an empty build folder, ``make signoff
DERIVATIVE=compact SIGNOFF_ARGS=--record`` ended in SIGNOFF PASS for rre-compact with every project check passing (run
C3, 27 minutes). Its hand-off views come from ``make handoff DERIVATIVE=compact``. Release 1.3's derivative, without
gates, is built again by ``make signoff DERIVATIVE=compact`` on commit 36e31e3.

The derivative changed files that release 1.2's flow reads (flow/settings.tcl, floorplan.tcl, spares.tcl and
clock_tree.tcl, scripts/check_floorplan.tcl, the Makefile and sim.mk), each in a way that leaves the base's stages as
they were. Both grades were therefore signed off again from commit 17937f1 with empty build folders, ``make signoff
SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` and the same with ``GRADE=1g25``, side by side with run C3. All four
configurations (``rre``, ``rre-scan-exit``, ``rre-1g25`` and ``rre-1g25-scan-exit``) ended in SIGNOFF PASS with every
project check passing (runs S5 to S8), and every figure that runs/signoff.csv records came out equal to runs S1 to S4,
so the file did not change and their record rows stand::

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

The two base runs took about 100 minutes each at 3 sign-off jobs, beside run C3, the derivative's release bars, its
hand-off and a CI run. The frozen tables of both scan exit revisions now list V4 as well, and the frozen check of both
ECO configurations passes with it (runs/eco_scan_exit.rst).

Closed in release 1.3:

* The compact derivative at 80% of the die area. Floorplan A keeps release 1.2's arrangement on a 300.24 x 150.12 um
  die (the sample row with 12 to 13 um channels, the tap banks over a 15 um strip), with the spare set's 40 groups placed
  anew over the logic. Repair aims 25 ps past zero, and the sign-off setup slack is +42.9 ps.
* The frozen tables of both scan exit revisions list V4 beside V5 to V8 and M5 to M9, and the frozen check passes with
  it on both ECO layouts of release 1.2 (runs/eco_scan_exit.rst) and again in runs S7 and S8.

Its record rows were committed in 0049436, and the release bars then passed on its configuration in 19 minutes::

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

Release 1.2
-----------

Release 1.2 adds spare cells to the base of both grades and the scan exit revision as a metal-only ECO on each
(runs/spares.rst, runs/eco_scan_exit.rst). The spare set sits in the base layers, and the ECO fixes the race at the
exit from scan mode. The hand-off views are the ECO's. At this release RTL freeze stood at commit c48b949: rtl/ had
not changed, and the revision's RTL and bench changes are patches in eco/scan_exit/ that make applies to a copy. The
release keeps release 1.0's floorplan, and runs/pictures/spares_1g125.png draws the spare cells of run S1 in magenta.

From commit 972635e and empty build folders, ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1g25
SIGNOFF_ARGS=--record`` ran side by side at 7 jobs each, 48 minutes each (24 for the base and 21 for the ECO), and
ended in SIGNOFF PASS for all four configurations with every project check passing (runs S1 to S4).

Closed in release 1.2:

* The scan exit race. In the base, when ``scan_mode`` falls with clk_eq high, the clk_eq bypass mux gives the clk_eq
  logic a rising edge on the same event that releases the clk_eq reset synchronizer's clear. The revision releases the
  synchronizers on the first falling edge of the clk_eq pin after the fall, so the exit is the same at both levels of
  clk_eq and with clk_eq stopped (interface specification, Leaving scan mode). It used 2 of the 480 spare cells, moved
  no cell, and rerouted 7 nets on M2 to M4, with M5 to M9 unchanged.

The record rows of runs S1 to S4 were committed in 7721f1c, and the release bars were then run on both ECO
configurations, side by side at 7 jobs, in 19 minutes::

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

Release 1.1 adds the 1.25 GHz grade on the same RTL and die (runs/grade_1g25.rst). Both grades, without spares, stay
buildable from its commit 8807060, and runs/pictures/grade_1g25_domains.png draws the 1.25 GHz layout.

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

Release 1.0 is the 1.125 GHz base at commit 62deb21 (run R7), and it stays buildable from that commit. Its routed
layout by clock domain is doc/rre_floorplan.png, and doc/rre_layout.png draws every layer. ``make signoff`` took 23
minutes for the base alone (runs R3 and R7, one at a time) and 47 minutes for the base alone on another machine.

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
