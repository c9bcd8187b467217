# ============================================================================
# repair.tcl : bank timing repair after detailed route
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/backend.tcl

# ============================================================================
# Extracted parasitics
# ============================================================================

set ::clock_tree_built 1
set spef $build_dir/5_3_route.spef
extract_routed $build_dir/5_3_route.odb $spef
load_stage $build_dir/5_3_route.odb $both_corners $sdc {} $spef
set_layers
set_parasitic_estimates
free_scan_controls {test_mode scan_en}
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# SLVT is at its limit after routing, so it is kept out of the repair's
# choices. Vt swaps and some rebuffering ignore the list (over 200 cells
# here), and final.tcl moves SLVT cells with slack back to LVT.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
report_corners $build_dir/reports/5_4_repair_input.rpt

# ============================================================================
# Repair rounds
# ============================================================================

# Setup keeps 10 ps for the changed nets, whose routed delay can exceed
# their estimate. Hold keeps 10 ps: the bank reads 4 to 6 ps worse in flat
# timing at the top, and the re-route can take the rest.
set repair_setup_margin 10
set repair_hold_margin  10

# A second round runs only for endpoints that the repair expected to meet
# and the re-route broke.
set max_rounds 2
set round 0
while {1} {
  incr round
  set snapshot [netlist_snapshot]

  # Repair
  # Slew keeps 5% below the limit, because a long net repaired on estimates
  # can end above it once routed (run 73: 325.3 ps at scan_out_buffer_0/A,
  # 95 um from the chain's last flop).
  global_route -start_incremental
  repair_design -slew_margin 5
  repair_routed_timing $repair_setup_margin $repair_hold_margin
  set expected [violating_endpoints]

  # Legal places, unchanged cells held
  set locked [lock_unchanged $snapshot]
  detailed_placement
  unlock $locked
  check_placement -verbose
  global_connect

  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists [lindex $snapshot 0] $name]} {
      incr added
    } elseif {[lindex [dict get [lindex $snapshot 0] $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set moved [llength [moved_cells $snapshot]]

  # Re-route
  # The access points stored at global route are stale where cells moved,
  # and the router then stops on DRT-1231 or keeps violations at them.
  pin_access
  set rerouted [destroy_wires [changed_nets $snapshot]]
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $build_dir/reports/5_4_repair_congestion.rpt
  set attempts [detailed_route_changed $build_dir/reports/5_4_repair_drc.rpt]
  set drc      [route_violations $build_dir/reports/5_4_repair_drc.rpt]
  set antennas [check_antennas -report_file $build_dir/reports/5_4_repair_antennas.rpt]
  utl::info FLW 72 "round $round: $added cells added, $resized resized, $moved moved, $rerouted nets re-routed, $drc routing and $antennas antenna violations after $attempts detailed routes"
  if {$drc || $antennas} {
    # kept for a look at the violations, under a name no stage reads
    write_db $build_dir/5_4_repair_failed.odb
    utl::error FLW 73 "round $round left $drc routing and $antennas antenna violations; database in 5_4_repair_failed.odb"
  }

  # Routed timing
  check_supplies {VDD VSS}
  save_stage $build_dir/5_4_repair.odb
  set spef $build_dir/5_4_repair.spef
  extract_routed $build_dir/5_4_repair.odb $spef
  foreach corner $both_corners {
    read_spef -corner $corner $spef
  }
  report_corners $build_dir/reports/5_4_repair_$round.rpt
  set broken [lmap endpoint [violating_endpoints] {
    expr {$endpoint in $expected ? [continue] : $endpoint}
  }]
  utl::info FLW 74 "round $round: [llength $expected] violating endpoints expected, [llength $broken] more after the re-route"
  if {[llength $broken] == 0 || $round == $max_rounds} {
    break
  }
}

file copy -force $build_dir/reports/5_4_repair_$round.rpt $build_dir/reports/5_4_repair.rpt
