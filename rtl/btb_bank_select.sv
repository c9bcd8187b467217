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
  logic [WAYS-1:0]       taken;
  logic [WAYS-1:0]       win;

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

  for (genvar w = 0; w < WAYS; w++) begin : g_candidate
    logic [WAYS-1:0] ahead;
    logic            blocked;
    logic [31:0]     blocking_slots;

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
      blocked        = 1'b0;
      blocking_slots = '0;
      for (int v = 0; v < WAYS; v++) begin
        blocked        = blocked | (ahead[v] & always_taken[v]);
        blocking_slots = blocking_slots | (cond_slot[v] & {32{ahead[v]}});
      end
    end

    assign taken[w] = always_taken[w] | (|(cond_slot[w] & fetch_taken));
    assign win[w]   = taken[w] & ~blocked & ~|(blocking_slots & fetch_taken);
  end

  // -------------------------------------------------------------------------
  // Way select
  // -------------------------------------------------------------------------

  logic [WAYS:0][3:0]  pick_slot;
  logic [WAYS:0][1:0]  pick_type;
  logic [WAYS:0][1:0]  pick_class;
  logic [WAYS:0][45:2] pick_target;
  logic [WAYS:0][7:0]  pick_set1;
  logic [WAYS:0][2:0]  pick_way;

  assign pick_slot[0]   = '0;
  assign pick_type[0]   = '0;
  assign pick_class[0]  = '0;
  assign pick_target[0] = '0;
  assign pick_set1[0]   = '0;
  assign pick_way[0]    = '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_pick
    assign pick_slot[w + 1]   = pick_slot[w]   | ({4{win[w]}}  & way_slot[w]);
    assign pick_type[w + 1]   = pick_type[w]   | ({2{win[w]}}  & way_type[w]);
    assign pick_class[w + 1]  = pick_class[w]  | ({2{win[w]}}  & way_class[w]);
    assign pick_target[w + 1] = pick_target[w] | ({44{win[w]}} & way_target[w]);
    assign pick_set1[w + 1]   = pick_set1[w]   | ({8{win[w]}}  & way_set1[w]);
    assign pick_way[w + 1]    = pick_way[w]    | ({3{win[w]}}  & 3'(w));
  end

  logic any_taken;

  assign any_taken = (|always_taken) | (|(any_cond_slot & fetch_taken));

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
    prd_slot   <= pick_slot[WAYS];
    prd_type   <= pick_type[WAYS];
    prd_class  <= pick_class[WAYS];
    prd_target <= pick_target[WAYS];
    prd_set1   <= pick_set1[WAYS];
  end

  // Winner for the pseudo-LRU, qualified by prd_taken
  always_ff @(posedge clk) begin
    touch_set <= l2_base[16:9];
    touch_way <= pick_way[WAYS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_count <= 8'd0;
    end else begin
      taken_count <= taken_count + {7'd0, prd_taken};
    end
  end

endmodule
