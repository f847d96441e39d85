==========================
rre retry equalizer plan
==========================

The block ``rre`` is the TDMR retry equalizer of a disk controller, built in ASAP7 for 1.125 GHz at the SS corner
(0.63 V, 100 C). When a sector fails to decode, the block captures it from two readers that straddle the track, learns
the track's repeatable runout from the servo PES, turns each 32-position block's reader offset into a set of interpolated
2D taps, and equalizes the buffered sector at two positions per clk_eq cycle. Configuration and status travel on a 32-bit
packet port. The block has about 44,000 placed cells (44,379 in run R7) with ten SRAMs and makes its own half- and quarter-rate
clocks.

``rre`` is one flat level. A partition would put a second clock tree and a block boundary inside the 420 ps insertion
budget and the one-period crossings, and a layout of this size takes only minutes, so we do not split it.

This document is the specification of the block's structure, sizes, clocks and floorplan. What is seen at the ports and
registers is given in the interface specification, and what the chip must do around the block in the integration notes.

Operation
=========

A retry descriptor arrives as a command packet. It carries the mode, the sector length (a multiple of 32 positions, at
most 37,632), the angle of the first block, the angle step per block, the mapping from offset to grid point, and the
output scaling.

In capture mode the sector starts with the first sample beat after a fixed arming delay. Capture packs 21 positions into
each word and writes the words in order into the sample buffer. At the descriptor's length the last part-word is written
padded with zeros, and the packing register is cleared for the next sector. The equalizer trails capture and never
passes its write pointer. In replay mode nothing is captured, and the equalizer runs again over the sector already in the
buffer, usually with another grid or offset mapping.

For every block the position model gives an offset, the tap interpolator blends the two grid points around it, and the
equalizer switches to the new taps on the block's first position. Block 0 starts, and every later switch happens, only
when the next taps are valid. The position model starts on the descriptor and runs ahead through a short offset queue, so
from block 1 on the next taps are ready before they are needed.

Output leaves as four positions per clk_h beat on a valid/ready port. Backpressure stalls the equalizer, the window, the
interpolator and offset generation. Capture and PES learning never stall, because their ports have no ready. Capture
never needs to, since the buffer holds a whole sector, and PES learning has priority on the runout SRAM. A status word
reports the end of every sector.

Throughput is two positions per clk_eq cycle. A 36,864-position sector leaves as 9,216 beats of two clk_eq cycles each,
which is 18,432 cycles from the first beat to the end of the last with no bubble. The specification allows at most 18,500.
The testbench's workload run reports this figure as ``sector_cycles`` and the time from descriptor to first output as
``fill_cycles``.

Units
=====

Cell counts are synthesis estimates at ``TAPS`` = 10, before scan, clock tree and repair buffers. They add up to about
36,600. Layout adds about 13,000 more (clock tree, scan hold repair at about 800 buffers per 2,900 flops, and mostly SRAM
hold buffers, since every SRAM input needs 50 ps of hold at every corner). That gives about 49,600 placed cells. SRAM
hold buffers go once on the shared write-data and address nets, ahead of the fan-out to the banks.

That estimate was high. At ``TAPS`` = 12, the top of the range, synthesis gives 37,479 cells and the routed layout
44,379 (run R7), so layout added about 6,900 rather than 13,000. The difference is hold repair, which the allowance
counted mostly as SRAM hold buffers. The SRAM clock pins hang on the register trees 30 ps ahead of their registers, so
the SRAM inputs need little hold repair, and the routed layout holds 3,125 hold buffers in all. Timing and slew repair
account for about 3,700 cells and the clock trees for about 640.

==================================  ===============  ===============  ======  ============================================
Unit (module)                       Clock            Memories         Cells   Job
==================================  ===============  ===============  ======  ============================================
``rre_capture``                     clk_h                             3k      packs 4 positions per beat into 21-position
                                                                              words and hands each word to clk_eq
``rre_sample_buffer``               clk_eq           7 x 256x256      2k      bank and address decode, write and read
                                                                              arbitration
``rre_window``                      clk_eq                            4k      reads words ahead and presents a
                                                                              two-position window with the tap history
``rre_position_model``              clk_q            1 x 256x64       3k      learns runout per wedge, gives one offset
                                                                              per block
``rre_tap_interp``                  clk_eq           2 x 64x256       5k      offset to grid point and fraction, blends
                                                                              taps and gain
``rre_equalizer``                   clk_eq                            14k     two outputs per cycle, gain, rounding and
                                                                              saturation
``rre_output``                      clk_eq, clk_h                     1.5k    two positions per clk_eq into four per
                                                                              clk_h, FIFO, valid/ready
``rre_packet``, ``rre_regs``        clk_q, clk_eq                     4k      command parser, registers, status stream
``rre_clocks``, ``rre_resets``      all                               0.1k    bypass muxes, dividers, reset synchronizers
==================================  ===============  ===============  ======  ============================================

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers (``rre_sram_*``, ``rre_clock_gate``,
``rre_clock_mux``, ``rre_sync``). The equalizer and the window are the hardest units, followed by the interpolator.

Size parameter
--------------

The size is set by ``TAPS``, the number of taps per reader. The range is 8 to 12. Throughput
does not depend on it. Most of the equalizer scales with it (2 x ``TAPS`` products per output position), so one tap more
or less moves the total by about 1,400 synthesized cells at the equalizer alone (14k / 10). The cells are counted at the first
synthesis and again at the first placement with repair, and ``TAPS`` is then set to come nearest 50,000 placed cells.

The first synthesis and placement with repair gave these counts (placed cells leave out the tap cells):

=====  ==================  ===============
TAPS   synthesized cells   placed cells
=====  ==================  ===============
10     33,862              38,298
12     37,489              42,235
=====  ==================  ===============

The clock tree and the hold buffers come on top of the placed figure, so we set ``TAPS`` = 12, the value nearest
50,000 placed cells. The runs record gives the runs behind these counts.

Memories
========

=====================  ====================  =====  =======  ==========================================================
Memory                 Macro                 Count  Clock    Word
=====================  ====================  =====  =======  ==========================================================
Sample buffer          fakeram7_256x256      7      clk_eq   21 positions x 2 readers x 6 bits, 4 bits spare
Tap grid, even, odd    fakeram7_64x256       2      clk_eq   ``TAPS`` taps of 10 bits per reader, 12-bit gain
Runout                 fakeram_256x64        1      clk_q    two wedges of 32 bits
=====================  ====================  =====  =======  ==========================================================

All ten are single-port macros. A read returns data one cycle after the address, and a read during a write returns the
old word. The kit has only a typical timing view for them, with read data 218 ps after the clock and 50 ps setup and
hold on every input. Their timing carries a 10% derate (240 ps read), and every figure that rests on it is an estimate.
The 64x256 macro has no simulation model in the kit, so the project writes one.

A sample word holds 21 positions of two 6-bit samples, which is 21 x 12 = 252 of the 256 bits. Seven banks of 256 words
give 1,792 words, or 1,792 x 21 = 37,632 positions, which is the longest sector. A 36,864-position sector fills
1,755 words and 9 positions of word 1,755 (1,755 x 21 = 36,855). Word i goes to bank i mod 7, so consecutive words are
spread over all banks and each bank sees one capture write and one window read every 7 words, that is every
7 x 21 / 2 = 73.5 clk_eq cycles.

The grid holds 128 points, with point 2k in the even bank and 2k+1 in the odd bank, so that the two points around any
offset are read in one cycle. At ``TAPS`` = 12 the taps use 2 x 12 x 10 = 240 bits, and the gain sits at the top in bits
244 to 255.

The runout SRAM has 256 words of two 32-bit wedges, 512 wedges in all. A block needs the runout of two adjacent wedges,
which is at most two reads, and lasts four clk_q cycles. An accepted PES beat costs a read and a write, and beats are at
least 16 clk_q cycles apart. In 16 clk_q cycles the port therefore carries at most 4 x 2 + 2 = 10 accesses, which leaves
room for packet reads and writes.

Block schedule
==============

A block of 32 positions lasts 16 clk_eq cycles at two positions per cycle, which is 4 clk_q cycles. The offset for the
next block is made in the clk_q cycle that follows the start of the current block, and that clk_q edge can come up to 3
clk_eq cycles after the start. Each offset is therefore registered in clk_q at least 16 - 3 = 13 clk_eq cycles before its
block's first sample enters the equalizer. The 13th cycle loads the lane tap registers from the next-taps register, so
the interpolator has at most 12 clk_eq cycles from the clk_q offset register to the next-taps register.

=====  ==============================================================================================================
Cycle  Step
=====  ==============================================================================================================
1      clk_q to clk_eq crossing register, then the offset queue
2      offset register in the interpolator
3      grid coordinate t = offset - origin (17 bits)
4      shift and clamp to [0, 8128], point and fraction registered
5      even and odd bank addresses presented, SRAM read
6      read data ordered into low and high point by parity, difference high - low registered
7      difference times fraction (11 x 6 bits) for each of the 2 x ``TAPS`` taps and the gain
8      round, shift and add the low point into the next-taps register
9-12   spare
=====  ==============================================================================================================

Cycles 2 to 8 take a fixed seven cycles, which leaves four spare for the SRAM's derated timing and for a repeater stage
on the next-taps bus if placement needs one. In steady state the offset queue keeps the position model ahead, so the
13-cycle figure is the bound for a queue that has just run empty. Assertions in ``rre_tap_interp`` and
``rre_equalizer`` check the bound and that the taps switch on the block's first position.

Equalizer pipeline
==================

Each output position takes 2 x ``TAPS`` products of a 6-bit sample and a 10-bit tap, an adder tree, a multiply by the
12-bit gain, then rounding and saturation to 8 bits. Two such lanes run side by side. The taps in use sit in registers
local to each lane and load from the next-taps register on the block boundary, so the 200-bit tap bus never lies on a
multiply path.

Every stage is budgeted at SS with scan flops. In the kit's SS tables the scan flop (SDFHx1, LVT) has about 75 ps
clock-to-Q and 30 ps setup at 40 ps clock slew. The setup uncertainty is 3% of 889 ps, or 26.7 ps, and cells and wires
carry a 5% late derate.

    (889 - 26.7 - 30) / 1.05 - 75 = 718 ps of logic and wire per stage

We synthesize each stage to at most about 600 ps, which keeps about 120 ps for wire and placement buffers. The 80 ps skew
target is not subtracted, because neighbouring stages of a lane sit on the same tree branch. At SS a 3:2 compressor level
costs about 80 ps and a simple gate about 25 ps, read from the kit's LVT tables at 40 ps slew and 2.9 fF. The depths
below hold up to ``TAPS`` = 12.

=====  ======================================================================  ============================  ========
Stage  Work                                                                    Depth                         Estimate
=====  ======================================================================  ============================  ========
E1     multiply: 2 x ``TAPS`` products of 6 x 10 bits, 16 bits each            recode, 1 level, 16-bit add   370 ps
E2     adder tree: sums of four products, 18 bits                              2 levels, 18-bit add          440 ps
E3     adder tree: sums of three, 20 bits                                      1 level, 20-bit add           360 ps
E4     adder tree: final sum into the accumulator, 21 bits                     21-bit add                    280 ps
E5     gain multiply: accumulator times the high and the low six gain bits     recode, 2 levels, 27-bit add  490 ps
E6     gain multiply: high product shifted by 6 plus the low product, 34 bits  34-bit add                    320 ps
E7     round and saturate: shift by s, add one half, clamp, output register    shift, increment, compare     420 ps
=====  ======================================================================  ============================  ========

Adders are counted at about 40 ps per prefix level plus 80 ps. The estimates are planning figures and give way to the
synthesis timing report. Splitting the gain multiply into two six-bit halves keeps E5 under the 600 ps target, at the
cost of one stage of latency.

Clocks
======

=========  ====================  ==========  =========  ==============================================================
Clock      Source                Frequency   Period     Domain
=========  ====================  ==========  =========  ==============================================================
clk_eq     block pin, chip PLL   1.125 GHz   0.889 ns   window, sample buffer, interpolator, tap SRAMs, equalizer,
                                                        registers
clk_h      clk_eq divided by 2   562.5 MHz   1.778 ns   capture, output
clk_q      clk_eq divided by 4   281.25 MHz  3.556 ns   position model, runout SRAM, packets
scan_clk   block pin             100 MHz     10 ns      shift only, asynchronous to the others
=========  ====================  ==========  =========  ==============================================================

The dividers are two registers (``div_h_reg`` and ``div_q_reg``), started by two arming registers, all clocked
straight from the clk_eq input buffer. Each divided clock leaves through a bypass
mux that selects scan_clk when ``scan_mode`` is high, and each generated clock is defined on that mux output. clk_eq
passes its own bypass mux, and the three muxes take scan_clk from one point. Both divided clocks rise together with a
clk_eq rising edge, and ``div_phase[1:0]`` shows the divider state at the boundary, registered on clk_eq.

Crossings
---------

Data crosses only between clk_eq and clk_h and between clk_eq and clk_q, never directly between clk_h and clk_q, so the
configuration for capture sits in clk_eq registers. Every crossing is a register-to-register path with at most a select
mux between, timed in one clk_eq period with no exception. Wide transfers (capture words, grid words, offsets) hold their
data register for the whole slow cycle and are loaded with a one-cycle enable on the fast side. The budget takes the
capturing clock's setup uncertainty and the 80 ps skew target.

=================  ==============  ==============================================  ============
Crossing           Capture         Arithmetic                                      Logic, wire
=================  ==============  ==============================================  ============
clk_q to clk_eq    clk_eq          (889 - 26.7 - 80 - 30) / 1.05 - 75              641 ps
clk_h to clk_eq    clk_eq          (889 - 26.7 - 80 - 30) / 1.05 - 75              641 ps
clk_eq to clk_h    clk_h           (889 - 53.4 - 80 - 30) / 1.05 - 75              616 ps
clk_eq to clk_q    clk_q           (889 - 106.7 - 80 - 30) / 1.05 - 75             565 ps
=================  ==============  ==============================================  ============

A select mux and a few hundred micrometres of buffered wire fit well within these figures. Hold is checked on the
coincident edge, where the path must outlast the skew plus 10 ps of hold uncertainty, and repair adds delay where it does
not.

Insertion delay
---------------

The limit is 420 ps from the clk_eq pin to every flop and SRAM clock pin on all three functional clocks, at SS with the
late derate, divider included. The three trees start from one point at the south center.

=====================  =======  =======  ==================================================================
Element                clk_h,   clk_eq   Note
                       clk_q
=====================  =======  =======  ==================================================================
input buffer           25       25
divider register       75                clock-to-Q
bypass mux             45       45
tree                   <= 260   as       420 - 145 = 275, less 15 ps for the pin wire and SRAM clock loads
                                needed
total                  <= 405   <= 420
=====================  =======  =======  ==================================================================

Trees of this size on this kit come to about 300 ps with LVT buffers and about 260 ps with SLVT buffers and M5 clock
wires. Measured here (run R5), the chain ahead of the divided trees takes 134 ps at SS (input buffer 23, divider 61,
the mux's select inverter 20 and the mux 30), and the worst sink arrives at 358 ps when the tree is built and 326 ps
routed. Clock buffers may therefore be SLVT, and clock wires use M5 and M6 with a
non-default rule on the trunks. clk_eq has only the buffer and its mux ahead of its tree. It gets a delay at its root only
as large as needed to bring its crossing registers within 80 ps of the divided-clock registers, whose chain is 75 ps
longer. These four divider registers run on the clk_eq input buffer
ahead of every tree, about 27 ps from the pin at SS. They are the sources of the divided clocks rather than sinks of the
clk_eq tree, so they are left out of the 80 ps skew target. Every path to and from them is timed with propagated clocks
in both modes, and the clock report lists their arrival apart. SRAM clock pins hang on the register trees. SLVT stays at or below 25% of cells, and flops are LVT. The
implementation reports the measured insertion per sink and the skew per domain and per crossing at SS and FF.

Resets
======

``rst_n`` asserts asynchronously and resets everything at once. The clk_h and clk_q domain resets assert with it, and
because the divided clocks stop during reset, each one also forces its port handshakes idle at once (``cmd_ready``,
``sts_valid`` and ``out_valid`` low, sample and PES beats ignored). SRAM contents are kept. Functional registers use
synchronous resets, since ASAP7 has no scan flop with an asynchronous reset.

The release of ``rst_n`` is timed on clk_eq into the first stage of a two-stage synchronizer. The release runs in this
order:

1. The dividers leave reset on a fixed clk_eq edge after the synchronizer releases, so clk_h and clk_q first rise
   together a fixed number of cycles later and ``div_phase`` is the same after every release.
2. The clk_h and clk_q domain resets stay asserted for at least two cycles of their own clock after the dividers start
   (8 clk_eq cycles for clk_q), so every synchronous reset in those domains is clocked before release.
3. The clk_eq domain reset is held until then, so that no clk_eq register can act on a stale request left in a clk_h or
   clk_q register, and is released first.
4. The clk_h and clk_q domain resets are released after it, so the clk_eq side is running when the first request crosses.

The ports take no transfer until a fixed clk_eq edge after the release, late enough for all four steps. The interface
specification gives that edge (section Reset).

Each datapath unit can also be reset alone through the CONTROL register: capture (clk_h), the equalize path (sample
buffer, window, interpolator and equalizer on clk_eq, output on clk_h) and the position model (clk_q). A reset of any one
of them aborts a running sector in every unit. All units, queues and crossings between them are cleared, ``out_valid``
drops, and exactly one SECTOR_END with the aborted flag and the sector's tag is queued. With no sector running nothing is
sent. While a unit is in reset its port takes no transfer, and learned runout in the SRAM is kept. The command port is
not reset by CONTROL. The ports take transfers again from a fixed clk_q edge after the CONTROL write, given in the
interface specification (section Soft resets). A descriptor is accepted only when every unit is idle, so a unit left busy by a reset can never strand a new
sector.

Modes
=====

The block has two modes, ``func`` and ``shift``. In func mode ``scan_mode`` and ``scan_en`` are low, the bypass muxes pass
the functional clocks and every scan flop takes its D input. In shift mode ``scan_mode`` is high, every flop except the
dividers and the synchronizers runs on scan_clk, and the three trees stay balanced because their muxes take scan_clk from
one point. ``scan_mode`` clears the clk_eq reset synchronizer, so the dividers are held through a scan session and restart
from one synchronized flop afterwards. The chip pulses ``rst_n`` after every scan session, which realigns the dividers
with the neighbours.

Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) are inserted after the floorplan by a project script. They are
balanced, each lies within one clock domain, and none ends on a synchronizer's first stage. Divider and synchronizer flops
are on no chain. The scan ports stand in the RTL with outputs tied low and are constrained in both modes.

Ports
=====

Each port is constrained against the mean clock arrival of its own domain's registers, including clk_h and clk_q. Every
port is driven by BUFx2_ASAP7_75t_L and loaded with 5 fF. The time left inside the block is the period less the outside
delay, less the setup uncertainty of the port's clock.

============================================  =====  ========  =========  ==========  ==================================
Ports                                         Edge   Clock     Period     Outside     Inside
============================================  =====  ========  =========  ==========  ==================================
``smp_data[47:0]``, ``smp_valid``             west   clk_h     1,778 ps   800 in      1,778 - 800 - 53.4 = 925 ps
``out_data[31:0]``, ``out_valid``             east   clk_h     1,778 ps   890 out     1,778 - 890 - 53.4 = 835 ps
``out_ready``                                 east   clk_h     1,778 ps   890 in      835 ps
``pes_value``, ``pes_wedge``, ``pes_valid``   north  clk_q     3,556 ps   1,950 in    3,556 - 1,950 - 106.7 = 1,499 ps
``cmd_*``, ``sts_*``                          north  clk_q     3,556 ps   1,420 each  3,556 - 1,420 - 106.7 = 2,029 ps
``rst_n``                                     south  clk_eq    889 ps     444 in      889 - 444 - 26.7 = 418 ps
``div_phase[1:0]``                            south  clk_eq    889 ps     444 out     418 ps
``scan_in[7:0]``, ``scan_out[7:0]``           south  scan_clk  10,000 ps  3,000 each  10,000 - 3,000 - 300 = 6,700 ps
============================================  =====  ========  =========  ==========  ==================================

The clock pins (``clk_eq``, ``scan_clk``) and the static test controls (``scan_mode``, ``scan_en``) stand at the south
center beside ``rst_n`` and ``div_phase``. The scan data ports carry their 3 ns budget in shift. In func mode they are
timed against clk_eq so that no endpoint is left open.

The clk_h ports show why the divided clocks must start on the same clk_eq edge as the neighbours'. A divider one clk_eq
cycle apart costs 889 ps, which leaves 925 - 889 = 36 ps on the west and 835 - 889 = -54 ps on the east.

Floorplan
=========

The die, which is the outline that the chip sees, is a 2:1 rectangle, and its core is filled to 53% by standard cells
and macros at the floorplan.

    macros = 7 x 33.25 x 84 + 2 x 33.25 x 46.8 + 16.72 x 42 = 19,551 + 3,112 + 702 = 23,365 um2

    core area = (cells + macros) / 0.53

The core keeps a 2.16 um margin m on every side, so a core of height h is 2h + 2m wide when the die is 2:1, and
2h^2 + 2mh equals the core area.

The first synthesis at ``TAPS`` = 12 gives 5,476 um2 of standard cells, so the core is (5,476 + 23,365) / 0.53 =
54,417 um2 and h = 163.9 um. Rounded to whole rows and sites that is 607 rows and 6,150 sites, a core of 332.10 x
163.89 um (53.0%) and a die of 336.42 x 168.21 um, exactly 2:1 and 56,590 um2. The cell area is less than the planning
estimate of 7,000 um2. The outline was frozen at RTL freeze from the figure of that time, so the flow takes 607 rows and
6,150 sites from its settings rather than from the netlist. The floorplan check fails when the die differs from that
outline, when it is not 2:1 within one site of width and one row of height, or when the starting utilization leaves 52
to 54%.

Placement follows the data flow.

* The seven sample macros stand in a row flush with the south core edge. A macro's pins all lie on one vertical edge with
  the read data at one end, so each is turned (MX or R180) to bring the read data nearest the logic above. The row
  starts with a 14 um channel at the west end. The second and third macros face each other across a 14 um channel, the
  fourth and fifth across the 24 um center gap, and the sixth and seventh across another 14 um channel. The others stand
  back to back. The row is 7 x 33.25 + 3 x 14 + 24 = 299 um wide of 332.
* The 24 um gap at the south center holds the clock and scan pins, the bypass muxes, the dividers and the tree root.
* The two tap macros stand at the north center, facing each other across the interpolator, so that the tap bus drops
  straight into the equalizer below.
* The position model, the packet logic and the runout macro sit east of the tap macros but inside the die, with the
  north ports on the north edge above them.
* Capture sits inboard of the west edge above the first macros, the window above the row's center, the equalizer in the
  middle of the die and the output logic inboard of the east edge.

No region holds the clk_h and clk_q registers. Timing-driven placement puts capture by the west pins, the output logic
by the east pins and the clk_q logic by the runout macro and the north ports, up to 277 um (Manhattan) from the clock
pins. Their trees still stay inside the 420 ps insertion budget (at most 358 ps at SS when the tree is built, run R5),
because the insertion of a buffered tree on M5 and M6 changes little with distance at this size. In R5 the routed clk_h
sinks 240 to 277 um from the pins arrive by 300 ps, while the latest clk_h sink (317 ps) lies 160 to 200 um away. An earlier
floorplan kept every divided-clock sink within 200 um of the clock pins. That region kept all other cells out of about
60% of the core, split the clk_eq logic into the north-west and north-east corners and needed 60% more wire (runs R3 and
R4 in the floorplan record). clk_eq sinks may lie anywhere. The clk_q ports have 1.5 to 2 ns inside the block, which pays
for the wire from the north edge.

The power grid uses the kit's followpin rails, a mesh on M5 and M6 that also strikes the SRAMs' M4 supply stripes, and
straps on M8 and M9 that carry the block's supply pins. Signals route on M1 to M7. Static IR drop is at most 3% per rail
with the SRAMs at 9 mW per 256x256, 5 mW per 64x256 and 2 mW for the 256x64.

A project script in CI holds the placed design and the flow settings to this plan: utilization, keep-outs, pin sides,
macro orientation, scan chains and routing layers.

Spare cells
===========

From release 1.2 the base layers carry spare cells, so that a logic fix found after the base masks are made can be
wired in metal alone. The fixes that a block like this one typically needs are small control changes: a missing
qualifier or enable, a reset or clear on another condition, a changed compare, an added register stage. Each takes two
to six gates and at most one or two flops, near the logic that it changes. So every spare group holds one such fix's
worth of the common functions, and the groups are spread so that a fix finds one close by.

=====================  =====  ==========================================================
Cell                   Count  Typical use
=====================  =====  ==========================================================
INVx2                  2      inversion, a clock inversion for a falling-edge register
BUFx4                  1      a repeater or a hold delay on a rerouted net
NAND2x1                2      an added qualifier (with an inverter, an AND)
NOR2x1                 2      an added condition (with an inverter, an OR)
AOI22x1, OAI22x1       1 each a two-way select or a set/clear term in one cell
XOR2x1                 1      a compare or a polarity fix
DFFHQNx1               1      a register stage
DFFASRHQNx1            1      a register with asynchronous set or reset, as in the reset and divider logic
TIELOx1, TIEHIx1       1 each the group's input ties
=====================  =====  ==========================================================

A group is 14 cells and 6.6 um of row (1.8 um2). Every input is tied, the flops' clocks low, their D low and their
asynchronous set and reset inactive, and every output is open. The groups stand on a regular grid of 30 um pitch over the
core, skipping points within 3 um of a macro, so that no standard cell is further than about 21 um from a grid group
unless a macro lies between. A spare input wired 21 um away adds a few fF, which a control path at this clock can take.
More groups stand beside the clock root at the clk_eq pin, which is also where the dividers and the reset synchronizers
sit, at the centre of the reset unit's cells, and at the centre of each unit's cells after global placement (capture,
sample buffer, window, interpolator, equalizer, output, position model, packet and registers), because control fixes
gather there. With the macros taking most of the south half, both grades have 29 grid groups and 11 placed by function,
40 groups of 560 cells, of which 480 are spares and 80 their ties. That is about 1.2% of the placed cells and 0.13% of
the core (72 um2), so the outline and its starting utilization of 53% stay as frozen.

The groups are placed after global placement and before detailed placement, which makes them legal where they stand.
The gates and tie cells are marked do-not-touch, so repair and the ECO stage leave them alone. The flops are left
unmarked, because the tree builder stops on a do-not-touch flop, and with their clocks tied they are no sink of any tree.
They are created after the scan chains are stitched, so no chain passes through them.

Scan exit revision
==================

In releases 1.0 and 1.1 the clear of every reset synchronizer is ``rst_n & ~scan_mode``. When ``scan_mode`` falls with
clk_eq high, the clk_eq bypass mux gives clk_eq_core a rising edge on the same event that releases the clear of the
clk_eq synchronizer, so the synchronizer's first stage sees a clock edge and a clear release together. The RTL resolves
it one edge early, and silicon may go either way or clock the stage with a partial pulse.

The scan exit revision releases the synchronizers on a clk_eq event instead. A scan exit register, ``scan_exit_done``,
is cleared while ``scan_mode`` is high and is clocked by the falling edge of the clk_eq pin, ahead of the bypass mux,
with its D input high. It therefore rises on the first falling clk_eq edge after ``scan_mode`` falls. The clear of the
three synchronizers becomes ``rst_n & scan_exit_done`` in place of ``rst_n & ~scan_mode``, which holds them through a
scan session as before, because the register is low whenever ``scan_mode`` is high.

* The release comes half a clk_eq period before the next rising edge, whichever level clk_eq had when the mux switched,
  so no clear release meets a clk_eq_core edge. Counting from the first rising edge after that falling edge, the exit
  runs the same sequence as an ``rst_n`` release, at both levels of clk_eq.
* The register never sees scan_clk, so the level of scan_clk at the exit does not matter for the release.
* The clk_h and clk_q synchronizers share the clear. Their clocks come from the dividers, which change only on rising
  edges of the clk_eq pin. If clk_eq was stopped with a divider output high for a whole scan session, the mux switch
  gives clk_h or clk_q an edge at the exit as well, and the held clear keeps their release away from it.
* ``rst_n`` still clears every synchronizer at once through the same gate, and its release keeps its timed path, with no
  cell added on it. In func mode ``scan_mode`` is held low, so the register only adds a recovery path of about half a
  period from a falling clk_eq edge to the clears. In shift mode the clear is constant.
* With ``rst_n`` low across the exit, the first row of the interface specification's table applies only when ``rst_n``
  stays low for a clk_eq cycle after the fall, so that the register is set inside the pulse. The integration notes ask
  for that, and for a running clk_eq in any reset pulse, which also covers power-up, where the register starts in
  either state.

In the RTL the register goes into the reset unit, which takes the clk_eq pin as a new input. In the layout the change
is metal only and uses two spare cells from the group beside the clock root: a DFFASRHQNx1 for the register and an INVx2
that clocks it from the clk_eq pin's net behind the port buffer. The register's reset input takes the inverted
``scan_mode`` that the clk_eq bypass mux already has, and its D input moves to the group's tie-high net. In the base
layout the clear gate is an AND2 of the buffered ``rst_n`` and an inverter of a buffer of ``scan_mode``. The ECO moves
that buffer's input from ``scan_mode`` to the register's QN, so the inverter gives ``scan_exit_done`` to the gate, and the
hold buffers after the gate stay as they are. The register holds ``scan_exit_done`` itself, as the RTL does, so the
layout's registers match the RTL's one for one. The register stands beside the dividers and outside every tree's skew
group, like them, because its only paths are the half-period recovery paths to the clears.

Sign-off
========

The sign-off command judges the level ``rre`` against the specification's limits. Project scripts measure what it does
not: insertion per sink and skew per domain and per crossing, the crossing slack table at both corners, the SLVT share,
utilization, a scan shift simulation through every chain, a divider alignment simulation after reset and after scan, and
a four-state reset simulation in which no control output is unknown after reset.
