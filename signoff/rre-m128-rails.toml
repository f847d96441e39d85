# rre memory derivative at the 1.125 GHz grade, rail count revision (release 1.7): a functional ECO on the
# routed layout of signoff/rre-m128.toml (run M7). The design is the patched copy of the RTL and bench;
# files.synth is that copy synthesized. Its record rows are its own.
include = ["signoff/rre-m128.limits.toml", "signoff/rre.common.toml"]
design = "$build/design.json"

# -D build=FOLDER judges another build of the revision, -D base=FOLDER another base
[vars]
build = "build/rre-m128-rails"
base = "build/rre-m128"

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
vars = { CLK_EQ_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]
vars = { CLK_EQ_PERIOD = "889" }

# Every cell of the base stays where it was. except names the gates of the changed registers' old
# cones that the ECO swept and its new flops, which are new sinks of the clk_eq and clk_h trees; the
# ECO stage writes the same list, and make checks that the two agree (scripts/frozen_except.py). Its
# other new cells and its fill are no change of placement. base_layers is not kept, since the changed
# nets are routed again and the router may move the wires beside them.
[frozen]
start = "$base/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_58823_", "_58824_", "_58827_", "_58828_", "_58829_", "_58831_", "_58834_", "_58835_", "_58836_", "_58837_", "_58838_", "_58839_", "_58840_", "_58841_", "_58842_", "_58843_", "_58845_", "_58846_", "_58847_", "_58848_", "_58849_", "_58850_", "_58851_", "_58852_", "_58853_", "_58854_", "_58858_", "_58859_", "_58863_", "_58864_", "_58868_", "_58869_", "_58873_", "_58874_", "_58875_", "_58876_", "_58878_", "_58882_", "_58883_", "_58884_", "_58885_", "_58886_", "_58887_", "_58891_", "_58892_", "_58896_", "_58897_", "_58901_", "_58902_", "_58905_", "_58906_", "_58907_", "_58911_", "_58912_", "_58951_", "_58952_", "_58953_", "_58954_", "u_output.beat_rails[0]*", "u_output.beat_rails[1]*", "u_output.beat_rails[2]*", "u_regs.rails[0]*", "u_regs.rails[10]*", "u_regs.rails[11]*", "u_regs.rails[12]*", "u_regs.rails[13]*", "u_regs.rails[14]*", "u_regs.rails[15]*", "u_regs.rails[1]*", "u_regs.rails[2]*", "u_regs.rails[3]*", "u_regs.rails[4]*", "u_regs.rails[5]*", "u_regs.rails[6]*", "u_regs.rails[7]*", "u_regs.rails[8]*", "u_regs.rails[9]*", "u_regs.rails_beat[0]*", "u_regs.rails_beat[1]*", "u_regs.rails_beat[2]*", "u_regs.write_rails*"]
reason = "the rail count ECO sweeps the dead gates of the changed registers' old cones, and its new flops join leaves of the clk_eq and clk_h trees"

[[goal]]
figure = "cells_moved"
max = 0

# The ECO's own bounds, from the patch's synthesis at this grade (scripts/eco_cones.py; derivation in
# runs/eco_rails.rst). It copies 288 cells (23 new flops and the 265 gates of the new and changed
# registers' cones), and hold repair may add up to two delay cells for each new flop. It may remove at
# most the 119 gates of the changed registers' old cones. Nets: the copied cells' 291 outputs and the delay
# cells' 46, the old cones' 119 outputs, and the old nets whose pins can change: 138 boundary nets, the
# 17 changed registers' inputs, the old cones' 186 input nets, and a clock leaf and two scan nets for
# each new flop (69).
[[goal]]
figure = "cells_added"
max = 334

[[goal]]
figure = "cells_removed"
max = 119

[[goal]]
figure = "nets_rerouted"
max = 866

# the outline of the compact derivative, at most 80% of release 1.2's die
[[goal]]
figure = "die_area_um2"
max = 45200

# power on the sign-off workload run at TT, with the specification's SRAM figures
[[goal]]
figure = "power_mw"
max = 100
