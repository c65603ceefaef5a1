# ============================================================================
# setup.tcl    Libraries, corners, parasitics and cell restrictions
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set pnr_dir      $::env(PNR_DIR)
set netlist      $::env(PNR_NETLIST)
set sdc_file     $::env(PNR_SDC)

file mkdir $pnr_dir/reports
set_thread_count 4

# ----------------------------------------------------------------------------
# Tool settings
# ----------------------------------------------------------------------------

# The make flow's layout tool takes a few options beyond OpenROAD's from its
# hook file; without it the stages run on OpenROAD's commands alone.
set tree_limits  {}
set route_limits {}
set hold_limits  {}
set setup_limits {}

proc extra_route_checks {} {
  return 0
}

if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Grade settings
# ----------------------------------------------------------------------------

# A speed grade of the block names, in a file of its own, the values in which
# its stages differ from release 1.1's. Without the file every stage takes
# release 1.1's values.
array set settings {}
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

proc flow_setting {name default} {
  if {[info exists ::settings($name)]} {
    return $::settings($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

set macro_masters [flow_setting macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}]

# A timing view is written with its own corner alone: with both loaded, the
# fast view takes the slow corner's clock-to-output.
set corner_tags {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_tags [dict filter $corner_tags key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corner_tags]

set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} $corner_tags {
  foreach vt {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so a resized flop could never be swapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF*}

# The delay cells HB1xp67 to HB4xp67 fall under the *xp* pattern. Hold
# repair takes them again, so that one cell pads where a chain of buffers did.
unset_dont_use {HB*xp67_ASAP7*}

# ----------------------------------------------------------------------------
# Hold margins
# ----------------------------------------------------------------------------

# Hold slack that each repairing stage aims for, in ps above the 8 ps
# uncertainty. Sign-off must leave 6 ps for the chip's flat timing, and its
# extraction read hold up to 6.3 ps below the flow's own at the registers
# and ports that repair pads, so the routed stages aim at 12. The tree stage
# repairs only real misses: its placement estimates were up to 28 ps
# optimistic at 1 % of the ends, and the routed stages pad on better wires.
array set hold_margins {cts 0 global_route 12 eco 12}

# A level may aim higher at the memories' inputs (memory_hold_margin, in ps).
# The repair then sees the memories' clock pins with the 8 ps hold
# uncertainty raised by the difference, which aim_memory_hold takes back
# after the repair so that reports keep the constraints' value.
proc aim_memory_hold {hold_margin} {
  set target [flow_setting memory_hold_margin {}]
  if {$target eq {}} {
    return
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  if {$hold_margin eq {}} {
    unset_clock_uncertainty -hold $pins
  } else {
    set_clock_uncertainty -hold [expr {8.0 + $target - $hold_margin}] $pins
  }
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Setup repair goes from the narrowest moves to the widest, and each pass
# runs only where the one before left a miss: first the steps that change a
# few cells at a time, then sizing and threshold changes across the block,
# and buffering last. Behind the tree, a buffering pass inserted 1,054
# buffers and removed 490 where sizing alone had closed the same miss on the
# layout before (run A12 against run F8). The sizing pass names its moves:
# with -skip_buffering instead, the buffering step still ran and kept 932
# buffers (run A13).
proc repair_setup {} {
  repair_timing -setup -skip_pin_swap {*}$::setup_limits
  if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_pin_swap -sequence size,vt_swap
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_pin_swap
  }
}

# ----------------------------------------------------------------------------
# Added cells in placement regions
# ----------------------------------------------------------------------------

proc move_to_loads {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      set box [$load getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# The tree builder's and the repairs' buffers join no placement group, and a
# region keeps every cell that is not a member out, so the tree builder and
# legalisation put them past the region's edge, away from the logic they
# serve: a leaf buffer of preparation's registers ended 40 um from its far
# loads (run T1). A level may have each buffer, inverter or delay cell whose
# loads are all members of one group join that group ahead of legalisation,
# and each tree buffer among them start again from its loads' centre.
proc join_region_groups {} {
  if {![flow_setting join_regions 0]} {
    return
  }
  set block   [ord::get_db_block]
  set joined  0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set group  NULL
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_group [[$load getInst] getGroup]
          if {$load_group eq "NULL" || ($group ne "NULL" && $load_group ne $group)} {
            set inside 0
          }
          set group $load_group
        }
      }
      if {$inside && $group ne "NULL"} {
        $group addInst $inst
        incr joined
        set changed 1
        if {[string match clkbuf_* [$inst getName]]} {
          move_to_loads $inst
        }
      }
    }
  }
  puts "Cells joined to placement regions: $joined"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc set_flow_parasitics {} {
  source $::platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# ----------------------------------------------------------------------------
# Design access
# ----------------------------------------------------------------------------

set vt_flavors {L SL R}

# Plain fillers only: decap cells placed behind the router can break the
# spacing to its wires.
set filler_masters [concat {*}[lmap vt $vt_flavors {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# The reset synchronisers stay plain flops, so that scan_mode can bypass them.
set synchronizer_pattern {^u_(core|apb)_reset[./]}

proc read_netlist {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  read_verilog $::netlist
  link_design psu
  read_sdc $::sdc_file
  set_flow_parasitics
}

proc read_stage {name} {
  read_db $::pnr_dir/$name.odb
  read_sdc $::sdc_file
  set_flow_parasitics
}

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again after each change of parasitics.
proc read_sdc_behind_tree {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc write_stage {name} {
  write_db  $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total slack in ps, setup and hold, at each corner
proc report_corner_slack {file_name} {
  set handle [open $file_name w]
  puts $handle [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set scene  [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    set line [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$values]
    puts $handle $line
    puts "Slack $line"
  }
  close $handle
}

# Markers in a report of the router's rule check
proc count_markers {file_name} {
  set handle [open $file_name]
  set count  [regexp -all -line -nocase {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Placement, router rules, wiring and antennas of a routed stage, and its
# wire length
proc routed_checks {stage label} {
  set reports $::pnr_dir/reports
  check_placement -verbose -report_file_name $reports/${stage}_placement.rpt
  drt::check_drc -output_file $reports/${stage}_drc.rpt
  set drc_count     [count_markers $reports/${stage}_drc.rpt]
  set wiring_faults [extra_route_checks]
  set antenna_count [check_antennas -report_file $reports/${stage}_antenna.rpt]
  puts "$label: $drc_count routing rule violations, $wiring_faults wiring faults, $antenna_count antenna violations"
  report_wire_length -summary -detailed_route > $reports/${stage}_wire_length.rpt
}
