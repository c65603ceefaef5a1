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

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py break-chain build/pnr_7sram/7_eco.def --chains build/pnr_7sram/chains.txt --chain 12"
command = "make scan-shift-7sram"
says    = "FAIL chain 12"
needs   = ["build/pnr_7sram/7_eco.def"]

[[fault]]
name    = "unloaded_clock_buffer"
build   = "python3 tests/faults/plant.py unload-clock-buffer build/pnr_7sram/7_eco.def"
command = "make check-targets-7sram TARGETS_ONLY=unloaded"
says    = "failed: unloaded clock-tree buffers, clk"
needs   = ["build/pnr_7sram/7_eco.def"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/plant.py swap-to-slvt build/pnr_7sram/7_eco.def --share 40"
command = "make check-targets-7sram TARGETS_ONLY=slvt"
says    = "failed: SLVT share of cells"
needs   = ["build/pnr_7sram/7_eco.def"]

[[fault]]
name    = "untied_spare"
build   = "python3 tests/faults/plant.py untie-spare build/pnr_7sram/7_eco.def --group 7"
command = "make check-targets-7sram TARGETS_ONLY=spares"
says    = "failed: spare cells, tied and unloaded"
needs   = ["build/pnr_7sram/7_eco.def"]

# The cross store moves 2.16 um east into its own pin channel
[[fault]]
name    = "macro_off_position"
build   = "python3 tests/faults/plant.py move-macro build/pnr_7sram/4_place.def --macro u_cross.u_macro --dx 2.16"
command = "make check-floorplan-7sram"
says    = "FAIL u_cross at its table position and orientation"
needs   = ["build/pnr_7sram/4_place.def", "build/pnr_7sram/2_scan_swap.def"]

# Every sounding pin belongs on the west edge
[[fault]]
name    = "pin_off_edge"
build   = "python3 tests/faults/plant.py move-pin build/pnr_7sram/4_place.def --pin snd_valid --edge east --at 80"
command = "make check-floorplan-7sram"
says    = "FAIL signal pins on their edges: snd_valid on east (settings: west)"
needs   = ["build/pnr_7sram/4_place.def", "build/pnr_7sram/2_scan_swap.def"]

# A pin that stays on its edge and layer but leaves release 1.2's position
# passes the floorplan check, so only the pin list catches it
[[fault]]
name    = "moved_pin"
build   = "python3 tests/faults/plant.py move-pin build/pnr_7sram/7_eco.def --pin snd_valid --edge west --at 60"
command = "make check-pins-7sram"
says    = "FAIL snd_valid at y 60.000 um, not 44.028 um"
needs   = ["build/pnr_7sram/7_eco.def"]

# The delay alone is over the 60 ps target, so any layout fails with it
[[fault]]
name    = "late_register"
build   = "python3 tests/faults/plant.py late-register build/pnr_7sram/reports/6_final_arrivals.tsv --clock clk --corner slow --delay 100"
command = "make clock-report-7sram"
says    = "FAIL clk at slow: skew over 60 ps"
needs   = ["build/pnr_7sram/reports/6_final_arrivals.tsv"]

# The die and bands are release 1.1's, so 12.272 to 14.32 um is still the
# third band
[[fault]]
name    = "blocked_m7_band"
build   = "python3 tests/faults/plant.py block-band build/pnr_7sram/views/psu.lef --x 12.5 13.5 --height 168.48"
command = "make check-lef-7sram"
says    = "FAIL no M7, V6 or V7 obstruction inside a band"
needs   = ["build/pnr_7sram/views/psu.lef", "build/pnr_7sram/7_eco.def"]

# A wildcard row in the bench's open list would let any bench failure stand
[[fault]]
name    = "open_bench_row"
build   = "python3 -c \"open('tb/pending', 'w').write('*\\n')\""
command = "make check-pending"
says    = "is not a 'tool:' row"

# The copy then names release 1.1's ID, which the derivative's netlist does
# not return
[[fault]]
name    = "id_of_release_1_1"
build   = "python3 tests/faults/plant.py set-id build/r40/rtl/psu_apb.sv --value 0x50535501"
command = "make xcheck-netlist-7sram"
says    = "0 ID reads"
needs   = ["build/pnr_7sram/views/psu.v"]

# The copy's APB state loses its reset, so apb_ready is unknown after reset
# in the four-state run of the RTL
[[fault]]
name    = "apb_state_without_reset"
build   = "patch build/r40/rtl/psu_apb.sv tests/faults/apb_state_without_reset.patch"
command = "make xcheck-rtl-7sram"
says    = "FAIL four-state check of RTL"

# The block's constraints in place of the derivative's leave the 256x256 out
# of the memory derate, so the cross store times with the 5 % of a standard
# cell
[[fault]]
name    = "derate_without_cross_store"
build   = "cp constraints/psu_func.sdc constraints/psu_7sram_func.sdc"
command = "make check-derate-7sram"
says    = "FAIL u_cross.u_macro (fakeram7_256x256) carries early 0.950 and late 1.050, not 0.90 and 1.10"
needs   = ["build/synth_7sram/psu.v"]

# Preparation starts the cross load one cycle late. The bench's own checks
# pass on it, and the port trace moves by one cycle.
[[fault]]
name    = "cross_load_delay"
build   = "patch build/r40/rtl/psu_prep.sv sram7/faults/cross_load_delay.patch"
command = "make trace-compare-7sram-short"
says    = "FAIL  cycle 7344: res_valid differs"
