# ============================================================================
# psu_tall_eco.toml    Sign-off configuration of release 3.1, a metal change
# ============================================================================

include = ["signoff/psu_tall.limits.toml", "signoff/psu_common.toml"]
name    = "psu_tall_eco"
design  = "build/r14/design.json"

# Build folders, which a trial may move with -D
[vars]
synth_dir = "build/synth_1_4"
eco_dir   = "build/eco31"

[files]
synth = "$synth_dir/psu.v"
def   = "$eco_dir/psu_3_1.def"
gds   = "$eco_dir/psu_3_1.gds"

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

# The chip's 40 um bump grid centred on the upright die, VDD where column and
# row add up to an even number and VSS elsewhere, each 16 um pad taken as
# four points on every M9 strap of its net under it. Regenerate the table
# after a change of the grid with
#   python3 scripts/bump_sources.py build/pnr_tall --into signoff/psu_tall.toml

# Written by scripts/bump_sources.py from the bump reports in
# build/pnr_tall/reports, every point on an M9 strap of its net in
# build/pnr_tall/3_pdn.def. Bumps in 4 columns at x 24.24 to 144.24 um
# and 6 rows at y 25.28 to 225.28 um.

[power]
sources.VDD = [
  ["M9", 27.160, 19.280], ["M9", 27.160, 23.280], ["M9", 27.160, 27.280], ["M9", 27.160, 31.280],
  ["M9", 19.160, 19.280], ["M9", 19.160, 23.280], ["M9", 19.160, 27.280], ["M9", 19.160, 31.280],
  ["M9", 27.160, 99.280], ["M9", 27.160, 103.280], ["M9", 27.160, 107.280], ["M9", 27.160, 111.280],
  ["M9", 19.160, 99.280], ["M9", 19.160, 103.280], ["M9", 19.160, 107.280], ["M9", 19.160, 111.280],
  ["M9", 27.160, 179.280], ["M9", 27.160, 183.280], ["M9", 27.160, 187.280], ["M9", 27.160, 191.280],
  ["M9", 19.160, 179.280], ["M9", 19.160, 183.280], ["M9", 19.160, 187.280], ["M9", 19.160, 191.280],
  ["M9", 67.160, 59.280], ["M9", 67.160, 63.280], ["M9", 67.160, 67.280], ["M9", 67.160, 71.280],
  ["M9", 59.160, 59.280], ["M9", 59.160, 63.280], ["M9", 59.160, 67.280], ["M9", 59.160, 71.280],
  ["M9", 67.160, 139.280], ["M9", 67.160, 143.280], ["M9", 67.160, 147.280], ["M9", 67.160, 151.280],
  ["M9", 59.160, 139.280], ["M9", 59.160, 143.280], ["M9", 59.160, 147.280], ["M9", 59.160, 151.280],
  ["M9", 67.160, 219.280], ["M9", 67.160, 223.280], ["M9", 67.160, 227.280], ["M9", 67.160, 231.280],
  ["M9", 59.160, 219.280], ["M9", 59.160, 223.280], ["M9", 59.160, 227.280], ["M9", 59.160, 231.280],
  ["M9", 107.160, 19.280], ["M9", 107.160, 23.280], ["M9", 107.160, 27.280], ["M9", 107.160, 31.280],
  ["M9", 99.160, 19.280], ["M9", 99.160, 23.280], ["M9", 99.160, 27.280], ["M9", 99.160, 31.280],
  ["M9", 107.160, 99.280], ["M9", 107.160, 103.280], ["M9", 107.160, 107.280], ["M9", 107.160, 111.280],
  ["M9", 99.160, 99.280], ["M9", 99.160, 103.280], ["M9", 99.160, 107.280], ["M9", 99.160, 111.280],
  ["M9", 107.160, 179.280], ["M9", 107.160, 183.280], ["M9", 107.160, 187.280], ["M9", 107.160, 191.280],
  ["M9", 99.160, 179.280], ["M9", 99.160, 183.280], ["M9", 99.160, 187.280], ["M9", 99.160, 191.280],
  ["M9", 147.160, 59.280], ["M9", 147.160, 63.280], ["M9", 147.160, 67.280], ["M9", 147.160, 71.280],
  ["M9", 139.160, 59.280], ["M9", 139.160, 63.280], ["M9", 139.160, 67.280], ["M9", 139.160, 71.280],
  ["M9", 147.160, 139.280], ["M9", 147.160, 143.280], ["M9", 147.160, 147.280], ["M9", 147.160, 151.280],
  ["M9", 139.160, 139.280], ["M9", 139.160, 143.280], ["M9", 139.160, 147.280], ["M9", 139.160, 151.280],
  ["M9", 147.160, 219.280], ["M9", 147.160, 223.280], ["M9", 147.160, 227.280], ["M9", 147.160, 231.280],
  ["M9", 139.160, 219.280], ["M9", 139.160, 223.280], ["M9", 139.160, 227.280], ["M9", 139.160, 231.280],
]
sources.VSS = [
  ["M9", 31.160, 59.280], ["M9", 31.160, 63.280], ["M9", 31.160, 67.280], ["M9", 31.160, 71.280],
  ["M9", 23.160, 59.280], ["M9", 23.160, 63.280], ["M9", 23.160, 67.280], ["M9", 23.160, 71.280],
  ["M9", 31.160, 139.280], ["M9", 31.160, 143.280], ["M9", 31.160, 147.280], ["M9", 31.160, 151.280],
  ["M9", 23.160, 139.280], ["M9", 23.160, 143.280], ["M9", 23.160, 147.280], ["M9", 23.160, 151.280],
  ["M9", 31.160, 219.280], ["M9", 31.160, 223.280], ["M9", 31.160, 227.280], ["M9", 31.160, 231.280],
  ["M9", 23.160, 219.280], ["M9", 23.160, 223.280], ["M9", 23.160, 227.280], ["M9", 23.160, 231.280],
  ["M9", 71.160, 19.280], ["M9", 71.160, 23.280], ["M9", 71.160, 27.280], ["M9", 71.160, 31.280],
  ["M9", 63.160, 19.280], ["M9", 63.160, 23.280], ["M9", 63.160, 27.280], ["M9", 63.160, 31.280],
  ["M9", 71.160, 99.280], ["M9", 71.160, 103.280], ["M9", 71.160, 107.280], ["M9", 71.160, 111.280],
  ["M9", 63.160, 99.280], ["M9", 63.160, 103.280], ["M9", 63.160, 107.280], ["M9", 63.160, 111.280],
  ["M9", 71.160, 179.280], ["M9", 71.160, 183.280], ["M9", 71.160, 187.280], ["M9", 71.160, 191.280],
  ["M9", 63.160, 179.280], ["M9", 63.160, 183.280], ["M9", 63.160, 187.280], ["M9", 63.160, 191.280],
  ["M9", 111.160, 59.280], ["M9", 111.160, 63.280], ["M9", 111.160, 67.280], ["M9", 111.160, 71.280],
  ["M9", 103.160, 59.280], ["M9", 103.160, 63.280], ["M9", 103.160, 67.280], ["M9", 103.160, 71.280],
  ["M9", 111.160, 139.280], ["M9", 111.160, 143.280], ["M9", 111.160, 147.280], ["M9", 111.160, 151.280],
  ["M9", 103.160, 139.280], ["M9", 103.160, 143.280], ["M9", 103.160, 147.280], ["M9", 103.160, 151.280],
  ["M9", 111.160, 219.280], ["M9", 111.160, 223.280], ["M9", 111.160, 227.280], ["M9", 111.160, 231.280],
  ["M9", 103.160, 219.280], ["M9", 103.160, 223.280], ["M9", 103.160, 227.280], ["M9", 103.160, 231.280],
  ["M9", 151.160, 19.280], ["M9", 151.160, 23.280], ["M9", 151.160, 27.280], ["M9", 151.160, 31.280],
  ["M9", 143.160, 19.280], ["M9", 143.160, 23.280], ["M9", 143.160, 27.280], ["M9", 143.160, 31.280],
  ["M9", 151.160, 99.280], ["M9", 151.160, 103.280], ["M9", 151.160, 107.280], ["M9", 151.160, 111.280],
  ["M9", 143.160, 99.280], ["M9", 143.160, 103.280], ["M9", 143.160, 107.280], ["M9", 143.160, 111.280],
  ["M9", 151.160, 179.280], ["M9", 151.160, 183.280], ["M9", 151.160, 187.280], ["M9", 151.160, 191.280],
  ["M9", 143.160, 179.280], ["M9", 143.160, 183.280], ["M9", 143.160, 187.280], ["M9", 143.160, 191.280],
]

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The change is wired on M5 and below on spare cells of release 3.0, so
# every cell, the clock tree and every mask from V5 up stay those of
# release 3.0
[frozen]
start  = "build/pnr_tall/7_eco.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# ----------------------------------------------------------------------------
# Release 3.0 targets, which the change keeps
# ----------------------------------------------------------------------------

# Hold inside the block reads 4 to 6 ps worse in the chip's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# Release 1.1's 14.39 mW (run F9) and 3 % for the wiring of the new outline
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 14.8

# Release 1.1's 53,992 placed cells (run F9) and 3 %
[[goal]]
figure = "placed_cells"
max    = 55600

# ----------------------------------------------------------------------------
# Release 3.1 targets
# ----------------------------------------------------------------------------

# Release 3.0's logic power is 14.065 mW (run F13)
[[goal]]
figure = "logic_power_rise_mw"
value  = "power_mw - macro_power_mw - 14.065"
max    = 0.05

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# One fault for each own check of release 3.1, planted in a copy of the
# change's layout, views or patched RTL, and one for each mend left out

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py break-chain build/eco31/psu_3_1.def --chains build/pnr_tall/chains.txt --chain 12"
command = "make scan-shift-3-1"
says    = "FAIL chain 12"
needs   = ["build/eco31/psu_3_1.def"]

[[fault]]
name    = "spare_pin_left_tied"
build   = "python3 tests/faults/plant.py retie-pin build/eco31/psu_3_1.def --cell spare_23_nand2_1 --pin B"
command = "make check-targets-3-1 TARGETS_ONLY=spares"
says    = "failed: spare cells, mapped and tied"
needs   = ["build/eco31/psu_3_1.def", "build/pnr_tall/7_eco.def"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/plant.py swap-to-slvt build/eco31/psu_3_1.def --share 40"
command = "make check-targets-3-1 TARGETS_ONLY=slvt"
says    = "failed: SLVT share of cells"
needs   = ["build/eco31/psu_3_1.def"]

# The delay alone is over the 60 ps target, so any layout fails with it
[[fault]]
name    = "late_register"
build   = "python3 tests/faults/plant.py late-register build/eco31/reports/psu_3_1_arrivals.tsv --clock clk --corner slow --delay 100"
command = "make clock-report-3-1"
says    = "FAIL clk at slow: skew over 60 ps"
needs   = ["build/eco31/reports/psu_3_1_arrivals.tsv"]

# M7 tracks 864 to 895 of the upright die, from 55.28 to 57.328 um, form its
# tenth band
[[fault]]
name    = "blocked_m7_band"
build   = "python3 tests/faults/plant.py block-band build/eco31/views/psu.lef --x 55.5 56.5 --height 250.56"
command = "make check-lef-3-1"
says    = "FAIL no M7, V6 or V7 obstruction inside a band"
needs   = ["build/eco31/views/psu.lef", "build/eco31/psu_3_1.def"]

# Every sounding pin belongs on the north edge
[[fault]]
name    = "pin_off_edge"
build   = "python3 tests/faults/plant.py move-pin build/eco31/psu_3_1.def --pin snd_valid --edge east --at 80"
command = "make check-floorplan-3-1"
says    = "FAIL signal pins on their edges: snd_valid on east (settings: north)"
needs   = ["build/eco31/psu_3_1.def", "build/pnr_tall/2_scan_swap.def"]

# A wildcard row in the bench's open list would let any bench failure stand
[[fault]]
name    = "open_bench_row"
build   = "python3 -c \"open('tb/pending', 'w').write('*\\n')\""
command = "make check-pending"
says    = "is not a 'tool:' row"

# The copy then names release 3.0's ID, which the change's netlist no
# longer returns
[[fault]]
name    = "id_of_release_3_0"
build   = "python3 tests/faults/plant.py set-id build/r14/rtl/psu_apb.sv --value 0x50535502"
command = "make xcheck-3-1"
says    = "0 ID reads"
needs   = ["build/eco31/psu_3_1.v"]

[[fault]]
name    = "apb_state_without_reset"
build   = "patch build/r14/rtl/psu_apb.sv tests/faults/apb_state_without_reset.patch"
command = "make xcheck-3-1"
says    = "FAIL four-state check of RTL"

# The bench reads the ID in three runs, so release 3.0's ID fails them
[[fault]]
name    = "bench_reads_id"
build   = "patch build/r14/rtl/psu_apb.sv eco/faults/id_2_0.patch"
command = "make bench-1-4-as-is RUN=apb_reset"
says    = "expected 50535504"
needs   = ["build/r14/design.json"]

# Each mend left out: the request port opening with the last result, a
# clear in the cycle that sets done taking the error, and snd_ready high
# until the logic takes reset
[[fault]]
name    = "request_port_mend_left_out"
build   = "patch build/r14/rtl/psu_queue.sv eco/faults/port_open_early.patch"
command = "make bench-1-4-as-is RUN=tail_batch"
says    = "request_after_engine"
needs   = ["build/r14/design.json"]

[[fault]]
name    = "error_clear_mend_left_out"
build   = "patch build/r14/rtl/psu_ctrl.sv eco/faults/error_clear_at_done.patch"
command = "make bench-1-4-as-is RUN=clear_at_done"
says    = "error_with_done"
needs   = ["build/r14/design.json"]

[[fault]]
name    = "ready_reset_mend_left_out"
build   = "patch build/r14/rtl/psu_ingest.sv eco/faults/ready_in_reset.patch"
command = "make bench-1-4-as-is RUN=reset_edge"
says    = "after 2 edges that sample rst_n low, expected 0"
needs   = ["build/r14/design.json"]

# Without release 1.3's wait the load reads in the engine's write cycle,
# which the engine's assertion names
[[fault]]
name    = "fix_left_out"
build   = "patch build/r14/rtl/psu_prep.sv eco/faults/fix_left_out.patch"
command = "make bench-1-4-as-is RUN=many_errors"
says    = "cross store written and read in one cycle"
needs   = ["build/r14/design.json"]
