--- a/rtl/sidx_apb.sv
+++ b/rtl/sidx_apb.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] ADDR_TREAD = 12'h070;
   localparam logic [3:0] ADDR_CREG_PAGE = 4'h1;
 
-  localparam logic [31:0] ID_VALUE = 32'h51D0_0100 + 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h51D0_0200 + 32'(LANES);
   localparam int WORDS = WORD_W / 32;
 
   typedef enum logic [1:0] {
--- a/rtl/sidx_lane_ctx.sv
+++ b/rtl/sidx_lane_ctx.sv
@@ -147,11 +147,13 @@
   assign entry_seg_bad = entry_count_bad | lret_next_self;
   assign entry_count_sum = {1'b0, entry_a_count} + {1'b0, entry_count};
 
-  // A continuing second entry must carry a binding label other than the active label, at most seven
-  // labels must have been read, and the pass count must be below its limit.
+  // A continuing second entry must carry a binding label other than the active label and outside
+  // the special-purpose labels 0 to 15, at most seven labels must have been read, and the pass count
+  // must be below its limit.
   assign entry_b_bad = entry_seg_bad
                    | (entry_next_valid & ~entry_bind_valid)
                    | (entry_next_valid & (entry_bind_label == entry_act_label))
+                   | (entry_next_valid & (entry_bind_label < LABEL_W'(16)))
                    | (entry_next_valid & (entry_count_sum == (SEG_COUNT_W + 1)'(2 * IN_LSES)))
                    | (entry_next_valid & (entry_pass == PASS_LIMIT));
 
--- a/rtl/sidx_lane_in.sv
+++ b/rtl/sidx_lane_in.sv
@@ -61,6 +61,7 @@
   logic [INDEX_W-1:0]   local_index;
   logic                 count_zero;
   logic                 count_bad;
+  logic                 reserved;
   logic [SLOT_W:0]      held;
   logic [SLOT_W:0]      held_next;
 
@@ -126,8 +127,11 @@
   assign alloc_count = in_desc[DESC_COUNT_LSB +: DESC_COUNT_W];
   assign alloc_pass = in_desc[DESC_PASS_LSB +: DESC_PASS_W];
   assign alloc_invalid = count_bad;
-  assign alloc_binding = ~count_zero & ~count_bad & global_hit;
-  assign alloc_adjacency = ~count_zero & ~count_bad & ~global_hit & local_hit;
+  // Labels 0 to 15 are special-purpose labels and select no entry, whatever the ranges hold. The
+  // term sits on the allocations and not on the range hits, so the index select is unchanged.
+  assign reserved = (label < LABEL_W'(16));
+  assign alloc_binding = ~count_zero & ~count_bad & ~reserved & global_hit;
+  assign alloc_adjacency = ~count_zero & ~count_bad & ~reserved & ~global_hit & local_hit;
 
   // table request, global range first
   assign new_valid = in_valid & (alloc_binding | alloc_adjacency);
