# rre memory derivative at the 1.125 GHz grade, revision B (release 1.8): m128 with release 1.7's rail
# count patches in its patched copy, synthesized and laid out afresh on m128's outline and floorplan.
# Its bench adds the rail count cases. Its record rows are its own.
include = ["signoff/rre-m128b.limits.toml", "signoff/rre.common.toml"]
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

# stuck-at capture: scan_mode high, scan_en low, one scan_clk pulse between load and unload
[[mode]]
name = "capture"
sdc = ["constraints/rre_capture.sdc"]
vars = { CLK_EQ_PERIOD = "889" }

# In capture the clk_eq pin is held at 0 and scan_mode holds the scan exit register and the synchronizers
# cleared, so the dividers and their start registers never move and every crossing between them and the
# scan-clocked registers carries a constant.
[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["u_resets.scan_exit_done", "u_resets.u_sync_eq.stage2_reg", "u_clocks.div_h_reg", "u_clocks.div_q_reg", "u_clocks.div_run_reg"]
reason = "held in capture: clk_eq at 0, scan exit register and synchronizers cleared by scan_mode"

# In capture the tester holds the inputs and strobes the outputs on scan_clk, on the scan budget.
[[timing.port]]
name = "smp_*"
modes = ["capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pes_*"
modes = ["capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cmd_*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sts_*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "div_phase*"
modes = ["capture"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 3.0]

# committed hand-off views against the ones that make views writes from this layout
[[rebuilt]]
committed = "views/rre-m128b/rre.lef"
built = "$build/views/rre.lef"

[[rebuilt]]
committed = "views/rre-m128b/*.lib"
built = "$build/views/*.lib"

# the stuck-at patterns, byte for byte
[[rebuilt]]
committed = "views/rre-m128b/rre_patterns.txt.gz"
built = "$build/views/rre_patterns.txt.gz"

# the outline of the compact derivative, at most 80% of release 1.2's die
[[goal]]
figure = "die_area_um2"
max = 45200

# power on the sign-off workload run at TT, with the specification's SRAM figures
[[goal]]
figure = "power_mw"
max = 100
