# ============================================================================
# layout_image.tcl    Picture of a layout stage from its DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(IMAGE_DEF)
set image_file   $::env(IMAGE_FILE)
set image_view   [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "floorplan"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters [expr {[info exists ::env(IMAGE_MACROS)] ? $::env(IMAGE_MACROS) : {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}}]
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------

set common {
  gui::fit
  gui::set_display_controls "*"                          visible false
  gui::set_display_controls "Instances/*"                visible true
  gui::set_display_controls "Instances/Physical/*"       visible false
  gui::set_display_controls "Misc/Instances/Names"       visible true
  gui::set_display_controls "Misc/Scale bar"             visible true
}

# Floorplan: reserved bands, keep-outs and regions. Routed: the signal
# layers without the supply nets. Congestion: the estimate from the placed cells' nets (RUDY), which
# needs no routes in this session.
set views {
  floorplan {
    gui::set_display_controls "Layers/M4"                visible true
    gui::set_display_controls "Layers/M7"                visible true
    gui::set_display_controls "Shape Types/*"            visible true
    gui::set_display_controls "Blockages/*"              visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Regions"             visible true
  }
  routed {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer"          visible true
    }
    gui::set_display_controls "Nets/*"                   visible true
    gui::set_display_controls "Nets/Power"               visible false
    gui::set_display_controls "Nets/Ground"              visible false
    gui::set_display_controls "Shape Types/*"            visible true
  }
  congestion {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_display_controls "Misc/Regions"             visible true
  }
  eco {
    foreach layer {M1 M2 M3 M4 M5} {
      gui::set_display_controls "Layers/$layer"          visible true
    }
    gui::set_display_controls "Nets/*"                   visible true
    gui::set_display_controls "Nets/Power"               visible false
    gui::set_display_controls "Nets/Ground"              visible false
    gui::set_display_controls "Shape Types/*"            visible true
  }
}

# ECO: the changed nets highlighted over the window that holds them
set resolution  0.2
set area_option {}
if {$image_view eq "eco"} {
  set handle [open $::env(IMAGE_NETS)]
  set changed [regexp -all -inline {\S+} [read $handle]]
  close $handle
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set margin [expr {2 * $dbu}]
  set window [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
                   [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
                   [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
                   [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
  set resolution 0.05
  set highlight [join [lmap name $changed {string cat "select -type Net -name {$name} -highlight 0"}] "\n"]
  dict append views eco "\n$highlight"
  set area_option [list -area $window]
}

if {![dict exists $views $image_view]} {
  error "layout image: no view $image_view, only [dict keys $views]"
}
set script "$common\n[dict get $views $image_view]\nsave_image -resolution $resolution $area_option $image_file"

# The display controls exist only inside the viewer, so the settings run there.
gui::show $script false
