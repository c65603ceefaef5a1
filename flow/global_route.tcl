# ============================================================================
# global_route.tcl    Global routes, repair on them and antenna check
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
read_stage 5_cts

set reports $pnr_dir/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

# No -allow_congestion: a route that overflows stops the flow here, ahead of
# the detailed router.
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc_behind_tree
report_corner_slack $reports/5_grt_routed_slack.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set hold_margin $hold_margins(global_route)

global_route -start_incremental
repair_design
repair_setup
aim_memory_hold $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_limits
aim_memory_hold {}
join_region_groups
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion.rpt

check_placement

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules and no diode cell, so
# only bridges in the detailed router can mend what this check finds.
set antenna_count [check_antennas -report_file $reports/5_grt_antenna.rpt]
puts "Antenna violations on global routes: $antenna_count"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc_behind_tree
report_corner_slack $reports/5_grt_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/5_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.rpt
report_design_area                                         > $reports/5_grt_area.rpt
write_clock_arrivals $reports/5_grt_arrivals.tsv

write_stage 5_grt
