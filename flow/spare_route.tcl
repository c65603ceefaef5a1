# ============================================================================
# spare_route.tcl    Routing of the changed nets alone
# ============================================================================

# Every other net arrives as special wiring, which the router neither rips
# up nor moves. The changed nets keep to M2 to M5, so that V5 and every
# layer above stay those of the release that the change mends.
set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set eco_dir      $::env(ECO_DIR)
set pnr_dir      $eco_dir

set route_limits {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set_thread_count 4

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}
if {[info exists ::env(ECO_MACROS)] && $::env(ECO_MACROS) ne ""} {
  set macro_masters $::env(ECO_MACROS)
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $eco_dir/8_hold.def

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5
global_route -congestion_report_file $eco_dir/reports/8_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $eco_dir/reports/8_route_drc.rpt -verbose 1 {*}$route_limits

write_def $eco_dir/8_route.def
