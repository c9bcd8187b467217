// ===========================================================================
// btb_reset_sync.sv : reset pin to synchronous high reset
// ===========================================================================

module btb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // The pin goes straight into the first stage, so the pair is a plain
  // synchronizer. Assertion therefore takes two edges, like release.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
