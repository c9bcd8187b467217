#!/usr/bin/env tclsh
# ============================================================================
# check_top_settings.tcl : top pin sides and routing layers in the flow
# ============================================================================

# Rules, sides as set_io_pin_constraint names them
set pin_sides {left {fetch_* redirect_* pred_*} bottom {resolve_*}}
set top_level 7
set edge_names {left west right east top north bottom south}

set flow_dir [expr {[llength $argv] ? [lindex $argv 0] : "flow/btb_top"}]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}
proc pass {message} {
  puts "pass  $message"
}

# Text of a flow file with continued lines joined
proc flow_text {name} {
  global flow_dir
  set path $flow_dir/$name
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    puts "check_top_settings: $path missing"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [regsub -all {\\\n\s*} $text " "]
}

# ============================================================================
# Routing layers
# ============================================================================

set setup [flow_text setup.tcl]
set layers {}
foreach name {signal_layers clock_layers pin_layer_h pin_layer_v} {
  if {![regexp -line "^set\\s+$name\\s+(\\S+)\\s*$" $setup -> value]} {
    fail "setup.tcl sets no $name"
    continue
  }
  dict set layers $name $value
}

# Layer options of every command that routes or places pins, with the
# setup's variables filled in
set commands 0
foreach file [lsort [glob -nocomplain -directory $flow_dir *.tcl]] {
  set text [flow_text [file tail $file]]
  foreach line [regexp -all -inline -line {^\s*(?:set_routing_layers|place_pins?|global_route|detailed_route)\s.*$} $text] {
    incr commands
    foreach {match option value} [regexp -all -inline {\s(-(?:signal|clock|hor_layers|ver_layers|layer|layers|top_routing_layer|max_routing_layer))\s+(\S+)} $line] {
      if {[regexp {^\$(\w+)$} $value -> variable]} {
        if {![dict exists $layers $variable]} {
          fail "[file tail $file]: $option takes \$$variable, which setup.tcl does not set"
          continue
        }
        set value [dict get $layers $variable]
      }
      set levels [regexp -all -inline {M([0-9]+)} $value]
      if {![llength $levels]} {
        fail "[file tail $file]: $option $value names no layer"
        continue
      }
      foreach {match level} $levels {
        if {$level > $top_level} {
          fail "[file tail $file]: $option $value reaches above M$top_level"
        }
      }
    }
  }
}
if {$commands == 0} {
  fail "no routing or pin command found in $flow_dir"
}
dict for {name value} $layers {
  foreach {match level} [regexp -all -inline {M([0-9]+)} $value] {
    if {$level > $top_level} {
      fail "$name $value reaches above M$top_level"
    }
  }
}
if {![llength $failures]} {
  pass "[join [lmap {name value} $layers { string cat "$name $value" }] {, }] and $commands routing and pin commands within M$top_level"
}

# ============================================================================
# Pin sides
# ============================================================================

set place [flow_text place.tcl]
set constraints {}
foreach line [regexp -all -inline -line {^\s*set_io_pin_constraint\s.*$} $place] {
  if {![regexp {\-region\s+"?(left|right|top|bottom):} $line -> side] ||
      ![regexp {\-pin_names\s+\[port_names\s+\{([^\}]*)\}\]} $line -> patterns]} {
    fail "place.tcl: unparsed pin constraint: [string trim $line]"
    continue
  }
  lappend constraints $side $patterns
}
if {![regexp -line {^\s*place_pins\s} $place]} {
  fail "place.tcl runs no place_pins"
}

# Each group must be named on its own side only, and no pattern of another
# side may match it or take it whole
dict for {side groups} $pin_sides {
  foreach group $groups {
    set found {}
    foreach {other patterns} $constraints {
      foreach pattern $patterns {
        if {[string match $pattern $group] || [string match $group $pattern]} {
          lappend found "$pattern [dict get $edge_names $other]"
        }
      }
    }
    set edge [dict get $edge_names $side]
    if {![llength $found]} {
      fail "$group has no pin constraint"
    } elseif {[lsort -unique $found] ne [list "$group $edge"]} {
      fail "$group placed by [join [lsort -unique $found] {, }], not $edge only"
    } else {
      pass "$group on the $edge edge"
    }
  }
}

if {[llength $failures]} {
  puts "check_top_settings: [llength $failures] rules failed"
  exit 1
}
puts "check_top_settings: all rules met"
