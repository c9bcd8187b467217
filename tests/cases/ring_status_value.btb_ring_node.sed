# ===========================================================================
# ring_status_value.btb_ring_node.sed : STATUS captured with bit 7 inverted
# ===========================================================================

s/status <= stat_data\[7:0\];/status <= stat_data[7:0] ^ 8'h80;/
