# ============================================================================
# flow.tcl : shared OpenROAD procedures for every level
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set repo_dir [file dirname $flow_dir]
source $flow_dir/lib/platform.tcl

# Build folder, build/ unless BUILD_ROOT names another
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? [file normalize $::env(BUILD_ROOT)] : "$repo_dir/build"}]

# Threads, pinned so that runs repeat exactly
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ============================================================================
# Views
# ============================================================================

proc read_lefs {{extra {}}} {
  foreach lef [concat [platform_lefs] $extra] {
    read_lef $lef
  }
}

# Standard cells first, so the session works in ps and fF
proc read_libs {corners {extra {}}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [platform_libs $corner] [macro_libs] $extra] {
      read_liberty {*}$corner_args $lib
    }
  }
}

# Per-layer resistance and capacitance, clock wires on M5
proc set_parasitic_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ============================================================================
# Constraints
# ============================================================================

# Read the SDC and stop on any pattern that matched nothing.
proc read_constraints {sdc} {
  set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
  set log ""
  tee -variable log "read_sdc $sdc"
  set misses [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $misses]} {
    utl::error FLW 1 "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop. Data
# that reaches a clock pin through a clock gate shows as unconstrained too,
# so register clock pins are left out of the count, and so are pins whose
# arcs are all disabled by tied inputs. Names that match one
# of the waived patterns, where only * is a wildcard, are listed but pass.
proc check_constraints {report_file {waived {}}} {
  set setup_log ""
  tee -variable setup_log -quiet {check_setup -verbose -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}
  set paths_log ""
  tee -variable paths_log -quiet {report_checks -unconstrained -path_group unconstrained \
    -format end -group_path_count 1000000}

  set endpoints {}
  foreach {line name} [regexp -all -inline -line {^(\S+) \(\S+\)\s+INF} $paths_log] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ([get_property $pin is_register_clock] || [blocked_by_constant $pin])} continue
    lappend endpoints $name
  }

  # check_setup lists names under each warning
  set problems {}
  set section ""
  foreach line [split $setup_log \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![string match "*unconstrained endpoint*" $section]} {
        lappend problems $section
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoint*" $section]} {
      if {$name ni $endpoints} { lappend endpoints $name }
    }
  }

  set failing {}
  set passing {}
  foreach name $endpoints {
    set match 0
    foreach pattern $waived {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set match 1 }
    }
    lappend [expr {$match ? "passing" : "failing"}] $name
  }

  set channel [open $report_file w]
  puts $channel $setup_log
  puts $channel "[llength $failing] unconstrained endpoints"
  puts $channel [join $failing \n]
  puts $channel "[llength $passing] waived ($waived)"
  puts $channel [join $passing \n]
  close $channel
  if {[llength $failing] || [llength $problems]} {
    utl::error FLW 2 "constraints incomplete, [llength $failing] unconstrained endpoints, [llength $problems] other problems, see $report_file"
  }
  utl::info FLW 8 "constraints complete, [llength $passing] endpoints waived"
}

# True when tied inputs disable every timing arc out of the pin
proc blocked_by_constant {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set count 0
  set blocked 0
  while {[$edges has_next]} {
    set edge [$edges next]
    incr count
    if {[$edge is_disabled_constant]} {
      incr blocked
    }
  }
  $edges finish
  return [expr {$count > 0 && $blocked == $count}]
}

# ============================================================================
# Physical checks
# ============================================================================

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Every macro fixed, inside the core, on the grid and apart from the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set macros [macro_instances]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $errors]} {
    utl::error FLW 3 "illegal macro placement:\n[join $errors \n]"
  }
  utl::info FLW 4 "[llength $macros] macros placed legally"
}

# Every supply pin on a supply net, and each supply net a connected grid.
# Before placement only the grid itself is checked.
proc check_supplies {nets {stage placed}} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    utl::error FLW 5 "[llength $missing] supply pins unconnected, first: [lrange $missing 0 9]"
  }
  set grid_args [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net $nets {
    check_power_grid -net $net {*}$grid_args
  }
  utl::info FLW 6 "supplies [join $nets {, }] connected"
}

# ============================================================================
# Stages
# ============================================================================

# A routed stage reads its SPEF ahead of the SDC, because the SDC picks the
# register nearest the mean clock arrival as the port-delay reference, and
# sign-off picks it on extracted wires.
proc load_stage {odb corners sdc {extra_libs {}} {spef ""}} {
  read_db $odb
  read_libs $corners $extra_libs
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
    }
  }
  read_constraints $sdc
}

proc save_stage {odb} {
  write_db $odb
  utl::info FLW 7 "wrote $odb"
}

proc report_stage {report_file} {
  tee -file $report_file -quiet stage_reports
}

proc stage_reports {} {
  report_tns
  report_wns
  report_worst_slack -max
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout}
  report_design_area
}
