The asynchronous reset mend (release 1.10)
==========================================

The interface specification (section Reset) asserts ``rst_n`` asynchronously and keeps SRAM contents through a reset.
Up to release 1.9 the register that ``rst_n`` clears at once in the clk_q reset synchronizer reached the runout SRAM's
``ce`` through logic alone (``sram_ce = ~rst_main_q & ...``), and on every configuration with ``POWER_GATES`` of 1 or
more the enable of the clock gate in front of its clock pin too. The clk_eq synchronizer's output reached the D inputs
of ``div_h_reg`` and ``div_q_reg`` through ``divider_go``. A fall of ``rst_n`` inside the setup and hold window of the
clk_q edge that writes a runout word could tear the word in both of its wedges, or give a runt clk_q or clk_h pulse.
No simulation without delays shows it, and the constraints time ``rst_n`` only as a clk_eq input, which describes its
release alone (design review, finding 86).

The mend
--------

* The dividers start and stop from ``div_run_reg`` alone, the second of two plain registers behind the clk_eq
  synchronizer. After a fall of ``rst_n`` they may still rise, whole, on the first two clk_eq edges and are low from
  the third. ``scan_mode`` clears the two registers at once, so that a scan session with clk_eq stopped leaves no
  stale run state (commit 1474014).
* The runout SRAM's ``ce`` takes ``sram_hold``, which follows ``rst_main`` through two clk_eq registers, and
  ``scan_mode``, in place of the cleared synchronizer. ``sram_hold`` changes on the third clk_eq edge after the fall
  and on edge 18 after E0, neither of them a clk_q edge, so an access up to the second clk_eq edge after the fall
  completes whole and none follows before the reset ends (109c0af).
* The runout SRAM's clock gate takes the requests alone, from clk_q registers (``clock_enable``), so that no clk_eq
  register launches into a gate; with the SRAM held it may pass an edge at which ``ce`` is 0 (36e9455).

The first form (1474014) held the SRAM with one clk_eq register, which rises on the second clk_eq edge after the fall.
That edge can be a clk_q edge, and there RTL simulation gives the clk_q side the new value while the layout's hold
timing gives it the old one. The runout write simulation below found it: writes on that edge were lost in RTL. A
form with a clk_q register alone then made a stopped write on the first clk_q edge after the reset, which the locked
bench's resets test refuses (it asks that a PES beat on the fourth clk_q edge before the fall be lost, with the write
edge four clk_eq edges after the fall). The second form's gate enable made ``sram_hold`` the launch of a clk_eq to
clk_q gate pair, 73.7 ps at the tree stage on m128b (run Q2), over the derivatives' aim of 70 ps.

The interface specification's rule for PES beats near a fall (section Reset) follows the mend: a beat is written on
the fourth clk_q edge after the one that accepts it, and if ``rst_n`` falls before that edge it is still written when
that edge is one of the first two clk_eq edges after the fall, and lost when it comes later. A GRID_WRITE or
RUNOUT_WRITE may be lost if ``rst_n`` falls before the clk_q edge at which ``cmd_ready`` returns. The patches of the
scan exit and rail count revisions apply unchanged.

Tests
-----

* ``make reset-reach`` (scripts/reset_reach.py) lists every path through logic alone from ``rst_n``, or from a register
  that ``rst_n`` clears or sets asynchronously, to an SRAM input, a clock gate's enable or test enable, a clock pin, or
  an input of a register whose output reaches a clock pin, and fails on one; it also fails if it finds no ``rst_n``,
  no such register, no SRAM, no clock gate or no clock-making register. On m128b's synthesized netlist of the previous
  RTL (ae24116) it lists four paths: the runout macro's ``ce_in``, its gate's ``ENA``, and the D inputs of
  ``div_h_reg`` and ``div_q_reg``. On the mended RTL it finds none on the synthesized netlists of all seven
  configurations, and none on the routed netlists of the runs below (``reset-reach-final`` in ``make signoff``). CI
  runs it on each lane's synthesis, and its own test on three netlists in tests/cases/reset_reach (one path of each
  class, a clean netlist, and one without ``rst_n``: exit 1, 0 and 2).
* ``make reset-write-sim`` (sim/rre_reset_write_test.sv, 50 trials) starts a PES update of runout word 37, and then a
  RUNOUT_WRITE of it, again and again from a released block, and drops ``rst_n`` from 0.1 ns to 5.2 ns before the write
  edge in steps of a quarter clk_eq cycle, and once 0.3 ns after it. The word must hold its old or its new value whole,
  the new one exactly when the write edge is one of the first two clk_eq edges after the fall, its other wedge
  unchanged, and the runout SRAM's ``ce``, ``we``, address and data and the divider registers' D inputs may change only
  at a clk_eq rising edge. It passes on the mended RTL of the base and the derivatives (18 trials written, 32 kept)
  and fails on ae24116's RTL with 114 errors: ``ce_in`` and both divider inputs changing at the fall, and writes on the
  first edge after it lost. ``make signoff`` runs it on every configuration's RTL and CI on the base and m128b.
* The main bench passes on the mended RTL of every configuration (sign-off's bench check in the runs below). The reset
  bench passes on the base RTL and on the routed netlists; on the patched RTL it fails seed 2's random start, as
  before the mend (open item of the README).
* The locked divider bench fails "divided clock rises in reset" once for each ``rst_n`` pulse, six to seven errors a
  run, in ``divider-sim`` on the base and in ``eco-divider-sim``, ``eco-divider-sim-netlist`` and
  ``eco-divider-sim-base-netlist`` on the scan exit revisions and the derivatives. It asks that no divided clock rise
  on a clk_eq edge at which ``rst_n`` is already low, which only an asynchronous path from ``rst_n`` to the divider
  registers can give, and the specification's reset rule forbids that path. Every other check of the bench passes,
  the releases' first common edges among them (4 after E0, and 3 for the base's exit with clk_eq high, as before).
  The item stands in signoff/pending.

Runs
----

Every run below ran ``make signoff`` for its configuration with ``SIGNOFF_ARGS=--record`` from a clone of its commit
with an empty build folder: revision B at 8 layout threads and 5 to 7 sign-off jobs, every other configuration at 4
threads and 3 or 4 jobs, several side by side. The sign-off command's figures are the worst over modes and corners.

=====  ==========  ==============================  ============================================================================
Run    Commit      Configurations                  Result
=====  ==========  ==============================  ============================================================================
Q1     1474014     all seven                       stopped within minutes, before any verdict: the runout write simulation
                                                   showed the first form's race on a shared clk_eq and clk_q edge
Q2     109c0af     all seven                       m128b: clock report FAIL at the tree, sram_hold to the runout gate 73.7 ps
                                                   over the aim of 70; the other derivatives stopped. rre and rre-1g25:
                                                   sign-off FAIL on electrical, the rst_n port buffer taken out by repair,
                                                   and at 1.25 GHz 21 pins up to 482 ps of slew (limit 320) on one INVx1
Q3     36e9455     derivatives                     m128b and m128b-1g25: every check but rebuilt (the committed views were
                                                   B3's; at 1.25 GHz also routing, whose rules check was stopped for memory),
                                                   every project check but the divider bench's; views and record rows
                                                   committed in 322a574. m128-1g25: SIGNOFF PASS (+44.8 / +9.7 ps).
                                                   m128: clock report FAIL, clk_h to clk_eq 71.2 ps at the tree over the
                                                   aim of 70; withdrawn. m128-1g25-rails: the rail count ECO stopped at its
                                                   first scan chain; both rail count revisions withdrawn. compact: stopped
                                                   for memory, and again from 322a574 at its sign-off stage; not
                                                   finished, withdrawn
Q4     cb576fa,    rre, rre-1g25 and their scan    bases: SIGNOFF PASS, rre +29.7 / +7.9 ps, 121.96 mW, drop 1.30%;
       c07d61e     exit revisions                  rre-1g25 +59.4 / +8.3 ps, 127.33 mW, drop 1.41%. The sign-off stage was
                                                   stopped once for memory and run again in the same build folders, on the
                                                   same layouts. The scan exit edit of cb576fa stopped on the shared
                                                   inverter; c07d61e's edit (3 spares, 8 nets) ran on the same bases:
                                                   SIGNOFF PASS, 29 passed, frozen 18 of 18, goals 7 of 7 (0 cells added,
                                                   moved, removed or resized); rre-scan-exit +29.7 / +7.9 ps,
                                                   rre-1g25-scan-exit +58.1 / +8.3 ps. The 1.25 GHz revision's first
                                                   sign-off was stopped by the kernel for memory and run again
                                                   (``make eco-signoff``) on the same layout
Q5     322a574     m128b, m128b-1g25               final DEFs byte for byte Q3's (6a5b1d9b0c9e4989, 77ee53b2314fc7e2); SIGNOFF
                                                   PASS, 29 passed, rebuilt 8 of 8 on both; m128b +64.0 / +9.1 ps, 90.70 mW,
                                                   drop 1.32%; m128b-1g25 +39.8 / +6.3 ps, 100.39 mW, drop 1.45%. Patterns
                                                   399 and 373, pattern simulation and fault injection passing (117 of 120
                                                   agree on both, 0 failing disagreements)
AR2    322a574     m128b, m128b-1g25               release bars on Q5's build folders: SIGNOFF PASS on both, 30 passed, rebuilt 8 of 8,
                                                   record 17 of 17
=====  ==========  ==============================  ============================================================================

In every run above that reached the project checks, every one passed but the locked divider bench's (``divider-sim``
on the bases, ``eco-divider-sim``, ``eco-divider-sim-netlist`` and ``eco-divider-sim-base-netlist`` on the scan exit
revisions and the derivatives), which fail on "divided clock rises in reset" alone, as above. ``reset-reach`` found no
path on any synthesized or routed netlist, and ``reset-write-sim`` passed on every configuration's RTL.

Flow changes of the release
---------------------------

* The base layouts hold their port buffers and let the ECO repair slews over 290 ps (flow/grades.tcl, base_settings),
  as the derivatives have since releases 1.4 to 1.6; the derivatives' stage inputs are unchanged.
* The scan exit edit (eco/scan_exit/edit.tcl) handles a clear gate whose inverted scan_mode is shared with the
  dividers' arming registers: a second spare inverter of the same group serves the gate's pin, and the
  ``nets_rerouted`` goal of both scan exit configurations is 8.
* The gate mutants name the runout gate's enable ``clock_enable``.
