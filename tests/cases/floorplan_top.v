// ===========================================================================
// floorplan_top.v : small top with its own chains and two banks
// ===========================================================================

// The top's chains 0 to 4 run on clk and chain 5 on ring_clk, one flop
// each. Bits 6 to 11 pass through u_bank0 and bits 12 to 17 through u_bank1,
// each scan input through a port buffer.
module btb_top (clk, ring_clk, scan_en, fetch_valid, redirect_valid, resolve_valid, pred_valid,
                scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input fetch_valid;
  input redirect_valid;
  input resolve_valid;
  output pred_valid;
  input [17:0] scan_in;
  output [17:0] scan_out;

  wire [17:0] si;
  wire [5:0] last;

  // Port buffers
  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(si[0]));
  BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]), .Y(si[1]));
  BUFx2_ASAP7_75t_R scan_in_buffer_2 (.A(scan_in[2]), .Y(si[2]));
  BUFx2_ASAP7_75t_R scan_in_buffer_3 (.A(scan_in[3]), .Y(si[3]));
  BUFx2_ASAP7_75t_R scan_in_buffer_4 (.A(scan_in[4]), .Y(si[4]));
  BUFx2_ASAP7_75t_R scan_in_buffer_5 (.A(scan_in[5]), .Y(si[5]));
  BUFx2_ASAP7_75t_R scan_in_buffer_6 (.A(scan_in[6]), .Y(si[6]));
  BUFx2_ASAP7_75t_R scan_in_buffer_7 (.A(scan_in[7]), .Y(si[7]));
  BUFx2_ASAP7_75t_R scan_in_buffer_8 (.A(scan_in[8]), .Y(si[8]));
  BUFx2_ASAP7_75t_R scan_in_buffer_9 (.A(scan_in[9]), .Y(si[9]));
  BUFx2_ASAP7_75t_R scan_in_buffer_10 (.A(scan_in[10]), .Y(si[10]));
  BUFx2_ASAP7_75t_R scan_in_buffer_11 (.A(scan_in[11]), .Y(si[11]));
  BUFx2_ASAP7_75t_R scan_in_buffer_12 (.A(scan_in[12]), .Y(si[12]));
  BUFx2_ASAP7_75t_R scan_in_buffer_13 (.A(scan_in[13]), .Y(si[13]));
  BUFx2_ASAP7_75t_R scan_in_buffer_14 (.A(scan_in[14]), .Y(si[14]));
  BUFx2_ASAP7_75t_R scan_in_buffer_15 (.A(scan_in[15]), .Y(si[15]));
  BUFx2_ASAP7_75t_R scan_in_buffer_16 (.A(scan_in[16]), .Y(si[16]));
  BUFx2_ASAP7_75t_R scan_in_buffer_17 (.A(scan_in[17]), .Y(si[17]));
  BUFx2_ASAP7_75t_R pred_buffer (.A(last[0]), .Y(pred_valid));

  // Own chains
  SDFHx1_ASAP7_75t_R c0_reg (.CLK(clk), .D(fetch_valid), .SE(scan_en), .SI(si[0]), .QN(last[0]));
  SDFHx1_ASAP7_75t_R c1_reg (.CLK(clk), .D(redirect_valid), .SE(scan_en), .SI(si[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R c2_reg (.CLK(clk), .D(resolve_valid), .SE(scan_en), .SI(si[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R c3_reg (.CLK(clk), .D(fetch_valid), .SE(scan_en), .SI(si[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R c4_reg (.CLK(clk), .D(redirect_valid), .SE(scan_en), .SI(si[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R c5_reg (.CLK(ring_clk), .D(resolve_valid), .SE(scan_en), .SI(si[5]), .QN(scan_out[5]));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(last[0]), .Y(scan_out[0]));

  // Banks
  btb_bank u_bank0 (.clk(clk), .scan_in(si[11:6]), .scan_out(scan_out[11:6]));
  btb_bank u_bank1 (.clk(clk), .scan_in(si[17:12]), .scan_out(scan_out[17:12]));
endmodule
