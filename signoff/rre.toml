# rre at the 1.125 GHz grade (release 1.0): clk_eq at 889 ps
include = ["signoff/rre.limits.toml", "signoff/rre.common.toml"]
design = "design.json"

# -D build=FOLDER judges another build of the flow
[vars]
build = "build/rre"

[files]
synth = "$build/synth/rre.v"
def = "$build/8_final.def"
gds = "$build/8_final.gds"

# the constraints take the grade's clk_eq period in ps
[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]
vars = { CLK_EQ_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]
vars = { CLK_EQ_PERIOD = "889" }
