# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in by the floorplan stage and stitched after placement"

# PORT BUDGETS BEYOND THE LIMITS
# The resets arrive with their interfaces: rst_n beside the stream on the
# west budget, presetn with the APB.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "presetn"
input_ns = [0.0, 4.5]

# Scan ports take the budget of their chain's clock: chain 0 the APB's on
# pclk, the others the stream's on clk. In shift mode both clocks run at
# 10 ns and every scan port has the APB budget.
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift keeps the functional budgets, at ten times the period.
[[timing.port]]
name = "prm_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# CROSSINGS
# Configuration goes from pclk to clk and status from clk to pclk, each by
# a toggle handshake through two-stage synchronisers.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_toggle", "u_cdc.status_toggle"]
to = ["u_cdc.u_config_sync.stage1", "u_cdc.u_status_sync.stage1"]
reason = "configuration and status request toggles from pclk, each into its own two-stage synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_seen", "u_cdc.core_need", "u_cdc.status_seen"]
to = ["u_cdc.u_ack_sync.stage1", "u_cdc.u_request_sync.stage1", "u_cdc.u_status_ack_sync.stage1"]
reason = "configuration acknowledge, core request after reset and status acknowledge toggles from clk, each into its own two-stage synchroniser on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_lane_en", "u_cdc.hold_scale", "u_cdc.hold_sat_clear", "u_cdc.hold_err_clear"]
to = ["u_cdc.cfg_lane_en", "u_cdc.cfg_shift", "u_cdc.sat_clear", "u_cdc.err_clear"]
reason = "held configuration, loaded on pclk at the edge that flips the configuration toggle and kept until the acknowledge returns, so clk takes it only at the toggle's edge out of u_cdc.u_config_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_code_ready", "u_cdc.hold_sat", "u_cdc.hold_errors"]
to = ["u_cdc.status_code_ready", "u_cdc.status_sat", "u_cdc.status_errors"]
reason = "held status snapshot, loaded on clk at the edge that flips the status acknowledge and kept until the next request, so pclk takes it only once that acknowledge is out of u_cdc.u_status_ack_sync"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte address bits below the word, which the interface specification ignores"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no writable register has bits above 7, and any write to ERRORS clears it whatever the data"

[[allow]]
what = "constant_output"
names = ["apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "zero in every register: the ID value has these bits low and the other registers use bits 23 to 0 at most"

# FAULTS
# The configuration's qualified crossings must not pass held data that
# reaches clk without its toggle.
[[fault]]
name = "unqualified_config"
build = "FAULT_DATABASE=$flow/$layout.odb openroad -no_splash -threads 4 -exit tests/faults/unqualified_config.tcl"
fails = "crossings:qualified/u_cdc.hold_lane_en"
