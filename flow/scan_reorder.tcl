# ============================================================================
# scan_reorder.tcl    Scan chains regrouped by clock leaf behind the tree
# ============================================================================

# Neighbours in a chain on different leaves of the tree need hold buffers for
# the skew between them. Each chain keeps its flops, its first and its last
# flop, and takes the others leaf by leaf. The placement's order stays in
# chains_4_place.txt, and chains.txt takes the new.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains {}
set handle [open $pnr_dir/chains_4_place.txt]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {[string match chain* $line]} {
    lappend chains [list $line {}]
  } else {
    set last [lindex $chains end]
    lset chains end 1 [linsert [lindex $last 1] end [$block findInst [string trim $line]]]
  }
}
close $handle

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

# Leaves go latest first, and so do the flops of a leaf, so that the capture
# clock of a hop comes no later than its launch clock at the fast corner,
# where hold is tight.
proc fast_arrival {pin} {
  lassign [clock_arrival [get_pins $pin] fast] early late
  return [expr {($early + $late) / 2}]
}

proc leaf_order {flops} {
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  dict for {leaf insts} $groups {
    set timed [lmap inst $insts {list $inst [fast_arrival [$inst getName]/CLK]}]
    set timed [lsort -real -decreasing -index 1 $timed]
    set total 0.0
    foreach entry $timed {
      set total [expr {$total + [lindex $entry 1]}]
    }
    lappend leaves [list [lmap entry $timed {lindex $entry 0}] [expr {$total / [llength $timed]}]]
  }
  set leaves [lsort -real -decreasing -index 1 $leaves]
  return [concat [lindex $flops 0] {*}[lmap leaf $leaves {lindex $leaf 0}] [lindex $flops end]]
}

proc count_leaf_changes {flops} {
  set changes 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Buffers and inverter pairs that repair put between a flop and the next
# scan input are left without loads once that input moves, and go.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set before  0
set after   0
set removed 0
set output [open $pnr_dir/chains.txt w]
puts $output "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
foreach chain $chains {
  lassign $chain header flops
  set order [leaf_order $flops]
  incr before [count_leaf_changes $flops]
  incr after  [count_leaf_changes $order]
  set previous [[[lindex $order 0] findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set scan_in [$inst findITerm SI]
    set old     [$scan_in getNet]
    if {$old ne $previous} {
      $scan_in disconnect
      $scan_in connect $previous
      if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        remove_unloaded $old
        incr removed
      }
    }
    set previous [[$inst findITerm QN] getNet]
  }
  puts $output $header
  foreach inst $order {
    puts $output "  [$inst getName]"
  }
}
close $output

puts "Scan reorder: leaf changes along the chains $before before, $after after; $removed scan nets left unloaded"
