# ============================================================================
# views.tcl : routed bank timing model and abstract of one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# One corner a session. With both loaded, the fast model took the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)

# Every driver but the unloaded spare gates carries extracted parasitics.
# The ECO takes the inputs of the spares it uses off their tie cells, so
# those ties drive nothing in the changed bank and pass too.
proc check_view_annotation {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    utl::error FLW 90 "no count of unannotated drivers in the annotation report"
  }
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {![string match spare_*/Y $name] && ![regexp {^spare_tie_\d+/[HL]$} $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    utl::error FLW 91 "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
  }
  utl::info FLW 92 "$count unannotated drivers, all of them spare gates or their ties"
}
set suffix $::env(VIEW_SUFFIX)

# The changed bank's views are written beside its own database, under its
# own library name. The cell stays btb_bank, which it replaces.
if {[info exists ::env(VIEW_LEVEL)] && $::env(VIEW_LEVEL) eq "btb_bank_eco"} {
  set build_dir $build_root/btb_bank_eco
}
set view_name [file tail $build_dir]

set ::clock_tree_built 1
set ::block_views 1
load_stage $build_dir/6_final.odb [list $corner] $sdc

# The scan ports keep their arcs and checks for the top's chains
unset_case_analysis [get_ports {test_mode scan_en}]

# Extraction alone leaves timing without wire parasitics: the first views,
# written so, read the prd_* outputs 130 ps early and the clock latency
# inside 75 ps short. The SPEF is written and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set view_spef $build_dir/views_$corner.spef
write_spef $view_spef
read_spef $view_spef
check_view_annotation

write_timing_model -library_name ${view_name}_$corner -cell_name $design $build_dir/${view_name}_$corner.lib$suffix
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$view_name.lef$suffix
}
