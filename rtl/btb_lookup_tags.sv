// ===========================================================================
// btb_lookup_tags.sv : partial tags of the lookup in L1
// ===========================================================================

// Synthesis keeps this module apart, so that its register is not merged
// with the lookup PC port register at the west edge and can be placed
// midway between the banks.
module btb_lookup_tags
  import btb_pkg::*;
(
  input  logic              clk,
  input  logic [45:6]       next_pc,

  output logic [TAG_W-1:0]  tag0,
  output logic [TAG_W-1:0]  tag1
);

  logic [45:6] pc;

  always_ff @(posedge clk) begin
    pc <= next_pc;
  end

  assign tag0 = fold_tag(pc[45:17]);
  assign tag1 = fold_tag(pc[45:17] + {28'd0, &pc[16:6]});

endmodule
