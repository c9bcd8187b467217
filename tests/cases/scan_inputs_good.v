// ===========================================================================
// scan_inputs_good.v : scan inputs that reach only held SI pins
// ===========================================================================

// Chain 0 passes a hold buffer and two inverters, chain 1 enters a
// submodule through a concatenation, chain 2 runs on ring_clk. The slice's
// scan enable is scan_en AND test_mode, which is 0 in functional mode.
module scan_inputs_slice (clk, se, si, d, q);
  input clk;
  input se;
  input [1:0] si;
  input [1:0] d;
  output [1:0] q;

  wire si_hold;

  HB1xp67_ASAP7_75t_R hold_0 (.A(si[1]), .Y(si_hold));
  SDFHx1_ASAP7_75t_R \q_reg[1] (.CLK(clk), .D(d[1]), .SE(se), .SI(si_hold), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(d[0]), .SE(se), .SI(q[1]), .QN(q[0]));
endmodule

module scan_inputs_good (clk, ring_clk, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
  input clk;
  input ring_clk;
  input test_mode;
  input scan_en;
  input [1:0] data_in;
  output data_out;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire se_buf, se_slice, se_ring_n, se_ring;
  wire in0_a, in0_b, in0_c, in1;
  wire q0_0, q0_1, q2_0, q2_1, d0;
  wire [1:0] slice_q;
  wire \g_half[0].u_meta.wdata[100] ;

  // Scan enable
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));
  AND2x2_ASAP7_75t_R se_gate (.A(scan_en), .B(test_mode), .Y(se_slice));
  INVx1_ASAP7_75t_R se_ring_0 (.A(se_buf), .Y(se_ring_n));
  INVx1_ASAP7_75t_R se_ring_1 (.A(se_ring_n), .Y(se_ring));

  // Functional logic
  NAND2xp5_ASAP7_75t_R logic_0 (.A(data_in[0]), .B(q0_1), .Y(d0));
  NOR2xp33_ASAP7_75t_R logic_1 (.A(slice_q[0]), .B(q2_1), .Y(data_out));

  // Chain 0
  HB1xp67_ASAP7_75t_R hold_0 (.A(scan_in[0]), .Y(in0_a));
  INVx1_ASAP7_75t_R scan_in_inverter_0 (.A(in0_a), .Y(in0_b));
  INVx2_ASAP7_75t_R scan_in_inverter_1 (.A(in0_b), .Y(in0_c));
  SDFHx1_ASAP7_75t_R \g_half[0].u_meta.wdata[100]_reg (.CLK(clk), .D(d0), .SE(se_buf), .SI(in0_c),
    .QN(\g_half[0].u_meta.wdata[100] ));
  SDFHx2_ASAP7_75t_R c0_f1 (.CLK(clk), .D(data_in[1]), .SE(se_buf), .SI(\g_half[0].u_meta.wdata[100] ), .QN(q0_1));
  assign scan_out[0] = q0_1;

  // Chain 1
  BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]), .Y(in1));
  scan_inputs_slice \g_slice[0].u_slice (.clk(clk), .se(se_slice), .si({in1, 1'b0}), .d({d0, q0_0}), .q(slice_q));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(slice_q[0]), .Y(scan_out[1]));

  // Chain 2
  SDFHx1_ASAP7_75t_R c2_f0 (.CLK(ring_clk), .D(data_in[0]), .SE(se_ring), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_R c2_f1 (.CLK(ring_clk), .D(q2_0), .SE(se_ring), .SI(q2_0), .QN(q2_1));
  assign scan_out[2] = q2_1;
  assign q0_0 = q2_0;
endmodule
