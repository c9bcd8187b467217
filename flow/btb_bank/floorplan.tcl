# ============================================================================
# floorplan.tcl : bank outline, SRAM row, taps and scan flops
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/scan.tcl

read_lefs
read_libs $corners
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Synthesis buffers go, repair after placement rebuilds what is needed.
# Modules kept apart in synthesis leave logic that drives nothing.
remove_buffers
eliminate_dead_logic

# ============================================================================
# SRAM row
# ============================================================================

# Each SRAM stands R0 against the north edge of the core with a logic column
# of equal width on its pin side (west), so the last one ends on the east
# edge. Its origin sits on the M4 pitch, so its pins meet the tracks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]

# Verilog escapes the brackets in odb names
set srams {}
foreach macro [macro_instances] {
  dict set srams [string map {\\ {}} [$macro getName]] $macro
}
if {[dict size $srams] != [llength $sram_order]} {
  utl::error FLW 30 "expected [llength $sram_order] SRAMs, found [dict size $srams]"
}
set sram_width  [[[lindex [dict values $srams] 0] getMaster] getWidth]
set sram_height [[[lindex [dict values $srams] 0] getMaster] getHeight]
set die_dbu     [expr {round($die_width * $dbu)}]
set column      [expr {($die_dbu - [llength $sram_order] * $sram_width) / [llength $sram_order]}]
set m4_pitch    [expr {round(0.048 * $dbu)}]
set top         [expr {([[$block getCoreArea] yMax] - $sram_height) / $m4_pitch * $m4_pitch}]

set index 0
foreach name $sram_order {
  if {![dict exists $srams $name]} {
    utl::error FLW 31 "SRAM $name not found"
  }
  set sram [dict get $srams $name]
  set x [expr {($index + 1) * $column + $index * $sram_width}]
  if {$index == [llength $sram_order] - 1} {
    set x [expr {$die_dbu - $sram_width}]
  }
  set x [expr {$x / $site_width * $site_width}]
  $sram setOrient R0
  $sram setLocation $x $top
  $sram setPlacementStatus FIRM
  incr index
}
check_macros

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $sram_halo_x \
  -halo_width_y   $sram_halo_y

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops scan_en $tie_low_cell
connect_gate_test_enables scan_en
repair_tie_fanout -separation 1 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 1 [get_lib_pins */$tie_high_cell/H]

check_constraints $build_dir/reports/2_floorplan_setup.rpt $waived_endpoints
report_design_area
save_stage $build_dir/2_floorplan.odb
