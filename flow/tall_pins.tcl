# ============================================================================
# tall_pins.tcl    Signal pins of the tall derivative
# ============================================================================

# Pins sit on the tracks of M5 on the north and south edges and of M4 on the
# east edge, in the order listed, from the given start and at the given
# pitch. Each group is ordered as the logic behind it lies.
proc place_edge_pins {edge start pitch names} {
  set die_width  [um [[$::block getDieArea] xMax]]
  set die_height [um [[$::block getDieArea] yMax]]
  set position   $start
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_height - 0.042}]] -pin_size {0.024 0.084}
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $track 0.042] -pin_size {0.024 0.084}
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.042}] $track] -pin_size {0.084 0.024}
      }
      default {
        error "pins: no edge $edge"
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# North edge: sounding
# ----------------------------------------------------------------------------

# The sounding register feeds the write data of all four banks, whose pins
# face the two bank channels, so the bits spread west to east over both.
place_edge_pins north 20.0 0.48 [concat [bus snd_data 128] [bus snd_user 4] [bus snd_antenna 6] snd_valid snd_ready]

# ----------------------------------------------------------------------------
# South edge: pair requests and results
# ----------------------------------------------------------------------------

# West of the queue store in the south-east corner
place_edge_pins south 128.0 0.48 [concat req_valid req_ready [bus req_data 16] res_valid res_ready [bus res_data 32]]

# ----------------------------------------------------------------------------
# East edge: APB, clocks, resets and scan
# ----------------------------------------------------------------------------

# Between the queue store and the own store, which take the east edge from
# 2.16 to 44.16 um and from 104.64 to 151.44 um
place_edge_pins east 50.0 0.192 [concat [bus apb_addr 12] apb_sel apb_enable apb_write [bus apb_wdata 32] \
                                   [bus apb_rdata 32] apb_ready apb_slverr irq pclk presetn]
place_edge_pins east 98.0 0.192 {clk rst_n}

# Beside the east end of the macro row
set scan_pins {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins east 170.0 0.192 $scan_pins
