# ============================================================================
# spare_eco.tcl    Release 1.2 connections on the spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Release 1.2 starts from release 1.1's final stage, a later change from the
# layout of the release that it mends
set start_stage 7_eco
if {[info exists ::env(ECO_START)]} {
  set start_stage $::env(ECO_START)
}
read_stage $start_stage

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]
file mkdir $eco_dir/reports

proc eco_error {message} {
  puts "ERROR spare ECO: $message"
  exit 1
}

proc find_iterm {cell pin} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    eco_error "no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "no pin $pin on $cell"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Names hold backslashes, so the rows are split on blanks and never read as
# Tcl lists. Every net named by a cell pin is looked up before any change.
set handle [open $::env(ECO_MAP)]
set rows   {}
set links  {}
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    connect {
      lassign $words - cell pin kind name other_pin
      if {$kind eq "new" && [llength $words] == 5} {
        if {![string match eco_* $name]} {
          eco_error "new net $name must be named eco_*"
        }
        lappend rows [list $cell $pin new $name]
      } elseif {$kind eq "net" && [llength $words] == 6} {
        set net [[find_iterm $name $other_pin] getNet]
        if {$net eq "NULL"} {
          eco_error "$name/$other_pin is on no net"
        }
        lappend rows [list $cell $pin net [$net getName]]
      } else {
        eco_error "cannot read the row: $line"
      }
    }
    open {
      if {[llength $words] != 3} {
        eco_error "cannot read the row: $line"
      }
      lassign $words - cell pin
      find_iterm $cell $pin
      lappend rows [list $cell $pin open {}]
    }
    link {
      lappend links [lrange $words 1 end]
    }
    default {
      eco_error "cannot read the row: $line"
    }
  }
}
close $handle
puts "Spare ECO: [llength $rows] connections and [llength $links] chain links read"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A net is changed when it gains or loses a pin
set changed [dict create]
foreach row $rows {
  lassign $row cell pin kind name
  set iterm [find_iterm $cell $pin]
  set inst  [$iterm getInst]
  set kept  [$inst isDoNotTouch]
  $inst setDoNotTouch false
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  if {$kind eq "open"} {
    $inst setDoNotTouch $kept
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      eco_error "net $name has gone"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch false
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set changed $name 1
}

# ----------------------------------------------------------------------------
# Removed nets
# ----------------------------------------------------------------------------

# A net that a change leaves without a pin is taken out with its wiring
set removed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
    dict unset changed $name
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each changed net keeps exactly one driver and at least one load. The
# wiring of the changed nets is checked against the masks in the splice.
set faults 0
foreach name [dict keys $changed] {
  set net     [$block findNet $name]
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0} {
    puts "ERROR spare ECO: net $name has $drivers drivers and $loads loads"
    incr faults
  }
}
if {$faults > 0} {
  eco_error "$faults faults in the changed nets"
}

# ----------------------------------------------------------------------------
# Unrouted changed nets
# ----------------------------------------------------------------------------

foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set handle [open $eco_dir/8_changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
puts "Spare ECO: [dict size $changed] nets changed"
set handle [open $eco_dir/8_removed_nets.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
puts "Spare ECO: [llength $removed] nets removed"

write_def $eco_dir/8_connect.def
write_db  $eco_dir/8_connect.odb
