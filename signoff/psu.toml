# ============================================================================
# psu.toml    Sign-off configuration of the precoder selection unit
# ============================================================================

include = "signoff/psu.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/psu.v"
def   = "build/pnr/7_eco.def"
gds   = "build/pnr/7_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psu_shift.sdc"]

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

[[coverage.exclude]]
module = "psu_reset_sync"
text   = ["assign rst_out_n = scan_mode ? rst_in_n : rst_sync_n;"]
reason = "scan_mode is 0 in every functional run; the bypass is exercised by the scan shift simulation"
