# ============================================================================
# place.tcl : top pins, placement and timing repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $build_dir/3_pdn.odb $corners $sdc $block_libs
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells

# Scan controls go free here, so the scan enable tree is buffered
unset_case_analysis [get_ports {test_mode scan_en}]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# buffer_ports leaves out inputs under case analysis
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $port] -buffer_name input_$port
}

# ============================================================================
# Pins by interface
# ============================================================================

check_constraints $build_dir/reports/4_place_setup.rpt $waived_endpoints

# The scan controls hold still in both modes, and against the func clock
# they led the placed slack, so no path from them is repaired. Their
# endpoints are counted above, before the paths are cut.
set_false_path -from [get_ports {test_mode scan_en}]

# Clock gate outputs stay out of repair. Under ideal clocks repair took 56
# of them for data nets and buffered them (run 38), and the tree builder
# then hung their trees below those buffers, six levels under the rest
# (run 41: 574 ps against a mean of 461 ps). The tree stage frees them.
foreach net [gated_clock_nets] {
  $net setDoNotTouch 1
}

set place_density 0.60
global_placement -skip_io -density $place_density

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Spine ends, middle channels
set block [ord::get_db_block]
set bank1 [[$block findInst u_bank1] getBBox]
set bank2 [[$block findInst u_bank2] getBBox]
set bank5 [[$block findInst u_bank5] getBBox]
set bank6 [[$block findInst u_bank6] getBBox]
set spine_low  [ord::dbu_to_microns [[[$block findInst u_bank7] getBBox] yMax]]
set spine_high [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]
set north_low  [ord::dbu_to_microns [$bank1 xMax]]
set north_high [ord::dbu_to_microns [$bank2 xMin]]
set south_low  [ord::dbu_to_microns [$bank6 xMax]]
set south_high [ord::dbu_to_microns [$bank5 xMin]]

# Side pins keep 2 um from the banks' corners: a scan_out pin at the
# corner of u_bank4 took an M5 short in routing (run 41). The clock pins
# take a half of the north channel each, since clk and ring_clk side by
# side left an M5 spacing error there.
set pin_margin 2.0
set side_low   [expr {$spine_low + $pin_margin}]
set side_high  [expr {$spine_high - $pin_margin}]
set north_mid  [expr {($north_low + $north_high) / 2}]
set_io_pin_constraint -region "left:$side_low-$side_high" \
  -pin_names [port_names {fetch_* redirect_* pred_*}]
set_io_pin_constraint -region "bottom:$south_low-$south_high" \
  -pin_names [port_names {resolve_*}]
set_io_pin_constraint -region "right:$side_low-$side_high" \
  -pin_names [port_names {ring_in_* ring_out_* scan_in* scan_out* test_mode scan_en}]
set_io_pin_constraint -region "top:$north_low-[expr {$north_mid - 0.5}]" \
  -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region "top:[expr {$north_mid + 0.5}]-$north_high" \
  -pin_names [port_names {ring_clk ring_rst_n}]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 1 -min_distance_in_tracks

# ============================================================================
# Taken-bit trunks
# ============================================================================

# fetch_taken arrives latest of all inputs and goes to all eight banks. Left
# to repair, each bit took one chain of buffers whose middle net branched to
# four banks over 565 um, with repeaters up to 149 um apart and the port
# buffer 87 um from its pin: 373 ps from port to the far bank pin against
# the plan's 280 ps (run 50). Each bit now gets a trunk along the spine at
# its port's height: a strong port buffer at the pin, then a repeater at
# each bank column, under the two banks' pins, driving those pins and the
# next repeater, and one halfway between columns, 74 um apart. The trunk
# nets stay out of repair, and the cells stay where they are put until
# global placement is done; legalization then moves them to the rows.
proc build_taken_trunks {} {
  global trunk_cell
  set block [ord::get_db_block]
  set columns {{u_bank3 u_bank4} {u_bank2 u_bank5} {u_bank1 u_bank6} {u_bank0 u_bank7}}
  set count 0
  for {set bit 0} {$bit < 32} {incr bit} {
    set port [$block findBTerm "fetch_taken\[$bit\]"]
    set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2000.0}]
    set port_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    set trunk [[[$block findInst u_bank0] findITerm "fetch_taken\[$bit\]"] getNet]
    set driver {}
    foreach it [$trunk getITerms] {
      if {[$it isOutputSignal]} { set driver [[$it getInst] getName] }
    }
    if {$driver ne [$port_buffer getName]} {
      utl::error FLW 120 "fetch_taken\[$bit\] banks driven by '$driver', not the port buffer"
    }
    $port_buffer swapMaster [[ord::get_db] findMaster $trunk_cell]
    $port_buffer setLocation [ord::microns_to_dbu 1.0] [ord::microns_to_dbu $port_y]
    $port_buffer setPlacementStatus FIRM
    set next {}
    set next_x {}
    set repeaters {}
    foreach column $columns {
      set pin_x [ord::dbu_to_microns [lindex [[[$block findInst [lindex $column 0]] findITerm "fetch_taken\[$bit\]"] getAvgXY] 1]]
      # halfway to the next column, a repeater of its own
      if {[llength $next]} {
        set repeater [get_full_name [insert_buffer -buffer_cell $trunk_cell \
          -net [get_nets [$trunk getName]] -load_pins [list $next] \
          -location [list [expr {($pin_x + $next_x) / 2}] $port_y] \
          -buffer_name "taken_trunk_${bit}_"]]
        set next [get_pins $repeater/A]
        lappend repeaters $repeater
      }
      set loads [lmap bank $column { get_pins "$bank/fetch_taken\[$bit\]" }]
      if {[llength $next]} { lappend loads $next }
      set repeater [get_full_name [insert_buffer -buffer_cell $trunk_cell \
        -net [get_nets [$trunk getName]] -load_pins $loads \
        -location [list $pin_x $port_y] \
        -buffer_name "taken_trunk_${bit}_"]]
      set next [get_pins $repeater/A]
      set next_x $pin_x
      lappend repeaters $repeater
    }
    incr count [llength $repeaters]
    set loads [lmap it [$trunk getITerms] {
      if {[$it isInputSignal]} { [$it getInst] getName } else continue
    }]
    if {$loads ne [list [lindex $repeaters end]]} {
      utl::error FLW 121 "fetch_taken\[$bit\] port buffer drives $loads"
    }
    lappend ::taken_trunk_cells [$port_buffer getName] {*}$repeaters
  }
  # Every trunk stage becomes an inverter. Each bank column sits behind an
  # even number of them (two to the first, two more to each next), so the
  # banks see the bits as they came in, through one stage a repeater
  # instead of two: 28 ps less to the far banks at global route (run 70).
  foreach name $::taken_trunk_cells {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $::trunk_inverter]
  }
  # Supplies first: global_connect skips dont_touch cells
  global_connect
  foreach name $::taken_trunk_cells {
    set inst [$block findInst $name]
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal]} { [$it getNet] setDoNotTouch 1 }
    }
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 122 "taken-bit trunks: $count repeaters"
}
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_inverter INVx13_ASAP7_75t_SL
set taken_trunk_cells {}
suppress_message RSZ 69
build_taken_trunks
unsuppress_message RSZ 69

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density
check_macros
foreach name $taken_trunk_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
save_stage $build_dir/4_place.odb
report_stage $build_dir/reports/4_place.rpt
