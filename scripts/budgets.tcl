# ============================================================================
# budgets.tcl : bank port budgets against the flat run
# ============================================================================

set out_dir  $::env(BUDGET_OUT)
set doc      $::env(BUDGET_DOC)
set banks    {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
file mkdir $out_dir

# Port groups: title, direction, base names
set groups {
  {fetch_taken}              input  {fetch_taken}
  {lkp_sel}                  input  {lkp_sel}
  {lkp_set0}                 input  {lkp_set0}
  {lkp_set1}                 input  {lkp_set1}
  {lkp_pc}                   input  {lkp_pc}
  {lkp_tag0}                 input  {lkp_tag0}
  {lkp_tag1}                 input  {lkp_tag1}
  {lkp_wake}                 input  {lkp_wake}
  {upd_* inputs}             input  {upd_*}
  {rst}                      input  {rst}
  {prd_*}                    output {prd_*}
  {upd_ready, upd_urgent}    output {upd_ready upd_urgent}
}

proc group_of {port direction} {
  regsub {\[\d+\]$} $port {} base
  foreach {title group_direction names} $::groups {
    if {$direction ne $group_direction} continue
    foreach name $names {
      if {[string match $name $base]} {
        return $title
      }
    }
  }
  return ""
}

proc ps {value} {
  format %.1f $value
}

# Paragraph at 78 columns
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# reStructuredText simple table
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines {}
  foreach cells [concat [list $header] $rows] {
    lappend lines [string trimright [join [lmap width $widths cell $cells { format %-*s $width $cell }] "  "]]
  }
  return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]
}

if {[catch {

# ============================================================================
# Budgets from the bank SDC
# ============================================================================

source flow/lib/platform.tcl
suppress_msg 1212
foreach lib [concat [platform_libs slow] [macro_libs]] {
  read_liberty $lib
}
read_verilog $::env(BUDGET_BANK_NETLIST)
link_design btb_bank

# Before the tree the port delays are plain values on clk.
set ::clock_tree_built 0
set ::env(SIGNOFF_MODE) func
read_sdc constraints/btb_bank.sdc
write_sdc -digits 3 $out_dir/btb_bank_func.sdc

set period [get_property [get_clocks clk] period]
set uncertainty ""
set delays {}
set file [open $out_dir/btb_bank_func.sdc]
foreach line [split [read $file] \n] {
  regexp {^set_clock_uncertainty -setup (\S+) clk$} $line -> uncertainty
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] (.*)\[get_ports \{(.+)\}\]$} \
        $line -> direction delay flags port]} continue
  if {![string match *-max* $flags]} continue
  set title [group_of $port $direction]
  if {$title ne ""} {
    dict lappend delays $title $delay
  }
}
close $file
if {$uncertainty eq ""} {
  error "no setup uncertainty on clk in the bank SDC"
}

# An output budget is the latest arrival that its port delay leaves.
foreach {title direction names} $groups {
  if {![dict exists $delays $title]} {
    error "no clk port delay in btb_bank.sdc for $title"
  }
  set values [lsort -unique -real [dict get $delays $title]]
  if {[llength $values] != 1} {
    error "ports of $title carry different delays: $values"
  }
  set delay [lindex $values 0]
  dict set budget $title [expr {$direction eq "input" ? $delay : $period - $uncertainty - $delay}]
  dict set fraction $title [format %.2f [expr {$delay / $period}]]
}

# ============================================================================
# Flat figures
# ============================================================================

# Worst figure of each group in each copy: latest input, earliest output
set figures {}
set means {}
set file [open $::env(BUDGET_BOUNDARY)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] bank port direction setup hold figure mean capture pin
  dict set means $bank $mean
  set title [group_of $port $direction]
  if {$title eq "" || $figure eq "-"} continue
  set key [list $title $bank]
  if {![dict exists $figures $key] ||
      ($direction eq "input" ? $figure > [lindex [dict get $figures $key] 0] : $figure < [lindex [dict get $figures $key] 0])} {
    dict set figures $key [list $figure $port $capture]
  }
}
close $file

# ============================================================================
# Check
# ============================================================================

set failures {}
set summary_rows {}
set group_tables {}
foreach {title direction names} $groups {
  set limit [dict get $budget $title]
  set rows {}
  set worst_margin ""
  set worst_bank ""
  foreach bank $banks {
    if {![dict exists $figures [list $title $bank]]} {
      error "no flat figure for $title in $bank"
    }
    lassign [dict get $figures [list $title $bank]] figure port capture
    # A required time from a crossing bound is no clk budget.
    if {$direction eq "output" && $capture ne "clk"} {
      error "the required time at $bank/$port comes from a $capture check, not a clk register"
    }
    set margin [expr {$direction eq "input" ? $limit - $figure : $figure - $limit}]
    if {$margin < 0} {
      lappend failures "$bank $title [ps $margin] ps"
    }
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_bank $bank
    }
    lappend rows [list $bank $port [ps $limit] [ps $figure] [ps $margin] [expr {$margin < 0 ? "fails" : "meets"}]]
  }
  lappend summary_rows [list $title $direction [dict get $fraction $title] [ps $limit] [ps $worst_margin] $worst_bank]
  lappend group_tables $title $direction $rows
}

# ============================================================================
# Document
# ============================================================================

set session $::env(BUDGET_SESSION)
set inputs [list $::env(BUDGET_TOP_NETLIST) $::env(BUDGET_BANK_NETLIST) $::env(BUDGET_TOP_SPEF) $::env(BUDGET_BANK_SPEF)]
set signoff_inputs [expr {[string match */layout/final.v [lindex $inputs 0]] && [string match */layout/final.v [lindex $inputs 1]] &&
  [string match */parasitics/SS.spef [lindex $inputs 2]] && [string match */parasitics/SS.spef [lindex $inputs 3]]}]

set text {}
lappend text \
  ".. ===========================================================================" \
  ".. bank_budgets.rst : bank port budgets against flat timing" \
  ".. ===========================================================================" \
  "" \
  ".. Generated by scripts/budgets.tcl (make budgets) from the flat func session" \
  ".. at SS in $session. Do not edit." \
  "" \
  "============================" \
  "Idabel-BTB bank port budgets" \
  "============================" \
  "" \
  "1 Design" \
  "========" \
  "" \
  [wrap "The bank is hardened once and timed alone against the port delays of\
    ``constraints/btb_bank.sdc``, which count from the mean clk arrival at its own\
    registers. Each of the eight copies sits at its own place on the spine and\
    sees its own arrivals and required times. The figures of every copy are taken\
    from flat timing of the whole design in func mode at SS and set against those\
    budgets here."] \
  "" \
  "2 Run" \
  "=====" \
  "" \
  [wrap "The top netlist ``[lindex $inputs 0]`` was linked with the bank netlist\
    ``[lindex $inputs 1]`` for u_bank0 to u_bank7 and timed in sta [sta::version]\
    with the SS libraries. The parasitics were ``[lindex $inputs 2]`` for the top\
    and ``[lindex $inputs 3]``, read once for each copy. Clocks were propagated\
    through the top's tree and each bank's, and ``constraints/btb_top.sdc`` was\
    read in func mode with a 10% derate on the SRAMs."]
if {!$signoff_inputs} {
  lappend text "" [wrap "These views do not all come from sign-off runs, so the\
    figures serve development only."]
}
lappend text \
  "" \
  [wrap "An input figure is the latest clk-launched arrival at the cells behind\
    the pin, less the mean clk arrival at that bank's flip-flops (the SRAMs and\
    clock gates are left out, as in the bank's own SDC). An output figure is the\
    earliest required time at the cell that drives the pin, less the same mean.\
    The bank's own wire to the pin is therefore counted on both sides, which errs\
    toward failure. An input meets its budget when the figure is at most the port\
    delay. An output budget is the latest arrival that the port delay leaves\
    (the period less [format %.0f $uncertainty] ps of setup uncertainty and the\
    delay), and the figure must be at least that."] \
  "" \
  [wrap "A required time at an output counts every path that leaves the pin,\
    including the part inside the copy that captures it. Where prd_* returns\
    through the top into the lookup inputs of the banks, a slow lookup path in\
    one copy therefore lowers the required times of the copies that feed it."] \
  "" \
  "The mean clk arrival at each copy's flip-flops is given in the next table." \
  "" \
  [table {copy {mean clk arrival (ps)}} [lmap bank $banks { list $bank [dict get $means $bank] }]] \
  "" \
  "3 Summary" \
  "=========" \
  "" \
  [wrap "The next table gives the budget of each port group and its smallest\
    margin over the eight copies. Port delays are fractions of the clk period\
    (T = [format %.0f $period] ps)."] \
  "" \
  [table {group direction {port delay (T)} {budget (ps)} {worst margin (ps)} copy} $summary_rows] \
  "" \
  "4 Port groups" \
  "============="

set number 0
foreach {title direction rows} $group_tables {
  incr number
  set heading "4.$number $title"
  if {$direction eq "input"} {
    set sentence "The latest arrival at the $title inputs of each copy is given in the next table."
    set figure {arrival (ps)}
  } else {
    set sentence "The earliest required time at the $title outputs of each copy is given in the\
      next table."
    set figure {required (ps)}
  }
  lappend text "" $heading [string repeat - [string length $heading]] "" [wrap $sentence] "" \
    [table [list copy {worst port} {budget (ps)} $figure {margin (ps)} result] $rows]
}
lappend text ""

set file [open $doc w]
puts -nonewline $file [join $text \n]
close $file

# ============================================================================
# Verdict
# ============================================================================

set lines [list "wrote $doc"]
foreach row $summary_rows {
  lappend lines [format "%-24s %-6s %5s T  budget %7s ps  worst margin %7s ps in %s" {*}$row]
}
if {[llength $failures]} {
  lappend lines "BANK BUDGETS FAIL: [join $failures {; }]"
} else {
  lappend lines "BANK BUDGETS PASS"
}
set file [open $out_dir/summary.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}

} message]} {
  puts "BANK BUDGETS FAIL: $message"
  exit 1
}
