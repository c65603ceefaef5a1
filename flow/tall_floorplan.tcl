# ============================================================================
# tall_floorplan.tcl    Outline, macros and regions of the tall derivative
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_netlist

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

source $flow_dir/floorplan_procs.tcl

proc required_setting {name} {
  set value [flow_setting $name {}]
  if {$value eq {}} {
    error "floorplan: the settings file sets no $name"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [required_setting core_size] core_width core_height
set margin      [required_setting margin]
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

initialize_floorplan -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
                     -core_area [list $core_left $core_bottom $core_right $core_top] \
                     -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: %.2f x %.2f um, cells %.1f um2 and macros %.1f um2 before the scan swap" \
  $core_width $core_height $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set halo [required_setting halo]
array set macro [put_macro_table [required_setting macros] $core_left $core_bottom]

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

keep_out_macros [lmap name [lsort [array names macro]] {set macro($name)}] $halo \
  $core_left $core_bottom $core_right $core_top

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# Preparation reads the cross store from the mouth of its channel and the own
# store from its west edge, so its region fills the space between the two and
# turns east under the own store for the rest. The select unit sits south of
# it, clear of a strip along the east edge for the port registers. The lanes
# stay free to gather round the select unit's broadcast.
set region_density 0.55
set port_margin    10.8
set row_box        [$macro(u_bank3) getBBox]
set own_box        [$macro(u_own) getBBox]
set prep_west      [expr {[um [$row_box xMin]] - $halo}]
set prep_east      [expr {[um [$own_box xMin]] - $halo}]
set prep_top       [expr {[um [$row_box yMin]] - $halo}]
set prep_middle    [expr {[um [$own_box yMin]] - $halo}]
set prep           [region_logic {^u_search[./]u_prep[./]}]
set prep_boxes     [list [list $prep_west $prep_middle $prep_east $prep_top]]
set turn_east      [expr {$core_right - $port_margin}]
set turn_area      [expr {[member_area $prep] / $region_density - ($prep_east - $prep_west) * ($prep_top - $prep_middle)}]
set prep_bottom    $prep_middle
if {$turn_area > 0} {
  set prep_bottom [expr {$prep_middle - $turn_area / ($turn_east - $prep_west)}]
  lappend prep_boxes [list $prep_west $prep_bottom $turn_east $prep_middle]
}
set select         [region_logic {^u_search[./]u_select[./]}]
set select_bottom  [expr {$prep_bottom - [member_area $select] / $region_density / ($turn_east - $prep_west)}]
make_region prep_region $prep $prep_boxes
make_region select_region $select [list [list $prep_west $select_bottom $turn_east $prep_bottom]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [required_setting pin_script]

# ----------------------------------------------------------------------------
# Reserved M7 bands
# ----------------------------------------------------------------------------

set band_tracks [required_setting band_tracks]
set band_period [required_setting band_period]
reserve_m7_bands $band_tracks $band_period

write_stage 1_floorplan
