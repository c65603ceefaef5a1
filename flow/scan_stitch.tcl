# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set apb_chain   15

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set domain [dict create]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set flops(clk)  {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan stitch: $name is on no functional clock"
  }
  lassign [$inst getLocation] x y
  lappend flops([dict get $domain $name]) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Synchroniser first stages
# ----------------------------------------------------------------------------

# A flop whose data comes straight from a register of the other clock is the
# first stage of a synchroniser, and a chain must not end on it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc first_stage {inst clock} {
  set source [data_source $inst]
  if {$source eq "NULL"} {
    return 0
  }
  set source_name [$source getName]
  return [expr {[dict exists $::domain $source_name] && [dict get $::domain $source_name] ne $clock}]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes a vertical stripe of equal count and runs north on the
# stripe's western half and back south on its eastern half, so that both of
# its ends lie near the scan pins on the south edge. With horizontal stripes
# a chain runs west on the stripe's southern half and back east on its
# northern half, for scan pins on the east edge.
set stripes [flow_setting scan_stripes vertical]
if {$stripes ni {vertical horizontal}} {
  error "scan stitch: no stripe direction $stripes"
}
set across [expr {$stripes eq "vertical" ? 1 : 2}]
set along  [expr {$stripes eq "vertical" ? 2 : 1}]

proc order_stripe {members} {
  set members   [lsort -integer -index $::across $members]
  set half      [expr {[llength $members] / 2}]
  if {$::stripes eq "vertical"} {
    set outward [lsort -integer -index $::along [lrange $members 0 [expr {$half - 1}]]]
    set back    [lsort -integer -decreasing -index $::along [lrange $members $half end]]
  } else {
    set outward [lsort -integer -decreasing -index $::along [lrange $members 0 [expr {$half - 1}]]]
    set back    [lsort -integer -index $::along [lrange $members $half end]]
  }
  return [concat $outward $back]
}

proc end_off_synchroniser {chain clock} {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![first_stage [lindex $chain $position 0] $clock]} {
      break
    }
  }
  if {$position < 0} {
    error "scan stitch: every flop of a $clock chain is a synchroniser first stage"
  }
  set member [lindex $chain $position]
  set chain  [lreplace $chain $position $position]
  return [linsert $chain end $member]
}

set core_flops [lsort -integer -index $across $flops(clk)]
set count      [llength $core_flops]
set start      0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$count / $core_chains + ($chain < $count % $core_chains ? 1 : 0)}]
  set order($chain) [end_off_synchroniser \
    [order_stripe [lrange $core_flops $start [expr {$start + $length - 1}]]] clk]
  incr start $length
}
set order($apb_chain) [end_off_synchroniser [order_stripe $flops(pclk)] pclk]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low through a port buffer. The buffer stays
# and takes the chain's last flop in place of the tie.
proc connect_scan_out {name source_net} {
  set out_net [port_net $name]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $source_net
      return
    }
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net
}

set enable_net [port_net scan_en]
set chain_file [open $pnr_dir/chains_4_place.txt w]
puts $chain_file "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set clock    [expr {$chain == $apb_chain ? "pclk" : "clk"}]
  set previous [port_net "scan_in\[$chain\]"]
  puts $chain_file "chain $chain $clock [llength $order($chain)] scan_in\[$chain\] scan_out\[$chain\]"
  foreach member $order($chain) {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    puts $chain_file "  [$inst getName]"
  }
  connect_scan_out "scan_out\[$chain\]" $previous
}
close $chain_file
file copy -force $pnr_dir/chains_4_place.txt $pnr_dir/chains.txt

foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  lappend lengths [llength $order($chain)]
}
puts "Scan stitch: chain lengths $lengths"
