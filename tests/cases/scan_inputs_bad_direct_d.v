// ===========================================================================
// scan_inputs_bad_direct_d.v : scan input into a scan flop's D pin
// ===========================================================================

// The buffered scan_in[0] drives SI of c0_f0 and also D of c0_f1, which
// loads it with scan_en at 0.
module scan_inputs_bad_direct_d (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire se_buf, in0, q0, q1;

  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));

  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(q1), .SE(se_buf), .SI(in0), .QN(q0));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(in0), .SE(se_buf), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q1), .Y(scan_out[0]));
endmodule
