# ============================================================================
# psu_eco.toml    Sign-off configuration of release 1.2, a metal change
# ============================================================================

include = ["signoff/psu.limits.toml", "signoff/psu_common.toml"]
name    = "psu_eco"
design  = "build/r12/design.json"

# Build folders, which a trial may move with -D
[vars]
synth_dir = "build/synth_1_2"
eco_dir   = "build/eco"

[files]
synth = "$synth_dir/psu.v"
def   = "$eco_dir/psu_1_2.def"
gds   = "$eco_dir/psu_1_2.gds"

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
# Bump sources
# ----------------------------------------------------------------------------

# The metal change keeps release 1.1's die and grid, so its bumps: the chip's
# 40 um grid, VDD and VSS alternating, each 16 um pad taken as four points
# on every M9 strap of its net under it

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
# Frozen base
# ----------------------------------------------------------------------------

# The change is wired on M5 and below, so every mask from V5 up stays that
# of release 1.1
[frozen]
start  = "build/pnr/7_eco.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_01_dff_1"]
reason = "the spare flop spare_01_dff_1 becomes the error register, so it joins the clk tree as a new sink on the leaf of done's flop"

# ----------------------------------------------------------------------------
# Release 1.1 targets, which the change keeps
# ----------------------------------------------------------------------------

# Spare cells count among the placed cells (57,958 in release 1.0)
[[goal]]
figure = "placed_cells"
max    = 54500

# Power of the logic alone on the workload (14.84 mW in release 1.0)
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 13.6

# Hold inside the block reads 4 to 6 ps worse in the chip's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------------
# Release 1.2 targets
# ----------------------------------------------------------------------------

# Release 1.1's logic power is 14.386 mW (run F9)
[[goal]]
figure = "logic_power_rise_mw"
value  = "power_mw - macro_power_mw - 14.386"
max    = 0.05

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# One fault for each own check of release 1.2, planted in a copy of the ECO's
# layout or of the patched RTL

[[fault]]
name    = "spare_pin_left_tied"
build   = "python3 tests/faults/plant.py retie-pin build/eco/psu_1_2.def --cell spare_01_dff_1 --pin D"
command = "make check-targets-1-2 TARGETS_ONLY=spares"
says    = "failed: spare cells, mapped and tied"
needs   = ["build/eco/psu_1_2.def", "build/pnr/7_eco.def"]

[[fault]]
name    = "spare_chain_link_cut"
build   = "python3 tests/faults/plant.py cut-link build/eco/psu_1_2.def --map eco/spare_map.txt"
command = "make scan-shift-1-2"
says    = "FAIL chain  7"
needs   = ["build/eco/psu_1_2.def"]

# The patched RTL then names release 1.1's ID, which the 1.2 netlist no longer
# returns
[[fault]]
name    = "id_of_release_1_1"
build   = "python3 tests/faults/plant.py set-id build/r12/rtl/psu_apb.sv --value 0x50535501"
command = "make xcheck-netlist-1-2"
says    = "0 ID reads"
needs   = ["build/eco/psu_1_2.v"]

# The ports cannot tell a clear in the cycle of an error result from one a
# cycle earlier, so the assertion error_kept holds the order. A copy where
# the clear wins fails the crossing run's sweep on it.
[[fault]]
name    = "clear_wins"
build   = "python3 scripts/eco_copy.py --out build/r12 eco/rtl.patch eco/tb.patch eco/faults/clear_wins.patch"
command = "make bench-1-2-as-is RUN=crossing"
says    = "error_kept"
needs   = ["build/r12/design.json"]

