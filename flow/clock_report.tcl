# ============================================================================
# clock_report.tcl    Clock arrival at every register, per corner
# ============================================================================

# Registers on port paths are marked, since their arrival sets the port
# budgets. The resets, scan_en and scan_mode carry no budget from a clock.
set unbudgeted_inputs {rst_n presetn scan_en scan_mode}

proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $::unbudgeted_inputs} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  return $found
}

# Memories, clock gates and dividers are no sinks of the tree
proc is_tree_sink {pin} {
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return 0
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      return 0
    }
  }
  return 1
}

# Early and late clock arrival at a register's clock pin in one scene, from
# the first rising edge of the clock named (of any clock by default)
proc clock_arrival {pin scene {clock {\S+}}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp -indices "\\($clock \\^\\) r " $text head]
      || [scan [string range $text [expr {[lindex $head 1] + 1}] end] %f:%f early late] != 2} {
    error "clock report: no clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# One line a register and corner; the slew is the worst over the corners
proc write_clock_arrivals {file_name} {
  set ports   [port_registers]
  set corners [lmap scene [sta::scenes] {$scene name}]
  set handle  [open $file_name w]
  puts $handle [join {clock corner period early late slew port register} \t]
  foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      if {![is_tree_sink $pin]} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      set port [dict exists $ports $cell]
      set slew [format %.3f [get_property $pin slew_max]]
      foreach corner $corners {
        lassign [clock_arrival $pin $corner $name] early late
        puts $handle [join [list $name $corner $period $early $late $slew $port [get_full_name $pin]] \t]
      }
    }
  }
  close $handle
  puts "Clock arrivals written to $file_name"
}
