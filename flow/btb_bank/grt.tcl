# ============================================================================
# grt.tcl : bank global route, repair and antennas
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/backend.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_1_cts.odb $both_corners $sdc
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells
free_scan_controls {test_mode scan_en}

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $layer_adjustment

proc route_globally {report} {
  global critical_nets_percent
  global_route -resistance_aware -critical_nets_percentage $critical_nets_percent -verbose \
    -congestion_iterations 50 -congestion_report_file $report
}

# Legalised cells after each repair are routed again incrementally. Where
# that ends congested (run 72, after 126 repair buffers and 56 hold
# buffers), the whole design is routed again.
proc reroute_after_repair {report} {
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental -resistance_aware -congestion_report_file $report} message]} {
    if {![string match *GRT-0116* $message]} {
      error $message
    }
    utl::warn FLW 180 "incremental global route congested, routing the design again"
    route_globally $report
  }
}

pin_access
route_globally $build_dir/reports/5_2_congestion.rpt
estimate_parasitics -global_routing
report_corners $build_dir/reports/5_2_grt_first.rpt

# ============================================================================
# Repair with routed parasitics
# ============================================================================

repair_design -slew_margin 5
reroute_after_repair $build_dir/reports/5_2_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
reroute_after_repair $build_dir/reports/5_2_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -iterations 5
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing
save_stage $build_dir/5_2_grt.odb
report_corners $build_dir/reports/5_2_grt.rpt
