# ============================================================================
# floorplan.tcl : top outline, bank rows, taps and scan flops
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/scan.tcl

read_lefs $block_lefs
read_libs $corners $block_libs
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc

# ============================================================================
# Outline
# ============================================================================

set db   [ord::get_db]
set bank [$db findMaster btb_bank]
set bank_width  [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# Channels on the 0.432 um grid, so every bank starts on it and bank and
# top tracks line up. Height on the 0.27 um rows.
set channel    [expr {floor($channel / 0.432) * 0.432}]
set pitch      [expr {$bank_width + $channel}]
set die_width  [expr {4 * $bank_width + 3 * $channel}]
set die_height [expr {round($die_width / 2 / 0.27) * 0.27}]
set spine      [expr {$die_height - 2 * $core_margin - 2 * $bank_height}]
if {$spine < $spine_minimum} {
  utl::error FLW 50 [format "spine %.2f um, under %.0f um" $spine $spine_minimum]
}
utl::info FLW 51 [format "top %.3f x %.3f um, spine %.2f um" $die_width $die_height $spine]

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
# Bank rows
# ============================================================================

# North row R0 from the west, south row MX from the east, pins to the spine
set north [expr {$die_height - $core_margin - $bank_height}]
set south $core_margin
foreach {index column row orient} {
  0 0 north R0  1 1 north R0  2 2 north R0  3 3 north R0
  4 3 south MX  5 2 south MX  6 1 south MX  7 0 south MX
} {
  set x [expr {$column * $pitch}]
  place_macro -macro_name u_bank$index -location [list $x [set $row]] -orientation $orient -exact
}
check_macros

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $bank_halo \
  -halo_width_y   $bank_halo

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
