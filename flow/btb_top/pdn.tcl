# ============================================================================
# pdn.tcl : top power grid, M8 and M9 mesh over the banks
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
# Spine and channel grid
# ============================================================================

# Via arrays between M6 and M7 and between M8 and M9 are spread out, since
# pdngen's default spacing breaks the cut rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Bank grid
# ============================================================================

# Each bank's M6 straps are joined from M7 straps across the bank
define_pdn_grid -name bank -voltage_domains CORE -macro -cells btb_bank \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

check_supplies {VDD VSS} floorplan
save_stage $build_dir/3_pdn.odb
