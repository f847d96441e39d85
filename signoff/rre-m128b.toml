# rre memory derivative at the 1.125 GHz grade, revision B (release 1.8): m128 with release 1.7's rail
# count patches in its patched copy, synthesized and laid out afresh on m128's outline and floorplan.
# Its bench adds the rail count cases. Its record rows are its own.
include = ["signoff/rre-m128.limits.toml", "signoff/rre.common.toml"]
design = "$build/design.json"

# -D build=FOLDER judges another build of the derivative
[vars]
build = "build/rre-m128b"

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

# committed hand-off views against the ones that make views writes from this layout
[[rebuilt]]
committed = "views/rre-m128b/rre.lef"
built = "$build/views/rre.lef"

[[rebuilt]]
committed = "views/rre-m128b/*.lib"
built = "$build/views/*.lib"

# the outline of the compact derivative, at most 80% of release 1.2's die
[[goal]]
figure = "die_area_um2"
max = 45200

# power on the sign-off workload run at TT, with the specification's SRAM figures
[[goal]]
figure = "power_mw"
max = 100
