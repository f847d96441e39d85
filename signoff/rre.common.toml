# rre: what every speed grade's sign-off configuration shares (macros, inserted scan ports and the
# project's own port budgets). Each grade's configuration includes it with the specification's limits.

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The chain outputs are timed in the functional mode too, against clk_eq, so that no endpoint is left open.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# In shift the tester keeps driving and reading the functional pins, on the scan budget.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pes_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "div_phase*"
modes = ["shift"]
output_ns = [0.0, 3.0]
