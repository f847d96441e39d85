# rre memory derivative at the 1.125 GHz grade (release 1.5): release 1.4's compact derivative with each
# sample bank in two 256x128 macros at one address (the define RRE_SAMPLE_M128 in its design
# description), 17 SRAMs on compact's outline. Its record rows are its own.
include = ["signoff/rre-m128.limits.toml", "signoff/rre.common.toml"]
design = "$build/design.json"

# -D build=FOLDER judges another build of the derivative
[vars]
build = "build/rre-m128"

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

# the outline of the compact derivative, at most 80% of release 1.2's die
[[goal]]
figure = "die_area_um2"
max = 45200

# power on the sign-off workload run at TT, with the specification's SRAM figures
[[goal]]
figure = "power_mw"
max = 100
