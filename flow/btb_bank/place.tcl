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

set_io_pin_constraint -region bottom:* -pin_names [lmap port [get_ports *] {get_full_name $port}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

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
