# ============================================================================
# final.tcl    Fillers, final checks, extraction and timing reports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
read_stage 6_route

set reports $pnr_dir/reports

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

routed_checks 6_final "Final checks"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage 6_final

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/6_final.spef
}
read_sdc_behind_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_slack $reports/6_final_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1                                > $reports/6_final_clock.rpt
report_clock_latency -digits 1                             >> $reports/6_final_clock.rpt
report_design_area                                         > $reports/6_final_area.rpt
write_clock_arrivals $reports/6_final_arrivals.tsv
