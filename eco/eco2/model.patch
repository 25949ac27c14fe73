--- a/model/sidx_model.sv
+++ b/model/sidx_model.sv
@@ -10,6 +10,13 @@
   localparam int CLASS_BAD_COUNT = 1;
   localparam int CLASS_LOCAL = 2;
   localparam int CLASS_GLOBAL = 3;
+  localparam int CLASS_EXPIRED = 4;
+
+  // result code of a descriptor whose TTL has run out
+  localparam logic [2:0] RESULT_EXPIRED = 3'd5;
+
+  // ID register without its lane count
+  localparam logic [31:0] ID_BASE = 32'h51D0_0300;
 
   // special-purpose labels, which select no entry
   localparam int RESERVED_LABELS = 16;
@@ -37,6 +44,10 @@
     return lse[LSE_LABEL_LSB +: LABEL_W];
   endfunction
 
+  function automatic logic [7:0] lse_ttl(input logic [31:0] lse);
+    return lse[LSE_TTL_LSB +: 8];
+  endfunction
+
   function automatic logic [19:0] seg_label(input logic [SEG_W-1:0] seg, input int i);
     return seg[SEG_LABEL0_LSB + LABEL_W * i +: LABEL_W];
   endfunction
@@ -167,6 +178,8 @@
       kind = CLASS_PASS;
     end else if (n > IN_LSES) begin
       kind = CLASS_BAD_COUNT;
+    end else if (lse_ttl(desc_lse(desc, 0)) < 2) begin
+      kind = CLASS_EXPIRED;
     end else if (label < RESERVED_LABELS) begin
       kind = CLASS_PASS;
     end else if (in_range(label, ranges_global)) begin
@@ -205,8 +218,8 @@
     return out;
   endfunction
 
-  // The descriptor leaves unchanged, as for PASS and INVALID. With a count of 5 to 7 only four input
-  // entries exist, so the slots above them stay zero while out_count and replaced keep the count.
+  // The descriptor leaves unchanged, as for PASS, INVALID and EXPIRED. With a count of 5 to 7 only four
+  // input entries exist, so the slots above them stay zero while out_count and replaced keep the count.
   function automatic logic [OUT_W-1:0] unchanged(input logic [DESC_W-1:0] desc, input logic [2:0] result);
     /*verilator no_inline_task*/
     logic [31:0] slots [OUT_LSES];
@@ -319,6 +332,7 @@
     case (kind)
       CLASS_PASS: return unchanged(desc, RESULT_PASS);
       CLASS_BAD_COUNT: return unchanged(desc, RESULT_INVALID);
+      CLASS_EXPIRED: return unchanged(desc, RESULT_EXPIRED);
       CLASS_LOCAL: return pop_adjacency(desc, adj_a);
       default: return expand_binding(desc, index, seg_a, adj_a, seg_b);
     endcase
