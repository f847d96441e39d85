===================
rre design review
===================

Before design work began, the architecture plan was reviewed against the requirements. The review worked concrete
cases through the plan step by step, recomputed its budgets, and kept only faults that it could show with a failing
case. Every fix below is in the plan and the interface specification as they stand. The last column gives the state of
the test or run that must show the fix, as of the sign-off run recorded in the runs record.

.. list-table:: Findings of the plan's review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - The last part-word is never written. 36,864 = 1,755 x 21 + 9, so word 1,755 never fills, the last 3 output beats
       and SECTOR_END never leave, and a 32-position sector never starts.
     - serious
     - At the sector length capture writes the part-word padded with zeros and counts it. The packing register clears
       at every sector start.
     - Bench runs ``+test=workload`` (36,864 positions) and ``+test=lengths`` (32 positions, back-to-back
       lengths that are not multiples of 21).
     - passes (workload prints 18,432 cycles; lengths)
   * - 2
     - In replay the samples are ready at once, but block 0's offset needs runout reads after the descriptor, so block 0
       ran on stale taps and the shortfall never recovered.
     - serious
     - Block 0 starts, and every switch happens, only when the next taps are valid. The position model starts on the
       descriptor and runs ahead through the offset queue.
     - Bench run ``+test=replay`` against the model. Assertion on the switch in ``rre_equalizer``.
     - passes (replay; assertion active in every run)
   * - 3
     - The divided-clock ports had no clock or phase at the boundary. A divider that restarts one clk_eq edge apart from
       a neighbour's leaves 36 ps of the 925 ps west budget and -54 ps on the east.
     - serious
     - ``div_phase[1:0]`` registered on clk_eq. ``rst_n`` release timed on clk_eq (input 444 ps) from one chip register
       for all blocks, and pulsed after every scan session.
     - Divider simulation after reset and after scan. ``rst_n`` and ``div_phase`` budgets in the timing groups of
       ``signoff run`` on the routed layout.
     - passes (divider simulation; both budgets met in the sign-off run)
   * - 4
     - ``rst_n`` stopped clk_h and clk_q, so their synchronous resets never acted. ``cmd_ready``, ``sts_valid`` and
       ``out_valid`` stayed high, and transfers were lost or repeated.
     - serious
     - Domain resets assert asynchronously and force the port handshakes idle at once. Each stays asserted for at least
       two cycles of its own clock after the dividers start.
     - Bench run ``+test=resets`` (``rst_n`` in mid-traffic, ports idle, an access on the first edge after
       release). Four-state reset simulation.
     - passes (resets run; reset simulation)
   * - 5
     - The divider restart after scan was untimed. ``scan_mode`` reaching the two divider registers on different edges
       restarts clk_q on a falling clk_h edge, and scanned divider flops restart from shifted values.
     - serious
     - ``scan_mode`` clears the clk_eq reset synchronizer, so the dividers restart from one synchronized flop. Divider
       and synchronizer flops are on no chain.
     - Divider simulation after scan shift. Chain check in the floorplan and scan check in CI.
     - passes (divider simulation after two scan sessions; chain check)
   * - 6
     - The 420 ps insertion limit was not met. Scan mux, divider, gate and bypass mux cost about 190 ps before the tree,
       a tree of this size takes about 300 ps in LVT on this kit, and the north-east clk_q sinks sat 320 um from the root.
     - serious
     - Dividers clocked from the input buffer, generated clocks on the bypass muxes, SLVT clock buffers allowed, clk_eq
       root delay only as skew needs. The plan derives 145 ps ahead of a tree of at most 260 ps. The first layout also
       held the clk_h and clk_q sinks within about 200 um of the clock pins; the measured trees showed that this was
       not needed, and placement is now free (second review below).
     - Insertion and skew script on the tree and routed databases, every sink, SS and FF.
     - passes (run R7: at most 358 ps at the tree and 326 ps routed, skew at most 51 ps)
   * - 7
     - With the offset queue full the position model stalled and dropped a one-cycle ``pes_valid``, so a long output
       stall lost a revolution of learning.
     - serious
     - PES learning never stalls and its read-modify-write wins the runout SRAM. Only offset generation waits. The
       specification gives the 16-cycle PES spacing and drops and counts a closer beat.
     - Bench run ``+test=stalls`` with PES traffic, runout read back and compared with the model.
     - passes (stalls run, 320 PES beats)
   * - 8
     - A bench assertion on the 12-cycle offset-to-taps bound cannot reach inside the design.
     - minor
     - Assertions in ``rre_tap_interp`` and ``rre_equalizer``. The bench checks from outside that ``out_valid`` never
       drops within a sector while ``out_ready`` is high.
     - The assertions must fire on a mutant that delays the taps.
     - assertions active in every run; seen to fire on a delayed copy during development, no kept mutant test
   * - 9
     - The throughput limit was stated from the first to the last beat, which leaves the last beat's two cycles
       uncounted.
     - minor
     - ``sector_cycles`` counts to the end of the last beat, 18,432 with no bubble against the limit of 18,500.
     - ``FIGURE sector_cycles`` line of the bench run ``+test=workload``.
     - passes (18,432)
   * - 10
     - In shift, scan_clk entering the three trees after unmatched delays skews the clk_eq tree against the divided
       trees.
     - minor
     - The three bypass muxes take scan_clk from one point.
     - Shift-mode hold at SS and FF in ``signoff run``.
     - passes (shift hold +8.5 ps at FF)
   * - 11
     - Scan ports left unconstrained in func mode fail the CI check for unconstrained endpoints.
     - minor
     - Scan ports are constrained in both modes (in func against clk_eq).
     - ``signoff run --early`` in CI.
     - passes (early run in CI)
   * - 12
     - SRAM and scan hold buffers (about 12,000 and 1,700) were missing from the size estimate, so a count from
       synthesis alone would overshoot 50,000 placed cells.
     - minor
     - Hold buffers shared ahead of the fan-out to the banks. ``TAPS`` is set from the synthesis and first placement
       counts.
     - Cell counts at synthesis and placement in ``runs/``.
     - recorded (TAPS record; 45,128 placed cells routed)

A second reading of the plan found three more cases. Their fixes
are in the plan and the interface specification.

.. list-table:: Findings of the second reading
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 13
     - Sample beats that arrive just after a descriptor are lost while the descriptor crosses to capture, so the sector
       is shifted by those positions.
     - serious
     - A fixed arming point. Position 0 is the first beat at the 8th clk_h edge or later after the clk_q edge of the
       descriptor's last word, and earlier beats are ignored by rule.
     - Bench runs that send sample beats before the arming point.
     - passes (every capture sector gets beats before its arming point)
   * - 14
     - clk_eq logic could leave reset while clk_h and clk_q registers still held requests from before the reset, and act
       on them.
     - serious
     - The clk_eq reset is held until both divided domains have clocked their synchronous resets, and is released
       first.
     - Four-state reset simulation started from random register contents. Bench run ``+test=resets``.
     - passes (reset simulation from random starts; resets run)
   * - 15
     - A reset of one domain during a sector left the other units waiting forever, with no SECTOR_END.
     - serious
     - Every single-domain reset aborts the sector in all units with one aborted SECTOR_END. A descriptor is accepted
       only when every unit is idle.
     - Bench run ``+test=resets`` (each reset alone in mid-traffic, then an access on the first edge after it ends).
     - passes (resets run, each soft reset in mid-sector)

Review of the floorplan change
==============================

Two changes to the floorplan were reviewed in the same way before the final layout: the die, not the core, became
exactly 2:1, and the clk_h and clk_q registers lost the region that held them within 200 um of the clock pins. The
review worked the insertion budget, skew, hold, port budgets, area, IR drop and the shift mode through the changed plan
with the figures of run R5, and found no serious fault.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 16
     - The outline was recomputed from the netlist's cell area on every run. With 5% more cell area the die would
       grow to 338.04 x 169.02 um with every check still passing, so the outline that the chip sees could move
       unnoticed.
     - moderate
     - The frozen outline (607 rows, 6,150 sites) stands in the flow's settings, and the starting utilization is
       checked against it.
     - Floorplan check, which fails when the die is not the frozen outline.
     - passes (failed on the earlier 334.26 x 169.29 um outline)
   * - 17
     - The insertion delays handed to the chip clock owner were still those of the fenced layout. A chip balanced on
       them would see the west and east ports 13.7 ps off at SS.
     - moderate
     - The integration notes take their insertion and crossing tables from the final sign-off run.
     - Clock report on the signed-off layout.
     - passes (run R7)
   * - 18
     - The first review's fix 6 still named the 200 um limit, and the plan still called the tree figures unmeasured.
     - minor
     - Fix 6 restated, and the plan gives the measured chain ahead of the trees (134 ps at SS) and the sink arrivals.
     - None (text).
     - done
   * - 19
     - The four divider registers run on the clk_eq input buffer at about 27 ps, against clk_eq tree sinks at 270 to
       321 ps, which reads as 294 ps of skew within clk_eq.
     - minor
     - The plan states that they are the sources of the divided clocks, outside the skew target, with every path to
       and from them timed with propagated clocks. The clock report lists them apart.
     - Clock report (divider row); slack in both modes.
     - passes (run R7)
   * - 20
     - The README gave the SRAM share of power as the specification's figures, which sum to 75 mW, while it quoted
       104.5 mW.
     - minor
     - The README gives the sign-off command's SRAM figure as the estimate it is.
     - None (text).
     - done

Review of the scan exit revision
================================

The plan of the scan exit revision (plan, section Scan exit revision) was reviewed against the interface specification
before its layout was made. The review worked exits with clk_eq low, high and stopped, a fall of ``scan_mode`` near a
falling clk_eq edge, scan_clk left high, ``rst_n`` low during the exit and released before and after the first falling
edge, scan entry, a CONTROL soft reset right after the exit, and the timing in both modes, on the RTL and in a probe
simulation. It found the cases below, and found the rest correct: every exit releases the synchronizers half a period
from any rising edge, ``rst_n`` still clears all six synchronizer flops at once, and no port takes a transfer before
E64 after an exit, even with random traffic through the session.

.. list-table:: Findings of the scan exit review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 21
     - ``rst_n`` is low when ``scan_mode`` falls in the low phase of clk_eq, and is released later in that same phase,
       before the next falling edge. The register is still clear, so the sequence starts one edge after the release's
       E0 (E5, E9, E65), where the base gives E4, E8, E64. The same happens with clk_eq stopped across the fall and
       the release, and at power-up if ``rst_n`` is released before clk_eq has fallen once.
     - serious
     - The integration notes ask that ``rst_n`` stay low for a running clk_eq cycle after ``scan_mode`` falls, and
       for a running clk_eq cycle in any reset pulse. The interface specification states the outcome of a shorter
       pulse (the later of the two E0s). Forcing the register set while ``rst_n`` is low was weighed and not taken:
       it needs a second asynchronous input whose release RTL simulation does not model, and an exception on a
       recovery path that cannot be met.
     - Divider simulation of the revision: releases at several points of the ``rst_n`` window, one cycle after the
       fall and sooner, with clk_eq running and stopped.
     - passes (S3, S4: every start of the revision's divider simulation at E4, E8, E64)
   * - 22
     - Counted from the first rising edge after the fall, as the base's table is, the revision gives E5, E9, E65 for
       an exit with clk_eq low and E4, E8, E64 with clk_eq high, so the plan's "same at both levels" holds only from
       another edge.
     - moderate
     - The interface specification counts the revision's exit from the first rising edge after the first falling
       edge that follows the fall (E0 after F0), and keeps the one-edge uncertainty of a fall close to a falling edge.
       The integration notes follow it.
     - Divider simulation of the revision (exits low, high, stopped low and high, scan_clk high).
     - passes (S3, S4)
   * - 23
     - The plan put a NAND2 and an inverter after the present clear gate. ``rst_n`` recovery into the clk_h
       synchronizer is the 1.25 GHz grade's worst setup path at +58.9 ps, and the two cells cost about 30 to 53 ps.
     - moderate
     - The register's output takes the place of ``scan_mode`` on the scan side of the present clear gate, so
       ``rst_n`` passes no added cell. Only the register and its clock inverter are spares.
     - Sign-off timing of the revision at both grades.
     - passes (S4: ``rst_n`` recovery +32.6 ps against the base's +34.0 ps, the cost of the longer clock root)
   * - 24
     - The register launches into the clk_h and clk_q synchronizers from a clock about 40 ps from the pin, against
       trees of about 300 ps, which the project's 80 ps crossing skew target does not allow for, and the clock report
       left the pair out without saying so.
     - minor
     - The plan names the register beside the divider registers, outside every skew group. The clock report lists
       its insertion and the slack of its paths.
     - Clock report of the revision (falling-edge rows); slack in both modes.
     - passes (S3: 44.1 ps insertion, +305.9 ps recovery at SS)
   * - 25
     - The plan and the layout edit described different circuits (pins of the register, the AND gates, the spare
       group). Both computed the same logic, but the edit took spares far from the clock root, with a long branch on
       the clk_eq pin's net.
     - minor
     - Plan and edit describe one circuit, built from the group beside the clock root.
     - None (text), and the edit's log of the spares that it takes.
     - done

Review of the compact derivative
================================

The plan of the compact derivative (plan, section Compact derivative) was reviewed against the specification before
either floorplan was compared. The review recomputed the outlines, the starting utilization, the channel loads, the
word routes, the track supply at the narrowest cuts, the tree's reach, the drop and the spare reach of both floorplans,
and checked the pin counts against their regions. It found the cases below and found the rest correct: both dies lie
under 45,200 um2 with exact aspects (one more row or site would exceed it), every pin region holds its pins, the word
routes leave over 400 ps, every channel holds five hold buffers an input under the 65% placement density, and the scan
exit register stays off the chains with hundreds of ps on its recovery and removal paths.

.. list-table:: Findings of the compact derivative review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 26
     - The settings aimed the starting utilization at 65.9% and 65.6%, from the macros' timing-model areas, while the
       plan and the floorplan check measure by the macro outlines (66.7%, 66.4%). The check passed by 0.16 points of
       its 1-point tolerance, and about 480 more cells at synthesis would have failed it.
     - moderate
     - The settings take the plan's figures, 0.667 and 0.664.
     - Floorplan check, utilization item.
     - passes (C3: 66.7%, aim 67%)
   * - 27
     - In B the five north macros have their clock pins at the north edge, 233 to 312 um from the root. Leading their
       registers by 30 ps puts bank 6's registers at about 403 ps, 17 ps inside the insertion limit, or its inputs need
       about 30 ps more hold delay.
     - moderate
     - None in the plan. The comparison at global route decides.
     - Clock tree of B (run C2): SRAM clock arrivals against their targets.
     - shown (C2: the five north macros 40 to 88 ps after their targets, clk_eq tree at 384 ps); B not kept
   * - 28
     - A's narrowest cut, under the even tap bank, carries the 240-bit tap bus with the 12-bit gain, not 200 bits, and
       the window's copy for the lane beyond the cut (156 bits): about 1,460 signals for 2,180 tracks, 1.5 times rather
       than 1.8.
     - moderate
     - Counts corrected in the plan.
     - Global route of A: overflow and its hot spot.
     - passes (C1 and C3: 2 tracks of overflow after repair, at the top of bank 3 beside the strip)
   * - 29
     - The plan counted four north macros in B. There are five (banks 4 to 6 and both tap banks).
     - minor
     - Plan corrected.
     - None (text).
     - done
   * - 30
     - The channel loads counted the bank wrappers' read registers at 0.29 um2 a bit, the plain flop. After scan
       insertion they are scan flops of 0.36 um2, so B's interpolator channel is at 51% and A's 12.5 um channel at 43%,
       not 46% and 39%. The runout rows left out its 64 read registers.
     - minor
     - Table recomputed. Every channel stays under 65%.
     - Detailed placement (no cell in a halo, legal placement).
     - passes (C3: halos and placement clean)
   * - 31
     - A's south pin region (x 158 to 180) does not contain the middle of the south edge (x 148). Its pins sit 7.1% of
       the width east of the middle, where release 1.2's gap held the middle.
     - minor
     - The plan states the offset and its cause (four macros with their channels must stand west of the gap). The
       floorplan check allows 10%, and the integration notes give the pin positions.
     - Floorplan check, clock gap item; integration notes.
     - passes (C3: 7.1%), stated
   * - 32
     - The plan expected A to do better on the drop at the die's corners, but A's bank 6 stands 3.67 um from the east
       edge, in the south-east corner, closer to a corner than release 1.2's worst spot.
     - minor
     - Plan names the corner as A's expected worst spot.
     - Static IR drop at sign-off.
     - passes (C3: 1.28% on VDD at bank 1's clock pin, 0.94% on VSS; the corner is not the worst spot)
   * - 33
     - The claim that no cell lies more than about 18 um from a grid group holds for square shares only. A share along
       a narrow channel is about 84 um long, and a cell at its end lies about 42 um away.
     - minor
     - Plan states the reach along channels. The run record gives the measured distances.
     - Distances of the placed logic cells to the nearest grid group (run record).
     - measured (C3: median 11.4 um, 99% within 34.6 um, farthest 111.5 um, Manhattan)
   * - 34
     - The read-stage budget left the 5% late derate off the SRAM's 240 ps arc: 553 ps, not 564.
     - minor
     - Formula corrected. The margin stays over 400 ps.
     - Sign-off timing (sample SRAM read paths).
     - done
   * - 35
     - B placed the position model but not the packet and register logic, although the packet ports are on the north
       edge.
     - minor
     - Plan places them in the band's east part under the north pins.
     - Run C2 (clk_q port paths at placement: cmd and sts +1,301 ps or more).
     - done

Review of the power plan
========================

The plan of release 1.4's power recovery (plan, section Power) was reviewed against the specification by a reader who
had no part in it, after the first layouts of ``compact-sram`` and ``compact`` and before the sign-off run. The review
read the RTL and flow changes and both modes' constraints, checked the figures against the kit's views, and timed a
copy of the first routed ``compact`` with a separate timer at SS and FF, read only. It found the register gates to load
exactly as their multiplexers did, every test enable on ``scan_en``, no enable launched on its own gated clock, every
gate's enable check met in both modes (worst 194 ps of setup at SS and 107 ps of hold at FF in func), insertion within
420 ps and skew within 80 ps through the gates, every flop still on a chain of its own domain, and the power arithmetic
of both measures right. It found the cases below. The separate timer is more pessimistic than sign-off on hold
between clocks, and none of its hold figures was used.

.. list-table:: Findings of the power plan's review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 36
     - The SRAM gates alone meet the goal (94.83 mW on ``compact-sram``), yet the plan adds the register gates without
       a condition. On the first ``compact`` layout they brought 2,394 more hold buffers, 236 more tree buffers and a
       clk_eq tree 29 ps later at the tree stage, and every register gate's enable now carries function.
     - major
     - The plan keeps them only if they save their expected 5 mW with every target met, and the run record compares
       both layouts from one flow on power, buffers, insertion and slack.
     - Power check on both layouts (runs P1, P2), sign-off (P4).
     - kept: P1 94.83, P2 88.77 mW, P5 88.94 mW
   * - 37
     - The SRAM gate's delay was taken as 35 ps. The kit's view gives 46 to 54 ps into 23 fF, and the routed layout 52.2
       to 53.7 ps at SS, so the runout and even tap macros landed 17 to 45 ps after their targets, the gate's setup
       (36 ps) is not a few ps, and the SRAM inputs took more hold buffers (3,109 to 3,612 with the SRAM gates alone).
     - major
     - ``sram_gate_delay`` is 53 ps and the budget text is corrected. The runout macro cannot lead by 30 ps through a
       gate even from the clk_q root net, so it takes the earliest feed and a smaller lead, which the plan states.
     - Clock tree stage log, the clock report, hold at the SRAM pins in sign-off.
     - done (P5: hold +9.5 ps)
   * - 38
     - Hold buffers rose from 3,109 (C3) to 5,503 on the first ``compact``, mostly on scan inputs, because chains
       stitched by location join flops on different gated branches that share only the root.
     - minor
     - The flops behind one gate follow each other on their chain (``scan_gate_groups``, for ``compact`` only).
     - Hold buffer count and shift hold at FF (P4).
     - done (P5: 3,525 hold buffers)
   * - 39
     - On the first ``compact`` layout the gates of banks 3 and 4 were fed from the lane taps' gated branch, and the
       workload failed on the routed netlist. RTL mutants cannot see a layout connection, and the CI proof runs before
       the tree is built.
     - minor
     - The clock tree stage feeds SRAMs only from the free tree and stops if an SRAM is clocked through another gate
       (seen to stop on the old flow). The plan names the bench on the routed netlist as the test of the gate wiring.
     - Clock tree stage, sign-off's netlist runs and power workload (P4).
     - done
   * - 40
     - A stuck-open enable costs only power at the SRAM gates, but the register gates have no hold multiplexer, so an
       open enable there is a fault of function. Late mutants exist only for some gates, and none touches a test enable.
     - minor
     - The plan says which gates carry function. The gate mutant run expects caught or power only as the case is, and
       the run record gives each survivor's reason. Late mutants for the other gates and test enable mutants were not
       added. The scan shift simulation on ``compact`` shows that the gated flops shift.
     - ``make gate-mutants DERIVATIVE=compact``, scan shift simulation (P4).
     - partly done (P5: 30 of 30 closing mutants caught, chains shifted)
   * - 41
     - The tap banks' gate enables come through logic from the grid write of the packet unit on clk_q, a crossing that
       the plan's rule (at most a select mux between registers) does not cover. It meets timing (345 ps of setup at SS,
       132 ps of hold at FF), but the launch clock arrives 82 to 84 ps after the gate's clock pin at SS, and the clock
       report's crossing pairs do not include gates.
     - minor
     - The same signals reached the macros' ``ce_in`` and ``we_in`` in release 1.3. They stay as they are, timed by
       sign-off as clock-gating checks, and the plan and the run record list them. Registering the bank select on
       clk_eq is left for a later release.
     - Sign-off timing at SS and FF (P4). Release 1.5: the gates open on clk_eq registers only and the clock report
       takes every gate as a capture point (section Review of the memory derivative).
     - done in release 1.5 (the report fails on P5's layout at 81.5 ps; no gate pairs on M6 and C7)
   * - 42
     - The plan did not say how the timer checks the latch-based gates in each mode.
     - minor
     - The plan describes the clock-gating checks in func and the open gates in shift, and the run record gives the
       shift checks behind gates.
     - Sign-off timing in both modes (P4).
     - done
   * - 43
     - The window's gate opens in every cycle of a running sector, not every other cycle, so it saves only between
       sectors and breaks the plan's own rule.
     - minor
     - The plan states why the window is gated anyway. Measured, its registers drew 0.40 mW on ``compact-sram`` and
       0.29 mW on ``compact``.
     - Power check (P1, P2).
     - measured
   * - 44
     - Several figures were off: 27 gates are new (30 with release 1.2's three), synthesis loses about 510 um2
       (28,409 to 27,898 um2 with the macros) rather than about 900, a tap bank's block is 16 cycles (all ten gated SRAM clocks about 0.7 mW, measured 0.75), and a register
       gate's clock arrives at 183 to 212 ps at SS, which leaves about 740 ps for an enable rather than 600.
     - minor
     - Figures corrected in the plan.
     - None (text).
     - done

Review of the memory derivative
===============================

The plan of release 1.5's memory derivative (plan, section Memory derivative) was reviewed against the specification
by a reader who had no part in it, after both floorplans had been laid out to global route (runs M1, M2) and the kept
one in full (run M3). The review read the RTL, the flow settings and the clock tree stage, the kit's views of the
256x128, and the layouts' DEFs, stage logs, clock reports and the sign-off timer's tables, without a timing session of
its own. It found the geometry of both rows, the free areas, the M3 tracks per channel, the bit split of the capture
word, the 63 mW of the halves, the 44 gates and the starting utilization as the plan gives them, the tap banks' new
gate enable high in every cycle that either bank's ``ce`` is (reset, abort and sector start included) and made of
clk_eq registers only, the clk_q bank select still timed into ``we_in`` (+56 ps of hold at FF), and insertion of at
most 371.7 ps at the tree and 341.9 ps routed. It did not check the drop, floorplan B's clock reach beyond its stage
log, or shift mode.

.. list-table:: Findings of the memory derivative's review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 45
     - The locked limits give the SRAM power of both the 256x256 (9 mW) and the 256x128 (4.5 mW), and the sign-off
       command stops the power and drop checks on any entry whose macro the layout does not hold ("fakeram7_256x256
       must be a macro of the layout"). No configuration of rre can then measure power or drop, and the power goal has no
       figure. A configuration cannot set the entry aside: the command refuses another value from an included file.
     - major
     - The lock now gives m128 limits of its own (rre-m128.limits.toml, whose SRAM power table names the 256x128 in
       place of the 256x256), rre's limits name the 256x256 again, and signoff/rre-m128.toml includes its own. The
       tool rows left signoff/pending and the stand-in was retired.
     - From commit aeb5346 and an empty build folder, ``make signoff DERIVATIVE=m128`` (run M7), ``make signoff
       DERIVATIVE=compact`` (run C8) and ``make signoff`` (runs S9, S10) ended in SIGNOFF PASS; ``--release`` passed
       on both derivatives (runs/release.rst).
     - closed: m128 90.28 mW, drop 1.32% and 0.92% (M7); compact 88.97 mW, 0.95% and 0.68% (C8)
   * - 46
     - The plan's power figures were wrong: the cells draw 0.1 mW less, not 2 mW more, the increase of about 1.2 mW is
       in the macros' own views (a 256x128 leaks as much as a 256x256, and each access clocks two), a gate draws about
       0.9 uW, not 0.01 mW, and a half is 1,404.5 um2. The case against one gate per bank rested on floorplan B's
       distances.
     - minor
     - Figures and the reason for one gate per macro (the clock tree stage's own-gate rule) corrected in the plan.
     - Power check on the layout, summed by kind (stand-in at M6, the sign-off command's power check at M7).
     - done
   * - 47
     - Three of the 17 SRAM clock pins miss their target and the plan left them out. The tap banks are fed from the
       clk_eq root net 28 ps late, and the runout macro, now about 166 um from the root, lags its clk_q registers by 8 to
       17 ps rather than leading them. Its inputs hold the lowest SRAM hold slack at FF (+26.8 ps).
     - minor
     - The plan states every SRAM's lead and its cost. Re-hanging the late pins is left for a later release, since
       insertion, skew and hold are met.
     - Clock tree stage log, clock report, sign-off hold at FF.
     - open (listed)
   * - 48
     - Two halves were hung within tolerance but ended 48 ps ahead of their registers after the clk_eq tree was
       delayed to balance the divided trees. They set the clk_eq skew at the tree (71.0 ps against P5's 57.1) and the
       worst crossing at 67.4 ps, 2.6 ps under the new aim of 70, which then rests on the draw again.
     - minor
     - The clock tree stage holds each SRAM pin to its lead again after the balancing and adds delay buffers to one
       that ended early (``sram_retarget``, on ``m128`` and ``compact``), and reports one that ended late.
     - Clock report at the tree, SS.
     - done (M6: crossing 49.2 ps and clk_eq skew 48.4 ps at the tree)
   * - 49
     - The track and channel arithmetic was partly wrong: 10,400 tracks count M5 and M7 over the whole width, compact's
       ratio counted the same way is 3.7, not 5.0, A has 70 address and control nets, not 140, the read registers
       hold 252 bits, and the channels of banks 0 and 1 fill to 55% and 56% with the capture unit beside them.
     - minor
     - Figures corrected in the plan, with the measured fill.
     - None (text).
     - done
   * - 50
     - The plan said the unaddressed tap bank ignores its extra clock edge. The models drive its read data unknown, and
       the edge count was doubled (a full grid is 128 words).
     - minor
     - Text corrected. The read register samples the data from before that edge, and the grid blend test writes the
       grid in exactly that cycle, in both banks' blends.
     - ``make grid-blend-sim`` on RTL (compact, m128).
     - done
   * - 51
     - The run record that the comparison cites did not exist yet.
     - minor
     - runs/m128.rst and rows M1 to M6 and C6, C7 written.
     - None (text).
     - done

Review of the rail count revision
=================================

The rail count revision (plan, section Rail count revision, with Crossings, Clocks, Resets, Modes and Scan exit
revision, and the interface specification's subsection Rail count revision with the register, command, sector, reset
and output sections) was reviewed before its RTL was written. The review also read the RTL of ``rre_regs``,
``rre_output``, ``rre_packet``, ``rre_resets``, ``rre_clocks`` and ``rre``, the draft RTL patch, the model's revision
switch with its cases and tests, the register and reset tests of the locked testbench, and the draft ECO's change
report, cone list and log. Nothing was simulated or timed, and the only thing run was the model, to count the rail
positions of the revision's case. The cases were worked by hand at the clk_eq edge level. They came out correct as
follows. A beat that transfers at clk_h edge E is in ``beat_rails`` from E, in ``rails_beat`` from E+1, and is added at
E+2. The sample taken at E itself is never added, so its coincident-edge hold check is not needed for function. The
17-bit sum takes 0xfffe with four rail positions to 0xffff, and 0xffff stays. For a write whose data word transfers at
Q, ``req_valid`` is high from Q+1, ``write_rails`` from Q+2 with ``h_phase`` high, and the value lands at Q+3, while
additions land only at Q+2k. The beat at Q is therefore replaced and the beat at Q+2 counts on top. A REG_READ whose
header transfers at H is requested at H+5 and samples at H+6, so it holds beats up to H+2. ``rsp_data`` holds that value
until clk_q takes it at H+12, so no read mixes two counts. Under backpressure a beat counts only at the edge that
transfers it. A stale ``out_data`` is never counted, and with ``rst_h`` high the count is 0 exactly when the port shows
``out_valid`` low. After a CONTROL write at Q, beats at Q+2 and Q+4 still transfer and count, and flushed beats never do.
Every soft reset keeps the count. Under ``rst_n``, ``out_valid`` drops at once and clk_h stops, ``beat_rails`` keeps a
count until E4, and ``rst_main`` holds ``rails`` and ``rails_beat`` clear until E16. A scan exit runs the same sequence.
The crossing matches ``sent_h`` to ``sent_eq`` (641 ps at 1.125 GHz and 557 ps at 800 ps with 26.7 ps of uncertainty).
Only ``rsp_code[2]`` depends on the mapped decode. In the model's case, sectors 0x0801 and 0x0803 end on rail beats
and 54 beats carry four, 612 positions in all. The draft RTL needs no functional change. The findings below are
about the spec text, the tests and the netlist plan, plus one assertion in the RTL patch.

.. list-table:: Findings of the rail count revision's review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 52
     - The locked testbench treats 0x07 as unmapped in its register test (the unmapped list) and in its mixed test
       (``8'h07 + random_below(200)``). On the revision these checks expect ERROR 4, and the list's REG_WRITE silently
       sets RAILS to 7. The mixed draw reaches 0x07 only on some seeds, so a patch that fixes only the list can pass
       at seed 1 and fail at other seeds.
     - moderate
     - tb.patch starts both at 0x08 on the revision, and the base run keeps 0x07. This is listed as a limit of the
       locked testbench that the revision shows.
     - rails test: REG_READ of 0x07 gets READ_DATA, REG_WRITE of 0x07 gets no answer, 0x08 gets ERROR 4, and the mixed
       draw starts at 0x08. The base run still expects ERROR 4 at 0x07.
     - done (eco/rails/tb.patch)
   * - 53
     - The model runs a sector to completion at its descriptor, so it cannot place a read or write of RAILS inside a
       sector. ``check_rails`` puts each REG_READ right after a descriptor, which the RTL would answer before the
       sector's first beat and before its SECTOR_END. The read-while-counting and write cases have no reference.
     - moderate
     - The testbench keeps its own count of rail positions in the beats that it sees transfer, and applies the Q and
       H+2 rules to it. The model is compared only after each SECTOR_END. The model's docstring says so.
     - rails test: a REG_READ sent after each SECTOR_END matches the model's running total. Reads during a rails sector,
       with ``sts_ready`` held 1, match the testbench's count at H+2.
     - done (eco/rails/tb.patch)
   * - 54
     - The spec says that inside the block a write and a count never meet. No port test can check this, and none can
       tell which clk_eq edge adds a beat. A mutant that adds in the ``h_phase`` high cycles adds beat X at X+3. That
       lands on the write at Q+3, but the beat lost is one that the write replaces anyway, so every read, write and
       reset gives the same answer and the mutant survives.
     - minor
     - The spec's subsection Rail count revision now gives the rule at the ports only, with an example, and Q moves
       only with the data word when the status stream stalls. Requests that meet has a row for it. The plan keeps the
       cycle-level statement. The immediate assertion in rre_regs first restated the h_phase qualifier, so the phase
       mutant still passed; it now checks the add's own operand (rails_add) against write_rails.
     - eco/rails/mutants/h_phase_flip.patch, caught by that assertion in the rails test (make rails-mutants). rails
       test: a write whose data word transfers at the clk_q edge of a beat with four rail positions expects W plus the
       beats from Q+2.
     - done: text, and the assertion reads the add's operand (5c6acbc)
   * - 55
     - Clearing ``rails_beat`` on ``rst_main`` (and ``write_rails`` likewise) has no effect at the ports.
       ``beat_rails`` is 0 from E4 and ``rails`` is held clear until E16, after ``rst_n`` and after a scan exit alike.
       A mutant that removes either clear is equivalent and cannot be caught.
     - minor
     - A random start showed that write_rails's clear matters (seed 5 of the reset run read RAILS as 0x2724 after
       power-up without it), so only rails_beat's clear is listed as equivalent, in eco/rails/mutants/equivalent with
       its reason.
     - make rails-mutants: equivalent/rails_beat_no_reset passes as listed; make rails-reset-sim-netlist from random
       starts.
     - done: rails_beat's clear is listed as equivalent; write_rails's clear is not equivalent and stays
   * - 56
     - The ``rst_h`` term of ``beat_rails`` only matters in a soft reset with ``out_ready`` high. ``rst_h`` rises
       after edge Q+4 while ``out_valid_q`` stays 1, so at Q+6 the port shows no beat. Under ``rst_n``, ``rst_main``
       hides the term. The locked reset rounds drive ``out_ready`` at random or hold it low, so a mutant without
       ``rst_h`` survives or not depending on the seed.
     - minor
     - The revision's reset rounds run on a rails sector with ``out_ready`` held 1 across the reset.
     - rails test: each CONTROL bit mid-sector in the pinned sector, ``out_ready`` held 1. Expects the count of the beats
       seen to transfer, which catches ``beat_rails`` without ``rst_h``.
     - done (eco/rails/tb.patch)
   * - 57
     - The model test lacks the exact carry (0xfffc + 4 = 0x10000, low half 0), and the bench has no saturation
       points. Only the sector total can be seen, so "0xfffe plus a beat of four" needs a sector whose first rail beat
       is a four.
     - minor
     - The model test adds 0xfffc and 0xfffd. The bench writes values around 0x10000 - T before the pinned sector
       (T = 334, first rail beat a four).
     - Model test ``test_rails_saturate_with_four_in_one_beat``: 0xfffa, 0xfffb, 0xfffc, 0xfffd, 0xfffe and 0xffff
       plus a beat of four give 0xfffe, then 0xffff five times (0xfffc is the exact carry). rails test, on sector
       0x0801 of eco/rails/cases/rails (T = 334, first rail beat a four): RAILS written as 0xfffc, 0xfffe, 0xffff,
       0x10000 - T, 0xffff - T and 0xfffe - T before that sector reads 0xffff, 0xffff, 0xffff, 0xffff, 0xffff and
       0xfffe.
     - done (model); bench: eco/rails/tb.patch
   * - 58
     - "Only ``rst_n`` clears RAILS" is not true. Leaving scan mode runs the release sequence, and ``rst_main`` clears
       the count even without the chip's ``rst_n`` pulse.
     - minor
     - The spec says that ``rst_n`` and leaving scan mode clear it. From the fall of ``scan_mode`` the release
       sequence holds ``rst_main`` until E16 (``rre_resets``, with the scan exit register on the memory derivative),
       so RAILS holds 0 up to E16 and no beat transfers before E64. "Reads 0 after the pulse" stays the defined point.
     - None (text). Scan run of the revision: RAILS written nonzero before a session reads 0 after the pulse.
     - done
   * - 59
     - The read rule depends on the status queue having "room", which cannot be seen at the ports. The parser keeps a
       word for each SECTOR_END that is owed, so a REG_READ during a sector needs three free words of four, and the
       spec gives the queue only as "at least two".
     - minor
     - The spec states the condition at the ports: with ``sts_ready`` held 1 since the status stream was last empty,
       the read holds the beats up to H+2. Otherwise the instant is H+2+4k for some k of 0 or more, never in between.
     - rails test: with ``sts_ready`` held 1 the read gives the count at H+2. With the status port stalled it gives the
       count at some H+2+4k, and never a value in between.
     - done
   * - 60
     - The plan's netlist change names only compares, sums and the adder. As synthesized, the cone of ``beat_rails``
       passes through the ``out_data`` port inverters (after the DFFHQN) and ``out_valid``'s AND3. The draft copied 25
       inverters and the AND3 (288 cells added), and only 59 of the 124 gates in the old cones were dead.
     - minor
     - The plan gives the copied cells by kind, the out_data inverters and out_valid's AND3 that the cone of beat_rails
       takes, and the part of the old cones that stays. The ECO's goals count the copied cells, two delay cells for
       each new flop, the old cones' gates and every net that the edit can touch.
     - ECO run record (runs/eco_rails.rst): cells by kind, gates swept and kept, and the worst slack of the new
       register paths (``out_data`` flops to ``beat_rails`` among them) at both grades. The east ports' own slack
       was not reported apart.
     - done (plan section Rail count revision, runs/eco_rails.rst)
   * - 61
     - The plan covers the new pair with the 70 ps aim "at the tree stage" and 80 ps routed. The ECO has no tree stage
       (its sinks join routed leaves), so only 80 ps would be judged, while the new sinks must meet the 70 ps aim.
     - minor
     - The plan says that the ECO has no tree stage, and holds ``beat_rails`` to ``rails_beat`` to the 70 ps aim on the
       routed ECO layout by the revision's clock report, and to the 80 ps limit by sign-off.
     - ECO clock report: crossing skew of that pair at SS and FF, at both grades, at most 70 ps.
     - done (text); the figure will come from the ECO's clock report
   * - 62
     - The issue expects a new clk_h to clk_q crossing with a scheme and a table row of its own. The plan rightly makes
       none, because the architecture never lets clk_h and clk_q exchange data, but only the plan says so.
     - minor
     - The integration notes have a section The rail count revision: the register, no clk_h to clk_q crossing, the
       one new path (``beat_rails`` to ``rails_beat``, register to register, the scheme of ``sent_h`` to ``sent_eq``)
       in the clk_h to clk_eq row, and the derivative's ports, pins and outline kept. The closing note of the
       revision remains to say the same.
     - None (text).
     - done

Review of revision B
====================

The plan of release 1.8's revision B (plan, section Revision B) was reviewed against the specification by a reader
who had no part in it, on the flow, configurations and committed views of commits 05a9a6f and 96c540e. The review read
the derivative entries, the settings, the clock tree stage and its procedures, the SRAM hold repair, the placement,
global route and ECO stages, derivative.mk, the Makefile, handoff.mk, scripts/handoff_views.py and both
configurations. It read the stage logs, chains and clock reports of the layouts of ``m128b`` and ``m128b-1g25`` whose
final DEFs are 79956af8da7c7795 and 8ed70c04a11cc09b (the layouts that the committed views come from), of the first
layouts of both grades with the old SRAM clock branches (eb38588f21ecd053 and 71b2d61afe4c21e3), of the 40 ps lead
trial, and of M7, F3 and X2. The new layouts have no sign-off parasitics, so the review timed every final DEF in
sessions of its own, one corner each, on the flow's extraction (8_final.spef), and X2 on the sign-off parasitics as
well. It built ``m128b`` once more at 4 threads in a folder of its own, wrote that layout's views at 4 and at 2
threads, ran the floorplan and scan check on it, and compared the four configurations of release 1.7 at commit 936cb9c
and at 96c540e by their settings, derivative entries, make variables and design descriptions. Figures at SRAM pins
rest on the macros' typical view and are estimates. No sign-off run and no simulation was made. The bench, the
mutants, the scan shift simulation, power, drop, shift mode beyond its hold at FF by path class, the read path's gate
count and a build on another machine were not checked, and M7, F3 and X2 were not rebuilt with the new flow.

.. list-table:: Findings of revision B's review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 63
     - None found for the SRAM pin hold delay at 1.125 GHz. The capture word registers sit at about x = 56 um, beside
       banks 0 and 1, so banks 5 and 6 are the far ones. On the ``m128b`` layout the far halves' worst write setup at SS
       is +151.2 to +247.3 ps (M7: +109.2 to +113.8), bank 4's is +158.2, and the worst of these paths carries no
       general hold cell. The halves of banks 0 and 1 hold +39.8 to +40.8 ps at FF (M7: +17.4 to +38.9). The capture to
       SRAM write data class reads +151.2 ps of setup at SS, +29.1 ps of hold at FF in func and +11.2 ps in shift (M7 on
       the same extraction: +109.2, +15.6 and +10.0, and X2 on sign-off parasitics +108.8 and +12.5 in func).
     - none
     - None. The cost is 2,833 delay cells at SRAM pins and 2,476 other hold cells, 5,309 in all against M7's 3,355, and
       41,373 placed cells of 6,424 um2 against 38,922 of 6,271 um2.
     - Worst slack by path class and at each SRAM's inputs (setup at SS, hold at FF, func and shift) on the final DEFs
       with 8_final.spef, and the worst setup path into every sample bank write data pin with its hold cells.
     - no finding (flow extraction only)
   * - 64
     - The write data trunk is not kept fast, because only the tree stage and global route repair SRAM inputs at their
       pins. On the ``m128b-1g25`` layout the class's setup falls to +84.1 ps (bank 6 half 0, ``wd_in[55]``) against
       F3's +98.2, and banks 4 to 6 read +106.8, +90.4 and +84.1 ps (F3: +113.3, +109.7 and +98.2). That path carries
       hold15141 and hold14695, 82 ps, on the net of ``word_slots[55]`` that feeds half 0 of every bank. The ECO put
       them there: its second round found 7 hold endpoints under its 5 ps guard (the first bank 2 half 1 ``wd_in[40]``
       at +0.5 ps) and inserted 551 hold buffers, which are 118 of the 203 general hold cells on the worst write paths
       of banks 4 to 6. After it the halves on that net hold +43.7 ps and more at FF. The placement stage's setup repair
       adds hold cells there too, with ideal clocks (87 in 4_place.log, the first at a bank's ``wd_in[121]``). On the
       first ``m128b`` layout two of its cells and two of the tree stage's (hold6017, hold6018, hold6637, hold6638,
       143.6 ps) sit on ``word_slots[40]``'s net, bank 6 reads +80.2 ps against M7's +109.6, and bank 0 then holds +50.5
       ps.
     - moderate
     - The ECO repairs SRAM inputs at their pins before its general hold repair, under a setting that only revision B
       sets, so that m128-1g25's ECO stays that of F3. The nets from the capture registers to the pins' own delay cells
       are dont_touch during every other hold repair, the placement stage's included. The run record gives the class
       figure beside M7's and F3's and the general hold cells on the far banks' write paths.
     - Both grades rebuilt: class setup at SS no worse than M7's and F3's, and no general hold cell on the worst write
       path of banks 4 to 6.
     - partly done: the ECO repairs SRAM inputs at the pins (``eco_sram_hold_at_pins``, trial T7 and runs B2, B3);
       the class reads +160.1 ps at 1.125 GHz (M7 +108.8) and +141.7 ps at 1.25 GHz (F3 +103.8) on sign-off's
       parasitics. The trunk nets are not held dont_touch, and the placement stage's hold cells stay (listed open)
   * - 65
     - The plan's cost figures, 2,748 and 2,356 delay cells at SRAM inputs at the tree stage, are those of the first
       layouts with the old clock branches. The layouts of the plan's settings put 2,814 and 2,641 there, and end with
       2,833 and 2,682 at the pins and 2,476 and 3,248 other hold cells (M7: 3,355 hold cells in all, F3: 2,022 at the
       pins and 2,959 others).
     - minor
     - Plan text: the figures of the layouts that the views come from, with the totals beside M7's and F3's.
     - None (text).
     - done (plan section Revision B; final counts in runs/m128b.rst)
   * - 66
     - None found in the SRAM clock leads. The runout macro's branch, BUFx16f feed and ICGx5 gate, reaches its pin at
       336.5 ps for a target of 332.0 at the tree stage (M7: 371.3 for 332.6) and 110.7 ps after the clk_q mux on the
       routed layout at SS (M7: 156.5). By the clock report it leads the clk_q registers' mean by 23.3 ps at the tree
       and 26.9 ps routed (M7: 12.2 and 25.2 ps late), and by 30.5 and 33.1 ps at 1.25 GHz (F3: 11.6 and 1.0 ps late).
       The tap banks lead by 30.5 and 31.1 ps at the tree and 25.0 and 24.7 ps routed (M7: 25.8 and 29.0, 30.5 and
       25.6). Routed, the clk_h and clk_q to clk_eq skews are 46.2 and 38.6 ps. The runout's worst input hold at FF is
       +24.0 ps with 132 delay cells on its 74 inputs' worst hold paths (M7: +23.6 with 162), and +26.5 ps with 97 at
       1.25 GHz (F3: +26.5 with 220). The tap banks hold +29.3 and +25.6 ps (M7: +28.6 and +26.0), with 1,118 and 1,115
       delay cells on their inputs' hold paths against M7's 911 and 906.
     - none
     - None.
     - Stage logs, clock reports at the tree and routed, a session on the runout's clock path at SS, and each SRAM's
       worst input hold at FF with the delay cells on its paths.
     - no finding
   * - 67
     - The SRAM tolerance leaves 2.9 ps of the 70 ps crossing aim at the tree. The stage accepts every pin within 8 ps
       of its target, and the halves of banks 3 and 4, nearest the root, end 5.9 to 7.5 ps early (314.2 to 315.8 ps for
       321.7). With the clk_h registers later than the clk_eq mean, ``u_capture.word_slots[212]`` to bank 3 half 1 sets
       the clk_h to clk_eq skew at 67.1 ps at the tree (M7: 49.2 ps), and clk_q to clk_eq rises to 49.4 ps (M7: 31.5).
       The 40 ps lead trial moved the same pair to 77.6 ps and its clock report failed, so a layout that the stage
       passes can still stop at the clock report.
     - minor
     - ``retarget_sram`` pulls an early pin to within 4 ps of its target while the late side keeps 8 ps, or the lead
       check also stops the stage when the worst clk_h or clk_q to SRAM pair is over the aim. The plan gives the 67.1
       ps.
     - Clock report at the tree, SS: clk_h to clk_eq and clk_q to clk_eq at most 70 ps on both grades.
     - open (listed): the retarget's smallest delay cell adds 10 to 20 ps, more than the 6 ps early side it would
       correct, so the tolerance stays; the clock report stops a layout over the aim (B3: 67.1 and 38.0 ps)
   * - 68
     - The plan's table of the runout branch (375.0 ps at the pin with m128's setting and 346.9 ps with revision B's, a
       branch of 183.5 ps and then about 146) matches no stage log or clock report of the layouts. M7's stage log gives
       371.3 ps, the ``m128b`` layout's 336.5 ps, and its clock report 331.5 ps at the tree and 303.0 ps routed. The
       plan also leaves out that the stage goes through the pins up to four times. On ``m128b-1g25`` it took two passes
       and fed five halves of banks 1, 2 and 5 again from clk_eq register leaf nets (``clknet_leaf_9`` to
       ``clknet_leaf_11``), and the targets are not computed again after that load.
     - minor
     - Plan text: the table from a named layout and session, and the passes with the ``m128b-1g25`` figures.
     - None (text).
     - done (plan section Revision B)
   * - 69
     - None found for the rail count registers in synthesis. The 23 new registers (``beat_rails[2:0]`` on clk_h,
       ``rails[15:0]``, ``rails_beat[2:0]`` and ``write_rails`` on clk_eq) are SDFHx1 scan flops. Stitching puts the
       three clk_h ones on chain 0 (961 flops) and the clk_eq ones on chains 5 and 6, and the six clk_eq chains come out
       at 1,002 flops each, where X2 had 1,019 on chain 5 beside 998 and 999. The ``beat_rails`` to ``rails_beat`` skew
       is 12.2 ps at the tree and 1.2 ps routed at SS (5.3 and 16.5 ps the other way at 1.25 GHz), with +528.9 ps of
       setup at SS and +61.6 ps of hold at FF (+480.4 and +44.3 at 1.25 GHz, X2 on sign-off parasitics +596.2 and
       +18.3). The clk_h to clk_eq row gains these three endpoints, 7 against M7's 4, and reads +274.3 ps of setup and
       +46.2 ps of hold (M7: +280.6 and +33.3).
     - none
     - None.
     - 3_global_place.chains. ``make check`` on the 4 thread layout: scan_chains passes with 0:clk_h:961, 1 to
       6:clk_eq:1002 and 7:clk_q:939. Clock report sinks, sessions at SS and FF. The scan shift simulation was not run.
     - no finding
   * - 70
     - The plan says that the layout repeats exactly only at a fixed thread count, so the release builds at 8 threads.
       Nothing holds THREADS at 8 (the Makefile takes 4 unless told, and no stage input records it), but nothing needs
       to. The ``m128b`` layout built at 4 threads has the same final DEF, SPEF and netlist byte for byte as the one
       built at 7 (79956af8da7c7795, the DEF that the committed views come from), every stage DEF and the chains
       included, and its views written at 4 and at 2 threads are byte-identical to views/rre-m128b. runs/m128.rst
       already shows a base at 8 threads equal to one at 4. Any change of the layout changes the Liberty tables'
       templates and not only their figures (the first ``m128b`` layout's models have other index lengths), and a build
       on another machine was not tried.
     - minor
     - Plan text: the views repeat at any thread count with the recorded tools on this machine. The run record gives the
       tools' versions and the final DEF checksum that the views come from, so that a failing rebuilt check is traced to
       the layout first.
     - A build of ``m128b``'s settings at 4 threads in a folder of its own and ``make views`` at 4 and 2 threads,
       compared with cmp.
     - done (plan section Revision B; checksums in runs/m128b.rst)
   * - 71
     - None found for release 1.7's configurations by reading and a dry run. Against commit 936cb9c, ``m128``,
       ``m128-1g25``, ``m128-rails`` and ``m128-1g25-rails`` keep their derivative entries, their resolved settings
       apart from the three new ones at their defaults (``sram_gate_size`` empty, ``sram_rehang`` and
       ``sram_lead_check`` 0), their design descriptions byte for byte and the prerequisites of ``make signoff``. Their
       make variables differ only by a trailing space in ``SIGNOFF_CHECKS`` and ``ECO_PATCHES``. At these defaults the
       SRAM gates keep ``clock_gate_size`` and the retarget loop runs once with the commands of before. The stage inputs
       change (flow/settings.tcl, flow/clock_tree.tcl, flow/clock_procs.tcl), so the release rebuilds all four from the
       floorplan, and the byte-identical rebuild that commit 05a9a6f states is in no run record yet.
     - none
     - None in the flow. The release record gives the rebuilt final DEFs' checksums beside 7b2ad16793d2956a (M7),
       7b87353efc99446d (F3), 3de849fadd3a0198 and 0605635dd9f935e0 (X2).
     - Settings, derivative entries, make variables, design descriptions and ``make signoff`` prerequisites at 936cb9c
       and 96c540e, compared. The rebuild was not run.
     - no finding; run R1 rebuilt all four byte-identical from fb05786 (runs/m128b.rst)

Review of the stuck-at test
===========================

The plan of release 1.9's stuck-at test (plan, section Stuck-at test) was reviewed against the specification by a
reader who had no part in it, before the capture runs and the pattern generation. The review read the plan section
with its sections Modes, Resets, Scan exit revision and Revision B, the capture, shift and func constraints, the clock
tree stage, the clock and reset RTL with the scan exit patch, and the shared design of the generator and the pattern
simulation. It timed the B3 layouts of both grades in capture on the sign-off parasitics (hold at FF, setup and hold
at SS, and every register's and SRAM's clock arrival in func and capture at FF), estimated structurally which pin
faults can reach an observation point under the test mode on the hand-off netlists, traced the cone of every SRAM
read data pin, and simulated the scan exit register and a synchronizer in four and two states. The structural
estimate ignores reconvergence, so its fault counts are optimistic. The generator, the pattern simulation and the
fault injection were in progress during the review and were read in part, not run.

.. list-table:: Findings of the stuck-at test's review
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 72
     - None found for hold across the bypassed trees. In capture the clk_eq tree loses its 3 delay buffers (4 at
       1.25 GHz) and the divided trees the divider register, so at FF the clk_h and clk_q registers arrive about 22 ps
       before the clk_eq registers, 21 ps (1.125 GHz) and 9 ps (1.25 GHz) earlier than in func. Every capture path
       holds: the worst is a scan input (+9.1 and +9.5 ps), the worst SRAM input bank 2 half 0's ``wd_in[43]``
       (+11.1 ps, 1.25 GHz bank 0 +19.6 ps). At SS the least hold is +28.8 and +30.3 ps. Each capture figure equals
       the shift figure of its class, because shift times the D pins on the same clocks.
     - none
     - None. A balancing fix would only restore func's margins, with about 21 and 9 ps of delay on the scan inputs of
       the clk_h and clk_q muxes.
     - Sign-off's capture mode at SS, TT and FF on both grades, and the path classes in capture in the run record.
     - no finding; A1 timed capture at SS, TT and FF on both grades (runs/stuck_at.rst)
   * - 73
     - The plan's first capture figures (+27.9 ps clk_h to clk_eq, +23.2 ps clk_q to clk_eq) are register-only
       classes. Counted as the crossing table counts them, with the SRAM inputs, they are +11.1 ps (bank 2's
       ``wd_in[43]``) and +17.2 ps (the even tap bank's ``wd_in[208]``), and the 1.25 GHz grade had no figures.
     - minor
     - The plan gives capture's worst hold by class on both grades, with the SRAM inputs, and names the capture to
       sample bank write class as the tightest.
     - Path classes in capture on both grades (run record).
     - done (plan section Stuck-at test, Capture clocking)
   * - 74
     - The held clk_h and clk_q resets block more than their registers. 98 clk_h and clk_q registers and 16 clk_eq
       registers of the reset sequencer capture constants, and the same resets hold ``cmd_ready``, ``sts_valid`` and
       ``out_valid`` at 0, so the 60 input bits of the north port (``cmd_*``, ``pes_*``, ``sts_ready``) reach no
       observation point. About 3,900 to 4,400 uncollapsed faults, 1.8% of those outside the SRAM shadow, are lost.
     - moderate
     - The plan and the integration notes state the registers, the faults and the untested ports, and name the cure for
       a later RTL revision: a test term that keeps the domain resets released while ``scan_mode`` is high.
     - The generator's report by unit lists them as ATPG untestable. Port buffer faults of ``cmd_data`` and
       ``pes_value`` are in the injection set and stay undetected in the pattern simulation.
     - done (plan, integration notes); AU in the generator's report (runs/stuck_at.rst)
   * - 75
     - As the plan worded it, the search without constraints would still see the cleared synchronizers as constants and
       the X sources as X, so the faults of finding 74 would come out redundant or blocked and leave the test coverage's
       denominator, lifting it by about 1.8 points.
     - minor
     - A register with an asynchronous clear is modeled from its netlist clear, and the search without constraints
       frees every X source as well. Only cells tied in the netlist make a fault tied or blocked.
     - A fault in the ``blocks_left`` reset cone must come out AU, and the redundant case of tests/cases/atpg UR.
     - done (generator frees X sources and constraints in its second search)
   * - 76
     - None found for the unknowns. SRAM read data reaches 2,476 scan cells' D inputs and nothing else (no gate enable,
       output or SRAM input), so at most that many unload bits are masked a pattern. The dividers' unknown states are
       masked at the bypass muxes and by the cleared ``divider_release``. The scan exit register and the synchronizers
       came up cleared before the first scan_clk edge in every simulation, so no initialization pulse is needed.
     - none
     - None.
     - The pattern simulation at two random start seeds, with identical verdicts.
     - no finding; pattern simulation passes on both grades (A1)
   * - 77
     - None found for the clock gates. The 27 register gates clock 4,252 of the 7,912 scan cells, and every enable comes
       from loaded state and held inputs, so each can be opened or closed by a pattern. The enables hold by +105.1 ps
       (+87.5 ps at 1.25 GHz) at FF and have over 8.7 ns of setup at SS.
     - none
     - None.
     - Sign-off's capture mode (clock gating checks), and gate enable faults in the injection set.
     - no finding; capture clock gating checks pass (A1)
   * - 78
     - ``scan_en`` is held by case analysis in every mode, so its fall before the capture edge and its rise after it are
       never timed, and the protocol gave it no spacing. Its latest arrival at SS was 1,722 ps on F3.
     - minor
     - The protocol lets ``scan_en`` change only while scan_clk is low, at the falling edges before and after the
       capture edge, 5 ns either side, and the integration notes give the measured arrival.
     - ``make scan-en-report`` on both grades of revision B.
     - done (plan, specification); scan-en-report 1.15 and 1.43 ns at SS
   * - 79
     - The chain-test class (DI) rests on a flush that the pattern file could not express, so the tester would never
       run the test that the class counts on.
     - minor
     - Every pattern file starts with a chain test record (a 0011 flush and its expected unload, no capture), which
       the pattern simulation applies and the integration notes list.
     - The pattern simulation runs the chain test. Faults of the chain-test class in the injection set must fail it.
     - done (chain test in every pattern file, applied by the pattern simulation)
   * - 80
     - Forcing a fault on a net makes every branch faulty, while the fault list holds pin faults. On ``m128b``,
       ``_59422_/A`` stuck-at-1 is undetectable under the test mode, but forcing its net ``_00003_`` shows at
       ``out_data[0]`` at once.
     - minor
     - Each fault is switched at its own pin in a copy of the netlist, not forced on its net.
     - Branch faults on nets with fanout in the injection set, each agreeing with the generator.
     - done (pin switches in a netlist copy)
   * - 81
     - The two grades' chains differ (chains 1 to 6 share 482 to 838 of their 1,002 cells), so one grade's patterns
       mismatch on the other's netlist from the first unload, and nothing stopped such a run.
     - minor
     - Each grade has its own patterns. The file carries the configuration and the SHA-256 of 8_final.v, and the
       pattern simulation stops on a difference.
     - The pattern simulation of one grade given the other's file must stop on the checksum.
     - done (the bench stops on another netlist's checksum)
   * - 82
     - The plan and the capture constraints put the synchronizers on the clk_eq pin, but in the layout all six stages
       hang on the mux trees and only their clears hold them. A fault on the clear path frees them, and the event
       simulation may then detect a fault that a constant model calls untestable.
     - minor
     - The plan and the constraints' comment are corrected, and the generator models each such register from its
       netlist clear (X when the clear is inactive).
     - Clear path faults in the injection set, with their expected verdicts.
     - done (plan and constraints' comment; clears modeled from the netlist)
   * - 83
     - None found for the functional clock branch. The clk_eq input buffer, the delay buffers, the divider and arming
       registers and the muxes' functional inputs carry nothing in scan, and the plan counts a clock fault as detected
       by the chain test only where the flush shows it, so these come out untestable.
     - none
     - None. The report names them.
     - A delay buffer and a divider register fault in the injection set, undetected.
     - no finding
   * - 84
     - None found for the layout, since no capture fix is needed. The views still change in release 1.9 (capture
       Liberty, and the two clock pins' USE in the LEF), which the plan did not say, nor how a capture fix would have
       reached the layout.
     - minor
     - The plan says that 1.9 keeps B3's layouts and final DEFs, that only the LEF's two USE lines and the capture files
       change, and that a fix would be a revision B setting with new layouts.
     - ``make views`` with the changed abstract: func and shift Liberty byte-identical, the LEF differing in two lines,
       the rebuilt check passing on both grades.
     - done (views of 1.9: LEF two lines, capture Liberty, patterns; rebuilt 8 of 8 in A1)
   * - 85
     - The pattern file was promised identical only at the same thread count, while the flow's thread count varies
       between runs (release 1.8 was built at 8 threads, its views at 7).
     - minor
     - The generator runs at 4 threads whatever the flow's count, and the pattern file is listed under ``[[rebuilt]]``
       with a byte comparison.
     - Patterns at 2 and 4 threads and under ``THREADS=8``, compared, and the rebuilt check on both grades.
     - done (four threads fixed; patterns under [[rebuilt]], equal in A1)
   * - 86
     - ``rst_n`` falls about 20 ps before the clk_q edge that writes runout word j for a PES beat. The cleared clk_q
       synchronizer dropped the SRAM's ``ce``, and on the derivatives the enable of its clock gate, inside their setup
       and hold window, and the cleared clk_eq synchronizer reached the D inputs of ``div_h_reg`` and ``div_q_reg``, so
       the word could be written with a mix of old and new bits in both wedges, or meet a runt clock pulse. No
       simulation without delays shows it, and the constraints time only the release of ``rst_n``.
     - serious
     - Only registers lie between ``rst_n`` and an SRAM input, a clock gate enable, a clock pin or a divider register's
       input. The dividers start and stop through their two arming registers, which ``scan_mode`` clears at once, and
       the runout SRAM is held by ``sram_hold``, two clk_eq registers behind ``rst_main``, which changes on no clk_q
       edge. An access up to the second clk_eq edge after the fall completes whole. The interface specification gives
       the rule for PES beats near a fall.
     - ``make reset-reach`` on each configuration's synthesized netlist, and in ``make signoff`` on the final one: four
       paths on m128b's previous RTL, none now. ``make reset-write-sim``: 50 falls of ``rst_n`` around a PES update and
       a RUNOUT_WRITE, 114 errors on the previous RTL. The divider bench allows a rise on the first two clk_eq edges
       that sample ``rst_n`` low, asks both divided clocks low from the third, and fails a falling edge off a clk_eq
       rising edge.
     - done (no path on the seven configurations' netlists; the write simulation and make signoff's divider
       simulations pass)
