# ============================================================================
# psu_7sram.toml    Sign-off configuration of release 4.0, seven SRAMs
# ============================================================================

include = ["signoff/psu_7sram.limits.toml", "signoff/psu_common.toml"]
name    = "psu_7sram"
design  = "build/r40/design.json"

# Build folders, which a trial layout may move with -D
[vars]
synth_dir = "build/synth_7sram"
pnr_dir   = "build/pnr_7sram"

[files]
synth = "$synth_dir/psu.v"
def   = "$pnr_dir/7_eco.def"
gds   = "$pnr_dir/7_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The derivative's own constraints, whose memory derate names the 256x256
[[mode]]
name = "func"
sdc  = ["constraints/psu_7sram_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psu_7sram_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships only an empty stub for this memory
[[macro]]
name  = "fakeram7_256x256"
model = ["sram7/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# Release 1.1's bump map on release 1.1's grid. Regenerate the table after a
# change of the grid with
#   python3 scripts/bump_sources.py build/pnr_7sram --into signoff/psu_7sram.toml

# Written by scripts/bump_sources.py from the bump reports in
# build/pnr_7sram/reports, every point on an M9 strap of its net in
# build/pnr_7sram/3_pdn.def. Bumps in 6 columns at x 25.28 to 225.28 um
# and 4 rows at y 24.24 to 144.24 um.

[power]
sources.VDD = [
  ["M9", 27.160, 18.240], ["M9", 27.160, 22.240], ["M9", 27.160, 26.240], ["M9", 27.160, 30.240],
  ["M9", 19.160, 18.240], ["M9", 19.160, 22.240], ["M9", 19.160, 26.240], ["M9", 19.160, 30.240],
  ["M9", 27.160, 98.240], ["M9", 27.160, 102.240], ["M9", 27.160, 106.240], ["M9", 27.160, 110.240],
  ["M9", 19.160, 98.240], ["M9", 19.160, 102.240], ["M9", 19.160, 106.240], ["M9", 19.160, 110.240],
  ["M9", 67.160, 58.240], ["M9", 67.160, 62.240], ["M9", 67.160, 66.240], ["M9", 67.160, 70.240],
  ["M9", 59.160, 58.240], ["M9", 59.160, 62.240], ["M9", 59.160, 66.240], ["M9", 59.160, 70.240],
  ["M9", 67.160, 138.240], ["M9", 67.160, 142.240], ["M9", 67.160, 146.240], ["M9", 67.160, 150.240],
  ["M9", 59.160, 138.240], ["M9", 59.160, 142.240], ["M9", 59.160, 146.240], ["M9", 59.160, 150.240],
  ["M9", 107.160, 18.240], ["M9", 107.160, 22.240], ["M9", 107.160, 26.240], ["M9", 107.160, 30.240],
  ["M9", 99.160, 18.240], ["M9", 99.160, 22.240], ["M9", 99.160, 26.240], ["M9", 99.160, 30.240],
  ["M9", 107.160, 98.240], ["M9", 107.160, 102.240], ["M9", 107.160, 106.240], ["M9", 107.160, 110.240],
  ["M9", 99.160, 98.240], ["M9", 99.160, 102.240], ["M9", 99.160, 106.240], ["M9", 99.160, 110.240],
  ["M9", 147.160, 58.240], ["M9", 147.160, 62.240], ["M9", 147.160, 66.240], ["M9", 147.160, 70.240],
  ["M9", 139.160, 58.240], ["M9", 139.160, 62.240], ["M9", 139.160, 66.240], ["M9", 139.160, 70.240],
  ["M9", 147.160, 138.240], ["M9", 147.160, 142.240], ["M9", 147.160, 146.240], ["M9", 147.160, 150.240],
  ["M9", 139.160, 138.240], ["M9", 139.160, 142.240], ["M9", 139.160, 146.240], ["M9", 139.160, 150.240],
  ["M9", 187.160, 18.240], ["M9", 187.160, 22.240], ["M9", 187.160, 26.240], ["M9", 187.160, 30.240],
  ["M9", 179.160, 18.240], ["M9", 179.160, 22.240], ["M9", 179.160, 26.240], ["M9", 179.160, 30.240],
  ["M9", 187.160, 98.240], ["M9", 187.160, 102.240], ["M9", 187.160, 106.240], ["M9", 187.160, 110.240],
  ["M9", 179.160, 98.240], ["M9", 179.160, 102.240], ["M9", 179.160, 106.240], ["M9", 179.160, 110.240],
  ["M9", 227.160, 58.240], ["M9", 227.160, 62.240], ["M9", 227.160, 66.240], ["M9", 227.160, 70.240],
  ["M9", 219.160, 58.240], ["M9", 219.160, 62.240], ["M9", 219.160, 66.240], ["M9", 219.160, 70.240],
  ["M9", 227.160, 138.240], ["M9", 227.160, 142.240], ["M9", 227.160, 146.240], ["M9", 227.160, 150.240],
  ["M9", 219.160, 138.240], ["M9", 219.160, 142.240], ["M9", 219.160, 146.240], ["M9", 219.160, 150.240],
]
sources.VSS = [
  ["M9", 31.160, 58.240], ["M9", 31.160, 62.240], ["M9", 31.160, 66.240], ["M9", 31.160, 70.240],
  ["M9", 23.160, 58.240], ["M9", 23.160, 62.240], ["M9", 23.160, 66.240], ["M9", 23.160, 70.240],
  ["M9", 31.160, 138.240], ["M9", 31.160, 142.240], ["M9", 31.160, 146.240], ["M9", 31.160, 150.240],
  ["M9", 23.160, 138.240], ["M9", 23.160, 142.240], ["M9", 23.160, 146.240], ["M9", 23.160, 150.240],
  ["M9", 71.160, 18.240], ["M9", 71.160, 22.240], ["M9", 71.160, 26.240], ["M9", 71.160, 30.240],
  ["M9", 63.160, 18.240], ["M9", 63.160, 22.240], ["M9", 63.160, 26.240], ["M9", 63.160, 30.240],
  ["M9", 71.160, 98.240], ["M9", 71.160, 102.240], ["M9", 71.160, 106.240], ["M9", 71.160, 110.240],
  ["M9", 63.160, 98.240], ["M9", 63.160, 102.240], ["M9", 63.160, 106.240], ["M9", 63.160, 110.240],
  ["M9", 111.160, 58.240], ["M9", 111.160, 62.240], ["M9", 111.160, 66.240], ["M9", 111.160, 70.240],
  ["M9", 103.160, 58.240], ["M9", 103.160, 62.240], ["M9", 103.160, 66.240], ["M9", 103.160, 70.240],
  ["M9", 111.160, 138.240], ["M9", 111.160, 142.240], ["M9", 111.160, 146.240], ["M9", 111.160, 150.240],
  ["M9", 103.160, 138.240], ["M9", 103.160, 142.240], ["M9", 103.160, 146.240], ["M9", 103.160, 150.240],
  ["M9", 151.160, 18.240], ["M9", 151.160, 22.240], ["M9", 151.160, 26.240], ["M9", 151.160, 30.240],
  ["M9", 143.160, 18.240], ["M9", 143.160, 22.240], ["M9", 143.160, 26.240], ["M9", 143.160, 30.240],
  ["M9", 151.160, 98.240], ["M9", 151.160, 102.240], ["M9", 151.160, 106.240], ["M9", 151.160, 110.240],
  ["M9", 143.160, 98.240], ["M9", 143.160, 102.240], ["M9", 143.160, 106.240], ["M9", 143.160, 110.240],
  ["M9", 191.160, 58.240], ["M9", 191.160, 62.240], ["M9", 191.160, 66.240], ["M9", 191.160, 70.240],
  ["M9", 183.160, 58.240], ["M9", 183.160, 62.240], ["M9", 183.160, 66.240], ["M9", 183.160, 70.240],
  ["M9", 191.160, 138.240], ["M9", 191.160, 142.240], ["M9", 191.160, 146.240], ["M9", 191.160, 150.240],
  ["M9", 183.160, 138.240], ["M9", 183.160, 142.240], ["M9", 183.160, 146.240], ["M9", 183.160, 150.240],
  ["M9", 231.160, 18.240], ["M9", 231.160, 22.240], ["M9", 231.160, 26.240], ["M9", 231.160, 30.240],
  ["M9", 223.160, 18.240], ["M9", 223.160, 22.240], ["M9", 223.160, 26.240], ["M9", 223.160, 30.240],
  ["M9", 231.160, 98.240], ["M9", 231.160, 102.240], ["M9", 231.160, 106.240], ["M9", 231.160, 110.240],
  ["M9", 223.160, 98.240], ["M9", 223.160, 102.240], ["M9", 223.160, 106.240], ["M9", 223.160, 110.240],
]

# ----------------------------------------------------------------------------
# Release 4.0 targets
# ----------------------------------------------------------------------------

# Release 1.2's 46.43 mW (run F11) less most of one macro's clock power and
# leakage
[[goal]]
figure = "macro_power_mw"
max    = 44.4

# Release 1.2's 14.39 mW (run F11) and 0.2 mW for the store's held rows and
# port control. Release 1.1's recovery target of 13.6 mW is missed by the
# same logic (signoff/pending).
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 14.6

# Release 1.x's goal, spare cells included
[[goal]]
figure = "placed_cells"
max    = 54500

# Hold inside the block reads 4 to 6 ps worse in the chip's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# One fault for each own check of the derivative, planted in a copy of its
# layout, views or patched RTL
