Scan exit revision, metal-only ECO (release 1.2)
================================================

The scan exit revision releases the reset synchronizers on the first falling edge of the clk_eq pin after
``scan_mode`` falls, so that no clear release meets the edge that the clk_eq bypass mux can make as it switches
(plan, section Scan exit revision; interface specification, section Leaving scan mode). The RTL change is
eco/scan_exit/rtl.patch and the bench change eco/scan_exit/tb.patch, which ``make`` applies to a copy of rtl/ and tb/
in the ECO's build folder. The layout change is eco/scan_exit/edit.tcl on a copy of each grade's routed base,
followed by flow/eco_route.tcl and flow/eco_final.tcl (``make eco-layout``, ``GRADE=1g25`` for the faster grade). The
same scripts serve both grades and find every object by query.

Runs S3 (1.125 GHz, signoff/rre-scan-exit.toml) and S4 (1.25 GHz, signoff/rre-1g25-scan-exit.toml) are the ECOs of
runs S1 and S2, built and judged by the same ``make signoff SIGNOFF_ARGS=--record`` calls on commit 972635e, from empty
build folders. Both grades ran side by side at 7 jobs and 4 layout threads each, and each call took 48 minutes, 24 for
the base and 21 for its ECO.

Netlist change
--------------

``u_resets`` gains the register ``scan_exit_done`` (cleared while ``scan_mode`` is high, clocked by the falling edge of
the clk_eq pin, D high) and the synchronizers' clear becomes ``rst_n & scan_exit_done`` in place of
``rst_n & ~scan_mode``. In the layout the edit found the clear gate by walking back from the six synchronizer flops'
clear pins through the hold and slew buffers to one AND2x4, and its ``scan_mode`` side through an inverter and a
buffer (``clock_split*``) to the buffered ``scan_mode`` net. From the 1.125 GHz log::

    edit: clear gate _71960_ pin A traces back to scan_mode_buffered181 through clock_split6443, 1 inversions
    edit: clear gate _71960_ pin B traces back to rst_n through input61, 0 inversions
    edit: spare spare_clock_root_dffasrhqnx1_1 (DFFASRHQNx1_ASAP7_75t_L), 0.9 um from the target
    edit: spare spare_clock_root_invx2_2 (INVx2_ASAP7_75t_L), 2.1 um from the target
    edit: clock_split6443 on the scan_mode side of _71960_ now takes the scan exit register
    edit: 2 spares used, 7 nets to route: spare_clock_root_lo clk_eq_buffered6156 eco_scan_exit_clock_n
          spare_clock_root_hi _11225_ eco_scan_exit_done_n scan_mode_buffered181

==============================================  ================================================================
Pin                                             From, to
==============================================  ================================================================
spare INVx2 A                                   group tie-low, the clk_eq pin's net behind its port buffer
spare INVx2 Y                                   open, new net ``eco_scan_exit_clock_n``
spare DFFASRHQNx1 CLK                           group tie-low, ``eco_scan_exit_clock_n``
spare DFFASRHQNx1 D                             group tie-low, group tie-high
spare DFFASRHQNx1 RESETN                        group tie-high, the clk_eq mux's inverted select
spare DFFASRHQNx1 QN                            open, new net ``eco_scan_exit_done_n``
``clock_split*`` buffer A (clear gate's side)   buffered ``scan_mode``, ``eco_scan_exit_done_n``
==============================================  ================================================================

The 1.25 GHz edit made the same change with its own names (``_72634_``, ``clock_split6164``,
``spare_clock_root_invx2_1``). Both used two spares of the clock-root group, the DFFASRHQNx1 and one INVx2, and no
other cell changed. ``rst_n`` passes no added cell. The spare register keeps its spare's name, and sign-off's
comparisons paired it with the RTL's ``u_resets.scan_exit_done`` (equiv: 7,893 of 7,893 registers' next states,
clocks and resets proved).

Nets and layers
---------------

Seven nets changed their pins: five of the base (the clk_eq pin's net, the mux's inverted select, the buffered
``scan_mode``, and the group's tie-low and tie-high nets) and two new ones. The edit removed their wires, and the held
route routed them on M2 to M4 with every other net of the design held as fixed metal (50,290 nets). In the base all
five had wires on M1 to M4 only.

=========================  ===========  ==================  =====  ===============
Net (1.125 GHz)            Pins         Routed length       Vias   Layers
=========================  ===========  ==================  =====  ===============
spare_clock_root_lo        23           5.9 um              42     M2, M3, M4
clk_eq_buffered6156        7            17.5 um             19     M2, M3, M4
eco_scan_exit_clock_n      2            1.5 um              6      M2, M3, M4
spare_clock_root_hi        3            2.7 um              8      M2, M3, M4
_11225_ (inverted select)  3            16.3 um             7      M2, M3, M4
eco_scan_exit_done_n       2            2.0 um              6      M2, M3, M4
scan_mode_buffered181      7            2.5 um              14     M2, M3
=========================  ===========  ==================  =====  ===============

The router left no DRC marker (0 in its own report and 0 in a whole-design check), no antenna violation and no open
pin on a changed net, in about 7 s at each grade. The layers that changed are M1 (vias landing on cell pins) to M4 and
V1 to V3. M5 to M9 and V4 to V8 are unchanged, which the frozen check holds. V4 joined its list in release 1.3
(section V4 in the frozen list below).

Frozen check and goals
----------------------

Each ECO configuration starts from its base's routed DEF and keeps ports, pins, pin order, outline, placement, base
layers and the clock tree, with M5 to M9 and V5 to V8 listed as unchanged. The clock tree has ``spare_*`` under except,
because the register and its clock inverter join the tree as one new sink and one new cell. The goals are 0 cells
added, removed, moved and resized, and at most 7 nets rerouted, the figure of the change above. S3::

    PASS  frozen       17 of 17 items passed, 200 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rre-scan-exit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================  ====  ====
Figure              S3    S4
==================  ====  ====
cells_added         0     0
cells_removed       0     0
cells_moved         0     0
cells_resized       0     0
nets_rerouted       7     7
==================  ====  ====

The record check was not applicable in these runs because they wrote the ECOs' first rows in runs/signoff.csv.

Timing before and after
-----------------------

Sign-off figures, base against ECO, and the project's clock report on the ECO's routed layout (new sink included):

=======================================  =========  =========  =========  =========
Figure                                   S1         S3 (ECO)   S2         S4 (ECO)
=======================================  =========  =========  =========  =========
Setup, worst of every mode               +34.2 ps   +34.2 ps   +34.0 ps   +32.6 ps
Hold, worst of every mode                +3.2 ps    +3.2 ps    +4.0 ps    +3.7 ps
``rst_n`` recovery, func SS              +120.6 ps  +119.4 ps  +34.0 ps   +32.6 ps
``rst_n`` removal, func FF               +35.6 ps   +35.0 ps   +19.0 ps   +18.6 ps
Routed insertion, most of any sink (SS)  320.8 ps   327.1 ps   325.4 ps   331.6 ps
Routed skew in a domain (SS and FF)      49.5 ps    49.5 ps    52.9 ps    52.9 ps
Routed crossing skew                     63.8 ps    63.6 ps    47.1 ps    46.9 ps
Power on the workload (TT)               122.1 mW   122.1 mW   127.4 mW   127.4 mW
Static IR drop, worst rail               1.39%      1.39%      1.33%      1.33%
=======================================  =========  =========  =========  =========

The new sink, the scan exit register's clock pin, sits 44.1 ps (SS) and 24.6 ps (FF) from the clk_eq pin at 1.125 GHz
and 42.7 and 23.9 ps at 1.25 GHz, on the falling edge and outside every skew group, like the divider registers. Its
paths to the six clears have +305.9 ps of recovery and +381.7 ps of removal slack at 1.125 GHz SS (+347.1 and
+377.9 ps at FF), and +278.0 and +278.3 ps at 1.25 GHz SS (+327.2 and +304.7 ps at FF), from the clock report. The crossing table of the ECO layout lists the register as the start of the
worst clk_eq to clk_h and clk_eq to clk_q setup (recovery) figures, 350.9 ps and 308.6 ps at SS, far from the limit.

The clk_eq pin's net is the root of every tree, and its new route on M2 to M4, with the inverter's pin on it, adds
about 6 ps to every sink's insertion. The paths inside the trees keep their skew, so register-to-register setup and
hold hardly move. At 1.25 GHz the ``rst_n`` recovery into the clk_h synchronizer is already the grade's worst path in
the base (+34.0 ps), and the ECO costs it 1.4 ps.

Simulation
----------

``make signoff`` ran the revision's divider simulation (the patched bench) on the patched RTL and on the ECO's routed
netlist, seeds 1 and 2 from an unknown and a random start each, 20 measured starts per run: every run passed, with
every start at E4, E8 and E64 from its E0. The unpatched bench on the ECO's routed netlist failed in every run on the
exit table alone (4 table errors a run, the first common edge at E5 after an exit with clk_eq low, counted from the
base's E0), which ``make eco-divider-sim-base-netlist`` requires. The base's own divider, reset and hand-off
simulations ran on the base RTL and passed.

What was not checked
--------------------

* The simulations have no cell delays. A fall of ``scan_mode`` with scan_clk and a divided clock both high can put a
  runt pulse on the bypass mux output; the held clears make it harmless for the release, but no timed simulation
  shows it.
* A fall of ``scan_mode`` inside the scan exit register's recovery window at a falling clk_eq edge makes F0 that edge
  or the next, a one-edge uncertainty that the specification states and no test can pin down.
* In RTL simulation from a random two-state start, seeds 3 and 8 start the scan exit register cleared, so the
  synchronizers' clear is low from time zero and never falls, and ``rre_sync``'s clear, written on the falling edge,
  leaves their random contents in place. Those seeds fail the patched divider simulation on the RTL (a clk_h edge in
  reset, and ``cmd_ready`` at edge 8). The synthesized netlist of the patched RTL passes them, as silicon clears on
  the level. The default seeds are 1 and 2, and this is listed as a weakness of the RTL model, not fixed.
* M1 to M4 are not in the frozen check's list, because the change is made there. The routing and DRC checks of
  sign-off cover those layers.
* Antenna rules: the kit has none.

V4 in the frozen list
---------------------

In release 1.2 the frozen tables listed M5 to M9 and V5 to V8, while this record stated that V4 was unchanged too.
Release 1.3 adds V4 to the ``layers`` list of signoff/rre-scan-exit.toml and signoff/rre-1g25-scan-exit.toml. The
frozen check was then run on its own on both ECO layouts of release 1.2 (runs S3 and S4, rebuilt from commit 972635e),
each into a folder of its own::

    signoff run signoff/rre-scan-exit.toml --only frozen --out build/frozen-v4-1g125 -v
    signoff run signoff/rre-1g25-scan-exit.toml --only frozen --out build/frozen-v4-1g25 -v

Both passed all 18 items, V4 among them, with 0 changes on every listed layer (1.125 GHz shown, 1.25 GHz the same)::

    PASS  frozen       18 of 18 items passed, 135 s
            pass layer/V4: 0 changes
            note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7

The whole sign-off of both ECO configurations with V4 in the list passed again in runs S7 and S8 (runs.rst).
