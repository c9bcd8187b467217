# ============================================================================
# scan.tcl : scan flop swap and clock gate test enables
# ============================================================================

# Replace every DFFHQNxN by SDFHxN of the same flavour, keeping its name,
# place and nets. SE goes to the scan enable port and SI to a tie-low net
# until the chains are stitched. odb swapMaster refuses masters with extra
# pins, so each flop is rebuilt.
proc swap_scan_flops {scan_enable_port tie_cell} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]

  set tie_net  [odb::dbNet_create $block scan_tie_low]
  set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
  [$tie_inst findITerm L] connect $tie_net

  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 20 "no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
    incr count
  }
  utl::info FLW 21 "$count flops swapped to scan flops"
  return $count
}

# Clock gates from synthesis have SE tied low. Open them in shift by
# driving SE from the scan enable.
proc connect_gate_test_enables {scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && ![tied_low $net]} continue
    $pin disconnect
    $pin connect $enable_net
    incr count
  }
  utl::info FLW 22 "$count clock gates take SE from $scan_enable_port"
}

proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
