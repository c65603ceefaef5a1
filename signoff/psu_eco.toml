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

