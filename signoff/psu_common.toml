# ============================================================================
# psu_common.toml    Sign-off settings shared by every release
# ============================================================================

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------

# The tester drives and samples every port within 3 ns of the 10 ns shift
# cycle (Jonesboro-PSU Interface, section 2)
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeram7_256x32"

# The kit ships only an empty stub for this memory
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "psu_select"
text   = ["if ((lane_best_score[l] != best_score)"]
reason = "taken only when the best-score copies differ, which the assertion beside it reports as an error"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]",
  "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
  "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]", "req_data[9]", "req_data[10]",
  "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]",
]
reason = "the widest register field is 16 bits, and request bits 15:9 are reserved"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cfg_req_toggle", "u_ctrl.cfg_ack_toggle", "u_ctrl.done", "u_ctrl.core_in_reset"]
reason = "request and acknowledge toggles and the done and in-reset levels, each through psu_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_req_valid", "u_apb.cfg_req_write", "u_apb.cfg_req_addr", "u_apb.cfg_req_wdata"]
reason = "held words of the register crossing, stable while their toggle is in flight and taken on its synchronised change"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.cfg_ack_dropped", "u_ctrl.cfg_ack_rdata"]
reason = "response words written with the acknowledge toggle and held until the next request, taken on its synchronised change"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin enters a two-flop synchroniser of its own domain, and only its output reaches logic"
