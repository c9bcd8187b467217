// ===========================================================================
// btb_update_engine.sv : bank read-modify-write of one update
// ===========================================================================

module btb_update_engine
  import btb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  update_en,
  input  logic                  port_busy,

  input  logic                  upd_valid,
  output logic                  upd_ready,
  output logic                  upd_urgent,
  input  logic [SET_W-1:0]      upd_set,
  input  logic [TAG_W-1:0]      upd_tag,
  input  logic [3:0]            upd_slot,
  input  logic [1:0]            upd_type,
  input  logic [1:0]            upd_class,
  input  logic [FIELD_W-1:0]    upd_field,
  input  logic                  upd_taken,

  input  logic [1:0][ROW_W-1:0] rd_meta,
  input  logic [1:0][ROW_W-1:0] rd_target,
  input  logic [2:0]            plru_victim,

  output logic                  busy,
  output logic [SET_W-1:0]      engine_set,
  output logic                  read_req,
  output logic                  write_req,
  output logic                  write_half,
  output logic [ROW_W-1:0]      write_meta,
  output logic [ROW_W-1:0]      write_target,
  output logic                  fill_alloc,
  output logic [2:0]            write_way
);

  // -------------------------------------------------------------------------
  // Request capture
  // -------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    READ  = 2'd1,
    EVAL  = 2'd2,
    WRITE = 2'd3
  } state_t;

  state_t               state;
  state_t               state_next;
  logic                 accept;
  logic                 start;
  logic                 need_write;
  logic [SET_W-1:0]     req_set;
  logic [TAG_W-1:0]     req_tag;
  logic [3:0]           req_slot;
  logic [1:0]           req_type;
  logic [1:0]           req_class;
  logic [FIELD_W-1:0]   req_field;
  logic                 req_taken;

  assign accept = upd_valid & upd_ready;
  assign start  = accept & update_en;

  always_ff @(posedge clk) begin
    if (accept) begin
      req_set   <= upd_set;
      req_tag   <= upd_tag;
      req_slot  <= upd_slot;
      req_type  <= upd_type;
      req_class <= upd_class;
      req_field <= upd_field;
      req_taken <= upd_taken;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = READ;
        end
      end
      READ: begin
        if (~port_busy) begin
          state_next = EVAL;
        end
      end
      EVAL: begin
        if (need_write) begin
          state_next = WRITE;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        if (~port_busy) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      upd_ready <= 1'b0;
    end else begin
      state     <= state_next;
      upd_ready <= ~hold & (state_next == IDLE);
    end
  end

  // -------------------------------------------------------------------------
  // Urgent request
  // -------------------------------------------------------------------------

  logic       blocked;
  logic [2:0] wait_count;

  assign blocked = ((state == READ) | (state == WRITE)) & port_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 3'd0;
      upd_urgent <= 1'b0;
    end else begin
      wait_count <= blocked ? wait_count + 3'd1 : 3'd0;
      upd_urgent <= blocked & (upd_urgent | (wait_count == 3'(URGENT_WAIT - 1)));
    end
  end

  // -------------------------------------------------------------------------
  // Way match and victim
  // -------------------------------------------------------------------------

  logic [WAYS-1:0] live;
  logic [WAYS-1:0] match;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [31:0] meta;

    assign meta     = rd_meta[w / 4][32 * (w % 4) +: 32];
    assign live[w]  = meta[META_VALID] & ~^meta;
    assign match[w] = live[w] & (meta[META_TAG_LO +: TAG_W] == req_tag) & (meta[META_SLOT_LO +: 4] == req_slot);
  end

  function automatic logic [2:0] lowest(input logic [WAYS-1:0] ways);
    lowest = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        lowest = 3'(w);
      end
    end
  endfunction

  logic             hit;
  logic [2:0]       way;
  logic [ROW_W-1:0] old_meta_row;
  logic [ROW_W-1:0] old_target_row;
  logic [1:0]       old_type;
  logic [1:0]       old_class;
  logic [1:0]       old_hyst;
  logic [3:0]       old_spare;
  logic [31:0]      old_target;

  assign hit            = |match;
  assign way            = hit ? lowest(match) : (&live) ? plru_victim : lowest(~live);
  assign old_meta_row   = way[2] ? rd_meta[1] : rd_meta[0];
  assign old_target_row = way[2] ? rd_target[1] : rd_target[0];
  assign old_type       = old_meta_row[{way[1:0], 5'(META_TYPE_LO)} +: 2];
  assign old_class      = old_meta_row[{way[1:0], 5'(META_CLASS_LO)} +: 2];
  assign old_hyst       = old_meta_row[{way[1:0], 5'(META_HYST_LO)} +: 2];
  assign old_spare      = old_meta_row[{way[1:0], 5'(META_SPARE_LO)} +: 4];
  assign old_target     = old_target_row[{way[1:0], 5'd0} +: 32];

  // -------------------------------------------------------------------------
  // Update rules
  // -------------------------------------------------------------------------

  logic        same;
  logic        allocate;
  logic        rewrite;
  logic        raise;
  logic        lower;
  logic        keep;
  logic [1:0]  new_hyst;
  logic [30:0] new_body;
  logic [31:0] new_meta;
  logic [31:0] new_target;

  assign same     = (old_type == req_type) & (old_class == req_class) & (old_target == req_field);
  assign allocate = req_taken & ~hit;
  assign rewrite  = req_taken & hit & ~same;
  assign raise    = req_taken & hit & same & (old_hyst != 2'd3);
  assign lower    = ~req_taken & (req_type == TYPE_COND) & hit;
  assign keep     = old_hyst > 2'd1;

  assign need_write = allocate | rewrite | raise | lower;

  always_comb begin
    if (req_taken) begin
      new_hyst = (hit & same) ? old_hyst + 2'd1 : 2'd1;
    end else begin
      new_hyst = keep ? old_hyst - 2'd1 : 2'd0;
    end
  end

  // Body without the parity bit, from bit 31 down to bit 0
  assign new_body = {
    req_taken | keep,
    req_tag,
    req_slot,
    req_taken ? req_type : old_type,
    req_taken ? req_class : old_class,
    new_hyst,
    allocate ? 4'd0 : old_spare
  };

  assign new_meta   = {new_body[30:4], ^new_body, new_body[3:0]};
  assign new_target = req_taken ? req_field : old_target;

  // -------------------------------------------------------------------------
  // Row merge
  // -------------------------------------------------------------------------

  logic [ROW_W-1:0] merged_meta;
  logic [ROW_W-1:0] merged_target;

  // Words of the upper SRAM beyond the last way are written as zero
  for (genvar k = 0; k < 4; k++) begin : g_merge
    logic chosen;
    logic blank;

    assign chosen = way[1:0] == 2'(k);
    assign blank  = way[2] & (4 + k >= WAYS);

    assign merged_meta[32 * k +: 32]   = blank ? 32'd0 : chosen ? new_meta : old_meta_row[32 * k +: 32];
    assign merged_target[32 * k +: 32] = blank ? 32'd0 : chosen ? new_target : old_target_row[32 * k +: 32];
  end

  // Cleared by reset because the sweep writes these rows as its zeros
  always_ff @(posedge clk) begin
    if (rst) begin
      write_meta   <= '0;
      write_target <= '0;
    end else if (state == EVAL) begin
      write_meta   <= merged_meta;
      write_target <= merged_target;
    end
  end

  logic write_alloc;

  always_ff @(posedge clk) begin
    if (state == EVAL) begin
      write_way   <= way;
      write_alloc <= allocate;
    end
  end

  // -------------------------------------------------------------------------
  // Port requests
  // -------------------------------------------------------------------------

  assign busy       = state != IDLE;
  assign engine_set = req_set;
  assign read_req   = state == READ;
  assign write_req  = state == WRITE;
  assign write_half = write_way[2];
  assign fill_alloc = write_req & ~port_busy & write_alloc;

endmodule
