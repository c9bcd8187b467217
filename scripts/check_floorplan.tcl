# ============================================================================
# check_floorplan.tcl : floorplan and scan rules of a bank or top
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
set bank_chains      {clk 5 ring_clk 1}
set top_chains       {clk 5 ring_clk 1}
set top_signal_layer M7
set top_pin_sides    {west {fetch_* redirect_* pred_*} south {resolve_*}}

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

# Rules of each level, all of them unless FLOORPLAN_RULES names some
set level_rules [dict create \
  btb_bank {utilization srams pins layers chains} \
  btb_top  {aspect banks pins layers chains}]
set rules [expr {[dict exists $level_rules $level] ? [dict get $level_rules $level] : {}}]
if {[info exists ::env(FLOORPLAN_RULES)]} {
  if {![llength $::env(FLOORPLAN_RULES)]} {
    fail "FLOORPLAN_RULES names no rule"
  }
  foreach name $::env(FLOORPLAN_RULES) {
    if {$name ni $rules} {
      fail "no rule $name at $level"
    }
  }
  set rules $::env(FLOORPLAN_RULES)
  puts "only  $rules"
}
proc rule {name} {
  return [expr {$name in $::rules}]
}

# Chains are stitched at the clock-tree stage (5_*), so a placed database
# has none to judge
set stage unknown
if {[info exists ::env(FLOORPLAN_STAGE)]} {
  set stage $::env(FLOORPLAN_STAGE)
} elseif {[regexp {^([1-6])_} [file tail $odb_file] -> number]} {
  set stage [expr {$number >= 5 ? "stitched" : "placed"}]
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

# Every signal pin matching the patterns placed on the given die edge
proc check_pin_edge {edge {patterns *}} {
  global block die edge_tolerance
  set tolerance [expr {round($edge_tolerance * $::dbu)}]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $box eq "NULL"} {
      lappend misplaced $name
      continue
    }
    set on_edge [dict get [list \
      south [expr {[$box yMin] - [$die yMin] <= $tolerance}] \
      north [expr {[$die yMax] - [$box yMax] <= $tolerance}] \
      west  [expr {[$box xMin] - [$die xMin] <= $tolerance}] \
      east  [expr {[$die xMax] - [$box xMax] <= $tolerance}]] $edge]
    if {!$on_edge} {
      lappend misplaced $name
    }
  }
  if {$count == 0} {
    fail "no pin matches $patterns"
  } elseif {[llength $misplaced]} {
    fail "[llength $misplaced] of $count pins ($patterns) off the $edge edge: [lrange $misplaced 0 7]"
  } else {
    pass "$count pins ($patterns) on the $edge edge"
  }
}

# No pin or wire above the top layer, and no routing limit over it. The
# supply grid counts as well unless grid is 0, as at the top, whose grid
# runs on M8 and M9 over the banks.
proc check_layers {top_layer {grid 1}} {
  global block
  set limit [layer_number $top_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    if {!$grid && [$bterm getSigType] in {POWER GROUND}} continue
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
    if {!$grid && [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high "[$net getName] strap on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set level [wire_level $wire]
      if {$level > $limit} {
        lappend high "[$net getName] wire on [[$::tech findRoutingLayer $level] getName]"
      }
    }
  }
  set max_layer [$block getMaxRoutingLayer]
  if {$max_layer < 1} {
    fail "no routing layer limit in the database"
  } elseif {$max_layer > $limit} {
    lappend high "routing layer limit [[$::tech findRoutingLayer $max_layer] getName]"
  }
  set what [expr {$grid ? "pins, grid and wires" : "signal pins and wires"}]
  if {[llength $high]} {
    fail "$what above $top_layer: [lrange [lsort -unique $high] 0 7]"
  } elseif {$max_layer >= 1} {
    pass "$what within M1 to $top_layer"
  }
}

set wire_decoder [odb::dbWireDecoder]
proc wire_level {wire} {
  global wire_decoder
  $wire_decoder begin $wire
  set level 0
  while {[$wire_decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set level [expr {max($level, [[$wire_decoder getLayer] getRoutingLevel])}]
  }
  return $level
}

# ============================================================================
# Scan chains
# ============================================================================

# Input and output pin of a cell with exactly one of each, else empty
set repeaters {}
proc repeater_pins {inst} {
  global repeaters
  set master [$inst getMaster]
  set name   [$master getName]
  if {![dict exists $repeaters $name]} {
    set inputs  {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT  { lappend inputs [$mterm getName] }
        OUTPUT { lappend outputs [$mterm getName] }
      }
    }
    set pins {}
    if {![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      set pins [concat $inputs $outputs]
    }
    dict set repeaters $name $pins
  }
  return [dict get $repeaters $name]
}

# Scan pins reached from a net through repeaters: SI of a flop, a scan
# output port, or a scan input of a hardened block
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set pins [repeater_pins $inst]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list block [$inst getName]/$pin]
        }
      } elseif {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[llength $pins]} {
        set next [[$inst findITerm [lindex $pins 1]] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $loads
}

# Flops from a net to the end of its chain, as {flops end error}
proc trace_chain {net from} {
  set flops {}
  set seen  {}
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops "" "$from is not connected"]
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      return [list $flops "" "$from reaches no scan pin"]
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {
        lassign $load kind target
        expr {$kind eq "flop" ? "[$target getName]/SI" : $target}
      }]
      return [list $flops "" "$from reaches [llength $loads] scan pins: [lrange $names 0 3]"]
    }
    lassign [lindex $loads 0] kind target
    if {$kind ne "flop"} {
      return [list $flops $target ""]
    }
    if {[dict exists $seen $target]} {
      return [list $flops "" "chain loops at [$target getName]"]
    }
    dict set seen $target 1
    lappend flops $target
    set from [$target getName]/QN
    set net  [[$target findITerm QN] getNet]
  }
}

# Clock port of a flop, through repeaters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set pins [repeater_pins $gate]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[llength $pins]} {
      set net [[$gate findITerm [lindex $pins 0]] getNet]
    } else {
      break
    }
  }
  return ""
}

# Chain i runs from scan_in[i] to scan_out[i] on one clock, with as many
# chains on each clock as specified, and every scan flop lies on a chain.
# At the top, the bits after its own chains pass through each bank.
proc check_chains {chains {banks {}}} {
  global block chain_limit stage odb_file bank_chains
  set name [file tail $odb_file]
  if {$stage eq "placed"} {
    puts "n/a   chains not judged on $name, they are stitched at the clock-tree stage"
    return
  }
  if {$stage ne "stitched"} {
    fail "cannot tell whether $name holds stitched chains, set FLOORPLAN_STAGE to placed or stitched"
    return
  }

  # Own chains
  set before [llength $::failures]
  set own    [tcl::mathop::+ {*}[dict values $chains]]
  set counts [dict map {clock count} $chains { expr 0 }]
  set longest 0
  set chained {}
  for {set index 0} {$index < $own} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      fail "chain $index: no port scan_in\[$index\]"
      continue
    }
    lassign [trace_chain [$port getNet] "scan_in\[$index\]"] flops end error
    foreach flop $flops {
      dict set chained $flop 1
    }
    set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
    if {$error ne ""} {
      fail "chain $index: $error"
    } elseif {$end ne "scan_out\[$index\]"} {
      fail "chain $index ends at $end, not scan_out\[$index\]"
    } elseif {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
      fail "chain $index holds [llength $flops] flops, 1 to $chain_limit allowed"
    } elseif {"" in $clocks} {
      fail "chain $index has flops whose clock reaches no port"
    } elseif {[llength $clocks] != 1 || ![dict exists $counts $clocks]} {
      fail "chain $index runs on [join $clocks { and }]"
    } else {
      dict incr counts $clocks
      set longest [expr {max($longest, [llength $flops])}]
    }
  }
  set summary {}
  dict for {clock count} $chains {
    if {[dict get $counts $clock] != $count} {
      fail "[dict get $counts $clock] good chains on $clock, $count required"
    }
    lappend summary "[dict get $counts $clock] on $clock"
  }

  set loose {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $chained $inst]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] scan flops on no chain: [lrange $loose 0 3]"
  }
  if {[llength $::failures] == $before} {
    pass "$own chains ([join $summary {, }]), [dict size $chained] flops, longest $longest"
  }

  # Bank chains
  set before [llength $::failures]
  set bank_ports [tcl::mathop::+ {*}[dict values $bank_chains]]
  foreach inst $banks {
    if {![regexp {^u_bank([0-9]+)$} [$inst getName] -> bank]} {
      fail "bank [$inst getName] has no number"
      continue
    }
    for {set pin 0} {$pin < $bank_ports} {incr pin} {
      set bit [expr {$own + $bank_ports * $bank + $pin}]
      set paths [list \
        [$block findBTerm "scan_in\[$bit\]"] "scan_in\[$bit\]" "[$inst getName]/scan_in\[$pin\]" \
        [$inst findITerm "scan_out\[$pin\]"] "[$inst getName]/scan_out\[$pin\]" "scan_out\[$bit\]"]
      foreach {start from to} $paths {
        if {$start eq "NULL"} {
          fail "no pin $from"
          continue
        }
        lassign [trace_chain [$start getNet] $from] flops end error
        if {$error ne ""} {
          fail $error
        } elseif {$end ne $to || [llength $flops]} {
          fail "$from reaches $end through [llength $flops] top flops, not $to directly"
        }
      }
    }
  }
  if {[llength $banks] && [llength $::failures] == $before} {
    pass "[expr {$bank_ports * [llength $banks]}] bank chains through [llength $banks] banks"
  }

  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr ports
    }
  }
  set expected [expr {$own + $bank_ports * [llength $banks]}]
  if {$ports != $expected} {
    fail "$ports scan_in ports, $expected expected"
  }
}

# ============================================================================
# Bank
# ============================================================================

if {$level eq "btb_bank"} {
  if {[rule utilization]} {
    set util [utilization]
    if {abs($util - $bank_util) > $bank_util_margin} {
      fail [format "utilization %.1f%%, outside %.0f%% +-%.0f" [expr {100 * $util}] [expr {100 * $bank_util}] [expr {100 * $bank_util_margin}]]
    } else {
      pass [format "utilization %.1f%%" [expr {100 * $util}]]
    }
  }

  if {[rule srams]} {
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
  }

  if {[rule pins]} {
    check_pin_edge south
  }
  if {[rule layers]} {
    check_layers $bank_top_layer
  }
  if {[rule chains]} {
    check_chains $bank_chains
  }
}

# ============================================================================
# Top
# ============================================================================

if {$level eq "btb_top"} {
  if {[rule aspect]} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - $top_aspect) > $aspect_margin * $top_aspect} {
      fail [format "aspect %.3f, not %.1f" $aspect $top_aspect]
    } else {
      pass [format "aspect %.3f" $aspect]
    }
  }

  # Banks 0 to 3 north R0 from west, 4 to 7 south MX from east
  if {[rule banks]} {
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
  }

  if {[rule pins]} {
    dict for {edge patterns} $top_pin_sides {
      check_pin_edge $edge $patterns
    }
  }
  if {[rule layers]} {
    check_layers $top_signal_layer 0
  }

  # Chains through every bank present, the banks rule counts them
  if {[rule chains]} {
    set names {}
    foreach inst [macros] {
      if {[[$inst getMaster] getName] eq "btb_bank"} {
        lappend names [$inst getName]
      }
    }
    set banks [lmap name [lsort -dictionary $names] { $block findInst $name }]
    if {[llength $banks] == 0 && $stage ne "placed"} {
      fail "no btb_bank instance to trace the bank chains through"
    }
    check_chains $top_chains $banks
  }
}

if {$level ni {btb_bank btb_top}} {
  fail "no rules for level $level"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] rules failed"
  exit 1
}
puts "check_floorplan: all rules met"
