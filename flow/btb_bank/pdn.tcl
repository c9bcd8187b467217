# ============================================================================
# pdn.tcl : bank power grid up to the M6 supply pins
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $build_dir/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# M6 straps carry the block pins, where the top lands from M7
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are M4 rails across the macro, reached by M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -orient R0 -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies {VDD VSS} floorplan
save_stage $build_dir/3_pdn.odb
