# ============================================================================
# psu.toml    Sign-off configuration of the precoder selection unit
# ============================================================================

include = ["signoff/psu.limits.toml", "signoff/psu_common.toml"]
design  = "design.json"

# Build folders, which a trial layout may move with -D
[vars]
synth_dir = "build/synth"
pnr_dir   = "build/pnr"

[files]
synth = "$synth_dir/psu.v"
def   = "$pnr_dir/7_eco.def"
gds   = "$pnr_dir/7_eco.gds"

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

# The chip's bumps on a 40 um grid, VDD and VSS alternating, each 16 um pad
# taken as four points on every M9 strap of its net under it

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
# Release 1.1 targets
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
# Faults
# ----------------------------------------------------------------------------

# One fault for each own check, planted in a copy of the built layout. No
# command names a stage database, so the copy never rebuilds a stage.

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py break-chain build/pnr/7_eco.def --chains build/pnr/chains.txt --chain 12"
command = "make scan-shift"
says    = "FAIL chain 12"
needs   = ["build/pnr/7_eco.def"]

[[fault]]
patch   = "tests/faults/apb_state_without_reset.patch"
command = "make xcheck-rtl"
says    = "FAIL four-state check of RTL"

[[fault]]
name    = "unloaded_clock_buffer"
build   = "python3 tests/faults/plant.py unload-clock-buffer build/pnr/7_eco.def"
command = "make check-targets TARGETS_ONLY=unloaded"
says    = "failed: unloaded clock-tree buffers, clk"
needs   = ["build/pnr/7_eco.def"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/plant.py swap-to-slvt build/pnr/7_eco.def --share 40"
command = "make check-targets TARGETS_ONLY=slvt"
says    = "failed: SLVT share of cells"
needs   = ["build/pnr/7_eco.def"]

[[fault]]
name    = "macro_off_edge"
build   = "python3 tests/faults/plant.py move-macro build/pnr/4_place.def --macro u_queue.u_macro --dx -2.16"
command = "make check-floorplan"
says    = "FAIL u_queue flush with the east edge"
needs   = ["build/pnr/4_place.def", "build/pnr/2_scan_swap.def"]

# The delay alone is over the 60 ps target, so any layout fails with it
[[fault]]
name    = "late_register"
build   = "python3 tests/faults/plant.py late-register build/pnr/reports/6_final_arrivals.tsv --clock clk --corner slow --delay 100"
command = "make clock-report"
says    = "FAIL clk at slow: skew over 60 ps"
needs   = ["build/pnr/reports/6_final_arrivals.tsv"]

[[fault]]
name    = "untied_spare"
build   = "python3 tests/faults/plant.py untie-spare build/pnr/7_eco.def --group 7"
command = "make check-targets TARGETS_ONLY=spares"
says    = "failed: spare cells, tied and unloaded"
needs   = ["build/pnr/7_eco.def"]

# A wildcard row in the bench's open list would let any bench failure stand
[[fault]]
name    = "open_bench_row"
build   = "python3 -c \"open('tb/pending', 'w').write('*\\n')\""
command = "make check-pending"
says    = "is not a 'tool:' row"

# The band from 12.272 to 14.32 um is the third of the reserved M7 bands
[[fault]]
name    = "blocked_m7_band"
build   = "python3 tests/faults/plant.py block-band build/pnr/views/psu.lef --x 12.5 13.5 --height 168.48"
command = "make check-lef"
says    = "FAIL no M7, V6 or V7 obstruction inside a band"
needs   = ["build/pnr/views/psu.lef", "build/pnr/7_eco.def"]
