# ============================================================================
# handoff.tcl : netlists and mode constraints of a final database
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set write   $::env(HANDOFF_WRITE)
set out_dir [file normalize $::env(HANDOFF_DIR)]

set setup [dict get {btb_bank btb_bank btb_bank_eco btb_bank btb_top btb_top} $level]
source [file join [file dirname [file normalize [info script]]] $setup setup.tcl]
set build_dir $build_root/$level

# ============================================================================
# Netlists
# ============================================================================

# Fill and tap cells have no pins but the supplies, so both netlists leave
# them out, as 6_final.v does
if {$write eq "netlist"} {
  read_db $build_dir/6_final.odb
  set physical [concat $fill_cells $tap_cell]
  write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/${level}_power.v
  write_verilog -remove_cells $physical $out_dir/$level.v
  exit
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# Both flow corners on the final SPEF ahead of the SDC, as sign-off reads
# them, since the SDC picks its port-delay reference register on the
# extracted clock tree. The level's SDC is read as it stands, with its
# driving cell and without the flow's own scan and slew settings.
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
if {$level eq "btb_top"} {
  load_views $build_dir/6_final.odb
  read_corner_spef $build_dir/6_final.spef
  read_constraints $sdc
} else {
  load_stage $build_dir/6_final.odb $both_corners $sdc {} $build_dir/6_final.spef
}
write_sdc -no_timestamp $out_dir/${level}_$mode.sdc
