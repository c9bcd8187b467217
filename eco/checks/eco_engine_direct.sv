// ===========================================================================
// eco_engine_direct.sv : changed engine against its direct form
// ===========================================================================

module eco_engine_direct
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

  // -------------------------------------------------------------------------
  // Engines
  // -------------------------------------------------------------------------

  // Index 0 is the direct form, which selects on first, and index 1 the
  // changed engine
  logic [1:0]                   upd_ready;
  logic [1:0]                   upd_urgent;
  logic [1:0]                   busy;
  logic [1:0][SET_W-1:0]        engine_set;
  logic [1:0]                   read_req;
  logic [1:0]                   write_req;
  logic [1:0]                   write_half;
  logic [1:0][ROW_W-1:0]        write_meta;
  logic [1:0][ROW_W-1:0]        write_target;
  logic [1:0]                   fill_alloc;
  logic [1:0][2:0]              write_way;

  btb_update_engine_direct #(.WAYS(WAYS)) u_direct (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .update_en    (update_en),
    .port_busy    (port_busy),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready[0]),
    .upd_urgent   (upd_urgent[0]),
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
    .busy         (busy[0]),
    .engine_set   (engine_set[0]),
    .read_req     (read_req[0]),
    .write_req    (write_req[0]),
    .write_half   (write_half[0]),
    .write_meta   (write_meta[0]),
    .write_target (write_target[0]),
    .fill_alloc   (fill_alloc[0]),
    .write_way    (write_way[0])
  );

  btb_update_engine #(.WAYS(WAYS)) u_changed (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .update_en    (update_en),
    .port_busy    (port_busy),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready[1]),
    .upd_urgent   (upd_urgent[1]),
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
    .busy         (busy[1]),
    .engine_set   (engine_set[1]),
    .read_req     (read_req[1]),
    .write_req    (write_req[1]),
    .write_half   (write_half[1]),
    .write_meta   (write_meta[1]),
    .write_target (write_target[1]),
    .fill_alloc   (fill_alloc[1]),
    .write_way    (write_way[1])
  );

  // -------------------------------------------------------------------------
  // Properties
  // -------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Request and way registers have no reset, so they are compared only
  // while they are in use. The read rows are free in every cycle.
  always_comb begin
    assume (started | rst);
    if (started) begin
      assert (upd_ready[0] == upd_ready[1]);
      assert (upd_urgent[0] == upd_urgent[1]);
      assert (busy[0] == busy[1]);
      assert (read_req[0] == read_req[1]);
      assert (write_req[0] == write_req[1]);
      assert (fill_alloc[0] == fill_alloc[1]);
      assert (write_meta[0] == write_meta[1]);
      assert (write_target[0] == write_target[1]);
      if (busy[0]) begin
        assert (engine_set[0] == engine_set[1]);
      end
      if (write_req[0]) begin
        assert (write_way[0] == write_way[1]);
        assert (write_half[0] == write_half[1]);
      end
    end
  end

endmodule
