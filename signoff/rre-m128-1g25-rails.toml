# rre memory derivative at the 1.25 GHz grade, rail count revision (release 1.7): a functional ECO on the
# routed layout of signoff/rre-m128-1g25.toml (run F3). The design is the patched copy of the RTL and bench;
# files.synth is that copy synthesized. Its record rows are its own.
include = ["signoff/rre-m128-1g25.limits.toml", "signoff/rre.common.toml"]
design = "$build/design.json"

# -D build=FOLDER judges another build of the revision, -D base=FOLDER another base
[vars]
build = "build/rre-m128-1g25-rails"
base = "build/rre-m128-1g25"

[files]
synth = "$build/synth/rre.v"
def = "$build/8_final.def"
gds = "$build/8_final.gds"

# The kit's own model of the 256x128 ORs a write into the word, so the project's model stands in.
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]
vars = { CLK_EQ_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]
vars = { CLK_EQ_PERIOD = "800" }

# power and drop on the bench's workload run at the grade's period
[power]
workload = "test=workload +period_ns=0.8"

# Every cell of the base stays where it was. except names the gates of the changed registers' old
# cones that the ECO swept and its new flops, which are new sinks of the clk_eq and clk_h trees; the
# ECO stage writes the same list, and make checks that the two agree (scripts/frozen_except.py). Its
# other new cells and its fill are no change of placement. base_layers is not kept, since the changed
# nets are routed again and the router may move the wires beside them.
[frozen]
start = "$base/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_60179_", "_60180_", "_60183_", "_60184_", "_60185_", "_60187_", "_60190_", "_60191_", "_60192_", "_60193_", "_60194_", "_60195_", "_60198_", "_60199_", "_60200_", "_60201_", "_60203_", "_60204_", "_60205_", "_60206_", "_60207_", "_60208_", "_60209_", "_60210_", "_60211_", "_60212_", "_60216_", "_60217_", "_60221_", "_60222_", "_60226_", "_60227_", "_60231_", "_60232_", "_60233_", "_60234_", "_60235_", "_60236_", "_60240_", "_60241_", "_60242_", "_60243_", "_60244_", "_60245_", "_60249_", "_60250_", "_60254_", "_60255_", "_60259_", "_60260_", "_60264_", "_60265_", "_60266_", "_60270_", "_60271_", "_60311_", "_60312_", "_60313_", "_60314_", "u_output.beat_rails[0]*", "u_output.beat_rails[1]*", "u_output.beat_rails[2]*", "u_regs.rails[0]*", "u_regs.rails[10]*", "u_regs.rails[11]*", "u_regs.rails[12]*", "u_regs.rails[13]*", "u_regs.rails[14]*", "u_regs.rails[15]*", "u_regs.rails[1]*", "u_regs.rails[2]*", "u_regs.rails[3]*", "u_regs.rails[4]*", "u_regs.rails[5]*", "u_regs.rails[6]*", "u_regs.rails[7]*", "u_regs.rails[8]*", "u_regs.rails[9]*", "u_regs.rails_beat[0]*", "u_regs.rails_beat[1]*", "u_regs.rails_beat[2]*", "u_regs.write_rails*"]
reason = "the rail count ECO sweeps the dead gates of the changed registers' old cones, and its new flops join leaves of the clk_eq and clk_h trees"

[[goal]]
figure = "cells_moved"
max = 0

# The ECO's own bounds, from the patch's synthesis at this grade (scripts/eco_cones.py; derivation in
# runs/eco_rails.rst). It copies 296 cells (23 new flops and the 273 gates of the new and changed
# registers' cones), and hold repair may add up to two delay cells for each new flop. It may remove at
# most the 121 gates of the changed registers' old cones. Nets: the copied cells' 299 outputs and the delay
# cells' 46, the old cones' 121 outputs, and the old nets whose pins can change: 138 boundary nets, the
# 17 changed registers' inputs, the old cones' 188 input nets, and a clock leaf and two scan nets for
# each new flop (69).
[[goal]]
figure = "cells_added"
max = 342

[[goal]]
figure = "cells_removed"
max = 121

[[goal]]
figure = "nets_rerouted"
max = 878

# the outline of the compact derivative, at most 80% of release 1.2's die
[[goal]]
figure = "die_area_um2"
max = 45200

# power on the sign-off workload run at TT, with the specification's SRAM figures
[[goal]]
figure = "power_mw"
max = 111
