# ============================================================================
# tall.tcl    Stage settings of the tall derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set settings(pin_script) flow/tall_pins.tcl

# The block's core turned upright, with the margin of release 1.1
set settings(core_size)   {164.16 246.24}
set settings(margin)      2.16
set settings(utilization) 0.46
set settings(aspect)      0.6667
set settings(halo)        1.08

# Rows above the macro row for the sounding registers
set settings(ingest_strip) 6.48

# Macros from the core's lower left corner: name, master, orientation, x, y.
# MY turns the pins of the LEF view from its west edge to its east edge.
set settings(macros) {
  u_bank0  fakeram_256x128 MY   0.00 155.76
  u_bank1  fakeram_256x128 R0  32.92 155.76
  u_bank2  fakeram_256x128 MY  49.64 155.76
  u_bank3  fakeram_256x128 R0  82.56 155.76
  u_cross0 fakeram_256x128 MY  99.28 155.76
  u_cross1 fakeram_256x128 R0 132.20 155.76
  u_own    fakeram7_64x256 R0 130.91 102.48
  u_queue  fakeram7_256x32 R0 155.80   0.00
}

# Signal pins by edge
set settings(pin_edges) {
  snd_*     north
  req_*     south
  res_*     south
  apb_*     east
  irq       east
  clk       east
  pclk      east
  rst_n     east
  presetn   east
  scan_*    east
}

# One third of the M7 tracks for the chip's buses: bands of 32 tracks every
# 96 tracks from the die's west edge
set settings(band_tracks) 32
set settings(band_period) 96

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set settings(grid_script) flow/tall_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The chains run west and back east, so that their ends lie by the scan pins
set settings(scan_stripes) horizontal

# Spare groups over 6 columns and 8 rows of the upright core
set settings(spare_bins) {6 8}

# Buffers that the repairs and the tree add inside a region join its group
set settings(join_regions) 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The new chip balances its trees to this block, so insertion is only reported
set settings(insertion_targets) {}

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

set settings(skew_limit)   60
set settings(port_share)   0.05
set settings(slvt_limit)   35
set settings(scan_chains)  16
set settings(spare_groups) 48

# Release 1.1's tolerances: utilization in points, core ratio, the least port
# window in ps, cells of a spare group and the signal routing layers
set settings(utilization_tolerance) 1.0
set settings(aspect_tolerance)      0.02
set settings(port_window_floor)     30
set settings(spare_group_cells)     11
set settings(signal_layers)         M2-M7
