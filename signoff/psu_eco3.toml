# ============================================================================
# psu_eco3.toml    Sign-off configuration of release 1.4, a metal change
# ============================================================================

include = ["signoff/psu.limits.toml", "signoff/psu_common.toml"]
name    = "psu_eco3"
design  = "build/r14/design.json"

# Build folders, which a trial may move with -D
[vars]
synth_dir = "build/synth_1_4"
eco_dir   = "build/eco14"

[files]
synth = "$synth_dir/psu.v"
def   = "$eco_dir/psu_1_4.def"
gds   = "$eco_dir/psu_1_4.gds"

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

# The metal change keeps release 1.3's die and grid, so its bumps: the chip's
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

# The change is wired on M5 and below on spare cells that release 1.3 left
# free, so every cell, the clock tree and every mask from V5 up stay those
# of release 1.3
[frozen]
start  = "build/eco13/psu_1_3.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# ----------------------------------------------------------------------------
# Release 1.1 targets, which the change keeps
# ----------------------------------------------------------------------------

# Spare cells count among the placed cells
[[goal]]
figure = "placed_cells"
max    = 54500

# Power of the logic alone on the workload
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 13.6

# Hold inside the block reads 4 to 6 ps worse in the chip's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------------
# Release 1.4 targets
# ----------------------------------------------------------------------------

# Release 1.3's logic power is 14.392 mW (run F15)
[[goal]]
figure = "logic_power_rise_mw"
value  = "power_mw - macro_power_mw - 14.392"
max    = 0.05

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# One fault for each own check of release 1.4, planted in a copy of the
# change's layout, views or patched RTL, and one for each mend left out

[[fault]]
name    = "spare_pin_left_tied"
build   = "python3 tests/faults/plant.py retie-pin build/eco14/psu_1_4.def --cell spare_09_nand2_2 --pin B"
command = "make check-targets-1-4 TARGETS_ONLY=spares"
says    = "failed: spare cells, mapped and tied"
needs   = ["build/eco14/psu_1_4.def", "build/eco13/psu_1_3.def"]

[[fault]]
name    = "spare_chain_link_cut"
build   = "python3 tests/faults/plant.py cut-link build/eco14/psu_1_4.def --map eco/spare_map.txt"
command = "make scan-shift-1-4"
says    = "FAIL chain  7"
needs   = ["build/eco14/psu_1_4.def"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/plant.py swap-to-slvt build/eco14/psu_1_4.def --share 40"
command = "make check-targets-1-4 TARGETS_ONLY=slvt"
says    = "failed: SLVT share of cells"
needs   = ["build/eco14/psu_1_4.def"]

[[fault]]
name    = "late_register"
build   = "python3 tests/faults/plant.py late-register build/eco14/reports/psu_1_4_arrivals.tsv --clock clk --corner slow --delay 100"
command = "make clock-report-1-4"
says    = "FAIL clk at slow: skew over 60 ps"
needs   = ["build/eco14/reports/psu_1_4_arrivals.tsv"]

[[fault]]
name    = "macro_off_position"
build   = "python3 tests/faults/plant.py move-macro build/eco14/psu_1_4.def --macro u_cross1.u_macro --dx 2.16"
command = "make check-floorplan-1-4"
says    = "FAIL u_cross1.u_macro keep-out of 1.08 um"
needs   = ["build/eco14/psu_1_4.def", "build/pnr/2_scan_swap.def"]

[[fault]]
name    = "moved_pin"
build   = "python3 tests/faults/plant.py move-pin build/eco14/psu_1_4.def --pin snd_valid --edge west --at 60"
command = "make check-pins-1-4"
says    = "FAIL snd_valid at y 60.000 um"
needs   = ["build/eco14/psu_1_4.def"]

[[fault]]
name    = "blocked_m7_band"
build   = "python3 tests/faults/plant.py block-band build/eco14/views/psu.lef --x 12.5 13.5 --height 168.48"
command = "make check-lef-1-4"
says    = "FAIL no M7, V6 or V7 obstruction inside a band"
needs   = ["build/eco14/views/psu.lef", "build/eco14/psu_1_4.def"]

[[fault]]
name    = "open_bench_row"
build   = "python3 -c \"open('tb/pending', 'w').write('*\\n')\""
command = "make check-pending"
says    = "is not a 'tool:' row"

# The copy then names release 1.3's ID, which the 1.4 netlist no longer
# returns
[[fault]]
name    = "id_of_release_1_3"
build   = "python3 tests/faults/plant.py set-id build/r14/rtl/psu_apb.sv --value 0x50535503"
command = "make xcheck-netlist-1-4"
says    = "0 ID reads"
needs   = ["build/eco14/psu_1_4.v"]

[[fault]]
name    = "apb_state_without_reset"
build   = "patch build/r14/rtl/psu_apb.sv tests/faults/apb_state_without_reset.patch"
command = "make xcheck-rtl-1-4"
says    = "FAIL four-state check of RTL"

# The bench reads the ID in three runs, so release 1.3's ID fails them
[[fault]]
name    = "bench_reads_id"
build   = "patch build/r14/rtl/psu_apb.sv eco/faults/id_1_3.patch"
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
