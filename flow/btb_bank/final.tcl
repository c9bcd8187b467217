# ============================================================================
# final.tcl : bank fill, final database, netlist and timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/vt.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_4_repair.odb $both_corners $sdc {} $build_dir/5_4_repair.spef

# ============================================================================
# Threshold flavours
# ============================================================================

# Repair leaves the SLVT share just over its limit of 28%. Cells with 60 ps
# of setup slack on the routed parasitics go to LVT until 26% remain.
recover_slvt 60 26

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, each gap with a filler of its neighbours' flavour
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# ============================================================================
# Final views
# ============================================================================

rename_spare_nets

# Database and DEF go out before extraction, which drops the router's patches
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v

# ============================================================================
# Timing with extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $both_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corners $build_dir/reports/6_final.rpt
