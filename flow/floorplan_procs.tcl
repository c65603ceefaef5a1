# ============================================================================
# floorplan_procs.tcl    Macro, band, region and cone procedures of floorplans
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Macros from a table of name, master, orientation and x, y from the core's
# lower left corner, N or FN only so that their pins stay on the M4 tracks.
# Returns each name with its instance.
proc put_macro_table {table core_left core_bottom} {
  set placed {}
  foreach {name master orientation x y} $table {
    if {$orientation ni {R0 MY}} {
      error "floorplan: $name in $orientation, which takes its pins off the M4 tracks"
    }
    set inst [find_macro $master "^${name}\[./\]"]
    put_macro $inst [expr {$core_left + $x}] [expr {$core_bottom + $y}] $orientation
    lappend placed $name $inst
  }
  return $placed
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# ----------------------------------------------------------------------------
# Keep-outs, taps and bands
# ----------------------------------------------------------------------------

# A keep-out of halo around each macro, clipped to the core, then tap cells
# clear of the same halo
proc keep_out_macros {instances halo core_left core_bottom core_right core_top} {
  foreach inst $instances {
    set box [$inst getBBox]
    set x1  [expr {max($core_left, [um [$box xMin]] - $halo)}]
    set y1  [expr {max($core_bottom, [um [$box yMin]] - $halo)}]
    set x2  [expr {min($core_right, [um [$box xMax]] + $halo)}]
    set y2  [expr {min($core_top, [um [$box yMax]] + $halo)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
  }

  tapcell -distance 25 \
          -tapcell_master TAPCELL_ASAP7_75t_L \
          -endcap_master  TAPCELL_ASAP7_75t_L \
          -halo_width_x   $halo \
          -halo_width_y   $halo
}

# Bands of band_tracks M7 tracks every band_period tracks from the die's
# west edge, over the whole height, with no block metal in them
proc reserve_m7_bands {band_tracks band_period} {
  set m7         [[ord::get_db_tech] findLayer M7]
  set m7_tracks  [[$::block findTrackGrid $m7] getGridX]
  set m7_pitch   [$m7 getPitchX]
  set die_width  [[$::block getDieArea] xMax]
  set die_height [[$::block getDieArea] yMax]
  set band_count 0
  for {set first 0} {$first < [llength $m7_tracks]} {incr first $band_period} {
    set last [expr {min($first + $band_tracks, [llength $m7_tracks]) - 1}]
    set x1 [expr {max(0, [lindex $m7_tracks $first] - $m7_pitch / 2)}]
    set x2 [expr {min($die_width, [lindex $m7_tracks $last] + $m7_pitch / 2)}]
    odb::dbObstruction_create $::block $m7 $x1 0 $x2 $die_height
    incr band_count
  }
  puts "M7 reservation: $band_count bands of $band_tracks tracks every $band_period tracks"
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

proc region_members {pattern} {
  set members {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  return $members
}

proc member_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc make_region {name members boxes} {
  if {[llength $members] == 0} {
    puts "Region $name: no instance matches, so none is made"
    return
  }
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set box_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  puts [format "Region %s: %d instances, %.0f um2 of cells in %.0f um2 (%.0f %%): %s" $name [llength $members] \
    [member_area $members] $box_area [expr {100.0 * [member_area $members] / $box_area}] \
    [join [lmap box $boxes {lmap value $box {format %.2f $value}}] ", "]]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Combinational cells that feed the given registers, up to other registers,
# macros and input ports
proc logic_cone {sinks} {
  set found   [dict create]
  set pending $sinks
  while {[llength $pending] > 0} {
    set inst    [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [is_boundary $source] || [dict exists $found [$source getName]]} {
          continue
        }
        dict set found [$source getName] $source
        lappend pending $source
      }
    }
  }
  return $found
}

# Synthesis keeps the names of registers only, so a region takes its
# registers by name and, with them, the logic that feeds them and nothing
# else. Registers fenced without their logic leave it piled against the
# region's edge, where the wires between the two overflow.
proc region_logic {pattern} {
  set own   {}
  set other {}
  foreach inst [$::block getInsts] {
    if {![is_boundary $inst]} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      lappend own $inst
    } else {
      lappend other $inst
    }
  }
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![is_boundary [$iterm getInst]]} {
          lappend other [$iterm getInst]
        }
      }
    }
  }
  set common  [logic_cone $other]
  set members [region_members $pattern]
  dict for {name inst} [logic_cone $own] {
    if {![dict exists $common $name] && ![regexp $pattern $name]} {
      lappend members $inst
    }
  }
  return $members
}
