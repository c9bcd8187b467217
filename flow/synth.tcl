# ============================================================================
# synth.tcl : Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/platform.tcl

set design    $::env(DESIGN)
set rtl_dir   $::env(RTL_DIR)
set out_dir   $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $out_dir

# Libraries as black boxes
set slow_libs [concat [platform_libs slow] [macro_libs]]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
set sources [concat [lsort [glob $rtl_dir/*_pkg.sv]] \
                    [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] *_pkg.sv]]]
set slang_args [list --best-effort-hierarchy --top $design -D SYNTHESIS --ignore-assertions]
foreach {name value} [split [string map {= " "} [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]]] {
  lappend slang_args -G $name=$value
}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# The bank's taken-bit pick and the top's loop steering are mapped on their
# own. Flat, their cones start at arrival zero like every other, and the
# mapper trades their depth for area. The lookup tags keep their own
# register, which a flat netlist merges with the lookup PC. The bank's
# lookup stage is mapped apart as well, against its own target below.
setattr -mod -set keep_hierarchy 1 btb_bank_pick* btb_steer* btb_lookup_tags* btb_bank_lookup*

# Coarse synthesis, flat below the top
synth -top $design -flatten -noabc -run :fine
opt -purge

# Register arrays as flops with their write enables, so that the gates
# below cover them too. The bank's arrays stay as they are: the bank sits
# behind its root gate, and its pseudo-LRU row enables come late off lkp_sel.
# Flops are split to single bits first, so that the size limit of the gate
# pass counts flops, not register words.
if {$design ne "btb_bank"} {
  memory_map
  opt -full
  simplemap {t:$dffe} {t:$sdffe} {t:$sdffce}
}

# Clock gates for register groups with a shared enable
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Fine synthesis with fast carry chains
synth -top $design -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping for delay
# The platform's abc_area script maps for delay, abc_speed for area.
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib [platform_libs slow] {
  lappend liberty_args -liberty $lib
}
# lkp_pc enters the bank's lookup stage at 0.55 T, so the 40-bit increment
# of its base has less than half the period. Mapped against the whole
# period it became a chain of 19 AND gates, 470 ps from the pin (run 67).
# The stage is mapped first against 0.40 T, and the second pass leaves its
# cells as they are.
if {$design eq "btb_bank"} {
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D [expr {round(0.40 * $period_ps)}] btb_bank_lookup*
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $period_ps

# Clean up and tie cells
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports and netlist
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex [macro_libs] 0]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# OpenROAD reads no parameters on a hardened block, so drop them
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set channel [open $out_dir/1_synth.v]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*(\S+) #\($} $line -> module] && $module in $::env(SYNTH_BLACKBOX)} {
      set skipping 1
      continue
    }
    if {$skipping} {
      if {[regexp {^\s*\) (\S+) \($} $line -> instance]} {
        lappend kept "  $module $instance ("
        set skipping 0
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $out_dir/1_synth.v w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
