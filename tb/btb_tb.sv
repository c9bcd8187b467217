// ===========================================================================
// btb_tb.sv : self-checking testbench of btb_top
// ===========================================================================

`timescale 1ns/1ps

module btb_tb;
  import btb_pkg::*;
  import btb_model_pkg::*;

  // =========================================================================
  // Ports
  // =========================================================================
  logic                  clk            = 1'b0;
  logic                  ring_clk       = 1'b0;
  logic                  rst_n          = 1'b0;
  logic                  ring_rst_n     = 1'b0;
  logic                  test_mode      = 1'b0;
  logic                  scan_en        = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in        = '0;
  logic [ALL_CHAINS-1:0] scan_out;

  logic                  fetch_valid;
  logic [45:2]           fetch_pc;
  logic [31:0]           fetch_taken    = '0;

  logic                  redirect_valid = 1'b0;
  logic [45:2]           redirect_pc    = '0;
  logic                  redirect_ready;

  logic                  pred_valid;
  logic                  pred_ready     = 1'b0;
  logic [45:2]           pred_pc;
  logic                  pred_taken;
  logic                  pred_block;
  logic [3:0]            pred_slot;
  logic [1:0]            pred_type;
  logic [1:0]            pred_class;
  logic [45:2]           pred_target;

  logic                  resolve_valid  = 1'b0;
  logic                  resolve_ready;
  logic [45:2]           resolve_pc     = '0;
  logic [45:2]           resolve_target = '0;
  logic [1:0]            resolve_type   = '0;
  logic                  resolve_taken  = 1'b0;

  logic [7:0]            ring_in_data   = '0;
  logic                  ring_in_frame  = 1'b0;
  logic [7:0]            ring_out_data;
  logic                  ring_out_frame;

  btb_top dut (.*);

  // =========================================================================
  // Bench state
  // =========================================================================
  localparam logic [1:0] JUMP     = 2'd1;
  localparam logic [1:0] CALL     = 2'd2;
  localparam logic [1:0] INDIRECT = 2'd3;

  localparam int PR_ALWAYS  = 0;
  localparam int PR_NEVER   = 1;
  localparam int PR_RANDOM  = 2;
  localparam int PR_PATTERN = 3;

  localparam int DIR_ZERO   = 0;
  localparam int DIR_ONE    = 1;
  localparam int DIR_RANDOM = 2;
  localparam int DIR_TABLE  = 3;

  typedef struct {
    pc_t        pc;
    pc_t        target;
    logic [1:0] kind;
    logic       taken;
  } res_t;

  typedef struct {
    pc_t        pc;
    pc_t        target;
    pc_t        alt;
    logic [1:0] kind;
  } branch_t;

  typedef struct {
    logic [7:0] data;
    logic       frame;
  } ring_byte_t;

  btb_ref      m;
  btb_sb       sb;
  ring_sb      rsb;

  string       test       = "";
  int          seed       = 1;
  real         period_ns  = 1.111;
  real         half_ns    = 0.556;
  longint      cyc        = 0;
  longint      rcyc       = 0;
  longint      cycle_limit = 50000;
  longint      trace_from = -1;
  longint      trace_to   = -1;
  event        stepped;
  event        rstepped;
  core_sample_t smp;
  logic [7:0]  smp_ring_data  = '0;
  logic        smp_ring_frame = 1'b0;
  logic        prev_ring_rst_n = 1'b1;

  // stimulus knobs
  bit          wild       = 0;
  bit          ring_wild  = 0;
  bit          quiet_idle = 0;
  bit          rd_pend    = 0;
  pc_t         rd_pc_next = '0;
  bit          rd_storm   = 0;
  pc_t         storm_pcs[$];
  longint      rd_at_cycle[$];
  pc_t         rd_at_pc[$];
  res_t        res_q[$];
  int          res_rate   = 0;
  int          rd_rate    = 0;
  int          pr_mode    = PR_NEVER;
  int          pr_percent = 100;
  int          pr_on      = 1;
  int          pr_off     = 1;
  longint      pr_at_cycle = -1;
  int          pr_at_mode = PR_ALWAYS;
  int          dir_mode   = DIR_ZERO;
  logic [15:0] dir_mask[pc_t];
  logic [31:0] dir_lookup[pc_t];
  bit          dir_second = 0;
  ring_byte_t  ring_q[$];
  int          ring_rate  = 0;

  // transfers offered in the first cycle of a core reset
  bit          refused_redirect[pc_t];
  int          refused_update[pc_t];

  // traffic sources
  branch_t     prog[$];
  pc_t         prog_entry[$];
  branch_t     far_pool[$];
  bit          res_from_far = 0;
  longint      n_redirects  = 0;

  // =========================================================================
  // Port properties
  // =========================================================================
  bit checks_on = 0;

  a_quiet_fields: assert property (@(posedge clk) disable iff (!checks_on)
      pred_valid && !pred_taken |->
        !pred_block && pred_slot == '0 && pred_type == '0 && pred_class == '0 && pred_target == '0)
    else fail("not-taken record with nonzero fields");

  a_class: assert property (@(posedge clk) disable iff (!checks_on) pred_valid |-> pred_class != 2'd3)
    else fail("record with class 3");

  a_reset_quiet: assert property (@(posedge clk) disable iff (!checks_on)
      !rst_n && $past(!rst_n, 1) && $past(!rst_n, 2) && $past(!rst_n, 3) && $past(!rst_n, 4) |->
        !redirect_ready && !resolve_ready && !pred_valid)
    else fail("a port offers a transfer in a held core reset");

  a_ready_holds: assert property (@(posedge clk) disable iff (!checks_on)
      $fell(redirect_ready) |->
        !rst_n || $past(!rst_n, 1) || $past(!rst_n, 2) || $past(!rst_n, 3) || $past(!rst_n, 4))
    else fail("redirect_ready fell with no core reset");

  // =========================================================================
  // Addresses and traffic sources
  // =========================================================================
  function automatic pc_t rand_pc();
    return {4'b0001, 8'($urandom()), 32'($urandom())};
  endfunction

  function automatic pc_t make_pc(logic [28:0] upper, int bank, int set, int slot);
    return {upper, 8'(set), 3'(bank), 4'(slot)};
  endfunction

  function automatic pc_t block_of(pc_t p, longint blocks);
    return {p[43:4] + 40'(blocks), 4'b0000};
  endfunction

  // Table mode: per-block bits, block A+1 only when dir_second is set.
  // Bits given for a lookup PC take precedence.
  function automatic logic [15:0] table_bits(pc_t block, bit on);
    if (!on || !dir_mask.exists(block)) return '0;
    return dir_mask[block];
  endfunction

  function automatic logic [31:0] direction(pc_t pc);
    case (dir_mode)
      DIR_ZERO:  return '0;
      DIR_ONE:   return '1;
      DIR_TABLE: begin
        if (dir_lookup.exists(pc)) return dir_lookup[pc];
        return {table_bits(next_block(pc), dir_second), table_bits(pc_base(pc), 1'b1)};
      end
      default:   return $urandom();
    endcase
  endfunction

  function automatic res_t prog_resolution();
    branch_t b = prog[$urandom_range(prog.size() - 1)];
    res_t    r;
    r.pc     = b.pc;
    r.kind   = b.kind;
    r.target = (b.kind == INDIRECT && $urandom_range(3) == 0) ? b.alt : b.target;
    r.taken  = (b.kind == COND) ? ($urandom_range(99) < 60) : 1'b1;
    return r;
  endfunction

  function automatic res_t far_resolution();
    branch_t b = far_pool[$urandom_range(far_pool.size() - 1)];
    res_t    r;
    r.pc     = b.pc;
    r.kind   = b.kind;
    r.target = (b.kind == INDIRECT && $urandom_range(1) == 0) ? b.alt : b.target;
    r.taken  = (b.kind == COND) ? ($urandom_range(99) < 50) : 1'b1;
    return r;
  endfunction

  // A code area of nblocks blocks with branches inside it, some leaving for
  // a mid-range area or a far region and coming back.
  task automatic build_program(pc_t base, int nblocks, int nbranch);
    pc_t mid_area = block_of(base, 64'd1 << 18);
    prog.delete();
    prog_entry.delete();
    for (int i = 0; i < nbranch; i++) begin
      branch_t b;
      int      pick = $urandom_range(99);
      bit      dup;
      b.pc   = block_of(base, $urandom_range(nblocks - 1)) | 44'($urandom_range(15));
      pick   = $urandom_range(99);
      b.kind = (pick < 45) ? COND : (pick < 70) ? JUMP : (pick < 85) ? CALL : INDIRECT;
      pick   = $urandom_range(99);
      if (pick < 70) begin
        b.target = block_of(base, $urandom_range(nblocks - 1)) | 44'($urandom_range(15));
      end else begin
        branch_t back;
        pc_t     land;
        if (pick < 85) land = block_of(mid_area, $urandom_range(255)) | 44'($urandom_range(7));
        else land = {4'b0001, 2'($urandom_range(3)), 6'($urandom()), 32'($urandom())} & ~44'hF;
        b.target    = land;
        back.pc     = land | 44'd12;
        back.kind   = JUMP;
        back.target = block_of(base, $urandom_range(nblocks - 1));
        back.alt    = back.target;
        prog.push_back(back);
      end
      b.alt = block_of(base, $urandom_range(nblocks - 1)) | 44'($urandom_range(15));
      dup = 0;
      foreach (prog[j]) if (prog[j].pc == b.pc) dup = 1;
      if (!dup) prog.push_back(b);
      prog_entry.push_back(pc_base(b.pc));
    end
    prog_entry.push_back(base);
  endtask

  function automatic pc_t prog_pc();
    return prog_entry[$urandom_range(prog_entry.size() - 1)];
  endfunction

  // Pseudo-LRU tree: nodes of the eight-way heap, bit 0 the root, 0 pointing
  // low. A node whose upper half holds no way has no bit.
  function automatic bit plru_node(int n);
    int lo   = (n == 0) ? 0 : (n < 3) ? 4 * (n - 1) : 2 * (n - 3);
    int span = (n == 0) ? 8 : (n < 3) ? 4 : 2;
    return lo + span / 2 < WAYS;
  endfunction

  function automatic int plru_victim(logic [6:0] tr);
    int n  = 0;
    int lo = 0;
    for (int span = 8; span > 1; span /= 2) begin
      bit up = plru_node(n) && tr[n];
      if (up) lo += span / 2;
      n = 2 * n + 1 + int'(up);
    end
    return lo;
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] tr, int w);
    int n  = 0;
    int lo = 0;
    for (int span = 8; span > 1; span /= 2) begin
      bit up = (w >= lo + span / 2);
      if (plru_node(n)) tr[n] = !up;
      if (up) lo += span / 2;
      n = 2 * n + 1 + int'(up);
    end
    return tr;
  endfunction

  // =========================================================================
  // Core engine: sample just before each edge, act just after it
  // =========================================================================
  task automatic sample_core();
    smp.fetch_valid    = fetch_valid;
    smp.fetch_pc       = fetch_pc;
    smp.redirect_ready = redirect_ready;
    smp.pred_valid     = pred_valid;
    smp.rec.pc         = pred_pc;
    smp.rec.taken      = pred_taken;
    smp.rec.block      = pred_block;
    smp.rec.slot       = pred_slot;
    smp.rec.kind       = pred_type;
    smp.rec.cls        = pred_class;
    smp.rec.target     = pred_target;
    smp.resolve_ready  = resolve_ready;
  endtask

  function automatic bit ready_next();
    case (pr_mode)
      PR_ALWAYS:  return 1'b1;
      PR_NEVER:   return 1'b0;
      PR_RANDOM:  return $urandom_range(99) < pr_percent;
      default:    return ((cyc + 1) % (pr_on + pr_off)) < pr_on;
    endcase
  endfunction

  task automatic core_step();
    core_sample_t s = smp;
    logic [31:0]  bits;

    cyc++;
    s.rst_n          = rst_n;
    s.redirect_valid = redirect_valid;
    s.redirect_pc    = redirect_pc;
    s.pred_ready     = pred_ready;
    s.resolve_valid  = resolve_valid;
    s.resolve_pc     = resolve_pc;
    s.resolve_target = resolve_target;
    s.resolve_type   = resolve_type;
    s.resolve_taken  = resolve_taken;
    s.ns             = $realtime;
    bits             = s.fetch_valid ? direction(s.fetch_pc) : quiet_idle ? fetch_taken : $urandom();
    s.taken_bits     = bits;

    if (cyc >= trace_from && cyc <= trace_to)
      $display("trace %0d rst %0d fv %0d %s | rd %0d/%0d %s | pv %0d/%0d %s | rs %0d/%0d %s t%0d k%0d",
               cyc, rst_n, s.fetch_valid, pc_str(s.fetch_pc), s.redirect_valid, s.redirect_ready,
               pc_str(s.redirect_pc), s.pred_valid, s.pred_ready, rec_str(s.rec), s.resolve_valid,
               s.resolve_ready, pc_str(s.resolve_pc), s.resolve_taken, s.resolve_type);
    sb.step(cyc, s);
    checks_on = sb.active;

    // transfers of this cycle
    if (redirect_valid && s.redirect_ready) begin
      n_redirects++;
      if (rd_pend && redirect_pc == rd_pc_next) rd_pend = 0;
    end
    if (resolve_valid && s.resolve_ready && !wild && res_q.size() > 0) void'(res_q.pop_front());
    if (s.fetch_valid && refused_redirect.exists(s.fetch_pc))
      fail($sformatf("lookup of %s, a redirect offered as the core reset acted", pc_str(s.fetch_pc)));
    if (sb.active && s.pred_valid && s.pred_ready && refused_update.exists(s.rec.pc)) begin
      refused_update[s.rec.pc]++;
      if (s.rec.taken && !s.rec.block)
        fail($sformatf("record %s, from a resolution offered as the core reset acted", rec_str(s.rec)));
    end

    // inputs of the next cycle
    fetch_taken = bits;
    if (wild) begin
      redirect_valid = $urandom_range(3) == 0;
      redirect_pc    = {$urandom(), $urandom()};
      pred_ready     = $urandom_range(1);
      resolve_valid  = $urandom_range(1);
      resolve_pc     = {$urandom(), $urandom()};
      resolve_target = {$urandom(), $urandom()};
      resolve_type   = $urandom();
      resolve_taken  = $urandom();
      return;
    end

    redirect_valid = 1'b0;
    if (!quiet_idle) redirect_pc = {$urandom(), $urandom()};
    if (rd_at_cycle.size() > 0 && rd_at_cycle[0] <= cyc + 1) begin
      if (rd_at_cycle[0] == cyc + 1) begin
        redirect_valid = 1'b1;
        redirect_pc    = rd_at_pc[0];
      end
      void'(rd_at_cycle.pop_front());
      void'(rd_at_pc.pop_front());
    end else if (rd_storm) begin
      redirect_valid = 1'b1;
      redirect_pc    = storm_pcs[$urandom_range(storm_pcs.size() - 1)];
    end else if (rd_pend) begin
      redirect_valid = 1'b1;
      redirect_pc    = rd_pc_next;
    end else if (rd_rate > 0 && prog_entry.size() > 0 && $urandom_range(999) < rd_rate) begin
      redirect_valid = 1'b1;
      redirect_pc    = prog_pc() | 44'($urandom_range(3));
    end

    if (res_q.size() == 0 && res_rate > 0 && $urandom_range(99) < res_rate)
      res_q.push_back(res_from_far ? far_resolution() : prog_resolution());
    if (res_q.size() > 0) begin
      resolve_valid  = 1'b1;
      resolve_pc     = res_q[0].pc;
      resolve_target = res_q[0].target;
      resolve_type   = res_q[0].kind;
      resolve_taken  = res_q[0].taken;
    end else if (!quiet_idle) begin
      resolve_valid  = 1'b0;
      resolve_pc     = {$urandom(), $urandom()};
      resolve_target = {$urandom(), $urandom()};
      resolve_type   = $urandom();
      resolve_taken  = $urandom();
    end else begin
      resolve_valid  = 1'b0;
    end

    if (pr_at_cycle == cyc + 1) pr_mode = pr_at_mode;
    pred_ready = ready_next();
  endtask

  // =========================================================================
  // Ring engine
  // =========================================================================
  task automatic ring_step();
    ring_byte_t b;
    rcyc++;
    if (!ring_rst_n && prev_ring_rst_n) rsb.reset_assert(rcyc, $realtime);
    if (ring_rst_n && !prev_ring_rst_n) rsb.reset_release(rcyc, $realtime);
    prev_ring_rst_n = ring_rst_n;
    if (cyc >= trace_from && cyc <= trace_to)
      $display("ring %0d core %0d rst %0d out %02h/%0d", rcyc, cyc, ring_rst_n, smp_ring_data, smp_ring_frame);
    rsb.sample(rcyc, smp_ring_data, smp_ring_frame);

    if (ring_wild) begin
      b.data  = $urandom();
      b.frame = $urandom_range(3) == 0;
    end else if (ring_q.size() > 0) begin
      b = ring_q.pop_front();
    end else begin
      b.data  = (ring_rate > 0) ? 8'($urandom()) : 8'h00;
      b.frame = 1'b0;
    end
    ring_in_data  = b.data;
    ring_in_frame = b.frame;
    rsb.drive(rcyc + 1, b.data, b.frame, $realtime);
  endtask

  // =========================================================================
  // Test tasks
  // =========================================================================
  task automatic cycles(int n);
    repeat (n) @(stepped);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(rstepped);
  endtask

  task automatic core_reset(int len, bit align = 1);
    if (align) @(stepped);
    rst_n = 1'b0;
    cycles(len);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int len);
    @(rstepped);
    ring_rst_n = 1'b0;
    ring_cycles(len);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(int core_len, int ring_len);
    @(rstepped);
    @(stepped);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin cycles(core_len); rst_n = 1'b1; end
      begin ring_cycles(ring_len); ring_rst_n = 1'b1; end
    join
  endtask

  task automatic redirect_to(pc_t pc);
    int n = 0;
    rd_pc_next = pc;
    rd_pend    = 1;
    while (rd_pend) begin
      @(stepped);
      if (++n > 2000) begin
        fail($sformatf("redirect to %s never accepted", pc_str(pc)));
        rd_pend = 0;
      end
    end
  endtask

  task automatic redirect_at(longint c, pc_t pc);
    rd_at_cycle.push_back(c);
    rd_at_pc.push_back(pc);
  endtask

  task automatic resolve(pc_t pc, pc_t target, logic [1:0] kind, logic taken);
    res_t r;
    r.pc     = pc;
    r.target = target;
    r.kind   = kind;
    r.taken  = taken;
    res_q.push_back(r);
  endtask

  task automatic drain_resolutions();
    int n = 0;
    while (res_q.size() > 0) begin
      @(stepped);
      if (++n > 5000) begin
        fail("resolutions never accepted");
        res_q.delete();
      end
    end
  endtask

  // Wait until every accepted update is visible to new lookups
  task automatic settle();
    int n = 0;
    drain_resolutions();
    while (!m.updates_settled(cyc - 1)) begin
      @(stepped);
      if (++n > 20000) begin
        fail("updates never settled");
        break;
      end
    end
    cycles(2);
  endtask

  task automatic probe(pc_t pc, int gap = 7);
    redirect_to(pc);
    cycles(gap);
  endtask

  task automatic traffic(int n, int res_pct, int rd_pm);
    res_rate = res_pct;
    rd_rate  = rd_pm;
    cycles(n);
    res_rate = 0;
    rd_rate  = 0;
  endtask

  task automatic ring_packet(int node, int regno, bit wr, logic [7:0] data);
    ring_byte_t h;
    ring_byte_t d;
    h.data  = {wr, 1'b0, 4'(node), 2'(regno)};
    h.frame = 1'b1;
    d.data  = data;
    d.frame = 1'b0;
    ring_q.push_back(h);
    ring_q.push_back(d);
  endtask

  task automatic ring_raw(logic [7:0] hdr, logic [7:0] data);
    ring_byte_t h;
    ring_byte_t d;
    h.data  = hdr;
    h.frame = 1'b1;
    d.data  = data;
    d.frame = 1'b0;
    ring_q.push_back(h);
    ring_q.push_back(d);
  endtask

  // Header in the very next ring cycle, ahead of anything queued
  task automatic ring_inject_now(logic [7:0] hdr, logic [7:0] data);
    ring_byte_t d;
    ring_q.delete();
    ring_in_data  = hdr;
    ring_in_frame = 1'b1;
    rsb.drive(rcyc + 1, hdr, 1'b1, $realtime);
    d.data  = data;
    d.frame = 1'b0;
    ring_q.push_front(d);
  endtask

  task automatic ring_drain();
    while (ring_q.size() > 0) @(rstepped);
    ring_cycles(RING_HOPS + 3);
  endtask

  task automatic ctrl_write(int node, logic [7:0] v);
    ring_packet(node, 2, 1'b1, v);
    ring_packet(node, 2, 1'b0, 8'h00);
    ring_drain();
  endtask

  // Stop lookups, then give every counter 6 ring_clk and 6 clk cycles to
  // reach STATUS
  task automatic quiesce();
    int quiet = 0;
    res_rate = 0;
    rd_rate  = 0;
    settle();
    pr_mode = PR_NEVER;
    while (quiet < 10) begin
      @(stepped);
      quiet = smp.fetch_valid ? 0 : quiet + 1;
    end
    ring_cycles(7);
  endtask

  task automatic read_all_status();
    for (int n = 0; n <= 8; n++) ring_packet(n, 3, 1'b0, 8'h5A);
    ring_drain();
  endtask

  // Common start: both resets, then the first redirect after the sweep
  task automatic start(pc_t first);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    cycles(6);
    rst_n = 1'b1;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    pr_mode = PR_ALWAYS;
    redirect_to(first);
    ring_cycles(6);
  endtask

  task automatic finish_run();
    cycles(20);
    $display("summary: %0d cycles, %0d lookups, %0d records (%0d taken), %0d redirects, %0d resolutions, %0d core resets",
             cyc, sb.n_lookups, sb.n_records, sb.n_taken, n_redirects, sb.n_updates, sb.n_resets);
    $display("summary: %0d ring packets, %0d ring bytes checked, %0d set trackings relaxed",
             rsb.n_packets, rsb.n_checked, m.lost_worlds);
    $display("summary: %0d records with one allowed outcome, %0d with several",
             m.n_exact, m.n_loose);
    $display("FIGURE cycles %0d", cyc);
    if (fail_count > 0) $display("BENCH FAIL: %0d checks failed", fail_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // Power workload and throughput
  task automatic run_workload();
    pc_t    base  = rand_pc() & ~44'hFFFF;
    pc_t    fresh = rand_pc() & ~44'hFFFF;
    longint c0;
    longint n0;
    longint t0;
    real    bpc;

    build_program(base, 48, 40);
    dir_mode    = DIR_RANDOM;
    cycle_limit = 20000;
    start(base);
    traffic(2000, 35, 12);

    // sequential stretch with resolutions at full rate, all in blocks it never reads
    settle();
    far_pool.delete();
    for (int i = 0; i < 256; i++) begin
      branch_t b;
      b.pc     = block_of(fresh, $urandom_range(4095)) ^ (44'd1 << 40) | 44'($urandom_range(15));
      b.kind   = 2'($urandom_range(3));
      b.target = (i % 4 == 3) ? {4'b0010, 8'($urandom()), 32'($urandom())}
                              : block_of(b.pc, $urandom_range(200)) | 44'($urandom_range(15));
      b.alt    = block_of(b.pc, $urandom_range(200));
      far_pool.push_back(b);
    end
    redirect_to(fresh);
    res_from_far = 1;
    res_rate     = 100;
    cycles(30);
    c0 = cyc;
    n0 = sb.n_records;
    t0 = sb.n_taken;
    cycles(2200);
    bpc = 2.0 * real'(sb.n_records - n0) / real'(cyc - c0);
    $display("FIGURE blocks_per_cycle %0.3f", bpc);
    if (sb.n_taken != t0) note("taken record inside the sequential stretch");
    res_rate     = 0;
    res_from_far = 0;

    // taken traffic again
    settle();
    redirect_to(base);
    pr_mode    = PR_RANDOM;
    pr_percent = 90;
    traffic(1500, 30, 10);
    pr_mode = PR_ALWAYS;
    traffic(500, 20, 8);
  endtask

  // Idle: a short start, then pred_ready held low
  task automatic run_stall();
    pc_t    base = rand_pc() & ~44'hFFFF;
    pc_t    dropped[8];
    pc_t    kept[8];
    longint c0;
    build_program(base, 16, 12);
    dir_mode    = DIR_ONE;
    cycle_limit = 8000;
    start(base);
    traffic(300, 30, 10);
    settle();
    redirect_to(base);
    cycles(10);

    // A stalled front end sends nothing, so the predictor's taken bits and
    // the payloads of idle ports hold their last values
    pr_mode    = PR_NEVER;
    quiet_idle = 1;
    c0 = cyc;
    cycles(100);

    // update enables switched while no lookup keeps the bank clocks running
    for (int b = 0; b < 8; b++) ring_packet(1 + b, 2, 1'b1, 8'h01);
    ring_drain();
    cycles(100);
    for (int b = 0; b < 8; b++) begin
      dropped[b] = make_pc(29'($urandom()) | 29'h1000_0000, b, $urandom_range(255), $urandom_range(15));
      resolve(dropped[b], block_of(dropped[b], 3), JUMP, 1'b1);
    end
    settle();
    for (int b = 0; b < 8; b++) ring_packet(1 + b, 2, 1'b1, 8'h03);
    ring_drain();
    cycles(100);
    for (int b = 0; b < 8; b++) begin
      kept[b] = make_pc(29'($urandom()) | 29'h1000_0000, b, $urandom_range(255), $urandom_range(15));
      resolve(kept[b], block_of(kept[b], 5), CALL, 1'b1);
    end
    settle();

    cycles(3000 - int'(cyc - c0));
    quiet_idle = 0;
    pr_mode    = PR_ALWAYS;
    cycles(40);
    for (int b = 0; b < 8; b++) begin
      probe(dropped[b], 6);
      probe(kept[b], 6);
    end
  endtask

  // Resets from a random start, in traffic, at minimum length
  task automatic run_resets();
    pc_t base = rand_pc() & ~44'hFFFF;
    pc_t held_pc;
    res_t r;
    build_program(base, 32, 30);
    dir_mode    = DIR_RANDOM;
    cycle_limit = 16000;

    // random start, both resets at minimum length from it
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wild       = 1;
    ring_wild  = 1;
    cycles(150);
    storm_pcs.delete();
    for (int i = 0; i < 16; i++) storm_pcs.push_back(prog_pc() | 44'($urandom_range(15)));
    @(rstepped);
    @(stepped);
    wild       = 0;
    ring_wild  = 0;
    pr_mode    = PR_ALWAYS;
    rd_storm   = 1;
    resolve(prog[0].pc, prog[0].target, prog[0].kind, 1'b1);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin cycles(4); rst_n = 1'b1; end
      begin ring_cycles(4); ring_rst_n = 1'b1; ring_inject_now({2'b00, 4'd4, 2'd0}, 8'h00); end
    join
    // redirect in every cycle of the sweep, stopping inside it
    cycles(150);
    rd_storm = 0;
    cycles(200);
    traffic(500, 30, 10);

    // core reset alone, random length, redirect held from its release
    for (int i = 0; i < 3; i++) begin
      ring_rate = 1;
      for (int n = 0; n < 6; n++) ring_packet($urandom_range(8), 1, 1'b0, 8'h00);
      core_reset(4 + i * 3);
      r = prog_resolution();
      r.taken = 1'b1;
      res_q.push_back(r);
      held_pc = prog_pc();
      rd_pc_next = held_pc;
      rd_pend    = 1;
      cycles(330);
      traffic(300, 30, 10);
    end

    // core reset at random phases of traffic, a redirect and a resolution
    // offered in the first cycle in which it holds the ports
    for (int i = 0; i < 10; i++) begin
      pc_t lost_rd  = {4'b1010, 8'($urandom()), 32'($urandom())} | 44'd1;
      pc_t lost_res = make_pc(29'($urandom()) | 29'h1400_0000, $urandom_range(7), $urandom_range(255),
                              $urandom_range(15));
      int  len      = $urandom_range(4, 7);
      pr_mode    = PR_RANDOM;
      pr_percent = $urandom_range(30, 90);
      res_rate   = 60;
      rd_rate    = 20;
      cycles($urandom_range(30, 160));

      // records queued, then pred_ready high as the reset falls
      if (i % 2 == 0) begin
        pr_mode = PR_NEVER;
        cycles($urandom_range(3, 8));
        pr_mode = PR_ALWAYS;
      end
      @(stepped);
      rst_n = 1'b0;
      cycles(3);
      refused_redirect[lost_rd] = 1;
      refused_update[lost_res]  = 0;
      redirect_valid = 1'b1;
      redirect_pc    = lost_rd;
      resolve_valid  = 1'b1;
      resolve_pc     = lost_res;
      resolve_target = block_of(lost_res, 5) | 44'd3;
      resolve_type   = JUMP;
      resolve_taken  = 1'b1;
      res_rate   = 0;
      rd_rate    = 0;
      rd_pc_next = prog_pc();
      rd_pend    = 1;
      cycles(len - 3);
      rst_n   = 1'b1;
      pr_mode = PR_ALWAYS;
      cycles(330);

      probe(lost_res, 6);
      if (refused_update[lost_res] == 0) fail($sformatf("no record for the probe of %s", pc_str(lost_res)));
      traffic(150, 30, 10);
    end

    // ring reset alone in traffic, packet in its first cycle after
    res_rate = 30;
    rd_rate  = 10;
    for (int i = 0; i < 3; i++) begin
      for (int n = 0; n < 8; n++) ring_packet($urandom_range(8), $urandom_range(2), 1'b0, 8'h00);
      ring_cycles(3 + i);
      @(rstepped);
      ring_rst_n = 1'b0;
      ring_cycles(4 + i);
      ring_rst_n = 1'b1;
      ring_inject_now({2'b00, 4'(1 + i), 2'd0}, 8'h00);
      ring_cycles(40);
      for (int n = 0; n <= 8; n++) begin
        ring_packet(n, 2, 1'b0, 8'h00);
        ring_packet(n, 1, 1'b0, 8'h00);
      end
      ring_drain();
      cycles(100);
    end
    res_rate = 0;
    rd_rate  = 0;

    // both together at minimum length, accesses held from the release
    for (int i = 0; i < 2; i++) begin
      ring_rate = 1;
      for (int n = 0; n < 6; n++) ring_packet($urandom_range(8), 0, 1'b0, 8'h00);
      res_rate = 30;
      rd_rate  = 10;
      cycles(100);
      res_rate = 0;
      rd_rate  = 0;
      both_resets(4, 4);
      ring_packet(0, 0, 1'b0, 8'h00);
      ring_packet(5, 1, 1'b0, 8'h00);
      r = prog_resolution();
      r.taken = 1'b1;
      res_q.push_back(r);
      if (i == 0) begin
        rd_pc_next = prog_pc();
        rd_pend    = 1;
        cycles(330);
      end else begin
        // no redirect: nothing may issue
        cycles(450);
        redirect_to(prog_pc());
      end
      traffic(300, 30, 10);
    end

    // redirect in every cycle of a long reset and past the end of the sweep
    rd_storm = 1;
    core_reset(20);
    cycles(320);
    rd_storm = 0;
    traffic(400, 30, 10);
  endtask

  // A CTRL write to node, a taken prediction in the bank of jump_pc and a
  // region allocation at the top, timed for node to take the write's data
  // byte at t_in, at the end of cycle e
  task automatic start_handshakes(int node, logic [7:0] value, pc_t jump_pc, output realtime t_in,
                                  output longint e);
    ring_byte_t idle       = '{data: 8'h00, frame: 1'b0};
    pc_t        far_pc     = make_pc(29'($urandom()) | 29'h1000_0000, $urandom_range(7), $urandom_range(255),
                                     $urandom_range(15));
    pc_t        far_target = {4'b0111, 8'($urandom()), 32'($urandom())};
    longint     send;

    // an idle byte ahead of the header gives the reset a lead of 18 cycles
    @(rstepped);
    ring_q.push_back(idle);
    ring_packet(node, 2, 1'b1, value);
    t_in = $realtime - 0.1 + 5.0 * real'(4 + node);

    // the lookup issues in e-3, so its L0' is cycle e, and the far target
    // transfers in e-2
    @(stepped);
    e    = cyc + longint'($ceil((t_in - $realtime + 0.1) / (2.0 * half_ns)));
    send = e - 4;
    redirect_at(e - 4, jump_pc);
    fork
      begin
        while (cyc < send) @(stepped);
        resolve(far_pc, far_target, JUMP, 1'b1);
      end
    join_none
  endtask

  // First bank from start on whose core copy predicts, so that a taken
  // lookup there moves its counter
  function automatic int predicting(logic [1:0] ctrl[9], int start);
    for (int k = 0; k < 8; k++) if (ctrl[1 + (start + k) % 8][0]) return (start + k) % 8;
    return start;
  endfunction

  // Core reset landing in each clk cycle of a CTRL handshake and of a bank's
  // and the top's STATUS handshakes, ring reset in each ring cycle of a CTRL
  // handshake and in each clk cycle of all three
  task automatic run_handshake();
    pc_t        base = rand_pc() & ~44'hFFFF;
    pc_t        br;
    pc_t        jump[8];
    logic [1:0] val[9];
    int         source = 0;
    int         probed = 0;
    dir_mode    = DIR_ONE;
    cycle_limit = 90000;
    build_program(base, 16, 8);
    start(base);
    foreach (val[i]) val[i] = 2'b11;

    // a jump in each bank into code with no branches, so its lookup moves
    // that bank's counter alone
    foreach (jump[b]) begin
      jump[b] = make_pc(29'($urandom()) | 29'h1000_0000, b, $urandom_range(255), $urandom_range(12));
      resolve(jump[b], block_of(jump[b], 1 << 17), JUMP, 1'b1);
    end
    settle();

    for (int d = -3; d <= 55; d++) begin
      int         node = (d % 3 == 0) ? 0 : 1 + ((d + 3) % 8);
      int         bank = (node == 0) ? (d + 3) % 8 : node - 1;
      realtime    t_in;
      longint     e;
      logic [1:0] nv;

      // counters still, and the values since the last reset through STATUS
      quiesce();
      ring_packet(1 + probed, 3, 1'b0, 8'h00);
      ring_packet(0, 3, 1'b0, 8'h00);
      ring_drain();

      nv        = {1'b1, ~val[node][0]};
      val[node] = nv;
      start_handshakes(node, {6'h2A, nv}, jump[source], t_in, e);

      // first low edge of a minimum core reset d clk cycles from there
      while ($realtime - 0.1 + 2.0 * half_ns < t_in + 2.0 * half_ns * real'(d)) @(stepped);
      core_reset(4, 0);

      // CTRL and STATUS through the ring during the sweep
      ring_cycles(10);
      ring_packet(node, 2, 1'b0, 8'h00);
      ring_packet(node, 3, 1'b0, 8'h00);
      ring_packet(1 + source, 3, 1'b0, 8'h00);
      ring_packet(0, 3, 1'b0, 8'h00);
      cycles(262);

      // the next counter's jump, a far jump in the bank and a lookup of it
      source  = predicting(val, (d + 4) % 8);
      br      = make_pc(29'($urandom()) | 29'h1000_0000, bank, $urandom_range(255), $urandom_range(12));
      pr_mode = PR_ALWAYS;
      resolve(jump[source], block_of(jump[source], 1 << 17), JUMP, 1'b1);
      resolve(br, {4'b0111, 8'($urandom()), 32'($urandom())}, JUMP, 1'b1);
      settle();
      probe(br, 6);
      probed = bank;
    end

    // ring reset in each ring cycle of a CTRL write and its handshake
    redirect_to(base);
    for (int d = 0; d < 17; d++) begin
      int node = 1 + (d % 8);
      ring_packet(node, 2, 1'b1, 8'h02);
      ring_cycles(d + 1);
      ring_rst_n = 1'b0;
      ring_cycles(4);
      ring_rst_n = 1'b1;
      ring_cycles(20);
      for (int n = 0; n <= 8; n++) ring_packet(n, 2, 1'b0, 8'h00);
      ring_drain();
      rd_rate  = 20;
      res_rate = 20;
      cycles(60);
      rd_rate  = 0;
      res_rate = 0;
    end

    // Ring reset falling in each clk cycle around the three handshakes. The
    // write carries the reset value, so any other value in a core copy
    // shows in the lookups and updates that go on through the reset.
    ring_reset(5);
    ring_cycles(20);
    foreach (jump[b]) resolve(jump[b], block_of(jump[b], 1 << 17), JUMP, 1'b1);
    settle();
    for (int d = -16; d <= 55; d++) begin
      int      node   = (d + 16) % 9;
      int      bank   = (node == 0) ? (d + 16) % 8 : node - 1;
      int      source = (bank + 4) % 8;
      pc_t     fresh  = make_pc(29'($urandom()) | 29'h1000_0000, bank, $urandom_range(255), $urandom_range(12));
      realtime t_in;
      longint  e;
      longint  f;

      quiesce();
      start_handshakes(node, 8'h03, jump[source], t_in, e);
      while ($realtime - 0.1 + 2.0 * half_ns < t_in + 2.0 * half_ns * real'(d)) @(stepped);
      ring_rst_n = 1'b0;

      // lookups of the bank's jump and of the program, and a new branch
      // learned, while the reset acts
      while (cyc < e + 1) @(stepped);
      pr_mode = PR_ALWAYS;
      f       = cyc + 2;
      for (int i = 0; i < 10; i++) redirect_at(f + 6 * i, (i % 2) ? base : jump[bank]);
      cycles($urandom_range(2, 16));
      resolve(fresh, block_of(fresh, 3), JUMP, 1'b1);
      ring_cycles(5);
      ring_rst_n = 1'b1;
      ring_cycles(12);
      settle();
      probe(fresh, 6);

      // CTRL at its reset value, STATUS sent again
      quiesce();
      ring_packet(node, 2, 1'b0, 8'h00);
      ring_packet(1 + source, 3, 1'b0, 8'h00);
      ring_packet(1 + bank, 3, 1'b0, 8'h00);
      ring_packet(0, 3, 1'b0, 8'h00);
      ring_drain();
    end
  endtask

  // Flush against every pipeline stage, taken predictions and stalls
  task automatic run_flush();
    pc_t    base = rand_pc() & ~44'hFFFF;
    pc_t    x;
    pc_t    z;
    longint f;
    build_program(base, 32, 28);
    dir_mode    = DIR_ONE;
    cycle_limit = 16000;
    start(base);
    traffic(400, 40, 10);

    // a taken jump at x, a second redirect at each cycle after its lookup
    x = block_of(base, 100) | 44'd2;
    resolve(x | 44'd5, block_of(base, 140) | 44'd1, JUMP, 1'b1);
    settle();
    for (int pass = 0; pass < 2; pass++) begin
      for (int o = 0; o <= 8; o++) begin
        z = (o % 2) ? x : block_of(base, 200 + o);
        f = cyc + 3;
        redirect_at(f, x);
        redirect_at(f + 1 + o, z);
        cycles(o + 16);
      end
      pr_mode    = PR_RANDOM;
      pr_percent = 60;
    end
    pr_mode = PR_ALWAYS;

    // back-to-back redirects, and one per cycle for a while
    for (int n = 1; n <= 6; n++) begin
      f = cyc + 3;
      for (int i = 0; i < n; i++) redirect_at(f + i, (i % 2) ? x : block_of(base, 300 + i));
      cycles(n + 14);
    end

    // a long stall, then a redirect at each offset from pred_ready rising
    for (int o = -3; o <= 9; o++) begin
      redirect_to(base);
      pr_mode = PR_NEVER;
      cycles(40);
      f = cyc + 6;
      pr_at_cycle = f;
      pr_at_mode  = PR_ALWAYS;
      redirect_at(f + o, (o % 2) ? x : block_of(base, 400 + o));
      cycles(o + 20);
    end

    // random flushes with backpressure and learning
    pr_mode    = PR_RANDOM;
    pr_percent = 75;
    dir_mode   = DIR_RANDOM;
    traffic(2500, 40, 60);
    pr_mode = PR_ALWAYS;
    traffic(300, 20, 5);
  endtask

  // pred_ready patterns
  task automatic run_backpressure();
    pc_t base = rand_pc() & ~44'hFFFF;
    int  pat_on[6]  = '{1, 2, 1, 3, 8, 5};
    int  pat_off[6] = '{1, 1, 3, 5, 8, 1};
    build_program(base, 40, 36);
    dir_mode    = DIR_RANDOM;
    cycle_limit = 14000;
    start(base);
    traffic(500, 40, 10);
    for (int p = 0; p < 6; p++) begin
      pr_mode = PR_PATTERN;
      pr_on   = pat_on[p];
      pr_off  = pat_off[p];
      traffic(500, 30, 8);
    end
    foreach (pat_on[p]) begin
      pr_mode    = PR_RANDOM;
      pr_percent = (p == 0) ? 50 : (p == 1) ? 90 : (p == 2) ? 10 : 30 + p * 10;
      traffic(400, 30, 8);
    end
    pr_mode = PR_NEVER;
    cycles(80);
    pr_mode = PR_ALWAYS;
    traffic(300, 20, 5);
  endtask

  // Update path
  task automatic run_updates();
    pc_t        base = rand_pc() & ~44'hFFFF;
    pc_t        loop0;
    pc_t        pcs[$];
    pc_t        p;
    pc_t        q;
    int         bank;
    int         set;
    dir_mode    = DIR_ONE;
    cycle_limit = 45000;
    build_program(base, 16, 8);
    start(base);

    // visibility of one update with its bank otherwise idle, each class
    for (int i = 0; i < 6; i++) begin
      loop0 = block_of(base, 1000 + 64 * i);
      resolve(block_of(loop0, 2) | 44'd15, loop0, JUMP, 1'b1);
      settle();
      redirect_to(loop0);
      cycles(20);
      case (i % 3)
        0: q = block_of(loop0, 40) | 44'd3;
        1: q = block_of(loop0, 1 << 20) | 44'd7;
        default: q = {4'b0011, 8'($urandom()), 32'($urandom())};
      endcase
      resolve(loop0 | 44'(i + 1), q, 2'(1 + i % 3), 1'b1);
      cycles(60);
    end

    // one-bank storm at full rate while the same bank is looked up
    bank  = $urandom_range(7);
    loop0 = make_pc(29'h0ABC_0000, bank, 5, 0);
    resolve(block_of(loop0, 2) | 44'd15, loop0, JUMP, 1'b1);
    settle();
    redirect_to(loop0);
    pcs.delete();
    for (int i = 0; i < 80; i++) begin
      p = make_pc(29'($urandom()) | 29'h1000_0000, bank, $urandom_range(255), $urandom_range(15));
      pcs.push_back(p);
      resolve(p, block_of(p, $urandom_range(300)) | 44'($urandom_range(15)), 2'($urandom_range(1, 3)), 1'b1);
    end
    cycles(60);
    // redirects in every cycle onto the bank, so its updates wait
    storm_pcs.delete();
    for (int i = 0; i < 4; i++) storm_pcs.push_back(make_pc(29'($urandom()), bank, $urandom_range(255), 0));
    rd_storm = 1;
    cycles(14);
    rd_storm = 0;
    settle();
    for (int i = 0; i < 30; i++) probe(pcs[$urandom_range(pcs.size() - 1)], 6);

    // one-set storm: fill, hysteresis, then allocations into the full set
    bank = $urandom_range(7);
    set  = $urandom_range(255);
    pcs.delete();
    for (int i = 0; i < 12; i++) pcs.push_back(make_pc(29'h0200_0000 + 29'(i * 7919), bank, set, $urandom_range(15)));
    for (int i = 0; i < WAYS; i++) resolve(pcs[i], block_of(pcs[i], 5 + i), (i < 3) ? COND : JUMP, 1'b1);
    for (int i = 0; i < 3; i++) begin
      resolve(pcs[i], block_of(pcs[i], 5 + i), COND, 1'b1);
      resolve(pcs[i], block_of(pcs[i], 5 + i), COND, 1'b0);
    end
    resolve(pcs[1], block_of(pcs[1], 6), COND, 1'b0);
    resolve(pcs[WAYS], block_of(pcs[WAYS], 5 + WAYS), JUMP, 1'b1);
    settle();
    for (int i = 0; i <= WAYS; i++) probe(pcs[i]);
    for (int k = WAYS + 1; k < 12; k++) begin
      resolve(pcs[k], block_of(pcs[k], 5 + k), JUMP, 1'b1);
      settle();
      for (int i = 0; i <= k; i++) probe(pcs[i]);
    end
    for (int i = 0; i < 4; i++) resolve(pcs[i], block_of(pcs[i], 30 + i), CALL, 1'b1);
    settle();
    for (int i = 0; i < 12; i++) probe(pcs[i]);

    // victim choice in a full set, from a known access order
    plru_check();

    // hysteresis up and down on one conditional
    p = make_pc(29'h0333_0000, 2, 77, 9);
    resolve(p, block_of(p, 2), COND, 1'b1);
    settle();
    probe(p);
    for (int i = 0; i < 3; i++) resolve(p, block_of(p, 2), COND, 1'b1);
    resolve(p, block_of(p, 2), COND, 1'b0);
    resolve(p, block_of(p, 2), COND, 1'b0);
    settle();
    probe(p);
    resolve(p, block_of(p, 2), COND, 1'b0);
    settle();
    probe(p);
    resolve(p, block_of(p, 2), COND, 1'b1);
    resolve(p, block_of(p, 2), COND, 1'b0);
    resolve(p, block_of(p, 2), COND, 1'b0);
    settle();
    probe(p);

    // rewrite of a taken hit: target, type, class
    p = make_pc(29'h0444_0000, 6, 12, 4);
    resolve(p, block_of(p, 3), JUMP, 1'b1);
    settle();
    probe(p);
    resolve(p, block_of(p, 9) | 44'd2, JUMP, 1'b1);
    settle();
    probe(p);
    resolve(p, block_of(p, 9) | 44'd2, CALL, 1'b1);
    settle();
    probe(p);
    resolve(p, block_of(p, 1 << 19), INDIRECT, 1'b1);
    settle();
    probe(p);
    resolve(p, {4'b0101, 40'h12_3456_789A}, INDIRECT, 1'b1);
    settle();
    probe(p);
    resolve(p, block_of(p, 1), COND, 1'b1);
    settle();
    probe(p);

    // partial-tag alias: same bank, set and tag, other upper bits
    p = make_pc(29'h0555_1234, 3, 200, 6);
    q = p ^ (44'd1 << 31) ^ (44'd1 << 15);
    resolve(p, block_of(p, 7) | 44'd1, JUMP, 1'b1);
    settle();
    probe(q);
    probe(p);
    resolve(q, block_of(q, 11), JUMP, 1'b1);
    settle();
    probe(p);
    probe(q);
    resolve(q, {4'b0110, 40'h00_0000_4440}, CALL, 1'b1);
    settle();
    probe(p);

    // region table wraparound: 70 far regions
    pcs.delete();
    for (int i = 0; i < 70; i++) begin
      p = make_pc(29'($urandom()) | 29'h1000_0000, i % 8, $urandom_range(255), $urandom_range(15));
      pcs.push_back(p);
      resolve(p, {4'b0100, 6'(i), 2'b01, 32'($urandom())} & ~44'h3, JUMP, 1'b1);
    end
    settle();
    for (int i = 0; i < 70; i++) probe(pcs[i], 5);
    for (int i = 0; i < 4; i++) resolve(pcs[i], {4'b0100, 6'(i), 2'b01, 32'h0000_1000}, JUMP, 1'b1);
    settle();
    for (int i = 0; i < 12; i++) probe(pcs[i], 5);
    ring_packet(0, 3, 1'b0, 8'h00);
    ring_drain();

    // block A+1 across the top of the address space
    p = 44'h000_0000_0003;
    resolve(p, 44'h000_0000_0040, JUMP, 1'b1);
    resolve(44'hFFF_FFFF_FFFE, 44'hFFF_FFFF_FF00, CALL, 1'b1);
    settle();
    probe(44'hFFF_FFFF_FFF0);
    probe(44'hFFF_FFFF_FFFF);
    probe(44'hFFF_FFFF_FFE0);
    tag_boundaries();

    way_rules();
    first_taken();
    slot_pairs();
    boundary_targets();
    second_blocks();
    short_holds();

    // lookups racing updates of their own sets
    build_program(block_of(base, 5000), 24, 30);
    redirect_to(prog_entry[0]);
    dir_mode = DIR_RANDOM;
    traffic(1500, 100, 30);
  endtask

  // Redirects to each PC in turn, one every gap cycles, so that each
  // redirect lookup's record transfers before the next flush
  task automatic probe_list(pc_t pcs[$], int gap = 5);
    longint f = cyc + 3;
    foreach (pcs[i]) redirect_at(f + gap * i, pcs[i]);
    cycles(gap * pcs.size() + 10);
  endtask

  function automatic bit fresh_set(int key);
    world_c wd = m.peek(key);
    return !wd.lost && wd.pend.size() == 0 && wd.c.size() == 1 && wd.c[0].e.size() == 0;
  endfunction

  // Near, mid or far target whose stored field has bit 10 set
  function automatic pc_t target_of(pc_t pc, int cls);
    logic [12:0] near_f;
    logic [24:0] mid_f;
    case (cls)
      0: begin
        near_f = 13'($urandom()) | 13'h0400;
        return pc_base(pc) + {{31{near_f[12]}}, near_f};
      end
      1: begin
        mid_f     = 25'($urandom()) | 25'h400;
        mid_f[20] = ~mid_f[24];
        return pc_base(pc) + {{19{mid_f[24]}}, mid_f};
      end
      default: return {4'b0111, 8'($urandom()), 32'($urandom())} | 44'h400;
    endcase
  endfunction

  // Every update rule in every way of full sets, all types and classes in
  // every way of every bank. Tags of the first two passes are complements.
  task automatic way_rules();
    logic [12:0] upper = {4'b0101, 9'($urandom())};
    logic [15:0] low[8][WAYS];
    pc_t         e[$];
    logic [1:0]  kind[$];
    pc_t         tgt[$];
    bit          used[int];
    int          sets;
    dir_mode = DIR_ONE;
    foreach (low[b, k]) low[b][k] = 16'($urandom());

    for (int r = 0; r < 3; r++) begin
      for (int b = 0; b < 8; b++) begin
        int set;
        do set = $urandom_range(255);
        while (used.exists(b * 256 + set) || !fresh_set(b * 256 + set));
        used[b * 256 + set] = 1;
        for (int k = 0; k < WAYS; k++) begin
          logic [15:0] tag_low = (r == 0) ? low[b][k] : (r == 1) ? ~low[b][k] : 16'($urandom());
          pc_t         p       = make_pc({upper, tag_low}, b, set, $urandom_range(15));
          e.push_back(p);
          kind.push_back(2'((k + b + r) % 4));
          tgt.push_back(target_of(p, (k + b + r) % 3));
        end
      end
    end
    sets = e.size() / WAYS;

    // allocation, banks in turn, ways in order within each set
    for (int k = 0; k < WAYS; k++)
      for (int g = 0; g < sets; g++) resolve(e[g * WAYS + k], tgt[g * WAYS + k], kind[g * WAYS + k], 1'b1);
    settle();
    probe_list(e);

    // up twice, or up and down for conditionals
    for (int n = 0; n < 2; n++)
      for (int k = 0; k < WAYS; k++)
        for (int g = 0; g < sets; g++) begin
          int i = g * WAYS + k;
          resolve(e[i], tgt[i], kind[i], n == 0 || kind[i] != COND);
        end
    settle();
    probe_list(e);

    // conditionals down to zero, the others to a new target
    for (int k = 0; k < WAYS; k++)
      for (int g = 0; g < sets; g++) begin
        int i = g * WAYS + k;
        if (kind[i] == COND) resolve(e[i], tgt[i], COND, 1'b0);
        else resolve(e[i], block_of(e[i], 5 + k), kind[i], 1'b1);
      end
    settle();
    probe_list(e);
  endtask

  // Seven branches in a block, one a way. Four blocks a bank: three of
  // conditionals only, at slots spread over the block, and one with jumps
  // mixed in.
  task automatic first_taken();
    pc_t order_blk[$];
    int  order_slot[$][$];
    pc_t mixed[$];
    bit  used[int];
    for (int b = 0; b < 8; b++) begin
      int slots[$];
      for (int i = 0; i < 16; i++) slots.push_back(i);
      slots.shuffle();
      for (int n = 0; n < 4; n++) begin
        int  set;
        int  own[$];
        pc_t blk;
        do set = $urandom_range(255);
        while (used.exists(b * 256 + set) || !fresh_set(b * 256 + set));
        used[b * 256 + set] = 1;
        blk = make_pc(29'($urandom()) | 29'h1000_0000, b, set, 0);
        if (n >= 2) slots.shuffle();
        for (int k = 0; k < WAYS; k++) begin
          int sl = slots[(n == 1) ? 16 - WAYS + k : k];
          own.push_back(sl);
          resolve(blk | 44'(sl), block_of(blk, 3 + k) | 44'(k),
                  (n == 3 && $urandom_range(3) == 0) ? JUMP : COND, 1'b1);
        end
        if (n < 3) begin
          order_blk.push_back(blk);
          order_slot.push_back(own);
        end else begin
          for (int i = 0; i < 12; i++) mixed.push_back(blk | 44'($urandom_range(15)));
        end
      end
    end
    settle();

    // for each way, the taken bits of it and of every way at a higher slot,
    // the block looked up as block A and as block A+1, so each way must hold
    // back every way behind it
    dir_mode = DIR_TABLE;
    foreach (order_blk[i]) begin
      for (int second = 0; second < 2; second++) begin
        for (int x = 0; x < WAYS; x++) begin
          logic [15:0] bits = '0;
          foreach (order_slot[i][y]) if (order_slot[i][y] >= order_slot[i][x]) bits[order_slot[i][y]] = 1'b1;
          dir_mask.delete();
          dir_mask[order_blk[i]] = bits;
          dir_second = second;
          redirect_to(second ? block_of(order_blk[i], -1) : order_blk[i]);
          cycles(4);
        end
      end
    end
    dir_mask.delete();
    dir_second = 0;

    // random taken bits and fetch offsets in the mixed blocks
    dir_mode = DIR_RANDOM;
    mixed.shuffle();
    probe_list(mixed);
    dir_mode = DIR_ONE;
  endtask

  // Block A the last below a 128 KB boundary, so block A+1 carries into the
  // tag. Each block's set also holds a conditional under the other block's
  // tag at a lower slot, which must never hit. The carry into the upper PC
  // (bits 45:17) stops at its bit 0, 1, 3, 8, 16, 18 or 28, and the
  // conditionals are cleared after each case.
  task automatic tag_boundaries();
    logic [28:0] ones[8] = '{29'h0, 29'h1, 29'hFF, 29'hFFFF, 29'h3_FFFF, 29'h0FFF_FFFF, 29'h0, 29'h7};
    for (int c = 0; c < 8; c++) begin
      logic [28:0] upper = ({4'b0011, 25'($urandom())} & ~((ones[c] << 1) | 29'h1)) | ones[c];
      pc_t         a     = make_pc(upper, 7, 255, 0);
      pc_t         e[4];
      e[0] = a | 44'd5;
      e[1] = make_pc(upper + 29'd1, 7, 255, 3);
      e[2] = next_block(a) | 44'd8;
      e[3] = make_pc(upper, 0, 0, 2);
      foreach (e[i]) resolve(e[i], block_of(e[i], 3 + i) | 44'(i + 1), COND, 1'b1);
      settle();
      probe(a);
      probe(a | 44'd4);
      probe(a | 44'd6);
      probe(e[1] & ~44'hF);
      probe(e[3] & ~44'hF);
      foreach (e[i]) resolve(e[i], block_of(e[i], 3 + i) | 44'(i + 1), COND, 1'b0);
      settle();
      probe(a);
    end
  endtask

  // Two taken branches in one block, the lower slot winning. In every way
  // of every bank an entry sits at slot 15 above the conditionals of the
  // other ways, in three blocks a way, so that it meets every lower slot.
  // The upper entry is a conditional, a jump or a call with a mid or far
  // target. Each conditional wins once as block A, from its own slot as the
  // fetch offset, and once as block A+1, with the taken bits of its slot
  // and above. The targets of a block differ in bits 11:2, and the upper
  // entry's also above bit 11.
  task automatic slot_pairs();
    pc_t        top_tgt[3];
    pc_t        e[$];
    pc_t        tgt[$];
    logic [1:0] kind[$];
    pc_t        pcs[$];
    bit         used[int];
    int         sets;
    dir_lookup.delete();
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int j = 0; j < 3; j++) begin
          int          set;
          int          low[$];
          int          pool[$];
          int          k = 0;
          pc_t         p;
          logic [15:0] above;
          do set = $urandom_range(255);
          while (used.exists(b * 256 + set) || !fresh_set(b * 256 + set));
          used[b * 256 + set] = 1;
          p = make_pc(29'($urandom()) | 29'h1000_0000, b, set, 0);

          // slots 5j to 5j+4 and the rest from the other ten
          for (int s = 0; s < 15; s++) begin
            if (s / 5 == j) low.push_back(s);
            else pool.push_back(s);
          end
          pool.shuffle();
          while (low.size() < WAYS - 1) low.push_back(pool.pop_front());
          low.shuffle();

          // way order is allocation order
          top_tgt[0] = block_of(p, 1 << 12) | 44'h3FF;
          top_tgt[1] = {18'h1_E5A5, 16'($urandom()), 10'h3FF};
          top_tgt[2] = block_of(p, -(1 << 14)) | 44'h3FF;
          for (int x = 0; x < WAYS; x++) begin
            if (x == w) begin
              e.push_back(p | 44'd15);
              tgt.push_back(top_tgt[j]);
              kind.push_back(2'(j));
            end else begin
              e.push_back(p | 44'(low[k]));
              tgt.push_back({p[43:10], 10'(1 << k)});
              kind.push_back(COND);
              k++;
            end
          end

          // two lookups for each conditional
          foreach (low[i]) begin
            pc_t prior = block_of(p, -1) | 44'(i);
            above = 16'h8000;
            foreach (low[n]) if (low[n] >= low[i]) above[low[n]] = 1'b1;
            dir_lookup[p | 44'(low[i])] = {16'h0000, 16'hFFFF};
            dir_lookup[prior]           = {above, 16'h0000};
            pcs.push_back(p | 44'(low[i]));
            pcs.push_back(prior);
          end
        end
      end
    end
    sets = e.size() / WAYS;

    for (int x = 0; x < WAYS; x++)
      for (int g = 0; g < sets; g++) resolve(e[g * WAYS + x], tgt[g * WAYS + x], kind[g * WAYS + x], 1'b1);
    settle();
    dir_mode = DIR_TABLE;
    probe_list(pcs);
    dir_lookup.delete();
    dir_mode = DIR_ONE;
  endtask

  // Near and mid targets across a 128 MB boundary, forward from the top of
  // one region and back from the bottom of the next, in every bank
  task automatic boundary_targets();
    logic [18:0] region = 19'($urandom()) | 19'h4_0000;
    pc_t         pcs[$];
    for (int b = 0; b < 8; b++) begin
      pc_t top = {region, 21'h1F_FFF8 | 21'(b), 4'd0};
      pc_t bot = {region + 19'd1, 21'(b), 4'd0};
      resolve(top | 44'd3, block_of(top, 64 + b) | 44'd1, JUMP, 1'b1);
      resolve(top | 44'd9, block_of(top, 40000 + b), CALL, 1'b1);
      resolve(bot | 44'd3, block_of(bot, -64 - b) | 44'd2, JUMP, 1'b1);
      resolve(bot | 44'd9, block_of(bot, -40000 - b), INDIRECT, 1'b1);
      pcs.push_back(top | 44'd3);
      pcs.push_back(top | 44'd9);
      pcs.push_back(bot | 44'd3);
      pcs.push_back(bot | 44'd9);
    end
    settle();
    probe_list(pcs);
  endtask

  // A taken branch into a block with no branch, the prediction coming from
  // the block after the target. The branch sits in each way of each bank,
  // behind jumps of other tags in its set, and one target in four is in
  // bank 7, so that the set of the block after it carries.
  task automatic second_blocks();
    pc_t pcs[$];
    bit  used[int];
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < WAYS; k++) begin
        int  set;
        pc_t x;
        pc_t t;
        pc_t y;
        pc_t z;
        do set = $urandom_range(255);
        while (used.exists(b * 256 + set) || !fresh_set(b * 256 + set));
        used[b * 256 + set] = 1;
        for (int i = 0; i < k; i++) begin
          pc_t f = make_pc(29'($urandom()) | 29'h1000_0000, b, set, $urandom_range(15));
          resolve(f, block_of(f, 2), JUMP, 1'b1);
        end
        x = make_pc(29'($urandom()) | 29'h1000_0000, b, set, $urandom_range(12));
        t = make_pc(29'($urandom()) | 29'h0010_0000, ($urandom_range(3) == 0) ? 7 : $urandom_range(6),
                    $urandom_range(255), $urandom_range(8, 15));
        y = next_block(t) | 44'($urandom_range(15));
        z = (k % 2) ? {4'b0111, 8'($urandom()), 32'($urandom())} : block_of(y, 3) | 44'd2;
        resolve(x, t, JUMP, 1'b1);
        resolve(y, z, JUMP, 1'b1);
        pcs.push_back(x);
      end
    end
    settle();
    pcs.shuffle();
    probe_list(pcs, 10);
  endtask

  // Four redirects onto one bank while its update waits, from each offset
  // after the transfer. The access waits too few cycles for upd_urgent, so
  // the lookup after the redirects must issue.
  task automatic short_holds();
    for (int b = 0; b < 8; b++) begin
      for (int o = 0; o < 8; o++) begin
        pc_t    j = make_pc(29'($urandom()) | 29'h1000_0000, b, $urandom_range(255), $urandom_range(15));
        longint f;
        resolve(j, block_of(j, 3), JUMP, 1'b1);
        drain_resolutions();
        f = cyc + 1 + o;
        for (int i = 0; i < 4; i++)
          redirect_at(f + i, make_pc(29'($urandom()) | 29'h1000_0000, b, $urandom_range(255), 0));
        cycles(o + 20);
      end
    end
  endtask

  // Fill a fresh set, touch every way in a random order, allocate once more
  // and find the evicted entry by probing every branch of the set.
  task automatic plru_check();
    int          bank;
    int          set;
    int          key;
    pc_t         e[$];
    int          ways[WAYS];
    int          order[$];
    logic [6:0]  tr = '0;
    int          victim;
    int          gone;
    world_c      wd;

    // a set that no earlier step has written, so ways fill from zero
    do begin
      bank = $urandom_range(7);
      set  = $urandom_range(255);
      key  = bank * 256 + set;
      wd   = m.peek(key);
    end while (wd.lost || wd.pend.size() > 0 || wd.c.size() != 1 || wd.c[0].e.size() > 0);

    for (int i = 0; i < WAYS; i++) begin
      e.push_back(make_pc(29'h0900_0000 + 29'(i * 104729), bank, set, $urandom_range(14)));
      resolve(e[i], block_of(e[i], 301 + i), JUMP, 1'b1);
      ways[i] = i;
      tr = plru_touch(tr, i);
    end
    settle();

    for (int round = 0; round < 5; round++) begin
      // every way touched, in random order
      order.delete();
      for (int w = 0; w < WAYS; w++) order.push_back(w);
      order.shuffle();
      foreach (order[i]) begin
        probe(e[ways[order[i]]], 6);
        tr = plru_touch(tr, order[i]);
      end

      // one more entry, or a way freed first in the odd rounds
      if (round % 2) begin
        int  w = $urandom_range(WAYS - 1);
        pc_t c = e[ways[w]];
        resolve(c, block_of(c, 301), COND, 1'b1);
        resolve(c, block_of(c, 301), COND, 1'b0);
        resolve(c, block_of(c, 301), COND, 1'b0);
        victim = w;
      end else begin
        victim = plru_victim(tr);
      end
      gone = ways[victim];
      e.push_back(make_pc(29'h0900_0000 + 29'(e.size() * 104729), bank, set, $urandom_range(14)));
      resolve(e[e.size() - 1], block_of(e[e.size() - 1], 301), JUMP, 1'b1);
      ways[victim] = e.size() - 1;
      tr = plru_touch(tr, victim);
      settle();

      // the evicted branch probed first, so the next round's order covers
      // anything its lookup may touch
      probe(e[gone], 6);
      wd = m.get(key);
      if (wd.c.size() != 1 || wd.lost) begin
        fail($sformatf("pseudo-LRU: branch %s in way %0d should be the victim (tree %07b) but is still present",
                       pc_str(e[gone]), victim, tr));
        return;
      end
      for (int i = 0; i < e.size(); i++) begin
        bit expect_in = 0;
        bit is_in     = (wd.c[0].find(pc_tag(e[i]), e[i][3:0]) >= 0);
        foreach (ways[w]) if (ways[w] == i) expect_in = 1;
        if (is_in != expect_in)
          fail($sformatf("pseudo-LRU: branch %s %s, tree %07b expected way %0d as victim",
                         pc_str(e[i]), is_in ? "still present" : "evicted", tr, victim));
      end
    end
  endtask

  // =========================================================================
  // Victim choice in every set of every bank
  // =========================================================================
  // The test area is the 2048 blocks of one upper PC value. Block i lies in
  // bank i % 8 and set i / 8, and its branches share one tag.
  logic [28:0] area_upper;
  logic [6:0]  area_tree[2048];
  logic [6:0]  area_base[2048];
  int          area_slot[2048][WAYS];
  int          area_gone[2048][$];
  int          area_last[2048];
  logic [15:0] area_used[2048];

  function automatic pc_t area_pc(int i);
    return make_pc(area_upper, i % 8, i / 8, 0);
  endfunction

  // Sequential lookups over the whole area, with the taken bits of dir_mask
  // for both blocks of each lookup. Every branch targets two blocks on, so a
  // taken record keeps the walk going.
  task automatic area_walk(pc_t home);
    int n       = 0;
    bit entered = 0;
    dir_second = 1;
    redirect_to(area_pc(0));
    forever begin
      @(stepped);
      if (smp.fetch_valid) begin
        if (smp.fetch_pc[43:15] == area_upper) entered = 1;
        else if (entered) break;
      end
      if (++n > 8000) begin
        fail("walk over the test area never ended");
        break;
      end
    end
    cycles(8);
    redirect_to(home);
    cycles(10);
    dir_mask.delete();
    dir_second = 0;
  endtask

  // A redirect in every cycle, one lookup per block that takes the given
  // way of block A. The banks touch for these squashed lookups too.
  task automatic touch_storm(int way[2048], pc_t home);
    longint f = cyc + 3;
    int     n = 0;
    dir_mask.delete();
    dir_second = 0;
    for (int i = 0; i < 2048; i++) begin
      if (way[i] < 0) continue;
      dir_mask[area_pc(i)] = 16'd1 << area_slot[i][way[i]];
      area_tree[i] = plru_touch(area_tree[i], way[i]);
      area_last[i] = way[i];
      redirect_at(f + n, area_pc(i));
      n++;
    end
    redirect_at(f + n, home);
    cycles(n + 12);
    dir_mask.delete();
  endtask

  // Lookup touches that make way v the victim, every node on its path set by
  // one of them: its partner, a way beside its pair, a way in the other half.
  // A step without a node is -1.
  function automatic void path_to(int v, output int seq[3]);
    int n1 = (v < 4) ? 1 : 2;
    int lo = (v < 4) ? ((v < 2) ? 2 : 0) : ((v < 6) ? 6 : 4);
    seq[0] = plru_node(3 + v / 2) ? v ^ 1 : -1;
    seq[1] = -1;
    if (plru_node(n1)) begin
      seq[1] = lo + $urandom_range(1);
      if (seq[1] >= WAYS) seq[1] = lo;
    end
    seq[2] = (v < 4) ? 4 + $urandom_range(WAYS - 5) : $urandom_range(3);
  endfunction

  // Nodes on the path to way v
  function automatic logic [6:0] path_nodes(int v);
    logic [6:0] p = 7'b000_0001;
    p[(v < 4) ? 1 : 2] = plru_node((v < 4) ? 1 : 2);
    p[3 + v / 2]       = plru_node(3 + v / 2);
    return p;
  endfunction

  // Per set, the victim whose path changes the most nodes not yet tested
  // against area_base, the tree under allocations alone, lowest level first.
  // A lookup touch lost at any node then changes some victim.
  task automatic touch_paths(ref logic [6:0] turned[2048], input pc_t home);
    int seq[3][2048];
    for (int i = 0; i < 2048; i++) begin
      int         best = -1;
      int         gain = -1;
      int         s[3];
      logic [6:0] t;
      for (int v = 0; v < WAYS; v++) begin
        logic [6:0] p = path_nodes(v);
        int         g = 0;
        path_to(v, s);
        t = area_tree[i];
        foreach (s[k]) if (s[k] >= 0) t = plru_touch(t, s[k]);
        for (int n = 0; n < 7; n++)
          if (p[n] && t[n] != area_base[i][n] && !turned[i][n]) g += (n >= 3) ? 4 : 2;
        if (g > gain || (g == gain && $urandom_range(1))) begin
          gain = g;
          best = v;
        end
      end
      path_to(best, s);
      t = area_tree[i];
      foreach (s[k]) begin
        seq[k][i] = s[k];
        if (s[k] >= 0) t = plru_touch(t, s[k]);
      end
      turned[i] |= path_nodes(best) & (t ^ area_base[i]);
    end
    foreach (seq[k]) touch_storm(seq[k], home);
  endtask

  // A conditional into the way the tree names, the lowest free way while
  // the set fills
  task automatic area_put(int i, int slot);
    int v = (slot < WAYS) ? slot : plru_victim(area_tree[i]);
    if (slot >= WAYS) area_gone[i].push_back(area_slot[i][v]);
    area_slot[i][v] = slot;
    area_tree[i]    = plru_touch(area_tree[i], v);
    area_base[i]    = plru_touch(area_base[i], v);
    area_last[i]    = v;
    area_used[i][slot] = 1'b1;
    resolve(area_pc(i) | 44'(slot), block_of(area_pc(i), 2), COND, 1'b1);
  endtask

  // One entry in every block, banks in turn
  task automatic area_alloc(int slot);
    for (int i = 0; i < 2048; i++) area_put(i, slot);
  endtask

  // Allocations in even sets of each bank, met at each offset by four
  // redirects onto odd sets of the bank that take their last touched way
  // again. Those trees stay as they are, while the allocation's write may
  // land in the cycle of a lookup touch. The odd sets are chosen so that
  // building the allocation on one of their trees would change the next
  // victim, which a second entry in the same set then shows.
  task automatic area_meet(int slot, pc_t home);
    int first[$];
    int mix[2048];

    // trees apart first, one random way taken in every set
    foreach (mix[i]) mix[i] = $urandom_range(WAYS - 1);
    touch_storm(mix, home);

    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 16; k++) begin
        int     o = k % 8;
        int     x = 8 * (32 * o + 2 * (2 * $urandom_range(7) + k / 8)) + b;
        int     v = plru_victim(area_tree[x]);
        int     ys[$];
        longint f;
        for (int tries = 0; tries < 200 && ys.size() < 4; tries++) begin
          int y = 8 * (2 * $urandom_range(127) + 1) + b;
          if (plru_victim(plru_touch(area_tree[y], v)) != plru_victim(plru_touch(area_tree[x], v)))
            ys.push_back(y);
        end
        while (ys.size() < 4) ys.push_back(8 * (2 * $urandom_range(127) + 1) + b);
        area_put(x, slot);
        first.push_back(x);
        drain_resolutions();
        f = cyc + 1 + o;
        dir_mask.delete();
        dir_second = 0;
        foreach (ys[n]) begin
          dir_mask[area_pc(ys[n])] = 16'd1 << area_slot[ys[n]][area_last[ys[n]]];
          redirect_at(f + n, area_pc(ys[n]));
        end
        redirect_at(f + 4, home);
        cycles(o + 24);
      end
    end
    settle();
    dir_mask.delete();
    pr_mode = PR_NEVER;
    foreach (first[i]) area_put(first[i], slot + 1);
    area_settle(home);
  endtask

  task automatic area_settle(pc_t home);
    drain_resolutions();
    settle();
    pr_mode = PR_ALWAYS;
    redirect_to(home);
    cycles(10);
  endtask

  function automatic string slot_list(int q[$]);
    string t = "";
    foreach (q[i]) t = {t, $sformatf(" %0d", q[i])};
    return t;
  endfunction

  // A walk whose taken bits select only the slots expected gone, so every
  // record is not taken and leaves one possible content in each set
  task automatic area_check(pc_t home);
    dir_mask.delete();
    for (int i = 0; i < 2048; i++) begin
      logic [15:0] bits = '0;
      foreach (area_gone[i][g]) bits[area_gone[i][g]] = 1'b1;
      dir_mask[area_pc(i)] = bits;
    end
    area_walk(home);

    for (int i = 0; i < 2048; i++) begin
      world_c wd = m.get(pc_key(area_pc(i)));
      if (wd.lost || wd.c.size() != 1) begin
        fail($sformatf("pseudo-LRU: set %0d of bank %0d left %0d possible contents, expected slots%s gone",
                       i / 8, i % 8, wd.c.size(), slot_list(area_gone[i])));
        continue;
      end
      for (int k = 0; k < 16; k++) begin
        bit want = area_used[i][k];
        bit have = (wd.c[0].find(pc_tag(area_pc(i)), 4'(k)) >= 0);
        foreach (area_gone[i][g]) if (area_gone[i][g] == k) want = 0;
        if (have != want)
          fail($sformatf("pseudo-LRU: set %0d of bank %0d slot %0d %s, expected slots%s gone",
                         i / 8, i % 8, k, have ? "still present" : "evicted", slot_list(area_gone[i])));
      end
    end
  endtask

  // Seven fills of every set, four rounds of touch paths and one more entry,
  // two entries in a row, then allocations meeting lookup touches, each step
  // checked by a walk
  task automatic run_victims();
    pc_t        base = rand_pc() & ~44'hFFFF;
    logic [6:0] turned[2048];
    area_upper  = {4'b0110, 25'($urandom())};
    dir_mode    = DIR_TABLE;
    cycle_limit = 100000;
    start(base);
    foreach (area_tree[i]) area_tree[i] = '0;
    foreach (area_base[i]) area_base[i] = '0;
    foreach (area_used[i]) area_used[i] = '0;
    foreach (turned[i]) turned[i] = '0;

    pr_mode = PR_NEVER;
    for (int k = 0; k < WAYS; k++) begin
      area_alloc(k);
      drain_resolutions();
    end
    area_settle(base);

    for (int r = 0; r < 4; r++) begin
      touch_paths(turned, base);
      pr_mode = PR_NEVER;
      area_alloc(WAYS + r);
      area_settle(base);
      area_check(base);
    end

    // two entries with no lookup touch between, each victim read from the
    // tree that the allocation before it wrote
    for (int r = 4; r < 6; r++) begin
      pr_mode = PR_NEVER;
      area_alloc(WAYS + r);
      area_settle(base);
      area_check(base);
    end

    area_meet(WAYS + 6, base);
    area_check(base);
  endtask

  // Ring registers and CTRL effects
  task automatic run_ring();
    pc_t        base = rand_pc() & ~44'hFFFF;
    pc_t        xk[8];
    pc_t        yk[8];
    pc_t        far_pc[64];
    pc_t        far_tgt[64];
    logic [7:0] v;
    dir_mode    = DIR_ONE;
    cycle_limit = 20000;
    build_program(base, 16, 8);
    start(base);
    ring_rate = 1;

    // every register of every node, plus nodes that do not exist
    for (int n = 0; n <= 8; n++) begin
      v = $urandom();
      ring_packet(n, 0, 1'b0, 8'h00);
      ring_packet(n, 1, 1'b0, 8'hFF);
      ring_packet(n, 1, 1'b1, v);
      ring_packet(n, 1, 1'b0, 8'h00);
      ring_packet(n, 2, 1'b0, 8'h00);
      ring_packet(n, 2, 1'b1, 8'hFF);
      ring_packet(n, 2, 1'b0, 8'h00);
      ring_packet(n, 0, 1'b1, 8'h55);
      ring_packet(n, 0, 1'b0, 8'h00);
      ring_packet(n, 3, 1'b1, 8'h77);
      ring_packet(n, 3, 1'b0, 8'h00);
      ring_packet(n, 1, 1'b1, ~v);
      ring_packet(n, 1, 1'b0, 8'h00);
    end
    for (int n = 9; n <= 15; n++) begin
      ring_packet(n, $urandom_range(3), 1'b0, 8'h3C);
      ring_packet(n, 1, 1'b1, 8'hC3);
    end
    for (int n = 0; n <= 8; n++) ring_raw({1'b0, 1'b1, 4'(n), 2'd0}, 8'h99);
    ring_drain();

    // a loop through all eight banks
    for (int k = 0; k < 8; k++) xk[k] = block_of(base, 2000 + 65 * k);
    for (int k = 0; k < 8; k++) yk[k] = block_of(base, 9000 + 33 * k);
    for (int k = 0; k < 8; k++) resolve(xk[k] | 44'd4, xk[(k + 1) % 8], JUMP, 1'b1);
    settle();
    redirect_to(xk[0]);
    cycles(100);

    // bank predict enable off, one bank at a time
    for (int k = 0; k < 8; k += 3) begin
      ctrl_write(1 + k, 8'h02);
      rd_rate = 0;
      for (int i = 0; i < 8; i++) begin
        redirect_to(xk[0]);
        cycles(40);
      end
      ctrl_write(1 + k, 8'h03);
      redirect_to(xk[0]);
      cycles(150);
    end

    // predict enable switched under a self-loop, then under redirects every
    // five cycles, so the switch is seen within a few cycles
    for (int k = 0; k < 8; k++) resolve(yk[k] | 44'd4, yk[k], JUMP, 1'b1);
    settle();
    for (int i = 0; i < 6; i++) begin
      int node = (i < 2) ? 0 : 1 + ((i * 3) % 8);
      int bank = (node == 0) ? i : node - 1;
      longint f;
      redirect_to(yk[bank]);
      cycles(10);
      ring_packet(node, 2, 1'b1, 8'h02);
      cycles(90);
      f = cyc + 3;
      for (int r = 0; r < 30; r++) redirect_at(f + 5 * r, yk[bank]);
      cycles(20);
      ring_packet(node, 2, 1'b1, 8'h03);
      cycles(140);
    end

    // top predict enable off
    ctrl_write(0, 8'h02);
    for (int i = 0; i < 4; i++) begin
      redirect_to(xk[i]);
      cycles(60);
    end
    ctrl_write(0, 8'h03);
    redirect_to(xk[0]);
    cycles(150);

    // update enable off in one bank, then in the top
    for (int pass = 0; pass < 2; pass++) begin
      int  node = pass ? 0 : 3;
      pc_t y    = make_pc(29'h0777_0000 + 29'(pass), 2, 9 + pass, 3);
      quiesce();
      pr_mode = PR_ALWAYS;
      ctrl_write(node, 8'h01);
      cycles(120);
      resolve(y, block_of(y, 5), JUMP, 1'b1);
      resolve(xk[2] | 44'd4, xk[5], JUMP, 1'b1);
      settle();
      probe(y);
      redirect_to(xk[0]);
      cycles(60);
      ctrl_write(node, 8'h03);
      cycles(120);
      resolve(y, block_of(y, 5), JUMP, 1'b1);
      resolve(xk[2] | 44'd4, xk[3], JUMP, 1'b1);
      settle();
      probe(y);
      redirect_to(xk[0]);
      cycles(60);
    end

    // STATUS after a core reset and known traffic
    quiesce();
    core_reset(5);
    pr_mode = PR_ALWAYS;
    cycles(262);
    for (int k = 0; k < 8; k++) resolve(xk[k] | 44'd4, xk[(k + 1) % 8], JUMP, 1'b1);
    for (int k = 0; k < 3; k++) resolve(xk[k] | 44'd9, {4'b0111, 4'(k), 36'h0_1234_5670}, JUMP, 1'b1);
    settle();
    read_all_status();
    redirect_to(xk[0]);
    cycles(600);
    quiesce();
    read_all_status();
    pr_mode = PR_ALWAYS;
    redirect_to(xk[4]);
    cycles(300);
    quiesce();
    read_all_status();

    // regions written before a core reset are not matched after it
    pr_mode = PR_ALWAYS;
    redirect_to(base);
    for (int i = 0; i < 64; i++) begin
      far_pc[i]  = make_pc(29'($urandom()) | 29'h1000_0000, i % 8, $urandom_range(255), $urandom_range(15));
      far_tgt[i] = {4'b0111, 8'(i), 32'($urandom())};
      resolve(far_pc[i], far_tgt[i], JUMP, 1'b1);
    end
    settle();
    quiesce();
    core_reset(5);
    pr_mode = PR_ALWAYS;
    cycles(262);
    redirect_to(base);
    for (int i = 0; i < 64; i++) resolve(far_pc[i], far_tgt[i], JUMP, 1'b1);
    settle();
    quiesce();
    read_all_status();
    pr_mode = PR_ALWAYS;
    for (int i = 0; i < 64; i += 9) probe(far_pc[i], 6);
    redirect_to(base);
    cycles(50);
  endtask

  // Everything at random
  task automatic run_random();
    pc_t base = rand_pc() & ~44'hFFFF;
    build_program(base, 40, 40);
    cycle_limit = 20000;
    start(base);
    ring_rate = 1;
    for (int phase = 0; phase < 12; phase++) begin
      int pick = $urandom_range(9);
      dir_mode   = $urandom_range(2);
      pr_mode    = (pick < 4) ? PR_ALWAYS : PR_RANDOM;
      pr_percent = $urandom_range(30, 95);
      if (pick == 9) begin
        core_reset($urandom_range(4, 9));
        rd_pc_next = prog_pc();
        rd_pend    = 1;
        cycles(300);
      end else if (pick == 8) begin
        ring_reset($urandom_range(4, 7));
      end
      for (int n = 0; n < 4; n++) ring_packet($urandom_range(9), $urandom_range(2), 1'b0, 8'h00);
      traffic(500, $urandom_range(10, 70), $urandom_range(2, 40));
    end
    pr_mode = PR_ALWAYS;
    traffic(200, 20, 5);
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    half_ns     = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    cycle_limit = 50000;
    m   = new;
    sb  = new(m);
    rsb = new(m);
    rsb.clk_ns = 2.0 * half_ns;

    // Flops start at random values in gate-level runs, and the resets run
    // starts without a reset, so the design's own assertions are held off
    // until a core reset has passed the synchronizer
    $assertoff;

    fork
      forever #(half_ns) clk = ~clk;

      begin
        int low_cycles = 0;
        while (low_cycles < 3) begin
          @(posedge clk);
          low_cycles = rst_n ? 0 : low_cycles + 1;
        end
        $asserton;
      end
      begin
        #0.37;
        forever #2.5 ring_clk = ~ring_clk;
      end

      // core domain
      begin
        #(half_ns - 0.1);
        forever begin
          sample_core();
          @(posedge clk);
          #0.1;
          core_step();
          -> stepped;
          #(2.0 * half_ns - 0.2);
        end
      end

      // ring domain
      begin
        #(0.37 - 0.1 + 5.0);
        forever begin
          smp_ring_data  = ring_out_data;
          smp_ring_frame = ring_out_frame;
          @(posedge ring_clk);
          #0.1;
          ring_step();
          -> rstepped;
          #4.8;
        end
      end

      // watchdog
      begin
        forever begin
          @(stepped);
          if (cyc > cycle_limit) begin
            fail($sformatf("watchdog: run still going after %0d cycles", cyc));
            $display("BENCH FAIL: watchdog");
            $finish;
          end
          if (fail_count >= fail_limit) begin
            $display("BENCH FAIL: stopped after %0d failed checks", fail_count);
            $finish;
          end
        end
      end
    join_none

    case (test)
      "workload":     run_workload();
      "stall":        run_stall();
      "resets":       run_resets();
      "handshake":    run_handshake();
      "flush":        run_flush();
      "backpressure": run_backpressure();
      "updates":      run_updates();
      "ring":         run_ring();
      "random":       run_random();
      "victims":      run_victims();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
