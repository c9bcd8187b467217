# ============================================================================
# setup.tcl : top settings shared by every stage
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib flow.tcl]

set design    btb_top
set sdc       $repo_dir/constraints/btb_top.sdc
set build_dir $build_root/btb_top
set corners   {slow}

# Hardened blocks inside this level. TOP_BANK names the bank placed here,
# the changed one unless a top on the frozen bank is built. Both views
# hold the cell btb_bank.
set top_bank   [expr {[info exists ::env(TOP_BANK)] ? $::env(TOP_BANK) : "btb_bank_eco"}]
set bank_dir   $build_root/$top_bank
set block_lefs [list $bank_dir/$top_bank.lef]
if {$top_bank eq "btb_bank"} {
  set block_libs [list $bank_dir/btb_bank.lib]
} else {
  set block_libs [list $bank_dir/${top_bank}_slow.lib]
}

# Endpoints allowed to stay unconstrained
# Until the bank chains are stitched, a bank's scan pins connect to nothing
# inside, and its timing model has no arc or check on them.
set waived_endpoints {scan_out[*] u_bank*/scan_in[*]}

# Outline
# Two rows of four banks around the spine, twice as wide as tall. The
# width follows from the banks and channels, the spine from the aspect.
set channel        12.0
set spine_minimum  40.0
set core_margin    0.540
set bank_halo      1.0

# Routing
set signal_layers  M2-M7
set clock_layers   M4-M7
set pin_layer_h    M4
set pin_layer_v    M5

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

# Bank views by corner. The routed bank's own slow and fast views replace
# the early one as soon as they are in the build folder.
#
# The early view was written with ideal clocks, so its checks hold for no
# internal latency, while its clock tree path on clk reads 5 ps early and
# 7.3 ns late. The tree builder would pull the banks 6.5 ns ahead on that
# figure, so it reads a copy of the view without the clock tree paths.
proc strip_clock_tree_paths {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set group {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (?:min|max)_clock_tree_path;[^\}]*\}[^\}]*\}[^\}]*\}}
  set count [regsub -all $group $text "" text]
  if {$count == 0} {
    utl::error FLW 62 "no clock tree path found in $source"
  }
  file mkdir [file dirname $target]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

if {[file exists $bank_dir/${top_bank}_slow.lib] && [file exists $bank_dir/${top_bank}_fast.lib]} {
  set bank_views final
  set bank_libs  [dict create slow $bank_dir/${top_bank}_slow.lib fast $bank_dir/${top_bank}_fast.lib]
} else {
  set bank_views early
  set early_lib  $build_dir/btb_bank_early.lib
  strip_clock_tree_paths $bank_dir/btb_bank.lib $early_lib
  set bank_libs  [dict create slow $early_lib fast $early_lib]
}
set bank_gds      $bank_dir/6_final.gds
set route_corners {slow fast}

# Scan chains, by clock, stitched in bands of this height
set scan_chains       {clk 5 ring_clk 1}
set scan_band         4.32
set scan_group_limit  16
set sync_first_stages {*_sync.meta_reg *_sync.meta_n_reg}

# Clock tree
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root      BUFx12f_ASAP7_75t_L
set bank_tree_buffer BUFx16f_ASAP7_75t_SL
set clock_wire      250
set hold_margin     15
set setup_margin    10

# Setup repair after the tree and at global route. With the bank
# registers 90 to 250 ps behind the top's, repair_timing ran 25 minutes
# without finishing its first step. The balanced tree leaves it less to do.
set setup_repair 1

# Data slew limit of repair. At the cells' own 320 ps, sign-off read 322.6
# ps at eight pins of run 41 at FF.
set max_slew        300

# Global route, spare capacity by layer
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set critical_nets   10

# Finish
# Each threshold flavour's rows take their own filler
set fill_cells      [concat {*}[lmap vt $vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set cell_gds        [lmap vt $vt_list { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set layer_map       $platform_dir/KLayout/asap7.lyt

# Session of a stage at both corners, each with the bank's view of it.
# A routed stage reads its SPEF ahead of the SDC, because the SDC picks the
# register nearest the mean clock arrival as the port-delay reference, and
# sign-off picks it on extracted wires.
proc load_corners {odb {tree_built 1} {spef ""}} {
  load_views $odb
  if {$spef ne ""} {
    read_corner_spef $spef
  }
  read_top_constraints $tree_built
}

proc load_views {odb} {
  global platform_dir route_corners bank_libs
  read_db $odb
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$route_corners
  foreach corner $route_corners {
    foreach lib [concat [platform_libs $corner] [macro_libs] [dict get $bank_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_corner_spef {spef} {
  global route_corners
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
}

# The SDC propagates clocks once the tree is built
proc read_top_constraints {tree_built} {
  global sdc
  set ::clock_tree_built $tree_built
  read_constraints $sdc
  free_scan_controls
  flow_limits
}

# The bank's view sets no slew limit on its pins, so repair would leave
# long wires into them unbuffered. The cells' own limit is set on all pins.
proc flow_limits {} {
  global max_slew
  set_max_transition $max_slew [current_design]
}

# Scan controls go free, so that shift paths get hold repair. They hold
# still in both modes, so no path that starts at them is repaired.
proc free_scan_controls {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_false_path -from [get_ports {test_mode scan_en}]
}

# Slack by corner, one line in the log and the paths in the report
proc report_corners {stage report_file} {
  global route_corners
  set line "$stage"
  foreach corner $route_corners {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      append line [format "  %s %s %.1f/%.1f" $corner $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  utl::info FLW 60 "WNS/TNS ps $line"
  tee -file $report_file -quiet [list corner_reports $line]
}

proc corner_reports {line} {
  global route_corners
  utl::report $line
  foreach corner $route_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout}
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1
  }
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# ============================================================================
# Clock gates
# ============================================================================

# Output nets of the clock gates
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    utl::error FLW 93 "no clock gate output net found"
  }
  return $nets
}

# ============================================================================
# Bank clock pins
# ============================================================================

# Mean register latency inside the bank at SS, from the routed bank's
# report. The change keeps that bank's clock tree, so it serves both.
proc bank_register_latency {} {
  global build_root
  set report $build_root/btb_bank/reports/6_final.rpt
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {clk\s+slow\s+mean register latency\s+([0-9.]+) ps} $text -> latency]} {
    utl::error FLW 67 "no mean register latency of clk in $report"
  }
  return $latency
}

# Clock arrival at a pin at SS, midway between early and late, in ps
proc slow_arrival {pin_name {required 1}} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    if {!$required} {
      return ""
    }
    utl::error FLW 68 "no clk arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc detach_bank_clocks {} {
  set detached {}
  foreach inst [macro_instances] {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} continue
    lappend detached $iterm
    $iterm disconnect
  }
  utl::info FLW 69 "[llength $detached] bank clock pins detached"
  return $detached
}

# The bank clock pins get a tree of their own from the clock port: a
# buffer at the port, one at the middle of the spine, and a binary tree
# along the spine to the four bank columns, each of which feeds the north
# and the south bank. Delay buffers at the middle, or ahead of the top's
# tree, then bring the banks' registers level with the top's.
proc build_bank_clock_tree {detached} {
  global bank_tree_buffer
  set block [ord::get_db_block]

  # Columns of bank pins, west to east
  set columns {}
  set pin_y 0
  foreach iterm $detached {
    set index [string range [[$iterm getInst] getName] end end]
    set column [expr {$index < 4 ? $index : 7 - $index}]
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $column $iterm
    set pin_y [expr {$pin_y + $y}]
  }
  set spine_y [expr {$pin_y / [llength $detached]}]

  set nodes {}
  foreach column [lsort -integer [dict keys $columns]] {
    set iterms [dict get $columns $column]
    set x 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
    }
    set x [expr {$x / [llength $iterms]}]
    lappend nodes [list [clock_node bank_clock_column_$column $x $spine_y $iterms $bank_tree_buffer] $x]
  }

  # Pairs of nodes up to the middle of the spine
  set level 0
  while {[llength $nodes] > 1} {
    set upper {}
    set count 0
    foreach {west east} $nodes {
      lassign $west west_buffer west_x
      lassign $east east_buffer east_x
      set x [expr {($west_x + $east_x) / 2}]
      set inputs [list [$west_buffer findITerm A] [$east_buffer findITerm A]]
      lappend upper [list [clock_node bank_clock_level${level}_$count $x $spine_y $inputs $bank_tree_buffer] $x]
      incr count
    }
    set nodes $upper
    incr level
  }
  set middle [lindex $nodes 0 0]

  # Port buffer inside the core next to the clock port
  set port [$block findBTerm clk]
  set box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set port_buffer [clock_node bank_clock_port $port_x $port_y [list [$middle findITerm A]] $bank_tree_buffer]
  [$port_buffer findITerm A] connect [$port getNet]

  # Delay at the middle until the bank registers meet the top's mean
  estimate_parasitics -placement
  set mean   [mean_clock_arrival clk slow]
  set inside [bank_register_latency]
  set target [expr {$mean - $inside}]
  for {set count 0} {$count < 32} {incr count} {
    set pins [bank_pin_arrival $detached]
    if {$pins >= $target - 8} break
    delay_clock_input [$middle findITerm A] bank_clock_delay_$count
    estimate_parasitics -placement
  }

  # Or delay the top's own tree, which shares the port net, until its
  # registers meet the banks'
  set pins [bank_pin_arrival $detached]
  set later ""
  for {set delays 0} {$delays < 16 && $pins > $mean - $inside + 8} {incr delays} {
    if {$later eq ""} {
      set loads {}
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm getInst] ne $port_buffer} {
          lappend loads $iterm
        }
      }
      set later [clock_node top_clock_delay_$delays $port_x $port_y $loads]
      [$later findITerm A] connect [$port getNet]
    } else {
      set later [delay_clock_input [$later findITerm A] top_clock_delay_$delays]
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set pins [bank_pin_arrival $detached]
  }
  utl::info FLW 70 [format "bank pins at %.1f ps, top registers at %.1f ps, bank registers %.1f ps behind the pin; %d delay buffers on the bank tree, %d on the top's" \
    $pins $mean $inside $count $delays]
  foreach iterm $detached {
    set name [[$iterm getInst] getName]/clk
    utl::info FLW 72 [format "%s at %.1f ps" $name [slow_arrival $name]]
  }
}

# A placed clock buffer driving the given input pins. The bank tree's
# own nodes are the strongest SLVT buffer, since its long spine wires
# alone came out 120 ps behind the top's root.
proc clock_node {name x y iterms {master_name ""}} {
  global clock_root
  if {$master_name eq ""} {
    set master_name $clock_root
  }
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One clock buffer ahead of an input pin, beside its instance
proc delay_clock_input {iterm name} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [clock_node $name $x $y [list $iterm]]
  [$buffer findITerm A] connect $net
  return $buffer
}

proc bank_pin_arrival {detached} {
  global build_dir
  sta::worst_slack_cmd max
  set sum 0
  foreach iterm $detached {
    set arrival [slow_arrival [[$iterm getInst] getName]/clk 0]
    if {$arrival eq ""} {
      write_db $build_dir/5_cts_unclocked.odb
      utl::error FLW 75 "no clk arrival at [[$iterm getInst] getName]/clk, database in 5_cts_unclocked.odb"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $detached]}]
}
