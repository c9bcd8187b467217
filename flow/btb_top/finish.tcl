# ============================================================================
# finish.tcl : top fill, final checks and views
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The SDC is read after the final SPEF, below
load_views $build_dir/5_5_hold.odb

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
check_antennas -report_file $build_dir/reports/6_antenna.rpt

# ============================================================================
# Views
# ============================================================================

# Extraction drops the router's patches, so the views go first
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The extracted wires time nothing until read back, once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_corner_spef $build_dir/6_final.spef
read_top_constraints 1
report_parasitic_annotation
report_corners "final" $build_dir/reports/6_final.rpt
