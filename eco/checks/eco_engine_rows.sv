// ===========================================================================
// eco_engine_rows.sv : changed update engine against the rule table
// ===========================================================================

module eco_engine_rows
  import btb_pkg::*;
#(
  parameter int WAYS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  update_en,
  input  logic                  port_busy,
  input  logic                  upd_valid,
  input  logic [SET_W-1:0]      upd_set,
  input  logic [TAG_W-1:0]      upd_tag,
  input  logic [3:0]            upd_slot,
  input  logic [1:0]            upd_type,
  input  logic [1:0]            upd_class,
  input  logic [FIELD_W-1:0]    upd_field,
  input  logic                  upd_taken,
  input  logic [1:0][ROW_W-1:0] rd_meta,
  input  logic [1:0][ROW_W-1:0] rd_target,
  input  logic [2:0]            plru_victim
);

  logic                 upd_ready;
  logic                 upd_urgent;
  logic                 busy;
  logic [SET_W-1:0]     engine_set;
  logic                 read_req;
  logic                 write_req;
  logic                 write_half;
  logic [ROW_W-1:0]     write_meta;
  logic [ROW_W-1:0]     write_target;
  logic                 fill_alloc;
  logic [2:0]           write_way;

  btb_update_engine #(.WAYS(WAYS)) u_engine (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .update_en    (update_en),
    .port_busy    (port_busy),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_urgent   (upd_urgent),
    .upd_set      (upd_set),
    .upd_tag      (upd_tag),
    .upd_slot     (upd_slot),
    .upd_type     (upd_type),
    .upd_class    (upd_class),
    .upd_field    (upd_field),
    .upd_taken    (upd_taken),
    .rd_meta      (rd_meta),
    .rd_target    (rd_target),
    .plru_victim  (plru_victim),
    .busy         (busy),
    .engine_set   (engine_set),
    .read_req     (read_req),
    .write_req    (write_req),
    .write_half   (write_half),
    .write_meta   (write_meta),
    .write_target (write_target),
    .fill_alloc   (fill_alloc),
    .write_way    (write_way)
  );

  // -------------------------------------------------------------------------
  // Request and evaluation cycle
  // -------------------------------------------------------------------------

  logic                 started = 1'b0;
  logic                 eval    = 1'b0;
  logic                 written = 1'b0;
  logic [TAG_W-1:0]     req_tag;
  logic [3:0]           req_slot;
  logic [1:0]           req_type;
  logic [1:0]           req_class;
  logic [FIELD_W-1:0]   req_field;
  logic                 req_taken;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    eval    <= ~rst & read_req & ~port_busy;
    written <= ~rst & eval;
    if (upd_valid & upd_ready) begin
      req_tag   <= upd_tag;
      req_slot  <= upd_slot;
      req_type  <= upd_type;
      req_class <= upd_class;
      req_field <= upd_field;
      req_taken <= upd_taken;
    end
  end

  // -------------------------------------------------------------------------
  // Expected outcome
  // -------------------------------------------------------------------------

  logic [2:0]       rule;
  logic [2:0]       way;
  logic             write;
  logic [ROW_W-1:0] row_meta;
  logic [ROW_W-1:0] row_target;

  eco_spec_model #(.WAYS(WAYS)) u_model (
    .req_tag     (req_tag),
    .req_slot    (req_slot),
    .req_type    (req_type),
    .req_class   (req_class),
    .req_field   (req_field),
    .req_taken   (req_taken),
    .rd_meta     (rd_meta),
    .rd_target   (rd_target),
    .plru_victim (plru_victim),
    .rule        (rule),
    .way         (way),
    .write       (write),
    .row_meta    (row_meta),
    .row_target  (row_target)
  );

  logic [2:0]       expect_rule;
  logic [2:0]       expect_way;
  logic             expect_write;
  logic [ROW_W-1:0] expect_meta;
  logic [ROW_W-1:0] expect_target;

  always_ff @(posedge clk) begin
    if (eval) begin
      expect_rule   <= rule;
      expect_way    <= way;
      expect_write  <= write;
      expect_meta   <= row_meta;
      expect_target <= row_target;
    end
  end

  // -------------------------------------------------------------------------
  // Properties
  // -------------------------------------------------------------------------

  // The pseudo-LRU names a way that exists
  always_comb begin
    assume (started | rst);
    assume (plru_victim < 3'(WAYS));
  end

`ifdef MARK_INVARIANT
  // Read words hold the mark only as an indirect entry at hysteresis 1
  logic [7:0][31:0] read_words;

  assign read_words = {rd_meta[1], rd_meta[0]};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (read_words[w][META_VALID] && ^read_words[w] == 1'b0 && read_words[w][0]) begin
        assume (read_words[w][10:9] == TYPE_INDIRECT && read_words[w][6:5] == 2'd1);
      end
    end
  end
`endif

  logic [31:0] written_word;

  assign written_word = write_meta[32 * write_way[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (written) begin
      assert (write_req == expect_write);
      if (expect_write) begin
        assert (write_way == expect_way);
        assert (write_half == expect_way[2]);
        assert (write_meta == expect_meta);
        assert (write_target == expect_target);
        assert (fill_alloc == (~port_busy & (expect_rule == 3'd1)));
      end
`ifdef MARK_INVARIANT
      if (write_req && written_word[META_VALID] && written_word[0]) begin
        assert (written_word[10:9] == TYPE_INDIRECT && written_word[6:5] == 2'd1);
      end
`endif
    end
  end

endmodule
