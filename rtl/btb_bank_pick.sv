// ===========================================================================
// btb_bank_pick.sv : taken-bit way pick of the bank
// ===========================================================================

// Synthesis keeps this module apart, so that the mapper sees the late taken
// bits as the start of its deepest path and maps the cone for delay.
module btb_bank_pick #(
  parameter int WAYS   = 8,
  parameter int DATA_W = 63
) (
  input  logic [31:0]             fetch_taken,
  input  logic [WAYS-1:0]         always_taken,
  input  logic [WAYS-1:0]         blocked,
  input  logic [WAYS-1:0][31:0]   cond_slot,
  input  logic [WAYS-1:0][31:0]   blocking_slots,
  input  logic [WAYS-1:0][DATA_W-1:0] way_data,

  output logic [DATA_W-1:0]       pick_data
);

  // Winner
  logic [WAYS-1:0] win;

  for (genvar w = 0; w < WAYS; w++) begin : g_win
    logic taken;

    assign taken  = always_taken[w] | (|(cond_slot[w] & fetch_taken));
    assign win[w] = taken & ~blocked[w] & ~|(blocking_slots[w] & fetch_taken);
  end

  // One-hot select
  always_comb begin
    pick_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      pick_data = pick_data | ({DATA_W{win[w]}} & way_data[w]);
    end
  end

endmodule
