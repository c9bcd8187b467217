// ===========================================================================
// scan_inputs_bad_output.v : scan input onto a data output
// ===========================================================================

// The buffered scan_in[0] also leaves through data_out, which is sampled
// in functional mode.
module scan_inputs_bad_output (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire se_buf, in0, q0;

  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));

  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(data_in), .SE(se_buf), .SI(in0), .QN(q0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q0), .Y(scan_out[0]));
  assign data_out = in0;
endmodule
