# ============================================================================
# place.tcl    Global placement, scan stitching, repair and legalisation
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that no port meets logic
# directly; synthesis leaves some ports on gates and flops.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density 0.60

# A first placement by wire length gives the flops the places that the chains
# are stitched by; the timing-driven placement then starts over with them.
global_placement -density $place_density -skip_routability
source $flow_dir/scan_stitch.tcl

# The placer's own repair keeps no buffers: sized on a rough placement at 30
# and 18 % overflow, they came to some 3,700, against 1,000 from repair
# on the final placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $flow_dir/spare_cells.tcl

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

# Setup repair works on a legal placement, since the wire-length pass of
# improve_placement after it took back some 50 ps.
estimate_parasitics -placement
repair_design
join_region_groups
detailed_placement
improve_placement
report_worst_slack -max -digits 1

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_region_groups
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $pnr_dir/reports
report_worst_slack -max -digits 1                          > $reports/4_place_slack.rpt
report_tns -max -digits 1                                  >> $reports/4_place_slack.rpt
report_worst_slack -min -digits 1                          >> $reports/4_place_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area                                         > $reports/4_place_area.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_stage 4_place
write_verilog $pnr_dir/4_place.v

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
