# ============================================================================
# hold_breakdown.tcl    Hold buffers by endpoint class and cause
# ============================================================================

# Reads a stage with its extracted parasitics at the fast corner alone and
# traces every hold buffer forward, through other hold buffers, to the pins
# that it pads. Each padded pin is classed by what it is, and each timing
# endpoint behind it gets the cause of its padding from its worst hold path
# with the hold buffers' own delay taken out:
#   margin   the path met hold, uncertainty included, without the buffers;
#            only the flow's hold margin asked for them
#   skew     it missed, but would have met with its capture clock no later
#            than its launch clock: the skew between leaves asked for them
#   short    it misses even without skew: the path is shorter than the
#            capture register's hold time and the uncertainty
# Written: reports/<stage>_hold_endpoints.tsv, a line each padded pin, and
# reports/<stage>_hold_breakdown.txt, the counts by class and cause.

set ::env(VIEW_CORNER) fast
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl

set stage   [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "7_eco"}]
set spef    [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$pnr_dir/$stage.spef"}]
set reports $pnr_dir/reports

read_stage $stage
read_spef -corner fast $spef
read_sdc_behind_tree

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers and the pins they pad
# ----------------------------------------------------------------------------

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Pins that a hold buffer's chain ends on, with the number of hold buffers
# of the chain that lead to each
set padded [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_count
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_hold_buffer $sink]} {
        lappend pending [[$sink findITerm Y] getNet]
      } else {
        dict incr padded "[$sink getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr padded [$bterm getName]
    }
  }
}

# A chain may fork: each buffer is counted once for each pin it leads to,
# so the buffers of the classes add up to more than the hold buffers.
proc pin_class {name} {
  if {[string first / $name] < 0} {
    return output_port
  }
  set inst   [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  set pin    [string range $name [expr {[string last / $name] + 1}] end]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return memory_input
  }
  if {[string match *DF* $master]} {
    return [expr {$pin eq "SI" ? "scan_input" : "functional_d"}]
  }
  return logic_input
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    if {$unit eq "u_search" && [regexp {^u_search\.(u_[a-z]+|g_lane\[\d+\])} $name -> inner]} {
      return u_search.$inner
    }
    return $unit
  }
  return top
}

# ----------------------------------------------------------------------------
# Worst hold path behind each padded pin
# ----------------------------------------------------------------------------

# Reads the report of the worst hold path: its start and end, slack, the
# delay of the hold buffers on it (the wire into each included), and the
# clock network delays of launch and capture. A port or a memory has no
# network delay on its side, so its skew reads against the clock's root.
proc hold_path {name} {
  if {[string first / $name] < 0} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  set way [expr {[pin_class $name] eq "logic_input" ? "-through" : "-to"}]
  with_output_to_variable text [list report_checks -path_delay min $way $object -format full -digits 3]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]
      || ![regexp -line {^Endpoint: (\S+)} $text -> endpin]
      || ![regexp -line {^\s*([-\d.]+)\s+slack} $text -> slack]} {
    return {}
  }
  set padding 0.0
  set network {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+[\^v]\s+(\S+)/\S+ \(} $line -> delay inst]
        && [string match hold* $inst]} {
      set padding [expr {$padding + $delay}]
    } elseif {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay} $line -> delay]} {
      lappend network $delay
    }
  }
  set skew 0.0
  if {[llength $network] == 2} {
    set skew [expr {[lindex $network 1] - [lindex $network 0]}]
  }
  return [list $start $endpin $slack $padding $skew]
}

set margin_limit 0.0
set rows  {}
set sums  [dict create]
foreach {name buffers} $padded {
  set class [pin_class $name]
  set path  [hold_path $name]
  if {[llength $path] == 0} {
    set cause unconstrained
    lassign {- - 0 0 0} start endpin slack padding skew
  } else {
    lassign $path start endpin slack padding skew
    set bare [expr {$slack - $padding}]
    if {$bare >= $margin_limit} {
      set cause margin
    } elseif {$bare + $skew >= $margin_limit} {
      set cause skew
    } else {
      set cause short
    }
  }
  set unit [unit_of $start]
  set key  [expr {$class eq "functional_d" ? "$class $unit" : $class}]
  dict incr sums "$key|$cause|pins"
  dict incr sums "$key|$cause|buffers" $buffers
  lappend rows [join [list $name $class $unit $start $buffers \
    [format %.1f $slack] [format %.1f $padding] [format %.1f $skew] $cause] \t]
}

set handle [open $reports/${stage}_hold_endpoints.tsv w]
puts $handle "# Generated by flow/hold_breakdown.tcl from $stage at the fast corner; times in ps"
puts $handle [join {pin class start_unit startpoint buffers slack padding skew cause} \t]
puts $handle [join $rows \n]
close $handle

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set keys {}
foreach entry [dict keys $sums] {
  lassign [split $entry |] key
  if {$key ni $keys} {
    lappend keys $key
  }
}
set handle [open $reports/${stage}_hold_breakdown.txt w]
puts $handle "# Generated by flow/hold_breakdown.tcl from $stage at the fast corner"
puts $handle "hold buffers: $hold_count, padded pins: [dict size $padded]"
puts $handle [format "%-34s %8s %8s %8s %8s %8s %8s %8s %8s" class pins buffers \
  margin_p margin_b skew_p skew_b short_p short_b]
foreach key [lsort $keys] {
  set values {}
  set pins 0
  set buffers 0
  foreach cause {margin skew short} {
    set p [expr {[dict exists $sums "$key|$cause|pins"] ? [dict get $sums "$key|$cause|pins"] : 0}]
    set b [expr {[dict exists $sums "$key|$cause|buffers"] ? [dict get $sums "$key|$cause|buffers"] : 0}]
    lappend values $p $b
    incr pins $p
    incr buffers $b
  }
  foreach cause {unconstrained} {
    if {[dict exists $sums "$key|$cause|pins"]} {
      incr pins [dict get $sums "$key|$cause|pins"]
      incr buffers [dict get $sums "$key|$cause|buffers"]
    }
  }
  puts $handle [format "%-34s %8d %8d %8d %8d %8d %8d %8d %8d" $key $pins $buffers {*}$values]
}
close $handle
puts [exec cat $reports/${stage}_hold_breakdown.txt]
