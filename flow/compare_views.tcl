# ============================================================================
# compare_views.tcl    Timing models against the routed block
# ============================================================================

# The block side reads the routed database of the views' stage (VIEW_STAGE,
# release 1.2's psu_1_2 or else 7_eco) with the flow's SPEF, from which the
# models were written, or with the sign-off command's own extraction (side
# signoff). The model side reads a wrapper around the timing model.
# Each session has one corner. Both time the same
# ports against ideal clock sources at the block's pins, with zero external
# delays, so that each figure is the block's own need or delay at its pin.
set side   $::env(COMPARE_SIDE)
set corner $::env(VIEW_CORNER)
set views  $::env(PNR_DIR)/views
set output $views/compare_${side}_$corner.tsv

set clock_ports  {clk pclk}
set input_ports  {{snd_data[0]} clk req_valid clk res_ready clk {apb_addr[0]} pclk {apb_wdata[0]} pclk}
set output_ports {res_valid clk req_ready clk {res_data[0]} clk {apb_rdata[0]} pclk apb_ready pclk}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$side ne "model"} {
  source [file join [file dirname [info script]] setup.tcl]
  set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_eco"}]
  read_db $pnr_dir/$view_stage.odb
  read_spef -corner $corner [expr {$side eq "block" ? "$views/psu.spef" : $::env(COMPARE_SPEF)}]
} else {
  # A wrapper whose ports are those of the model
  read_liberty $views/psu_$corner.lib
  set handle [open $views/psu.v]
  set header [read $handle 200000]
  close $handle
  set names {}
  set declarations {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $header] {
    lappend names $name
    lappend declarations "  $direction $range $name;"
  }
  set wrapper $views/compare_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module psu_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  psu u_psu ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design psu_wrapper
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The core clock is the one of the hand-off constraints under test, so that
# each build is compared at its own period
set handle [open $views/psu_func.sdc]
if {![regexp {create_clock -name clk -period ([0-9.]+)} [read $handle] -> clock_period]} {
  error "compare_views: no clk period in $views/psu_func.sdc"
}
close $handle
create_clock -name clk  -period $clock_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold  100 [get_clocks pclk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 10 [all_outputs]

foreach {port clock} $input_ports {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $output_ports {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# The block side carries the sign-off's 5% OCV. The model side is timed
# without and with the same derate on the model, as a chip would apply it.
proc set_ocv {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Required and arrival times of the worst path through a port, from the
# end-format report
proc path_times {kind args} {
  with_output_to_variable text [list report_checks -path_delay $kind {*}$args -format end -digits 1]
  foreach line [split $text \n] {
    if {[regexp {\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> required arrival slack]} {
      return [list $required $arrival $slack]
    }
  }
  error "compare_views: no $kind path for $args"
}

# Setup and hold need of an input (ps before and after the clock edge at the
# clock pin), and the latest and earliest clock-to-output of an output
proc figures {label} {
  set rows {}
  foreach {port clock} $::input_ports {
    set period [get_property [get_clocks $clock] period]
    lassign [path_times max -from [get_ports $port]] required arrival slack
    lappend rows [list $label $port setup [format %.1f [expr {$period - $slack}]]]
    lassign [path_times min -from [get_ports $port]] required arrival slack
    lappend rows [list $label $port hold [format %.1f [expr {-$slack}]]]
  }
  foreach {port clock} $::output_ports {
    foreach {kind name} {max late min early} {
      lassign [path_times $kind -to [get_ports $port]] required arrival slack
      lappend rows [list $label $port $name $arrival]
    }
  }
  return $rows
}

if {$side ne "model"} {
  set_ocv
  set rows [figures $side]
} else {
  set rows [figures model]
  set_ocv
  lappend rows {*}[figures model_ocv]
}

set handle [open $output w]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "Figures written to $output"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

if {$side eq "model"} {
  set figures [dict create]
  foreach source {block signoff} {
    set handle [open $views/compare_${source}_$corner.tsv]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line \t] label port name value
      dict set figures "$port $name" $label $value
    }
    close $handle
  }
  foreach row $rows {
    lassign $row label port name value
    dict set figures "$port $name" $label $value
  }
  set table $views/compare_$corner.txt
  set handle [open $table w]
  puts $handle [format "%-14s %-6s %9s %9s %9s %9s %9s %9s" port figure block sign-off model +OCV \
    "-block" "-sign-off"]
  dict for {key values} $figures {
    lassign $key port name
    set model [dict get $values model_ocv]
    puts $handle [format "%-14s %-6s %9s %9s %9s %9s %9.1f %9.1f" $port $name [dict get $values block] \
      [dict get $values signoff] [dict get $values model] $model [expr {$model - [dict get $values block]}] \
      [expr {$model - [dict get $values signoff]}]]
  }
  close $handle
  puts "Comparison at $corner written to $table"
}
