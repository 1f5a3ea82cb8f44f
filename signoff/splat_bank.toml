include = "signoff/splat_bank.limits.toml"
design = "designs/splat_bank.json"
patience = 2

[files]
synth = "build/splat_bank/1_synth.v"
def = "build/splat_bank/final/splat_bank.def"
gds = "build/splat_bank/final/splat_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/splat_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/splat_bank_shift.sdc"]

# PORT BUDGETS
# The partition's budgets are its own (first set, the plan's partition port table); the top's four
# placements hold them. In shift the data ports keep a 4 ns budget and the chains 10 ns.
[[timing.port]]
name = "bank_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "req_ready*"
modes = ["func"]
input_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dot_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_r*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan shift, so the tester drives the reset directly"
