# ============================================================================
# route.tcl    Detailed routing on the global routes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_grt

set reports $pnr_dir/reports

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------

# Detailed routing takes most of the run and gains little slack, so it
# starts only from global routes that come within 2 % of the period.
set setup_floor -22.0

estimate_parasitics -global_routing
read_sdc_behind_tree
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst < $setup_floor} {
  error [format "route: setup slack %.1f ps on the global routes is below %.1f ps" $worst $setup_floor]
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A run that does not converge ends after the last iteration, or earlier at
# the time limit of the route settings, with its violations left.
set last_iteration 64

detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $last_iteration -verbose 1 {*}$route_limits

write_stage 6_route
