# ============================================================================
# path_classes.tcl    Failing setup paths of a stage by class
# ============================================================================

set ::env(VIEW_CORNER) slow
source [file join [file dirname [info script]] setup.tcl]

set stage   [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "7_eco"}]
set spef    [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$pnr_dir/$stage.spef"}]
set count   [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 100000}]
set out_dir $::env(PATHS_OUT)
set tag     ${stage}_[file rootname [file tail $sdc_file]]
file mkdir $out_dir

read_stage $stage
read_spef -corner slow $spef
read_sdc_behind_tree

set block [ord::get_db_block]

puts [format "Setup at SS: worst %.1f ps, total %.1f ps, %d failing endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max]]

# ----------------------------------------------------------------------------
# Kinds and units
# ----------------------------------------------------------------------------

# Takes a port, an instance or a pin. Instance names can hold a slash of
# their own (u_core_reset/u_sync), so the whole name is tried first.
proc kind_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" && [string first / $name] >= 0} {
    set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  }
  if {$inst eq "NULL"} {
    return port
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return memory
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[string match {*DF*} [$master getName]]} {
    return register
  }
  return logic
}

# Search units go one level further, and a lane to its own instance
proc unit_of {name} {
  if {[$::block findBTerm $name] ne "NULL"} {
    return port
  }
  if {![regexp {^u_[A-Za-z0-9_]+} $name unit]} {
    return top
  }
  if {$unit eq "u_search"
      && [regexp {^u_search\.(g_[a-z_]+\[\d+\]\.u_[a-z_]+|u_[a-z_]+)} $name -> inner]} {
    return u_search.$inner
  }
  return $unit
}

# ----------------------------------------------------------------------------
# Failing paths
# ----------------------------------------------------------------------------

set report $out_dir/${tag}_failing.rpt
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -slack_max 0 -format full -fields {input_pins fanout} -digits 3 > $report

# Each path of the report is read line by line. A pin line with a fan-out
# is a driver and its delay is the cell's; any other pin line is a load and
# its delay is the wire's. The depth counts driving cells, not driver
# lines, because a full adder drives twice in a row (CON, then SN). The
# first driver launches the path and is left out of it. Pins after the data
# arrival are the capture clock's. The clock network delays are the
# derated ones, late at launch and early at capture, so the skew holds the
# derate as well; the reconvergence credit is not taken off it.
set pin_line {^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \(\S+\)$}
set failing [dict create]
set capture 1
set handle  [open $report]
while {[gets $handle line] >= 0} {
  regexp {^Path Group: (.+)$} $line -> group
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set capture   0
    set latencies {}
    set stages    {}
    set fanout    0
    set wire      0.0
    set cell      0.0
    set arrival   0.0
    set endpin    {}
  } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> delay]} {
    lappend latencies $delay
  } elseif {!$capture && [regexp $pin_line $line -> loads delay time pin]} {
    if {$loads ne ""} {
      set owner [regsub {/[^/]*$} $pin {}]
      if {[lindex $stages end] ne $owner} {
        lappend stages $owner
      }
      set fanout [expr {max($fanout, $loads)}]
      set cell   [expr {$cell + $delay}]
    } else {
      set wire   [expr {$wire + $delay}]
      set endpin $pin
    }
  } elseif {!$capture && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
    set capture 1
  } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack]} {
    if {$slack >= 0} {
      continue
    }
    if {[dict exists $failing $endpin] && [lindex [dict get $failing $endpin] 0] <= $slack} {
      continue
    }
    set skew -
    if {[llength $latencies] == 2} {
      set skew [format %.1f [expr {[lindex $latencies 1] - [lindex $latencies 0]}]]
    }
    dict set failing $endpin [list [format %.1f $slack] $group $start \
      [kind_of $start] [unit_of $start] [kind_of $endpin] [unit_of $endpin] \
      [expr {[llength $stages] - 1}] $fanout [format %.1f $wire] [format %.1f $cell] \
      [format %.1f $arrival] $skew]
  }
}
close $handle

set handle [open $out_dir/${tag}_failing.tsv w]
puts $handle "# Worst setup path of each failing endpoint, $stage with [file tail $spef] and [file tail $sdc_file] at SS; times in ps"
puts $handle [join {endpoint slack_ps group startpoint start_kind start_unit end_kind end_unit
  depth max_fanout wire_ps cell_ps arrival_ps skew_ps} \t]
foreach {endpin row} [lsort -stride 2 -index {1 0} -real $failing] {
  puts $handle [join [concat [list $endpin] $row] \t]
}
close $handle
puts "[dict size $failing] failing endpoints written to $out_dir/${tag}_failing.tsv"

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

# An endpoint can end paths of two groups (a max_delay bound and its clock),
# so each keeps its worst.
set worst [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpin [get_full_name [$end pin]]
  set slack  [expr {1e12 * [$end slack]}]
  if {![dict exists $worst $endpin] || [lindex [dict get $worst $endpin] 0] > $slack} {
    dict set worst $endpin [list $slack [$end path_group_name] [get_full_name [get_property $end startpoint]]]
  }
}

set handle [open $out_dir/${tag}_endpoints.tsv w]
puts $handle "# Setup slack of every constrained endpoint, $stage with [file tail $spef] and [file tail $sdc_file] at SS; times in ps"
puts $handle [join {endpoint slack_ps group startpoint start_kind start_unit end_kind end_unit} \t]
foreach {endpin row} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $row slack group start
  puts $handle [join [list $endpin [format %.1f $slack] $group $start \
    [kind_of $start] [unit_of $start] [kind_of $endpin] [unit_of $endpin]] \t]
}
close $handle
puts "[dict size $worst] endpoints written to $out_dir/${tag}_endpoints.tsv"
