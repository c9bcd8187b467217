// ===========================================================================
// btb_top.sv : Idabel-BTB top level
// ===========================================================================

module btb_top
  import btb_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // Bits 5:0 are the top's own chains, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_CHAINS-1:0]  scan_out,

  // Fetch and lookup stream
  output logic                   fetch_valid,
  output logic [45:2]            fetch_pc,
  input  logic [31:0]            fetch_taken,

  // Redirect
  input  logic                   redirect_valid,
  input  logic [45:2]            redirect_pc,
  output logic                   redirect_ready,

  // Prediction record
  output logic                   pred_valid,
  input  logic                   pred_ready,
  output logic [45:2]            pred_pc,
  output logic                   pred_taken,
  output logic                   pred_block,
  output logic [SLOT_W-1:0]      pred_slot,
  output logic [1:0]             pred_type,
  output logic [1:0]             pred_class,
  output logic [45:2]            pred_target,

  // Resolution
  input  logic                   resolve_valid,
  output logic                   resolve_ready,
  input  logic [45:2]            resolve_pc,
  input  logic [45:2]            resolve_target,
  input  logic [1:0]             resolve_type,
  input  logic                   resolve_taken,

  // Control ring
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame
);

  // =========================================================================
  // Resets
  // =========================================================================

  logic rst_sync;
  logic ring_rst_sync;
  logic rst;
  logic ring_rst;

  btb_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_sync)
  );

  btb_reset_sync u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_sync)
  );

  // Distribution stage
  always_ff @(posedge clk) begin
    rst <= rst_sync;
  end

  // The port handshakes clear from the synchronizer, one edge ahead of
  // rst, so that no port takes a transfer in the first cycle of a reset
  logic port_rst;

  assign port_rst = rst | rst_sync;

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_sync;
  end

  // =========================================================================
  // Control ring
  // =========================================================================

  logic [BANKS:0][7:0] ring_data;
  logic [BANKS:0]      ring_frame;
  logic                ctrl_req;
  logic [2:0]          ctrl_data;
  logic                ctrl_ack;
  logic [1:0]          ctrl_value;
  logic                stat_req;
  logic [8:0]          stat_data;
  logic                stat_ack;
  logic [7:0]          alloc_count;

  btb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (NODE_TOP),
    .id_value       (ID_TOP),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_data[0]),
    .ring_out_frame (ring_frame[0]),
    .ctrl_req       (ctrl_req),
    .ctrl_data      (ctrl_data),
    .ctrl_ack       (ctrl_ack),
    .stat_req       (stat_req),
    .stat_data      (stat_data),
    .stat_ack       (stat_ack)
  );

  // The top's clock is never gated, so the wake term has no load
  /* verilator lint_off PINCONNECTEMPTY */
  btb_ring_core u_ring_core (
    .clk_free   (clk),
    .clk        (clk),
    .rst        (rst),
    .ring_rst   (ring_rst),
    .ctrl_req   (ctrl_req),
    .ctrl_data  (ctrl_data),
    .ctrl_ack   (ctrl_ack),
    .ctrl_value (ctrl_value),
    .count      (alloc_count),
    .stat_req   (stat_req),
    .stat_data  (stat_data),
    .stat_ack   (stat_ack),
    .wake       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Output register after bank 7
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data  <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= ring_data[BANKS];
      ring_out_frame <= ring_frame[BANKS];
    end
  end

  // =========================================================================
  // Lookup
  // =========================================================================

  logic                          lkp_wake;
  logic [BANKS-1:0][1:0]         lkp_sel;
  logic [45:2]                   lkp_pc;
  logic [SET_W-1:0]              lkp_set0;
  logic [SET_W-1:0]              lkp_set1;
  logic [TAG_W-1:0]              lkp_tag0;
  logic [TAG_W-1:0]              lkp_tag1;

  logic [BANKS-1:0]              prd_taken;
  logic [BANKS-1:0]              prd_block;
  logic [BANKS-1:0][SLOT_W-1:0]  prd_slot;
  logic [BANKS-1:0][1:0]         prd_type;
  logic [BANKS-1:0][1:0]         prd_class;
  logic [BANKS-1:0][45:2]        prd_target;
  logic [BANKS-1:0][SET_W-1:0]   prd_set1;

  logic                          sweeping;
  logic                          sweep_last;
  logic                          taken;
  logic                          taken_block;
  logic [SLOT_W-1:0]             taken_slot;
  logic [1:0]                    taken_type;
  logic [1:0]                    taken_class;
  logic [45:2]                   taken_target;
  logic [REGION_PTR_W-1:0]       read_pointer;
  logic [REGION_W-1:0]           read_region;

  logic [BANKS-1:0]              upd_urgent;
  logic                          transfer;
  logic                          record_push;
  logic [45:2]                   record_pc;
  logic                          flush;

  // A copy of the predict enable beside the cross-block select. The CTRL
  // register sits at the ring node, and its wire led the loop at
  // placement. A CTRL write takes effect one cycle later.
  logic predict_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_enable <= 1'b1;
    end else begin
      predict_enable <= ctrl_value[0];
    end
  end

  btb_xblock u_xblock (
    .enable         (predict_enable),
    .prd_taken      (prd_taken),
    .prd_block      (prd_block),
    .prd_slot       (prd_slot),
    .prd_type       (prd_type),
    .prd_class      (prd_class),
    .prd_target     (prd_target),
    .region_pointer (read_pointer),
    .region         (read_region),
    .taken          (taken),
    .block          (taken_block),
    .slot           (taken_slot),
    .branch_type    (taken_type),
    .target_class   (taken_class),
    .target         (taken_target)
  );

  btb_issue u_issue (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .redirect_valid (redirect_valid),
    .redirect_pc    (redirect_pc),
    .redirect_ready (redirect_ready),
    .sweeping       (sweeping),
    .sweep_last     (sweep_last),
    .taken          (taken),
    .taken_target   (taken_target),
    .predict_enable (predict_enable),
    .prd_taken      (prd_taken),
    .prd_target     (prd_target),
    .prd_set1       (prd_set1),
    .urgent         (upd_urgent),
    .transfer       (transfer),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_valid    (fetch_valid),
    .fetch_pc       (fetch_pc),
    .record_push    (record_push),
    .record_pc      (record_pc),
    .flush          (flush)
  );

  btb_record_queue u_record_queue (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .push        (record_push),
    .push_pc     (record_pc),
    .push_taken  (taken),
    .push_block  (taken_block),
    .push_slot   (taken_slot),
    .push_type   (taken_type),
    .push_class  (taken_class),
    .push_target (taken_target),
    .flush       (flush),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_pc     (pred_pc),
    .pred_taken  (pred_taken),
    .pred_block  (pred_block),
    .pred_slot   (pred_slot),
    .pred_type   (pred_type),
    .pred_class  (pred_class),
    .pred_target (pred_target),
    .transfer    (transfer)
  );

  // =========================================================================
  // Update
  // =========================================================================

  logic [REGION_W-1:0]           match_region;
  logic                          match_hit;
  logic [REGION_PTR_W-1:0]       match_pointer;
  logic [REGION_PTR_W-1:0]       alloc_pointer;
  logic                          alloc;

  logic [BANKS-1:0]              upd_valid;
  logic [BANKS-1:0]              upd_ready;
  logic [SET_W-1:0]              upd_set;
  logic [TAG_W-1:0]              upd_tag;
  logic [SLOT_W-1:0]             upd_slot;
  logic [1:0]                    upd_type;
  logic [1:0]                    upd_class;
  logic [FIELD_W-1:0]            upd_field;
  logic                          upd_taken;

  btb_region_table u_region_table (
    .clk           (clk),
    .rst           (rst),
    .read_pointer  (read_pointer),
    .read_region   (read_region),
    .match_region  (match_region),
    .match_hit     (match_hit),
    .match_pointer (match_pointer),
    .alloc         (alloc),
    .alloc_pointer (alloc_pointer),
    .alloc_count   (alloc_count)
  );

  btb_resolve u_resolve (
    .clk                  (clk),
    .rst                  (rst),
    .port_rst             (port_rst),
    .enable               (ctrl_value[1]),
    .sweeping             (sweeping),
    .sweep_last           (sweep_last),
    .resolve_valid        (resolve_valid),
    .resolve_ready        (resolve_ready),
    .resolve_pc           (resolve_pc),
    .resolve_target       (resolve_target),
    .resolve_type         (resolve_type),
    .resolve_taken        (resolve_taken),
    .region_key           (match_region),
    .region_hit           (match_hit),
    .region_hit_pointer   (match_pointer),
    .region_alloc_pointer (alloc_pointer),
    .region_alloc         (alloc),
    .upd_valid            (upd_valid),
    .upd_ready            (upd_ready),
    .upd_set              (upd_set),
    .upd_tag              (upd_tag),
    .upd_slot             (upd_slot),
    .upd_type             (upd_type),
    .upd_class            (upd_class),
    .upd_field            (upd_field),
    .upd_taken            (upd_taken)
  );

  // =========================================================================
  // Banks
  // =========================================================================

  assign scan_out[TOP_CHAINS-1:0] = '0;

  btb_bank u_bank0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[0]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[0]),
    .prd_block      (prd_block[0]),
    .prd_slot       (prd_slot[0]),
    .prd_type       (prd_type[0]),
    .prd_class      (prd_class[0]),
    .prd_target     (prd_target[0]),
    .prd_set1       (prd_set1[0]),
    .upd_valid      (upd_valid[0]),
    .upd_ready      (upd_ready[0]),
    .upd_urgent     (upd_urgent[0]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1])
  );

  btb_bank u_bank1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[1]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[1]),
    .prd_block      (prd_block[1]),
    .prd_slot       (prd_slot[1]),
    .prd_type       (prd_type[1]),
    .prd_class      (prd_class[1]),
    .prd_target     (prd_target[1]),
    .prd_set1       (prd_set1[1]),
    .upd_valid      (upd_valid[1]),
    .upd_ready      (upd_ready[1]),
    .upd_urgent     (upd_urgent[1]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2])
  );

  btb_bank u_bank2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd2),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[2]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[2]),
    .prd_block      (prd_block[2]),
    .prd_slot       (prd_slot[2]),
    .prd_type       (prd_type[2]),
    .prd_class      (prd_class[2]),
    .prd_target     (prd_target[2]),
    .prd_set1       (prd_set1[2]),
    .upd_valid      (upd_valid[2]),
    .upd_ready      (upd_ready[2]),
    .upd_urgent     (upd_urgent[2]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3])
  );

  btb_bank u_bank3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:24]),
    .scan_out       (scan_out[29:24]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[3]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[3]),
    .prd_block      (prd_block[3]),
    .prd_slot       (prd_slot[3]),
    .prd_type       (prd_type[3]),
    .prd_class      (prd_class[3]),
    .prd_target     (prd_target[3]),
    .prd_set1       (prd_set1[3]),
    .upd_valid      (upd_valid[3]),
    .upd_ready      (upd_ready[3]),
    .upd_urgent     (upd_urgent[3]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4])
  );

  btb_bank u_bank4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd4),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:30]),
    .scan_out       (scan_out[35:30]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[4]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[4]),
    .prd_block      (prd_block[4]),
    .prd_slot       (prd_slot[4]),
    .prd_type       (prd_type[4]),
    .prd_class      (prd_class[4]),
    .prd_target     (prd_target[4]),
    .prd_set1       (prd_set1[4]),
    .upd_valid      (upd_valid[4]),
    .upd_ready      (upd_ready[4]),
    .upd_urgent     (upd_urgent[4]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[4]),
    .ring_in_frame  (ring_frame[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_frame (ring_frame[5])
  );

  btb_bank u_bank5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd5),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:36]),
    .scan_out       (scan_out[41:36]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[5]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[5]),
    .prd_block      (prd_block[5]),
    .prd_slot       (prd_slot[5]),
    .prd_type       (prd_type[5]),
    .prd_class      (prd_class[5]),
    .prd_target     (prd_target[5]),
    .prd_set1       (prd_set1[5]),
    .upd_valid      (upd_valid[5]),
    .upd_ready      (upd_ready[5]),
    .upd_urgent     (upd_urgent[5]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[5]),
    .ring_in_frame  (ring_frame[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_frame (ring_frame[6])
  );

  btb_bank u_bank6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd6),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:42]),
    .scan_out       (scan_out[47:42]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[6]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[6]),
    .prd_block      (prd_block[6]),
    .prd_slot       (prd_slot[6]),
    .prd_type       (prd_type[6]),
    .prd_class      (prd_class[6]),
    .prd_target     (prd_target[6]),
    .prd_set1       (prd_set1[6]),
    .upd_valid      (upd_valid[6]),
    .upd_ready      (upd_ready[6]),
    .upd_urgent     (upd_urgent[6]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[6]),
    .ring_in_frame  (ring_frame[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_frame (ring_frame[7])
  );

  btb_bank u_bank7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .bank_id        (3'd7),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[53:48]),
    .scan_out       (scan_out[53:48]),
    .lkp_wake       (lkp_wake),
    .lkp_sel        (lkp_sel[7]),
    .lkp_pc         (lkp_pc),
    .lkp_set0       (lkp_set0),
    .lkp_set1       (lkp_set1),
    .lkp_tag0       (lkp_tag0),
    .lkp_tag1       (lkp_tag1),
    .fetch_taken    (fetch_taken),
    .prd_taken      (prd_taken[7]),
    .prd_block      (prd_block[7]),
    .prd_slot       (prd_slot[7]),
    .prd_type       (prd_type[7]),
    .prd_class      (prd_class[7]),
    .prd_target     (prd_target[7]),
    .prd_set1       (prd_set1[7]),
    .upd_valid      (upd_valid[7]),
    .upd_ready      (upd_ready[7]),
    .upd_urgent     (upd_urgent[7]),
    .upd_set        (upd_set),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_type       (upd_type),
    .upd_class      (upd_class),
    .upd_field      (upd_field),
    .upd_taken      (upd_taken),
    .ring_in_data   (ring_data[7]),
    .ring_in_frame  (ring_frame[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_frame (ring_frame[8])
  );

endmodule
