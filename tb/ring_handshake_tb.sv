// ===========================================================================
// ring_handshake_tb.sv : ring handshakes under core and ring resets
// ===========================================================================

`timescale 1ns/1fs

// ===========================================================================
// Handshake watch
// ===========================================================================

module ring_handshake_watch #(
  parameter     NAME         = "CTRL",
  parameter int WIDTH        = 3,
  parameter int REPORT_LIMIT = 10
) (
  input logic             receive_clk,
  input logic             send_clk,
  input logic             enable,
  input logic             req,
  input logic [WIDTH-1:0] data,
  input logic             ack
);

  int               handshakes = 0;
  int               withdrawn  = 0;
  int               errors     = 0;
  int               grace      = 0;
  logic             open       = 1'b0;
  logic             last_req   = 1'b0;
  logic             last_ack   = 1'b0;
  logic [WIDTH-1:0] held;

  // Every value is read ahead of the edge's own updates, so a sample at each
  // edge of either clock sees every state that the receiving side can see
  task sample(input bit receive_edge);
    if (!enable) begin
      open  = 1'b0;
      grace = 0;
    end else begin
      if ((^{req, ack}) === 1'bx) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("RING ERROR unknown: %0s request %b, acknowledge %b at %0.3f ns", NAME, req, ack, $realtime);
      end

      if ((open || grace > 0) && data !== held) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("RING ERROR data held: %0s data %h became %h %0s at %0.3f ns", NAME, held, data,
                   open ? "before the acknowledge" : "after the request was withdrawn", $realtime);
        open  = 1'b0;
        grace = 0;
      end

      if (open && ack === 1'b1 && last_ack !== 1'b1) begin
        open = 1'b0;
        handshakes++;
      end else if (open && req !== 1'b1) begin
        open  = 1'b0;
        grace = 3;
        withdrawn++;
      end else if (!open && req === 1'b1 && last_req !== 1'b1) begin
        open  = 1'b1;
        grace = 0;
        held  = data;
        if ((^data) === 1'bx) begin
          errors++;
          if (errors <= REPORT_LIMIT)
            $display("RING ERROR unknown: %0s data %b with the request at %0.3f ns", NAME, data, $realtime);
        end
      end

      if (grace > 0 && receive_edge) grace--;
    end
    last_req = req;
    last_ack = ack;
  endtask

  always @(posedge receive_clk) sample(1'b1);
  always @(posedge send_clk)    sample(1'b0);

endmodule

// ===========================================================================
// Bench
// ===========================================================================

module ring_handshake_tb;

  import btb_pkg::*;

  localparam real        CLK_PERIOD     = 1.111;
  localparam real        RING_PERIOD    = 5.0;
  localparam real        RING_START     = 0.37;
  localparam real        CROSSING       = 1.0;
  localparam real        CTRL_BOUND     = 6 * RING_PERIOD + 9 * CLK_PERIOD + 5 * CROSSING;
  localparam real        STATUS_BOUND   = 9 * RING_PERIOD + 6 * CLK_PERIOD + 5 * CROSSING;
  localparam real        RESEND_BOUND   = 60.0;
  localparam real        QUIET_TIME     = 40.0;
  localparam real        QUIET_LIMIT    = 2000.0;
  localparam real        RUN_LIMIT      = 400000.0;
  localparam real        TRAFFIC_TIME   = 4000.0;
  localparam int         SWEEP_MARGIN   = 10;      // clk cycles past the handshake
  localparam int         HISTORY        = 4096;
  localparam int         REPORT_LIMIT   = 10;
  localparam int         MIN_HANDSHAKES = 600;     // each direction
  localparam logic [3:0] NODE           = 4'd1;    // bank 0

  localparam int STATUS_TRIGGER = 0;
  localparam int CTRL_TRIGGER   = 1;
  localparam int NO_RESET       = 0;
  localparam int CORE_RESET     = 1;
  localparam int RING_RESET     = 2;
  localparam int BOTH_RESETS    = 3;
  localparam int COUNT_HISTORY  = 0;
  localparam int CTRL_HISTORY   = 1;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  real  ring_edge_request = 0.0;
  real  ring_low;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // A requested rising edge stretches one low phase of ring_clk, which moves
  // its phase against clk without a short cycle
  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      ring_low = RING_PERIOD / 2;
      if (ring_edge_request >= $realtime + ring_low && ring_edge_request < $realtime + ring_low + RING_PERIOD)
        ring_low = ring_edge_request - $realtime;
      #(ring_low);
    end
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic       rst           = 1'b1;
  logic       ring_rst      = 1'b1;
  logic       count_step    = 1'b0;
  logic [7:0] count;
  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;
  logic       ctrl_req;
  logic [2:0] ctrl_data;
  logic       ctrl_ack;
  logic [1:0] ctrl_value;
  logic       stat_req;
  logic [8:0] stat_data;
  logic       stat_ack;
  logic       wake;
  logic       gclk;
  logic [7:0] id_value;

  assign id_value = ID_BANK;

  // Taken counter of the bank, cleared by the core reset
  always @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
    end else if (count_step) begin
      count <= count + 8'd1;
    end
  end

  // =========================================================================
  // Crossings
  // =========================================================================

  real  core_delay = 0.0;
  real  node_delay = 0.0;
  logic ctrl_req_core;
  logic stat_ack_core;
  logic stat_req_node;
  logic ctrl_ack_node;

  // A late first synchronizer edge is modelled as one more receiving period
  // on top of the crossing. The data crosses without delay, so a change of
  // the data reaches the receiving side ahead of its request.
  always @(ctrl_req) ctrl_req_core <= #(core_delay) ctrl_req;
  always @(stat_ack) stat_ack_core <= #(core_delay) stat_ack;
  always @(stat_req) stat_req_node <= #(node_delay) stat_req;
  always @(ctrl_ack) ctrl_ack_node <= #(node_delay) ctrl_ack;

  btb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | wake),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  btb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (NODE),
    .id_value       (id_value),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ctrl_req       (ctrl_req),
    .ctrl_data      (ctrl_data),
    .ctrl_ack       (ctrl_ack_node),
    .stat_req       (stat_req_node),
    .stat_data      (stat_data),
    .stat_ack       (stat_ack)
  );

  btb_ring_core u_ring_core (
    .clk_free   (clk),
    .clk        (gclk),
    .rst        (rst),
    .ring_rst   (ring_rst),
    .ctrl_req   (ctrl_req_core),
    .ctrl_data  (ctrl_data),
    .ctrl_ack   (ctrl_ack),
    .ctrl_value (ctrl_value),
    .count      (count),
    .stat_req   (stat_req),
    .stat_data  (stat_data),
    .stat_ack   (stat_ack_core),
    .wake       (wake)
  );

  // =========================================================================
  // Data held
  // =========================================================================

  logic checks_on = 1'b0;

  ring_handshake_watch #(.NAME("CTRL"), .WIDTH(3), .REPORT_LIMIT(REPORT_LIMIT)) u_ctrl_watch (
    .receive_clk (clk),
    .send_clk    (ring_clk),
    .enable      (checks_on),
    .req         (ctrl_req_core),
    .data        (ctrl_data),
    .ack         (ctrl_ack)
  );

  ring_handshake_watch #(.NAME("STATUS"), .WIDTH(9), .REPORT_LIMIT(REPORT_LIMIT)) u_status_watch (
    .receive_clk (ring_clk),
    .send_clk    (clk),
    .enable      (checks_on),
    .req         (stat_req_node),
    .data        (stat_data),
    .ack         (stat_ack)
  );

  // =========================================================================
  // Errors
  // =========================================================================

  int errors = 0;

  task report(input string kind, input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("RING ERROR %0s: %0s at %0.3f ns", kind, text, $realtime);
  endtask

  // =========================================================================
  // Value histories
  // =========================================================================

  real history_time  [0:2*HISTORY-1];
  int  history_value [0:2*HISTORY-1];
  int  history_size  [0:1];

  initial begin
    history_size[COUNT_HISTORY] = 0;
    history_size[CTRL_HISTORY]  = 0;
  end

  task record(input int kind, input int value);
    history_time [kind * HISTORY + history_size[kind] % HISTORY] = $realtime;
    history_value[kind * HISTORY + history_size[kind] % HISTORY] = value;
    history_size[kind]++;
  endtask

  // Whether the value was held at any time from start to stop
  function automatic bit held_within(input int kind, input int value, input real start, input real stop);
    int  entry;
    int  slot;
    real ends;
    ends        = $realtime;
    held_within = 1'b0;
    entry       = history_size[kind] - 1;
    while (entry >= 0 && entry >= history_size[kind] - HISTORY && ends >= start) begin
      slot = kind * HISTORY + entry % HISTORY;
      if (history_time[slot] <= stop && history_value[slot] == value) held_within = 1'b1;
      ends = history_time[slot];
      entry--;
    end
  endfunction

  always @(count) record(COUNT_HISTORY, ((^count) === 1'bx) ? -1 : int'(count));

  // =========================================================================
  // Node CTRL model
  // =========================================================================

  logic [1:0] node_ctrl   = 2'b11;
  logic       model_serve = 1'b0;
  logic       model_write;
  logic [1:0] model_reg;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      model_serve <= 1'b0;
      node_ctrl   <= 2'b11;
    end else begin
      model_serve <= ring_in_frame & ~ring_in_data[6] & (ring_in_data[5:2] == NODE);
      if (model_serve & ~ring_in_frame & model_write & (model_reg == REG_CTRL)) node_ctrl <= ring_in_data[1:0];
    end
    model_write <= ring_in_data[7];
    model_reg   <= ring_in_data[1:0];
  end

  always @(node_ctrl) record(CTRL_HISTORY, int'(node_ctrl));

  // =========================================================================
  // Reset episodes
  // =========================================================================

  logic reset_any;
  real  episode_start = 0.0;
  real  reset_end     = -1.0e9;

  assign reset_any = rst | ring_rst;

  always @(posedge reset_any) if ($realtime - reset_end > STATUS_BOUND + RESEND_BOUND) episode_start = $realtime;
  always @(negedge reset_any) reset_end = $realtime;

  // =========================================================================
  // Core copy of CTRL
  // =========================================================================

  logic [1:0] last_ctrl_value = 2'b11;

  always @(posedge clk) begin
    if (checks_on) begin
      if ((^ctrl_value) === 1'bx) begin
        report("unknown", $sformatf("ctrl_value %b", ctrl_value));
      end else if (ctrl_value !== last_ctrl_value && ctrl_value !== 2'b11
                   && !held_within(CTRL_HISTORY, int'(ctrl_value), $realtime - CTRL_BOUND, $realtime)) begin
        report("value", $sformatf("ctrl_value took %b, which the node's CTRL did not hold in the last %0.1f ns",
                                  ctrl_value, CTRL_BOUND));
      end
    end
    last_ctrl_value = ctrl_value;
  end

  // =========================================================================
  // Ring reads
  // =========================================================================

  logic       read_pending = 1'b0;
  logic [1:0] read_reg;
  logic [7:0] read_ctrl;
  real        read_time;
  real        read_from;
  bit         read_after_reset;
  logic [7:0] status_read;
  int         status_reads = 0;
  int         ctrl_reads   = 0;

  // The header leaves the node at the edge at which the data byte enters it
  always @(posedge ring_clk) begin
    if (read_pending && ring_out_frame === 1'b0) begin
      if (read_reg == REG_STATUS) begin
        status_read = ring_out_data;
        status_reads++;
        if (!(held_within(COUNT_HISTORY, int'(ring_out_data), read_from, read_time)
              || (read_after_reset && ring_out_data === 8'h00)))
          report("status read", $sformatf("STATUS read %h, not a count of the %0.1f ns before %0.3f ns",
                                          ring_out_data, read_time - read_from, read_time));
      end else if (read_reg == REG_CTRL) begin
        ctrl_reads++;
        if (ring_out_data !== read_ctrl)
          report("ctrl read", $sformatf("CTRL read %h, node holds %h", ring_out_data, read_ctrl));
      end
    end

    read_pending = 1'b0;
    if (checks_on && !ring_rst && ring_out_frame === 1'b1 && ring_out_data[7:6] === 2'b01
        && ring_out_data[5:2] === NODE) begin
      read_pending     = 1'b1;
      read_reg         = ring_out_data[1:0];
      read_ctrl        = {6'b000000, node_ctrl};
      read_time        = $realtime;
      read_after_reset = reset_any || read_time - reset_end <= STATUS_BOUND + RESEND_BOUND;
      read_from        = read_time - STATUS_BOUND;
      if (read_after_reset && episode_start - STATUS_BOUND < read_from) read_from = episode_start - STATUS_BOUND;
    end
  end

  // =========================================================================
  // Drivers
  // =========================================================================

  task send_packet(input logic write, input logic [1:0] register, input logic [7:0] value);
    @(posedge ring_clk);
    ring_in_frame <= 1'b1;
    ring_in_data  <= {write, 1'b0, NODE, register};
    @(posedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data  <= value;
    @(posedge ring_clk);
    ring_in_data  <= 8'h00;
  endtask

  bit stuck = 1'b0;

  // Returns the time of the last sample with a handshake or reset active
  task wait_quiet(output real quiet_from);
    real started;
    started    = $realtime;
    quiet_from = $realtime;
    while (!stuck && $realtime - quiet_from < QUIET_TIME) begin
      @(posedge clk);
      if (reset_any !== 1'b0 || ctrl_req !== 1'b0 || ctrl_ack !== 1'b0 || stat_req !== 1'b0
          || stat_ack !== 1'b0 || count !== stat_data[7:0])
        quiet_from = $realtime;
      if ($realtime - started > QUIET_LIMIT) begin
        stuck = 1'b1;
        report("stuck", $sformatf("handshakes busy for %0.1f ns: ctrl %b%b status %b%b, count %h, stat_data %h",
                                  QUIET_LIMIT, ctrl_req, ctrl_ack, stat_req, stat_ack, count, stat_data));
      end
    end
  endtask

  task core_reset(input int offset, input int cycles);
    repeat (offset) @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  // ring_rst rises between ring_clk edges, so that its start can be placed
  // in any clk cycle. The node takes it at the next ring_clk edge, as it
  // would take the distributed reset.
  task ring_reset(input real start, input int edges);
    #(start - $realtime);
    ring_rst <= 1'b1;
    repeat (edges) @(posedge ring_clk);
    ring_rst <= 1'b0;
  endtask

  // =========================================================================
  // Trials
  // =========================================================================

  int  trials = 0;
  int  sweep_cycles [0:1];
  real phase;
  real fraction;

  task trial(input int trigger, input int resets, input int offset, input bit late, output real length);
    real trigger_time;
    real quiet_from;
    int  reads_before;

    wait_quiet(quiet_from);
    core_delay = late ? CROSSING + CLK_PERIOD : 0.0;
    node_delay = late ? CROSSING + RING_PERIOD : 0.0;

    // phase of ring_clk
    phase             = RING_PERIOD * ((trials * 383) % 1000) / 1000.0;
    fraction          = 0.2 + 0.6 * ((trials * 617) % 1000) / 1000.0;
    ring_edge_request = $realtime + 2 * RING_PERIOD + phase;
    repeat (4) @(posedge ring_clk);

    // trigger
    if (trigger == STATUS_TRIGGER) begin
      @(posedge clk);
      count_step <= 1'b1;
      @(posedge clk);
      count_step <= 1'b0;
    end else begin
      send_packet(1'b1, REG_CTRL, {6'b000000, node_ctrl == 2'b01 ? 2'b10 : 2'b01});
      @(posedge ring_clk);
    end
    trigger_time = $realtime;

    // resets
    fork
      if (resets == CORE_RESET || resets == BOTH_RESETS) core_reset(offset, 4 + offset % 3);
      if (resets == RING_RESET || resets == BOTH_RESETS)
        ring_reset(trigger_time + (offset + fraction) * CLK_PERIOD, 3 + offset % 2);
    join

    // reads in the recovery
    send_packet(1'b0, REG_STATUS, 8'h00);
    send_packet(1'b0, REG_CTRL, 8'h00);

    wait_quiet(quiet_from);
    length = quiet_from - trigger_time;

    // values after the handshakes
    reads_before = status_reads;
    send_packet(1'b0, REG_STATUS, 8'h00);
    repeat (2) @(posedge ring_clk);
    if (status_reads != reads_before + 1 || status_read !== count)
      report("after reset", $sformatf("STATUS read %h with count %h", status_read, count));
    if (ctrl_value !== node_ctrl)
      report("after reset", $sformatf("ctrl_value %b with node CTRL %b", ctrl_value, node_ctrl));
    trials++;
  endtask

  task traffic(input real duration);
    real stop;
    int  choice;
    stop = $realtime + duration;
    fork
      while ($realtime < stop) begin
        @(posedge clk);
        count_step <= ($urandom % 3 == 0);
      end
      while ($realtime < stop) begin
        choice = $urandom % 4;
        case (choice)
          0:       send_packet(1'b1, REG_CTRL, {6'b000000, 2'($urandom)});
          1:       send_packet(1'b0, REG_CTRL, 8'h00);
          default: send_packet(1'b0, REG_STATUS, 8'h00);
        endcase
        repeat ($urandom % 4) @(posedge ring_clk);
      end
    join
    count_step <= 1'b0;
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  int total_errors;

  task finish_run;
    total_errors = errors + u_ctrl_watch.errors + u_status_watch.errors;
    $display("RING HANDSHAKE: %0d STATUS and %0d CTRL handshakes held to the acknowledge, %0d and %0d withdrawn",
             u_status_watch.handshakes, u_ctrl_watch.handshakes, u_status_watch.withdrawn, u_ctrl_watch.withdrawn);
    $display("RING HANDSHAKE: %0d trials, sweeps of %0d (STATUS) and %0d (CTRL) clk cycles, %0d STATUS and %0d CTRL reads",
             trials, sweep_cycles[STATUS_TRIGGER], sweep_cycles[CTRL_TRIGGER], status_reads, ctrl_reads);
    if (total_errors == 0 && !stuck && u_status_watch.handshakes >= MIN_HANDSHAKES
        && u_ctrl_watch.handshakes >= MIN_HANDSHAKES) begin
      $display("RING HANDSHAKE PASS");
    end else begin
      $display("RING HANDSHAKE FAIL: %0d errors, %0d handshakes needed in each direction", total_errors,
               MIN_HANDSHAKES);
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT);
    report("time-out", $sformatf("run not done after %0.0f ns", RUN_LIMIT));
    finish_run;
  end

  real length;

  initial begin
    // both resets from power-up, the core's ending first
    fork
      begin
        repeat (10) @(posedge clk);
        rst <= 1'b0;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst <= 1'b0;
      end
    join
    @(posedge clk);
    checks_on = 1'b1;

    traffic(TRAFFIC_TIME);

    // handshake lengths without a reset, with late crossings
    for (int trigger = STATUS_TRIGGER; trigger <= CTRL_TRIGGER; trigger++) begin
      trial(trigger, NO_RESET, 0, 1'b1, length);
      sweep_cycles[trigger] = $rtoi(length / CLK_PERIOD) + 1 + SWEEP_MARGIN;
    end

    // a reset starting in each clk cycle of each handshake
    for (int late = 0; late <= 1; late++)
      for (int trigger = STATUS_TRIGGER; trigger <= CTRL_TRIGGER; trigger++)
        for (int resets = CORE_RESET; resets <= BOTH_RESETS; resets++)
          for (int offset = 0; offset < sweep_cycles[trigger] && !stuck; offset++)
            trial(trigger, resets, offset, late[0], length);

    core_delay = 0.0;
    node_delay = 0.0;
    traffic(TRAFFIC_TIME);
    wait_quiet(length);
    finish_run;
  end

endmodule
