# ============================================================================
# flat_timing.tcl : top and eight banks timed flat in sta
# ============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out_dir  $::env(FLAT_OUT)
set banks    {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set began    [clock milliseconds]
file mkdir $out_dir

proc step {text} {
  puts [format "flat: %4.0f s %s" [expr {([clock milliseconds] - $::began) / 1000.0}] $text]
}

# Times from the timer are in seconds, figures in ps
proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc write_file {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# Partition of a pin: top or u_bankN
proc domain {pin} {
  if {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> bank]} {
    return $bank
  }
  return top
}

# Partitions the data part of a path runs through, in order
proc route {path start} {
  set pins [$path pins]
  set last [lsearch -exact $pins $start]
  set domains {}
  foreach pin [lreverse [lrange $pins 0 [expr {$last < 0 ? "end" : $last}]]] {
    set name [domain $pin]
    if {$name ne [lindex $domains end]} {
      lappend domains $name
    }
  }
  return [join $domains " > "]
}

# Leaf pins and ports on a net, split into its driver and its loads
proc net_pins {hierarchical_pin} {
  set driver ""
  set loads {}
  set pins [$hierarchical_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} continue
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
      set direction [expr {$direction eq "input" ? "output" : "input"}]
    }
    if {$direction eq "output"} {
      set driver $pin
    } elseif {$direction eq "input"} {
      lappend loads $pin
    }
  }
  $pins finish
  return [list $driver $loads]
}

# Unannotated drivers whose nets carry a timed signal. Spare cells have
# no loads and their ties hold constants, so neither is counted.
proc unannotated_of_note {report} {
  set found {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      lappend found $name
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[llength [lindex [net_pins $pin] 1]]} {
      lappend found $name
    }
  }
  return $found
}

# Latest clk-launched arrival (max) or earliest required time (min) at a
# pin. Every clk tag carries the pending crossing bound, so a required time
# may come from that bound rather than a clk register. check_bound tells
# the two apart.
proc clk_time {pin side} {
  set best ""
  if {$side eq "min"} {
    # Required times are found on demand, so the pin's slack is asked for
    # first. Without it u_bank0/prd_block read a required time of 0 (run 50).
    get_property $pin slack_max
  }
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk [v^] } [$path tag]]} continue
      set time [expr {$side eq "max" ? [$path arrival] : [$path required]}]
      if {abs($time) > 1.0} continue
      # A required time of exactly zero is one that was never found
      if {$side eq "min" && $time == 0.0} {
        error "no required time found at [get_full_name $pin] for [$path tag]"
      }
      if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
        set best $time
      }
    }
    $paths finish
  }
  return $best
}

# Capture of the worst setup path through a pin: clk, or the bound
proc check_bound {pin} {
  if {$pin eq ""} {
    return none
  }
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    return bound
  }
  return [get_name [$end target_clk]]
}

# Mean register latency of one partition, top or u_bankN
proc mean_latency {latencies partition} {
  set times {}
  dict for {pin corners} $latencies {
    if {[domain $pin] eq $partition} {
      lappend times {*}[dict values $corners]
    }
  }
  if {![llength $times]} {
    error "no clk registers found in $partition"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

if {[catch {

# ============================================================================
# Libraries and netlists
# ============================================================================

source flow/lib/platform.tcl
suppress_msg 1212

# Sequential views come mended from flat_timing.sh, for the clock gates.
# Sorted, so that of two files with one library name the older is read.
foreach lib [lsort [concat [platform_libs $corner] [macro_libs]]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(FLAT_LIBERTY)/[file tail $lib]
    if {![file exists $lib]} {
      error "no mended view $lib"
    }
  }
  read_liberty $lib
}

read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design btb_top
step "linked [llength [get_cells -hierarchical *]] instances"

foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {$cell eq "" || [get_property $cell ref_name] ne "btb_bank"} {
    error "$bank is not an instance of btb_bank"
  }
  if {![llength [get_cells -quiet $bank/*]]} {
    error "$bank is empty, so the bank netlist was not linked"
  }
}
set extra {}
foreach cell [get_cells -quiet -filter "ref_name == btb_bank" *] {
  if {[get_full_name $cell] ni $banks} {
    lappend extra [get_full_name $cell]
  }
}
if {[llength $extra]} {
  error "btb_bank instances not timed here: $extra"
}

# ============================================================================
# Parasitics
# ============================================================================

foreach {spef level} [list $::env(FLAT_TOP_SPEF) btb_top $::env(FLAT_BANK_SPEF) btb_bank] {
  set design [lindex [exec grep -m1 {^\*DESIGN} $spef] 1]
  if {$design ne $level} {
    error "$spef holds $design, not $level"
  }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
step "read the top SPEF and [llength $banks] bank SPEF copies"

report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set report [read_file $out_dir/annotation.txt]
foreach kind {unannotated {partially unannotated}} {
  if {![regexp "Found (\\d+) $kind drivers" $report -> count]} {
    error "no count of $kind drivers in the annotation report"
  }
  set annotation_count($kind) $count
}
set unannotated [unannotated_of_note $report]
step "$annotation_count(unannotated) unannotated and $annotation_count(partially unannotated)\
  partly annotated drivers, [llength $unannotated] with timed loads"
if {[llength $unannotated]} {
  write_file $out_dir/unannotated.txt [join $unannotated \n]\n
  error "[llength $unannotated] drivers with timed loads lack parasitics (unannotated.txt)"
}

# ============================================================================
# Constraints
# ============================================================================

# Set ahead of the SDC, whose mean clock arrival times the whole design.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SRAM has only a typical view. The bank SDC, which is not read here,
# gives it twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
step "read $::env(FLAT_SDC) in $mode mode"

foreach clock {clk ring_clk} {
  if {![[sta::find_clock $clock] is_propagated]} {
    error "$clock is not propagated"
  }
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns  [sta::worst_slack_cmd max]
set hold_wns   [sta::worst_slack_cmd min]
set setup_tns  [sta::total_negative_slack_cmd max]
set hold_tns   [sta::total_negative_slack_cmd min]
set setup_fail [sta::endpoint_violation_count max]
set hold_fail  [sta::endpoint_violation_count min]
set endpoints  [sta::endpoint_count]
step "setup [ps $setup_wns] ps, hold [ps $hold_wns] ps"

check_setup -unconstrained_endpoints -verbose > $out_dir/unconstrained.txt
set unconstrained [regexp -all -line {^  \S} [read_file $out_dir/unconstrained.txt]]

set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 1 > $out_dir/paths_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 1 > $out_dir/paths_hold.txt

# Worst endpoints and the partitions their paths run through. Path ends
# are used at once, since a later timing command frees them.
set worst [open $out_dir/worst_paths.tsv w]
puts $worst "check\tslack_ps\tstartpoint\tendpoint\troute"
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 19] {
    set path [$end path]
    set launch [[$path start_path] pin]
    puts $worst [join [list $check [ps [$end slack]] [get_full_name $launch] \
      [get_full_name [$end pin]] [route $path $launch]] \t]
  }
}
close $worst
step "worst paths written"

# Slack on both sides of the registers that take the bank's late clock,
# for flow/btb_bank/late_clock.tcl (scripts/late_clock.py)
set late [open $out_dir/late_registers.tsv w]
puts $late "bank\tregister\tsetup_in_ps\tsetup_out_ps\thold_in_ps\thold_out_ps"
foreach bank $banks {
  foreach register [get_cells "$bank/prd_*_reg $bank/touch_way*_reg"] {
    set name [get_full_name $register]
    set row [list $bank [string range $name [string length $bank/] end]]
    # pin properties are in the user's unit, ps
    foreach side {max min} {
      set in [get_property [get_pins $name/D] slack_$side]
      lappend row [expr {[finite $in] ? [format %.1f $in] : "INF"}]
      set out INF
      foreach pin [get_pins -quiet "$name/Q $name/QN"] {
        set slack [get_property $pin slack_$side]
        if {[finite $slack] && ($out eq "INF" || $slack < $out)} {
          set out $slack
        }
      }
      lappend row [expr {$out eq "INF" ? "INF" : [format %.1f $out]}]
    }
    puts $late [join $row \t]
  }
}
close $late

# ============================================================================
# Bank boundary
# ============================================================================

# Register latencies. The bank's own SDC leaves its SRAMs out of the mean,
# while the top's, read here, finds them and the bank registers too.
set latencies {}
set top_ports_latency ""
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[info exists ::clock_arrival::chosen(clk,[get_full_name $pin])]} {
    set top_ports_latency [lindex $corners 1]
  }
  if {[[[$pin instance] cell] name] ne "fakeram_256x128"} {
    dict set latencies $pin $corners
  }
}
if {$top_ports_latency eq ""} {
  error "no reference register for the top's clk ports"
}
set top_mean [mean_latency $latencies top]
foreach bank $banks {
  set mean($bank) [mean_latency $latencies $bank]
}
step "clk mean latency [ps $top_mean] ps at the top's registers,\
  [ps $top_ports_latency] ps at the register that the top's ports refer to"

# Slack at the far side of every bank pin. For the budgets, the clk arrival
# at the loads inside (inputs) or the required time at the driver inside
# (outputs), less the mean clk latency of that bank's registers.
set budget_session [expr {$mode eq "func" && $corner eq "slow"}]
set boundary [open $out_dir/boundary.tsv w]
puts $boundary "bank\tport\tdirection\tsetup_ps\thold_ps\tfigure_ps\tmean_ps\tcapture\tpin"
set boundary_pins {}
foreach bank $banks {
  set rows {}
  set worst_output {}
  foreach port [get_pins $bank/*] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [sta::is_clock $port]} continue
    lassign [net_pins $port] driver loads
    if {$driver eq ""} continue
    set inside_driver [expr {[domain $driver] eq $bank}]
    set setup ""
    set hold ""
    set time ""
    set far_pin ""
    foreach load $loads {
      if {([domain $load] eq $bank) == $inside_driver} continue
      if {[sta::is_clock $load] || [sta::pin_sim_logic_value $load] in {0 1}} continue
      set slack [get_property $load slack_max]
      if {[finite $slack] && ($setup eq "" || $slack < $setup)} {
        set setup $slack
        set far_pin $load
      }
      set slack [get_property $load slack_min]
      if {[finite $slack] && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
      if {$direction eq "input" && $budget_session} {
        set arrival [clk_time $load max]
        if {$arrival ne "" && ($time eq "" || $arrival > $time)} {
          set time $arrival
        }
      }
    }
    if {$setup eq "" && $hold eq ""} continue
    if {$direction eq "output" && $inside_driver && $budget_session} {
      set time [clk_time $driver min]
    }
    set figure [expr {$time eq "" ? "-" : [ps [expr {$time - $mean($bank)}]]}]
    set name [get_name $port]
    lappend rows [list $name $direction [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
      [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $figure $far_pin $driver]
    if {$far_pin ne ""} {
      lappend boundary_pins [list $far_pin $setup $hold]
    }

    # Earliest required time of each output bus, checked for its capture
    regsub {\[\d+\]$} $name {} base
    if {$direction eq "output" && $figure ne "-" &&
        (![dict exists $worst_output $base] || $figure < [lindex [dict get $worst_output $base] 0])} {
      dict set worst_output $base [list $figure $name]
    }
  }
  set captured {}
  if {$budget_session} {
    dict for {base entry} $worst_output {
      set row [lsearch -exact -index 0 -inline $rows [lindex $entry 1]]
      dict set captured [lindex $entry 1] [check_bound [lindex $row 6]]
    }
  }
  foreach row $rows {
    lassign $row name direction setup hold figure far_pin
    set capture [expr {[dict exists $captured $name] ? [dict get $captured $name] : "-"}]
    puts $boundary [join [list $bank $name $direction $setup $hold $figure [ps $mean($bank)] $capture \
      [expr {$far_pin eq "" ? "-" : [get_full_name $far_pin]}]] \t]
  }
}
close $boundary
step "bank boundary written, [llength $boundary_pins] pins"

# Worst paths across a bank pin, through the worst far pins, each pair of
# start and end points once
set boundary_setup ""
set boundary_hold ""
foreach {check index side} {setup 1 max hold 2 min} {
  set ranked [lsort -real -index $index [lsearch -all -inline -not -exact -index $index $boundary_pins {}]]
  if {[llength $ranked]} {
    set boundary_$check [format %.1f [lindex $ranked 0 $index]]
  }
  set file $out_dir/paths_boundary_$check.txt
  write_file $file ""
  set seen {}
  foreach entry [lrange $ranked 0 19] {
    set pin [lindex $entry 0]
    set end [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} continue
    set pair "[get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]"
    if {$pair in $seen} continue
    lappend seen $pair
    report_checks -through $pin -path_delay $side -format full_clock_expanded -fields $fields -digits 1 >> $file
    if {[llength $seen] == 5} break
  }
}
step "boundary paths written"

# ============================================================================
# Result
# ============================================================================

set problems {}
if {$setup_wns < 0} {
  lappend problems "setup"
}
if {$hold_wns < 0} {
  lappend problems "hold"
}
if {$unconstrained} {
  lappend problems "$unconstrained unconstrained endpoints"
}
if {$boundary_setup eq "" || $boundary_hold eq ""} {
  lappend problems "no timed bank pins"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]

set result [list $mode $corner [ps $setup_wns] [ps $setup_tns] $setup_fail [ps $hold_wns] [ps $hold_tns] \
  $hold_fail $boundary_setup $boundary_hold $endpoints $unconstrained $annotation_count(unannotated) \
  [ps $top_mean] [ps $top_ports_latency] $verdict [join $problems {, }]]
write_file $out_dir/result.tsv [join $result \t]\n
step "$verdict [join $problems {, }]"

} message]} {
  puts $::errorInfo
  puts "Error: $message"
  exit 1
}
