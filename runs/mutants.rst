Mutant survivors
================

The mutant check of ``signoff run signoff/rre.toml --only mutants`` passed its bars from the
first run at ``TAPS`` = 12 (26 of 30 over all modules, 20 of 20 in control logic). Each
survivor was then read against the RTL and given a better test where the ports or a crossing
could show it. The scores below come from ``signoff run signoff/rre.toml --only
bench,coverage,mutants`` with the default draw, ``--seed 2`` and ``--seed 3``, before and after
the bench changes described here, and last with the checks of the three interface rules below
(RTL c48b949, bench of the commit that adds those rules). Coverage stayed at 99.8% of lines and 99.6% of branches.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Draw        All, before  Control,     All, after   Control,     All, with    Control,
                         before                    after        the rules    with the
                                                                             rules
==========  ===========  ===========  ===========  ===========  ===========  ===========
default     28 of 30     20 of 20     28 of 30     20 of 20     29 of 30     20 of 20
--seed 2    27 of 30     16 of 20     27 of 30     16 of 20     27 of 30     17 of 20
--seed 3    26 of 30     20 of 20     27 of 30     20 of 20     28 of 30     20 of 20
==========  ===========  ===========  ===========  ===========  ===========  ===========

Survivors of the default draw
-----------------------------

==================================================  ======================================================
Survivor                                            Outcome
==================================================  ======================================================
``rd_bank[5]`` inverted in ``rre_sample_buffer``    Caught. The runs almost never put a capture write and a
                                                    window read in one bank in one cycle. The lengths run
                                                    now repeats its 37,632-position sector twice with a
                                                    one-beat output stall every 300 beats, which walks the
                                                    read lag through every bank: 57 conflicts, 8 of them in
                                                    bank 5.
``cmd_ready`` stuck at 1 in ``cmd_fire``            Caught. The packets run now sends the last word of a
                                                    REG_WRITE and of a bad descriptor against a full status
                                                    queue; the mutant takes the word twice.
``rsp_present`` inverted in ``rre_packet``          Caught by the hand-off checks below, not by the
                                                    mutant check. The flag toggles on each clk_eq edge
                                                    between its loads, so it changes on the edge where clk_q
                                                    rises. Zero-delay simulation hands clk_q the value after
                                                    that edge, which equals the original, while silicon
                                                    would capture the value before it.
``grid_present`` stuck at 1 in ``rre_packet``       Caught. The parser took the header after a GRID_WRITE
                                                    on the second clk_q edge after the last data word
                                                    instead of the fourth. The interface specification
                                                    (section Command packets) now bounds this turnaround,
                                                    and the bench checks it (Interface rules below).
==================================================  ======================================================

Survivors of the review draws
-----------------------------

One seed-2 survivor of the first run (bit 1 of ``owed + 1`` in ``room_one``) was already caught
by the packets run, which fills the status queue while a SECTOR_END is owed. The others:

=====  ==========================================  ==========================================================
Draw   Survivor                                    Outcome
=====  ==========================================  ==========================================================
3      ``rre_regs``: ``req_data[0] |               Caught by the resets run. The mutant leaves capture
       sector_running`` inverted in                running through an abort. The bench used to send idle
       ``soft_units``                              sample beats during the soft reset, and capture used them
                                                   up. It now keeps the sample port quiet from the CONTROL
                                                   write to the end of the reset, as the interface
                                                   specification (section Soft resets) says the testbench
                                                   does, and the descriptor on the first edge after the
                                                   reset is refused with ERROR 3.
3      ``rre_output``: ``stage_flush`` inverted    Caught by the hand-off checks, not by the mutant check,
                                                   for the reason given for ``rsp_present``. Here the edge is
                                                   a clk_h edge.
2      clk_q bypass mux: ``scan_clk`` pin stuck    Lives in the RTL check. Caught by the scan shift
       at 1                                        simulation of the placed netlist with the same pin tied:
                                                   chain 7, the clk_q chain, returned 124 of 124 bits wrong.
3      clk_q bypass mux: select inverter input     Lives in the RTL check. Caught by the scan shift
       stuck at 0                                  simulation in the same way (chain 7, 124 of 124 wrong),
                                                   because the stopped divider register then reaches clk_q.
2      ``rre_window``: ``started`` set on the      Caught. The window starts on one landed word instead of
       first cycle                                 two, so the first beat of a capture sector leaves 52
                                                   clk_eq cycles after the descriptor instead of 62. Data and
                                                   the continuity of ``out_valid`` are unchanged. The
                                                   specification (section Sector operation) now gives the
                                                   fill, and the bench times it (Interface rules below).
3      runout SRAM: ``ce`` stuck at 1              Caught by the resets run. The macro is then also enabled
                                                   while the clk_q domain is in reset, so a PES update still
                                                   in its write stage when ``rst_n`` falls is written when
                                                   the clocks restart instead of being dropped. The
                                                   specification (section Reset) now says that such a beat
                                                   is lost (Interface rules below).
2      ``rre_position_model``: ``blocks_left !=    Lives, not proved. ``pm_busy`` drops for a clk_q cycle or
       0`` stuck at 0 in ``busy_q``                more after a sector starts, but the busy level is only
                                                   consulted when no sector runs, and then no block is left.
2      ``rre_equalizer``: ``running`` not          Lives, not proved. After the last pair the window has no
       cleared after the last pair                 pair to give, and the next sector start or reset loads
                                                   the flag again.
2      ``rre_position_model``: ``busy_eq`` reset   Lives, not proved. ``pm_busy`` stays high for up to four
       value 1                                     clk_eq cycles after the position model leaves reset. No
                                                   descriptor reaches the register unit in that time: after
                                                   a CONTROL write the earliest comes 33 clk_eq cycles later,
                                                   on the edge that refreshes the level, and after ``rst_n``
                                                   much later still.
2      ``rre_regs``: ``sec_angle_step`` loaded     Lives, not proved. The register follows the packet
       in every cycle but the accept               unit's shift register, but the position model takes the
                                                   step on the third clk_q edge after the descriptor's last
                                                   word, and the next packet cannot shift new data in before
                                                   the sixth.
2      ``rre_output``: ``abort_pending``           Lives, not proved. The flag only feeds the output flush,
       inverted                                    and every abort also resets the equalize path one cycle
                                                   later, which clears the same queue. Coverage shows the
                                                   same thing: lines 133 and 134 of rre_output.sv, the abort
                                                   drain, are never reached.
=====  ==========================================  ==========================================================

The five rows marked "not proved" pass all seven bench runs with the same cycle count in
each as the design. None of them is equal to the original at the ports of its own module,
so a module-level proof does not apply. An equivalence of the whole block from reset was tried
for ``abort_pending`` and ``busy_eq``, with both copies in functional mode, the dividers and
clock gates modelled and the SRAMs cut at their pins (about 31,000 state bits). Neither was
decided after 15 minutes, so no proof is claimed and they remain survivors.

Interface rules
---------------

Three survivors lived because the interface specification did not bound what they change. Each
rule below was first measured on the RTL in Verilator, then added to the specification, and the
bench now checks it wherever a run meets its conditions.

* GRID_WRITE turnaround. With the next header waiting, ``cmd_ready`` is 0 on the three clk_q
  edges after the last data word and 1 on the fourth. This held for all 926 GRID_WRITEs of the
  seven runs whose next header waited, including the points that the angles run rewrites while a
  sector runs. The bench checks every such GRID_WRITE.
* Fill. With samples on every clk_h edge from the arming edge, ``out_ready`` held 1 and no PES
  beat or runout command from the descriptor's header on, the first beat of a capture sector of
  64 positions or more transfers 62 clk_eq cycles after word 4. This held for the 33 sectors that
  met these conditions (none in the stalls and angles runs), and also for the 9 such sectors of
  the workload and lengths runs rebuilt with ``TAPS`` = 8. The bench times each such sector.
* PES beat before ``rst_n``. A copy of the resets run placed one accepted PES beat on the 1st to
  7th and on the 9th clk_q edge before ``rst_n`` falls. RUNOUT_READ returned the earlier value of
  the wedge for the last four edges and the learned one for the others, because the write stage
  takes the SRAM on the fourth clk_q edge after the beat. The resets run now sends a beat on the
  fourth edge before the mid-sector ``rst_n`` and one on the fifth before the mid-packet ``rst_n``,
  and reads both words back. With the bench told to expect the fifth-edge beat lost, that read
  failed, as it should.

Each mutation was applied by hand to a copy of the RTL and run through the bench in Verilator,
and in the simulator for the workload, packets and resets runs only.

============================  ===============  ===========================  =====================
Mutation                      Bench before     Bench with the rules         Simulator, with the
                                                                            rules
============================  ===============  ===========================  =====================
``grid_present`` stuck at 1   passes all 7     fails all 7                  fails all 3
``started`` on the first      passes all 7     fails 5 (first beat at 52),  fails all 3
cycle                                          passes stalls and angles
runout SRAM ``ce`` stuck      passes all 7     fails resets, passes 6       fails resets, passes
at 1                                                                        2
============================  ===============  ===========================  =====================

The unchanged RTL passes all seven runs in both. The resets run grew from 19,491 to 19,605 clk_eq
cycles, and the other runs kept their cycle counts.

Hand-off checks
---------------

A small checker is bound to each clk_eq register that a clk_q or clk_h register samples
without an enable of its own: ``rsp_present``, ``end_present`` and ``grid_present`` in
``rre_packet``, ``start_present`` and ``pop_return`` in ``rre_position_model``, ``learn_enable``,
``learn_shift`` and ``cap_arm`` in ``rre_regs``, ``units_q``, ``units_eq``, ``release_q`` and
``release_h`` in ``rre_resets``, and the staging register of ``rre_output``. Each must hold its
value across the clk_eq edge on which its capturing clock rises, as the rre retry equalizer
plan (section Crossings) asks of a hand-off loaded with a one-cycle enable. A change on that
edge is an error.

With the mutation applied by hand to a copy of the RTL, the check failed in all seven runs in
Verilator for ``rsp_present`` and for ``stage_flush``, and in the workload and packets runs in
the simulator, which were the only ones tried there. The ``release_q`` check also failed when
the clk_q release was moved onto a clk_q edge. The mutant check simulates a flattened netlist
of each mutated design, in which the bound checkers have no module to attach to, so the two
survivors still count against its score.

The checks were first bound from the bench file itself. Sign-off's design check fails a bench
that reaches inside the design (``bench/inside``, 12 places, seen in the first full run on the
2:1 layout), so they now stand in tb/rre_handoff_checks.sv, and ``make handoff-sim`` runs all
seven bench runs in the simulator with that file added. It runs in CI and in ``make signoff``.
On a copy of the RTL whose ``rsp_present`` toggles between its loads, it failed the packets and
workload runs with "rsp_present changed from 0 to 1 on a clk_eq edge shared with its capturing
clock", and it passes on the RTL.

Scan-mode survivors
-------------------

In RTL the scan ports are tied off and ``scan_mode`` holds every domain in reset, so a bypass
mux that does not pass ``scan_clk`` changes nothing that the ports show. It does stop the
shift of every clk_q chain. A copy of the placed netlist (RTL c48b949) with each mutation
applied failed the scan shift simulation (the ``scan-sim`` target's bench), while the
unmodified netlist passed.
