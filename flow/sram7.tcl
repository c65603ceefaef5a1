# ============================================================================
# sram7.tcl    Stage settings of the seven-SRAM derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set settings(macro_masters) {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram7_256x256}

# Static power of each memory for the grid's drop estimate, in W
set settings(macro_power) {
  fakeram_256x128  3.5e-3
  fakeram7_64x256  3.5e-3
  fakeram7_256x32  1.5e-3
  fakeram7_256x256 7.0e-3
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.1's core, so that the die stays 250.56 x 168.48 um
set settings(core_size)   {246.24 164.16}
set settings(margin)      2.16
set settings(utilization) 0.46
set settings(aspect)      1.5
set settings(halo)        1.08

# Macros from the core's lower left corner: name, master, orientation, x, y.
# MY turns the pins of the LEF view from its west edge to its east edge. The
# banks, own store and queue stand where release 1.1 has them, and the cross
# store takes the west end of the two 256x128 macros' span.
set settings(macros) {
  u_bank0  fakeram_256x128  MY   0.00 80.16
  u_bank1  fakeram_256x128  R0  32.92 80.16
  u_bank2  fakeram_256x128  MY  49.64 80.16
  u_bank3  fakeram_256x128  R0  82.56 80.16
  u_cross  fakeram7_256x256 MY  99.28 80.16
  u_own    fakeram7_64x256  MY 107.46  0.00
  u_queue  fakeram7_256x32  R0 237.88  0.00
}

# Rows in front of the cross store's 523 pins, east of its keep-out
set settings(cross_channel) 17.766

# Signal pins by edge, as release 1.1 places them
set settings(pin_edges) {
  snd_*     west
  req_*     east
  res_*     east
  apb_*     south
  irq       south
  clk       south
  pclk      south
  rst_n     south
  presetn   south
  scan_*    south
}

# One third of the M7 tracks for the chip's buses: bands of 32 tracks every
# 96 tracks from the die's west edge
set settings(band_tracks) 32
set settings(band_period) 96

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The chip's tree of release 1.x balances to release 1.0's mean insertion at
# the slow corner, so the tree stage holds it as it does for release 1.1
set settings(insertion_targets) {clk 256.7 pclk 114.4}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The sign-off's extraction put the memories' clock pins later than the
# flow's own (4.5 ps on the last buffer before u_bank0), and read 5.0 ps of
# hold where the flow read 13.2 ps (run S1). The repairs aim 8 ps higher at
# the memories' inputs.
set settings(memory_hold_margin) 20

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
