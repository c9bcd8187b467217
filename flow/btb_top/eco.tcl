# ============================================================================
# eco.tcl : top engineering change on the routed database
# ============================================================================

# Two changes on the repaired, routed top, then legal places, re-route of
# the changed nets only, extraction and the two-corner report:
#
# 1 Data slew. Each buffer smaller than BUFx6f that drives a pin over the
#   repair limit at the slow corner, on extracted wires, becomes a BUFx6f
#   of its threshold voltage. A stronger one gets a repeater on its wire.
# 2 Clock leaves. Registers far from their leaf buffer get one of their
#   own, and a register on a branch net moves to the nearest leaf.
# 3 Port registers late on the clock. The clock gates of two named groups
#   of port registers take their SLVT version, which has the same shapes,
#   so that no wire changes.
#
# The repair stage's own re-route leaves a few such pins: it times the nets
# that it changes on placement estimates (run 54: a BUFx2 driving 166 um at
# 357.8 ps of slew). A trial that re-wired the taken-bit trunks here as
# well (run 56) routed them after everything else, on M3 to M6 around the
# spine's used tracks, and lost 27 ps on them.

source [file join [file dirname [file dirname [file normalize [info script]]]] lib backend.tcl]
source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_corners $build_dir/5_3_repair.odb 1 $build_dir/5_3_repair.spef
set_layers
set_parasitic_estimates
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_corners "eco input" $build_dir/reports/5_4_eco_input.rpt

set block [ord::get_db_block]
set db    [ord::get_db]

set snapshot [netlist_snapshot]
global_route -start_incremental

# ============================================================================
# 1 Data slew
# ============================================================================

# Pins over the repair limit at the slow corner, from the checker's own
# report; its count of violations must match the lines read
proc slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators -scenes slow }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $pins]} {
    utl::error FLW 135 "$count slew violations counted, [llength $pins] read from the report"
  }
  return $pins
}

# One change for each driver, however many of its pins are over
# The pins are read against 90% of the repair limit. The repeater that run
# 65's change stage put on a long wire left its far pin at 322.4 ps, over
# sign-off's 320 ps, where the stage had read nothing over 300 ps before.
set resized_drivers {}
set handled_drivers {}
set_max_transition [expr {0.9 * $max_slew}] [current_design]
set slow_pins [slew_violators]
set_max_transition $max_slew [current_design]
foreach pin_name $slow_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::warn FLW 136 "slew at $pin_name: not a cell pin, left"
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    utl::warn FLW 137 "slew at $pin_name: driven by a port, left"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst in $handled_drivers} continue
  lappend handled_drivers $inst
  set master [[$inst getMaster] getName]
  if {![regexp {^BUF[^_]*_ASAP7_75t_(\w+)$} $master -> vt] || [$inst isDoNotTouch]} {
    utl::warn FLW 138 "slew at $pin_name: driver [$inst getName] ($master) is no free buffer, left"
    continue
  }
  set size [regexp -inline {^BUFx[0-9a-z]+} $master]
  set rank [lsearch {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} $size]
  if {$rank < 0} {
    utl::warn FLW 143 "slew at $pin_name: driver [$inst getName] is $master, left"
    continue
  }

  # A strong buffer that misses is held back by its wire, which gets a
  # repeater halfway to the pin for the loads beyond it (run 63: 320.4 ps
  # at the far end of a BUFx16f's wire).
  if {$rank >= 5} {
    lassign [[$inst findITerm [buffer_pin $inst output]] getAvgXY] ok driver_x driver_y
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
    set reach [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    set far {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      if {2 * (abs($x - $driver_x) + abs($y - $driver_y)) > $reach} {
        lappend far $load
      }
    }
    set location [list [ord::dbu_to_microns [expr {($driver_x + $pin_x) / 2}]] \
                       [ord::dbu_to_microns [expr {($driver_y + $pin_y) / 2}]]]
    set repeater [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt \
      -net [get_nets -of_objects $pin] -load_pins $far -location $location -buffer_name eco_repeater_]]
    lappend resized_drivers "[$inst getName] +$repeater for [llength $far] loads"
    continue
  }
  set bigger BUFx6f_ASAP7_75t_$vt
  $inst swapMaster [$db findMaster $bigger]
  lappend resized_drivers "[$inst getName] $master>$bigger"
}
utl::info FLW 139 "slew: [llength $resized_drivers] drivers sized up or repeated: $resized_drivers"

# ============================================================================
# 2 Clock leaves
# ============================================================================

# A leaf net of the tree whose registers stand in two groups far apart
# reaches the far group with a slow edge: in run 54 a ring_clk leaf drove
# nine registers 55 um to one side and four 96 um to the other, which read
# 68.8 ps of clock slew at TT against 60. Registers more than
# leaf_reach um from their leaf buffer move to a buffer of their own at
# their centre.
set leaf_reach  80
set leaf_buffer BUFx4_ASAP7_75t_L
set split_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_*leaf* [$net getName]]} continue
  set driver {}
  set sinks {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set driver $it
    } elseif {[[[$it getInst] getMaster] isSequential]} {
      lappend sinks $it
    } else {
      set sinks {}
      break
    }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach it $sinks {
    lassign [$it getAvgXY] ok x y
    if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu $leaf_reach]} {
      lappend far [string map {\\ {}} "[[$it getInst] getName]/[[$it getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} continue
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  # Names with escaped brackets (u_issue.pending_pc\[31\]_reg) match no
  # get_pins pattern, so the loads are taken from the net by name
  set far_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[string map {\\ {}} [get_full_name $pin]] in $far} {
      lappend far_pins $pin
    }
  }
  if {[llength $far_pins] != [llength $far]} {
    utl::error FLW 150 "[llength $far_pins] of [llength $far] far clock pins found on [$net getName]"
  }
  set buffer [get_full_name [insert_buffer -buffer_cell $leaf_buffer -net [get_nets [$net getName]] \
    -load_pins $far_pins -location [list $x $y] -buffer_name eco_leaf_]]
  lappend split_leaves "[$net getName]:[llength $far]>$buffer"
}
utl::info FLW 144 "clock leaves split: [llength $split_leaves] $split_leaves"

# Registers on a branch of the tree. The clock tree can hang a register on
# a net that otherwise drives leaf buffers, and at the far end of such a net
# the edge is slow: in run 81 u_resolve.head[1]_reg sat on
# clknet_2_2_0_clk_regs, driven from a BUFx12f about 120 um away, at 104.8
# ps of clock slew at TT against 60. Such a register moves to the output of
# the nearest leaf buffer on the same net, one buffer later, as the other
# registers are.
set branch_registers {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_* $name] || [string match clknet_*leaf* $name]} continue
  set registers {}
  set leaves {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $it
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm [buffer_pin $inst output]] getNet]
      if {$out ne "NULL" && [string match clknet_*leaf* [$out getName]]} {
        lappend leaves [list $inst $out]
      }
    }
  }
  if {![llength $registers]} continue
  if {![llength $leaves]} {
    utl::warn FLW 183 "[llength $registers] registers on branch net $name with no leaf buffer, left"
    continue
  }
  foreach it $registers {
    lassign [$it getAvgXY] ok x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [[[lindex $leaf 0] findITerm [buffer_pin [lindex $leaf 0] input]] getAvgXY] ok lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_net [lindex $best 1]
    $it disconnect
    $it connect $leaf_net
    lappend branch_registers "[[$it getInst] getName]:$name>[$leaf_net getName]"
  }
}
utl::info FLW 184 "registers moved from branch nets to leaves: [llength $branch_registers] $branch_registers"

# ============================================================================
# 3 Port registers late on the clock
# ============================================================================

# The sign-off of run 58 found the registers on port paths spread 65.4 ps
# about their mean at SS against 5% of the period (55.6 ps), 45 of 1,067
# over: the 44 bits of u_issue.pending_pc, which take redirect_pc and sit
# behind one clock gate at 524 to 530 ps, and the last register of scan
# chain 4, which drives scan_out[4], at 532 ps. The clock gate in front of
# each group becomes SLVT. Tried on run 58's final database with its
# extracted wires: 18.3 ps earlier for pending_pc and 17.7 ps for the
# region register at SS; the setup slack of prd_taken into pending_pc went
# from +21.1 to +2.8 ps and the worst hold slack stayed at +5.9 ps. The
# buffer after the gate as well would have taken that setup to -1.0 ps.
set late_port_registers {
  {u_issue.pending_pc\[*\]_reg}
  {u_region_table.region\[49\]\[13\]_reg}
}

# The clock gate in front of a register, through buffers only
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it }
    }
    if {$driver eq ""} {
      utl::error FLW 146 "no clock gate in front of [$inst getName]"
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return $gate
    }
    if {![is_buffer $gate]} {
      utl::error FLW 146 "[[$gate getMaster] getName] [$gate getName] in front of [$inst getName] is no buffer or clock gate"
    }
    set iterm [$gate findITerm [buffer_pin $gate input]]
  }
}

proc latest_clock_arrival {insts} {
  set latest 0
  foreach inst $insts {
    set arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

set swapped_gates {}
foreach pattern $late_port_registers {
  set group {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend group $inst
    }
  }
  if {![llength $group]} {
    utl::error FLW 147 "no register matches $pattern"
  }
  set before [latest_clock_arrival $group]
  set gates {}
  foreach inst $group {
    set gate [clock_gate_of $inst]
    if {$gate ni $gates} { lappend gates $gate }
  }
  foreach gate $gates {
    set master [[$gate getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
    if {![same_shapes $master $faster]} {
      utl::error FLW 148 "$faster has other shapes than $master"
    }
    $gate swapMaster [$db findMaster $faster]
    lappend swapped_gates "[$gate getName] $master>$faster"
  }
  utl::info FLW 145 [format "port registers %s: %d behind %d clock gates, latest clock arrival %.1f ps before and %.1f ps after" \
    $pattern [llength $group] [llength $gates] $before [latest_clock_arrival $group]]
}
utl::info FLW 149 "clock gates made SLVT: $swapped_gates"

# ============================================================================
# Places and wires
# ============================================================================

# Legal places for the new and resized cells, the rest held
set locked [lock_unchanged $snapshot]
detailed_placement
unlock $locked
check_placement -verbose
global_connect

# Access points again for the new and resized cells, as in repair
pin_access
set changed [changed_nets $snapshot]
set rerouted [destroy_wires $changed]
utl::info FLW 140 "[llength $changed] nets changed, $rerouted wires removed, [llength [moved_cells $snapshot]] cells moved"
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build_dir/reports/5_4_eco_congestion.rpt
set attempts [detailed_route_changed $build_dir/reports/5_4_eco_drc.rpt]
set drc      [route_violations $build_dir/reports/5_4_eco_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/5_4_eco_antennas.rpt]
utl::info FLW 141 "eco: $drc routing and $antennas antenna violations after $attempts detailed routes"
if {$drc || $antennas} {
  # kept for a look at the violations, under a name no stage reads
  write_db $build_dir/5_4_eco_failed.odb
  utl::error FLW 142 "eco left $drc routing and $antennas antenna violations; database in 5_4_eco_failed.odb"
}

check_supplies {VDD VSS}
save_stage $build_dir/5_4_eco.odb

# ============================================================================
# Routed timing
# ============================================================================

set spef $build_dir/5_4_eco.spef
extract_routed $build_dir/5_4_eco.odb $spef
foreach corner $route_corners {
  read_spef -corner $corner $spef
}
report_corners "eco" $build_dir/reports/5_4_eco.rpt
