# ============================================================================
# setup.tcl : bank settings shared by every stage
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib flow.tcl]

set design    btb_bank
set sdc       $repo_dir/constraints/btb_bank.sdc
set build_dir $build_root/btb_bank
set corners   {slow}
set both_corners {slow fast}

# Hardened blocks inside this level
set block_lefs {}
set block_libs {}

# Endpoints allowed to stay unconstrained
set waived_endpoints {}

# Outline
# The top is twice as wide as tall, with 12 um channels and a spine of at
# least 40 um, so a bank is about 13 um wider than tall. The core holds the
# SRAMs and the placed cells at 54%. Height is a multiple of 2.16 um (rows
# and M4 pitch), width a multiple of 0.432 um (sites and M5 pitch). Two rows
# above and below the core keep the edge rails' vias inside the die.
set die_width    136.512
set die_height   123.120
set core_margin  0.540

# SRAM row along the north edge, west to east
set sram_order {
  g_half[0].u_meta.u_ram
  g_half[0].u_target.u_ram
  g_half[1].u_meta.u_ram
  g_half[1].u_target.u_ram
}
set sram_halo_x  1.5
set sram_halo_y  1.08

# Routing
set signal_layers  M2-M6
set clock_layers   M4-M6
set pin_layer      M5
set supply_layer   M6

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Scan chains, by clock, stitched in bands of this height
set scan_chains       {clk 5 ring_clk 1}
set scan_band         4.32
set scan_group_limit  16
set sync_first_stages {*_sync.meta_reg}

# Clock tree
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_root_gate   u_clock_gate.u_icg
set gate_tree_fanout  10
set gate_cluster_size 10
set macro_clock_pins  {clk}
set late_registers    {prd_*_reg touch_way*_reg}

# Port buffer of each taken bit
set taken_buffer  BUFx16f_ASAP7_75t_SL

# Fence of the taken-bit cone at placement: rows above the pin edge and
# cell density inside
set cone_rows     48
set cone_density  0.6

# Repair margins
set setup_margin  10
set hold_margin   5

# Global route
set layer_adjustment      0.25
set critical_nets_percent 10

# Fill
set fill_cells    [concat {*}[lmap vt $vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
