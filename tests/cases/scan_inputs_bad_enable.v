// ===========================================================================
// scan_inputs_bad_enable.v : scan enable taken from a register
// ===========================================================================

// The SE pin of c1_f0 comes from the functional register mode_q, so
// scan_in[1] can be loaded while scan_en is 0.
module scan_inputs_bad_enable (clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire se_buf, mode_q, mode_buf, q0, q1;

  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));
  SDFHx1_ASAP7_75t_R mode_reg (.CLK(clk), .D(data_in), .SE(se_buf), .SI(q1), .QN(mode_q));
  BUFx2_ASAP7_75t_R mode_buffer (.A(mode_q), .Y(mode_buf));

  // Chain 0
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(data_in), .SE(se_buf), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q0), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(q0), .SE(mode_buf), .SI(scan_in[1]), .QN(q1));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(mode_q), .Y(scan_out[1]));
endmodule
