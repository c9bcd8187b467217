# ===========================================================================
# ring_data_reset.btb_ring_core.sed : STATUS data cleared by the side reset
# ===========================================================================

s/^    if (stat_start & ~side_rst) begin$/    if (side_rst) begin\n      stat_data <= 9'h000;\n    end else if (stat_start) begin/
