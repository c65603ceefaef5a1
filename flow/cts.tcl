# ============================================================================
# cts.tcl    Clock trees of clk and pclk, and repair behind them
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
read_stage 4_place

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $pnr_dir/reports

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The clock router keeps the trunks on M5 and above, whose resistance is
# less than half the platform's estimate for clock wires.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Their pins leave the net here and hang on the
# register tree once it stands.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "Memory clock pins taken off the tree: [llength $memory_pins]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer   BUFx16f_ASAP7_75t_L

clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer {*}$tree_limits
join_region_groups

# ----------------------------------------------------------------------------
# Tree arrivals
# ----------------------------------------------------------------------------

estimate_parasitics -placement

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Buffers of the tree below a port and ahead of any clock gate, each with
# the buffers above it, nearest first
proc tree_buffers {port} {
  set found   {}
  set pending [list [list [[$::block findBTerm $port] getNet] {}]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net above
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
        continue
      }
      lappend found [list $inst $above]
      lappend pending [list [[$inst findITerm Y] getNet] [linsert $above 0 $inst]]
    }
  }
  return $found
}

# Register clock pins on the output net of a buffer
proc leaf_registers {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match *DF* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc drives_registers {inst} {
  return [expr {[llength [leaf_registers $inst]] > 0}]
}

proc distance {iterm inst} {
  set box [$iterm getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

proc slow_arrival {pin} {
  lassign [clock_arrival [get_pins $pin] slow] early late
  return [expr {($early + $late) / 2}]
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_tree_sink $pin]} {
      set total [expr {$total + [slow_arrival [get_full_name $pin]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Clock gates on the register tree
# ----------------------------------------------------------------------------

# The tree builder balances the branches behind the clock gates coarsely, and
# their registers' mean arrivals spread over some 50 ps. A gate whose
# registers come more than gate_tolerance off the mean of all registers at
# the slow corner tries its clock pin one and two levels up the tree, if
# late, or on the nearest leaf nets beside it, if early, and keeps the net
# that brings them nearest the mean. An early gate that no net brings nearer
# gets a buffer of its own in front of its clock pin.
set gate_tolerance 8
set gate_passes    4

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc gate_registers {gate} {
  set pins    {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match *DF* [[$inst getMaster] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc group_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Nets one and two levels above a net of the tree
proc upper_nets {net} {
  set nets  {}
  set above [net_driver $net]
  while {[llength $nets] < 2 && $above ne "NULL" && [is_buffer $above]} {
    lappend nets [[$above findITerm A] getNet]
    set above [net_driver [lindex $nets end]]
  }
  return $nets
}

proc gate_candidates {gate late} {
  set home   [[$gate findITerm CLK] getNet]
  set driver [net_driver $home]
  if {$driver eq "NULL" || ![is_buffer $driver]} {
    return {}
  }
  if {$late} {
    return [upper_nets $home]
  }
  set leaves {}
  foreach iterm [$home getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst] && [drives_registers $inst]} {
      lappend leaves [list [distance [$gate findITerm CLK] $inst] [[$inst findITerm Y] getNet]]
    }
  }
  return [lmap leaf [lrange [lsort -integer -index 0 $leaves] 0 1] {lindex $leaf 1}]
}

# A gate hung on a net higher up loads that net and delays every other
# branch below it. Each net keeps a witness register below each of its
# other buffers, and a move must leave the latest witness within
# witness_budget of its arrival before the first move onto the net.
set witness_budget 5
set witness_base   [dict create]

proc net_witnesses {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    while {$below ne "NULL"} {
      set next "NULL"
      foreach sink [$below getITerms] {
        set cell [$sink getInst]
        if {[$sink isOutputSignal]} {
          continue
        }
        if {[string match *DF* [[$cell getMaster] getName]]} {
          lappend pins "[$cell getName]/[[$sink getMTerm] getName]"
          set next "NULL"
          break
        }
        if {[is_buffer $cell] && $next eq "NULL"} {
          set next [[$cell findITerm Y] getNet]
        }
      }
      set below $next
    }
  }
  return $pins
}

proc latest_witness {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [slow_arrival $pin])}]
  }
  return $latest
}

proc sink_count {net} {
  return [llength [lsearch -all -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}

# Tries a clock pin on each net in turn and leaves it on the one that brings
# its registers nearest the target within the witness budget; returns that
# net and the registers' arrival there
proc try_nets {pin registers nets arrival target} {
  set best [list [$pin getNet] $arrival]
  foreach net $nets {
    set witnesses [net_witnesses $net]
    if {![dict exists $::witness_base [$net getName]]} {
      dict set ::witness_base [$net getName] [latest_witness $witnesses]
    }
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    set trial  [group_arrival $registers]
    set loaded [expr {[latest_witness $witnesses] - [dict get $::witness_base [$net getName]]}]
    if {$loaded <= $::witness_budget && abs($trial - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $trial]
    }
  }
  if {[$pin getNet] ne [lindex $best 0]} {
    $pin disconnect
    $pin connect [lindex $best 0]
    estimate_parasitics -placement
  }
  return $best
}

# A move can take a gate off a net on which it was the only sink. Such a
# buffer is removed, and so is any buffer above it that is left empty in
# turn, so that the next measurement sees the tree without it.
proc remove_unloaded_buffers {port} {
  set removed 0
  while {1} {
    set empty {}
    foreach entry [tree_buffers $port] {
      set net [[[lindex $entry 0] findITerm Y] getNet]
      if {$net eq "NULL" || [sink_count $net] == 0} {
        lappend empty [lindex $entry 0]
      }
    }
    if {[llength $empty] == 0} {
      break
    }
    foreach inst $empty {
      set net [[$inst findITerm Y] getNet]
      puts "Tree buffer [$inst getName] left without a load: removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  if {$removed > 0} {
    estimate_parasitics -placement
  }
  return $removed
}

# Delay buffers
set delay_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set delay_index   0

proc delay_pin {pin index master} {
  set home   [$pin getNet]
  set net    [odb::dbNet_create $::block clock_delay_$index]
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] clock_delay_buffer_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $home
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation {*}[[$pin getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $home]
}

proc undelay_pin {pin parts} {
  lassign $parts buffer net home
  $pin disconnect
  $pin connect $home
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Tries each choice in turn: the command prefix 'change' makes it and
# returns what 'restore' needs to take it back, and 'measure' gives the
# arrival it leads to. Returns the choice that brings the arrival nearest the
# target, if it is nearer than the arrival given, and that arrival; a trial
# within the tolerance ends the search. Every trial is taken back.
proc nearest_choice {choices change restore measure arrival target {tolerance -1}} {
  set choice {}
  foreach candidate $choices {
    set undo [{*}$change $candidate]
    estimate_parasitics -placement
    set trial [{*}$measure]
    {*}$restore $undo
    if {abs($trial - $target) < abs($arrival - $target)} {
      set arrival $trial
      set choice  $candidate
    }
    if {abs($trial - $target) <= $tolerance} {
      break
    }
  }
  return [list $choice $arrival]
}

# Tries each delay buffer in front of a pin, smallest first, and keeps the
# best one, if it brings the registers nearer the target than the arrival
# given. A buffer that brings them within the tolerance ends the search:
# each of these switches every cycle, and a larger one only costs power.
proc try_delay {pin registers arrival target tolerance} {
  lassign [nearest_choice $::delay_buffers [list delay_pin $pin $::delay_index] [list undelay_pin $pin] \
             [list group_arrival $registers] $arrival $target $tolerance] choice arrival
  if {$choice ne {}} {
    delay_pin $pin $::delay_index $choice
    incr ::delay_index
    estimate_parasitics -placement
  }
  return [list $choice $arrival]
}

# A late gate that no net brings near the mean is sized up: an ICGx1 drives
# the large buffer at the head of its branch slowly.
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}

proc swap_gate {gate name} {
  set original [$gate getMaster]
  $gate swapMaster [$::db findMaster $name]
  return $original
}

proc try_gate_sizes {gate registers arrival target} {
  lassign [nearest_choice $::gate_sizes [list swap_gate $gate] [list $gate swapMaster] \
             [list group_arrival $registers] $arrival $target] choice arrival
  if {$choice ne {}} {
    swap_gate $gate $choice
  }
  estimate_parasitics -placement
  return [list $choice $arrival]
}

foreach clock {clk pclk} {
  set tree_nets [list [[$block findBTerm $clock] getNet]]
  foreach entry [tree_buffers $clock] {
    lappend tree_nets [[[lindex $entry 0] findITerm Y] getNet]
  }
  set gates {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates [$iterm getInst]
      }
    }
  }
  for {set pass 1} {$pass <= $gate_passes} {incr pass} {
    set target [mean_register_arrival $clock]
    set moved  0
    foreach gate $gates {
      set pins [gate_registers $gate]
      if {[llength $pins] == 0} {
        continue
      }
      set arrival [group_arrival $pins]
      if {abs($arrival - $target) <= $gate_tolerance} {
        continue
      }
      set pin [$gate findITerm CLK]
      if {[string match clock_delay_* [[$pin getNet] getName]]} {
        continue
      }
      set best [try_nets $pin $pins [gate_candidates $gate [expr {$arrival > $target}]] $arrival $target]
      if {[lindex $best 1] > $target + $gate_tolerance && [string match ICGx1_* [[$gate getMaster] getName]]} {
        lassign [try_gate_sizes $gate $pins [lindex $best 1] $target] choice trial
        if {$choice ne {}} {
          set best [list [$pin getNet] $trial]
          puts "Clock gate [$gate getName]: sized to $choice"
        }
      }
      if {[lindex $best 1] < $target - $gate_tolerance} {
        lassign [try_delay $pin $pins [lindex $best 1] $target $gate_tolerance] choice trial
        if {$choice ne {}} {
          set best [list [$pin getNet] $trial]
          puts "Clock gate [$gate getName]: clock pin behind a $choice"
        }
      }
      if {[lindex $best 1] != $arrival} {
        incr moved
        puts [format "Clock gate %s: registers %.1f ps from the mean, now %.1f" [$gate getName] \
          [expr {$arrival - $target}] [expr {[lindex $best 1] - $target}]]
      }
    }
    puts "Clock gates of $clock moved in pass $pass: $moved"
    remove_unloaded_buffers $clock
    if {$moved == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Plain leaves on the register tree
# ----------------------------------------------------------------------------

# Leaf buffers of registers without a gate get the same balance: a leaf
# whose registers come more than leaf_tolerance off the mean tries its input
# one and two levels up, if late, within the witness budget, or behind a
# buffer of its own, if early.
set leaf_tolerance 15

foreach clock {clk pclk} {
  set target [mean_register_arrival $clock]
  set moved  0
  foreach entry [tree_buffers $clock] {
    set leaf [lindex $entry 0]
    set pins [leaf_registers $leaf]
    if {[llength $pins] == 0} {
      continue
    }
    set arrival [group_arrival $pins]
    if {abs($arrival - $target) <= $leaf_tolerance} {
      continue
    }
    set pin  [$leaf findITerm A]
    set home [$pin getNet]
    if {[string match clock_delay_* [$home getName]]} {
      continue
    }
    set best [list $home $arrival]
    if {$arrival > $target && [sink_count $home] > 1} {
      set best [try_nets $pin $pins [upper_nets $home] $arrival $target]
    } elseif {$arrival < $target} {
      lassign [try_delay $pin $pins $arrival $target $leaf_tolerance] choice trial
      set best [list [$pin getNet] $trial]
    }
    if {[lindex $best 1] != $arrival} {
      incr moved
      puts [format "Leaf %s: registers %.1f ps from the mean, now %.1f" [$leaf getName] \
        [expr {$arrival - $target}] [expr {[lindex $best 1] - $target}]]
    }
  }
  puts "Plain leaves of $clock moved: $moved"
}

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# Each memory gets two buffers of its own: a twin of a buffer of the tree
# beside that buffer, and a second one beside the memory's clock pin, so
# that the long wire between them loads no other branch. The twins of the
# nearest buffer that drives registers and of those above it are tried in
# turn, and the one whose arrival at the slow corner comes nearest the
# registers' mean is kept.
set pin_buffer BUFx6f_ASAP7_75t_L
set pin_buffer_gap 2.0

# The memories hold their inputs 50 ps after the clock, against some 25 ps
# of clock-to-output and wire from the flops that drive them at the fast
# corner. Their clock comes 80 ps ahead of the registers' mean at the slow
# corner, about 47 ps at the fast one, which covers that hold with the 8 ps
# uncertainty and the routed stages' margin. Every memory input has over
# 170 ps of setup slack at the slow corner to pay for it.
set memory_lead 80

proc hang_memory {memory model index x y} {
  set feed [odb::dbNet_create $::block memory_clock_feed_$index]
  set net  [odb::dbNet_create $::block memory_clock_$index]
  $feed setSigType CLOCK
  $net setSigType CLOCK
  set head [odb::dbInst_create $::block [$model getMaster] memory_clock_head_$index]
  set tail [odb::dbInst_create $::block [$::db findMaster $::pin_buffer] memory_clock_tail_$index]
  [$head findITerm A] connect [[$model findITerm A] getNet]
  [$head findITerm Y] connect $feed
  [$tail findITerm A] connect $feed
  [$tail findITerm Y] connect $net
  [$memory findITerm clk] connect $net
  $head setLocation {*}[$model getLocation]
  $tail setLocation $x $y
  foreach inst [list $head $tail] {
    $inst setPlacementStatus PLACED
  }
  return [list $head $tail $feed $net]
}

proc unhang_memory {parts} {
  lassign $parts head tail feed net
  odb::dbInst_destroy $head
  odb::dbInst_destroy $tail
  odb::dbNet_destroy $feed
  odb::dbNet_destroy $net
}

set index 0
foreach entry $memory_pins {
  lassign $entry memory port
  set pin    [$memory findITerm clk]
  set box    [$pin getBBox]
  set target [expr {[mean_register_arrival $port] - $memory_lead}]

  set nearest  {}
  set shortest 0
  foreach candidate [tree_buffers $port] {
    set leaf [lindex $candidate 0]
    if {![drives_registers $leaf]} {
      continue
    }
    set d [distance $pin $leaf]
    if {$nearest eq {} || $d < $shortest} {
      set nearest  $candidate
      set shortest $d
    }
  }
  if {$nearest eq {}} {
    error "cts: no leaf buffer of $port for [$memory getName]"
  }

  # Beside the pin, outside the keep-out, on the side that the pin faces
  set memory_box [$memory getBBox]
  set side [expr {[$box xCenter] < [$memory_box xCenter] ? -1 : 1}]
  set x [expr {($side < 0 ? [$memory_box xMin] : [$memory_box xMax]) + $side * round($pin_buffer_gap * $dbu)}]
  set y [$box yCenter]

  set best {}
  # No twin of the root or of the level below it: its input would load the
  # clock pin's net or the root's, which delays every register of the tree.
  foreach model [concat [list [lindex $nearest 0]] [lrange [lindex $nearest 1] 0 end-2]] {
    set parts [hang_memory $memory $model $index $x $y]
    estimate_parasitics -placement
    set arrival [slow_arrival [$memory getName]/clk]
    puts [format "Memory %s: after a twin of %s (%s) at %.1f ps, target %.1f ps" \
      [$memory getName] [$model getName] [[$model getMaster] getName] $arrival $target]
    if {$best eq {} || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $model $arrival]
    }
    unhang_memory $parts
    if {$arrival < $target} {
      break
    }
  }

  hang_memory $memory [lindex $best 0] $index $x $y
  puts [format "Memory %s hangs after a twin of %s, %.1f ps from its target" \
    [$memory getName] [[lindex $best 0] getName] [expr {[lindex $best 1] - $target}]]
  incr index
}

# ----------------------------------------------------------------------------
# Port registers near the mean
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, and each register on
# a port path must stand within 5% of the period of it at every corner. A
# port register more than port_tolerance off the mean at the slow corner
# tries the leaf nets of the nearest leaf buffers of its clock and keeps the
# one that brings it nearest the mean within the witness budget. Registers
# behind a clock gate stay on their gate.
set port_tolerance  25
set port_leaf_count 6

foreach clock {clk pclk} {
  set target [mean_register_arrival $clock]
  set ports  [port_registers]
  set leaves {}
  foreach entry [tree_buffers $clock] {
    set inst [lindex $entry 0]
    if {[drives_registers $inst]} {
      lappend leaves $inst
    }
  }
  set moved 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![dict exists $ports [get_full_name $cell]] || ![is_tree_sink $pin]} {
      continue
    }
    set name    [get_full_name $pin]
    set arrival [slow_arrival $name]
    if {abs($arrival - $target) <= $port_tolerance} {
      continue
    }
    set iterm [$block findITerm $name]
    set home  [$iterm getNet]
    if {[net_driver $home] ni $leaves} {
      puts [format "Port register %s: %.1f ps from the mean, behind a clock gate, left" \
        $name [expr {$arrival - $target}]]
      continue
    }
    set near {}
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      if {$net ne $home} {
        lappend near [list [distance $iterm $leaf] $net]
      }
    }
    set candidates [lmap entry [lrange [lsort -integer -index 0 $near] 0 [expr {$port_leaf_count - 1}]] {lindex $entry 1}]
    if {$arrival > $target} {
      # A whole neighbourhood of leaves may be late: the nets one and two
      # levels above the register's own leaf are tried too.
      lappend candidates {*}[upper_nets $home]
    }
    set best [try_nets $iterm [list $name] $candidates $arrival $target]
    if {[lindex $best 0] ne $home} {
      incr moved
    }
    puts [format "Port register %s: %.1f ps from the mean, now %.1f on %s" $name \
      [expr {$arrival - $target}] [expr {[lindex $best 1] - $target}] [[lindex $best 0] getName]]
  }
  puts "Port registers of $clock moved: $moved"
  remove_unloaded_buffers $clock
}

# ----------------------------------------------------------------------------
# Insertion delay against release 1.0
# ----------------------------------------------------------------------------

# The chip balances its tree to the block's mean insertion, so each clock
# keeps that of release 1.0 within 10 ps. The default targets are 1.0's
# means at the slow corner as this stage estimates them. An early clock gets
# a buffer in front of its root. A late one can only be reported. A grade
# whose chip takes its insertion anew sets an empty list, and its means are
# then only reported.
set insertion_targets   [flow_setting insertion_targets {clk 256.7 pclk 114.4}]
set insertion_tolerance 5
set root_delays         {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

if {[llength $insertion_targets] == 0} {
  foreach clock {clk pclk} {
    puts [format "Insertion of %s: %.1f ps at the slow corner, no target" $clock [mean_register_arrival $clock]]
  }
}

foreach {clock target} $insertion_targets {
  set mean [mean_register_arrival $clock]
  if {$mean > $target + $insertion_tolerance} {
    puts [format "Insertion of %s: %.1f ps, %.1f ps over release 1.0, left" $clock $mean [expr {$mean - $target}]]
    continue
  }
  if {$mean >= $target - $insertion_tolerance} {
    puts [format "Insertion of %s: %.1f ps, %.1f ps off release 1.0" $clock $mean [expr {$mean - $target}]]
    continue
  }
  set root [[lindex [lindex [tree_buffers $clock] 0] 0] findITerm A]
  lassign [nearest_choice $root_delays [list delay_pin $root root_$clock] [list undelay_pin $root] \
             [list mean_register_arrival $clock] $mean $target] choice best
  if {$choice ne {}} {
    delay_pin $root root_$clock $choice
    estimate_parasitics -placement
  }
  puts [format "Insertion of %s: %.1f ps, now %.1f behind a %s in front of the root" \
    $clock $mean $best [expr {$choice eq {} ? "nothing" : $choice}]]
}

# ----------------------------------------------------------------------------
# Tree cells without a load
# ----------------------------------------------------------------------------

proc unloaded_tree_cells {port} {
  set found   {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [string match *DF* $name] || [string match fakeram* $name]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        set below [$output getNet]
        if {$below eq "NULL" || [sink_count $below] == 0} {
          lappend found [$inst getName]
        } else {
          lappend pending $below
        }
      }
    }
  }
  return $found
}

foreach clock {clk pclk} {
  set unloaded [unloaded_tree_cells $clock]
  if {[llength $unloaded] > 0} {
    error "cts: tree cells of $clock without a load: $unloaded"
  }
}

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

source $flow_dir/scan_reorder.tcl

global_connect
join_region_groups
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------

read_sdc_behind_tree
write_clock_arrivals $reports/5_cts_tree_arrivals.tsv

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set hold_margin $hold_margins(cts)

# Setup repair in steps, the widest moves last (repair_setup, flow setup).
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_limits
join_region_groups
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1                                > $reports/5_cts_clock.rpt
report_clock_latency -digits 1                             >> $reports/5_cts_clock.rpt
report_corner_slack $reports/5_cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/5_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_design_area                                         > $reports/5_cts_area.rpt
write_clock_arrivals $reports/5_cts_arrivals.tsv

write_stage 5_cts
