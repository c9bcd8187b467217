# ============================================================================
# floorplan_cases.tcl : small databases for the floorplan rule cases
# ============================================================================

# CASE names the database (bank_* or top_*), OUT_DIR its folder
set case      $::env(CASE)
set out_dir   $::env(OUT_DIR)/$case
set cases_dir [file dirname [file normalize [info script]]]
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set level     [lindex [split $case _] 0]
file mkdir $out_dir

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bank block of the small top, 20 um square with its pins on M4
if {$level eq "top"} {
  set lef [open $out_dir/btb_bank.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO btb_bank\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 20 BY 20 ;"
  set y 1.0
  foreach {pin direction} {clk INPUT scan_in INPUT scan_out OUTPUT} {
    foreach name [expr {$pin eq "clk" ? "clk" : [lmap bit {0 1 2 3 4 5} { string cat $pin \[$bit\] }]}] {
      puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;"
      puts $lef [format "        RECT 0 %.3f 0.2 %.3f ;\n    END\n  END %s" $y [expr {$y + 0.024}] $name]
      set y [expr {$y + 0.96}]
    }
  }
  puts $lef "END btb_bank\n\nEND LIBRARY"
  close $lef
  read_lef $out_dir/btb_bank.lef
}

read_verilog $cases_dir/floorplan_$level.v
link_design btb_$level
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]

# ============================================================================
# Outline and pins
# ============================================================================

set width  60.0
set height 30.0
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 1 1.08 [expr {$width - 1}] [expr {$height - 1.08}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [expr {$level eq "bank" ? "M2-M6" : "M2-M7"}]

# Every bank pin south. At the top, fetch, redirect and prediction west,
# resolution south, clocks north and scan east.
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side south
  if {$level eq "top"} {
    switch -glob $name {
      fetch_* - redirect_* - pred_* { set side west }
      resolve_*                     { set side south }
      scan_in* - scan_out*          { set side east }
      default                       { set side north }
    }
  }
  dict set sides $name $side
}
switch $case {
  top_pred_north   { dict set sides pred_valid north }
  top_resolve_west { dict set sides resolve_valid west }
}
set offsets {west 2 east 2 north 2 south 2}
dict for {name side} $sides {
  set offset [dict get $offsets $side]
  dict set offsets $side [expr {$offset + 1.0}]
  set location [dict get [list west [list 0 $offset] east [list $width $offset] \
    south [list $offset 0] north [list $offset $height]] $side]
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size {0.048 0.048}
}

# Top supply strap on M9, which the top's layer rule allows
if {$level eq "top"} {
  set supply [odb::dbNet_create $block VDD]
  $supply setSpecial
  $supply setSigType POWER
  set strap [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $strap [$tech findLayer M9] 0 4000 [expr {round($width * 1000)}] 5600 STRIPE
}

# ============================================================================
# Case edits
# ============================================================================

proc tie_low {inst_name pin} {
  global block db
  set net [$block findNet case_tie_low]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block case_tie_low]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
    [$tie findITerm L] connect $net
  }
  move_pin $inst_name $pin $net
}

proc move_pin {inst_name pin net} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc swap_pins {first first_pin second second_pin} {
  set block [ord::get_db_block]
  set first_net  [[[$block findInst $first] findITerm $first_pin] getNet]
  set second_net [[[$block findInst $second] findITerm $second_pin] getNet]
  move_pin $first $first_pin $second_net
  move_pin $second $second_pin $first_net
}

set stage_file [expr {$level eq "bank" ? "5_1_cts.odb" : "5_cts.odb"}]
switch $case {
  bank_placed - bank_unstitched {
    foreach inst [$block getInsts] {
      if {[$inst findITerm SI] ne "NULL"} {
        tie_low [$inst getName] SI
      }
    }
    if {$case eq "bank_placed"} {
      set stage_file 4_place.odb
    }
  }
  bank_broken  { tie_low c2_1_reg SI }
  bank_crossed { swap_pins scan_out_buffer_1 A scan_out_buffer_2 A }
  bank_clock   { move_pin c5_1_reg CLK [$block findNet clk] }
  top_chain    { tie_low c3_reg SI }
  top_bank     { swap_pins u_bank1 {scan_out[2]} u_bank1 {scan_out[3]} }
  top_limit    { set_routing_layers -signal M2-M8 }
  top_wire {
    # Signal wire from M7 up to M8
    set wire    [odb::dbWire_create [$block findNet {si[0]}]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M7] ROUTED
    $encoder addPoint 10000 10000
    $encoder addPoint 10000 12000
    $encoder addTechVia [$tech findVia VIA78]
    $encoder addPoint 14000 12000
    $encoder end
  }
  bank_good - top_good - top_pred_north - top_resolve_west {}
  default { utl::error CHK 20 "no case $case" }
}

write_db $out_dir/$stage_file
puts "case $case: $out_dir/$stage_file"
