# ============================================================================
# eco.tcl : first-miss change on the routed bank
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/backend.tcl

set frozen_dir $build_dir
set build_dir  $build_root/btb_bank_eco
file mkdir $build_dir/reports

set ::clock_tree_built 1
load_stage $frozen_dir/6_final.odb $both_corners $sdc
set_layers
set_parasitic_estimates
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Gate edits
# ============================================================================

# The edits come from the frozen netlist and the changed synthesized one,
# simulated side by side. The script stops unless every register of the
# patched netlist then has the changed next state.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/frozen.v
exec python3 $flow_dir/btb_bank/eco_patch.py \
  --frozen $build_dir/frozen.v --changed $build_dir/1_synth.v \
  --liberty $lib_dir --out $build_dir/eco_edits.tcl \
  --report $build_dir/reports/eco_patch.rpt >@ stdout 2>@ stderr
source $build_dir/eco_edits.tcl

set snapshot [netlist_snapshot]
set frozen_cells [llength [$block getInsts]]

# Names in the database keep the escapes of the Verilog
set net_by_name  {}
set inst_by_name {}
foreach net [$block getNets] {
  dict set net_by_name [string map {\\ {}} [$net getName]] $net
}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_net {name} {
  global net_by_name
  if {![dict exists $net_by_name $name]} {
    utl::error FLW 160 "net $name of the edits is not in the database"
  }
  return [dict get $net_by_name $name]
}

proc find_inst {name} {
  global inst_by_name
  if {![dict exists $inst_by_name $name]} {
    utl::error FLW 161 "cell $name of the edits is not in the database"
  }
  return [dict get $inst_by_name $name]
}

# Fill comes out, so that new cells find room beside their logic
remove_fillers
global_route -start_incremental

# New nets first, so that every edit can name them
foreach gate $eco_gates {
  lassign $gate name kind inputs output
  dict set net_by_name $output [odb::dbNet_create $block $output]
}

# Pins that move to the new nets
set moved_pins 0
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  incr moved_pins
}

# ============================================================================
# Spare gates
# ============================================================================

# Each new gate goes to the centre of the pins on its nets. The nearest
# unused spare of its kind within spare_reach um takes it. A gate that
# drives more than strong_fanout pins is a new, stronger cell, because a
# spare x1 gate would break the slew limit on the select nets. A gate that
# the edits give a master (select buffers, parity XOR) is a new cell of it.
set spare_reach   25
set strong_fanout 8
set strong_master {NAND2 NAND2x2_ASAP7_75t_R NOR2 NOR2x2_ASAP7_75t_R INV INVx4_ASAP7_75t_R}
set gate_pins     {NAND2 {A B} NOR2 {A B} INV {A} XOR2 {A B} XNOR2 {A B} BUF {A} OAI21 {A1 A2 B} OA21 {A1 A2 B}}
set plain_master  {NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R INV INVx1_ASAP7_75t_R}

proc pin_centre {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+$} [$inst getName]]} {
    lappend spares $inst
  }
}

set used_spares {}
set new_gates {}
foreach gate $eco_gates {
  lassign $gate name kind inputs output master
  set output_net [find_net $output]
  if {$kind eq "CELL"} {
    set input_pins [lmap pair $inputs { lindex $pair 0 }]
    set input_nets [lmap pair $inputs { find_net [lindex $pair 1] }]
  } else {
    set input_pins [dict get $gate_pins $kind]
    set input_nets [lmap input $inputs { find_net $input }]
  }
  set centre [pin_centre [concat $input_nets [list $output_net]]]
  set fanout [llength [$output_net getITerms]]

  set spare ""
  if {$master eq "" && $fanout <= $strong_fanout && $centre ne ""} {
    set distance 0
    foreach candidate $spares {
      if {$candidate in $used_spares || [[$candidate getMaster] getName] ne [dict get $plain_master $kind]} continue
      lassign [$candidate getLocation] x y
      set span [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$span <= [ord::microns_to_dbu $spare_reach] && ($spare eq "" || $span < $distance)} {
        set spare $candidate
        set distance $span
      }
    }
  }

  if {$spare ne ""} {
    # tie inputs off, logic on
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    set inst $spare
    lappend used_spares $spare
  } else {
    if {$master eq ""} {
      if {![dict exists $plain_master $kind]} {
        utl::error FLW 168 "gate $name of kind $kind has no master and no spare of its kind"
      }
      set master [dict get [expr {$fanout > $strong_fanout ? $strong_master : $plain_master}] $kind]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign $centre x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_gates $inst
  }
  foreach pin $input_pins net $input_nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output_net
}
utl::info FLW 162 "[llength $eco_gates] gates: [llength $used_spares] on spare gates ([join [lmap spare $used_spares { $spare getName }] {, }]), [llength $new_gates] new cells; $moved_pins pins moved"

# ============================================================================
# Dead gates
# ============================================================================

# Cells whose outputs no longer reach a pin or a port go, and their nets
# with them, until none is left. Unused spares and every register stay.
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^spare_\d+$} [$inst getName]] || [$master isSequential]} continue
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { incr read }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr read }
      }
    }
    if {$outputs && !$read} {
      lappend dead $inst
    }
  }
  return $dead
}

set swept {}
while {[llength [set dead [dead_cells]]]} {
  foreach inst $dead {
    lappend swept [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
utl::info FLW 163 "[llength $swept] dead cells removed: $swept"

# ============================================================================
# Sizing in the edited cones
# ============================================================================

# The new select settles behind the SRAM read, where the baseline select was
# a register, and the frozen merge cells behind it are small RVT cells (run
# 77: -154.4 ps at SS, 230 ps in five of them). Repair may resize the cells
# from the new gates to the registers and the drivers of the gates' inputs,
# and nothing else: it adds no buffer and every other cell is held.
proc cone_cells {gate_names} {
  set block [ord::get_db_block]
  set cone {}
  set frontier {}
  foreach name $gate_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict set cone [$inst getName] $inst
    lappend frontier $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && ![[$driver getMaster] isSequential] && [[$driver getMaster] getType] eq "CORE"} {
          dict set cone [$driver getName] $driver
        }
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {![$load isInputSignal] || [dict exists $cone [$other getName]]} continue
          set master [$other getMaster]
          if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
          dict set cone [$other getName] $other
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  return [dict values $cone]
}

set sized [cone_cells [concat [lmap gate $eco_gates { lindex $gate 0 }] [lmap spare $used_spares { $spare getName }]]]
set open {}
foreach inst $sized {
  dict set open [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $open [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
utl::info FLW 169 "sizing open to [llength $sized] cells of the edited cones"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp
foreach inst $held {
  $inst setDoNotTouch 0
}

# ============================================================================
# Places
# ============================================================================

set locked [lock_unchanged $snapshot]
detailed_placement
unlock $locked
check_placement -verbose

set added 0
set resized 0
set cells [lindex $snapshot 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $cells] {
  if {[string match FILLER* [lindex [dict get $cells $name] 0]]} continue
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set moved [moved_cells $snapshot]
set logic_cells [llength [lmap name [dict keys $cells] {
  expr {[string match FILLER* [lindex [dict get $cells $name] 0]] ? [continue] : $name}
}]]

# At most 2% of the bank's cells may move
set move_limit [expr {$logic_cells / 50}]
if {[llength $moved] > $move_limit} {
  utl::error FLW 164 "[llength $moved] cells moved, over the limit of $move_limit: [lrange $moved 0 19]"
}

# ============================================================================
# Wires
# ============================================================================

# The access points stored at global route are stale where cells moved or
# came in, and the router then stops on DRT-1231 or keeps violations there
pin_access
set changed  [changed_nets $snapshot]
set rerouted [destroy_wires $changed]
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build_dir/reports/6_eco_congestion.rpt
set attempts [detailed_route_changed $build_dir/reports/6_eco_drc.rpt]
set drc      [route_violations $build_dir/reports/6_eco_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/6_eco_antennas.rpt]
utl::info FLW 165 "eco: $added cells added, $removed removed, $resized resized, [llength $moved] moved (limit $move_limit), [llength $changed] nets changed, $rerouted re-routed"
utl::info FLW 166 "eco: $drc routing and $antennas antenna violations after $attempts detailed routes"
if {$drc || $antennas} {
  # kept for a look at the violations, under a name no stage reads
  write_db $build_dir/6_eco_failed.odb
  utl::error FLW 167 "eco left $drc routing and $antennas antenna violations; database in 6_eco_failed.odb"
}

# ============================================================================
# Fill and final views
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Database and DEF go out before extraction, which drops the router's patches
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v

# ============================================================================
# Timing with extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $both_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corners $build_dir/reports/6_final.rpt
