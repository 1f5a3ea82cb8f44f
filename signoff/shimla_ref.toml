include = "signoff/shimla_ref.limits.toml"
design = "designs/shimla_ref.json"
# The top's run times four partition views and draws and extracts a 9 mm2 die, which takes about three times the
# tools' standard time.
patience = 3

[files]
synth = "build/shimla_ref/1_synth.v"
def = "build/shimla_ref/final/shimla_ref.def"
gds = "build/shimla_ref/final/shimla_ref.gds"

# DECKS
# The kit's extra rules take over an hour on a die of 3.4 x 2.7 mm, and a release run leaves them out above 10,000
# cells. The partitions, which hold every SRAM and most of the cells, run them in their own sign-off.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shimla_ref.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shimla_ref_shift.sdc"]

# PORT BUDGETS
# The stream and APB budgets of both modes are the specification's; the scan ports and the static test inputs
# have budgets of their own.
[[timing.port]]
name = "dot_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "splat_bank"
lef = "build/splat_bank/abstract/splat_bank.lef"
gds = "build/splat_bank/final/splat_bank.gds"
lib = { slow = "build/splat_bank/abstract/splat_bank_slow.lib", typical = "build/splat_bank/abstract/splat_bank_typ.lib", fast = "build/splat_bank/abstract/splat_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched by location after placement"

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
