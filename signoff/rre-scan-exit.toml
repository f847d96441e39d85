# rre at the 1.125 GHz grade, scan exit revision (release 1.2): a metal-only ECO on the routed base of
# signoff/rre.toml. The design is the patched copy of the RTL and bench; files.synth is that copy
# synthesized. Its record rows are its own.
include = ["signoff/rre.limits.toml", "signoff/rre.common.toml"]
design = "$build/design.json"

# -D build=FOLDER judges another build of the ECO, -D base=FOLDER another base
[vars]
build = "build/rre-scan-exit"
base = "build/rre"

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

# Metal only: every cell, pin and fill cell of the base stays where it was.
[frozen]
start = "$base/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_*"]
reason = "the scan exit register is a spare flop that the ECO clocks from the clk_eq pin through a spare inverter, so the clock tree gains one sink and one cell, both spares"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit changes the pins of 5 nets (the clk_eq pin's net behind its buffer, the clk_eq mux's
# inverted select, the scan_mode net that the clear gate's side leaves, and the spare group's tie-low
# and tie-high nets) and makes 2 new ones (the register's clock and its output). Since the reset mend of
# release 1.10 synthesis shares the clear gate's inverted scan_mode with the dividers' arming registers,
# so a second spare inverter of the same group makes a third new net, scan_exit_done for the gate's pin.
[[goal]]
figure = "nets_rerouted"
max = 8
