# ============================================================================
# btb_top.sdc : top timing constraints, func and shift modes
# ============================================================================

# Mode from SIGNOFF_MODE, func by default
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "btb_top.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period  [dict get {func 1111 shift 10000} $mode]
set ring_period [dict get {func 5000 shift 10000} $mode]

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Propagated latency once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan controls are static in each mode: low in func, high in shift.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {test_mode scan_en}]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Port electrical
# ============================================================================

# The timing views of the top leave the driver out, as the bank's do,
# because a model would count it into every arc.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc top_delay {direction clock_args delay ports} {
  set_${direction}_delay {*}$clock_args -max $delay $ports
  set_${direction}_delay {*}$clock_args -min 0 $ports
}

proc func_or_shift {delay} {
  upvar mode mode
  expr {$mode eq "func" ? $delay : 4000}
}

# Chain 5 of the top and of every bank runs on ring_clk
set ring_chains {5 11 17 23 29 35 41 47 53}
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
  set domain [expr {$chain in $ring_chains ? "ring" : "core"}]
  lappend ${domain}_scan_in  "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}

# Fetch, toward the cache and predictor
top_delay input  $core [func_or_shift 390] [get_ports {fetch_taken[*]}]
top_delay output $core [func_or_shift 445] [get_ports {fetch_valid fetch_pc[*]}]

# Redirect, ready with its valid's budget
top_delay input  $core [func_or_shift 555] [get_ports {redirect_valid redirect_pc[*]}]
top_delay output $core [func_or_shift 555] [get_ports redirect_ready]

# Prediction record
top_delay output $core [func_or_shift 445] [get_ports {pred_valid pred_pc[*] pred_taken pred_block pred_slot[*] pred_type[*] pred_class[*] pred_target[*]}]
top_delay input  $core [func_or_shift 445] [get_ports pred_ready]

# Resolution
top_delay input  $core [func_or_shift 610] [get_ports {resolve_valid resolve_pc[*] resolve_target[*] resolve_type[*] resolve_taken}]
top_delay output $core [func_or_shift 610] [get_ports resolve_ready]

# Test. In func mode scan_en holds every chain, and a scan_out carries the
# last flop of its chain, which nothing outside samples in that mode. A
# bank chain's scan_out crosses up to the whole die to the east edge: from
# a routed bank at about 630 ps after the mean clock, it reaches the port
# near 800 ps (run 41), so its func budget leaves it 1000 ps.
top_delay input  $core [func_or_shift 444] [get_ports [concat test_mode scan_en $core_scan_in]]
top_delay output $core [func_or_shift 111] [get_ports $core_scan_out]

# Ring
top_delay input  $ring [expr {$mode eq "func" ? 2500 : 4000}] [get_ports [concat ring_in_data[*] ring_in_frame $ring_scan_in]]
top_delay output $ring [expr {$mode eq "func" ? 2500 : 4000}] [get_ports [concat ring_out_data[*] ring_out_frame $ring_scan_out]]

# Resets
top_delay input  $core [func_or_shift 0] [get_ports rst_n]
top_delay input  $ring [func_or_shift 0] [get_ports ring_rst_n]

# ============================================================================
# Asynchronous inputs and clock crossings
# ============================================================================

set crossing_limit [expr {0.9 * $clk_period}]

# rst_n and ring_rst_n assert asynchronously and enter only through the
# two-flop reset synchronizers, so they are bounded in length with no hold.

# Reset pins into their synchronizers, length bound
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $crossing_limit
# Reset pins into their synchronizers, no hold against an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous and meet only at synchronizers, so each
# crossing is bounded in length and has no hold check.

# clk into ring_clk synchronizers, length bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_limit
# clk into ring_clk synchronizers, no hold across the asynchronous edge
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring_clk into clk synchronizers, length bound
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_limit
# ring_clk into clk synchronizers, no hold across the asynchronous edge
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ============================================================================
# Bank scan inputs
# ============================================================================

# Each bank scan_in bit, ring chain 5's too, passes only buffers and
# inverters to the SI pin of its chain's first flop, whose SE follows
# scan_en and so is 0 in func mode: the flop loads D. OpenSTA times the SI
# setup arc without a when condition in spite of the case analysis, so that
# setup check is cut. make scan-inputs (scripts/check_scan_inputs.py)
# proves the structure on the bank netlist. Hold stays for the flow, which
# frees the scan controls to repair shift hold, and the timing views leave
# the cut out, because they free the controls to keep the scan arcs.
set bank_scan_in [get_pins -quiet {u_bank*/scan_in[*]}]
if {$mode eq "func" && !([info exists ::block_views] && $::block_views) && [llength $bank_scan_in]} {
  set_false_path -setup -through $bank_scan_in
}
