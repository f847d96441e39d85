# rre at the 1.25 GHz grade (release 1.1): clk_eq at 800 ps, clk_h at 1,600 and clk_q at 3,200, on the
# same RTL, outline and limits as the 1.125 GHz grade. Its record rows and pending rows are its own.
include = ["signoff/rre.limits.toml", "signoff/rre.common.toml"]
design = "design.json"

# -D build=FOLDER judges another build of the flow
[vars]
build = "build/rre-1g25"

[files]
synth = "$build/synth/rre.v"
def = "$build/8_final.def"
gds = "$build/8_final.gds"

# the constraints take the grade's clk_eq period in ps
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
