// ===========================================================================
// scan_inputs_bad_d_pin.v : scan input into a D pin through a gate
// ===========================================================================

// scan_in[1] also feeds the functional NAND2 ahead of data_q's D pin, so
// its value is loaded with scan_en at 0.
module scan_inputs_bad_d_pin (clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire se_buf, in1, data_d, data_q, q0;

  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));

  // Chain 0
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(data_in), .SE(se_buf), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q0), .Y(scan_out[0]));

  // Chain 1
  BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]), .Y(in1));
  NAND2xp5_ASAP7_75t_R data_gate (.A(in1), .B(data_in), .Y(data_d));
  SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(data_d), .SE(se_buf), .SI(in1), .QN(data_q));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(data_q), .Y(scan_out[1]));
endmodule
