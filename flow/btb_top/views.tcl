# ============================================================================
# views.tcl : routed top timing model and abstract of one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# One corner a session, as for the bank. With several loaded, the fast
# model takes the slow clock-to-output and hides hold misses.
set corner   $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
set bank_lib [file normalize $::env(VIEW_BANK_LIB)]

read_db $build_dir/6_final.odb
read_libs [list $corner] [list $bank_lib]

# ============================================================================
# Extracted wires
# ============================================================================

# Extracted parasitics only time the design once written and read back.
# They go in ahead of the SDC, which picks its port-delay reference
# register on them, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 180 "no count of unannotated drivers in the annotation report"
}
if {$unannotated} {
  utl::error FLW 181 "$unannotated drivers without parasitics\n$annotation"
}

# ============================================================================
# Constraints
# ============================================================================

# No driving cell on the inputs, which the model would count into every arc
set ::clock_tree_built 1
set ::block_views 1
read_constraints $sdc

# The scan ports keep their arcs and checks for the chip's chains
unset_case_analysis [get_ports {test_mode scan_en}]

# ============================================================================
# Views
# ============================================================================

# The model is written last, so its presence means the session finished
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
