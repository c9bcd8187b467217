# ============================================================================
# hold.tcl : top hold repair after the engineering change
# ============================================================================

# The change stage moves launch and capture clocks on the routed top (split
# leaves, registers moved off branch nets, SLVT clock gates). Its own hold
# repair could not be timed there: the new clock nets carry placement
# estimates until they are routed, and a try on run 81's repaired database
# read +23.1 ps of hold at SS on u_issue.sequential_from[17]_reg/D before
# the re-route, where the extracted wires after it gave -5.2 ps. So this
# stage starts a session of its own on the changed, extracted database, with
# the SDC read afresh so that the port budgets refer to the register nearest
# the mean clock arrival of this layout, and repairs hold with the repair
# stage's margin. Where no hold slack is below zero at either corner, the
# database passes through unchanged.

source [file join [file dirname [file dirname [file normalize [info script]]]] lib backend.tcl]
source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_corners $build_dir/5_4_eco.odb 1 $build_dir/5_4_eco.spef
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_corners "hold input" $build_dir/reports/5_5_hold_input.rpt

set hold_margin 10
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold >= 0} {
  utl::info FLW 185 [format "hold: worst slack %.1f ps, nothing to repair" $worst_hold]
  check_supplies {VDD VSS}
  save_stage $build_dir/5_5_hold.odb
  file copy -force $build_dir/5_4_eco.spef $build_dir/5_5_hold.spef
  file copy -force $build_dir/reports/5_5_hold_input.rpt $build_dir/reports/5_5_hold.rpt
  return
}

# Repair, hold only: setup is left as the change stage left it, and no
# hold buffer may make a setup path fail
set snapshot [netlist_snapshot]
global_route -start_incremental
est::set_parasitics_src placement
# setup and hold margins, setup violations allowed, buffer share, passes,
# iterations, footprint, verbose (as repair_routed_timing)
rsz::repair_hold 0 [sta::time_ui_sta $hold_margin] 0 0.2 10000 -1 0 0
set expected [violating_endpoints]

# Legal places, unchanged cells held
set locked [lock_unchanged $snapshot]
detailed_placement
unlock $locked
check_placement -verbose
global_connect
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size [lindex $snapshot 0]]}]
set moved [llength [moved_cells $snapshot]]

# Access points again, then re-route of the changed nets only
pin_access
set rerouted [destroy_wires [changed_nets $snapshot]]
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build_dir/reports/5_5_hold_congestion.rpt
set attempts [detailed_route_changed $build_dir/reports/5_5_hold_drc.rpt]
set drc      [route_violations $build_dir/reports/5_5_hold_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/5_5_hold_antennas.rpt]
utl::info FLW 186 "hold: $added cells added, $moved moved, $rerouted nets re-routed, $drc routing and $antennas antenna violations after $attempts detailed routes"
if {$drc || $antennas} {
  # kept for a look at the violations, under a name no stage reads
  write_db $build_dir/5_5_hold_failed.odb
  utl::error FLW 187 "hold repair left $drc routing and $antennas antenna violations; database in 5_5_hold_failed.odb"
}
check_supplies {VDD VSS}
save_stage $build_dir/5_5_hold.odb

# Routed timing
set spef $build_dir/5_5_hold.spef
extract_routed $build_dir/5_5_hold.odb $spef
foreach corner $route_corners {
  read_spef -corner $corner $spef
}
report_corners "hold" $build_dir/reports/5_5_hold.rpt
set broken [lmap endpoint [violating_endpoints] {
  expr {$endpoint in $expected ? [continue] : $endpoint}
}]
utl::info FLW 188 "hold: [llength $expected] violating endpoints expected, [llength $broken] more after the re-route"
