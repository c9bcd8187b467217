// ===========================================================================
// btb_region_table.sv : far target region table
// ===========================================================================

module btb_region_table
  import btb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Lookup read
  input  logic [REGION_PTR_W-1:0]      read_pointer,
  output logic [REGION_W-1:0]          read_region,

  // Resolution match
  input  logic [REGION_W-1:0]          match_region,
  output logic                         match_hit,
  output logic [REGION_PTR_W-1:0]      match_pointer,

  // Allocation
  input  logic                         alloc,
  output logic [REGION_PTR_W-1:0]      alloc_pointer,
  output logic [7:0]                   alloc_count
);

  logic [REGION_W-1:0]  region [REGIONS];
  logic [REGIONS-1:0]   valid;
  logic [REGIONS-1:0]   hits;

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  // Only the valid bits are cleared, since a region is read only after its
  // allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (alloc) begin
      valid[alloc_pointer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      region[alloc_pointer] <= match_region;
    end
  end

  // Round-robin pointer and allocation count
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= '0;
      alloc_count   <= '0;
    end else if (alloc) begin
      alloc_pointer <= alloc_pointer + 1'b1;
      alloc_count   <= alloc_count + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------

  assign read_region = region[read_pointer];

  // -------------------------------------------------------------------------
  // Match
  // -------------------------------------------------------------------------

  // At most one entry can hit, because an entry is only written on a miss
  always_comb begin
    match_pointer = '0;
    for (int i = 0; i < REGIONS; i++) begin
      hits[i] = valid[i] & (region[i] == match_region);
      if (hits[i]) begin
        match_pointer = match_pointer | REGION_PTR_W'(i);
      end
    end
  end

  assign match_hit = |hits;

endmodule
