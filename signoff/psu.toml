# ============================================================================
# psu.toml    Sign-off configuration of the precoder selection unit
# ============================================================================

include = "signoff/psu.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/psu.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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
