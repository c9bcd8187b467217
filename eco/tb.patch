diff -ruN a/tb/btb_model.sv b/tb/btb_model.sv
--- a/tb/btb_model.sv
+++ b/tb/btb_model.sv
@@ -25,10 +25,11 @@
   localparam int URGENT_RUN  = 6;
   localparam int RING_HOPS   = 10;
 
-  localparam logic [1:0] COND = 2'd0;
-  localparam logic [1:0] NEAR = 2'd0;
-  localparam logic [1:0] MID  = 2'd1;
-  localparam logic [1:0] FAR  = 2'd2;
+  localparam logic [1:0] COND     = 2'd0;
+  localparam logic [1:0] INDIRECT = 2'd3;
+  localparam logic [1:0] NEAR     = 2'd0;
+  localparam logic [1:0] MID      = 2'd1;
+  localparam logic [1:0] FAR      = 2'd2;
 
   localparam int REQ_NT = 0;
   localparam int REQ_TK = 1;
@@ -74,6 +75,7 @@
     logic [1:0]  cls;
     logic [31:0] field;
     logic [1:0]  hyst;
+    logic        mark;
   } entry_t;
 
   typedef struct packed {
@@ -449,7 +451,8 @@
       if (u.optional) out.push_back(s);
       if (u.taken) begin
         if (i < 0) begin
-          e = '{tag: u.tag, slot: u.slot, kind: u.kind, cls: u.cls, field: u.field, hyst: 2'd1};
+          e = '{tag: u.tag, slot: u.slot, kind: u.kind, cls: u.cls, field: u.field, hyst: 2'd1,
+                mark: 1'b0};
           if (s.e.size() < WAYS) begin
             n = s.copy();
             n.put(e);
@@ -466,13 +469,23 @@
         end else begin
           n = s.copy();
           e = n.e[i];
-          if (e.kind != u.kind || e.cls != u.cls || e.field != u.field) begin
+          if (e.kind == INDIRECT && u.kind == INDIRECT && (e.cls != u.cls || e.field != u.field)) begin
+            // wrong target: the first sets the mark, the second replaces
+            if (e.mark) begin
+              e.cls   = u.cls;
+              e.field = u.field;
+            end
+            e.mark = !e.mark;
+            e.hyst = 2'd1;
+          end else if (e.kind != u.kind || e.cls != u.cls || e.field != u.field) begin
             e.kind  = u.kind;
             e.cls   = u.cls;
             e.field = u.field;
             e.hyst  = 2'd1;
-          end else if (e.hyst != 2'd3) begin
-            e.hyst = e.hyst + 2'd1;
+            e.mark  = 1'b0;
+          end else begin
+            if (e.hyst != 2'd3) e.hyst = e.hyst + 2'd1;
+            e.mark = 1'b0;
           end
           n.e[i] = e;
           out.push_back(n);
diff -ruN a/tb/btb_tb.sv b/tb/btb_tb.sv
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -57,7 +57,6 @@
   // =========================================================================
   localparam logic [1:0] JUMP     = 2'd1;
   localparam logic [1:0] CALL     = 2'd2;
-  localparam logic [1:0] INDIRECT = 2'd3;
 
   localparam int PR_ALWAYS  = 0;
   localparam int PR_NEVER   = 1;
@@ -145,6 +144,15 @@
   bit          res_from_far = 0;
   longint      n_redirects  = 0;
 
+  // records, transfer cycles and top STATUS reads seen by the late run
+  record_t     rec_log[$];
+  bit          rec_logging  = 0;
+  longint      res_sent[$];
+  longint      rd_sent[$];
+  logic [7:0]  top_status   = '0;
+  int          status_reads = 0;
+  bit          status_next  = 0;
+
   // =========================================================================
   // Port properties
   // =========================================================================
@@ -346,6 +354,9 @@
                s.resolve_ready, pc_str(s.resolve_pc), s.resolve_taken, s.resolve_type);
     sb.step(cyc, s);
     checks_on = sb.active;
+    if (rec_logging && sb.active && s.pred_valid && s.pred_ready) rec_log.push_back(s.rec);
+    if (rec_logging && resolve_valid && s.resolve_ready && !wild && res_q.size() > 0) res_sent.push_back(cyc);
+    if (rec_logging && redirect_valid && s.redirect_ready) rd_sent.push_back(cyc);
 
     // transfers of this cycle
     if (redirect_valid && s.redirect_ready) begin
@@ -429,6 +440,11 @@
     if (cyc >= trace_from && cyc <= trace_to)
       $display("ring %0d core %0d rst %0d out %02h/%0d", rcyc, cyc, ring_rst_n, smp_ring_data, smp_ring_frame);
     rsb.sample(rcyc, smp_ring_data, smp_ring_frame);
+    if (status_next) begin
+      top_status = smp_ring_data;
+      status_reads++;
+    end
+    status_next = smp_ring_frame && smp_ring_data == 8'h43;
 
     if (ring_wild) begin
       b.data  = $urandom();
@@ -2186,6 +2202,799 @@
   endtask
 
   // =========================================================================
+  // Late change: second wrong target of an indirect entry
+  // =========================================================================
+  typedef struct {
+    logic       hit;
+    logic [1:0] kind;
+    pc_t        target;
+  } shown_t;
+
+  // One branch: the resolutions of each step and what its probe must show
+  class late_seq;
+    string  id;
+    pc_t    pc;
+    res_t   res[$][$];
+    shown_t shown[$];
+  endclass
+
+  string       late_ids[$];
+  int          late_probes[string];
+  int          late_missed[string];
+  bit          late_used[int];
+
+  function automatic void late_case(string id);
+    if (late_probes.exists(id)) return;
+    late_ids.push_back(id);
+    late_probes[id] = 0;
+    late_missed[id] = 0;
+  endfunction
+
+  function automatic void late_miss(string id, string why);
+    late_missed[id]++;
+    fail($sformatf("late %s: %s", id, why));
+  endfunction
+
+  function automatic res_t taken_res(pc_t pc, pc_t target, logic [1:0] kind = INDIRECT);
+    res_t r;
+    r.pc     = pc;
+    r.target = target;
+    r.kind   = kind;
+    r.taken  = 1'b1;
+    return r;
+  endfunction
+
+  function automatic shown_t hit_of(pc_t target, logic [1:0] kind = INDIRECT);
+    shown_t v;
+    v.hit    = 1'b1;
+    v.kind   = kind;
+    v.target = target;
+    return v;
+  endfunction
+
+  function automatic shown_t no_branch();
+    shown_t v;
+    v.hit    = 1'b0;
+    v.kind   = COND;
+    v.target = '0;
+    return v;
+  endfunction
+
+  // A branch in a set that nothing else in the run uses
+  function automatic pc_t late_pc(int bank = -1, int set = -1);
+    int b = (bank < 0) ? $urandom_range(7) : bank;
+    int s = set;
+    if (s < 0) begin
+      do s = $urandom_range(255);
+      while (late_used.exists(b * 256 + s) || !fresh_set(b * 256 + s));
+      late_used[b * 256 + s] = 1;
+    end
+    return make_pc(29'($urandom()) | 29'h1000_0000, b, s, $urandom_range(1, 14));
+  endfunction
+
+  // Targets ahead of the branch, so no walk from them reaches its block
+  function automatic pc_t late_target(pc_t pc, int cls, int n);
+    case (cls)
+      0:       return block_of(pc, 20 + 12 * n) | 44'(1 + n % 14);
+      1:       return block_of(pc, (1 << 12) + 64 * n) | 44'(1 + n % 14);
+      default: return {4'b0111, 8'($urandom()), 28'($urandom()), 4'(1 + n % 14)};
+    endcase
+  endfunction
+
+  function automatic late_seq late_new(string id, pc_t pc);
+    late_seq s = new;
+    s.id = id;
+    s.pc = pc;
+    late_case(id);
+    return s;
+  endfunction
+
+  function automatic void add_step(late_seq s, res_t r[$], shown_t v);
+    s.res.push_back(r);
+    s.shown.push_back(v);
+  endfunction
+
+  function automatic void add_one(late_seq s, res_t r, shown_t v);
+    res_t q[$];
+    q.push_back(r);
+    add_step(s, q, v);
+  endfunction
+
+  // Taken indirect resolution to target, then a probe expecting shown
+  function automatic void add_indirect(late_seq s, pc_t target, pc_t shown);
+    add_one(s, taken_res(s.pc, target), hit_of(shown));
+  endfunction
+
+  // The first record of pc in the log against its expected outcome
+  function automatic void late_check(string id, pc_t pc, shown_t v);
+    record_t r;
+    bit      found = 0;
+    late_probes[id]++;
+    foreach (rec_log[i]) if (rec_log[i].pc == pc) begin
+      r     = rec_log[i];
+      found = 1;
+      break;
+    end
+    if (!found)
+      late_miss(id, $sformatf("no record for the probe of %s", pc_str(pc)));
+    else if (!v.hit) begin
+      if (r.taken && !r.block)
+        late_miss(id, $sformatf("probe %s, expected no taken branch in its block", rec_str(r)));
+    end else if (!r.taken || r.block || r.slot != pc[3:0] || r.kind != v.kind ||
+                 r.cls != class_of(pc, v.target) || r.target != v.target)
+      late_miss(id, $sformatf("probe %s, expected type %0d class %0d target %s", rec_str(r), v.kind,
+                              class_of(pc, v.target), pc_str(v.target)));
+  endfunction
+
+  task automatic late_probe(string id, pc_t pc, shown_t v);
+    late_case(id);
+    redirect_to(pc);
+    rec_log.delete();
+    cycles(8);
+    late_check(id, pc, v);
+  endtask
+
+  // Branches in lock step: every resolution of a step, settle, then one
+  // probe of each branch
+  task automatic late_run(late_seq list[$]);
+    int steps = 0;
+    foreach (list[k]) if (list[k].res.size() > steps) steps = list[k].res.size();
+    for (int i = 0; i < steps; i++) begin
+      pc_t pcs[$];
+      foreach (list[k]) begin
+        if (i >= list[k].res.size()) continue;
+        for (int j = 0; j < list[k].res[i].size(); j++) res_q.push_back(list[k].res[i][j]);
+        pcs.push_back(list[k].pc);
+      end
+      settle();
+      rec_log.delete();
+      probe_list(pcs);
+      foreach (list[k]) if (i < list[k].res.size()) late_check(list[k].id, list[k].pc, list[k].shown[i]);
+    end
+  endtask
+
+  // Every record of pc in the log shows the old target, or the new one and
+  // then never the old one again
+  function automatic void late_stream(string id, pc_t pc, pc_t old_target, pc_t new_target, int least);
+    bit    changed = 0;
+    int    n       = 0;
+    string want    = pc_str(old_target);
+    if (new_target != old_target) want = {want, " or ", pc_str(new_target)};
+    late_case(id);
+    foreach (rec_log[i]) begin
+      record_t r = rec_log[i];
+      if (r.pc != pc) continue;
+      n++;
+      late_probes[id]++;
+      if (!r.taken || r.block || r.slot != pc[3:0] || r.kind != INDIRECT ||
+          !(r.target == old_target || r.target == new_target))
+        late_miss(id, $sformatf("lookup %s, expected target %s", rec_str(r), want));
+      else if (r.target == new_target && new_target != old_target) changed = 1;
+      else if (changed)
+        late_miss(id, $sformatf("lookup %s, the old target after the new one", rec_str(r)));
+    end
+    if (n < least) late_miss(id, $sformatf("%0d records of %s, expected %0d or more", n, pc_str(pc), least));
+  endfunction
+
+  // Logged transfers against n consecutive cycles from first
+  function automatic void late_cycles(string id, string what, longint sent[$], longint first, int n);
+    late_probes[id]++;
+    if (sent.size() != n || sent[0] != first || sent[n - 1] != first + n - 1)
+      late_miss(id, $sformatf("%0d %s sent, from cycle %0d to %0d, expected %0d from cycle %0d", sent.size(),
+                              what, sent.size() > 0 ? sent[0] : -1, sent.size() > 0 ? sent[$] : -1, n, first));
+  endfunction
+
+  // Another PC with p's bank, set, slot and partial tag
+  function automatic pc_t alias_of(pc_t p);
+    pc_t a = p;
+    a[43:31] = p[43:31] ^ 13'h0A5;
+    a[30:15] = p[30:15] ^ 16'h00A5;
+    return a;
+  endfunction
+
+  function automatic pc_t far_target(logic [7:0] region);
+    return {4'b0101, region, 6'($urandom()), 26'($urandom())};
+  endfunction
+
+  task automatic read_top_status(output logic [7:0] v);
+    int reads = status_reads;
+    ring_cycles(7);
+    ring_packet(0, 3, 1'b0, 8'h00);
+    ring_drain();
+    if (status_reads == reads) fail("late: top STATUS read did not come back");
+    v = top_status;
+  endtask
+
+  // Top STATUS after a step against the allocations it should count
+  task automatic late_count(string id, ref logic [7:0] count, input int added, input string step);
+    logic [7:0] now;
+    read_top_status(now);
+    late_probes[id]++;
+    if (now - count != 8'(added))
+      late_miss(id, $sformatf("top STATUS %0d after %s, expected %0d", now, step, 8'(count + added)));
+    count = now;
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Single branches (D1 to D6, D9, D10, D12, D18) and the added sequences
+  // -------------------------------------------------------------------------
+  task automatic late_singles();
+    late_seq    list[$];
+    late_seq    s;
+    pc_t        t[5];
+    int         pairs[4][2] = '{'{0, 2}, '{0, 1}, '{1, 2}, '{2, 0}};
+    logic [1:0] kinds[3]    = '{COND, JUMP, CALL};
+    logic [1:0] unconds[3]  = '{INDIRECT, JUMP, CALL};
+    pc_t        others[6];
+    res_t       q[$];
+
+    s = late_new("D1", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_indirect(s, t[1], t[1]);
+    list.push_back(s);
+
+    s = late_new("D2", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    for (int i = 0; i < 3; i++) add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_indirect(s, t[1], t[1]);
+    list.push_back(s);
+
+    s = late_new("D3", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_indirect(s, t[2], t[2]);
+    add_indirect(s, t[3], t[2]);
+    add_indirect(s, t[3], t[3]);
+    list.push_back(s);
+
+    // near to far, near to mid, mid to far, far to near
+    foreach (pairs[k]) begin
+      s    = late_new("D4", late_pc());
+      t[0] = late_target(s.pc, pairs[k][0], 0);
+      t[1] = late_target(s.pc, pairs[k][1], 1);
+      add_indirect(s, t[0], t[0]);
+      add_indirect(s, t[1], t[0]);
+      add_indirect(s, t[1], t[1]);
+      list.push_back(s);
+    end
+
+    s = late_new("D5", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_one(s, taken_res(s.pc, t[2], JUMP), hit_of(t[2], JUMP));
+    add_indirect(s, t[3], t[3]);
+    add_indirect(s, t[4], t[3]);
+    list.push_back(s);
+
+    // six other branches of the set, each resolved again between the misses
+    s = late_new("D6", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    q.delete();
+    q.push_back(taken_res(s.pc, t[0]));
+    foreach (others[k]) begin
+      others[k] = late_pc(int'(pc_bank(s.pc)), int'(pc_set(s.pc)));
+      q.push_back(taken_res(others[k], late_target(others[k], 0, k), JUMP));
+    end
+    add_step(s, q, hit_of(t[0]));
+    add_indirect(s, t[1], t[0]);
+    q.delete();
+    foreach (others[k]) q.push_back(taken_res(others[k], late_target(others[k], 0, k), JUMP));
+    add_step(s, q, hit_of(t[0]));
+    add_indirect(s, t[1], t[1]);
+    list.push_back(s);
+
+    // both misses in one step with the other entries rewritten between them
+    s = late_new("X3", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    q.delete();
+    q.push_back(taken_res(s.pc, t[0]));
+    foreach (others[k]) begin
+      others[k] = late_pc(int'(pc_bank(s.pc)), int'(pc_set(s.pc)));
+      q.push_back(taken_res(others[k], late_target(others[k], 0, k), CALL));
+    end
+    add_step(s, q, hit_of(t[0]));
+    q.delete();
+    q.push_back(taken_res(s.pc, t[1]));
+    foreach (others[k]) q.push_back(taken_res(others[k], late_target(others[k], 0, k + 6), CALL));
+    q.push_back(taken_res(s.pc, t[1]));
+    add_step(s, q, hit_of(t[1]));
+    list.push_back(s);
+
+    s = late_new("D9", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    foreach (unconds[k]) begin
+      q.delete();
+      q.push_back(taken_res(s.pc, t[1], unconds[k]));
+      q[0].taken = 1'b0;
+      add_step(s, q, hit_of(t[0]));
+    end
+    add_indirect(s, t[1], t[1]);
+    list.push_back(s);
+
+    // far A and B, so that the alias resolves to exactly A's class and field
+    s    = late_new("D18", late_pc());
+    t[0] = far_target(8'hBB);
+    t[1] = far_target(8'hBC);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_one(s, taken_res(alias_of(s.pc), t[0]), hit_of(t[0]));
+    add_indirect(s, t[1], t[0]);
+    add_indirect(s, t[1], t[1]);
+    list.push_back(s);
+
+    s = late_new("D10", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    q.delete();
+    q.push_back(taken_res(s.pc, t[1], COND));
+    q[0].taken = 1'b0;
+    add_step(s, q, no_branch());
+    add_indirect(s, t[1], t[1]);
+    list.push_back(s);
+
+    // wrong, right, wrong keeps the target; a second wrong then replaces
+    s = late_new("X1", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_indirect(s, t[0], t[0]);
+    add_indirect(s, t[1], t[0]);
+    add_indirect(s, t[1], t[1]);
+    list.push_back(s);
+
+    // an indirect entry without a mark takes another type at once
+    s = late_new("X4", late_pc());
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    add_one(s, taken_res(s.pc, t[1], JUMP), hit_of(t[1], JUMP));
+    add_indirect(s, t[2], t[2]);
+    list.push_back(s);
+
+    // conditional, jump and call: class or field change, hysteresis 1 or 3
+    foreach (kinds[k]) for (int change = 0; change < 2; change++) for (int up = 0; up < 2; up++) begin
+      s    = late_new("D12", late_pc());
+      t[0] = late_target(s.pc, 0, 0);
+      t[1] = late_target(s.pc, change, 1);
+      for (int i = 0; i < 1 + 2 * up; i++) add_one(s, taken_res(s.pc, t[0], kinds[k]), hit_of(t[0], kinds[k]));
+      add_one(s, taken_res(s.pc, t[1], kinds[k]), hit_of(t[1], kinds[k]));
+      list.push_back(s);
+    end
+
+    list.shuffle();
+    late_run(list);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Two resolutions of one entry back to back
+  // -------------------------------------------------------------------------
+  task automatic late_pairs();
+    late_seq list[$];
+    late_seq s;
+    pc_t     t[3];
+    res_t    q[$];
+    int      banks[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
+    banks.shuffle();
+
+    // wrong then wrong: replaced
+    s = late_new("X2", late_pc(banks[0]));
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    q.delete();
+    q.push_back(taken_res(s.pc, t[1]));
+    q.push_back(taken_res(s.pc, t[1]));
+    add_step(s, q, hit_of(t[1]));
+    list.push_back(s);
+
+    // wrong then correct: kept, mark clear, so C is a first miss
+    s = late_new("X2", late_pc(banks[1]));
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    q.delete();
+    q.push_back(taken_res(s.pc, t[1]));
+    q.push_back(taken_res(s.pc, t[0]));
+    add_step(s, q, hit_of(t[0]));
+    add_indirect(s, t[2], t[0]);
+    list.push_back(s);
+
+    // correct then wrong: kept, mark set, so C replaces
+    s = late_new("X2", late_pc(banks[2]));
+    foreach (t[i]) t[i] = late_target(s.pc, 0, i);
+    add_indirect(s, t[0], t[0]);
+    q.delete();
+    q.push_back(taken_res(s.pc, t[0]));
+    q.push_back(taken_res(s.pc, t[1]));
+    add_step(s, q, hit_of(t[0]));
+    add_indirect(s, t[2], t[2]);
+    list.push_back(s);
+
+    late_run(list);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D7: the marked entry is the victim of an allocation
+  // -------------------------------------------------------------------------
+  task automatic late_victim();
+    pc_t        p = late_pc();
+    int         bank = int'(pc_bank(p));
+    int         set  = int'(pc_set(p));
+    pc_t        t[3];
+    pc_t        others[WAYS];
+    pc_t        fill;
+    int         seq[3];
+    logic [6:0] tr = '0;
+    foreach (t[i]) t[i] = late_target(p, 0, i);
+
+    // A in way 0, six jumps behind it
+    resolve(p, t[0], INDIRECT, 1'b1);
+    tr = plru_touch(tr, 0);
+    for (int k = 1; k < WAYS; k++) begin
+      others[k] = late_pc(bank, set);
+      resolve(others[k], late_target(others[k], 0, k), JUMP, 1'b1);
+      tr = plru_touch(tr, k);
+    end
+    settle();
+    late_probe("D7", p, hit_of(t[0]));
+    tr = plru_touch(tr, 0);
+
+    resolve(p, t[1], INDIRECT, 1'b1);
+    settle();
+    late_probe("D7", p, hit_of(t[0]));
+    tr = plru_touch(tr, 0);
+
+    // lookup touches that leave way 0 the victim
+    path_to(0, seq);
+    foreach (seq[k]) if (seq[k] > 0) begin
+      late_probe("D7", others[seq[k]], hit_of(late_target(others[seq[k]], 0, seq[k]), JUMP));
+      tr = plru_touch(tr, seq[k]);
+    end
+    if (plru_victim(tr) != 0) fail($sformatf("late D7: tree %07b does not name way 0", tr));
+
+    fill = late_pc(bank, set);
+    resolve(fill, late_target(fill, 0, 0), JUMP, 1'b1);
+    settle();
+    late_probe("D7", p, no_branch());
+
+    resolve(p, t[1], INDIRECT, 1'b1);
+    settle();
+    late_probe("D7", p, hit_of(t[1]));
+    resolve(p, t[2], INDIRECT, 1'b1);
+    settle();
+    late_probe("D7", p, hit_of(t[1]));
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D8: a miss held off the SRAM port by redirects to its own block
+  // -------------------------------------------------------------------------
+  task automatic late_urgent();
+    int     bank = $urandom_range(7);
+    pc_t    p    = late_pc(bank);
+    pc_t    q    = late_pc((bank + 4) % 8);
+    pc_t    tp[2];
+    pc_t    tq[2];
+    pc_t    both[$];
+    longint first;
+    foreach (tp[i]) tp[i] = late_target(p, 0, i);
+    foreach (tq[i]) tq[i] = late_target(q, 0, i);
+    late_case("D8");
+
+    resolve(p, tp[0], INDIRECT, 1'b1);
+    resolve(q, tq[0], INDIRECT, 1'b1);
+    settle();
+    rec_log.delete();
+    both.push_back(p);
+    both.push_back(q);
+    probe_list(both);
+    late_check("D8", p, hit_of(tp[0]));
+    late_check("D8", q, hit_of(tq[0]));
+
+    // B, B at p and B, A, B at q back to back, p's block redirected in
+    // every cycle for 40 cycles from the first transfer, then once every
+    // five cycles while both writes go in
+    @(stepped);
+    first = cyc + 2;
+    resolve(p, tp[1], INDIRECT, 1'b1);
+    resolve(p, tp[1], INDIRECT, 1'b1);
+    resolve(q, tq[1], INDIRECT, 1'b1);
+    resolve(q, tq[0], INDIRECT, 1'b1);
+    resolve(q, tq[1], INDIRECT, 1'b1);
+    for (int i = 0; i < 40; i++) redirect_at(first + i, p);
+    for (int i = 1; i <= 16; i++) redirect_at(first + 39 + 5 * i, p);
+    rec_log.delete();
+    res_sent.delete();
+    rd_sent.delete();
+
+    // the last record before the first spaced redirect is the 40th lookup's
+    cycles(int'(first + 44 - cyc));
+    late_stream("D8", p, tp[0], tp[0], 1);
+    rec_log.delete();
+    cycles(90);
+    late_cycles("D8", "resolutions", res_sent, first, 5);
+    late_cycles("D8", "redirects", rd_sent[0:39], first, 40);
+    late_stream("D8", p, tp[0], tp[1], 12);
+
+    settle();
+    late_probe("D8", p, hit_of(tp[1]));
+    late_probe("D8", q, hit_of(tq[0]));
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D11: D1 and D2 in every way of one set per bank each
+  // -------------------------------------------------------------------------
+  task automatic late_ways();
+    late_seq list[$];
+    int      sets[8][2];
+    foreach (sets[b, n]) begin
+      pc_t p = late_pc(b);
+      sets[b][n] = int'(pc_set(p));
+    end
+    for (int k = 0; k < WAYS; k++) foreach (sets[b, n]) begin
+      late_seq s = late_new("D11", late_pc(b, sets[b][n]));
+      pc_t     a = late_target(s.pc, k % 3, 0);
+      pc_t     c = late_target(s.pc, (k + 1) % 3, 1);
+      add_indirect(s, a, a);
+      if (n == 0) begin
+        add_indirect(s, c, a);
+        add_indirect(s, c, c);
+      end else begin
+        add_indirect(s, a, a);
+        add_indirect(s, a, a);
+        add_indirect(s, c, a);
+        add_indirect(s, a, a);
+        add_indirect(s, c, a);
+        add_indirect(s, c, c);
+      end
+      list.push_back(s);
+    end
+    late_run(list);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D13: resolutions dropped by a bank's and the top's update enable
+  // -------------------------------------------------------------------------
+  task automatic late_enables();
+    for (int pass = 0; pass < 2; pass++) begin
+      pc_t p    = late_pc();
+      int  node = pass ? 0 : 1 + int'(pc_bank(p));
+      pc_t t[2];
+      foreach (t[i]) t[i] = late_target(p, 0, i);
+      resolve(p, t[0], INDIRECT, 1'b1);
+      settle();
+      late_probe("D13", p, hit_of(t[0]));
+      resolve(p, t[1], INDIRECT, 1'b1);
+      settle();
+      late_probe("D13", p, hit_of(t[0]));
+
+      ctrl_write(node, 8'h01);
+      cycles(120);
+      resolve(p, t[1], INDIRECT, 1'b1);
+      settle();
+      late_probe("D13", p, hit_of(t[0]));
+
+      ctrl_write(node, 8'h03);
+      cycles(120);
+      resolve(p, t[1], INDIRECT, 1'b1);
+      settle();
+      late_probe("D13", p, hit_of(t[1]));
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D15: region entry of an indirect far entry replaced
+  // -------------------------------------------------------------------------
+  task automatic late_region();
+    pc_t p;
+    pc_t a = far_target(8'hFF);
+    pc_t last;
+    pc_t moved;
+
+    // A's region at index 0
+    core_reset(5);
+    cycles(300);
+    p = late_pc();
+    resolve(p, a, INDIRECT, 1'b1);
+    settle();
+    late_probe("D15", p, hit_of(a));
+
+    // 64 new regions, the last one taking index 0, so A's returns at index 1
+    for (int i = 0; i < 64; i++) begin
+      pc_t x = late_pc();
+      last = far_target(8'(i));
+      resolve(x, last, JUMP, 1'b1);
+    end
+    settle();
+    moved = {last[43:26], a[25:0]};
+    late_probe("D15", p, hit_of(moved));
+    resolve(p, a, INDIRECT, 1'b1);
+    settle();
+    late_probe("D15", p, hit_of(moved));
+    resolve(p, a, INDIRECT, 1'b1);
+    settle();
+    late_probe("D15", p, hit_of(a));
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D17: a far miss whose own allocation replaces the entry's region
+  // -------------------------------------------------------------------------
+  task automatic late_own_region();
+    for (int pass = 0; pass < 2; pass++) begin
+      pc_t    p;
+      pc_t    a = far_target(8'hEE);
+      pc_t    b;
+      pc_t    c;
+      longint first;
+
+      // A's region at index 0, then 63 more bring the pointer back to it
+      core_reset(5);
+      cycles(300);
+      p = late_pc();
+      resolve(p, a, INDIRECT, 1'b1);
+      settle();
+      late_probe("D17", p, hit_of(a));
+      for (int i = 0; i < 63; i++) begin
+        pc_t x = late_pc();
+        resolve(x, far_target(8'(i)), JUMP, 1'b1);
+      end
+      settle();
+      late_probe("D17", p, hit_of(a));
+
+      if (pass == 0) begin
+        b = {4'b0101, 8'hDD, 6'($urandom()), ~a[25:0]};
+        resolve(p, b, INDIRECT, 1'b1);
+        settle();
+        late_probe("D17", p, hit_of({b[43:26], a[25:0]}));
+        resolve(p, b, INDIRECT, 1'b1);
+        settle();
+        late_probe("D17", p, hit_of(b));
+      end else begin
+        b = late_target(p, 0, 1);
+        c = far_target(8'hCC);
+        resolve(p, b, INDIRECT, 1'b1);
+        settle();
+        late_probe("D17", p, hit_of(a));
+
+        // the lookup issues two cycles after C's transfer, ahead of the write
+        @(stepped);
+        first = cyc + 2;
+        resolve(p, c, INDIRECT, 1'b1);
+        redirect_at(first + 1, p);
+        rec_log.delete();
+        res_sent.delete();
+        rd_sent.delete();
+        cycles(12);
+        late_cycles("D17", "resolutions", res_sent, first, 1);
+        late_cycles("D17", "redirects", rd_sent, first + 1, 1);
+        late_check("D17", p, hit_of({c[43:26], a[25:0]}));
+        settle();
+        late_probe("D17", p, hit_of(c));
+      end
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D16: region allocations of far misses and of dropped resolutions
+  // -------------------------------------------------------------------------
+  task automatic late_status();
+    pc_t        p    = late_pc();
+    pc_t        q    = late_pc();
+    int         node = 1 + int'(pc_bank(q));
+    pc_t        a    = late_target(p, 0, 0);
+    pc_t        f    = {4'b0110, 2'd0, 12'($urandom()), 26'($urandom())};
+    pc_t        g    = {4'b0110, 2'd1, 12'($urandom()), 26'($urandom())};
+    pc_t        h    = {4'b0110, 2'd2, 12'($urandom()), 26'($urandom())};
+    pc_t        k    = {4'b0110, 2'd3, 12'($urandom()), 26'($urandom())};
+    logic [7:0] count;
+    longint     first;
+
+    resolve(p, a, INDIRECT, 1'b1);
+    settle();
+    late_probe("D16", p, hit_of(a));
+    read_top_status(count);
+    resolve(p, f, INDIRECT, 1'b1);
+    settle();
+    late_probe("D16", p, hit_of(a));
+    late_count("D16", count, 1, "the first F");
+    resolve(p, f, INDIRECT, 1'b1);
+    settle();
+    late_probe("D16", p, hit_of(f));
+    late_count("D16", count, 0, "the second F");
+
+    a = late_target(q, 0, 0);
+    resolve(q, a, INDIRECT, 1'b1);
+    settle();
+    late_probe("D16", q, hit_of(a));
+    late_count("D16", count, 0, "near A at q");
+
+    // G and G in consecutive cycles
+    @(stepped);
+    first = cyc + 2;
+    resolve(q, g, INDIRECT, 1'b1);
+    resolve(q, g, INDIRECT, 1'b1);
+    res_sent.delete();
+    settle();
+    late_cycles("D16", "resolutions", res_sent, first, 2);
+    late_probe("D16", q, hit_of(g));
+    late_count("D16", count, 1, "the two G");
+
+    ctrl_write(node, 8'h01);
+    cycles(120);
+    resolve(q, h, INDIRECT, 1'b1);
+    settle();
+    late_probe("D16", q, hit_of(g));
+    late_count("D16", count, 1, "H with the bank's update enable clear");
+    ctrl_write(node, 8'h03);
+    cycles(120);
+
+    ctrl_write(0, 8'h01);
+    cycles(120);
+    resolve(q, k, INDIRECT, 1'b1);
+    settle();
+    late_probe("D16", q, hit_of(g));
+    late_count("D16", count, 0, "K with the top's update enable clear");
+    ctrl_write(0, 8'h03);
+    cycles(120);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // D14: the sweep clears the mark
+  // -------------------------------------------------------------------------
+  task automatic late_reset();
+    pc_t p = late_pc();
+    pc_t t[3];
+    foreach (t[i]) t[i] = late_target(p, 0, i);
+    resolve(p, t[0], INDIRECT, 1'b1);
+    settle();
+    late_probe("D14", p, hit_of(t[0]));
+    resolve(p, t[1], INDIRECT, 1'b1);
+    settle();
+    late_probe("D14", p, hit_of(t[0]));
+
+    core_reset(5);
+    cycles(300);
+    late_probe("D14", p, no_branch());
+    resolve(p, t[0], INDIRECT, 1'b1);
+    settle();
+    late_probe("D14", p, hit_of(t[0]));
+    resolve(p, t[2], INDIRECT, 1'b1);
+    settle();
+    late_probe("D14", p, hit_of(t[0]));
+  endtask
+
+  // Directed tests of the late change, each probe checked on its own
+  task automatic run_late();
+    pc_t base = rand_pc() & ~44'hFFFF;
+    dir_mode    = DIR_ONE;
+    cycle_limit = 40000;
+    build_program(base, 16, 8);
+    start(base);
+    rec_logging = 1;
+
+    late_singles();
+    late_pairs();
+    late_victim();
+    late_urgent();
+    late_ways();
+    late_enables();
+    late_region();
+    late_own_region();
+    late_status();
+    late_reset();
+
+    foreach (late_ids[i])
+      $display("late %s: %0d checks, %0d missed", late_ids[i], late_probes[late_ids[i]],
+               late_missed[late_ids[i]]);
+  endtask
+
+  // =========================================================================
   // Main
   // =========================================================================
   initial begin
@@ -2194,6 +3003,7 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
+    void'($value$plusargs("fail_limit=%d", fail_limit));
     void'($urandom(seed));
     half_ns     = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
     cycle_limit = 50000;
@@ -2278,6 +3088,7 @@
       "ring":         run_ring();
       "random":       run_random();
       "victims":      run_victims();
+      "late":         run_late();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
