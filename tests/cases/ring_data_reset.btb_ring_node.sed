# ===========================================================================
# ring_data_reset.btb_ring_node.sed : CTRL data cleared by the ring reset
# ===========================================================================

s/^    if (ctrl_start & ~ring_rst) begin$/    if (ring_rst) begin\n      ctrl_data <= 3'b000;\n    end else if (ctrl_start) begin/
