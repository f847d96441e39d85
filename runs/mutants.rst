Mutant survivors
================

The mutant check of ``signoff run signoff/rre.toml --only mutants`` passed its bars from the
first run at ``TAPS`` = 12 (26 of 30 over all modules, 20 of 20 in control logic). Each
survivor of the default draw was then read against the RTL and either caught by a better test
or shown not to be visible at the ports under any input the interface specification allows.

==========================================  ==========================================================
Survivor (default draw)                     Outcome
==========================================  ==========================================================
``rre_sample_buffer``: ``rd_bank[5]``       Caught. The runs almost never put a capture write and a
inverted in the bank conflict test          window read in one bank in one cycle. The lengths run now
                                            repeats its 37,632-position sector twice with a one-beat
                                            output stall every 300 beats, which walks the read lag
                                            through every bank: 57 conflicts, 8 of them in bank 5.
``rre_packet``: ``cmd_ready`` stuck at 1    Caught. The packets run now sends the last word of a
in ``cmd_fire``                             REG_WRITE and of a bad descriptor against a full status
                                            queue; the mutant takes the word twice.
``rre_packet``: ``rsp_present`` inverted    Not visible. The flag toggles on the three clk_eq edges
                                            between clk_q edges, so at every clk_q sampling edge it
                                            equals the original. Port traces of all seven runs are
                                            identical to the design's. In silicon the hand-off would
                                            break, which zero-delay simulation cannot show.
``rre_packet``: ``grid_present`` stuck at   Not visible within the specification. ``cmd_ready``
1                                           returns 8 clk_eq cycles sooner after each GRID_WRITE and
                                            the grid write still completes; the specification does
                                            not bound the GRID_WRITE turnaround.
==========================================  ==========================================================

With the better tests the default draw catches 28 of 30 and 20 of 20. Two other draws were
run for review (``--seed 2``: 27 of 30 and 16 of 20; ``--seed 3``: 26 of 30 and 20 of 20).
One seed-2 survivor (bit 1 of ``owed + 1`` in ``room_one``) is now caught by the packets run,
which fills the status queue while a SECTOR_END is owed. These survivors of those draws are
open and not yet analysed:

* seed 2: ``busy_q`` in the position model, the clk_eq mux's ``clk1`` pin, the equalizer's
  ``issue`` as the running condition, the window's ``started``, ``busy_eq``'s reset constant,
  ``desc_accept`` as the load condition of ``sec_angle_step``, the output unit's
  ``abort_pending`` inverted;
* seed 3: ``soft_units`` in the register unit, the output unit's ``stage_flush`` inverted, the
  clk_eq mux's ``select`` pin, the runout SRAM's ``ce`` stuck at 1.

The two clock mux survivors act only with ``scan_mode`` high, which the functional bench never
sets. The inverted-flop survivors in the output unit look like the ``rsp_present`` case; that
reading is not yet checked.
