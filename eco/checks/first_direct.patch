--- a/rtl/btb_update_engine.sv
+++ b/rtl/btb_update_engine.sv
@@ -193,6 +193,8 @@
   logic        raise;
   logic        lower;
   logic        keep;
+  logic        first;
+  logic        replace;
   logic [1:0]  new_hyst;
   logic [30:0] new_body;
   logic [31:0] new_meta;
@@ -205,6 +207,10 @@
   assign lower    = ~req_taken & (req_type == TYPE_COND) & hit;
   assign keep     = old_hyst > 2'd1;
 
+  // First wrong target of an indirect entry
+  assign first    = rewrite & (old_type == TYPE_INDIRECT) & (req_type == TYPE_INDIRECT) & ~old_spare[0];
+  assign replace  = req_taken & ~first;
+
   assign need_write = allocate | rewrite | raise | lower;
 
   always_comb begin
@@ -220,14 +226,15 @@
     req_taken | keep,
     req_tag,
     req_slot,
-    req_taken ? req_type : old_type,
-    req_taken ? req_class : old_class,
+    replace ? req_type : old_type,
+    replace ? req_class : old_class,
     new_hyst,
-    allocate ? 4'd0 : old_spare
+    allocate ? 3'd0 : old_spare[3:1],
+    req_taken ? first : old_spare[0]
   };
 
   assign new_meta   = {new_body[30:4], ^new_body, new_body[3:0]};
-  assign new_target = req_taken ? req_field : old_target;
+  assign new_target = replace ? req_field : old_target;
 
   // -------------------------------------------------------------------------
   // Row merge
