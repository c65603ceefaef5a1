# ============================================================================
# check_derate.tcl    Macro output arrivals with and without the derates
# ============================================================================

# The arrival at every output of every macro instance, under the constraints
# and again after unset_timing_derate, with the arc delay from the clock pin.
# check_derate.py reads the table and works out the derate in effect.
set output $::env(DERATE_OUTPUT)
set masters $::env(DERATE_MACROS)

if {[catch {
  foreach library $::env(DERATE_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(DERATE_NETLIST)
  link_design psu
  read_sdc $::env(DERATE_SDC)
} message]} {
  puts "check_derate: $message"
  exit 1
}

# The launch time is taken from the run without derates, so a propagated
# clock, whose own cells are derated, would be read as part of the arc
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    puts "check_derate: clock [get_name $clock] is propagated, and the check needs ideal clocks"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc write_arrivals {handle phase} {
  foreach master $::masters {
    foreach inst [get_cells -hierarchical * -filter "ref_name == $master"] {
      set name [get_full_name $inst]
      set clock_pins {}
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend clock_pins $pin
        }
      }
      if {[llength $clock_pins] != 1} {
        puts $handle [join [list $phase $name $master - clock_pins [llength $clock_pins]] \t]
        continue
      }
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set edges [get_timing_edges -from [lindex $clock_pins 0] -to $pin]
        set delays [llength $edges]
        if {$delays == 1} {
          set delays [lmap property {delay_min_rise delay_max_rise delay_min_fall delay_max_fall} {
            get_property $edges $property
          }]
        }
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        puts $handle [join [list $phase $name $master [get_property $pin lib_pin_name] arrival \
                              [join [split [string trim $text] \n] " | "] $delays] \t]
      }
    }
  }
}

set handle [open $output w]
write_arrivals $handle derated
unset_timing_derate
write_arrivals $handle raw
puts $handle end
close $handle
