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
# The kit's extra rules take about two and a half hours on a die of 3.4 x 2.7 mm, and a release run leaves them out
# above 10,000 cells. The partitions, which hold every SRAM and most of the cells, run them in their own sign-off,
# and make shimla_ref-drc-extra runs them on the top.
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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits select nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched by location after placement"

# CROSSINGS
# The top hands the raw core reset to each partition, which releases it through its own synchronizer and checks
# that chain in its own sign-off.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func"]
reason = "each partition synchronizes the core reset itself; the partition's sign-off checks that synchronizer"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["shift"]
reason = "test_mode bypasses the APB reset synchronizer in scan shift, so the tester drives the reset directly"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its pclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_reset_core.stages"]
reason = "the APB reset reaches the core end of the handshake through two clk flops, so both its edges are synchronous there"

# APB TO CORE HANDSHAKE
# A request toggle crosses through two flops each way; address, direction and write data are held in pclk
# registers from before the request until the acknowledge returns, and the core's answer likewise.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
to = ["u_core_regs.u_request_sync.stages"]
reason = "request toggle of the APB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge"]
to = ["u_apb_slave.u_acknowledge_sync.stages"]
reason = "acknowledge toggle of the APB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_retire.window_ready"]
to = ["u_apb_slave.u_ready_sync.stages"]
reason = "READY status level, read over APB"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_addr", "u_apb_slave.hold_write", "u_apb_slave.hold_wdata"]
reason = "held in pclk registers from before the request toggle until its acknowledge returns, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data", "u_core_regs.response_error"]
reason = "held in clk registers from before the acknowledge toggle until the next request, and taken by APB on the synchronized acknowledge"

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
# Over the window that the workload run prints, the steady state of its full-coverage page
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
