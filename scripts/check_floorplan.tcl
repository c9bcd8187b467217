# ============================================================================
# check_floorplan.tcl : floorplan rules of a placed bank or top
# ============================================================================

# Rules
set bank_util        0.54
set bank_util_margin 0.02
set bank_top_layer   M6
set edge_tolerance   1.0
set top_aspect       2.0
set aspect_margin    0.02
set channel_limit    12.0
set spine_minimum    40.0
set chain_limit      600

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}
proc pass {message} {
  puts "pass  $message"
}

foreach name {FLOORPLAN_ODB FLOORPLAN_LEVEL} {
  if {![info exists ::env($name)]} {
    utl::error CHK 1 "$name is not set, run as FLOORPLAN_ODB=build/btb_bank/4_place.odb FLOORPLAN_LEVEL=btb_bank openroad -exit scripts/check_floorplan.tcl"
  }
}
set odb_file $::env(FLOORPLAN_ODB)
set level    $::env(FLOORPLAN_LEVEL)
if {![file readable $odb_file]} {
  utl::error CHK 2 "cannot read $odb_file"
}
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

if {[$block getName] ne $level} {
  fail "database holds [$block getName], not $level"
}

# ============================================================================
# Shared rules
# ============================================================================

# Utilization as signoff counts it: cells, taps and macros over the core
proc utilization {} {
  global block core
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

proc macros {} {
  global block
  return [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] {}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Every signal pin placed on the given die edge
proc check_pin_edge {edge} {
  global block die edge_tolerance
  set tolerance [expr {round($edge_tolerance * $::dbu)}]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $box eq "NULL"} {
      lappend misplaced [$bterm getName]
      continue
    }
    set on_edge [dict get [list \
      south [expr {[$box yMin] - [$die yMin] <= $tolerance}] \
      north [expr {[$die yMax] - [$box yMax] <= $tolerance}] \
      west  [expr {[$box xMin] - [$die xMin] <= $tolerance}] \
      east  [expr {[$die xMax] - [$box xMax] <= $tolerance}]] $edge]
    if {!$on_edge} {
      lappend misplaced [$bterm getName]
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] of $count pins off the $edge edge: [lrange $misplaced 0 7]"
  } else {
    pass "$count pins on the $edge edge"
  }
}

# No pin, grid or wire above the top layer
proc check_layers {top_layer} {
  global block
  set limit [layer_number $top_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high "[$net getName] strap on [$layer getName]"
          break
        }
      }
    }
  }
  set max_layer [$block getMaxRoutingLayer]
  if {$max_layer > $limit} {
    lappend high "routing layer limit [$max_layer]"
  }
  if {[llength $high]} {
    fail "layers above $top_layer: [lsort -unique [lrange $high 0 7]]"
  } else {
    pass "pins and grid within M1 to $top_layer"
  }
}

# Follow each scan input through SI and QN, once chains are stitched
proc check_chains {} {
  global block chain_limit
  set stitched 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set inst [$iterm getInst]
          if {[dict exists $seen [$inst getName]]} break
          dict set seen [$inst getName] 1
          incr length
          set next [[$inst findITerm QN] getNet]
          break
        }
      }
      set net $next
    }
    if {$length == 0} continue
    incr stitched
    if {$length > $chain_limit} {
      fail "chain from [$bterm getName] holds $length flops, over $chain_limit"
    }
  }
  if {$stitched == 0} {
    pass "no scan chain stitched yet"
  } else {
    pass "$stitched chains traced"
  }
}

# ============================================================================
# Bank
# ============================================================================

if {$level eq "btb_bank"} {
  set util [utilization]
  if {abs($util - $bank_util) > $bank_util_margin} {
    fail [format "utilization %.1f%%, outside %.0f%% +-%.0f" [expr {100 * $util}] [expr {100 * $bank_util}] [expr {100 * $bank_util_margin}]]
  } else {
    pass [format "utilization %.1f%%" [expr {100 * $util}]]
  }

  set srams [macros]
  if {[llength $srams] != 4} {
    fail "[llength $srams] SRAMs, expected 4"
  }
  set tolerance [expr {round($edge_tolerance * $dbu)}]
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    if {[$sram getOrient] ne "R0"} {
      fail "$name is [$sram getOrient], not R0"
    } elseif {[$core yMax] - [$box yMax] > $tolerance} {
      fail [format "%s ends %.2f um below the north edge" $name [um [expr {[$core yMax] - [$box yMax]}]]]
    } elseif {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed"
    } else {
      pass "$name R0 on the north edge"
    }
  }

  check_pin_edge south
  check_layers $bank_top_layer
  check_chains
}

# ============================================================================
# Top
# ============================================================================

if {$level eq "btb_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - $top_aspect) > $aspect_margin * $top_aspect} {
    fail [format "aspect %.3f, not %.1f" $aspect $top_aspect]
  } else {
    pass [format "aspect %.3f" $aspect]
  }

  # Banks 0 to 3 north R0 from west, 4 to 7 south MX from east
  set banks {}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_bank$index]
    if {$inst eq "NULL"} {
      fail "u_bank$index missing"
      continue
    }
    dict set banks $index $inst
  }
  if {[dict size $banks] == 8} {
    foreach {row orient indices} {north R0 {0 1 2 3} south MX {7 6 5 4}} {
      set previous ""
      foreach index $indices {
        set inst [dict get $banks $index]
        if {[$inst getOrient] ne $orient} {
          fail "u_bank$index is [$inst getOrient], not $orient"
        }
        if {$previous ne ""} {
          set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
          if {$gap < 0 || $gap > $channel_limit} {
            fail [format "channel %s to u_bank%d is %.2f um" [$previous getName] $index $gap]
          } else {
            pass [format "channel %s to u_bank%d %.2f um" [$previous getName] $index $gap]
          }
        }
        set previous $inst
      }
    }
    set spine [um [expr {[[[dict get $banks 0] getBBox] yMin] - [[[dict get $banks 7] getBBox] yMax]}]]
    if {$spine < $spine_minimum} {
      fail [format "spine %.2f um, under %.0f" $spine $spine_minimum]
    } else {
      pass [format "spine %.2f um" $spine]
    }
  }
  check_chains
}

if {$level ni {btb_bank btb_top}} {
  fail "no rules for level $level"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] rules failed"
  exit 1
}
puts "check_floorplan: all rules met"
