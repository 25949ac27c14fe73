--- a/rtl/sidx_apb.sv
+++ b/rtl/sidx_apb.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] ADDR_TREAD = 12'h070;
   localparam logic [3:0] ADDR_CREG_PAGE = 4'h1;
 
-  localparam logic [31:0] ID_VALUE = 32'h51D0_0200 + 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h51D0_0300 + 32'(LANES);
   localparam int WORDS = WORD_W / 32;
 
   typedef enum logic [1:0] {
--- a/rtl/sidx_lane_in.sv
+++ b/rtl/sidx_lane_in.sv
@@ -62,6 +62,7 @@
   logic                 count_zero;
   logic                 count_bad;
   logic                 reserved;
+  logic                 expired;
   logic [SLOT_W:0]      held;
   logic [SLOT_W:0]      held_next;
 
@@ -130,8 +131,12 @@
   // Labels 0 to 15 are special-purpose labels and select no entry, whatever the ranges hold. The
   // term sits on the allocations and not on the range hits, so the index select is unchanged.
   assign reserved = (label < LABEL_W'(16));
-  assign alloc_binding = ~count_zero & ~count_bad & ~reserved & global_hit;
-  assign alloc_adjacency = ~count_zero & ~count_bad & ~reserved & ~global_hit & local_hit;
+  // A descriptor whose active LSE has TTL 0 or 1 has expired: it selects no entry and reads no
+  // table, and leaves with its input LSEs as PASS does; the output buffer's data input recodes
+  // its result to EXPIRED. An invalid count still takes precedence, as count_bad is its own term.
+  assign expired = (in_desc[LSE_TTL_LSB + 1 +: 7] == 7'd0);
+  assign alloc_binding = ~count_zero & ~count_bad & ~reserved & ~expired & global_hit;
+  assign alloc_adjacency = ~count_zero & ~count_bad & ~reserved & ~expired & ~global_hit & local_hit;
 
   // table request, global range first
   assign new_valid = in_valid & (alloc_binding | alloc_adjacency);
--- a/rtl/sidx_lane_push.sv
+++ b/rtl/sidx_lane_push.sv
@@ -289,7 +289,11 @@
     out_word[OUT_REPLACED_LSB +: OUT_REPLACED_W] = replaced;
     out_word[OUT_PASS_LSB +: DESC_PASS_W] = merge_pass + DESC_PASS_W'(merge_recirculate);
     out_word[OUT_RECIRC_BIT] = merge_recirculate;
-    out_word[OUT_RESULT_LSB +: OUT_RESULT_W] = merge_result;
+    // A descriptor with LSEs whose active TTL is 0 or 1 reached MERGE1 as PASS, since the
+    // classifier kept it from the table; its result is recoded here, from MERGE1's own registers,
+    // on the output buffer's data input and off the hdr_ready select.
+    out_word[OUT_RESULT_LSB +: OUT_RESULT_W] =
+      ((merge_result == RESULT_PASS) && (merge_count != '0) && (act_ttl[7:1] == 7'd0)) ? RESULT_EXPIRED : merge_result;
     out_word[OUT_EGRESS_LSB +: OUT_EGRESS_W] = merge_keep ? '0 : merge_egress;
     out_word[OUT_NEXT_HOP_LSB +: OUT_NEXT_HOP_W] = merge_keep ? '0 : merge_next_hop;
   end
--- a/rtl/sidx_pkg.sv
+++ b/rtl/sidx_pkg.sv
@@ -51,6 +51,7 @@
   localparam logic [2:0] RESULT_CONTINUE = 3'd2;
   localparam logic [2:0] RESULT_ADJACENCY = 3'd3;
   localparam logic [2:0] RESULT_INVALID = 3'd4;
+  localparam logic [2:0] RESULT_EXPIRED = 3'd5;
 
   // a recirculation from this pass count is refused
   localparam logic [2:0] PASS_LIMIT = 3'd7;
