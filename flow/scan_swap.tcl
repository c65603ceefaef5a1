# ============================================================================
# scan_swap.tcl    Plain flip-flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# The scan twin has two more pins, so each flop is rebuilt rather than swapped.

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN|DFFASRHQN|DFFHQ|DFFLQ)} $master]} {
    continue
  }
  if {[regexp $synchronizer_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "[$inst getName]_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  set name  [$inst getName]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}

puts "Scan swap: $swapped flip-flops now scan flip-flops"
puts "Scan swap: [llength $kept] synchroniser flip-flops kept: [lsort $kept]"

write_stage 2_scan_swap
