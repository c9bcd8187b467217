# ============================================================================
# btb_bank.sdc : bank timing constraints, func and shift modes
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
  error "btb_bank.sdc: unknown mode $mode"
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

# Tree latency once the clock tree is built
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

# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Port electrical
# ============================================================================

# The timing views of the bank leave the driver out. The top has its own
# drivers, and a model would count this one into every arc.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# The top's record queue and select put about 26 fF on each prediction pin,
# so the bank sizes those drivers against it.
set_load 25 [get_ports prd_*]

# ============================================================================
# Port budgets
# ============================================================================

# Func budgets are fractions of the clk period (T = 1111 ps). Each is the
# worst arrival or required time that flat timing measured over the eight
# placed banks of run 65, with 10 ps of margin added for the bank, and
# rounded to 0.01 T (spec 11.5), for each port name, because the top
# drives lkp_sel, lkp_set0 and lkp_set1 from different logic. The loop (prd_* out, lkp_* back) and the
# taken bits do not close inside these budgets yet: their sum is over the
# period, by the flat timing miss of the same run. In shift every port gets
# 0.40 T.

# The earliest lkp_sel and lkp_set* come from a top register through the
# next-lookup mux, at least 44 ps after the mean clock at FF in either
# mode. That is their minimum input delay, which the SRAM's address hold
# needs.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc bank_delay {direction clock_args period fraction ports {min_delay 0}} {
  set_${direction}_delay {*}$clock_args -max [expr {$fraction * $period}] $ports
  set_${direction}_delay {*}$clock_args -min $min_delay $ports
}

proc func_or_shift {fraction} {
  upvar mode mode
  expr {$mode eq "func" ? $fraction : 0.40}
}

# Lookup address in L0, into the SRAM address
bank_delay input  $core $clk_period [func_or_shift 0.70] [get_ports {lkp_sel[*]}] 44
bank_delay input  $core $clk_period [func_or_shift 0.76] [get_ports {lkp_set0[*]}] 44
bank_delay input  $core $clk_period [func_or_shift 0.74] [get_ports {lkp_set1[*]}] 44

# Lookup PC and tags in L1, into the tag compare and the base register
bank_delay input  $core $clk_period [func_or_shift 0.56] [get_ports {lkp_pc[*]}]
bank_delay input  $core $clk_period [func_or_shift 0.60] [get_ports {lkp_tag0[*]}]
bank_delay input  $core $clk_period [func_or_shift 0.59] [get_ports {lkp_tag1[*]}]
bank_delay input  $core $clk_period [func_or_shift 0.41] [get_ports lkp_wake]

# Taken bits, across the spine
bank_delay input  $core $clk_period [func_or_shift 0.73] [get_ports {fetch_taken[*]}]

# Prediction, into the top's select and the next address
bank_delay output $core $clk_period [func_or_shift 0.83] [get_ports {prd_*}]

# Update, from and to the queue at the south edge
bank_delay input  $core $clk_period [func_or_shift 0.43] [get_ports {upd_valid upd_set[*] upd_tag[*] upd_slot[*] upd_type[*] upd_class[*] upd_field[*] upd_taken}]
bank_delay output $core $clk_period [func_or_shift 0.79] [get_ports {upd_ready upd_urgent}]

# Reset, strap and test
bank_delay input  $core $clk_period [func_or_shift 0.40] [get_ports rst]
bank_delay input  $core $clk_period [func_or_shift 0.00] [get_ports {bank_id[*]}]
bank_delay input  $core $clk_period 0.40 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
bank_delay output $core $clk_period 0.40 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# Ring hop and ring chain
bank_delay input  $ring $ring_period 0.40 [get_ports {ring_in_data[*] ring_in_frame ring_rst scan_in[5]}]
bank_delay output $ring $ring_period 0.40 [get_ports {ring_out_data[*] ring_out_frame scan_out[5]}]

# ============================================================================
# Clock crossings
# ============================================================================

set crossing_limit [expr {0.9 * $clk_period}]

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

# ring_rst also enters a synchronizer on clk, which clears the core side of
# the ring handshakes. Its input delay of 0.40 ring_clk periods is counted
# in that path too, so its bound adds the input delay to the crossing's.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst] -to [get_clocks clk] [expr {0.40 * $ring_period + $crossing_limit}]
