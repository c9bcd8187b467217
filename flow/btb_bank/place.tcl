# ============================================================================
# place.tcl : bank pins, placement, spares and timing repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/spares.tcl

load_stage $build_dir/3_pdn.odb $corners $sdc
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells

# Scan controls go free here, so the scan enable tree is buffered and timed
unset_case_analysis [get_ports {test_mode scan_en}]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# buffer_ports leaves out inputs under case analysis
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $port] \
    -buffer_name input_$port
}

# ============================================================================
# Pins on the spine edge
# ============================================================================

set place_density 0.55
global_placement -skip_io -density $place_density

# The taken bits come along the spine from the west, so their pins stand
# at the west end of the edge, past the scan pins: 60 um of trunk less to
# the far banks.
set taken_pins [lmap port [get_ports {fetch_taken[*]}] {get_full_name $port}]
set other_pins [lmap port [get_ports *] {
  expr {[get_full_name $port] in $taken_pins ? [continue] : [get_full_name $port]}
}]
set_io_pin_constraint -region bottom:* -pin_names $other_pins
set_io_pin_constraint -region bottom:12-42 -pin_names $taken_pins
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taken-bit first stage
# ============================================================================

# Each taken bit feeds about 50 pick inputs, and repair strung three buffers
# in series behind a BUFx2 port buffer there (59 ps in run 65). The port
# buffer becomes a strong buffer that can drive the whole cone.
foreach port [get_ports {fetch_taken[*]}] {
  set bterm [sta::sta_to_db_port $port]
  foreach iterm [[$bterm getNet] getITerms] {
    replace_cell [[$iterm getInst] getName] $taken_buffer
  }
}

# ============================================================================
# Taken-bit cone
# ============================================================================

# The taken bits arrive late in L2 and pass through the way pick into the
# prediction registers. Placed freely, the pick spread over the logic band
# and its worst path ran 130 um inside the bank (run 63). Its cells, found
# as the fan-out of fetch_taken, are placed in a fence just inside the
# fetch_taken pins. The fence goes after global placement, so that repair
# and legalisation put their buffers next to the cells they serve.
set block [ord::get_db_block]
set cone {}
set cone_area 0
foreach cell [get_fanout -from [get_ports {fetch_taken[*]}] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  lappend cone $inst
  set master [$inst getMaster]
  set cone_area [expr {$cone_area + [$master getWidth] * [$master getHeight]}]
}

set pin_x {}
foreach port [get_ports {fetch_taken[*]}] {
  lassign [[sta::sta_to_db_port $port] getFirstPinLocation] ok x y
  lappend pin_x $x
}
set centre  [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
set core    [$block getCoreArea]
set row     [[lindex [$block getRows] 0] getSite]
set height  [expr {$cone_rows * [$row getHeight]}]
set width   [expr {int($cone_area / $cone_density / $height)}]
set x_low   [expr {max([$core xMin], $centre - $width / 2)}]
set x_high  [expr {min([$core xMax], $x_low + $width)}]
set y_low   [$core yMin]

set region [odb::dbRegion_create $block taken_cone]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high [expr {$y_low + $height}]
set group [odb::dbGroup_create $region taken_cone]
foreach inst $cone {
  $group addInst $inst
}
utl::info FLW 160 [format "taken-bit cone: %d cells, %.1f um2, fence %.1f x %.1f um at x %.1f" \
  [llength $cone] [expr {$cone_area / 1e6}] [ord::dbu_to_microns [expr {$x_high - $x_low}]] \
  [ord::dbu_to_microns $height] [ord::dbu_to_microns $x_low]]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

add_spare_gates 8 7 {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R} $tie_low_cell 2.0

check_constraints $build_dir/reports/4_place_setup.rpt $waived_endpoints
check_macros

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
