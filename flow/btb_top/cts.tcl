# ============================================================================
# cts.tcl : top scan chains, clock tree and timing repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/scan.tcl

load_corners $build_dir/4_place.odb 0
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells

# ============================================================================
# Scan chains
# ============================================================================

set chains {}
set index 0
foreach {clock count} $scan_chains {
  set ordered [scan_order [scan_flops $clock] $scan_band $scan_group_limit]
  foreach flops [split_evenly $ordered $count] {
    # Scan ports lie on the east edge, so each chain ends at its east end
    set first [lindex [[lindex $flops 0] getLocation] 0]
    set last  [lindex [[lindex $flops end] getLocation] 0]
    if {$first > $last} {
      set flops [lreverse $flops]
    }
    dict set chains $index [keep_off_chain_end $flops $sync_first_stages]
    incr index
  }
}
dict for {index flops} $chains {
  stitch_scan_chain $index $flops $buffer_cell
  utl::info FLW 63 "chain $index: [llength $flops] flops"
}
remove_idle_ties
write_scan_chains $chains $build_dir/reports/scan_chains.txt

global_connect
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

# With the banks on its macro tree, the tree builder left their clock pins
# 284 to 760 ps behind the root and the top's registers 356 to 868 ps, so
# the banks' pins leave the net and are hung on the finished tree. The kit's
# clock inverters that the tree builder picks as dummy loads have no LEF, so
# it adds none.
#
# The tree builder balances the gated branches itself. Up to run 41 it was
# kept from that, since it lifted every register to the slowest gated
# branch; that branch lay below the repair buffers that placement had put on
# the gates' outputs. With those off (a trial on run 38's placement), its
# own balancing put the top's registers between 481 and 571 ps with 30 delay
# buffers, where run 41's hand-levelled tree spread them from 223 to 574 ps.
foreach net [gated_clock_nets] {
  $net setDoNotTouch 0
}

utl::info FLW 61 "bank views $bank_views"
set bank_clocks [detach_bank_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_enable -dont_use_dummy_load

# Long tree wires are buffered apart with a longer limit than the tree
# builder's. Its own repair puts buffers along the straight line over the
# banks, and legalizing them moved some 60 um.
repair_clock_nets -max_wire_length $clock_wire

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc
free_scan_controls
flow_limits
estimate_parasitics -placement

# The bank clock pins hung on the tree's root net came out 270 to 430 ps
# from the port, with their registers up to 250 ps behind the top's. They
# get a balanced tree of their own from the port.
build_bank_clock_tree $bank_clocks

detailed_placement
estimate_parasitics -placement
report_corners "tree" $build_dir/reports/5_cts_tree.rpt

# ============================================================================
# Repair
# ============================================================================

# Buffer removal took out repeaters on the loop and left it 180 ps worse
# than before repair (trial on run 35), so repair keeps every buffer.
repair_design
if {$setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
save_stage $build_dir/5_cts.odb
report_corners "cts" $build_dir/reports/5_cts.rpt
