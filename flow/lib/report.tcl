# ============================================================================
# report.tcl : placed timing, size and picture of one level
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]

load_stage $build_dir/4_place.odb $corners $sdc $block_libs
set_parasitic_estimates
estimate_parasitics -placement

# ============================================================================
# Cell census
# ============================================================================

set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set slvt  0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron])**2}]

# ============================================================================
# Summary
# ============================================================================

set channel [open $build_dir/reports/summary.txt w]
puts $channel "level            $level"
puts $channel "mode             $::SIGNOFF_MODE, corner [join $corners { }]"
puts $channel [format "core             %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $channel [format "utilization      %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "cell area        %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $channel "cells            $cells, flops $flops, clock gates $gates"
puts $channel [format "SLVT share       %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $channel [format "setup WNS        %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "setup TNS        %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel "violating ends   [sta::endpoint_violation_count max]"
close $channel

proc worst_paths {} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {fanout cap slew}
}
tee -file $build_dir/reports/summary_paths.txt -quiet worst_paths

# ============================================================================
# Picture
# ============================================================================

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/${level}_place.png
