// ===========================================================================
// btb_bank_select.sv : bank target add and first-taken select
// ===========================================================================

module btb_bank_select
  import btb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  predict_en,

  input  logic                  l2_valid,
  input  logic                  l2_block,
  input  logic [45:6]           l2_base,
  input  logic [WAYS-1:0]       way_hit,
  input  logic [WAYS-1:0][3:0]  way_slot,
  input  logic [WAYS-1:0][1:0]  way_type,
  input  logic [WAYS-1:0][1:0]  way_class,
  input  logic [WAYS-1:0][31:0] way_field,
  input  logic [31:0]           fetch_taken,

  output logic                  prd_taken,
  output logic                  prd_block,
  output logic [3:0]            prd_slot,
  output logic [1:0]            prd_type,
  output logic [1:0]            prd_class,
  output logic [45:2]           prd_target,
  output logic [7:0]            prd_set1,

  output logic [7:0]            touch_set,
  output logic [2:0]            touch_way,
  output logic [7:0]            taken_count
);

  // -------------------------------------------------------------------------
  // Target add
  // -------------------------------------------------------------------------

  // Near and mid offsets reach at most bit 26 of the PC, so the upper base
  // bits only move by one. Both neighbours are formed once for all ways.
  logic [45:27] base_up;
  logic [45:27] base_down;

  assign base_up   = l2_base[45:27] + 19'd1;
  assign base_down = l2_base[45:27] - 19'd1;

  logic [WAYS-1:0][45:2] way_target;
  logic [WAYS-1:0][7:0]  way_set1;

  for (genvar w = 0; w < WAYS; w++) begin : g_target
    logic [24:0]  offset;
    logic [21:0]  low_sum;
    logic         carry;
    logic         negative;
    logic [45:27] upper;
    logic [45:2]  near_target;
    logic [45:2]  far_target;

    assign offset      = (way_class[w] == CLASS_MID) ? way_field[w][24:0] : {{12{way_field[w][12]}}, way_field[w][12:0]};
    assign low_sum     = {1'b0, l2_base[26:6]} + {1'b0, offset[24:4]};
    assign carry       = low_sum[21];
    assign negative    = offset[24];
    assign near_target = {upper, low_sum[20:0], offset[3:0]};
    assign far_target  = {12'd0, way_field[w]};

    assign upper = (carry & ~negative) ? base_up : (~carry & negative) ? base_down : l2_base[45:27];

    assign way_target[w] = way_class[w][1] ? far_target : near_target;
    assign way_set1[w]   = way_target[w][16:9] + {7'd0, &way_target[w][8:6]};
  end

  // -------------------------------------------------------------------------
  // Candidates and order
  // -------------------------------------------------------------------------

  // Every mask below is ready early in the cycle, and each holds the
  // block's half of the 32 taken bits. The late fetch_taken then meets only
  // two AND-OR terms for each way and the way select, with no block mux.
  logic [WAYS-1:0]       live;
  logic [WAYS-1:0]       always_taken;
  logic [WAYS-1:0][31:0] cond_slot;
  logic [31:0]           any_cond_slot;

  assign live = way_hit & {WAYS{l2_valid & predict_en}};

  for (genvar w = 0; w < WAYS; w++) begin : g_slot
    logic conditional;

    assign conditional     = way_type[w] == TYPE_COND;
    assign always_taken[w] = live[w] & ~conditional;
    assign cond_slot[w]    = (32'd1 << {l2_block, way_slot[w]}) & {32{live[w] & conditional}};
  end

  always_comb begin
    any_cond_slot = '0;
    for (int w = 0; w < WAYS; w++) begin
      any_cond_slot = any_cond_slot | cond_slot[w];
    end
  end

  logic [WAYS-1:0]       blocked;
  logic [WAYS-1:0][31:0] blocking_slots;

  for (genvar w = 0; w < WAYS; w++) begin : g_candidate
    logic [WAYS-1:0] ahead;

    // ahead[v]: way v goes first when both are taken
    for (genvar v = 0; v < WAYS; v++) begin : g_order
      if (v < w) begin : g_lower
        assign ahead[v] = way_slot[v] <= way_slot[w];
      end else if (v > w) begin : g_upper
        assign ahead[v] = way_slot[v] < way_slot[w];
      end else begin : g_self
        assign ahead[v] = 1'b0;
      end
    end

    // A way ahead that is always taken blocks outright, a conditional one
    // only through its taken bit.
    always_comb begin
      blocked[w]        = 1'b0;
      blocking_slots[w] = '0;
      for (int v = 0; v < WAYS; v++) begin
        blocked[w]        = blocked[w] | (ahead[v] & always_taken[v]);
        blocking_slots[w] = blocking_slots[w] | (cond_slot[v] & {32{ahead[v]}});
      end
    end
  end

  // -------------------------------------------------------------------------
  // Way select
  // -------------------------------------------------------------------------

  localparam int DATA_W = 63;

  logic [WAYS-1:0][DATA_W-1:0] way_data;
  logic [DATA_W-1:0]           pick_data;
  logic                        any_taken;
  logic [3:0]                  pick_slot;
  logic [1:0]                  pick_type;
  logic [1:0]                  pick_class;
  logic [45:2]                 pick_target;
  logic [7:0]                  pick_set1;
  logic [2:0]                  pick_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_data
    assign way_data[w] = {way_slot[w], way_type[w], way_class[w], way_target[w], way_set1[w], 3'(w)};
  end

  // The pick runs in three copies, each selecting a third of the data,
  // because one winner driving all 63 bits needed two buffer levels on
  // the taken-bit path. The copies stay apart in synthesis.
  localparam int SLICE_W = DATA_W / 3;

  for (genvar slice = 0; slice < 3; slice++) begin : g_pick
    logic [WAYS-1:0][SLICE_W-1:0] slice_data;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign slice_data[w] = way_data[w][slice * SLICE_W +: SLICE_W];
    end

    btb_bank_pick #(
      .WAYS   (WAYS),
      .DATA_W (SLICE_W)
    ) u_pick (
      .fetch_taken    (fetch_taken),
      .always_taken   (always_taken),
      .blocked        (blocked),
      .cond_slot      (cond_slot),
      .blocking_slots (blocking_slots),
      .way_data       (slice_data),
      .pick_data      (pick_data[slice * SLICE_W +: SLICE_W])
    );
  end

  assign any_taken = (|always_taken) | (|(any_cond_slot & fetch_taken));

  assign {pick_slot, pick_type, pick_class, pick_target, pick_set1, pick_way} = pick_data;

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      prd_taken <= 1'b0;
      prd_block <= 1'b0;
    end else begin
      prd_taken <= any_taken;
      prd_block <= any_taken & l2_block;
    end
  end

  // No reset on the fields: the clock runs during rst and l2_valid is then
  // low, so the select loads them with zero by the second reset edge.
  always_ff @(posedge clk) begin
    prd_slot   <= pick_slot;
    prd_type   <= pick_type;
    prd_class  <= pick_class;
    prd_target <= pick_target;
    prd_set1   <= pick_set1;
  end

  // Winner for the pseudo-LRU, qualified by prd_taken
  always_ff @(posedge clk) begin
    touch_set <= l2_base[16:9];
    touch_way <= pick_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_count <= 8'd0;
    end else begin
      taken_count <= taken_count + {7'd0, prd_taken};
    end
  end

endmodule
