# ============================================================================
# floorplan.tcl    Outline, macros, pins and routing reservations
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_netlist

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

source $flow_dir/floorplan_procs.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set target_utilization 0.46
set aspect_ratio       1.5

set cell_area  0.0
set macro_area 0.0
set swap_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![regexp $synchronizer_pattern [$inst getName]]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set swap_area [expr {$swap_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}

# The height steps by 2.16 um, the least common multiple of the 0.27 um row
# and the 0.048 um M4 pitch, so that the north macros' pins land on tracks.
set height_step 2.16
set core_area   [expr {($cell_area + $swap_area + $macro_area) / $target_utilization}]
set exact       [expr {sqrt($core_area / $aspect_ratio) / $height_step}]
set best_error  1.0
foreach steps [list [expr {int(floor($exact))}] [expr {int(ceil($exact))}]] {
  set height_try [expr {$steps * $height_step}]
  set width_try  [expr {$aspect_ratio * $height_try}]
  set error [expr {abs(($cell_area + $swap_area + $macro_area) / ($width_try * $height_try) - $target_utilization)}]
  if {$error < $best_error} {
    set best_error  $error
    set core_height $height_try
    set core_width  $width_try
  }
}

# A grade keeps the outline of release 1.1 whatever its cell area
if {[flow_setting core_size {}] ne {}} {
  lassign [flow_setting core_size {}] core_width core_height
}

puts [format "Outline: cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $swap_area $macro_area]
puts [format "Outline: %.2f x %.2f um, utilization %.2f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $swap_area + $macro_area) / ($core_width * $core_height)}]]

# The die keeps one height step around the core, so that the supply straps
# and the M9 pins, which reach past the core by half a via, stay inside it.
# The step keeps rows, tracks and macro pins aligned as above.
set margin      $height_step
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

initialize_floorplan -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
                     -core_area [list $core_left $core_bottom $core_right $core_top] \
                     -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The 14 um of rows between two facing pin edges carry the roughly 400
# vertical wires that leave both macros (59 tracks per um on M3, M5 and the
# open M7, half of them used) and the hold buffers of the memory inputs.
# Narrower rows beside a macro would get no tap cells.
set halo          1.08
set channel_width [expr {14.04 + 2 * $halo}]

# North edge, west to east: banks, then the cross store. Pins are on the
# west edge of the LEF view, so MY turns them east; each pair faces a channel.
set north_order {
  u_bank0  fakeram_256x128 MY  channel
  u_bank1  fakeram_256x128 R0  abut
  u_bank2  fakeram_256x128 MY  channel
  u_bank3  fakeram_256x128 R0  abut
  u_cross0 fakeram_256x128 MY  channel
  u_cross1 fakeram_256x128 R0  end
}

# A derivative with other memories lists every macro with its place in its
# settings, from the core's lower left corner.
if {[flow_setting macros {}] ne {}} {
  array set macro [put_macro_table [flow_setting macros {}] $core_left $core_bottom]
  set own   $macro(u_own)
  set own_x [um [[$own getBBox] xMin]]
} else {
  set x $core_left
  foreach {name master orientation gap} $north_order {
    set inst [find_macro $master "^${name}\[./\]"]
    put_macro $inst $x [expr {$core_top - [macro_height $inst]}] $orientation
    set macro($name) $inst
    set x [expr {$x + [macro_width $inst]}]
    if {$gap eq "channel"} {
      set x [expr {$x + $channel_width}]
    }
  }
}

# The cross store spans its macros and, where its pins face open rows, the
# channel in front of them.
set cross_macros [lmap name [lsort [array names macro u_cross*]] {set macro($name)}]
set cross_west   [tcl::mathfunc::min {*}[lmap inst $cross_macros {um [[$inst getBBox] xMin]}]]
set cross_east   [expr {[tcl::mathfunc::max {*}[lmap inst $cross_macros {um [[$inst getBBox] xMax]}]]
                        + [flow_setting cross_channel 0.0]}]

# South edge: the own store under the cross store with its pins toward
# preparation in the east, and the queue in the corner by the scheduler pins.
if {![info exists macro(u_own)]} {
  set own   [find_macro fakeram7_64x256 {^u_own[./]}]
  set own_x [expr {0.054 * round((($cross_west + $cross_east - [macro_width $own]) / 2) / 0.054)}]
  put_macro $own $own_x $core_bottom MY
  set macro(u_own) $own

  set queue [find_macro fakeram7_256x32 {^u_queue[./]}]
  put_macro $queue [expr {$core_right - [macro_width $queue]}] $core_bottom R0
  set macro(u_queue) $queue
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

keep_out_macros [lmap name [lsort [array names macro]] {set macro($name)}] $halo \
  $core_left $core_bottom $core_right $core_top

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# Preparation starts in the gap between the own store and the cross store,
# about 2,300 um2, and turns north past the east edge of the cross store for
# the rest of its logic. The select unit follows east of it, clear of a strip
# along the east edge for the port registers and of the south-east corner,
# which stays with the queue logic. Both regions are sized for their logic at
# the same density. The lanes stay free to gather round the select unit's
# broadcast: fenced beside it they lay their logic over twice the height, and
# the broadcast missed the period by a quarter.
set region_density 0.55
set own_box        [$own getBBox]
set gap_low        [expr {[um [$own_box yMax]] + $halo}]
set gap_high       [expr {$core_top - [macro_height [lindex $cross_macros 0]] - $halo}]
set prep_east      [expr {0.054 * round(($own_x + 2300.0 / ($gap_high - $gap_low)) / 0.054)}]
set prep           [region_logic {^u_search[./]u_prep[./]}]
set prep_boxes     [list [list $own_x $gap_low $prep_east $gap_high]]
set turn_west      [expr {$cross_east + $halo}]
set turn_area      [expr {[member_area $prep] / $region_density - ($prep_east - $own_x) * ($gap_high - $gap_low)}]
if {$turn_area > 0} {
  lappend prep_boxes [list $turn_west $gap_high $prep_east [expr {$gap_high + $turn_area / ($prep_east - $turn_west)}]]
}
set port_margin    10.8
set select         [region_logic {^u_search[./]u_select[./]}]
set select_east    [expr {$core_right - $port_margin}]
set select_top     [expr {$gap_low + [member_area $select] / $region_density / ($select_east - $prep_east)}]
make_region prep_region $prep $prep_boxes
make_region select_region $select [list [list $prep_east $gap_low $select_east $select_top]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin stands where release 1.0 placed it, so that a later netlist
# keeps the chip's pin map: the pin placer orders pins by the logic behind
# them. Release 1.0 had them placed on the west edge (snd_*), the east edge
# (req_*, res_*) and the south edge (scan, resets, clocks, APB), on M4 and
# M5 at least two tracks apart.
source $flow_dir/psu_pins.tcl

# ----------------------------------------------------------------------------
# Reserved M7 bands
# ----------------------------------------------------------------------------

# One third of the M7 tracks belongs to the chip's buses: bands of
# band_tracks tracks start every 3 * band_tracks tracks from the west edge.
set band_tracks 32
reserve_m7_bands $band_tracks [expr {3 * $band_tracks}]

write_stage 1_floorplan
