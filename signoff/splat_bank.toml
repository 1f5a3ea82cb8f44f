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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]", "req_data[184]", "req_data[185]", "req_data[186]", "req_data[187]", "req_data[188]", "req_data[189]", "req_data[190]", "req_data[191]", "req_data[248]", "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]"]
reason = "pixel 3 of a footprint row's second word is never reached by a weight (the row starts in the first word), so the odd request paths drive it low; every path keeps the same 32-bit word"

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
