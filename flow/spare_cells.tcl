# ============================================================================
# spare_cells.tcl    Spare-cell groups for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

set spare_kinds {
  dff   DFFHQNx1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R   1
  oai22 OAI22x1_ASAP7_75t_R   1
  inv   INVx2_ASAP7_75t_R     2
  nand2 NAND2x1_ASAP7_75t_R   2
  nor2  NOR2x1_ASAP7_75t_R    2
  buf   BUFx4_ASAP7_75t_R     1
}
set tie_master   TIELOx1_ASAP7_75t_R
set spare_groups 48
lassign [flow_setting spare_bins {8 6}] bin_columns bin_rows

# A later change may only use what the repairs may use too.
set spare_masters [list $tie_master]
foreach {kind master count} $spare_kinds {
  lappend spare_masters $master
}
foreach master $spare_masters {
  foreach cell [get_lib_cells */$master] {
    if {[get_property $cell dont_use]} {
      error "spare cells: $master is under set_dont_use"
    }
  }
}

if {[llength [get_cells -quiet spare_*]] > 0} {
  error "spare cells: the design already holds spare cells"
}

# ----------------------------------------------------------------------------
# Rows, keep-outs and regions
# ----------------------------------------------------------------------------

set row_spans  [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_bottom [tcl::mathfunc::min {*}[dict keys $row_spans]]
set site_x     [[$block getCoreArea] xMin]

# Macro keep-outs are placement blockages from the floorplan.
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A group that lands in a placement region joins the region's group, so that
# legalization keeps it beside the region's logic.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}

# ----------------------------------------------------------------------------
# Logic by bin
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x  [$core xMin]
set core_y  [$core yMin]
set core_dx [$core dx]
set core_dy [$core dy]

# Logic cells only: macros, taps and fillers do not count.
set bin_cells [dict create]
set total     0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set box    [$inst getBBox]
  set x      [$box xCenter]
  set y      [$box yCenter]
  set column [expr {min($bin_columns - 1, max(0, ($x - $core_x) * $bin_columns / $core_dx))}]
  set level  [expr {min($bin_rows - 1, max(0, ($y - $core_y) * $bin_rows / $core_dy))}]
  dict lappend bin_cells [expr {$level * $bin_columns + $column}] [list $x $y]
  incr total
}

# ----------------------------------------------------------------------------
# Groups by bin
# ----------------------------------------------------------------------------

# Largest remainder, in integers so that every run divides the same way
set allocation [dict create]
set remainders {}
set given      0
for {set bin 0} {$bin < $bin_columns * $bin_rows} {incr bin} {
  set count [expr {[dict exists $bin_cells $bin] ? [llength [dict get $bin_cells $bin]] : 0}]
  set share [expr {$spare_groups * $count}]
  dict set allocation $bin [expr {$share / $total}]
  incr given [expr {$share / $total}]
  lappend remainders [list $bin [expr {$share % $total}]]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $remainders] 0 [expr {$spare_groups - $given - 1}]] {
  dict incr allocation [lindex $entry 0]
}

# A bin of several groups is cut into strips of equal count from west to
# east, and each group aims at the centre of its strip's cells.
set targets {}
dict for {bin count} $allocation {
  if {$count == 0} {
    continue
  }
  set cells [lsort -integer -index 0 [lsort -integer -index 1 [dict get $bin_cells $bin]]]
  set size  [llength $cells]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $cells [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach cell $strip {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    lappend targets [list $bin [expr {$sum_x / [llength $strip]}] [expr {$sum_y / [llength $strip]}]]
  }
}

# ----------------------------------------------------------------------------
# Group footprint
# ----------------------------------------------------------------------------

# Two rows, filled in the order of spare_kinds up to half the total width,
# with the tie cell last
set members {}
set width   0
foreach {kind master count} $spare_kinds {
  for {set n 1} {$n <= $count} {incr n} {
    lappend members [list $kind $n [$db findMaster $master]]
    incr width [[$db findMaster $master] getWidth]
  }
}
lappend members [list tie 1 [$db findMaster $tie_master]]
incr width [[$db findMaster $tie_master] getWidth]

set row_width [expr {(($width + 1) / 2 + $site_width - 1) / $site_width * $site_width}]
set layout    {}
set offset    0
set level     0
foreach member $members {
  set step [[lindex $member 2] getWidth]
  if {$offset + $step > $row_width && $level == 0} {
    set offset 0
    set level  1
  }
  lappend layout [list {*}$member $offset $level]
  incr offset $step
}
set footprint_dx [expr {max($row_width, $offset)}]
set footprint_dy [expr {2 * $row_height}]

# ----------------------------------------------------------------------------
# Free spots
# ----------------------------------------------------------------------------

# A spot must stand on rows, clear of the macro keep-outs and of the other
# groups by spot_margin, and inside one region or outside all of them.
set spot_margin [expr {round(1.0 * $dbu)}]
set taken       {}

proc on_rows {box} {
  lassign $box x1 y1 x2 y2
  for {set y $y1} {$y < $y2} {incr y $::row_height} {
    set covered 0
    if {[dict exists $::row_spans $y]} {
      foreach span [dict get $::row_spans $y] {
        if {[lindex $span 0] <= $x1 && $x2 <= [lindex $span 1]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Returns the region group that holds the spot, NULL outside the regions,
# or an empty string where the spot is taken
proc spot_region {box} {
  if {![on_rows $box]} {
    return {}
  }
  lassign $box x1 y1 x2 y2
  set m $::spot_margin
  set wide [list [expr {$x1 - $m}] [expr {$y1 - $m}] [expr {$x2 + $m}] [expr {$y2 + $m}]]
  foreach other [concat $::keep_outs $::taken] {
    if {[overlaps $wide $other]} {
      return {}
    }
  }
  set group NULL
  foreach entry $::region_boxes {
    if {[contains $entry $box]} {
      set group [lindex $entry 4]
    } elseif {[overlaps $entry $box]} {
      return {}
    }
  }
  return $group
}

# Offsets from the target, nearest first, out to search_radius
set search_radius [expr {round(40.0 * $dbu)}]
set search_step   $footprint_dy
set offsets       {}
set steps         [expr {$search_radius / $search_step}]
for {set i -$steps} {$i <= $steps} {incr i} {
  for {set j -$steps} {$j <= $steps} {incr j} {
    lappend offsets [list [expr {$i * $i + $j * $j}] [expr {$i * $search_step}] [expr {$j * $search_step}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group_count 0
set cell_count  0
foreach target $targets {
  lassign $target bin target_x target_y
  set number [format %02d [incr group_count]]

  set spot {}
  foreach shift $offsets {
    set x [expr {$target_x + [lindex $shift 1] - $footprint_dx / 2}]
    set y [expr {$target_y + [lindex $shift 2] - $footprint_dy / 2}]
    set x [expr {$site_x + round(double($x - $site_x) / $site_width) * $site_width}]
    set y [expr {$row_bottom + round(double($y - $row_bottom) / $row_height) * $row_height}]
    set box    [list $x $y [expr {$x + $footprint_dx}] [expr {$y + $footprint_dy}]]
    set region_group [spot_region $box]
    if {$region_group ne {}} {
      set spot [list $x $y $region_group]
      break
    }
  }
  if {$spot eq {}} {
    error "spare cells: no free spot within [expr {$search_radius / $dbu}] um of bin $bin for group $number"
  }
  lassign $spot x y region_group
  lappend taken $box

  # The flop's clock pin is tied low as well: a dont_touch flop on a clock
  # net stops the tree builder.
  set net [odb::dbNet_create $block spare_${number}_tie_lo]
  foreach entry $layout {
    lassign $entry kind n master offset_x level
    set inst [odb::dbInst_create $block $master spare_${number}_${kind}_$n]
    set row_y [expr {$y + $level * $row_height}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [expr {$x + $offset_x}] $row_y
    $inst setPlacementStatus PLACED
    if {$region_group ne "NULL"} {
      $region_group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $net
      }
    }
    incr cell_count
  }
  puts [format "Spare group %s: bin %2d, at %.2f %.2f um%s" $number $bin \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$region_group eq "NULL" ? "" : " in [$region_group getName]"}]]
}

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------

# The repairs would size the unloaded gates down or remove them, and buffer
# the tie nets. They report the tie nets as overloaded and leave them, and
# detailed placement still moves the cells.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_tie_lo]

puts "Spare cells: $group_count groups, $cell_count cells, from $total placed cells"
