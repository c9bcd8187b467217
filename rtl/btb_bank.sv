// ===========================================================================
// btb_bank.sv : one branch target buffer bank
// ===========================================================================

module btb_bank
  import btb_pkg::*;
#(
  parameter int WAYS = 7
) (
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst,
  input  logic                     ring_rst,
  input  logic [2:0]               bank_id,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [BANK_CHAINS-1:0]   scan_in,
  output logic [BANK_CHAINS-1:0]   scan_out,

  input  logic                     lkp_wake,
  input  logic [1:0]               lkp_sel,
  input  logic [45:2]              lkp_pc,
  input  logic [SET_W-1:0]         lkp_set0,
  input  logic [SET_W-1:0]         lkp_set1,
  input  logic [TAG_W-1:0]         lkp_tag0,
  input  logic [TAG_W-1:0]         lkp_tag1,
  input  logic [31:0]              fetch_taken,

  output logic                     prd_taken,
  output logic                     prd_block,
  output logic [3:0]               prd_slot,
  output logic [1:0]               prd_type,
  output logic [1:0]               prd_class,
  output logic [45:2]              prd_target,
  output logic [SET_W-1:0]         prd_set1,

  input  logic                     upd_valid,
  output logic                     upd_ready,
  output logic                     upd_urgent,
  input  logic [SET_W-1:0]         upd_set,
  input  logic [TAG_W-1:0]         upd_tag,
  input  logic [3:0]               upd_slot,
  input  logic [1:0]               upd_type,
  input  logic [1:0]               upd_class,
  input  logic [FIELD_W-1:0]       upd_field,
  input  logic                     upd_taken,

  input  logic [7:0]               ring_in_data,
  input  logic                     ring_in_frame,
  output logic [7:0]               ring_out_data,
  output logic                     ring_out_frame
);

  // Chains are stitched in layout
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

  // -------------------------------------------------------------------------
  // Root clock gate
  // -------------------------------------------------------------------------

  logic gclk;
  logic gate_enable;
  logic l1_valid;
  logic l2_valid;
  logic engine_busy;
  logic sweeping;
  logic ring_wake;
  logic alloc_pending;

  // prd_taken doubles as the pending pseudo-LRU write of L0'
  assign gate_enable = rst | lkp_wake | upd_valid | l1_valid | l2_valid | prd_taken
                     | alloc_pending | engine_busy | sweeping | ring_wake;

  btb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------

  logic             lookup;
  logic             sweep_write;
  logic             sweep_next;
  logic [SET_W-1:0] sweep_set;

  assign lookup      = |lkp_sel;
  // The top issues no lookup during the sweep, so the sweep does not wait
  // for the port and its counter stays off the late lkp_sel.
  assign sweep_write = sweeping;
  assign sweep_next  = rst | (sweeping & ~(sweep_write & (&sweep_set)));

  always_ff @(posedge gclk) begin
    sweeping <= sweep_next;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sweep_set <= '0;
    end else begin
      sweep_set <= sweep_set + SET_W'(sweep_write);
    end
  end

  // -------------------------------------------------------------------------
  // SRAM port
  // -------------------------------------------------------------------------

  logic                  engine_read;
  logic                  engine_write;
  logic                  write_half;
  logic [SET_W-1:0]      engine_set;
  logic [SET_W-1:0]      background_set;
  logic [SET_W-1:0]      sram_addr;
  logic [1:0]            sram_ce;
  logic [1:0]            sram_we;
  logic [ROW_W-1:0]      write_meta;
  logic [ROW_W-1:0]      write_target;
  logic [1:0][ROW_W-1:0] rd_meta;
  logic [1:0][ROW_W-1:0] rd_target;

  // Lookups take the port, and their select is the last mux level in front
  // of the address pins.
  assign background_set = sweeping ? sweep_set : engine_set;
  assign sram_addr      = lookup ? (lkp_sel[1] ? lkp_set1 : lkp_set0) : background_set;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_write;

    assign half_write = sweeping | (engine_write & (write_half == 1'(h)));
    assign sram_ce[h] = lookup | engine_read | half_write;
    assign sram_we[h] = ~lookup & half_write;

    btb_sram u_meta (
      .clk   (gclk),
      .ce    (sram_ce[h]),
      .we    (sram_we[h]),
      .addr  (sram_addr),
      .wdata (write_meta),
      .rdata (rd_meta[h])
    );

    btb_sram u_target (
      .clk   (gclk),
      .ce    (sram_ce[h]),
      .we    (sram_we[h]),
      .addr  (sram_addr),
      .wdata (write_target),
      .rdata (rd_target[h])
    );
  end

  // -------------------------------------------------------------------------
  // Lookup pipeline
  // -------------------------------------------------------------------------

  logic                  predict_en;
  logic                  update_en;
  logic                  l2_block;
  logic [45:6]           l2_base;
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0][3:0]  way_slot;
  logic [WAYS-1:0][1:0]  way_type;
  logic [WAYS-1:0][1:0]  way_class;
  logic [WAYS-1:0][31:0] way_field;
  logic [SET_W-1:0]      touch_set;
  logic [2:0]            touch_way;
  logic [7:0]            taken_count;

  btb_bank_lookup #(.WAYS(WAYS)) u_lookup (
    .clk       (gclk),
    .rst       (rst),
    .lkp_sel   (lkp_sel),
    .lkp_pc    (lkp_pc),
    .lkp_tag0  (lkp_tag0),
    .lkp_tag1  (lkp_tag1),
    .rd_meta   (rd_meta),
    .rd_target (rd_target),
    .l1_valid  (l1_valid),
    .l2_valid  (l2_valid),
    .l2_block  (l2_block),
    .l2_base   (l2_base),
    .way_hit   (way_hit),
    .way_slot  (way_slot),
    .way_type  (way_type),
    .way_class (way_class),
    .way_field (way_field)
  );

  btb_bank_select #(.WAYS(WAYS)) u_select (
    .clk         (gclk),
    .rst         (rst),
    .predict_en  (predict_en),
    .l2_valid    (l2_valid),
    .l2_block    (l2_block),
    .l2_base     (l2_base),
    .way_hit     (way_hit),
    .way_slot    (way_slot),
    .way_type    (way_type),
    .way_class   (way_class),
    .way_field   (way_field),
    .fetch_taken (fetch_taken),
    .prd_taken   (prd_taken),
    .prd_block   (prd_block),
    .prd_slot    (prd_slot),
    .prd_type    (prd_type),
    .prd_class   (prd_class),
    .prd_target  (prd_target),
    .prd_set1    (prd_set1),
    .touch_set   (touch_set),
    .touch_way   (touch_way),
    .taken_count (taken_count)
  );

  // -------------------------------------------------------------------------
  // Update engine and pseudo-LRU
  // -------------------------------------------------------------------------

  logic       fill_alloc;
  logic [2:0] write_way;
  logic [2:0] alloc_way;
  logic [2:0] plru_victim;

  // The allocation's pseudo-LRU write follows its SRAM write by one cycle,
  // because the write grant depends on the late lkp_sel. engine_set still
  // holds the set then, since the next update is taken one cycle later.
  always_ff @(posedge gclk) begin
    if (rst) begin
      alloc_pending <= 1'b0;
    end else begin
      alloc_pending <= fill_alloc;
    end
  end

  always_ff @(posedge gclk) begin
    alloc_way <= write_way;
  end

  btb_update_engine #(.WAYS(WAYS)) u_engine (
    .clk          (gclk),
    .rst          (rst),
    .hold         (sweep_next),
    .update_en    (update_en),
    .port_busy    (lookup),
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
    .busy         (engine_busy),
    .engine_set   (engine_set),
    .read_req     (engine_read),
    .write_req    (engine_write),
    .write_half   (write_half),
    .write_meta   (write_meta),
    .write_target (write_target),
    .fill_alloc   (fill_alloc),
    .write_way    (write_way)
  );

  btb_plru #(.WAYS(WAYS)) u_plru (
    .clk         (gclk),
    .clear_valid (sweep_write),
    .clear_set   (sweep_set),
    .engine_set  (engine_set),
    .alloc_valid (alloc_pending),
    .alloc_way   (alloc_way),
    .victim      (plru_victim),
    .touch_valid (prd_taken),
    .touch_set   (touch_set),
    .touch_way   (touch_way)
  );

  // -------------------------------------------------------------------------
  // Control ring
  // -------------------------------------------------------------------------

  logic       ctrl_req;
  logic [2:0] ctrl_data;
  logic       ctrl_ack;
  logic       stat_req;
  logic [8:0] stat_data;
  logic       stat_ack;
  logic [1:0] ctrl_value;
  logic [3:0] node_id;
  logic [7:0] id_value;

  assign node_id  = {1'b0, bank_id} + 4'd1;
  assign id_value = ID_BANK | {5'd0, bank_id};

  btb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (node_id),
    .id_value       (id_value),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ctrl_req       (ctrl_req),
    .ctrl_data      (ctrl_data),
    .ctrl_ack       (ctrl_ack),
    .stat_req       (stat_req),
    .stat_data      (stat_data),
    .stat_ack       (stat_ack)
  );

  btb_ring_core u_ring_core (
    .clk_free   (clk),
    .clk        (gclk),
    .rst        (rst),
    .ring_rst   (ring_rst),
    .ctrl_req   (ctrl_req),
    .ctrl_data  (ctrl_data),
    .ctrl_ack   (ctrl_ack),
    .ctrl_value (ctrl_value),
    .count      (taken_count),
    .stat_req   (stat_req),
    .stat_data  (stat_data),
    .stat_ack   (stat_ack),
    .wake       (ring_wake)
  );

  assign predict_en = ctrl_value[0];
  assign update_en  = ctrl_value[1];

endmodule
