# ============================================================================
# pdn.tcl    Power grid, bump sources and static drop check
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_scan_swap

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps sit in the middle of the open stretch between two reserved bands,
# so they repeat at the band pitch.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] < 3} {
  error "pdn: the M7 bands of the floorplan are missing"
}
# The first band is clipped at the west edge, so the second and third set
# the pitch.
set band_pitch    [expr {[lindex $bands 2 0] - [lindex $bands 1 0]}]
set band_width    [expr {[lindex $bands 1 1] - [lindex $bands 1 0]}]
set gap_start     [expr {[lindex $bands 1 1] - $band_pitch}]
set m7_width      0.544
set m7_spacing    [expr {($band_pitch - $band_width) / 2 - $m7_width}]
set core_left     [um [[$block getCoreArea] xMin]]
set m7_offset     [expr {$gap_start - $core_left + ($band_pitch - $band_width - 2 * $m7_width - $m7_spacing) / 2}]

# At the western half's 2 W/mm2 the M5 and M6 straps at 5.4 um add about
# 1 mV of drop. The M8 and M9 pitch of 8 um puts two straps of each net under
# every 16 um bump pad; the drop budget alone would allow about 26 um there.
proc add_core_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width $::m7_width -spacing $::m7_spacing -pitch $::band_pitch \
    -offset $::m7_offset
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.00  -offset 1.000
  add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.00  -offset 1.000

  # Via pitches above M6 follow the sign-off deck: the default arrays put
  # cuts closer than its V6, V7 and V8 spacing rules allow.
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# The drop check spreads the logic current at the planned density of the
# grid's hot half. A level with a grid of its own names it in its settings.
set hot_half    west
set hot_density 2.0e-6
if {[flow_setting grid_script {}] ne {}} {
  source [flow_setting grid_script {}]
} else {
  add_core_grid
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# The chip's bumps lie on a 40 um grid centred on the block, VDD where the
# column and row numbers add up to an even number and VSS elsewhere. Each
# 16 um pad feeds the M9 straps of its net under it at four points a strap.
set bump_pitch 40.0
set pad_size   16.0
set die_width  [um [[$block getDieArea] xMax]]
set die_height [um [[$block getDieArea] yMax]]
set columns    [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows       [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x0    [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0    [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set supply 0.63

set bump_report [open $pnr_dir/reports/bumps.txt w]
puts $bump_report [format "%-4s %8s %8s" net x_um y_um]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$wire xMin]] [um [$wire xMax]]]
      }
    }
  }
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      puts $bump_report [format "%-4s %8.2f %8.2f" $net $x $y]
      foreach strap $straps {
        lassign $strap x1 x2
        if {$x2 < $x - $pad_size / 2 || $x1 > $x + $pad_size / 2} {
          continue
        }
        foreach dy {-6 -2 2 6} {
          lappend points [format "%.3f, %.3f, %.3f, %s" [expr {($x1 + $x2) / 2}] [expr {$y + $dy}] \
            [expr {$x2 - $x1}] [expr {$net eq "VDD" ? $supply : 0.0}]]
        }
      }
    }
  }
  set source_file($net) $pnr_dir/reports/bumps_$net.csv
  set handle [open $source_file($net) w]
  puts $handle [join $points "\n"]
  close $handle
}
close $bump_report

# ----------------------------------------------------------------------------
# Static drop on the floorplan's grid
# ----------------------------------------------------------------------------

# Before placement the logic current is spread over the rows through the tap
# cells, at the planned density of the grid's hot half less its macros.
set macro_power [flow_setting macro_power {fakeram_256x128 3.5e-3 fakeram7_64x256 3.5e-3 fakeram7_256x32 1.5e-3}]
set hot_macro_power 0.0
set hot_macro_area  0.0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
    set_pdnsim_inst_power -corner slow -inst [$inst getName] -power $power
    set box [$inst getBBox]
    set in_hot_half [expr {$hot_half eq "west" ? [um [$box xCenter]] < $die_width / 2 : [um [$box yCenter]] > $die_height / 2}]
    if {$in_hot_half} {
      set hot_macro_power [expr {$hot_macro_power + $power}]
      set hot_macro_area  [expr {$hot_macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  }
}
set hot_area     [expr {$die_width * $die_height / 2}]
set logic_density [expr {($hot_density * $hot_area - $hot_macro_power) / ($hot_area - $hot_macro_area)}]

set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [um [[$row getBBox] getDX]] * [um [[$row getBBox] getDY]]}]
}
set logic_power [expr {$logic_density * $row_area}]
foreach inst $taps {
  set_pdnsim_inst_power -corner slow -inst [$inst getName] -power [expr {$logic_power / [llength $taps]}]
}
puts [format "Drop check: logic %.1f mW over %d taps at %.2f W/mm2, macros in the hot half %.1f mW" \
  [expr {$logic_power * 1e3}] [llength $taps] [expr {$logic_density * 1e6}] [expr {$hot_macro_power * 1e3}]]

set drop_limit 3.0
set ir_report  [open $pnr_dir/reports/3_pdn_ir.rpt w]
set failures   {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $source_file($net) \
    -voltage_file $pnr_dir/reports/ir_floorplan_$net.csv
  set handle [open $pnr_dir/reports/ir_floorplan_$net.csv]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst    $drop
      set location [lrange [split $line ,] 3 4]
    }
  }
  close $handle
  set percent [expr {100.0 * $worst / $supply}]
  puts $ir_report [format "%-4s worst drop %5.2f mV (%.2f %%) at %s um" $net [expr {$worst * 1e3}] $percent $location]
  if {$percent > $drop_limit} {
    lappend failures $net
  }
}
close $ir_report
if {[llength $failures] > 0} {
  error "pdn: static drop above $drop_limit % on $failures"
}

write_stage 3_pdn
