# ============================================================================
# setup.tcl    Libraries, corners, parasitics and cell restrictions
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set pnr_dir      $::env(PNR_DIR)
set netlist      $::env(PNR_NETLIST)
set sdc_file     $::env(PNR_SDC)

file mkdir $pnr_dir/reports
set_thread_count 4

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}

define_corners slow fast

set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so a resized flop could never be swapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF*}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc set_flow_parasitics {} {
  source $::platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# ----------------------------------------------------------------------------
# Design access
# ----------------------------------------------------------------------------

set vt_flavors {L SL R}

# The reset synchronisers stay plain flops, so that scan_mode can bypass them.
set synchronizer_pattern {^u_(core|apb)_reset[./]}

proc read_netlist {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  read_verilog $::netlist
  link_design psu
  read_sdc $::sdc_file
  set_flow_parasitics
}

proc read_stage {name} {
  read_db $::pnr_dir/$name.odb
  read_sdc $::sdc_file
  set_flow_parasitics
}

proc write_stage {name} {
  write_db  $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}
