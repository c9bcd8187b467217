// ===========================================================================
// btb_plru.sv : pseudo-LRU trees of all sets
// ===========================================================================

module btb_plru
  import btb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic             clk,

  input  logic             clear_valid,
  input  logic [SET_W-1:0] clear_set,

  input  logic [SET_W-1:0] engine_set,
  input  logic             alloc_valid,
  input  logic [2:0]       alloc_way,
  output logic [2:0]       victim,

  input  logic             touch_valid,
  input  logic [SET_W-1:0] touch_set,
  input  logic [2:0]       touch_way
);

  // -------------------------------------------------------------------------
  // Tree shape
  // -------------------------------------------------------------------------

  // Nodes are numbered as in an eight-way heap: 0 root, 1 and 2, then 3 to 6.
  // A node keeps a bit only when its upper child holds a way.
  localparam int NODES = 7;

  function automatic logic [NODES-1:0] used_nodes(input int ways);
    for (int i = 0; i < NODES; i++) begin
      int level;
      int span;
      int first;
      level = (i == 0) ? 0 : (i < 3) ? 1 : 2;
      span  = 8 >> level;
      first = (i - ((1 << level) - 1)) * span;
      used_nodes[i] = (first + span / 2) < ways;
    end
  endfunction

  localparam logic [NODES-1:0] USED = used_nodes(WAYS);

  // Set every node on the path of a way to point away from it
  function automatic logic [NODES-1:0] touched(input logic [NODES-1:0] tree, input logic [2:0] way);
    touched = tree;
    touched[0] = ~way[2];
    touched[1 + way[2]] = ~way[1];
    touched[3 + way[2:1]] = ~way[0];
    touched = touched & USED;
  endfunction

  // -------------------------------------------------------------------------
  // Tree bits
  // -------------------------------------------------------------------------

  logic [NODES-1:0][SETS-1:0] tree;
  logic [SETS-1:0]            fill_hit;
  logic [SETS-1:0]            touch_hit;
  logic [NODES-1:0]           fill_row;
  logic [NODES-1:0]           touch_row;

  for (genvar i = 0; i < NODES; i++) begin : g_node
    if (USED[i]) begin : g_used
      logic [SETS-1:0] bits;

      always_ff @(posedge clk) begin
        for (int s = 0; s < SETS; s++) begin
          if (fill_hit[s]) begin
            bits[s] <= fill_row[i];
          end else if (touch_hit[s]) begin
            bits[s] <= touch_row[i];
          end
        end
      end

      assign tree[i] = bits;
    end else begin : g_unused
      logic unused_fill;

      assign unused_fill = fill_row[i];
      assign tree[i]     = '0;
    end
  end

  // -------------------------------------------------------------------------
  // Rows at the two write addresses
  // -------------------------------------------------------------------------

  logic [NODES-1:0] touch_old;
  logic [NODES-1:0] engine_old;
  logic [NODES-1:0] alloc_base;
  logic [SET_W-1:0] fill_set;
  logic             fill_valid;

  for (genvar i = 0; i < NODES; i++) begin : g_read
    assign touch_old[i]  = tree[i][touch_set];
    assign engine_old[i] = tree[i][engine_set];
  end

  assign touch_row = touched(touch_old, touch_way);

  // An allocation in the set of a lookup's touch builds on the touched row,
  // so both apply with the allocation last.
  assign alloc_base = (touch_valid & (touch_set == engine_set)) ? touch_row : engine_old;

  assign fill_valid = clear_valid | alloc_valid;
  assign fill_set   = clear_valid ? clear_set : engine_set;
  assign fill_row   = clear_valid ? '0 : touched(alloc_base, alloc_way);

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      fill_hit[s]  = fill_valid & (fill_set == SET_W'(s));
      touch_hit[s] = touch_valid & (touch_set == SET_W'(s));
    end
  end

  // -------------------------------------------------------------------------
  // Victim
  // -------------------------------------------------------------------------

  assign victim[2] = engine_old[0];
  assign victim[1] = victim[2] ? engine_old[2] : engine_old[1];
  assign victim[0] = engine_old[3 + victim[2:1]];

endmodule
