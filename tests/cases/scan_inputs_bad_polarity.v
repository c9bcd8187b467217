// ===========================================================================
// scan_inputs_bad_polarity.v : scan enable inverted once
// ===========================================================================

// One inverter between scan_en and the SE pins leaves SE at 1 in
// functional mode, so the flops load scan_in there.
module scan_inputs_bad_polarity (clk, scan_en, test_mode, data_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire se_n, in0, q0, q1;

  INVx1_ASAP7_75t_R se_inverter (.A(scan_en), .Y(se_n));

  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(data_in), .SE(se_n), .SI(in0), .QN(q0));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(q0), .SE(se_n), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q1), .Y(scan_out[0]));
endmodule
