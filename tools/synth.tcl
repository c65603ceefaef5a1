# ============================================================================
# synth.tcl    Synthesis of the precoder selection unit
# ============================================================================

set out      $::env(SYNTH_DIR)
set lanes    $::env(LANES)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

file mkdir $out/reports

# ============================================================================
# Libraries
# ============================================================================

foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

flow_source $platform/setRC.tcl

# ============================================================================
# Cell choice
# ============================================================================

# Flops map to DFFHQN only, because the scan swap turns each into its SDFH
# twin and DFFHQx4 has none. Clock gating stays off, so the only clock gates
# are those that the RTL places.
set_dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DFFASRHQN*_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Registers
# ============================================================================

# Every register of the text keeps its own flop and polarity, so that the
# lanes' best-score copies stay apart and the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

# The reset bypass stays a gate of its own, so that case analysis on
# scan_mode cuts the reset pin from the logic in functional mode
set_keep_hierarchy -ports psu_reset_sync

read_rtl -top psu -parameter LANES=$lanes -ignore_assertions $::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Layout margin: 5% late derate over the sign-off one, for synthesis only
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $out/psu.v
write_register_record $out/psu.registers.tsv

report_results                 > $out/reports/results.txt
report_cell_usage              > $out/reports/cells.txt
report_estimate -path_count 4  > $out/reports/estimate.txt
report_checks -path_count 10   > $out/reports/paths.txt
report_checks -path_count 200 -format end > $out/reports/endpoints.txt

# Cell classes and threshold mix
set counts [dict create total 0 buffer 0 inverter 0 flop 0 gate 0 macro 0 SL 0 L 0 R 0]
set area  [dict create cells 0.0 macros 0.0]

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total

  if {[get_property $cell is_macro]} {
    dict incr counts macro
    dict set area macros [expr {[dict get $area macros] + [get_property $cell area]}]
    continue
  }
  dict set area cells [expr {[dict get $area cells] + [get_property $cell area]}]

  if {[get_property $cell is_buffer]} {
    dict incr counts buffer
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverter
  } elseif {[string match DFF* $master]} {
    dict incr counts flop
  } elseif {[string match ICG* $master]} {
    dict incr counts gate
  }
  if {[regexp {_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}

# Latest path of the layout estimate
set estimate [open $out/reports/estimate.txt]
set slacks    [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set estimated [tcl::mathfunc::min {*}[lmap {- value} $slacks {set value}]]

set logic [expr {[dict get $counts total] - [dict get $counts macro]}]
set rows [list \
  "lanes"                        $lanes \
  "cells"                        [dict get $counts total] \
  "cells without buffers"        [expr {[dict get $counts total] - [dict get $counts buffer]}] \
  "buffers"                      [dict get $counts buffer] \
  "inverters"                    [dict get $counts inverter] \
  "flops"                        [dict get $counts flop] \
  "clock gates"                  [dict get $counts gate] \
  "macros"                       [dict get $counts macro] \
  "SLVT cells percent"           [format %.1f [expr {100.0 * [dict get $counts SL] / $logic}]] \
  "LVT cells percent"            [format %.1f [expr {100.0 * [dict get $counts L] / $logic}]] \
  "RVT cells percent"            [format %.1f [expr {100.0 * [dict get $counts R] / $logic}]] \
  "cell area um2"                [format %.1f [dict get $area cells]] \
  "cell area after scan um2"     [format %.1f [expr {[dict get $area cells] + 0.073 * [dict get $counts flop]}]] \
  "macro area um2"               [format %.1f [dict get $area macros]] \
  "estimated slack ps"           [format %.1f $estimated] \
  "unbuffered worst slack ps"    [format %.1f [worst_slack -max]] \
  "unbuffered total slack ps"    [format %.1f [total_negative_slack -max]]]

set summary [open $out/reports/summary.txt w]
foreach {name value} $rows {
  puts $summary [format "%-28s %s" $name $value]
}
close $summary
