// ===========================================================================
// btb_ring_core.sv : core side of the ring handshakes
// ===========================================================================

module btb_ring_core (
  input  logic       clk_free,
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_rst,
  input  logic       ctrl_req,
  input  logic [2:0] ctrl_data,
  output logic       ctrl_ack,
  output logic [1:0] ctrl_value,
  input  logic [7:0] count,
  output logic       stat_req,
  output logic [8:0] stat_data,
  input  logic       stat_ack,
  output logic       wake
);

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  logic ctrl_req_sync;
  logic stat_ack_sync;
  logic ring_rst_sync;

  // These three run on the free clock because they feed the clock gate
  btb_sync #(.WIDTH(1)) u_ctrl_req_sync (
    .clk (clk_free),
    .d   (ctrl_req),
    .q   (ctrl_req_sync)
  );

  btb_sync #(.WIDTH(1)) u_stat_ack_sync (
    .clk (clk_free),
    .d   (stat_ack),
    .q   (stat_ack_sync)
  );

  btb_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk (clk_free),
    .d   (ring_rst),
    .q   (ring_rst_sync)
  );

  // -------------------------------------------------------------------------
  // Side reset
  // -------------------------------------------------------------------------

  logic side_rst;

  // A ring reset clears this side too, so both handshakes start from known
  // ends even when the core left its reset before the ring side was reset:
  // the core leads STATUS and would otherwise keep the request it raised
  // against the unreset acknowledge, and the CTRL copy would keep the value
  // it took from the unreset request.
  assign side_rst = rst | ring_rst_sync;

  // -------------------------------------------------------------------------
  // CTRL handshake, core side
  // -------------------------------------------------------------------------

  logic ctrl_accept;
  logic ctrl_hold;

  assign ctrl_accept = ctrl_req_sync & ~ctrl_ack & ~ctrl_hold;

  // After a reset the acknowledge stands high until the ring side has taken
  // the refresh STATUS, which asks it for CTRL. A request that the reset cut
  // short is thereby ended without a capture, and the ring side sends CTRL
  // afresh once the acknowledge falls, also when a core reset alone found
  // it in an unknown state.
  always_ff @(posedge clk) begin
    if (side_rst) begin
      ctrl_hold <= 1'b1;
    end else if (stat_req & stat_ack_sync & stat_data[8]) begin
      ctrl_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_rst) begin
      ctrl_ack <= 1'b1;
    end else begin
      ctrl_ack <= ctrl_req_sync | ctrl_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (side_rst) begin
      ctrl_value <= 2'b11;
    end else if (ctrl_accept) begin
      ctrl_value <= ctrl_data[1:0];
    end
  end

  // -------------------------------------------------------------------------
  // STATUS handshake, core side
  // -------------------------------------------------------------------------

  logic       status_asked;
  logic       refresh_pending;
  logic       count_changed;
  logic       stat_start;
  logic [3:0] stat_wait;

  assign count_changed = count != stat_data[7:0];
  assign stat_start    = ~stat_req & ~stat_ack_sync & (stat_wait == 4'd0)
                       & (status_asked | refresh_pending | count_changed);

  // A reset withdraws the request, which the ring side may still capture up
  // to three ring_clk edges later. The data is therefore never reset, and the
  // next request waits 15 cycles after the reset, by which time the ring
  // side has captured or let go and its acknowledge is back.
  always_ff @(posedge clk) begin
    if (side_rst) begin
      stat_wait <= 4'd15;
    end else if (stat_wait != 4'd0) begin
      stat_wait <= stat_wait - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (side_rst) begin
      stat_req        <= 1'b0;
      status_asked    <= 1'b0;
      refresh_pending <= 1'b1;
    end else begin
      stat_req        <= stat_start | (stat_req & ~stat_ack_sync);
      status_asked    <= (ctrl_accept & ctrl_data[2]) | (status_asked & ~stat_start);
      refresh_pending <= refresh_pending & ~stat_start;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_start & ~side_rst) begin
      stat_data <= {refresh_pending, count};
    end
  end

  // -------------------------------------------------------------------------
  // Clock gate term
  // -------------------------------------------------------------------------

  assign wake = ctrl_req_sync | ctrl_ack | stat_req | stat_ack_sync | status_asked | refresh_pending | count_changed
              | ring_rst_sync;

endmodule
