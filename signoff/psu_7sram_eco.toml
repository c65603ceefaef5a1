# ============================================================================
# psu_7sram_eco.toml    Sign-off configuration of release 4.1, a metal change
# ============================================================================

include = ["signoff/psu_7sram.limits.toml", "signoff/psu_common.toml"]
name    = "psu_7sram_eco"
design  = "build/r41/design.json"

# Build folders, which a trial may move with -D
[vars]
synth_dir = "build/synth_4_1"
eco_dir   = "build/eco41"

[files]
synth = "$synth_dir/psu.v"
def   = "$eco_dir/psu_4_1.def"
gds   = "$eco_dir/psu_4_1.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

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
# Frozen base
# ----------------------------------------------------------------------------

# The change is wired on M5 and below on spare cells of release 4.0, so
# every cell, the clock tree and every mask from V5 up stay those of
# release 4.0
[frozen]
start  = "build/pnr_7sram/7_eco.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# ----------------------------------------------------------------------------
# Release 4.0 targets, which the change keeps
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
# Release 4.1 targets
# ----------------------------------------------------------------------------

# Release 4.0's logic power is 14.506 mW (run F14)
[[goal]]
figure = "logic_power_rise_mw"
value  = "power_mw - macro_power_mw - 14.506"
max    = 0.05

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# One fault for each own check of release 4.1, planted in a copy of the
# change's layout, views or patched RTL, and one for each mend left out

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py break-chain build/eco41/psu_4_1.def --chains build/pnr_7sram/chains.txt --chain 12"
command = "make scan-shift-4-1"
says    = "FAIL chain 12"
needs   = ["build/eco41/psu_4_1.def"]

[[fault]]
name    = "spare_pin_left_tied"
build   = "python3 tests/faults/plant.py retie-pin build/eco41/psu_4_1.def --cell spare_08_nand2_1 --pin B"
command = "make check-targets-4-1 TARGETS_ONLY=spares"
says    = "failed: spare cells, mapped and tied"
needs   = ["build/eco41/psu_4_1.def", "build/pnr_7sram/7_eco.def"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/plant.py swap-to-slvt build/eco41/psu_4_1.def --share 40"
command = "make check-targets-4-1 TARGETS_ONLY=slvt"
says    = "failed: SLVT share of cells"
needs   = ["build/eco41/psu_4_1.def"]

# The delay alone is over the 60 ps target, so any layout fails with it
[[fault]]
name    = "late_register"
build   = "python3 tests/faults/plant.py late-register build/eco41/reports/psu_4_1_arrivals.tsv --clock clk --corner slow --delay 100"
command = "make clock-report-4-1"
says    = "FAIL clk at slow: skew over 60 ps"
needs   = ["build/eco41/reports/psu_4_1_arrivals.tsv"]

[[fault]]
name    = "blocked_m7_band"
build   = "python3 tests/faults/plant.py block-band build/eco41/views/psu.lef --x 12.5 13.5 --height 168.48"
command = "make check-lef-4-1"
says    = "FAIL no M7, V6 or V7 obstruction inside a band"
needs   = ["build/eco41/views/psu.lef", "build/eco41/psu_4_1.def"]

[[fault]]
name    = "moved_pin"
build   = "python3 tests/faults/plant.py move-pin build/eco41/psu_4_1.def --pin snd_valid --edge west --at 60"
command = "make check-pins-4-1"
says    = "FAIL snd_valid at y 60.000 um, not 44.028 um"
needs   = ["build/eco41/psu_4_1.def"]

[[fault]]
name    = "pin_off_edge"
build   = "python3 tests/faults/plant.py move-pin build/eco41/psu_4_1.def --pin snd_valid --edge east --at 80"
command = "make check-floorplan-4-1"
says    = "FAIL signal pins on their edges: snd_valid on east (settings: west)"
needs   = ["build/eco41/psu_4_1.def", "build/pnr_7sram/2_scan_swap.def"]

# A wildcard row in the bench's open list would let any bench failure stand
[[fault]]
name    = "open_bench_row"
build   = "python3 -c \"open('tb/pending', 'w').write('*\\n')\""
command = "make check-pending"
says    = "is not a 'tool:' row"

# The copy then names release 4.0's ID, which the change's netlist no
# longer returns
[[fault]]
name    = "id_of_release_4_0"
build   = "python3 tests/faults/plant.py set-id build/r41/rtl/psu_apb.sv --value 0x50535502"
command = "make xcheck-4-1"
says    = "0 ID reads"
needs   = ["build/eco41/psu_4_1.v"]

[[fault]]
name    = "apb_state_without_reset"
build   = "patch build/r41/rtl/psu_apb.sv tests/faults/apb_state_without_reset.patch"
command = "make xcheck-4-1"
says    = "FAIL four-state check of RTL"

# The bench reads the ID in three runs, so release 4.0's ID fails them
[[fault]]
name    = "bench_reads_id"
build   = "patch build/r41/rtl/psu_apb.sv eco/faults/id_2_0.patch"
command = "make bench-4-1-as-is RUN=apb_reset"
says    = "expected 50535504"
needs   = ["build/r41/design.json"]

# Each mend left out: the request port opening with the last result, a
# clear in the cycle that sets done taking the error, and snd_ready high
# until the logic takes reset
[[fault]]
name    = "request_port_mend_left_out"
build   = "patch build/r41/rtl/psu_queue.sv eco/faults/port_open_early.patch"
command = "make bench-4-1-as-is RUN=tail_batch"
says    = "request_after_engine"
needs   = ["build/r41/design.json"]

[[fault]]
name    = "error_clear_mend_left_out"
build   = "patch build/r41/rtl/psu_ctrl.sv eco/faults/error_clear_at_done.patch"
command = "make bench-4-1-as-is RUN=clear_at_done"
says    = "error_with_done"
needs   = ["build/r41/design.json"]

[[fault]]
name    = "ready_reset_mend_left_out"
build   = "patch build/r41/rtl/psu_ingest.sv eco/faults/ready_in_reset.patch"
command = "make bench-4-1-as-is RUN=reset_edge"
says    = "after 2 edges that sample rst_n low, expected 0"
needs   = ["build/r41/design.json"]
