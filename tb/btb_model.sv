// ===========================================================================
// btb_model.sv : reference model and scoreboard for Idabel-BTB
// ===========================================================================

`timescale 1ns/1ps

package btb_model_pkg;

  typedef logic [43:0] pc_t;

  // -------------------------------------------------------------------------
  // Sizes and bench bounds
  // -------------------------------------------------------------------------
  localparam int WAYS        = 7;
  localparam int CREDITS     = 6;
  localparam int VISIBLE     = 33;
  localparam int AHEAD_MAX   = 12;
  localparam int RST_IN      = 3;
  localparam int RST_OUT     = 2;
  localparam int SWEEP_ROWS  = 256;
  localparam int SWEEP_LATE  = 300;
  localparam int READY_LATE  = 10;
  localparam int STATUS_LATE = 14;
  localparam int CAND_LIMIT  = 1024;
  localparam int URGENT_RUN  = 6;
  localparam int RING_HOPS   = 10;

  localparam logic [1:0] COND = 2'd0;
  localparam logic [1:0] NEAR = 2'd0;
  localparam logic [1:0] MID  = 2'd1;
  localparam logic [1:0] FAR  = 2'd2;

  localparam int REQ_NT = 0;
  localparam int REQ_TK = 1;

  localparam int ST_PEND   = 0;
  localparam int ST_SURV   = 1;
  localparam int ST_SQUASH = 2;
  localparam int ST_DONE   = 3;

  localparam int E_IDLE     = 0;
  localparam int E_HOLD     = 1;
  localparam int E_REDIRECT = 2;
  localparam int E_TARGET   = 3;
  localparam int E_SEQ      = 4;

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------
  int     fail_count = 0;
  int     fail_limit = 25;
  longint now_cycle  = 0;
  longint now_ring   = 0;
  int     note_count = 0;

  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= fail_limit)
      $display("BENCH FAIL cycle %0d (ring %0d): %s", now_cycle, now_ring, msg);
  endfunction

  function automatic void note(string msg);
    note_count++;
    if (note_count <= 20) $display("note cycle %0d: %s", now_cycle, msg);
  endfunction

  // -------------------------------------------------------------------------
  // Types
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  slot;
    logic [1:0]  kind;
    logic [1:0]  cls;
    logic [31:0] field;
    logic [1:0]  hyst;
  } entry_t;

  typedef struct packed {
    logic        taken;
    logic [3:0]  slot;
    logic [1:0]  kind;
    logic [1:0]  cls;
    logic [31:0] field;
  } hit_t;

  typedef struct {
    pc_t        pc;
    logic       taken;
    logic       block;
    logic [3:0] slot;
    logic [1:0] kind;
    logic [1:0] cls;
    pc_t        target;
  } record_t;

  typedef struct {
    longint      t;
    longint      d;
    int          key;
    logic [15:0] tag;
    logic [3:0]  slot;
    logic [1:0]  kind;
    logic [1:0]  cls;
    logic [31:0] field;
    logic        taken;
    logic        optional;
  } update_t;

  typedef struct {
    int          ptr;
    logic [17:0] val;
    longint      t;
    longint      d;
  } region_alloc_t;

  // One cycle of the core ports, outputs sampled before the closing edge
  typedef struct {
    logic        rst_n;
    logic        fetch_valid;
    pc_t         fetch_pc;
    logic [31:0] taken_bits;
    logic        redirect_valid;
    logic        redirect_ready;
    pc_t         redirect_pc;
    logic        pred_valid;
    logic        pred_ready;
    record_t     rec;
    logic        resolve_valid;
    logic        resolve_ready;
    pc_t         resolve_pc;
    pc_t         resolve_target;
    logic [1:0]  resolve_type;
    logic        resolve_taken;
    realtime     ns;
  } core_sample_t;

  // -------------------------------------------------------------------------
  // Address fields
  // -------------------------------------------------------------------------
  function automatic logic [2:0] pc_bank(pc_t p);
    return p[6:4];
  endfunction

  function automatic logic [7:0] pc_set(pc_t p);
    return p[14:7];
  endfunction

  function automatic logic [15:0] pc_tag(pc_t p);
    return p[30:15] ^ {3'b000, p[43:31]};
  endfunction

  function automatic int pc_key(pc_t p);
    return int'({p[6:4], p[14:7]});
  endfunction

  function automatic pc_t pc_base(pc_t p);
    return {p[43:4], 4'b0000};
  endfunction

  function automatic pc_t next_block(pc_t p);
    return {p[43:4] + 40'd1, 4'b0000};
  endfunction

  function automatic pc_t seq_pc(pc_t p);
    return {p[43:4] + 40'd2, 4'b0000};
  endfunction

  function automatic longint target_offset(pc_t pc, pc_t target);
    return longint'({20'd0, target}) - longint'({20'd0, pc_base(pc)});
  endfunction

  function automatic logic [1:0] class_of(pc_t pc, pc_t target);
    longint off = target_offset(pc, target);
    if (off >= -4096 && off <= 4095) return NEAR;
    if (off >= -(longint'(1) << 24) && off < (longint'(1) << 24)) return MID;
    return FAR;
  endfunction

  function automatic pc_t near_mid_target(pc_t base, logic [1:0] cls, logic [31:0] field);
    pc_t off;
    if (cls == NEAR) off = {{31{field[12]}}, field[12:0]};
    else             off = {{19{field[24]}}, field[24:0]};
    return base + off;
  endfunction

  function automatic string pc_str(pc_t p);
    return $sformatf("%011h", {p, 2'b00});
  endfunction

  function automatic string rec_str(record_t r);
    if (!r.taken) return $sformatf("pc %s not taken", pc_str(r.pc));
    return $sformatf("pc %s taken block %0d slot %0d type %0d class %0d target %s",
                     pc_str(r.pc), r.block, r.slot, r.kind, r.cls, pc_str(r.target));
  endfunction

  // -------------------------------------------------------------------------
  // Core copy of one CTRL register
  // -------------------------------------------------------------------------
  // Each query answers {can be set, can be clear} for one bit.
  class ctrl_view;
    logic [1:0] fin;
    logic [1:0] any1;
    logic [1:0] any0;
    realtime    open_till;

    function new();
      fin   = 2'b11;
      any1  = 2'b11;
      any0  = 2'b11;
      open_till = 1.0e12;
    endfunction

    function void change(logic [1:0] v, realtime now, realtime till);
      if (now < open_till) begin
        any1 |= v;
        any0 |= ~v;
      end else begin
        any1 = fin | v;
        any0 = ~fin | ~v;
      end
      fin = v;
      if (till > open_till || now >= open_till) open_till = till;
    endfunction

    function void settle_by(realtime till);
      open_till = till;
    endfunction

    function logic [1:0] query(int b, realtime when);
      if (when < open_till) return {any1[b], any0[b]};
      return {fin[b], ~fin[b]};
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Contents of one set: entries sorted, with the pending updates applied
  // -------------------------------------------------------------------------
  class cand_c;
    entry_t e[$];
    int     k;

    function cand_c copy();
      cand_c c = new;
      c.e = e;
      c.k = k;
      return c;
    endfunction

    function bit same(cand_c o);
      if (k != o.k || e.size() != o.e.size()) return 0;
      foreach (e[i]) if (e[i] != o.e[i]) return 0;
      return 1;
    endfunction

    function string key();
      key = $sformatf("%0d", k);
      foreach (e[i]) key = {key, $sformatf(" %h", e[i])};
    endfunction

    function void put(entry_t n);
      int i = 0;
      while (i < e.size() && e[i] < n) i++;
      e.insert(i, n);
    endfunction

    function int find(logic [15:0] tag, logic [3:0] slot);
      foreach (e[i]) if (e[i].tag == tag && e[i].slot == slot) return i;
      return -1;
    endfunction
  endclass

  // Candidates of one set, and the updates that may still be in flight
  class world_c;
    cand_c c[$];
    int    pend[$];
    bit    lost;

    function new();
      cand_c z = new;
      z.k = 0;
      c.push_back(z);
      lost = 0;
    endfunction
  endclass

  // Once many distinct states are kept, they are found by a key on their
  // contents, so that the cost stays linear
  function automatic void dedupe(ref cand_c q[$]);
    cand_c o[$];
    bit    seen[string];
    foreach (q[i]) begin
      bit dup = 0;
      if (o.size() <= 64) begin
        foreach (o[j]) if (o[j].same(q[i])) begin dup = 1; break; end
        if (!dup) begin
          o.push_back(q[i]);
          if (o.size() > 64) foreach (o[j]) seen[o[j].key()] = 1;
        end
      end else begin
        string key = q[i].key();
        if (!seen.exists(key)) begin
          seen[key] = 1;
          o.push_back(q[i]);
        end
      end
    end
    q = o;
  endfunction

  // -------------------------------------------------------------------------
  // One issued lookup
  // -------------------------------------------------------------------------
  class lookup_c;
    longint      t;
    pc_t         pc;
    pc_t         prev_pc;
    logic [31:0] tb;
    logic [1:0]  en_top;
    logic [1:0]  en_a;
    logic [1:0]  en_b;
    int          st;
    longint      s;
    longint      x;
    longint      offered;
    bit          redir;

    function new();
      st = ST_PEND;
      s = -1;
      x = -1;
      offered = -1;
      redir = 0;
    endfunction
  endclass

  // =========================================================================
  // Contents model: sets, updates, region table, counters, CTRL copies
  // =========================================================================
  class btb_ref;
    world_c         w[int];
    update_t        upd[int];
    int             upd_next;
    int             active[$];
    longint         last_w;
    logic [17:0]    reg_val[64];
    logic           reg_ok[64];
    int             reg_ptr;
    region_alloc_t  rlog[$];
    int             alloc_count;
    bit             region_unsure;
    longint         taken_min[8];
    longint         taken_max[8];
    ctrl_view       ctrl[9];
    int             lost_worlds;
    world_c         empty;
    longint         n_updates;
    longint         n_exact;
    longint         n_loose;

    function new();
      foreach (ctrl[i]) ctrl[i] = new;
      foreach (ring_ctrl[i]) ring_ctrl[i] = 2'b11;
      empty       = new;
      core_held   = 0;
      ring_held   = 0;
      lost_worlds = 0;
      n_updates   = 0;
      n_exact     = 0;
      n_loose     = 0;
      reset();
    endfunction

    function void reset();
      w.delete();
      upd.delete();
      active.delete();
      rlog.delete();
      upd_next      = 0;
      last_w        = -1000;
      reg_ptr       = 0;
      alloc_count   = 0;
      region_unsure = 0;
      foreach (reg_ok[i]) begin
        reg_ok[i]  = 0;
        reg_val[i] = '0;
      end
      foreach (taken_min[i]) begin
        taken_min[i] = 0;
        taken_max[i] = 0;
      end
    endfunction

    // -----------------------------------------------------------------------
    // CTRL copies across resets
    // -----------------------------------------------------------------------
    bit         core_held;
    bit         ring_held;
    logic [1:0] ring_ctrl[9];

    function void core_assert(realtime now);
      core_held = 1;
      foreach (ctrl[i]) ctrl[i].change(2'b11, now, 1.0e12);
    endfunction

    function void core_release(realtime now);
      core_held = 0;
      foreach (ctrl[i]) begin
        ctrl[i].change(ring_ctrl[i], now, 1.0e12);
        if (!ring_held) ctrl[i].settle_by(now + 250.0);
      end
    endfunction

    function void ring_assert(realtime now);
      ring_held = 1;
      foreach (ring_ctrl[i]) ring_ctrl[i] = 2'b11;
      foreach (ctrl[i]) ctrl[i].change(2'b11, now, 1.0e12);
    endfunction

    function void ring_release(realtime now);
      ring_held = 0;
      if (!core_held) foreach (ctrl[i]) ctrl[i].settle_by(now + 150.0);
    endfunction

    // Called as the data byte is driven for the next ring cycle: node n
    // captures it n edges after the top node does.
    function void ctrl_write(int node, logic [1:0] v, realtime now, real clk_ns);
      ring_ctrl[node] = v;
      ctrl[node].change(v, now, now + 4.9 + 5.0 * real'(node) + 6.0 * 5.0 + 6.0 * clk_ns + 0.5);
    endfunction

    function world_c get(int key);
      if (!w.exists(key)) w[key] = new;
      return w[key];
    endfunction

    function world_c peek(int key);
      if (!w.exists(key)) return empty;
      return w[key];
    endfunction

    // -----------------------------------------------------------------------
    // Update rules
    // -----------------------------------------------------------------------
    function void apply(cand_c s, update_t u, ref cand_c out[$]);
      cand_c  n;
      entry_t e;
      int     i = s.find(u.tag, u.slot);
      if (u.optional) out.push_back(s);
      if (u.taken) begin
        if (i < 0) begin
          e = '{tag: u.tag, slot: u.slot, kind: u.kind, cls: u.cls, field: u.field, hyst: 2'd1};
          if (s.e.size() < WAYS) begin
            n = s.copy();
            n.put(e);
            out.push_back(n);
          end else begin
            // victim from pseudo-LRU: any valid way
            for (int v = 0; v < s.e.size(); v++) begin
              n = s.copy();
              n.e.delete(v);
              n.put(e);
              out.push_back(n);
            end
          end
        end else begin
          n = s.copy();
          e = n.e[i];
          if (e.kind != u.kind || e.cls != u.cls || e.field != u.field) begin
            e.kind  = u.kind;
            e.cls   = u.cls;
            e.field = u.field;
            e.hyst  = 2'd1;
          end else if (e.hyst != 2'd3) begin
            e.hyst = e.hyst + 2'd1;
          end
          n.e[i] = e;
          out.push_back(n);
        end
      end else if (u.kind == COND && i >= 0) begin
        n = s.copy();
        e = n.e[i];
        if (e.hyst <= 2'd1) n.e.delete(i);
        else begin
          e.hyst = e.hyst - 2'd1;
          n.e[i] = e;
        end
        out.push_back(n);
      end else begin
        if (!u.optional) out.push_back(s);
      end
    endfunction

    // Every state a lookup issued in cycle t may read
    function void expand(world_c wd, longint t, ref cand_c out[$]);
      int jmax = 0;
      int jf   = 0;
      foreach (wd.pend[i]) begin
        if (upd[wd.pend[i]].t < t)  jmax = i + 1;
        if (upd[wd.pend[i]].d <= t) jf   = i + 1;
      end
      if (jf > jmax) jf = jmax;
      foreach (wd.c[ci]) begin
        cand_c fr[$];
        cand_c nx[$];
        int    j0 = wd.c[ci].k;
        fr.push_back(wd.c[ci]);
        for (int j = j0; j <= jmax || j == j0; j++) begin
          if (j >= jf) foreach (fr[f]) begin
            cand_c o = fr[f].copy();
            o.k = j;
            out.push_back(o);
          end
          if (j >= jmax) break;
          nx.delete();
          foreach (fr[f]) apply(fr[f], upd[wd.pend[j]], nx);
          dedupe(nx);
          if (nx.size() > CAND_LIMIT) begin
            if (!wd.lost) begin
              lost_worlds++;
              note("set contents too ambiguous to track, checks of this set relaxed");
            end
            wd.lost = 1;
            return;
          end
          fr = nx;
        end
      end
      dedupe(out);
    endfunction

    function void normalize(world_c wd);
      forever begin
        bit all = (wd.pend.size() > 0);
        foreach (wd.c[i]) if (wd.c[i].k < 1) all = 0;
        if (!all) break;
        void'(wd.pend.pop_front());
        foreach (wd.c[i]) wd.c[i].k--;
      end
    endfunction

    function hit_t predict(cand_c s, logic [15:0] tag, logic [3:0] off, logic [15:0] tb);
      hit_t h = '0;
      int   best = 16;
      foreach (s.e[i]) begin
        entry_t e = s.e[i];
        if (e.tag == tag && e.slot >= off && (e.kind != COND || tb[e.slot]) && int'(e.slot) < best) begin
          best    = int'(e.slot);
          h.taken = 1;
          h.slot  = e.slot;
          h.kind  = e.kind;
          h.cls   = e.cls;
          h.field = e.field;
        end
      end
      return h;
    endfunction

    // -----------------------------------------------------------------------
    // Region table
    // -----------------------------------------------------------------------
    function int region_find(logic [17:0] v, longint t, longint d);
      int p;
      for (int i = 0; i < 64; i++) if (reg_ok[i] && reg_val[i] == v) return i;
      p = reg_ptr;
      reg_ok[p]  = 1;
      reg_val[p] = v;
      reg_ptr    = (reg_ptr + 1) % 64;
      alloc_count++;
      rlog.push_back('{ptr: p, val: v, t: t, d: d});
      return p;
    endfunction

    function bit region_ok(int ptr, logic [17:0] up, longint u);
      bit have = 0;
      bit ok   = 0;
      logic [17:0] base_v = '0;
      if (region_unsure) return 1;
      foreach (rlog[i]) begin
        if (rlog[i].ptr != ptr) continue;
        if (rlog[i].d <= u) begin
          base_v = rlog[i].val;
          have   = 1;
          ok     = 0;
        end else if (rlog[i].t < u) begin
          if (rlog[i].val == up) ok = 1;
        end
      end
      if (have && base_v == up) ok = 1;
      return ok;
    endfunction

    // -----------------------------------------------------------------------
    // Resolutions
    // -----------------------------------------------------------------------
    function void add_resolution(longint t, pc_t pc, pc_t target, logic [1:0] kind, logic taken,
                                 realtime now);
      update_t    u;
      longint     off = target_offset(pc, target);
      logic [1:0] cls = class_of(pc, target);
      logic [1:0] top = ctrl[0].query(1, now);
      logic [1:0] bk  = ctrl[1 + int'(pc_bank(pc))].query(1, now);
      bit         on  = (top == 2'b10) && (bk == 2'b10);
      bit         off_sure = (top == 2'b01) || (bk == 2'b01);
      int         ptr = 0;
      longint     d;
      world_c     wd;

      // Visible 32 cycles after the updates ahead of it, and at worst after
      // the whole path ahead (queue and one update per bank) has drained.
      n_updates++;
      d = ((t > last_w) ? t : last_w) + VISIBLE;
      if (d > t + (AHEAD_MAX + 1) * (VISIBLE - 1) + 1) d = t + (AHEAD_MAX + 1) * (VISIBLE - 1) + 1;
      last_w = d - 1;

      if (taken && cls == FAR) begin
        if (top == 2'b10) ptr = region_find(target[43:26], t, d);
        else begin
          region_unsure = 1;
          note("far resolution while the top update enable is not settled on");
        end
      end

      u.t     = t;
      u.d     = d;
      u.key   = pc_key(pc);
      u.tag   = pc_tag(pc);
      u.slot  = pc[3:0];
      u.kind  = kind;
      u.cls   = cls;
      u.taken = taken;
      case (cls)
        NEAR:    u.field = {19'd0, off[12:0]};
        MID:     u.field = {7'd0, off[24:0]};
        default: u.field = {ptr[5:0], target[25:0]};
      endcase
      u.optional = !on;
      if (off_sure) return;

      upd[upd_next] = u;
      wd = get(u.key);
      wd.pend.push_back(upd_next);
      active.push_back(upd_next);
      upd_next++;
    endfunction

    // A redirect lookup keeps its banks from the update engines
    function void redirect_lookup(longint u, pc_t pc);
      int  ba = int'(pc_bank(pc));
      int  bb = (ba + 1) % 8;
      bit  hit = 0;
      int  keep[$];
      foreach (active[i]) begin
        update_t x = upd[active[i]];
        int      b = x.key >> 8;
        if (x.d > u) begin
          keep.push_back(active[i]);
          if (x.t < u && (b == ba || b == bb)) hit = 1;
        end
      end
      active = keep;
      if (!hit) return;
      foreach (active[i]) upd[active[i]].d++;
      foreach (rlog[i]) if (rlog[i].d > u) rlog[i].d++;
      last_w++;
    endfunction

    function bit updates_settled(longint u);
      return last_w < u;
    endfunction

    // -----------------------------------------------------------------------
    // Record check for one block
    // -----------------------------------------------------------------------
    function bit match(hit_t h, int req, record_t r, pc_t base, longint t);
      if (req == REQ_NT) return !h.taken;
      if (!h.taken) return 0;
      if (h.slot != r.slot || h.kind != r.kind || h.cls != r.cls) return 0;
      if (h.cls == FAR)
        return r.target[25:0] == h.field[25:0] && region_ok(int'(h.field[31:26]), r.target[43:26], t + 3);
      return r.target == near_mid_target(base, h.cls, h.field);
    endfunction

    function bit filter(world_c wd, longint t, pc_t bpc, logic [3:0] off, logic [15:0] tb, int req,
                        record_t r, ref cand_c keep[$]);
      cand_c ex[$];
      bit    ok = 0;
      if (wd.lost) return 1;
      expand(wd, t, ex);
      if (wd.lost) return 1;
      foreach (ex[i]) begin
        hit_t h = predict(ex[i], pc_tag(bpc), off, tb);
        if (match(h, req, r, pc_base(bpc), t)) begin
          keep.push_back(ex[i]);
          ok = 1;
        end
      end
      return ok;
    endfunction

    function string describe(world_c wd, longint t, pc_t bpc, logic [3:0] off, logic [15:0] tb);
      cand_c ex[$];
      string s = "";
      int    n = 0;
      expand(wd, t, ex);
      foreach (ex[i]) begin
        hit_t h = predict(ex[i], pc_tag(bpc), off, tb);
        if (n >= 4) break;
        n++;
        if (!h.taken) s = {s, " [not taken]"};
        else if (h.cls == FAR)
          s = {s, $sformatf(" [slot %0d type %0d far ptr %0d low %07h]", h.slot, h.kind,
                            h.field[31:26], h.field[25:0])};
        else
          s = {s, $sformatf(" [slot %0d type %0d class %0d target %s]", h.slot, h.kind, h.cls,
                            pc_str(near_mid_target(pc_base(bpc), h.cls, h.field)))};
      end
      return s;
    endfunction

    // Number of distinct outcomes a block may show
    function int outcomes(world_c wd, longint t, pc_t bpc, logic [3:0] off, logic [15:0] tb,
                          logic [1:0] en, logic [1:0] top);
      cand_c ex[$];
      hit_t  seen[$];
      if (wd.lost || en != 2'b10 || top != 2'b10) return 2;
      expand(wd, t, ex);
      foreach (ex[i]) begin
        hit_t h = predict(ex[i], pc_tag(bpc), off, tb);
        bit   dup = 0;
        foreach (seen[j]) if (seen[j] == h) dup = 1;
        if (!dup) seen.push_back(h);
      end
      return seen.size();
    endfunction

    function void narrow(world_c wd, ref cand_c keep[$]);
      if (wd == empty || wd.lost) return;
      dedupe(keep);
      wd.c = keep;
      normalize(wd);
    endfunction

    // A record against every outcome the contents allow
    function bit check_record(lookup_c l, record_t r, output string why);
      pc_t    pa = l.pc;
      pc_t    pb = next_block(l.pc);
      world_c wa = peek(pc_key(pa));
      world_c wb = peek(pc_key(pb));
      cand_c  ka[$];
      cand_c  kb[$];
      bit     a_any = 0;
      bit     b_any = 0;
      bit     ok = 0;

      if (l.en_top[0] && !r.taken) begin
        ok    = 1;
        a_any = 1;
        b_any = 1;
      end
      if (l.en_top[1]) begin
        cand_c fa[$];
        cand_c fb[$];
        bit    a_ok = 0;
        bit    b_ok = 0;
        bit    fa_any = 0;
        bit    fb_any = 0;
        if (r.taken && r.block == 1'b0) begin
          if (l.en_a[1]) a_ok = filter(wa, l.t, pa, pa[3:0], l.tb[15:0], REQ_TK, r, fa);
          b_ok   = 1;
          fb_any = 1;
        end else begin
          if (l.en_a[0]) begin
            a_ok   = 1;
            fa_any = 1;
          end else if (l.en_a[1]) a_ok = filter(wa, l.t, pa, pa[3:0], l.tb[15:0], REQ_NT, r, fa);
          if (r.taken) begin
            if (l.en_b[1]) b_ok = filter(wb, l.t, pb, 4'd0, l.tb[31:16], REQ_TK, r, fb);
          end else if (l.en_b[0]) begin
            b_ok   = 1;
            fb_any = 1;
          end else if (l.en_b[1]) b_ok = filter(wb, l.t, pb, 4'd0, l.tb[31:16], REQ_NT, r, fb);
        end
        if (a_ok && b_ok) begin
          ok = 1;
          if (fa_any) a_any = 1; else foreach (fa[i]) ka.push_back(fa[i]);
          if (fb_any) b_any = 1; else foreach (fb[i]) kb.push_back(fb[i]);
        end
      end

      if (ok) begin
        if (outcomes(wa, l.t, pa, pa[3:0], l.tb[15:0], l.en_a, l.en_top) == 1 &&
            outcomes(wb, l.t, pb, 4'd0, l.tb[31:16], l.en_b, l.en_top) == 1) n_exact++;
        else n_loose++;
      end
      if (!ok) begin
        why = $sformatf("record %s, taken bits %08h; block 0 allows%s; block 1 allows%s",
                        rec_str(r), l.tb, describe(wa, l.t, pa, pa[3:0], l.tb[15:0]),
                        describe(wb, l.t, pb, 4'd0, l.tb[31:16]));
        return 0;
      end
      if (!a_any) narrow(wa, ka);
      if (!b_any) narrow(wb, kb);
      return 1;
    endfunction

    // STATUS of the banks: taken predictions, squashed lookups included
    function void count(lookup_c l);
      for (bit blk = 0; ; blk = 1) begin
        pc_t        bpc = blk ? next_block(l.pc) : l.pc;
        logic [3:0] off = blk ? 4'd0 : l.pc[3:0];
        logic [1:0] en  = blk ? l.en_b : l.en_a;
        world_c     wd  = peek(pc_key(bpc));
        int         b   = int'(pc_bank(bpc));
        cand_c      ex[$];
        int         n_tk = 0;
        expand(wd, l.t, ex);
        foreach (ex[i]) begin
          hit_t h = predict(ex[i], pc_tag(bpc), off, blk ? l.tb[31:16] : l.tb[15:0]);
          if (h.taken) n_tk++;
        end
        if (wd.lost) n_tk = 1;
        if (en == 2'b10 && !wd.lost && n_tk == ex.size() && n_tk > 0) taken_min[b]++;
        if (n_tk > 0) taken_max[b]++;
        if (blk) break;
      end
    endfunction

    function bit status_ok(int node, logic [7:0] v, bit zero_ok);
      longint lo;
      longint span;
      if (zero_ok && v == 8'h00) return 1;
      if (node == 0) return v == alloc_count[7:0] || region_unsure;
      lo   = taken_min[node - 1];
      span = taken_max[node - 1] - lo;
      if (span >= 255) return 1;
      return ((longint'(v) - lo) & 255) <= span;
    endfunction

    function string status_str(int node);
      if (node == 0) return $sformatf("%0d region allocations", alloc_count);
      return $sformatf("%0d to %0d taken predictions", taken_min[node - 1], taken_max[node - 1]);
    endfunction
  endclass

  // =========================================================================
  // Lookup stream, records, credits and port rules
  // =========================================================================
  class btb_sb;
    btb_ref      m;
    lookup_c     held[$];
    lookup_c     cur;
    lookup_c     pend[$];
    int          exp_kind;
    pc_t         exp_pc;
    longint      exp_t;
    longint      last_x;
    longint      last_f;
    pc_t         last_f_pc;
    pc_t         last_pc;
    bit          active;
    bit          first_done;
    bit          rr_seen;
    longint      rst_a;
    longint      rst_r;
    bit          rst_held;
    logic        prev_rst_n;
    int          run[8];
    int          run_max[longint];
    bit          stall_ok[longint];
    longint      recent_t[$];
    pc_t         recent_pc[$];

    // statistics
    longint      n_lookups;
    longint      n_records;
    longint      n_taken;
    longint      n_updates;
    longint      n_resets;

    function new(btb_ref model);
      m          = model;
      active     = 0;
      rst_a      = -100;
      rst_r      = -100;
      rst_held   = 0;
      prev_rst_n = 1'b1;
      last_pc    = '0;
      last_f_pc  = '0;
      exp_pc     = '0;
      exp_t      = 0;
      n_lookups  = 0;
      n_records  = 0;
      n_taken    = 0;
      n_updates  = 0;
      n_resets   = 0;
      clear();
    endfunction

    function void clear();
      held.delete();
      pend.delete();
      cur        = null;
      exp_kind   = E_IDLE;
      last_x     = -100;
      last_f     = -100;
      first_done = 0;
      rr_seen    = 0;
      foreach (run[i]) run[i] = 0;
      run_max.delete();
      stall_ok.delete();
    endfunction

    // -----------------------------------------------------------------------
    // Reset windows
    // -----------------------------------------------------------------------
    function bit in_edge(longint c);
      return c >= rst_a && c < rst_a + RST_IN;
    endfunction

    function bit in_rst(longint c);
      return c >= rst_a + RST_IN && (rst_held || c <= rst_r + RST_OUT);
    endfunction

    function void track_reset(longint c, logic rst_n, realtime now);
      if (!rst_n && prev_rst_n) begin
        rst_a    = c;
        rst_held = 1;
        n_resets++;
        m.core_assert(now);
      end
      if (rst_n && !prev_rst_n) begin
        rst_r    = c;
        rst_held = 0;
        m.core_release(now);
      end
      prev_rst_n = rst_n;
      if (c == rst_a + RST_IN) begin
        m.reset();
        clear();
        active = 1;
        recount_slack();
      end
    endfunction

    // Lookups near the reset edge may or may not reach the bank counters
    function void recount_slack();
      foreach (recent_t[i]) if (recent_t[i] >= rst_a - 3) begin
        m.taken_max[pc_bank(recent_pc[i])]++;
        m.taken_max[pc_bank(next_block(recent_pc[i]))]++;
      end
    endfunction

    // -----------------------------------------------------------------------
    // Credits and free cycles
    // -----------------------------------------------------------------------
    function bit holds_max(lookup_c l, longint u);
      if (l.x >= 0) return u <= l.x + 1;
      if (l.s >= 0) return u <= l.s + 1;
      return 1;
    endfunction

    function bit holds_min(lookup_c l, longint u);
      if (l.x >= 0) return u <= l.x + 1;
      if (l.s >= 0) return u <= l.s;
      return 0;
    endfunction

    function int credits_max(longint u);
      int n = 0;
      foreach (held[i]) if (held[i].t < u && holds_max(held[i], u)) n++;
      return n;
    endfunction

    function int credits_min(longint u);
      int n = 0;
      foreach (held[i]) if (held[i].t < u && holds_min(held[i], u)) n++;
      return n;
    endfunction

    function bit urgent_possible(longint u);
      for (longint v = u - 4; v < u; v++)
        if (run_max.exists(v) && run_max[v] >= URGENT_RUN) return 1;
      return 0;
    endfunction

    function void track_banks(longint u, bit issued, pc_t pc);
      int mx = 0;
      for (int b = 0; b < 8; b++) begin
        bit sel = issued && (b == int'(pc_bank(pc)) || b == int'(pc_bank(next_block(pc))));
        run[b] = sel ? run[b] + 1 : 0;
        if (run[b] > mx) mx = run[b];
      end
      run_max[u] = mx;
      if (run_max.exists(u - 16)) run_max.delete(u - 16);
    endfunction

    function void must_issue(longint u);
      if (in_edge(u) || in_rst(u) || u <= rst_r + RST_OUT) begin
        stall_ok[u] = 1;
        return;
      end
      if (!first_done) begin
        if (exp_kind == E_HOLD && u > rst_r + SWEEP_LATE && u > last_f)
          fail($sformatf("held redirect to %s not issued %0d cycles after reset", pc_str(exp_pc),
                         u - rst_r));
        return;
      end
      if (last_f == u - 1) begin
        fail($sformatf("no lookup in the cycle after the redirect to %s", pc_str(last_f_pc)));
        return;
      end
      if (credits_max(u) >= CREDITS || urgent_possible(u)) begin
        stall_ok[u] = 1;
        return;
      end
      fail($sformatf("no lookup issued in cycle %0d with a free credit and no update waiting", u));
    endfunction

    // -----------------------------------------------------------------------
    // Per-cycle ports
    // -----------------------------------------------------------------------
    function void check_ports(longint c, core_sample_t s);
      if (in_edge(c)) return;
      if (in_rst(c)) begin
        longint n = c - rst_a - RST_IN + 1;
        if (s.redirect_ready) fail($sformatf("redirect_ready high in cycle %0d of a core reset", n));
        if (s.resolve_ready)  fail($sformatf("resolve_ready high in cycle %0d of a core reset", n));
        if (s.pred_valid)     fail($sformatf("pred_valid high in cycle %0d of a core reset", n));
        if (s.fetch_valid && c > rst_a + RST_IN) fail("fetch_valid high during core reset");
        return;
      end

      if (rr_seen && !s.redirect_ready) fail("redirect_ready fell outside a core reset");
      if (!rr_seen && !s.redirect_ready && c > rst_r + READY_LATE)
        fail($sformatf("redirect_ready still low %0d cycles after the core reset", c - rst_r));
      if (s.redirect_ready) rr_seen = 1;
      if (s.resolve_ready && c <= rst_r + SWEEP_ROWS)
        fail($sformatf("resolve_ready high %0d cycles after the core reset, before the sweep ends",
                       c - rst_r));
      if (!s.resolve_ready && c > rst_r + SWEEP_LATE && m.updates_settled(c - 2))
        fail("resolve_ready low with every accepted update written");

      begin
        bit     ev  = 0;
        longint due = 0;
        if (cur != null) begin
          due = cur.t + 4;
          if (last_x + 1 > due) due = last_x + 1;
          ev = (c >= due);
        end
        if (s.pred_valid != ev) begin
          if (cur == null)
            fail("pred_valid high with no live record");
          else
            fail($sformatf("pred_valid %0d, expected %0d for the lookup of %s issued in cycle %0d (due %0d)",
                           s.pred_valid, ev, pc_str(cur.pc), cur.t, due));
        end
        if (cur != null) begin
          if (s.pred_valid && cur.offered < 0) cur.offered = c;
        end
      end
    endfunction

    // -----------------------------------------------------------------------
    // Lookups
    // -----------------------------------------------------------------------
    function void observe(longint c, core_sample_t s);
      longint u = c - 1;
      lookup_c l;
      if (!s.fetch_valid) begin
        track_banks(u, 0, '0);
        must_issue(u);
        return;
      end
      track_banks(u, 1, s.fetch_pc);
      if (in_rst(c)) return;

      l         = new;
      l.t       = u;
      l.pc      = s.fetch_pc;
      l.prev_pc = last_pc;
      l.tb      = s.taken_bits;
      l.redir   = (last_f == u - 1);
      l.en_top  = m.ctrl[0].query(0, s.ns);
      l.en_a    = m.ctrl[1 + int'(pc_bank(l.pc))].query(0, s.ns);
      l.en_b    = m.ctrl[1 + int'(pc_bank(next_block(l.pc)))].query(0, s.ns);
      held.push_back(l);
      last_pc = l.pc;
      n_lookups++;
      recent_t.push_back(u);
      recent_pc.push_back(l.pc);
      if (recent_t.size() > 8) begin
        void'(recent_t.pop_front());
        void'(recent_pc.pop_front());
      end
      m.count(l);

      if (l.redir && first_done && l.pc != last_f_pc)
        fail($sformatf("redirect lookup %s, expected %s", pc_str(l.pc), pc_str(last_f_pc)));
      if (l.redir) m.redirect_lookup(u, l.pc);

      if (!first_done) begin
        if (exp_kind == E_IDLE) begin
          fail($sformatf("lookup %s issued before the first redirect after reset", pc_str(l.pc)));
          l.st = ST_SQUASH;
          l.s  = u;
          return;
        end
        if (u < rst_r + SWEEP_ROWS)
          fail($sformatf("lookup issued %0d cycles after the core reset, during the sweep", u - rst_r));
        first_done = 1;
      end

      if (u <= last_f) begin
        l.st = ST_SQUASH;
        l.s  = last_f + 1;
        return;
      end
      if (cur != null) begin
        pend.push_back(l);
        return;
      end
      take_next(l);
    endfunction

    function void take_next(lookup_c l);
      case (exp_kind)
        E_HOLD: begin
          if (l.pc != exp_pc)
            fail($sformatf("first lookup after the sweep %s, expected the newest redirect %s",
                           pc_str(l.pc), pc_str(exp_pc)));
        end
        E_REDIRECT: begin
          if (l.t != exp_t + 1)
            fail($sformatf("redirect lookup in cycle %0d, expected %0d", l.t, exp_t + 1));
          if (l.pc != exp_pc)
            fail($sformatf("redirect lookup %s, expected %s", pc_str(l.pc), pc_str(exp_pc)));
        end
        E_TARGET: begin
          if (l.pc != exp_pc)
            fail($sformatf("lookup %s after a taken record, expected its target %s", pc_str(l.pc),
                           pc_str(exp_pc)));
          for (longint v = exp_t + 3; v < l.t; v++)
            if (!stall_ok.exists(v))
              fail($sformatf("loop: target of the lookup in cycle %0d issued in cycle %0d, free in %0d",
                             exp_t, l.t, v));
        end
        E_SEQ: begin
          if (l.pc != exp_pc)
            fail($sformatf("lookup %s after a not-taken record, expected %s", pc_str(l.pc),
                           pc_str(exp_pc)));
        end
        default: ;
      endcase
      l.st = ST_SURV;
      cur  = l;
    endfunction

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------
    function void record(longint c, record_t r);
      string   why;
      lookup_c sv;
      int      lim;

      if (cur == null) begin
        fail($sformatf("record %s transferred with no live lookup", rec_str(r)));
        return;
      end
      sv = cur;
      if (r.pc != sv.pc)
        fail($sformatf("record for %s, expected the lookup of %s issued in cycle %0d",
                       pc_str(r.pc), pc_str(sv.pc), sv.t));
      if (!r.taken && (r.block || r.slot != 0 || r.kind != 0 || r.cls != 0 || r.target != '0))
        fail($sformatf("not-taken record with nonzero fields: %s", rec_str(r)));
      if (r.taken && r.cls == 2'd3) fail("record class 3");

      if (!sv.redir && credits_min(sv.t) > CREDITS - 1)
        fail($sformatf("lookup in cycle %0d issued with %0d credits held", sv.t, credits_min(sv.t)));

      lim = (r.taken && r.cls == FAR) ? 6 : 5;
      if (sv.offered >= 0 && last_x < sv.t + 4 && sv.offered > sv.t + lim)
        fail($sformatf("record offered %0d cycles after its lookup with the queue empty",
                       sv.offered - sv.t));

      if (!m.check_record(sv, r, why)) fail(why);

      sv.x  = c;
      sv.st = ST_DONE;
      last_x = c;
      cur    = null;
      n_records++;
      if (r.taken) n_taken++;

      if (r.taken) begin
        exp_kind = E_TARGET;
        exp_pc   = r.target;
        exp_t    = sv.t;
        while (pend.size() > 0) begin
          lookup_c l = pend.pop_front();
          if (l.t <= sv.t + 2) begin
            l.st = ST_SQUASH;
            l.s  = sv.t + 3;
            if (!l.redir && l.pc != seq_pc(l.prev_pc))
              fail($sformatf("squashed lookup %s not sequential after %s", pc_str(l.pc),
                             pc_str(l.prev_pc)));
          end else begin
            take_next(l);
            break;
          end
        end
      end else begin
        exp_kind = E_SEQ;
        exp_pc   = seq_pc(sv.pc);
        exp_t    = sv.t;
        if (pend.size() > 0) take_next(pend.pop_front());
      end
    endfunction

    function void redirect(longint c, pc_t pc);
      if (cur != null) begin
        cur.st = ST_SQUASH;
        cur.s  = c + 1;
        cur    = null;
      end
      foreach (pend[i]) begin
        pend[i].st = ST_SQUASH;
        pend[i].s  = c + 1;
      end
      pend.delete();
      last_f    = c;
      last_f_pc = pc;
      exp_pc    = pc;
      exp_t     = c;
      exp_kind  = first_done ? E_REDIRECT : E_HOLD;
    endfunction

    // Keep every lookup whose credit a later decision may still count
    function void prune(longint c);
      longint floor = c - 1;
      if (cur != null) begin
        if (cur.t < floor) floor = cur.t;
      end
      if (pend.size() > 0) begin
        if (pend[0].t < floor) floor = pend[0].t;
      end
      while (held.size() > 0) begin
        lookup_c l = held[0];
        longint  rel = (l.x >= 0) ? l.x + 1 : (l.s >= 0) ? l.s + 1 : c + 1;
        if (rel < floor) void'(held.pop_front());
        else break;
      end
      if (stall_ok.exists(c - 4096)) stall_ok.delete(c - 4096);
    endfunction

    // -----------------------------------------------------------------------
    // One core cycle
    // -----------------------------------------------------------------------
    function void step(longint c, core_sample_t s);
      now_cycle = c;
      track_reset(c, s.rst_n, s.ns);
      if (!active) return;
      check_ports(c, s);
      observe(c, s);
      if (in_rst(c)) return;
      if (s.pred_valid && s.pred_ready) record(c, s.rec);
      if (s.redirect_valid && s.redirect_ready) redirect(c, s.redirect_pc);
      if (s.resolve_valid && s.resolve_ready) begin
        n_updates++;
        m.add_resolution(c, s.resolve_pc, s.resolve_target, s.resolve_type, s.resolve_taken, s.ns);
      end
      prune(c);
    endfunction
  endclass

  // =========================================================================
  // Control ring
  // =========================================================================
  typedef struct {
    bit         check;
    bit         status;
    bit         zero_ok;
    int         node;
    logic [7:0] data;
    logic       frame;
  } ring_exp_t;

  class ring_sb;
    btb_ref      m;
    logic [7:0]  scratch[9];
    logic [1:0]  ctrl[9];
    ring_exp_t   exp[longint];
    bit          after_hdr;
    logic [7:0]  hdr;
    bit          active;
    bit          held;
    longint      ra;
    longint      rr;
    longint      n_packets;
    longint      n_checked;
    real         clk_ns;

    function new(btb_ref model);
      m      = model;
      active = 0;
      held   = 0;
      ra        = -100;
      rr        = -100;
      hdr       = '0;
      clk_ns    = 1.111;
      n_packets = 0;
      n_checked = 0;
      clear_regs();
    endfunction

    function void clear_regs();
      foreach (scratch[i]) scratch[i] = 8'h00;
      foreach (ctrl[i]) ctrl[i] = 2'b11;
      after_hdr = 0;
    endfunction

    function logic [7:0] id_of(int node);
      return node == 0 ? 8'hC0 : 8'hA0 + 8'(node - 1);
    endfunction

    function void reset_assert(longint k, realtime now);
      ra   = k;
      held = 1;
      clear_regs();
      m.ring_assert(now);
    endfunction

    function void reset_release(longint k, realtime now);
      rr     = k;
      held   = 0;
      active = 1;
      m.ring_release(now);
    endfunction

    function bit quiet_in(longint k);
      return held || (k >= ra && k <= rr + 4);
    endfunction

    // A byte driven into ring_in in ring cycle k
    function void drive(longint k, logic [7:0] d, logic f, realtime now);
      ring_exp_t e;
      int        node;
      e.check   = active && !quiet_in(k);
      e.status  = 0;
      e.zero_ok = k <= rr + STATUS_LATE;
      e.node    = 0;
      e.data    = d;
      e.frame   = f;
      if (f) begin
        hdr       = d;
        after_hdr = 1;
        node      = int'(d[5:2]);
        if (!d[6] && node <= 8) e.data = d | 8'h40;
        n_packets++;
      end else if (after_hdr) begin
        after_hdr = 0;
        node      = int'(hdr[5:2]);
        if (!hdr[6] && node <= 8) begin
          if (hdr[7] && !e.check && active)
            note("ring write near a ring reset is not modelled");
          else if (hdr[7]) begin
            case (hdr[1:0])
              2'd1: scratch[node] = d;
              2'd2: begin
                ctrl[node] = d[1:0];
                m.ctrl_write(node, d[1:0], now, clk_ns);
              end
              default: ;
            endcase
          end else begin
            case (hdr[1:0])
              2'd0: e.data = id_of(node);
              2'd1: e.data = scratch[node];
              2'd2: e.data = {6'd0, ctrl[node]};
              default: begin
                e.status = 1;
                e.node   = node;
              end
            endcase
          end
        end
      end
      exp[k + RING_HOPS] = e;
    endfunction

    // ring_out as seen in ring cycle k
    function void sample(longint k, logic [7:0] d, logic f);
      ring_exp_t e;
      now_ring = k;
      if (held && k >= ra + 5 && f) fail("ring_out_frame high during ring reset");
      if (!held && k >= ra + 5 && k <= rr + 11 && f)
        fail("ring byte that entered during ring reset came out framed");
      if (!exp.exists(k)) return;
      e = exp[k];
      exp.delete(k);
      if (!e.check || held || (k >= ra && k <= rr + 14)) return;
      n_checked++;
      if (f !== e.frame) begin
        fail($sformatf("ring_out_frame %0d, expected %0d (data %02h)", f, e.frame, d));
        return;
      end
      if (e.status) begin
        if (!m.status_ok(e.node, d, e.zero_ok))
          fail($sformatf("STATUS of node %0d read %0d, expected %s", e.node, d, m.status_str(e.node)));
        return;
      end
      if (d !== e.data) fail($sformatf("ring_out_data %02h, expected %02h (frame %0d)", d, e.data, f));
    endfunction
  endclass

endpackage
