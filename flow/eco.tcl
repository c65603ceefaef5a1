# ============================================================================
# eco.tcl    Timing repair on the routed design and incremental routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
read_stage 6_final

set reports $pnr_dir/reports
set rules   $platform_dir/rcx_patterns.rules

set_routing_layers -signal M2-M7 -clock M4-M7

proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc_behind_tree
}

# ----------------------------------------------------------------------------
# Timing of the routed design
# ----------------------------------------------------------------------------

time_extracted $pnr_dir/7_eco_before.spef
report_corner_slack $reports/7_eco_before_slack.rpt

# A routed design with a guard of slack at both corners goes through
# unchanged. The guard covers the few ps by which sign-off's own extraction
# has read hold below the flow's on the scan inputs.
set guard    5.0
aim_memory_hold $hold_margins(eco)
set violated [expr {[worst_slack -max] < $guard || [worst_slack -min] < $hold_margins(eco)}]

if {$violated} {

  # Repair
  set hold_margin $hold_margins(eco)

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin {*}$hold_limits
  join_region_groups
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

  # Incremental routing
  detailed_route -output_drc $reports/7_eco_route_drc.rpt -verbose 1 {*}$route_limits
  filler_placement $filler_masters
  global_connect

  # Checks
  routed_checks 7_eco "ECO checks"

} else {
  puts "ECO: setup and hold meet the guard on the routed design, which is written unchanged"
}
aim_memory_hold {}

write_stage 7_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {$violated} {
  time_extracted $pnr_dir/7_eco.spef
}
report_corner_slack $reports/7_eco_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/7_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.rpt
report_design_area                                         > $reports/7_eco_area.rpt
write_clock_arrivals $reports/7_eco_arrivals.tsv
