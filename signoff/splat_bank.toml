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
# The maximum delays are the plan's first set. Each minimum delay is the shortest top-side delay of its group
# over the top's four placements less a margin (the plan's partition port budgets), the same in both modes; the
# dot stream's pins get minimum delays above zero, so they need their own entry in shift. In shift the data ports
# keep a 4 ns budget and the chains 10 ns.
[[timing.port]]
name = "bank_*"
modes = ["func"]
input_ns = [-0.05, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "req_ready*"
modes = ["func"]
input_ns = [-0.05, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [-0.1, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dot_*"
modes = ["func"]
input_ns = [0.05, 2.5]
output_ns = [0.2, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_r*"
modes = ["func"]
output_ns = [-0.1, 4.0]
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
output_ns = [-0.1, 4.0]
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
output_ns = [-0.15, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [-0.15, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dot_*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.2, 4.0]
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

# POWER
# The top feeds the grid only where its TopMetal2 straps cross the TopMetal1 straps, so the drop is judged from
# those crossings (u_part0's phase) and not over the whole length of every strap. The points are written by
# flow/splat_bank/feed_points.tcl from the final DEF; write them again after a change of either grid. Power is
# taken over the window that the workload run prints, the steady state of its full-coverage page.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["TopMetal1", 34.08, 45.20], ["TopMetal1", 84.08, 45.20], ["TopMetal1", 134.08, 45.20], ["TopMetal1", 184.08, 45.20], ["TopMetal1", 234.08, 45.20], ["TopMetal1", 284.08, 45.20], ["TopMetal1", 334.08, 45.20], ["TopMetal1", 384.08, 45.20], ["TopMetal1", 434.08, 45.20], ["TopMetal1", 484.08, 45.20], ["TopMetal1", 534.08, 45.20], ["TopMetal1", 584.08, 45.20], ["TopMetal1", 634.08, 45.20], ["TopMetal1", 684.08, 45.20], ["TopMetal1", 734.08, 45.20], ["TopMetal1", 784.08, 45.20], ["TopMetal1", 834.08, 45.20], ["TopMetal1", 884.08, 45.20], ["TopMetal1", 934.08, 45.20], ["TopMetal1", 984.08, 45.20], ["TopMetal1", 1034.08, 45.20],
  ["TopMetal1", 34.08, 95.60], ["TopMetal1", 84.08, 95.60], ["TopMetal1", 134.08, 95.60], ["TopMetal1", 184.08, 95.60], ["TopMetal1", 234.08, 95.60], ["TopMetal1", 284.08, 95.60], ["TopMetal1", 334.08, 95.60], ["TopMetal1", 384.08, 95.60], ["TopMetal1", 434.08, 95.60], ["TopMetal1", 484.08, 95.60], ["TopMetal1", 534.08, 95.60], ["TopMetal1", 584.08, 95.60], ["TopMetal1", 634.08, 95.60], ["TopMetal1", 684.08, 95.60], ["TopMetal1", 734.08, 95.60], ["TopMetal1", 784.08, 95.60], ["TopMetal1", 834.08, 95.60], ["TopMetal1", 884.08, 95.60], ["TopMetal1", 934.08, 95.60], ["TopMetal1", 984.08, 95.60], ["TopMetal1", 1034.08, 95.60],
  ["TopMetal1", 34.08, 146.00], ["TopMetal1", 84.08, 146.00], ["TopMetal1", 134.08, 146.00], ["TopMetal1", 184.08, 146.00], ["TopMetal1", 234.08, 146.00], ["TopMetal1", 284.08, 146.00], ["TopMetal1", 334.08, 146.00], ["TopMetal1", 384.08, 146.00], ["TopMetal1", 434.08, 146.00], ["TopMetal1", 484.08, 146.00], ["TopMetal1", 534.08, 146.00], ["TopMetal1", 584.08, 146.00], ["TopMetal1", 634.08, 146.00], ["TopMetal1", 684.08, 146.00], ["TopMetal1", 734.08, 146.00], ["TopMetal1", 784.08, 146.00], ["TopMetal1", 834.08, 146.00], ["TopMetal1", 884.08, 146.00], ["TopMetal1", 934.08, 146.00], ["TopMetal1", 984.08, 146.00], ["TopMetal1", 1034.08, 146.00],
  ["TopMetal1", 34.08, 196.40], ["TopMetal1", 84.08, 196.40], ["TopMetal1", 134.08, 196.40], ["TopMetal1", 184.08, 196.40], ["TopMetal1", 234.08, 196.40], ["TopMetal1", 284.08, 196.40], ["TopMetal1", 334.08, 196.40], ["TopMetal1", 384.08, 196.40], ["TopMetal1", 434.08, 196.40], ["TopMetal1", 484.08, 196.40], ["TopMetal1", 534.08, 196.40], ["TopMetal1", 584.08, 196.40], ["TopMetal1", 634.08, 196.40], ["TopMetal1", 684.08, 196.40], ["TopMetal1", 734.08, 196.40], ["TopMetal1", 784.08, 196.40], ["TopMetal1", 834.08, 196.40], ["TopMetal1", 884.08, 196.40], ["TopMetal1", 934.08, 196.40], ["TopMetal1", 984.08, 196.40], ["TopMetal1", 1034.08, 196.40],
  ["TopMetal1", 34.08, 246.80], ["TopMetal1", 84.08, 246.80], ["TopMetal1", 134.08, 246.80], ["TopMetal1", 184.08, 246.80], ["TopMetal1", 234.08, 246.80], ["TopMetal1", 284.08, 246.80], ["TopMetal1", 334.08, 246.80], ["TopMetal1", 384.08, 246.80], ["TopMetal1", 434.08, 246.80], ["TopMetal1", 484.08, 246.80], ["TopMetal1", 534.08, 246.80], ["TopMetal1", 584.08, 246.80], ["TopMetal1", 634.08, 246.80], ["TopMetal1", 684.08, 246.80], ["TopMetal1", 734.08, 246.80], ["TopMetal1", 784.08, 246.80], ["TopMetal1", 834.08, 246.80], ["TopMetal1", 884.08, 246.80], ["TopMetal1", 934.08, 246.80], ["TopMetal1", 984.08, 246.80], ["TopMetal1", 1034.08, 246.80],
  ["TopMetal1", 34.08, 297.20], ["TopMetal1", 84.08, 297.20], ["TopMetal1", 134.08, 297.20], ["TopMetal1", 184.08, 297.20], ["TopMetal1", 234.08, 297.20], ["TopMetal1", 284.08, 297.20], ["TopMetal1", 334.08, 297.20], ["TopMetal1", 384.08, 297.20], ["TopMetal1", 434.08, 297.20], ["TopMetal1", 484.08, 297.20], ["TopMetal1", 534.08, 297.20], ["TopMetal1", 584.08, 297.20], ["TopMetal1", 634.08, 297.20], ["TopMetal1", 684.08, 297.20], ["TopMetal1", 734.08, 297.20], ["TopMetal1", 784.08, 297.20], ["TopMetal1", 834.08, 297.20], ["TopMetal1", 884.08, 297.20], ["TopMetal1", 934.08, 297.20], ["TopMetal1", 984.08, 297.20], ["TopMetal1", 1034.08, 297.20],
  ["TopMetal1", 34.08, 347.60], ["TopMetal1", 84.08, 347.60], ["TopMetal1", 134.08, 347.60], ["TopMetal1", 184.08, 347.60], ["TopMetal1", 234.08, 347.60], ["TopMetal1", 284.08, 347.60], ["TopMetal1", 334.08, 347.60], ["TopMetal1", 384.08, 347.60], ["TopMetal1", 434.08, 347.60], ["TopMetal1", 484.08, 347.60], ["TopMetal1", 534.08, 347.60], ["TopMetal1", 584.08, 347.60], ["TopMetal1", 634.08, 347.60], ["TopMetal1", 684.08, 347.60], ["TopMetal1", 734.08, 347.60], ["TopMetal1", 784.08, 347.60], ["TopMetal1", 834.08, 347.60], ["TopMetal1", 884.08, 347.60], ["TopMetal1", 934.08, 347.60], ["TopMetal1", 984.08, 347.60], ["TopMetal1", 1034.08, 347.60],
  ["TopMetal1", 34.08, 398.00], ["TopMetal1", 84.08, 398.00], ["TopMetal1", 134.08, 398.00], ["TopMetal1", 184.08, 398.00], ["TopMetal1", 234.08, 398.00], ["TopMetal1", 284.08, 398.00], ["TopMetal1", 334.08, 398.00], ["TopMetal1", 384.08, 398.00], ["TopMetal1", 434.08, 398.00], ["TopMetal1", 484.08, 398.00], ["TopMetal1", 534.08, 398.00], ["TopMetal1", 584.08, 398.00], ["TopMetal1", 634.08, 398.00], ["TopMetal1", 684.08, 398.00], ["TopMetal1", 734.08, 398.00], ["TopMetal1", 784.08, 398.00], ["TopMetal1", 834.08, 398.00], ["TopMetal1", 884.08, 398.00], ["TopMetal1", 934.08, 398.00], ["TopMetal1", 984.08, 398.00], ["TopMetal1", 1034.08, 398.00],
  ["TopMetal1", 34.08, 448.40], ["TopMetal1", 84.08, 448.40], ["TopMetal1", 134.08, 448.40], ["TopMetal1", 184.08, 448.40], ["TopMetal1", 234.08, 448.40], ["TopMetal1", 284.08, 448.40], ["TopMetal1", 334.08, 448.40], ["TopMetal1", 384.08, 448.40], ["TopMetal1", 434.08, 448.40], ["TopMetal1", 484.08, 448.40], ["TopMetal1", 534.08, 448.40], ["TopMetal1", 584.08, 448.40], ["TopMetal1", 634.08, 448.40], ["TopMetal1", 684.08, 448.40], ["TopMetal1", 734.08, 448.40], ["TopMetal1", 784.08, 448.40], ["TopMetal1", 834.08, 448.40], ["TopMetal1", 884.08, 448.40], ["TopMetal1", 934.08, 448.40], ["TopMetal1", 984.08, 448.40], ["TopMetal1", 1034.08, 448.40],
  ["TopMetal1", 34.08, 498.80], ["TopMetal1", 84.08, 498.80], ["TopMetal1", 134.08, 498.80], ["TopMetal1", 184.08, 498.80], ["TopMetal1", 234.08, 498.80], ["TopMetal1", 284.08, 498.80], ["TopMetal1", 334.08, 498.80], ["TopMetal1", 384.08, 498.80], ["TopMetal1", 434.08, 498.80], ["TopMetal1", 484.08, 498.80], ["TopMetal1", 534.08, 498.80], ["TopMetal1", 584.08, 498.80], ["TopMetal1", 634.08, 498.80], ["TopMetal1", 684.08, 498.80], ["TopMetal1", 734.08, 498.80], ["TopMetal1", 784.08, 498.80], ["TopMetal1", 834.08, 498.80], ["TopMetal1", 884.08, 498.80], ["TopMetal1", 934.08, 498.80], ["TopMetal1", 984.08, 498.80], ["TopMetal1", 1034.08, 498.80],
  ["TopMetal1", 34.08, 549.20], ["TopMetal1", 84.08, 549.20], ["TopMetal1", 134.08, 549.20], ["TopMetal1", 184.08, 549.20], ["TopMetal1", 234.08, 549.20], ["TopMetal1", 284.08, 549.20], ["TopMetal1", 334.08, 549.20], ["TopMetal1", 384.08, 549.20], ["TopMetal1", 434.08, 549.20], ["TopMetal1", 484.08, 549.20], ["TopMetal1", 534.08, 549.20], ["TopMetal1", 584.08, 549.20], ["TopMetal1", 634.08, 549.20], ["TopMetal1", 684.08, 549.20], ["TopMetal1", 734.08, 549.20], ["TopMetal1", 784.08, 549.20], ["TopMetal1", 834.08, 549.20], ["TopMetal1", 884.08, 549.20], ["TopMetal1", 934.08, 549.20], ["TopMetal1", 984.08, 549.20], ["TopMetal1", 1034.08, 549.20],
  ["TopMetal1", 34.08, 599.60], ["TopMetal1", 84.08, 599.60], ["TopMetal1", 134.08, 599.60], ["TopMetal1", 184.08, 599.60], ["TopMetal1", 234.08, 599.60], ["TopMetal1", 284.08, 599.60], ["TopMetal1", 334.08, 599.60], ["TopMetal1", 384.08, 599.60], ["TopMetal1", 434.08, 599.60], ["TopMetal1", 484.08, 599.60], ["TopMetal1", 534.08, 599.60], ["TopMetal1", 584.08, 599.60], ["TopMetal1", 634.08, 599.60], ["TopMetal1", 684.08, 599.60], ["TopMetal1", 734.08, 599.60], ["TopMetal1", 784.08, 599.60], ["TopMetal1", 834.08, 599.60], ["TopMetal1", 884.08, 599.60], ["TopMetal1", 934.08, 599.60], ["TopMetal1", 984.08, 599.60], ["TopMetal1", 1034.08, 599.60],
  ["TopMetal1", 34.08, 650.00], ["TopMetal1", 84.08, 650.00], ["TopMetal1", 134.08, 650.00], ["TopMetal1", 184.08, 650.00], ["TopMetal1", 234.08, 650.00], ["TopMetal1", 284.08, 650.00], ["TopMetal1", 334.08, 650.00], ["TopMetal1", 384.08, 650.00], ["TopMetal1", 434.08, 650.00], ["TopMetal1", 484.08, 650.00], ["TopMetal1", 534.08, 650.00], ["TopMetal1", 584.08, 650.00], ["TopMetal1", 634.08, 650.00], ["TopMetal1", 684.08, 650.00], ["TopMetal1", 734.08, 650.00], ["TopMetal1", 784.08, 650.00], ["TopMetal1", 834.08, 650.00], ["TopMetal1", 884.08, 650.00], ["TopMetal1", 934.08, 650.00], ["TopMetal1", 984.08, 650.00], ["TopMetal1", 1034.08, 650.00],
  ["TopMetal1", 34.08, 700.40], ["TopMetal1", 84.08, 700.40], ["TopMetal1", 134.08, 700.40], ["TopMetal1", 184.08, 700.40], ["TopMetal1", 234.08, 700.40], ["TopMetal1", 284.08, 700.40], ["TopMetal1", 334.08, 700.40], ["TopMetal1", 384.08, 700.40], ["TopMetal1", 434.08, 700.40], ["TopMetal1", 484.08, 700.40], ["TopMetal1", 534.08, 700.40], ["TopMetal1", 584.08, 700.40], ["TopMetal1", 634.08, 700.40], ["TopMetal1", 684.08, 700.40], ["TopMetal1", 734.08, 700.40], ["TopMetal1", 784.08, 700.40], ["TopMetal1", 834.08, 700.40], ["TopMetal1", 884.08, 700.40], ["TopMetal1", 934.08, 700.40], ["TopMetal1", 984.08, 700.40], ["TopMetal1", 1034.08, 700.40],
  ["TopMetal1", 34.08, 750.80], ["TopMetal1", 84.08, 750.80], ["TopMetal1", 134.08, 750.80], ["TopMetal1", 184.08, 750.80], ["TopMetal1", 234.08, 750.80], ["TopMetal1", 284.08, 750.80], ["TopMetal1", 334.08, 750.80], ["TopMetal1", 384.08, 750.80], ["TopMetal1", 434.08, 750.80], ["TopMetal1", 484.08, 750.80], ["TopMetal1", 534.08, 750.80], ["TopMetal1", 584.08, 750.80], ["TopMetal1", 634.08, 750.80], ["TopMetal1", 684.08, 750.80], ["TopMetal1", 734.08, 750.80], ["TopMetal1", 784.08, 750.80], ["TopMetal1", 834.08, 750.80], ["TopMetal1", 884.08, 750.80], ["TopMetal1", 934.08, 750.80], ["TopMetal1", 984.08, 750.80], ["TopMetal1", 1034.08, 750.80],
  ["TopMetal1", 34.08, 801.20], ["TopMetal1", 84.08, 801.20], ["TopMetal1", 134.08, 801.20], ["TopMetal1", 184.08, 801.20], ["TopMetal1", 234.08, 801.20], ["TopMetal1", 284.08, 801.20], ["TopMetal1", 334.08, 801.20], ["TopMetal1", 384.08, 801.20], ["TopMetal1", 434.08, 801.20], ["TopMetal1", 484.08, 801.20], ["TopMetal1", 534.08, 801.20], ["TopMetal1", 584.08, 801.20], ["TopMetal1", 634.08, 801.20], ["TopMetal1", 684.08, 801.20], ["TopMetal1", 734.08, 801.20], ["TopMetal1", 784.08, 801.20], ["TopMetal1", 834.08, 801.20], ["TopMetal1", 884.08, 801.20], ["TopMetal1", 934.08, 801.20], ["TopMetal1", 984.08, 801.20], ["TopMetal1", 1034.08, 801.20],
  ["TopMetal1", 34.08, 851.60], ["TopMetal1", 84.08, 851.60], ["TopMetal1", 134.08, 851.60], ["TopMetal1", 184.08, 851.60], ["TopMetal1", 234.08, 851.60], ["TopMetal1", 284.08, 851.60], ["TopMetal1", 334.08, 851.60], ["TopMetal1", 384.08, 851.60], ["TopMetal1", 434.08, 851.60], ["TopMetal1", 484.08, 851.60], ["TopMetal1", 534.08, 851.60], ["TopMetal1", 584.08, 851.60], ["TopMetal1", 634.08, 851.60], ["TopMetal1", 684.08, 851.60], ["TopMetal1", 734.08, 851.60], ["TopMetal1", 784.08, 851.60], ["TopMetal1", 834.08, 851.60], ["TopMetal1", 884.08, 851.60], ["TopMetal1", 934.08, 851.60], ["TopMetal1", 984.08, 851.60], ["TopMetal1", 1034.08, 851.60],
  ["TopMetal1", 34.08, 902.00], ["TopMetal1", 84.08, 902.00], ["TopMetal1", 134.08, 902.00], ["TopMetal1", 184.08, 902.00], ["TopMetal1", 234.08, 902.00], ["TopMetal1", 284.08, 902.00], ["TopMetal1", 334.08, 902.00], ["TopMetal1", 384.08, 902.00], ["TopMetal1", 434.08, 902.00], ["TopMetal1", 484.08, 902.00], ["TopMetal1", 534.08, 902.00], ["TopMetal1", 584.08, 902.00], ["TopMetal1", 634.08, 902.00], ["TopMetal1", 684.08, 902.00], ["TopMetal1", 734.08, 902.00], ["TopMetal1", 784.08, 902.00], ["TopMetal1", 834.08, 902.00], ["TopMetal1", 884.08, 902.00], ["TopMetal1", 934.08, 902.00], ["TopMetal1", 984.08, 902.00], ["TopMetal1", 1034.08, 902.00],
  ["TopMetal1", 34.08, 952.40], ["TopMetal1", 84.08, 952.40], ["TopMetal1", 134.08, 952.40], ["TopMetal1", 184.08, 952.40], ["TopMetal1", 234.08, 952.40], ["TopMetal1", 284.08, 952.40], ["TopMetal1", 334.08, 952.40], ["TopMetal1", 384.08, 952.40], ["TopMetal1", 434.08, 952.40], ["TopMetal1", 484.08, 952.40], ["TopMetal1", 534.08, 952.40], ["TopMetal1", 584.08, 952.40], ["TopMetal1", 634.08, 952.40], ["TopMetal1", 684.08, 952.40], ["TopMetal1", 734.08, 952.40], ["TopMetal1", 784.08, 952.40], ["TopMetal1", 834.08, 952.40], ["TopMetal1", 884.08, 952.40], ["TopMetal1", 934.08, 952.40], ["TopMetal1", 984.08, 952.40], ["TopMetal1", 1034.08, 952.40],
  ["TopMetal1", 34.08, 1002.80], ["TopMetal1", 84.08, 1002.80], ["TopMetal1", 134.08, 1002.80], ["TopMetal1", 184.08, 1002.80], ["TopMetal1", 234.08, 1002.80], ["TopMetal1", 284.08, 1002.80], ["TopMetal1", 334.08, 1002.80], ["TopMetal1", 384.08, 1002.80], ["TopMetal1", 434.08, 1002.80], ["TopMetal1", 484.08, 1002.80], ["TopMetal1", 534.08, 1002.80], ["TopMetal1", 584.08, 1002.80], ["TopMetal1", 634.08, 1002.80], ["TopMetal1", 684.08, 1002.80], ["TopMetal1", 734.08, 1002.80], ["TopMetal1", 784.08, 1002.80], ["TopMetal1", 834.08, 1002.80], ["TopMetal1", 884.08, 1002.80], ["TopMetal1", 934.08, 1002.80], ["TopMetal1", 984.08, 1002.80], ["TopMetal1", 1034.08, 1002.80],
  ["TopMetal1", 34.08, 1053.20], ["TopMetal1", 84.08, 1053.20], ["TopMetal1", 134.08, 1053.20], ["TopMetal1", 184.08, 1053.20], ["TopMetal1", 234.08, 1053.20], ["TopMetal1", 284.08, 1053.20], ["TopMetal1", 334.08, 1053.20], ["TopMetal1", 384.08, 1053.20], ["TopMetal1", 434.08, 1053.20], ["TopMetal1", 484.08, 1053.20], ["TopMetal1", 534.08, 1053.20], ["TopMetal1", 584.08, 1053.20], ["TopMetal1", 634.08, 1053.20], ["TopMetal1", 684.08, 1053.20], ["TopMetal1", 734.08, 1053.20], ["TopMetal1", 784.08, 1053.20], ["TopMetal1", 834.08, 1053.20], ["TopMetal1", 884.08, 1053.20], ["TopMetal1", 934.08, 1053.20], ["TopMetal1", 984.08, 1053.20], ["TopMetal1", 1034.08, 1053.20],
  ["TopMetal1", 34.08, 1103.60], ["TopMetal1", 84.08, 1103.60], ["TopMetal1", 134.08, 1103.60], ["TopMetal1", 184.08, 1103.60], ["TopMetal1", 234.08, 1103.60], ["TopMetal1", 284.08, 1103.60], ["TopMetal1", 334.08, 1103.60], ["TopMetal1", 384.08, 1103.60], ["TopMetal1", 434.08, 1103.60], ["TopMetal1", 484.08, 1103.60], ["TopMetal1", 534.08, 1103.60], ["TopMetal1", 584.08, 1103.60], ["TopMetal1", 634.08, 1103.60], ["TopMetal1", 684.08, 1103.60], ["TopMetal1", 734.08, 1103.60], ["TopMetal1", 784.08, 1103.60], ["TopMetal1", 834.08, 1103.60], ["TopMetal1", 884.08, 1103.60], ["TopMetal1", 934.08, 1103.60], ["TopMetal1", 984.08, 1103.60], ["TopMetal1", 1034.08, 1103.60],
  ["TopMetal1", 34.08, 1154.00], ["TopMetal1", 84.08, 1154.00], ["TopMetal1", 134.08, 1154.00], ["TopMetal1", 184.08, 1154.00], ["TopMetal1", 234.08, 1154.00], ["TopMetal1", 284.08, 1154.00], ["TopMetal1", 334.08, 1154.00], ["TopMetal1", 384.08, 1154.00], ["TopMetal1", 434.08, 1154.00], ["TopMetal1", 484.08, 1154.00], ["TopMetal1", 534.08, 1154.00], ["TopMetal1", 584.08, 1154.00], ["TopMetal1", 634.08, 1154.00], ["TopMetal1", 684.08, 1154.00], ["TopMetal1", 734.08, 1154.00], ["TopMetal1", 784.08, 1154.00], ["TopMetal1", 834.08, 1154.00], ["TopMetal1", 884.08, 1154.00], ["TopMetal1", 934.08, 1154.00], ["TopMetal1", 984.08, 1154.00], ["TopMetal1", 1034.08, 1154.00],
  ["TopMetal1", 34.08, 1204.40], ["TopMetal1", 84.08, 1204.40], ["TopMetal1", 134.08, 1204.40], ["TopMetal1", 184.08, 1204.40], ["TopMetal1", 234.08, 1204.40], ["TopMetal1", 284.08, 1204.40], ["TopMetal1", 334.08, 1204.40], ["TopMetal1", 384.08, 1204.40], ["TopMetal1", 434.08, 1204.40], ["TopMetal1", 484.08, 1204.40], ["TopMetal1", 534.08, 1204.40], ["TopMetal1", 584.08, 1204.40], ["TopMetal1", 634.08, 1204.40], ["TopMetal1", 684.08, 1204.40], ["TopMetal1", 734.08, 1204.40], ["TopMetal1", 784.08, 1204.40], ["TopMetal1", 834.08, 1204.40], ["TopMetal1", 884.08, 1204.40], ["TopMetal1", 934.08, 1204.40], ["TopMetal1", 984.08, 1204.40], ["TopMetal1", 1034.08, 1204.40],
  ["TopMetal1", 34.08, 1254.80], ["TopMetal1", 84.08, 1254.80], ["TopMetal1", 134.08, 1254.80], ["TopMetal1", 184.08, 1254.80], ["TopMetal1", 234.08, 1254.80], ["TopMetal1", 284.08, 1254.80], ["TopMetal1", 334.08, 1254.80], ["TopMetal1", 384.08, 1254.80], ["TopMetal1", 434.08, 1254.80], ["TopMetal1", 484.08, 1254.80], ["TopMetal1", 534.08, 1254.80], ["TopMetal1", 584.08, 1254.80], ["TopMetal1", 634.08, 1254.80], ["TopMetal1", 684.08, 1254.80], ["TopMetal1", 734.08, 1254.80], ["TopMetal1", 784.08, 1254.80], ["TopMetal1", 834.08, 1254.80], ["TopMetal1", 884.08, 1254.80], ["TopMetal1", 934.08, 1254.80], ["TopMetal1", 984.08, 1254.80], ["TopMetal1", 1034.08, 1254.80],
  ["TopMetal1", 34.08, 1305.20], ["TopMetal1", 84.08, 1305.20], ["TopMetal1", 134.08, 1305.20], ["TopMetal1", 184.08, 1305.20], ["TopMetal1", 234.08, 1305.20], ["TopMetal1", 284.08, 1305.20], ["TopMetal1", 334.08, 1305.20], ["TopMetal1", 384.08, 1305.20], ["TopMetal1", 434.08, 1305.20], ["TopMetal1", 484.08, 1305.20], ["TopMetal1", 534.08, 1305.20], ["TopMetal1", 584.08, 1305.20], ["TopMetal1", 634.08, 1305.20], ["TopMetal1", 684.08, 1305.20], ["TopMetal1", 734.08, 1305.20], ["TopMetal1", 784.08, 1305.20], ["TopMetal1", 834.08, 1305.20], ["TopMetal1", 884.08, 1305.20], ["TopMetal1", 934.08, 1305.20], ["TopMetal1", 984.08, 1305.20], ["TopMetal1", 1034.08, 1305.20],
]
sources.VSS = [
  ["TopMetal1", 22.08, 20.00], ["TopMetal1", 72.08, 20.00], ["TopMetal1", 122.08, 20.00], ["TopMetal1", 172.08, 20.00], ["TopMetal1", 222.08, 20.00], ["TopMetal1", 272.08, 20.00], ["TopMetal1", 322.08, 20.00], ["TopMetal1", 372.08, 20.00], ["TopMetal1", 422.08, 20.00], ["TopMetal1", 472.08, 20.00], ["TopMetal1", 522.08, 20.00], ["TopMetal1", 572.08, 20.00], ["TopMetal1", 622.08, 20.00], ["TopMetal1", 672.08, 20.00], ["TopMetal1", 722.08, 20.00], ["TopMetal1", 772.08, 20.00], ["TopMetal1", 822.08, 20.00], ["TopMetal1", 872.08, 20.00], ["TopMetal1", 922.08, 20.00], ["TopMetal1", 972.08, 20.00], ["TopMetal1", 1022.08, 20.00], ["TopMetal1", 1072.08, 20.00],
  ["TopMetal1", 22.08, 70.40], ["TopMetal1", 72.08, 70.40], ["TopMetal1", 122.08, 70.40], ["TopMetal1", 172.08, 70.40], ["TopMetal1", 222.08, 70.40], ["TopMetal1", 272.08, 70.40], ["TopMetal1", 322.08, 70.40], ["TopMetal1", 372.08, 70.40], ["TopMetal1", 422.08, 70.40], ["TopMetal1", 472.08, 70.40], ["TopMetal1", 522.08, 70.40], ["TopMetal1", 572.08, 70.40], ["TopMetal1", 622.08, 70.40], ["TopMetal1", 672.08, 70.40], ["TopMetal1", 722.08, 70.40], ["TopMetal1", 772.08, 70.40], ["TopMetal1", 822.08, 70.40], ["TopMetal1", 872.08, 70.40], ["TopMetal1", 922.08, 70.40], ["TopMetal1", 972.08, 70.40], ["TopMetal1", 1022.08, 70.40], ["TopMetal1", 1072.08, 70.40],
  ["TopMetal1", 22.08, 120.80], ["TopMetal1", 72.08, 120.80], ["TopMetal1", 122.08, 120.80], ["TopMetal1", 172.08, 120.80], ["TopMetal1", 222.08, 120.80], ["TopMetal1", 272.08, 120.80], ["TopMetal1", 322.08, 120.80], ["TopMetal1", 372.08, 120.80], ["TopMetal1", 422.08, 120.80], ["TopMetal1", 472.08, 120.80], ["TopMetal1", 522.08, 120.80], ["TopMetal1", 572.08, 120.80], ["TopMetal1", 622.08, 120.80], ["TopMetal1", 672.08, 120.80], ["TopMetal1", 722.08, 120.80], ["TopMetal1", 772.08, 120.80], ["TopMetal1", 822.08, 120.80], ["TopMetal1", 872.08, 120.80], ["TopMetal1", 922.08, 120.80], ["TopMetal1", 972.08, 120.80], ["TopMetal1", 1022.08, 120.80], ["TopMetal1", 1072.08, 120.80],
  ["TopMetal1", 22.08, 171.20], ["TopMetal1", 72.08, 171.20], ["TopMetal1", 122.08, 171.20], ["TopMetal1", 172.08, 171.20], ["TopMetal1", 222.08, 171.20], ["TopMetal1", 272.08, 171.20], ["TopMetal1", 322.08, 171.20], ["TopMetal1", 372.08, 171.20], ["TopMetal1", 422.08, 171.20], ["TopMetal1", 472.08, 171.20], ["TopMetal1", 522.08, 171.20], ["TopMetal1", 572.08, 171.20], ["TopMetal1", 622.08, 171.20], ["TopMetal1", 672.08, 171.20], ["TopMetal1", 722.08, 171.20], ["TopMetal1", 772.08, 171.20], ["TopMetal1", 822.08, 171.20], ["TopMetal1", 872.08, 171.20], ["TopMetal1", 922.08, 171.20], ["TopMetal1", 972.08, 171.20], ["TopMetal1", 1022.08, 171.20], ["TopMetal1", 1072.08, 171.20],
  ["TopMetal1", 22.08, 221.60], ["TopMetal1", 72.08, 221.60], ["TopMetal1", 122.08, 221.60], ["TopMetal1", 172.08, 221.60], ["TopMetal1", 222.08, 221.60], ["TopMetal1", 272.08, 221.60], ["TopMetal1", 322.08, 221.60], ["TopMetal1", 372.08, 221.60], ["TopMetal1", 422.08, 221.60], ["TopMetal1", 472.08, 221.60], ["TopMetal1", 522.08, 221.60], ["TopMetal1", 572.08, 221.60], ["TopMetal1", 622.08, 221.60], ["TopMetal1", 672.08, 221.60], ["TopMetal1", 722.08, 221.60], ["TopMetal1", 772.08, 221.60], ["TopMetal1", 822.08, 221.60], ["TopMetal1", 872.08, 221.60], ["TopMetal1", 922.08, 221.60], ["TopMetal1", 972.08, 221.60], ["TopMetal1", 1022.08, 221.60], ["TopMetal1", 1072.08, 221.60],
  ["TopMetal1", 22.08, 272.00], ["TopMetal1", 72.08, 272.00], ["TopMetal1", 122.08, 272.00], ["TopMetal1", 172.08, 272.00], ["TopMetal1", 222.08, 272.00], ["TopMetal1", 272.08, 272.00], ["TopMetal1", 322.08, 272.00], ["TopMetal1", 372.08, 272.00], ["TopMetal1", 422.08, 272.00], ["TopMetal1", 472.08, 272.00], ["TopMetal1", 522.08, 272.00], ["TopMetal1", 572.08, 272.00], ["TopMetal1", 622.08, 272.00], ["TopMetal1", 672.08, 272.00], ["TopMetal1", 722.08, 272.00], ["TopMetal1", 772.08, 272.00], ["TopMetal1", 822.08, 272.00], ["TopMetal1", 872.08, 272.00], ["TopMetal1", 922.08, 272.00], ["TopMetal1", 972.08, 272.00], ["TopMetal1", 1022.08, 272.00], ["TopMetal1", 1072.08, 272.00],
  ["TopMetal1", 22.08, 322.40], ["TopMetal1", 72.08, 322.40], ["TopMetal1", 122.08, 322.40], ["TopMetal1", 172.08, 322.40], ["TopMetal1", 222.08, 322.40], ["TopMetal1", 272.08, 322.40], ["TopMetal1", 322.08, 322.40], ["TopMetal1", 372.08, 322.40], ["TopMetal1", 422.08, 322.40], ["TopMetal1", 472.08, 322.40], ["TopMetal1", 522.08, 322.40], ["TopMetal1", 572.08, 322.40], ["TopMetal1", 622.08, 322.40], ["TopMetal1", 672.08, 322.40], ["TopMetal1", 722.08, 322.40], ["TopMetal1", 772.08, 322.40], ["TopMetal1", 822.08, 322.40], ["TopMetal1", 872.08, 322.40], ["TopMetal1", 922.08, 322.40], ["TopMetal1", 972.08, 322.40], ["TopMetal1", 1022.08, 322.40], ["TopMetal1", 1072.08, 322.40],
  ["TopMetal1", 22.08, 372.80], ["TopMetal1", 72.08, 372.80], ["TopMetal1", 122.08, 372.80], ["TopMetal1", 172.08, 372.80], ["TopMetal1", 222.08, 372.80], ["TopMetal1", 272.08, 372.80], ["TopMetal1", 322.08, 372.80], ["TopMetal1", 372.08, 372.80], ["TopMetal1", 422.08, 372.80], ["TopMetal1", 472.08, 372.80], ["TopMetal1", 522.08, 372.80], ["TopMetal1", 572.08, 372.80], ["TopMetal1", 622.08, 372.80], ["TopMetal1", 672.08, 372.80], ["TopMetal1", 722.08, 372.80], ["TopMetal1", 772.08, 372.80], ["TopMetal1", 822.08, 372.80], ["TopMetal1", 872.08, 372.80], ["TopMetal1", 922.08, 372.80], ["TopMetal1", 972.08, 372.80], ["TopMetal1", 1022.08, 372.80], ["TopMetal1", 1072.08, 372.80],
  ["TopMetal1", 22.08, 423.20], ["TopMetal1", 72.08, 423.20], ["TopMetal1", 122.08, 423.20], ["TopMetal1", 172.08, 423.20], ["TopMetal1", 222.08, 423.20], ["TopMetal1", 272.08, 423.20], ["TopMetal1", 322.08, 423.20], ["TopMetal1", 372.08, 423.20], ["TopMetal1", 422.08, 423.20], ["TopMetal1", 472.08, 423.20], ["TopMetal1", 522.08, 423.20], ["TopMetal1", 572.08, 423.20], ["TopMetal1", 622.08, 423.20], ["TopMetal1", 672.08, 423.20], ["TopMetal1", 722.08, 423.20], ["TopMetal1", 772.08, 423.20], ["TopMetal1", 822.08, 423.20], ["TopMetal1", 872.08, 423.20], ["TopMetal1", 922.08, 423.20], ["TopMetal1", 972.08, 423.20], ["TopMetal1", 1022.08, 423.20], ["TopMetal1", 1072.08, 423.20],
  ["TopMetal1", 22.08, 473.60], ["TopMetal1", 72.08, 473.60], ["TopMetal1", 122.08, 473.60], ["TopMetal1", 172.08, 473.60], ["TopMetal1", 222.08, 473.60], ["TopMetal1", 272.08, 473.60], ["TopMetal1", 322.08, 473.60], ["TopMetal1", 372.08, 473.60], ["TopMetal1", 422.08, 473.60], ["TopMetal1", 472.08, 473.60], ["TopMetal1", 522.08, 473.60], ["TopMetal1", 572.08, 473.60], ["TopMetal1", 622.08, 473.60], ["TopMetal1", 672.08, 473.60], ["TopMetal1", 722.08, 473.60], ["TopMetal1", 772.08, 473.60], ["TopMetal1", 822.08, 473.60], ["TopMetal1", 872.08, 473.60], ["TopMetal1", 922.08, 473.60], ["TopMetal1", 972.08, 473.60], ["TopMetal1", 1022.08, 473.60], ["TopMetal1", 1072.08, 473.60],
  ["TopMetal1", 22.08, 524.00], ["TopMetal1", 72.08, 524.00], ["TopMetal1", 122.08, 524.00], ["TopMetal1", 172.08, 524.00], ["TopMetal1", 222.08, 524.00], ["TopMetal1", 272.08, 524.00], ["TopMetal1", 322.08, 524.00], ["TopMetal1", 372.08, 524.00], ["TopMetal1", 422.08, 524.00], ["TopMetal1", 472.08, 524.00], ["TopMetal1", 522.08, 524.00], ["TopMetal1", 572.08, 524.00], ["TopMetal1", 622.08, 524.00], ["TopMetal1", 672.08, 524.00], ["TopMetal1", 722.08, 524.00], ["TopMetal1", 772.08, 524.00], ["TopMetal1", 822.08, 524.00], ["TopMetal1", 872.08, 524.00], ["TopMetal1", 922.08, 524.00], ["TopMetal1", 972.08, 524.00], ["TopMetal1", 1022.08, 524.00], ["TopMetal1", 1072.08, 524.00],
  ["TopMetal1", 22.08, 574.40], ["TopMetal1", 72.08, 574.40], ["TopMetal1", 122.08, 574.40], ["TopMetal1", 172.08, 574.40], ["TopMetal1", 222.08, 574.40], ["TopMetal1", 272.08, 574.40], ["TopMetal1", 322.08, 574.40], ["TopMetal1", 372.08, 574.40], ["TopMetal1", 422.08, 574.40], ["TopMetal1", 472.08, 574.40], ["TopMetal1", 522.08, 574.40], ["TopMetal1", 572.08, 574.40], ["TopMetal1", 622.08, 574.40], ["TopMetal1", 672.08, 574.40], ["TopMetal1", 722.08, 574.40], ["TopMetal1", 772.08, 574.40], ["TopMetal1", 822.08, 574.40], ["TopMetal1", 872.08, 574.40], ["TopMetal1", 922.08, 574.40], ["TopMetal1", 972.08, 574.40], ["TopMetal1", 1022.08, 574.40], ["TopMetal1", 1072.08, 574.40],
  ["TopMetal1", 22.08, 624.80], ["TopMetal1", 72.08, 624.80], ["TopMetal1", 122.08, 624.80], ["TopMetal1", 172.08, 624.80], ["TopMetal1", 222.08, 624.80], ["TopMetal1", 272.08, 624.80], ["TopMetal1", 322.08, 624.80], ["TopMetal1", 372.08, 624.80], ["TopMetal1", 422.08, 624.80], ["TopMetal1", 472.08, 624.80], ["TopMetal1", 522.08, 624.80], ["TopMetal1", 572.08, 624.80], ["TopMetal1", 622.08, 624.80], ["TopMetal1", 672.08, 624.80], ["TopMetal1", 722.08, 624.80], ["TopMetal1", 772.08, 624.80], ["TopMetal1", 822.08, 624.80], ["TopMetal1", 872.08, 624.80], ["TopMetal1", 922.08, 624.80], ["TopMetal1", 972.08, 624.80], ["TopMetal1", 1022.08, 624.80], ["TopMetal1", 1072.08, 624.80],
  ["TopMetal1", 22.08, 675.20], ["TopMetal1", 72.08, 675.20], ["TopMetal1", 122.08, 675.20], ["TopMetal1", 172.08, 675.20], ["TopMetal1", 222.08, 675.20], ["TopMetal1", 272.08, 675.20], ["TopMetal1", 322.08, 675.20], ["TopMetal1", 372.08, 675.20], ["TopMetal1", 422.08, 675.20], ["TopMetal1", 472.08, 675.20], ["TopMetal1", 522.08, 675.20], ["TopMetal1", 572.08, 675.20], ["TopMetal1", 622.08, 675.20], ["TopMetal1", 672.08, 675.20], ["TopMetal1", 722.08, 675.20], ["TopMetal1", 772.08, 675.20], ["TopMetal1", 822.08, 675.20], ["TopMetal1", 872.08, 675.20], ["TopMetal1", 922.08, 675.20], ["TopMetal1", 972.08, 675.20], ["TopMetal1", 1022.08, 675.20], ["TopMetal1", 1072.08, 675.20],
  ["TopMetal1", 22.08, 725.60], ["TopMetal1", 72.08, 725.60], ["TopMetal1", 122.08, 725.60], ["TopMetal1", 172.08, 725.60], ["TopMetal1", 222.08, 725.60], ["TopMetal1", 272.08, 725.60], ["TopMetal1", 322.08, 725.60], ["TopMetal1", 372.08, 725.60], ["TopMetal1", 422.08, 725.60], ["TopMetal1", 472.08, 725.60], ["TopMetal1", 522.08, 725.60], ["TopMetal1", 572.08, 725.60], ["TopMetal1", 622.08, 725.60], ["TopMetal1", 672.08, 725.60], ["TopMetal1", 722.08, 725.60], ["TopMetal1", 772.08, 725.60], ["TopMetal1", 822.08, 725.60], ["TopMetal1", 872.08, 725.60], ["TopMetal1", 922.08, 725.60], ["TopMetal1", 972.08, 725.60], ["TopMetal1", 1022.08, 725.60], ["TopMetal1", 1072.08, 725.60],
  ["TopMetal1", 22.08, 776.00], ["TopMetal1", 72.08, 776.00], ["TopMetal1", 122.08, 776.00], ["TopMetal1", 172.08, 776.00], ["TopMetal1", 222.08, 776.00], ["TopMetal1", 272.08, 776.00], ["TopMetal1", 322.08, 776.00], ["TopMetal1", 372.08, 776.00], ["TopMetal1", 422.08, 776.00], ["TopMetal1", 472.08, 776.00], ["TopMetal1", 522.08, 776.00], ["TopMetal1", 572.08, 776.00], ["TopMetal1", 622.08, 776.00], ["TopMetal1", 672.08, 776.00], ["TopMetal1", 722.08, 776.00], ["TopMetal1", 772.08, 776.00], ["TopMetal1", 822.08, 776.00], ["TopMetal1", 872.08, 776.00], ["TopMetal1", 922.08, 776.00], ["TopMetal1", 972.08, 776.00], ["TopMetal1", 1022.08, 776.00], ["TopMetal1", 1072.08, 776.00],
  ["TopMetal1", 22.08, 826.40], ["TopMetal1", 72.08, 826.40], ["TopMetal1", 122.08, 826.40], ["TopMetal1", 172.08, 826.40], ["TopMetal1", 222.08, 826.40], ["TopMetal1", 272.08, 826.40], ["TopMetal1", 322.08, 826.40], ["TopMetal1", 372.08, 826.40], ["TopMetal1", 422.08, 826.40], ["TopMetal1", 472.08, 826.40], ["TopMetal1", 522.08, 826.40], ["TopMetal1", 572.08, 826.40], ["TopMetal1", 622.08, 826.40], ["TopMetal1", 672.08, 826.40], ["TopMetal1", 722.08, 826.40], ["TopMetal1", 772.08, 826.40], ["TopMetal1", 822.08, 826.40], ["TopMetal1", 872.08, 826.40], ["TopMetal1", 922.08, 826.40], ["TopMetal1", 972.08, 826.40], ["TopMetal1", 1022.08, 826.40], ["TopMetal1", 1072.08, 826.40],
  ["TopMetal1", 22.08, 876.80], ["TopMetal1", 72.08, 876.80], ["TopMetal1", 122.08, 876.80], ["TopMetal1", 172.08, 876.80], ["TopMetal1", 222.08, 876.80], ["TopMetal1", 272.08, 876.80], ["TopMetal1", 322.08, 876.80], ["TopMetal1", 372.08, 876.80], ["TopMetal1", 422.08, 876.80], ["TopMetal1", 472.08, 876.80], ["TopMetal1", 522.08, 876.80], ["TopMetal1", 572.08, 876.80], ["TopMetal1", 622.08, 876.80], ["TopMetal1", 672.08, 876.80], ["TopMetal1", 722.08, 876.80], ["TopMetal1", 772.08, 876.80], ["TopMetal1", 822.08, 876.80], ["TopMetal1", 872.08, 876.80], ["TopMetal1", 922.08, 876.80], ["TopMetal1", 972.08, 876.80], ["TopMetal1", 1022.08, 876.80], ["TopMetal1", 1072.08, 876.80],
  ["TopMetal1", 22.08, 927.20], ["TopMetal1", 72.08, 927.20], ["TopMetal1", 122.08, 927.20], ["TopMetal1", 172.08, 927.20], ["TopMetal1", 222.08, 927.20], ["TopMetal1", 272.08, 927.20], ["TopMetal1", 322.08, 927.20], ["TopMetal1", 372.08, 927.20], ["TopMetal1", 422.08, 927.20], ["TopMetal1", 472.08, 927.20], ["TopMetal1", 522.08, 927.20], ["TopMetal1", 572.08, 927.20], ["TopMetal1", 622.08, 927.20], ["TopMetal1", 672.08, 927.20], ["TopMetal1", 722.08, 927.20], ["TopMetal1", 772.08, 927.20], ["TopMetal1", 822.08, 927.20], ["TopMetal1", 872.08, 927.20], ["TopMetal1", 922.08, 927.20], ["TopMetal1", 972.08, 927.20], ["TopMetal1", 1022.08, 927.20], ["TopMetal1", 1072.08, 927.20],
  ["TopMetal1", 22.08, 977.60], ["TopMetal1", 72.08, 977.60], ["TopMetal1", 122.08, 977.60], ["TopMetal1", 172.08, 977.60], ["TopMetal1", 222.08, 977.60], ["TopMetal1", 272.08, 977.60], ["TopMetal1", 322.08, 977.60], ["TopMetal1", 372.08, 977.60], ["TopMetal1", 422.08, 977.60], ["TopMetal1", 472.08, 977.60], ["TopMetal1", 522.08, 977.60], ["TopMetal1", 572.08, 977.60], ["TopMetal1", 622.08, 977.60], ["TopMetal1", 672.08, 977.60], ["TopMetal1", 722.08, 977.60], ["TopMetal1", 772.08, 977.60], ["TopMetal1", 822.08, 977.60], ["TopMetal1", 872.08, 977.60], ["TopMetal1", 922.08, 977.60], ["TopMetal1", 972.08, 977.60], ["TopMetal1", 1022.08, 977.60], ["TopMetal1", 1072.08, 977.60],
  ["TopMetal1", 22.08, 1028.00], ["TopMetal1", 72.08, 1028.00], ["TopMetal1", 122.08, 1028.00], ["TopMetal1", 172.08, 1028.00], ["TopMetal1", 222.08, 1028.00], ["TopMetal1", 272.08, 1028.00], ["TopMetal1", 322.08, 1028.00], ["TopMetal1", 372.08, 1028.00], ["TopMetal1", 422.08, 1028.00], ["TopMetal1", 472.08, 1028.00], ["TopMetal1", 522.08, 1028.00], ["TopMetal1", 572.08, 1028.00], ["TopMetal1", 622.08, 1028.00], ["TopMetal1", 672.08, 1028.00], ["TopMetal1", 722.08, 1028.00], ["TopMetal1", 772.08, 1028.00], ["TopMetal1", 822.08, 1028.00], ["TopMetal1", 872.08, 1028.00], ["TopMetal1", 922.08, 1028.00], ["TopMetal1", 972.08, 1028.00], ["TopMetal1", 1022.08, 1028.00], ["TopMetal1", 1072.08, 1028.00],
  ["TopMetal1", 22.08, 1078.40], ["TopMetal1", 72.08, 1078.40], ["TopMetal1", 122.08, 1078.40], ["TopMetal1", 172.08, 1078.40], ["TopMetal1", 222.08, 1078.40], ["TopMetal1", 272.08, 1078.40], ["TopMetal1", 322.08, 1078.40], ["TopMetal1", 372.08, 1078.40], ["TopMetal1", 422.08, 1078.40], ["TopMetal1", 472.08, 1078.40], ["TopMetal1", 522.08, 1078.40], ["TopMetal1", 572.08, 1078.40], ["TopMetal1", 622.08, 1078.40], ["TopMetal1", 672.08, 1078.40], ["TopMetal1", 722.08, 1078.40], ["TopMetal1", 772.08, 1078.40], ["TopMetal1", 822.08, 1078.40], ["TopMetal1", 872.08, 1078.40], ["TopMetal1", 922.08, 1078.40], ["TopMetal1", 972.08, 1078.40], ["TopMetal1", 1022.08, 1078.40], ["TopMetal1", 1072.08, 1078.40],
  ["TopMetal1", 22.08, 1128.80], ["TopMetal1", 72.08, 1128.80], ["TopMetal1", 122.08, 1128.80], ["TopMetal1", 172.08, 1128.80], ["TopMetal1", 222.08, 1128.80], ["TopMetal1", 272.08, 1128.80], ["TopMetal1", 322.08, 1128.80], ["TopMetal1", 372.08, 1128.80], ["TopMetal1", 422.08, 1128.80], ["TopMetal1", 472.08, 1128.80], ["TopMetal1", 522.08, 1128.80], ["TopMetal1", 572.08, 1128.80], ["TopMetal1", 622.08, 1128.80], ["TopMetal1", 672.08, 1128.80], ["TopMetal1", 722.08, 1128.80], ["TopMetal1", 772.08, 1128.80], ["TopMetal1", 822.08, 1128.80], ["TopMetal1", 872.08, 1128.80], ["TopMetal1", 922.08, 1128.80], ["TopMetal1", 972.08, 1128.80], ["TopMetal1", 1022.08, 1128.80], ["TopMetal1", 1072.08, 1128.80],
  ["TopMetal1", 22.08, 1179.20], ["TopMetal1", 72.08, 1179.20], ["TopMetal1", 122.08, 1179.20], ["TopMetal1", 172.08, 1179.20], ["TopMetal1", 222.08, 1179.20], ["TopMetal1", 272.08, 1179.20], ["TopMetal1", 322.08, 1179.20], ["TopMetal1", 372.08, 1179.20], ["TopMetal1", 422.08, 1179.20], ["TopMetal1", 472.08, 1179.20], ["TopMetal1", 522.08, 1179.20], ["TopMetal1", 572.08, 1179.20], ["TopMetal1", 622.08, 1179.20], ["TopMetal1", 672.08, 1179.20], ["TopMetal1", 722.08, 1179.20], ["TopMetal1", 772.08, 1179.20], ["TopMetal1", 822.08, 1179.20], ["TopMetal1", 872.08, 1179.20], ["TopMetal1", 922.08, 1179.20], ["TopMetal1", 972.08, 1179.20], ["TopMetal1", 1022.08, 1179.20], ["TopMetal1", 1072.08, 1179.20],
  ["TopMetal1", 22.08, 1229.60], ["TopMetal1", 72.08, 1229.60], ["TopMetal1", 122.08, 1229.60], ["TopMetal1", 172.08, 1229.60], ["TopMetal1", 222.08, 1229.60], ["TopMetal1", 272.08, 1229.60], ["TopMetal1", 322.08, 1229.60], ["TopMetal1", 372.08, 1229.60], ["TopMetal1", 422.08, 1229.60], ["TopMetal1", 472.08, 1229.60], ["TopMetal1", 522.08, 1229.60], ["TopMetal1", 572.08, 1229.60], ["TopMetal1", 622.08, 1229.60], ["TopMetal1", 672.08, 1229.60], ["TopMetal1", 722.08, 1229.60], ["TopMetal1", 772.08, 1229.60], ["TopMetal1", 822.08, 1229.60], ["TopMetal1", 872.08, 1229.60], ["TopMetal1", 922.08, 1229.60], ["TopMetal1", 972.08, 1229.60], ["TopMetal1", 1022.08, 1229.60], ["TopMetal1", 1072.08, 1229.60],
  ["TopMetal1", 22.08, 1280.00], ["TopMetal1", 72.08, 1280.00], ["TopMetal1", 122.08, 1280.00], ["TopMetal1", 172.08, 1280.00], ["TopMetal1", 222.08, 1280.00], ["TopMetal1", 272.08, 1280.00], ["TopMetal1", 322.08, 1280.00], ["TopMetal1", 372.08, 1280.00], ["TopMetal1", 422.08, 1280.00], ["TopMetal1", 472.08, 1280.00], ["TopMetal1", 522.08, 1280.00], ["TopMetal1", 572.08, 1280.00], ["TopMetal1", 622.08, 1280.00], ["TopMetal1", 672.08, 1280.00], ["TopMetal1", 722.08, 1280.00], ["TopMetal1", 772.08, 1280.00], ["TopMetal1", 822.08, 1280.00], ["TopMetal1", 872.08, 1280.00], ["TopMetal1", 922.08, 1280.00], ["TopMetal1", 972.08, 1280.00], ["TopMetal1", 1022.08, 1280.00], ["TopMetal1", 1072.08, 1280.00],
]
