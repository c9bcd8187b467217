// ===========================================================================
// btb_issue.sv : lookup issue, credits and next-lookup mux
// ===========================================================================

module btb_issue
  import btb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       port_rst,

  // Redirect port
  input  logic                       redirect_valid,
  input  logic [45:2]                redirect_pc,
  output logic                       redirect_ready,

  // Sweep
  output logic                       sweeping,
  output logic                       sweep_last,

  // Prediction found in L0'
  input  logic                       taken,
  input  logic [45:2]                taken_target,
  input  logic                       predict_enable,

  // Bank outputs for the loop
  input  logic [BANKS-1:0]           prd_taken,
  input  logic [BANKS-1:0][45:2]     prd_target,
  input  logic [BANKS-1:0][SET_W-1:0] prd_set1,

  // Bank status and credit return
  input  logic [BANKS-1:0]           urgent,
  input  logic                       transfer,

  // Lookup to the banks, address in L0, PC and tags in L1
  output logic                       lkp_wake,
  output logic [BANKS-1:0][1:0]      lkp_sel,
  output logic [SET_W-1:0]           lkp_set0,
  output logic [SET_W-1:0]           lkp_set1,
  output logic [45:2]                lkp_pc,
  output logic [TAG_W-1:0]           lkp_tag0,
  output logic [TAG_W-1:0]           lkp_tag1,

  // Lookup stream
  output logic                       fetch_valid,
  output logic [45:2]                fetch_pc,

  // Record queue
  output logic                       record_push,
  output logic [45:2]                record_pc,
  output logic                       flush
);

  // -------------------------------------------------------------------------
  // Address helpers
  // -------------------------------------------------------------------------

  function automatic logic [SET_W-1:0] next_set(input logic [16:6] base);
    next_set = base[16:9] + {7'd0, &base[8:6]};
  endfunction

  function automatic logic [BANKS-1:0][1:0] steer(input logic [2:0] bank);
    steer              = '0;
    steer[bank]        = 2'b01;
    steer[bank + 3'd1] = 2'b10;
  endfunction

  // -------------------------------------------------------------------------
  // Sweep counter
  // -------------------------------------------------------------------------

  logic [SET_W-1:0] sweep_count;

  // Runs in step with the banks' sweep, which starts on the same reset edge
  assign sweep_last = sweeping & (sweep_count == SWEEP_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_count <= '0;
    end else if (sweeping) begin
      sweeping    <= ~sweep_last;
      sweep_count <= sweep_count + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Redirect and held target
  // -------------------------------------------------------------------------

  logic        redirect_transfer;
  logic        started;
  logic        held;
  logic [45:2] pending_pc;
  logic        flush_go;
  logic        taken_found;
  logic        taken_go;
  logic        held_go;
  logic        sequential_go;
  logic        issue;
  logic        hold_target;
  logic        sequential_early;

  assign redirect_transfer = redirect_valid & redirect_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      redirect_ready <= 1'b0;
    end else begin
      redirect_ready <= 1'b1;
    end
  end

  // The redirect and a blocked taken target share one PC register. A
  // redirect always overwrites a held target.
  always_ff @(posedge clk) begin
    if (redirect_transfer) begin
      pending_pc <= redirect_pc;
    end else if (hold_target) begin
      pending_pc <= taken_target;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
    end else if (redirect_transfer) begin
      flush <= 1'b1;
    end else if (flush_go) begin
      flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | redirect_transfer | flush_go) begin
      held <= 1'b0;
    end else if (hold_target) begin
      held <= 1'b1;
    end else if (held_go) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (flush_go) begin
      started <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Issue rules
  // -------------------------------------------------------------------------

  logic [2:0] credits;
  logic       urgent_hold;
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       free;

  assign flush_go         = flush & ~sweeping;
  assign taken_found      = taken & valid3;
  assign free             = ~flush_go & ~urgent_hold & (credits != 3'd0);
  assign taken_go         = taken_found & free;
  assign held_go          = held & free;
  assign sequential_early = started & ~held & free;
  assign sequential_go    = sequential_early & ~taken_found;
  assign issue            = flush_go | taken_go | held_go | sequential_go;
  assign hold_target      = taken_found & ~taken_go;

  // A bank's upd_urgent leaves a register on the far side of the spine, so
  // the top registers the OR of the eight bits and holds issue in the next
  // cycle. That cycle frees every bank's port. A bank still urgent in it
  // (its port was taken by a flush lookup) holds issue again one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_hold <= 1'b0;
    end else begin
      urgent_hold <= (|urgent) & ~urgent_hold;
    end
  end

  // -------------------------------------------------------------------------
  // Candidates
  // -------------------------------------------------------------------------

  logic [45:6]                 sequential_base;
  logic [45:2]                 next_pc;
  logic [BANKS-1:0][1:0]       pending_sel;
  logic [BANKS-1:0][1:0]       sequential_sel;
  logic [SET_W-1:0]            pending_set1;
  logic [SET_W-1:0]            sequential_set1;
  logic                        pending_go;

  assign pending_go = flush_go | held_go;

  assign pending_sel     = steer(pending_pc[8:6]);
  assign sequential_sel  = steer(sequential_base[8:6]);

  assign pending_set1    = next_set(pending_pc[16:6]);
  assign sequential_set1 = next_set(sequential_base[16:6]);

  // -------------------------------------------------------------------------
  // Next-lookup mux
  // -------------------------------------------------------------------------

  // The go terms are exclusive, so the mux is a plain AND-OR
  assign next_pc  = ({44{pending_go}}    & pending_pc)
                  | ({44{taken_go}}      & taken_target)
                  | ({44{sequential_go}} & {sequential_base, 4'b0000});

  // The loop's part of the mux, kept apart in synthesis, takes the banks'
  // outputs directly. It finds the blocks' banks from the lookup PC of L0'.
  logic [BANKS-1:0]            block_a;
  logic [BANKS-1:0][16:6]      prd_base;

  assign block_a = BANKS'(1) << record_pc[8:6];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      prd_base[b] = prd_target[b][16:6];
    end
  end

  btb_steer u_steer (
    .enable          (predict_enable),
    .block_a         (block_a),
    .taken_valid     (predict_enable & valid3),
    .taken_free      (valid3 & free),
    .early_sel       ({2*BANKS{pending_go}} & pending_sel),
    .early_set0      ({SET_W{pending_go}} & pending_pc[16:9]),
    .early_set1      ({SET_W{pending_go}} & pending_set1),
    .sequential_sel  ({2*BANKS{sequential_early}} & sequential_sel),
    .sequential_set0 ({SET_W{sequential_early}} & sequential_base[16:9]),
    .sequential_set1 ({SET_W{sequential_early}} & sequential_set1),
    .prd_taken       (prd_taken),
    .prd_base        (prd_base),
    .prd_set1        (prd_set1),
    .lkp_sel         (lkp_sel),
    .lkp_set0        (lkp_set0),
    .lkp_set1        (lkp_set1)
  );

  // Next sequential lookup, two blocks on. The register keeps the issued
  // block, and the increment follows it in the next cycle, off the loop.
  logic [45:6] sequential_from;

  always_ff @(posedge clk) begin
    if (issue) begin
      sequential_from <= next_pc[45:6];
    end
  end

  assign sequential_base = {sequential_from[45:7] + 1'b1, sequential_from[6]};

  // -------------------------------------------------------------------------
  // Lookup PC and tags in L1
  // -------------------------------------------------------------------------

  // The banks compare tags only after the SRAM read, so the PC and tags
  // follow the address by one cycle. The tags are formed in L1 from a
  // register of their own, so the tag increment and fold stay off the loop.
  always_ff @(posedge clk) begin
    fetch_pc <= next_pc;
  end

  assign lkp_pc = fetch_pc;

  btb_lookup_tags u_tags (
    .clk     (clk),
    .next_pc (next_pc[45:6]),
    .tag0    (lkp_tag0),
    .tag1    (lkp_tag1)
  );

  // -------------------------------------------------------------------------
  // Lookup pipeline and squash
  // -------------------------------------------------------------------------

  logic [45:2] pc2;
  logic        squash;
  logic [1:0]  squash_credits;

  // A taken prediction squashes the two younger lookups, a flush all three
  assign squash = taken_found | flush_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1   <= 1'b0;
      valid2   <= 1'b0;
      valid3   <= 1'b0;
      squash_credits <= 2'd0;
    end else begin
      valid1   <= issue;
      valid2   <= valid1 & ~squash;
      valid3   <= valid2 & ~squash;
      squash_credits <= (taken_found & ~flush_go) ? {1'b0, valid1} + {1'b0, valid2} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    pc2       <= fetch_pc;
    record_pc <= pc2;
  end

  assign fetch_valid = valid1;
  assign record_push = valid3 & ~flush_go;

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------

  logic [2:0] credits_next;
  logic       started_next;
  logic       wake;

  // A flush frees every credit but the one of its own lookup
  assign credits_next = flush_go ? 3'(RECORD_DEPTH - 1)
                                 : credits - {2'd0, issue} + {2'd0, transfer} + {1'b0, squash_credits};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(RECORD_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // -------------------------------------------------------------------------
  // Bank wake
  // -------------------------------------------------------------------------

  assign started_next = started | flush_go;

  // The pin term opens the bank clocks for the edge that takes the flush
  always_ff @(posedge clk) begin
    if (rst) begin
      wake <= 1'b0;
    end else begin
      wake <= redirect_valid | flush | (started_next & (credits_next != 3'd0));
    end
  end

  assign lkp_wake = wake;

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  credits_in_range : assert property (@(posedge clk) disable iff (rst) credits <= 3'(RECORD_DEPTH));
  wake_on_issue    : assert property (@(posedge clk) disable iff (rst) !(issue & ~lkp_wake));
  no_taken_in_hold : assert property (@(posedge clk) disable iff (rst) !(held & taken_found));

endmodule
