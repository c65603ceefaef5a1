# ============================================================================
# pnr_hooks.tcl    laypnr settings beyond OpenROAD's commands
# ============================================================================

# Tree bounds
set tree_limits [list -max_skew 30 -max_slew 45]

# Hold repair pads only ends under the margin; by default it also pads
# ends that meet it narrowly
set hold_limits [list -hold_missed_only]

# Setup repair behind the tree changes a few cells at a time: its buffering
# pass inserted 1,255 buffers for 24 ps, and sizing closed the last 27 ps
# with 69 cells
set setup_limits [list -few_cells]

# Router time limit and stop file
set route_limits [list -droute_time_limit 7200 -droute_stop_file $pnr_dir/stop_route]

# Opens, dead ends and rings in the routed metal
proc extra_route_checks {} {
  return [check_wiring]
}
