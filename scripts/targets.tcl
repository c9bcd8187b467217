# ============================================================================
# targets.tcl : cell mix, floorplan and power figures of one level
# ============================================================================

foreach name {TARGETS_LEVEL TARGETS_DB TARGETS_RESULTS TARGETS_ACTIVITY TARGETS_SCOPES} {
  if {![info exists ::env($name)]} {
    puts "targets.tcl: $name is not set"
    exit 1
  }
}
set level    $::env(TARGETS_LEVEL)
set db_file  $::env(TARGETS_DB)
set scopes   $::env(TARGETS_SCOPES)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib flow.tcl]
set sdc $repo_dir/constraints/$level.sdc
set block_libs [expr {$level eq "btb_top" ? [list $build_root/btb_bank/btb_bank.lib] : {}}]

set results [open $::env(TARGETS_RESULTS) w]
proc result {name value} {
  puts $::results "$name $value"
  puts [format "  %-28s %s" $name $value]
}

# Power at the typical corner, as signoff reports it
foreach file [concat [list $db_file] $block_libs] {
  if {![file readable $file]} {
    puts "targets.tcl: cannot read $file"
    exit 1
  }
}

# A routed database is read with its SPEF and its clock tree
set spef [file rootname $db_file].spef
set routed [file readable $spef]
set ::clock_tree_built $routed
load_stage $db_file {typical} $sdc $block_libs
set_parasitic_estimates
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
result parasitics [expr {$routed ? "spef" : "placement"}]

# ============================================================================
# Cell mix and utilization
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
result cells $cells
result slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
result utilization_pct [format %.2f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# ============================================================================
# Top outline and channels
# ============================================================================

if {$level eq "btb_top"} {
  set die [$block getDieArea]
  result aspect [format %.4f [expr {double([$die dx]) / [$die dy]}]]

  # North row 0 to 3, south row 4 to 7, neighbours by position
  set widest -1.0
  set narrowest 1e9
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set boxes {}
    foreach index $row {
      set inst [$block findInst u_bank$index]
      if {$inst eq "NULL"} {
        puts "targets.tcl: u_bank$index not found"
        exit 1
      }
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set gap [expr {([lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]) / double($dbu)}]
      set widest    [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
  result channel_max_um [format %.3f $widest]
  result channel_min_um [format %.3f $narrowest]
}

# ============================================================================
# Standard-cell power from the RTL activity
# ============================================================================

# Tie outputs are roots of the activity graph, so OpenSTA would give them
# the default input activity (0.1 per clk period). They are held instead.
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $cell -> tie]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      sta::set_power_pin_activity $pin 0 [expr {$tie eq "HI" ? 1 : 0}]
    }
  }
}

# OpenSTA does not propagate across the clock-to-output arc of a macro, so
# an activity set on a macro output never reaches its loads. Each output is
# cut from its net for this session only, and its loads take the activity.
set macro_loads [dict create]
set cut_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set pin [sta::find_pin [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      if {$pin in {"" NULL}} {
        puts "targets.tcl: no pin for a load of $name"
        exit 1
      }
      lappend loads $pin
    }
    dict set macro_loads $name.[[$iterm getMTerm] getName] $loads
    dict set cut_pins $name/[[$iterm getMTerm] getName] 1
    $iterm disconnect
  }
}

# Table lines: name in the RTL, toggles per second, share of time high
proc read_activity {file} {
  set table [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name density duty
    dict set table $name [list $density $duty]
  }
  close $channel
  return $table
}

# Flop outputs, clock gate outputs and macro output loads by their RTL
# names, input ports by their own. Returns the annotated pins and the counts.
proc annotate {table prefix} {
  set block [ord::get_db_block]
  set pins {}
  set counts [dict create flops 0 flops_found 0 macro_pins 0 macro_pins_found 0 inputs 0 inputs_found 0]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [string map {\\ {}} [$inst getName]]
    set cell   [$master getName]
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
      dict incr counts flops
      # QN carries the register inverted
      set output [expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
      set pin [sta::find_pin $name/$output]
      # A module that synthesis kept whole names its cells with a slash,
      # where the RTL's scopes have a dot
      if {![regexp {^(.*)_reg$} [string map {/ .} $name] -> base] || ![dict exists $table $prefix$base] || $pin in {"" NULL}} {
        lappend ::unmatched $name
        continue
      }
      lassign [dict get $table $prefix$base] density duty
      if {$output eq "QN"} {
        set duty [expr {1.0 - $duty}]
      }
      sta::set_power_pin_activity $pin $density $duty
      lappend pins $pin
      dict incr counts flops_found
    } elseif {[string match ICG* $cell] && [dict exists $table $prefix$name.GCLK]} {
      lassign [dict get $table $prefix$name.GCLK] density duty
      set pin [sta::find_pin $name/GCLK]
      if {$pin ni {"" NULL}} {
        sta::set_power_pin_activity $pin $density $duty
        lappend pins $pin
      }
    }
  }

  dict for {key loads} $::macro_loads {
    dict incr counts macro_pins
    if {![dict exists $table $prefix$key]} continue
    lassign [dict get $table $prefix$key] density duty
    foreach pin $loads {
      sta::set_power_pin_activity $pin $density $duty
      lappend pins $pin
    }
    dict incr counts macro_pins_found
  }

  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    dict incr counts inputs
    if {![dict exists $table $prefix$name]} continue
    lassign [dict get $table $prefix$name] density duty
    sta::set_power_input_port_activity $port $density $duty
    dict incr counts inputs_found
  }
  return [list $pins $counts]
}

# Driver pins still on the default activity or on none
proc defaulted_drivers {} {
  set names {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output" || [get_nets -quiet -of_objects $pin] eq ""} continue
    if {[dict exists $::cut_pins [get_full_name $pin]]} continue
    if {[lindex [get_property $pin activity] 2] in {input unknown}} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

proc standard_cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
}

foreach {run file} $::env(TARGETS_ACTIVITY) {
  if {![file readable $file]} {
    puts "targets.tcl: cannot read $file"
    exit 1
  }
  set table [read_activity $file]
  set total 0.0
  set previous {}
  foreach scope $scopes {
    foreach pin $previous {
      sta::unset_power_pin_activity $pin
    }
    set prefix [expr {$scope eq "." ? "" : "$scope."}]
    set ::unmatched {}
    lassign [annotate $table $prefix] previous counts
    set power [standard_cell_power]
    set total [expr {$total + $power}]
    set name [expr {$scope eq "." ? $level : $scope}]
    dict for {key count} $counts {
      result ${run}_${name}_$key $count
    }
    set defaulted [defaulted_drivers]
    result ${run}_${name}_defaulted [llength $defaulted]
    if {[llength $defaulted]} {
      puts "  defaulted drivers of $run $name: [lrange $defaulted 0 4]"
    }
    result ${run}_${name}_power_w [format %.6e $power]
    if {[llength $::unmatched]} {
      puts "  unmatched flops of $run $name: [lrange $::unmatched 0 4]"
    }
  }
  result ${run}_power_w [format %.6e $total]
}

close $results
