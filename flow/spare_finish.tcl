# ============================================================================
# spare_finish.tcl    Checks, extraction and timing of the ECO layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl

set reports $pnr_dir/reports
set stage   psu_1_2
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $pnr_dir/$stage.def
read_sdc $sdc_file
set_flow_parasitics

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

routed_checks $stage "Spare ECO checks"

# Extraction drops the router's patches, so the database is written first
write_db $pnr_dir/$stage.odb
write_verilog $pnr_dir/$stage.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/$stage.spef
}
read_sdc_behind_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_slack $reports/${stage}_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/${stage}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_skew -digits 1                                > $reports/${stage}_clock.rpt
report_clock_latency -digits 1                             >> $reports/${stage}_clock.rpt
report_design_area                                         > $reports/${stage}_area.rpt
write_clock_arrivals $reports/${stage}_arrivals.tsv

# Paths through the new logic. Release 1.2: into and out of the new
# register, and into the read-data registers that it changes. Release 1.3:
# into preparation's cross count and tag, and into the ID's read-data bit.
# Releases 1.4, 2.1, 3.1 and 4.1: into the request port's ready register,
# the error register and the ID's read-data bits, and for 2.1 and 3.1 into
# preparation's cross count and tag.
set new_ends [dict create \
  psu_1_2 {spare_01_dff_1/D u_ctrl.cfg_ack_rdata\[2\]$_DFFE_PP_/D
           u_apb.apb_rdata\[0\]$_SDFF_PP0_/D u_apb.apb_rdata\[1\]$_SDFF_PP0_/D
           u_ctrl.done$_SDFFE_PP0P_/SI} \
  psu_1_3 {u_search.u_prep.cross_count\[0\]$_SDFFE_PP0P_/D u_search.u_prep.cross_count\[1\]$_SDFFE_PP0P_/D
           u_search.u_prep.cross_count\[2\]$_SDFFE_PP0P_/D u_search.u_prep.cross_tag_valid$_SDFF_PP0_/D
           u_apb.apb_rdata\[0\]$_SDFF_PP0_/D} \
  psu_1_4 {u_queue_port.request_ready$_SDFF_PP0_/D spare_01_dff_1/D
           u_apb.apb_rdata\[0\]$_SDFF_PP0_/D u_apb.apb_rdata\[1\]$_SDFF_PP0_/D
           u_apb.apb_rdata\[2\]$_SDFF_PP0_/D} \
  psu_2_1 {u_queue_port.request_ready$_SDFF_PP0_/D u_ctrl.error$_SDFFE_PP0P_/D
           u_apb.apb_rdata\[1\]$_SDFF_PP0_/D u_apb.apb_rdata\[2\]$_SDFF_PP0_/D
           u_search.u_prep.cross_count\[0\]$_SDFFE_PP0P_/D u_search.u_prep.cross_tag_valid$_SDFF_PP0_/D} \
  psu_3_1 {u_queue_port.request_ready$_SDFF_PP0_/D u_ctrl.error$_SDFFE_PP0P_/D
           u_apb.apb_rdata\[1\]$_SDFF_PP0_/D u_apb.apb_rdata\[2\]$_SDFF_PP0_/D
           u_search.u_prep.cross_count\[0\]$_SDFFE_PP0P_/D u_search.u_prep.cross_tag_valid$_SDFF_PP0_/D} \
  psu_4_1 {u_queue_port.request_ready$_SDFF_PP0_/D u_ctrl.error$_SDFFE_PP0P_/D
           u_apb.apb_rdata\[1\]$_SDFF_PP0_/D u_apb.apb_rdata\[2\]$_SDFF_PP0_/D}]
set ends [get_pins [dict get $new_ends $stage]]
set handle [open $reports/${stage}_new_paths.rpt w]
foreach side {max min} {
  foreach end $ends {
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -to $end -path_delay $side -corner $corner] 0]
      if {$path eq ""} {
        puts $handle [format "%-6s %-4s %-40s no path" $corner $side [get_full_name $end]]
        continue
      }
      puts $handle [format "%-6s %-4s %-40s %8.1f ps" $corner $side [get_full_name $end] \
        [expr {1e12 * [$path slack]}]]
    }
  }
}
close $handle

# Each net that the change touched: its driver, its wire and the worst
# paths through it
set changed_file [open $pnr_dir/8_changed_nets.txt]
set changed_nets [split [string trim [read $changed_file]] "\n"]
close $changed_file
set handle [open $reports/${stage}_new_nets.rpt w]
puts $handle [format "%-20s %-30s %8s %8s %8s %8s %8s" net driver wire_um setup_ss setup_ff hold_ss hold_ff]
foreach name [lsort $changed_nets] {
  set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
  set routed [[[ord::get_db_block] findNet $name] getWire]
  set wire   [expr {$routed eq "NULL" ? 0.0 : [$routed getLength] / 1000.0}]
  set row [format "%-20s %-30s %8.1f" $name [get_full_name $driver] $wire]
  foreach side {max min} {
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -through $driver -path_delay $side -corner $corner] 0]
      if {$path eq ""} {
        append row [format " %8s" none]
      } else {
        append row [format " %8.1f" [expr {1e12 * [$path slack]}]]
      }
    }
  }
  puts $handle $row
}
close $handle

if {$stage eq "psu_1_2"} {
  report_checks -from [get_pins spare_01_dff_1/CLK] -path_delay max -digits 1 -fields {cap slew} >> $reports/${stage}_paths.rpt
}
report_checks -to $ends -path_delay max -digits 1 -fields {cap slew} >> $reports/${stage}_paths.rpt
report_checks -to $ends -path_delay min -digits 1 -fields {cap slew} >> $reports/${stage}_paths.rpt
