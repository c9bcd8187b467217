# ============================================================================
# repair.tcl : top timing repair after detailed route
# ============================================================================

# The shared repair procedures go first, so that the top's own
# free_scan_controls replaces theirs.
source [file join [file dirname [file dirname [file normalize [info script]]]] lib backend.tcl]
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ============================================================================
# Extracted parasitics
# ============================================================================

set spef $build_dir/5_2_route.spef
extract_routed $build_dir/5_2_route.odb $spef
load_corners $build_dir/5_2_route.odb 1 $spef
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_corners "route" $build_dir/reports/5_3_repair_input.rpt

# ============================================================================
# Repair rounds
# ============================================================================

# The changed nets are timed on estimates until they are routed again, so
# both margins leave room for their routed delay. Hold keeps 10 ps, since
# the routed top read 11 ps short at FF where the global route had met it.
set repair_setup_margin 10
set repair_hold_margin  10

# One round. Its re-route takes about as long as a first detailed route
# (80 minutes at four threads in run 51), so endpoints that it breaks are
# left to the sign-off's report.
set max_rounds 1
set round 0
while {1} {
  incr round
  set snapshot [netlist_snapshot]

  # Repair
  # Slew keeps 5% below the flow's limit, so that a re-routed net timed on
  # estimates does not end at sign-off's limit (run 63: 320.4 ps at 320).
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
  # and the router then stops on DRT-1231 or keeps violations at them
  # (run 64: 312 violations after one retry).
  pin_access
  set rerouted [destroy_wires [changed_nets $snapshot]]
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $build_dir/reports/5_3_repair_congestion.rpt
  set attempts [detailed_route_changed $build_dir/reports/5_3_repair_drc.rpt]
  set drc      [route_violations $build_dir/reports/5_3_repair_drc.rpt]
  set antennas [check_antennas -report_file $build_dir/reports/5_3_repair_antennas.rpt]
  utl::info FLW 72 "round $round: $added cells added, $resized resized, $moved moved, $rerouted nets re-routed, $drc routing and $antennas antenna violations after $attempts detailed routes"
  if {$drc || $antennas} {
    # kept for a look at the violations, under a name no stage reads
    write_db $build_dir/5_3_repair_failed.odb
    utl::error FLW 73 "round $round left $drc routing and $antennas antenna violations; database in 5_3_repair_failed.odb"
  }

  # Routed timing
  check_supplies {VDD VSS}
  save_stage $build_dir/5_3_repair.odb
  set spef $build_dir/5_3_repair.spef
  extract_routed $build_dir/5_3_repair.odb $spef
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
  report_corners "repair $round" $build_dir/reports/5_3_repair_$round.rpt
  set broken [lmap endpoint [violating_endpoints] {
    expr {$endpoint in $expected ? [continue] : $endpoint}
  }]
  utl::info FLW 74 "round $round: [llength $expected] violating endpoints expected, [llength $broken] more after the re-route"
  if {[llength $broken] == 0 || $round == $max_rounds} {
    break
  }
}

file copy -force $build_dir/reports/5_3_repair_$round.rpt $build_dir/reports/5_3_repair.rpt
