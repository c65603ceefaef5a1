# ============================================================================
# views.tcl    Hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_eco"}]
read_db $pnr_dir/$view_stage.odb
set_flow_parasitics

set views  $pnr_dir/views
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
if {$corner eq "slow" && $mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/psu.spef
}
read_spef -corner $corner $views/psu.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode file's own sources are read in place, so that the written copy
# stands alone.
proc sdc_text {path} {
  set handle [open $path]
  set text   [read $handle]
  close $handle
  set pattern {^source \[file join \[file dirname \[info script\]\] (\S+)\]$}
  while {[regexp -line -indices $pattern $text line name]} {
    set included [sdc_text [file join [file dirname $path] [string range $text {*}$name]]]
    set text [string replace $text {*}$line $included]
  }
  return $text
}

# The model counts from the block's pins. The input driver of the block's
# constraints is left out, since the model would add its delay to every arc,
# the clock ports' included, and the top would then read hold too kindly.
set text  [sdc_text $sdc_file]
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count != 1} {
  error "views: expected one set_driving_cell in $sdc_file, found $count"
}
set view_sdc $views/psu_${mode}_${corner}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  write_timing_model -corner $corner -library_name psu_$corner $views/psu_$corner.lib
}

# The floorplan's M7 obstructions keep the block's router out of the bands
# that belong to the chip's buses. They are taken out of this session's copy
# before the abstract is written, so that the bands stay open to the chip.
if {$corner eq "slow" && $mode eq "func"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {![info exists ::env(VIEW_ABSTRACT)] || $::env(VIEW_ABSTRACT)} {
    write_abstract_lef $views/psu.lef
  }
  write_verilog -remove_cells [concat $filler_masters TAPCELL*] $views/psu.v
}

# The hand-off constraints carry no driver of their own, since the top's
# cells drive the block's inputs.
if {$corner eq "slow"} {
  write_sdc -digits 4 $views/psu_$mode.sdc
  set handle [open $views/psu_$mode.sdc]
  set text   [read $handle]
  close $handle
  set handle [open $views/psu_$mode.sdc w]
  puts $handle "# Constraints of psu in mode $mode, written by flow/views.tcl from the routed block"
  puts -nonewline $handle $text
  close $handle
}
