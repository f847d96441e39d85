# rre compact derivative at the 1.125 GHz grade (releases 1.3 and 1.4): release 1.2's function, the scan exit
# revision's patched RTL and bench, synthesized and laid out in full on an outline of at most 80% of
# release 1.2's die, with the clock gates of release 1.4 (the define in its design description). Its
# record rows are its own.
include = ["signoff/rre.limits.toml", "signoff/rre.common.toml"]
design = "$build/design.json"

# -D build=FOLDER judges another build of the derivative
[vars]
build = "build/rre-compact"

[files]
synth = "$build/synth/rre.v"
def = "$build/8_final.def"
gds = "$build/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]
vars = { CLK_EQ_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]
vars = { CLK_EQ_PERIOD = "889" }

# 80% of release 1.2's die of 56,589 um2, rounded down
[[goal]]
figure = "die_area_um2"
max = 45200

# release 1.4: power on the sign-off workload run at TT, with the specification's SRAM figures
[[goal]]
figure = "power_mw"
max = 100
