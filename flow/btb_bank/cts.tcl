# ============================================================================
# cts.tcl : bank scan chains, clock tree and timing repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/backend.tcl

load_stage $build_dir/4_place.odb $both_corners $sdc
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells

free_scan_controls {test_mode scan_en}

# ============================================================================
# Scan chains
# ============================================================================

set chains {}
set index 0
foreach {clock count} $scan_chains {
  set ordered [scan_order [scan_flops $clock] $scan_band $scan_group_limit]
  foreach flops [split_evenly $ordered $count] {
    dict set chains $index [keep_off_chain_end $flops $sync_first_stages]
    incr index
  }
}
dict for {index flops} $chains {
  stitch_scan_chain $index $flops $buffer_cell
  utl::info FLW 60 "chain $index: [llength $flops] flops"
}
remove_idle_ties
write_scan_chains $chains $build_dir/reports/scan_chains.txt

global_connect
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

set macro_clocks [detach_macro_clocks $macro_clock_pins]

# Trees on the clock ports, the root gate and the wide gates only. A tree
# under each small gate added two buffer levels to its six registers.
set wide_nets  [gate_tree_nets $gate_tree_fanout]
set tree_nets  [concat {clk ring_clk} [lmap net $wide_nets { $net getName }]]
set wide_gates [lmap net $wide_nets { [$net getFirstOutput] getInst }]

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -clk_nets [join $tree_nets] \
  -sink_clustering_enable \
  -macro_clustering_size $gate_cluster_size \
  -dont_use_dummy_load \
  -repair_clock_nets

# The root gate is an x1 cell, so it drives one buffer at its side, which
# drives the tree. The wide gates below it hang on that buffer, so that
# their own trees end level with the other registers.
set block     [ord::get_db_block]
set root_gate [$block findInst $clock_root_gate]
lassign [$root_gate getLocation] x y
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets -of_objects [get_pins $clock_root_gate/GCLK]] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + [[$root_gate getMaster] getHeight]}]]] \
  -buffer_name clock_gate_buffer
foreach iterm [[[$root_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set trunk [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach gate $wide_gates {
  if {$gate eq $root_gate} continue
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $trunk
}

# Registers on the register tree and behind the wide gates came out 15 to
# 35 ps ahead of those behind the small gates, which are most of them. Each
# such branch of the trunk takes one buffer more.
set count 0
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst in $wide_gates} continue
  foreach sink [tree_sinks [[$inst findITerm [buffer_pin $inst output]] getNet]] {
    if {![string match ICG* [[[$sink getInst] getMaster] getName]]} {
      delay_clock_pins [list $iterm] $clock_delay_buffer clock_delay_$count
      incr count
      break
    }
  }
}
foreach gate $wide_gates {
  if {$gate eq $root_gate} continue
  delay_clock_pins [list [$gate findITerm CLK]] $clock_delay_buffer clock_delay_$count
  incr count
}

# The pick's registers take the late taken bits. Each one's clock is set
# from the slack on both of its sides in flat timing, since their outputs
# reach the top's select with very different room (late_clock.tcl).
source $flow_dir/btb_bank/late_clock.tcl
delay_registers_by_depth $late_registers $late_clock_depth $clock_delay_buffer

attach_macro_clocks $macro_clocks
global_connect
detailed_placement

# ============================================================================
# Repair with the tree
# ============================================================================

# The port budgets count from the mean register latency, so the SDC is
# read again with the tree built.
set ::clock_tree_built 1
read_constraints $sdc
free_scan_controls {test_mode scan_en}

estimate_parasitics -placement
report_corners $build_dir/reports/5_1_cts_tree.rpt

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
save_stage $build_dir/5_1_cts.odb
report_corners $build_dir/reports/5_1_cts.rpt
