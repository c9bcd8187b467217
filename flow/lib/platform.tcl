# ============================================================================
# platform.tcl : ASAP7 libraries, views and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Threshold flavours, first one gives flops, ties and taps
set vt_list      {L R SL}
set primary_vt   [lindex $vt_list 0]

# Liberty by corner
proc platform_libs {corner} {
  global lib_dir vt_list
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vt_list {
    set vt_name ${vt}VT
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  return $files
}

set macro_masters {fakeram_256x128}

# Only a typical view exists, so every corner reads it
proc macro_libs {} {
  global lib_dir macro_masters
  return [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
}

proc platform_lefs {} {
  global lef_dir vt_list macro_masters
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

# Cell choices
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN only.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDFL* ICG*}
set synth_dont_use  [concat $dont_use_cells SDFH*]
set tie_high_cell   TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell    TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell     BUFx2_ASAP7_75t_$primary_vt
set tap_cell        TAPCELL_ASAP7_75t_$primary_vt
set clock_gate_cell ICGx1_ASAP7_75t_R
set site_name       asap7sc7p5t
