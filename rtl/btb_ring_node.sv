// ===========================================================================
// btb_ring_node.sv : control ring hop and node registers
// ===========================================================================

module btb_ring_node
  import btb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic [3:0] node_id,
  input  logic [7:0] id_value,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic       ctrl_req,
  output logic [2:0] ctrl_data,
  input  logic       ctrl_ack,
  input  logic       stat_req,
  input  logic [8:0] stat_data,
  output logic       stat_ack
);

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  logic ctrl_ack_sync;
  logic stat_req_sync;

  btb_sync #(.WIDTH(1)) u_ctrl_ack_sync (
    .clk (ring_clk),
    .d   (ctrl_ack),
    .q   (ctrl_ack_sync)
  );

  btb_sync #(.WIDTH(1)) u_stat_req_sync (
    .clk (ring_clk),
    .d   (stat_req),
    .q   (stat_req_sync)
  );

  // -------------------------------------------------------------------------
  // Packet decode
  // -------------------------------------------------------------------------

  logic       header_hit;
  logic       serve;
  logic       serve_write;
  logic [1:0] serve_reg;
  logic       data_byte;
  logic       write_byte;
  logic       read_byte;

  assign header_hit = ring_in_frame & ~ring_in_data[6] & (ring_in_data[5:2] == node_id);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      serve <= 1'b0;
    end else begin
      serve <= header_hit;
    end
  end

  // Only read while serve is set
  always_ff @(posedge ring_clk) begin
    serve_write <= ring_in_data[7];
    serve_reg   <= ring_in_data[1:0];
  end

  assign data_byte  = serve & ~ring_in_frame;
  assign write_byte = data_byte & serve_write;
  assign read_byte  = data_byte & ~serve_write;

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  logic [7:0] scratch;
  logic [1:0] ctrl;
  logic [7:0] status;
  logic       ctrl_write;
  logic       stat_accept;
  logic [7:0] read_value;

  assign ctrl_write = write_byte & (serve_reg == REG_CTRL);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      scratch <= 8'h00;
    end else if (write_byte & (serve_reg == REG_SCRATCH)) begin
      scratch <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl <= CTRL_RESET[1:0];
    end else if (ctrl_write) begin
      ctrl <= ring_in_data[1:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status <= 8'h00;
    end else if (stat_accept) begin
      status <= stat_data[7:0];
    end
  end

  always_comb begin
    case (serve_reg)
      REG_ID:      read_value = id_value;
      REG_SCRATCH: read_value = scratch;
      REG_CTRL:    read_value = {6'b000000, ctrl};
      default:     read_value = status;
    endcase
  end

  // -------------------------------------------------------------------------
  // Ring output
  // -------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (header_hit) begin
        ring_out_data <= ring_in_data | 8'h40;
      end else if (read_byte) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // -------------------------------------------------------------------------
  // CTRL handshake, ring side
  // -------------------------------------------------------------------------

  logic ctrl_pending;
  logic refresh_pending;
  logic ctrl_start;
  logic ctrl_asked;

  assign ctrl_start = ctrl_pending & ~ctrl_req & ~ctrl_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_req        <= 1'b0;
      ctrl_pending    <= 1'b1;
      refresh_pending <= 1'b1;
    end else begin
      ctrl_req        <= ctrl_start | (ctrl_req & ~ctrl_ack_sync);
      ctrl_pending    <= ctrl_write | ctrl_asked | (ctrl_pending & ~ctrl_start);
      refresh_pending <= refresh_pending & ~ctrl_start;
    end
  end

  // The core side can still capture a request that the reset withdrew, so
  // the data is never reset
  always_ff @(posedge ring_clk) begin
    if (ctrl_start & ~ring_rst) begin
      ctrl_data <= {refresh_pending, ctrl};
    end
  end

  // -------------------------------------------------------------------------
  // STATUS handshake, ring side
  // -------------------------------------------------------------------------

  assign stat_accept = stat_req_sync & ~stat_ack;
  assign ctrl_asked  = stat_accept & stat_data[8];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req_sync;
    end
  end

endmodule
