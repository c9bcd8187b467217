// ===========================================================================
// floorplan_bank.v : small bank with its six chains stitched
// ===========================================================================

// Chains 0 to 4 run on clk and chain 5 on ring_clk, two flops each. Chain 1
// passes a hold buffer, chain 2 sits behind a clock gate, and the link of
// chain 3 also drives the q port through an inverter.
module btb_bank (clk, ring_clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input d;
  output q;
  input [5:0] scan_in;
  output [5:0] scan_out;

  wire clk_tree, gated_clk, hold_1;
  wire [5:0] si, link, last;

  // Clocks
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_tree));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_tree), .ENA(d), .SE(scan_en), .GCLK(gated_clk));

  // Port buffers
  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(si[0]));
  BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]), .Y(si[1]));
  BUFx2_ASAP7_75t_R scan_in_buffer_2 (.A(scan_in[2]), .Y(si[2]));
  BUFx2_ASAP7_75t_R scan_in_buffer_3 (.A(scan_in[3]), .Y(si[3]));
  BUFx2_ASAP7_75t_R scan_in_buffer_4 (.A(scan_in[4]), .Y(si[4]));
  BUFx2_ASAP7_75t_R scan_in_buffer_5 (.A(scan_in[5]), .Y(si[5]));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(last[0]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(last[1]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(last[2]), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(last[3]), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(last[4]), .Y(scan_out[4]));
  BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(last[5]), .Y(scan_out[5]));

  // Chains
  SDFHx1_ASAP7_75t_R c0_0_reg (.CLK(clk_tree), .D(d), .SE(scan_en), .SI(si[0]), .QN(link[0]));
  SDFHx1_ASAP7_75t_R c0_1_reg (.CLK(clk_tree), .D(link[0]), .SE(scan_en), .SI(link[0]), .QN(last[0]));
  SDFHx1_ASAP7_75t_R c1_0_reg (.CLK(clk_tree), .D(d), .SE(scan_en), .SI(si[1]), .QN(link[1]));
  HB1xp67_ASAP7_75t_R hold_buffer_1 (.A(link[1]), .Y(hold_1));
  SDFHx1_ASAP7_75t_R c1_1_reg (.CLK(clk_tree), .D(link[1]), .SE(scan_en), .SI(hold_1), .QN(last[1]));
  SDFHx1_ASAP7_75t_R c2_0_reg (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(si[2]), .QN(link[2]));
  SDFHx1_ASAP7_75t_R c2_1_reg (.CLK(gated_clk), .D(link[2]), .SE(scan_en), .SI(link[2]), .QN(last[2]));
  SDFHx1_ASAP7_75t_R c3_0_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(si[3]), .QN(link[3]));
  INVx1_ASAP7_75t_R data_inverter (.A(link[3]), .Y(q));
  SDFHx1_ASAP7_75t_R c3_1_reg (.CLK(clk), .D(link[3]), .SE(scan_en), .SI(link[3]), .QN(last[3]));
  SDFHx1_ASAP7_75t_R c4_0_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(si[4]), .QN(link[4]));
  SDFHx1_ASAP7_75t_R c4_1_reg (.CLK(clk), .D(link[4]), .SE(scan_en), .SI(link[4]), .QN(last[4]));
  SDFHx1_ASAP7_75t_R c5_0_reg (.CLK(ring_clk), .D(d), .SE(scan_en), .SI(si[5]), .QN(link[5]));
  SDFHx1_ASAP7_75t_R c5_1_reg (.CLK(ring_clk), .D(link[5]), .SE(scan_en), .SI(link[5]), .QN(last[5]));
endmodule
