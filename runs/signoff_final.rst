Final sign-off on the 2:1 die
=============================

Run R7 rebuilt every stage from an empty build folder with ``make signoff SIGNOFF_ARGS=--record`` (flow at 4
threads, sign-off at 8) on commit 96463bf: the frozen RTL of c48b949, the outline frozen at 607 rows and 6,150 sites,
placement without a divided-clock region (floorplan.rst) and the post-route ECO stage (eco.rst), which found nothing to
repair and passed the routed database on unchanged. The whole target took 23 minutes. runs/signoff.csv was written by
this run.

An earlier run of the same layout on commit c5fd874 failed one item, ``design: bench/inside``, because the bench then
bound its hand-off checks inside the design. Those checks moved to ``make handoff-sim`` and the run was repeated from
an empty folder; the layout came out the same.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=56589 core_area_um2=54428 cell_area_um2=6687.2 wire_length_um=4.5647e+05
             power_mw=122.21 period_ns=0.889 setup_slack_ns=0.078653 hold_slack_ns=0.008294

Timing
------

Worst setup paths inside clk_eq, func mode at SS (sign-off's timing report)::

    u_tap_interp.fraction[2]  -> u_tap_interp.tap_step[8][15]           +78.7 ps
    u_tap_interp.fraction[2]  -> u_tap_interp.tap_step[8][14]           +87.9 ps
    u_window.window[3]        -> u_equalizer.g_lane[1].product[0][14]   +89.9 ps

The worst path from each SRAM kind and of each clk_eq path class at SS, on sign-off's SS parasitics
(``scripts/unit_paths.tcl``). The SRAM figures rest on the typical-only views with a 10% derate and are estimates::

    sample SRAM read                 +530.6 ps  g_bank[3] rd_out[19] -> its read data register
    tap SRAM read                    +570.0 ps  u_tap_interp.u_even rd_out[44] -> its read data register
    sample buffer to window          +144.7 ps
    window to equalizer               +89.9 ps
    tap bus, interpolator to equalizer +229.1 ps
    within the interpolator           +78.7 ps
    within the equalizer              +98.3 ps
    offset, position model to interpolator +318.1 ps

Worst hold path at FF, the same in func and shift mode (a scan path between two output-unit registers)::

    u_output.half_data[0] -> u_output.pending_data[16]   +8.3 ps

The worst path of each crossing at SS and FF, with its start and end register, is the crossing table of the
integration notes (``make crossing-table``). Worst of all: setup +155.4 ps (clk_h to clk_eq, SS), hold +19.3 ps (clk_q
to clk_eq, FF).

Port budgets are taken against the mean clock arrival of each domain's registers. Sign-off's clocks check gives the
spread of the port registers around that mean::

    port_skew/func/SS/clk_h    7.8 ps (at most 88.9), 116 port registers
    port_skew/func/SS/clk_eq   3.6 ps (at most 44.5), 10 port registers
    port_skew/func/SS/clk_q    4.8 ps (at most 177.8), 242 port registers
    port_skew/shift/SS/scan_clk 18.5 ps (at most 500), 373 port registers

Layout
------

Global routing ended with 1 track of overflow on 1 gcell edge, over the adjusted capacity only, with 547 mm of wire
(``[INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.``). Detailed routing left 0
violations, and the ECO stage reported 0 setup, hold, slew and capacitance failures over func and shift at SS and FF.
Static IR drop is 1.36% on VDD and 0.89% on VSS, fed at the block's M9 supply pins. Power on the workload run is
122.2 mW, of which the sign-off command gives 104.3 mW to the SRAMs (an estimate).

Project checks
--------------

=====================  =========================================================================
Check                  Result
=====================  =========================================================================
insertion and skew     routed SS: clk_eq 270 to 321 ps (skew 50.8), clk_h 292 to 317 (25.0),
                       clk_q 291 to 326 (34.3); tree SS at most 358 ps; divider registers at
                       26.9 ps; worst crossing launch-capture difference 51.3 ps at the tree,
                       55.7 ps routed
crossing table         worst setup +155.4 ps, worst hold +19.3 ps; every crossing has paths
SLVT share             9.1% of 44,379 standard cells (L 24.9%, R 66.0%)
utilization            53.0% at the floorplan, 55.6% routed; core 332.10 x 163.89 um
floorplan and scan     13 of 13 checks, the frozen outline among them
scan shift             8 chains (958, 997 or 998 x 6, 939 flops), every pattern out on its cycle
reset simulation       3 seeds from an unknown and from a random start, 4 resets each
divider simulation     clk_h and clk_q first rise together 4 edges after release, 3 after a scan
                       exit with clk_eq high, 4 again after the rst_n pulse
hand-off simulation    7 bench runs with the hand-off checks, all passed
=====================  =========================================================================

The release run (release.rst) passed on the same layout.

What was not checked: the kit has no antenna rules, and its DRC deck ran on 116 of the die's 578 windows (51,455
markers in 14 rules that stock blocks also break are not judged). The SRAMs are black boxes in LVS and DRC, and the
sign-off command traces metal to the cells' pins, since the kit has no LVS deck. Its comparison of the final netlist
with the RTL is not a full proof: 1,157 of 26,219 compare points, in the equalizer's partial products, rest on 20,000
random cycles, and the equivalence of the final with the synthesized netlist was judged with ``scan_en`` at 0.
