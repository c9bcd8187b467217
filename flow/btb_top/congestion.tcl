# ============================================================================
# congestion.tcl : top global-route congestion picture
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $build_dir/5_1_groute.odb

# The banks read as full, since the top routes nothing over them below M7
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $build_dir/btb_top_congestion.png
