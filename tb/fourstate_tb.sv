// ===========================================================================
// fourstate_tb.sv : unknown control outputs after reset, from all-X
// ===========================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam int    CHAINS       = 54;
  localparam int    BANKS        = 8;
  localparam real   CLK_HALF     = 0.556;
  localparam real   RING_HALF    = 2.5;
  localparam real   RING_START   = 0.37;
  localparam int    RESET_CYCLES = 4;
  localparam int    SWEEP_CYCLES = 256 + 3 + 8;   // rows, reset stages, margin
  localparam int    CHECK_CYCLES = 3000;
  localparam int    REPORT_LIMIT = 20;

  // Both resets at their minimum length and released together, so each
  // domain's reset has acted while the other's is still held. With
  // +start_together both fall at time zero instead, and the core leaves
  // reset long before the ring domain has been reset. +core_release=N
  // holds rst_n high from power-up and releases it at cycle N instead, so
  // that the unreset core runs against the reset ring side first.
  localparam real   RING_RELEASE = RING_START + RING_HALF + (RESET_CYCLES - 1) * 2.0 * RING_HALF + 0.1;
  localparam int    CORE_RELEASE = $rtoi((RING_RELEASE - CLK_HALF) / (2.0 * CLK_HALF)) + 1;

  // =========================================================================
  // Ports
  // =========================================================================
  logic              clk            = 1'b0;
  logic              ring_clk       = 1'b0;
  logic              rst_n          = 1'b1;
  logic              ring_rst_n     = 1'b0;
  logic              test_mode      = 1'b0;
  logic              scan_en        = 1'b0;
  logic [CHAINS-1:0] scan_in        = '0;
  logic [CHAINS-1:0] scan_out;

  logic              fetch_valid;
  logic [45:2]       fetch_pc;
  logic [31:0]       fetch_taken    = '0;

  logic              redirect_valid = 1'b0;
  logic [45:2]       redirect_pc    = '0;
  logic              redirect_ready;

  logic              pred_valid;
  logic              pred_ready     = 1'b0;
  logic [45:2]       pred_pc;
  logic              pred_taken;
  logic              pred_block;
  logic [3:0]        pred_slot;
  logic [1:0]        pred_type;
  logic [1:0]        pred_class;
  logic [45:2]       pred_target;

  logic              resolve_valid  = 1'b0;
  logic              resolve_ready;
  logic [45:2]       resolve_pc     = '0;
  logic [45:2]       resolve_target = '0;
  logic [1:0]        resolve_type   = '0;
  logic              resolve_taken  = 1'b0;

  logic [7:0]        ring_in_data   = '0;
  logic              ring_in_frame  = 1'b0;
  logic [7:0]        ring_out_data;
  logic              ring_out_frame;

  btb_top dut (.*);

  // =========================================================================
  // Clocks
  // =========================================================================
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_START);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  // A few blocks in four regions, so resolutions and lookups meet
  function automatic logic [45:2] pick_pc();
    logic [1:0] region = 2'($urandom_range(3));
    return {4'h1, 10'h0, 2'(region), 16'h0, 2'($urandom_range(3)), 3'($urandom_range(7)), 4'($urandom())};
  endfunction

  function automatic logic [45:2] pick_target(logic [45:2] pc);
    case ($urandom_range(3))
      0:       return pc + 44'($urandom_range(200));
      1:       return pc - 44'($urandom_range(200));
      2:       return pc + 44'($urandom_range(1 << 20));
      default: return pick_pc();
    endcase
  endfunction

  task automatic drive_core();
    fetch_taken    = $urandom();
    redirect_valid = $urandom_range(15) == 0;
    redirect_pc    = pick_pc();
    pred_ready     = $urandom_range(3) != 0;
    resolve_valid  = $urandom_range(2) == 0;
    resolve_pc     = pick_pc();
    resolve_target = pick_target(resolve_pc);
    resolve_type   = 2'($urandom());
    resolve_taken  = $urandom_range(3) != 0;
  endtask

  // Two-byte packets to random nodes and registers
  logic [7:0] ring_data_next;
  bit         ring_second = 0;

  task automatic drive_ring();
    if (ring_second) begin
      ring_in_frame = 1'b0;
      ring_in_data  = ring_data_next;
      ring_second   = 0;
    end else if ($urandom_range(7) == 0) begin
      ring_in_frame  = 1'b1;
      ring_in_data   = {1'($urandom()), 1'b0, 4'($urandom_range(8)), 2'($urandom())};
      ring_data_next = $urandom();
      ring_second    = 1;
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data  = $urandom();
    end
  endtask

  // =========================================================================
  // Checks
  // =========================================================================
  int  failures = 0;
  int  checked  = 0;
  int  records  = 0;
  int  taken    = 0;
  int  updates  = 0;
  bit  core_on  = 0;
  bit  ring_on  = 0;

  task automatic expect_known(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("FOURSTATE unknown %s[%0d] = %b at %0.3f ns", name, bit_index, value[bit_index], $realtime);
        end
      end
    end
  endtask

  task automatic check_core();
    expect_known("pred_valid",     pred_valid,     1);
    expect_known("fetch_valid",    fetch_valid,    1);
    expect_known("redirect_ready", redirect_ready, 1);
    expect_known("resolve_ready",  resolve_ready,  1);
    expect_known("lkp_wake",       dut.lkp_wake,   1);
    expect_known("lkp_sel",        dut.lkp_sel,    2 * BANKS);
    expect_known("upd_valid",      dut.upd_valid,  BANKS);
    expect_known("upd_ready",      dut.upd_ready,  BANKS);
    expect_known("upd_urgent",     dut.upd_urgent, BANKS);
    expect_known("prd_taken",      dut.prd_taken,  BANKS);
    expect_known("scan_out",       scan_out,       CHAINS);

    // Fields count only with their valid
    if (fetch_valid === 1'b1) begin
      expect_known("fetch_pc", fetch_pc, 44);
    end
    if (pred_valid === 1'b1) begin
      expect_known("pred_pc",     pred_pc,     44);
      expect_known("pred_taken",  pred_taken,  1);
      expect_known("pred_block",  pred_block,  1);
      expect_known("pred_slot",   pred_slot,   4);
      expect_known("pred_type",   pred_type,   2);
      expect_known("pred_class",  pred_class,  2);
      expect_known("pred_target", pred_target, 44);
    end
    checked++;
    records += pred_valid && pred_ready;
    taken   += pred_valid && pred_ready && pred_taken;
    updates += $countones(dut.upd_valid & dut.upd_ready);
  endtask

  task automatic check_ring();
    expect_known("ring_out_frame", ring_out_frame, 1);
    expect_known("bank ring_out_frame", dut.ring_frame, BANKS + 1);
  endtask

  // =========================================================================
  // Core domain
  // =========================================================================

  int  core_cycle = 0;
  int  release_cycle;

  // Sample 0.1 ns before each edge, drive 0.1 ns after it
  initial begin
    release_cycle = $test$plusargs("start_together") ? RESET_CYCLES : CORE_RELEASE;
    void'($value$plusargs("core_release=%d", release_cycle));
    if (release_cycle == RESET_CYCLES) rst_n = 1'b0;
    #(CLK_HALF - 0.1);
    forever begin
      if (core_on) check_core();
      @(posedge clk);
      #0.1;
      core_cycle++;
      if (core_cycle == release_cycle - RESET_CYCLES) rst_n = 1'b0;
      if (core_cycle == release_cycle) rst_n = 1'b1;
      if (core_cycle == release_cycle + SWEEP_CYCLES) core_on = 1;
      drive_core();
      if (core_cycle == release_cycle + SWEEP_CYCLES + CHECK_CYCLES) begin
        $display("FOURSTATE checked %0d cycles, %0d unknown bits", checked, failures);
        $display("FOURSTATE traffic %0d records (%0d taken), %0d bank updates", records, taken, updates);
        if (failures == 0 && checked == CHECK_CYCLES) $display("FOURSTATE PASS");
        else $display("FOURSTATE FAIL");
        $finish;
      end
      #(2.0 * CLK_HALF - 0.2);
    end
  end

  // =========================================================================
  // Ring domain
  // =========================================================================
  int  ring_cycle = 0;

  initial begin
    #(RING_START + RING_HALF - 0.1);
    forever begin
      if (ring_on) check_ring();
      @(posedge ring_clk);
      #0.1;
      ring_cycle++;
      if (ring_cycle == RESET_CYCLES) ring_rst_n = 1'b1;
      if (ring_cycle == RESET_CYCLES + 3) ring_on = 1;
      drive_ring();
      #(2.0 * RING_HALF - 0.2);
    end
  end

endmodule
