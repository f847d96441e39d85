Post-route ECO stage
====================

The stage ``7_eco`` (``flow/eco.tcl``) sits between detailed routing and ``8_final``. It extracts the
routed database, reads the parasitics into both modes at SS and FF, and repairs setup, hold, slew and
capacitance only where something fails. When it repairs, it puts back any unchanged cell that the
repair shifted, locks every unchanged cell while the new and resized ones are legalized, destroys the
wires of every net whose pins changed or moved, and routes them again. A round ends with a new
extraction, and it repairs in up to three rounds. Its list of changes goes to ``7_eco.changes.rpt``
in the build folder, and ``8_final`` reads its database.

All runs below used the same synthesized netlist and the flow of commit ad236fb with this stage
added, at 4 threads, in one build folder with a subfolder per trial. In both trials synthesis was
held at the normal run's netlist with make's ``-o``.

Normal flow
-----------

``make final`` ran every stage and the ECO found nothing to repair. It passed the routed database on
unchanged (the same bytes) in 11 s. The FF hold slack of 8.4 ps is under the 10 ps repair margin but
is no violation, so the stage leaves it alone.

=====  ======  ==========  ==========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  ==========
func   SS      +70.1       +24.7
func   FF      +227.3      +8.4
shift  SS      +163.4      +27.1
shift  FF      +547.7      +8.4
=====  ======  ==========  ==========

Trial with the global-route hold repair held back
-------------------------------------------------

The trial rebuilt the stages up to the clock tree as they were, which gave the normal run's
clock-tree database byte for byte, and then ran global and detailed routing with the hold margin
overridden for that run only::

    make clock_tree BUILD=build/h-eco/gr_hold
    REPAIR_HOLD_MARGIN=-100 make route BUILD=build/h-eco/gr_hold
    make final BUILD=build/h-eco/gr_hold

The override is read by ``flow/settings.tcl`` and changes the margin of the tree and global-route
repairs only. The ECO keeps its own margins. Held back this way, the global-route stage inserted 18
hold buffers, against 1,337 in the normal run. After routing, one endpoint failed hold at FF in shift
mode, the scan input of ``u_sample_buffer.g_bank[1].u_sram.read_done``, by 6.0 ps. The stage's report
reads::

    Rounds of repair and routing: 1. After routing, the DRC check finds 0 violations and the antenna check 0.
    1315 cells inserted, 110 resized, 0 removed, 0 moved. 2771 nets routed again, 100 more rewired by the router.

    scene       mode   corner  setup                failing        hold                 failing
    shift_fast  shift  FF         574.7 ->    550.5     0 ->     0      -6.0 ->     12.1     1 ->     0

One round fixed it. The hold repair brought every endpoint under the 10 ps margin up to it, which is
why one failing endpoint cost 1,315 buffers. That is the padding that the held-back stage skipped, and
the normal run's own global-route repair put in 1,319 for the same reason. Of the 110 resized cells,
63 were hold buffers, 46 were port buffers (29 input, 14 output, 3 scan input) and one a repair
buffer, nearly all made one size larger. One cell that the repair had shifted was put back. The
router started from 48 violations around the rerouted nets and ended with none, and a DRC check of
the whole layout afterwards found none. No clock net was rerouted or rewired. The stage took 20 s, of
which detailed routing took 2.2 s.

=====  ======  ====================  ====================
Mode   Corner  Setup before / after  Hold before / after
=====  ======  ====================  ====================
func   SS      +69.9 / +69.7         +23.3 / +35.1
func   FF      +231.4 / +225.6       +5.3 / +12.1
shift  SS      +228.0 / +199.9       +10.3 / +35.1
shift  FF      +574.7 / +550.5       -6.0 / +12.1
=====  ======  ====================  ====================

The final stage's report on the result gives the same figures (shift FF hold +12.1 ps, func SS setup
+69.7 ps). Placed cells went from 43,060 after global routing to 44,375 (cell area 6,574 to
6,674 um2), against 44,379 and 6,687 um2 in the normal run. The routed clock trees, measured by the
clock report, have mean insertion within 6 ps and skew within 1.1 ps of the normal run's in every
domain at both corners.

Trial with both margins held back from the tree on
--------------------------------------------------

A second trial rebuilt the placed database (again the same bytes as the normal run's) and ran the
tree, global routing and detailed routing with ``REPAIR_SETUP_MARGIN=-40 REPAIR_HOLD_MARGIN=-100``. The setup override changed
nothing, because setup was met before any repair at the tree (+25.1 ps) and at global routing
(+21.7 ps). On this layout setup at SS cannot be made to fail by the margins. Hold failed at 551
endpoints in all four scenes, worst at FF in func mode (-67.9 ps at ``u_clocks.q_first``). One round
inserted 3,783 hold buffers, resized 36 cells, put back 30 shifted cells and routed 5,800 nets again.
The router went from 173 violations to none, and the stage took 25 s.

=====  ======  ====================  ====================
Mode   Corner  Setup before / after  Hold before / after
=====  ======  ====================  ====================
func   SS      +86.6 / +86.6         -54.7 / +34.9
func   FF      +278.5 / +214.0       -67.9 / +10.8
shift  SS      +453.6 / +203.2       -48.2 / +32.1
shift  FF      +682.9 / +552.7       -33.6 / +10.8
=====  ======  ====================  ====================

Shift setup at SS fell by 250 ps, as hold buffers went onto the scan paths that failed hold in shift
mode, and it stays well positive.

Rounds
------

A trial run stage by stage, by hand, on an earlier placement and with an earlier draft of the stage,
with both margins held back from the tree on, ended its first round at -1.4 ps setup at SS on two
clk_eq endpoints. The setup repair had reached +0.1 ps with estimated wires on the new nets, and the
rerouted nets came out slower than their estimates. A second round changed 6 cells and closed it at
+0.1 ps. That is why the stage repairs in rounds.

What was not checked
--------------------

No sign-off run was made on these databases, so every slack above is the flow's own extraction. The
platform's extraction rules have one process corner, so SS and FF read the same parasitics and differ
by library only. Slew and capacitance repair never ran, since no run broke a limit, and setup repair
ran only in the hand trial. The step that reroutes nets whose pins the router can no longer reach was
never needed, so it is untested. Given the global-routed database in place of the routed one, the
stage stopped as it should, with 49,772 signal nets reported without a wire.

Rerun on every make call (fixed in commit c60c0ba)
--------------------------------------------------

With nothing to repair the stage passes its input on with ``file copy``, which keeps the routed
database's date. 7_eco.odb was then older than its input list, and every ``make`` call ran the stage
again (9 s, the same result). The stage rule of the Makefile now touches each stage's database when
the stage ends; a stage still runs again only when the content of one of its inputs changes, as its
input list of hashes records. On build/rre (1.125 GHz), after the rule changed: the first ``make
final`` ran 7_eco once more, since its database still had the old date, and 8_final did not run
(7_eco.odb's content was unchanged); the second ``make final`` printed nothing and ran no stage.
Seen with ``make -d final``, every input list is checked and none is rewritten.
