// ===========================================================================
// fakeram_256x128.sv : write-replace model of the SRAM macro
// ===========================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // The read returns the row as it was before a write at the same edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
