// ===========================================================================
// scan_inputs_bad_enable_port.v : scan enable from a data port
// ===========================================================================

// The SE pins hang on the data_valid port, which is free in functional
// mode.
module scan_inputs_bad_enable_port (clk, scan_en, test_mode, data_in, data_valid, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  input data_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire se_buf, q0, q1;

  BUFx2_ASAP7_75t_R se_buffer (.A(data_valid), .Y(se_buf));

  SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(data_in), .SE(se_buf), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(q0), .SE(se_buf), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q1), .Y(scan_out[0]));
endmodule
