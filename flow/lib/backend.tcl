# ============================================================================
# backend.tcl : clock tree, routing and view procedures
# ============================================================================

# ============================================================================
# Scan controls
# ============================================================================

# Scan enable and test mode go free, so that both the functional and the
# shift paths of every scan flop get repaired. Sign-off holds them by case
# analysis in every mode, so their own paths are left out.
proc free_scan_controls {ports} {
  unset_case_analysis [get_ports $ports]
  set_false_path -from [get_ports $ports]
}

# ============================================================================
# Clock tree
# ============================================================================

# Output nets of the clock gates that drive more than the given number of
# sinks, which need a tree of their own
proc gate_tree_nets {fanout} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > $fanout} {
      lappend nets $net
    }
  }
  return $nets
}

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder gives macros a tree of their own, with an insertion
# delay far from the registers'. Their clock pins leave the net before the
# tree is built, and each gets a buffer on the register tree afterwards.
proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [macro_instances] {
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  utl::info FLW 50 "[llength $detached] macro clock pins detached"
  return $detached
}

# Each pin gets a copy of the nearest leaf buffer of its old net's tree,
# fed from that buffer's input net, so its latency follows the registers.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach pair $detached {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set distance 0
    foreach leaf [tree_leaf_buffers $root] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $span < $distance} {
        set nearest $leaf
        set distance $span
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 51 "no tree buffer below [$root getName] for [[$iterm getInst] getName]"
    }
    set name macro_clock_buffer_$count
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    [$buffer findITerm [buffer_pin $nearest input]] connect [[$nearest findITerm [buffer_pin $nearest input]] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm [buffer_pin $nearest output]] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - 3 * [[$buffer getMaster] getWidth]}] [expr {$y - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 52 "$count macro clock pins hung on the register tree"
}

# Buffers of the tree below a net, down to gates and registers, that drive
# at least one register or gate clock pin
proc tree_leaf_buffers {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

# Clock pins below a net through buffers, gates and registers alike
proc tree_sinks {root} {
  set sinks {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The net and every net below it through buffers
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm [buffer_pin $inst output]] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# One buffer in front of clock pins of one net, which delays all below them
proc delay_clock_pins {iterms master_name name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm [buffer_pin $buffer input]] connect [[lindex $iterms 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm [buffer_pin $buffer output]] connect $net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

# Registers matching the patterns get their clock one buffer later, for
# paths that end on them and have slack to spare on the paths they start
proc delay_registers {patterns master_name {prefix late_clock_}} {
  set by_net {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set clock_pin [$inst findITerm CLK]
        dict lappend by_net [[$clock_pin getNet] getId] $clock_pin
        break
      }
    }
  }
  set count 0
  dict for {id iterms} $by_net {
    delay_clock_pins $iterms $master_name $prefix$count
    incr count
  }
  utl::info FLW 53 "[llength [concat {*}[dict values $by_net]]] registers clocked later through $count buffers"
}

# A chain of buffers for each clock net and depth, on the registers named in
# the depth table; a register of the patterns without a depth stops the run
proc delay_registers_by_depth {patterns depths master_name} {
  set groups {}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      if {![dict exists $depths $name]} {
        utl::error FLW 54 "no late-clock depth for $name"
      }
      lappend found $name
      set depth [dict get $depths $name]
      if {$depth > 0} {
        set clock_pin [$inst findITerm CLK]
        dict lappend groups [list [[$clock_pin getNet] getId] $depth] $clock_pin
      }
      break
    }
  }
  foreach name [dict keys $depths] {
    if {$name ni $found} {
      utl::error FLW 55 "late-clock register $name is not in the design"
    }
  }
  set chain 0
  set buffers 0
  dict for {key iterms} $groups {
    for {set level 0} {$level < [lindex $key 1]} {incr level} {
      delay_clock_pins $iterms $master_name late_clock_${chain}_$level
      incr buffers
    }
    incr chain
  }
  utl::info FLW 53 "[llength $found] registers clocked later through $chain chains of $buffers buffers"
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc buffer_pin {inst direction} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {($direction eq "output") == ([$mterm getIoType] eq "OUTPUT")} {
      return [$mterm getName]
    }
  }
}

# ============================================================================
# Reports
# ============================================================================

# Slack of each corner, clock latency and skew, limits, area
proc report_corners {report_file} {
  tee -file $report_file -quiet corner_reports
}

proc corner_reports {} {
  foreach scene [sta::scenes] {
    puts [format "%-5s setup WNS %7.1f ps  hold WNS %7.1f ps" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_tns
  report_tns -min
  puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene [sta::scenes] {
      puts [format "%-8s %-5s mean register latency %6.1f ps" $name $scene [mean_clock_arrival $name $scene]]
    }
  }
  foreach scene [sta::scenes] {
    report_clock_skew -scenes $scene
    report_clock_skew -hold -scenes $scene
    report_checks -scenes $scene -path_delay max -format end -group_path_count 5
    report_checks -scenes $scene -path_delay min -format end -group_path_count 5
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -fields {slew cap input_pins fanout}
  report_checks -path_delay min -fields {slew cap input_pins fanout}
  report_design_area
}

# ============================================================================
# Repair on a routed database
# ============================================================================

# Extraction rewrites the wires it reads (the bank's wire records shrank to
# a fifth), so a database that is routed on is extracted in a session of
# its own.
proc extract_routed {odb spef} {
  global platform_dir
  file delete $spef
  set commands [join [list \
    "if {\[catch {" \
    "  read_db $odb" \
    "  define_process_corner -ext_model_index 0 X" \
    "  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "  write_spef $spef" \
    "} message\]} { puts \$message; exit 1 }"] \n]
  exec openroad -no_splash -threads 4 << $commands >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 70 "extraction of $odb wrote no $spef"
  }
}

# repair_timing on a routed database takes the parasitics of the nets it
# changes from the stored guides, which miss pins of some nets here
# (RSZ-0074), and its buffer removal re-routes through them (GRT-0703).
# The resizer's own commands run instead, with placement estimates for the
# changed nets and every buffer kept. All other nets keep their extracted
# parasitics.
proc repair_routed_timing {setup_margin hold_margin} {
  est::set_parasitics_src placement
  set setup [sta::time_ui_sta $setup_margin]
  set hold  [sta::time_ui_sta $hold_margin]

  # margin, TNS share, passes, iterations, repairs a pass, footprint, verbose,
  # sequence, phases, then skip pin swap, cloning, sizing down, buffering,
  # buffer removal, last gasp, Vt swap, critical Vt swap
  rsz::repair_setup $setup 1.0 10000 -1 1 0 0 "" "" 0 0 0 0 1 0 0 0

  # setup and hold margins, setup violations allowed, buffer share, passes,
  # iterations, footprint, verbose
  rsz::repair_hold $setup $hold 0 0.2 10000 -1 0 0
}

# Master, origin and orientation of every instance, and the pins of every
# net, to tell afterwards what a repair changed
proc netlist_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Pin and obstruction shapes of a master on routing and cut layers.
# Threshold flavours of one cell differ only in their implant, so a swap
# between them keeps its wires.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [box_shape $box]
        if {$shape ne ""} {
          lappend shapes [list [$mterm getName] {*}$shape]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set shape [box_shape $box]
    if {$shape ne ""} {
      lappend shapes [list OBS {*}$shape]
    }
  }
  return [lsort $shapes]
}

proc box_shape {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
    return ""
  }
  return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc same_shapes {first second} {
  if {$first eq $second} {
    return 1
  }
  set db [ord::get_db]
  return [expr {[master_shapes [$db findMaster $first]] eq [master_shapes [$db findMaster $second]]}]
}

# Every cell that kept its place and its shapes is locked, so that
# legalisation moves only new and reshaped cells. Returns the locked cells.
proc lock_unchanged {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [lindex [dict get $cells $name] 0]
    if {[same_shapes $master [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Cells of the snapshot that now stand elsewhere
proc moved_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  return $moved
}

# Nets that are new, have other pins, or reach a cell that moved or
# changed its shapes since the snapshot. Their wires no longer fit.
proc changed_nets {snapshot} {
  lassign $snapshot cells nets
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [dict get $cells [$inst getName]] master x y orient
      if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient ||
          ![same_shapes $master [[$inst getMaster] getName]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Detailed route after a change. The router can stop on a pin for which it
# finds no access point (DRT-1231), on a net that the change left alone:
# run 53's repair stage stopped so in its second iteration. The wires of
# every net on that pin's cell are then removed as well and the route runs
# again, up to three times in all. The router's log of each attempt is
# kept beside the report, where the pin is read from.
proc detailed_route_changed {report_file} {
  set log_file [file rootname $report_file].log
  for {set attempt 1} {1} {incr attempt} {
    file delete $report_file $log_file
    set failed [catch {tee -file $log_file [list detailed_route \
      -output_drc $report_file -drc_report_iter_step 5 -verbose 1]} message]
    if {!$failed} {
      return $attempt
    }
    if {$message ne "DRT-1231" || $attempt == 3} {
      error $message
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      utl::error FLW 150 "DRT-1231 without a pin name in $log_file"
    }
    # the log gives the database's name, brackets escaped as stored
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 151 "DRT-1231 names $pin, whose cell is not found"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    set removed [destroy_wires $nets]
    utl::warn FLW 152 "detailed route $attempt stopped at $pin without access; $removed nets of [$inst getName] re-routed"
  }
}

# Nets from one named cell to the next whose horizontal guides lie mostly
# off the given layer. Horizontal layers are M2, M4 and M6.
proc nets_off_layer {pattern layer} {
  set off {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      set chained 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match $pattern [[$load getInst] getName]]} {
          set chained 1
        }
      }
      if {!$chained} continue
      set lengths [dict create M2 0 M4 0 M6 0]
      foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {[dict exists $lengths $name]} {
          dict incr lengths $name [[$guide getBox] dx]
        }
      }
      set total [tcl::mathop::+ {*}[dict values $lengths]]
      if {$total == 0} {
        utl::error FLW 153 "net [$net getName] of [$inst getName] has no horizontal guides"
      }
      if {2 * [dict get $lengths $layer] < $total} {
        lappend off [$net getName]
      }
    }
  }
  return $off
}

# Violations in a detailed router report, which must exist
proc route_violations {report_file} {
  if {![file exists $report_file]} {
    utl::error FLW 71 "no router report $report_file"
  }
  set channel [open $report_file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Endpoints that miss setup or hold, as max:PIN and min:PIN
proc violating_endpoints {} {
  set endpoints {}
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 \
                        -group_path_count 100000 -endpoint_path_count 1] {
      lappend endpoints $delay:[get_full_name [$path_end pin]]
    }
  }
  return [lsort -unique $endpoints]
}
