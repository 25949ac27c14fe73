--- a/rtl/laoag_sidx.sv
+++ b/rtl/laoag_sidx.sv
@@ -147,6 +147,7 @@
     .reset       (apb_reset),
     .port_reset  (apb_port_reset),
     .core_reset  (core_reset_apb),
+    .core_reset_early (core_reset_apb_early),
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
--- a/rtl/sidx_apb.sv
+++ b/rtl/sidx_apb.sv
@@ -12,6 +12,7 @@
   input  logic                  reset,
   input  logic                  port_reset,
   input  logic                  core_reset,
+  input  logic                  core_reset_early,
 
   input  logic                  apb_psel,
   input  logic                  apb_penable,
@@ -205,7 +206,7 @@
       read_value = ID_VALUE;
     end
     if (sel_status) begin
-      read_value = {29'd0, status_command_error, core_reset, status_core_reset};
+      read_value = {29'd0, status_command_error, core_reset, status_core_reset | core_reset};
     end
     if (sel_gbase) begin
       read_value = 32'(global_base);
@@ -400,6 +401,9 @@
   end
 
   // STATUS. An APB reset sets core_reset too, because the core may have left its own reset unseen.
+  // Bit 0 reads core_reset directly as well, since the register follows it one edge late. A write
+  // of 1 is ignored while the early reset is high, which covers the edge after core_reset falls:
+  // the access that completes there was answered while core_reset was still 1.
   always_ff @(posedge clk) begin
     if (reset) begin
       status_core_reset <= 1'b1;
@@ -407,7 +411,7 @@
     end else begin
       if (core_reset) begin
         status_core_reset <= 1'b1;
-      end else if (write_done & sel_status & apb_pwdata[0]) begin
+      end else if (write_done & sel_status & apb_pwdata[0] & ~core_reset_early) begin
         status_core_reset <= 1'b0;
       end
       if (error_flag) begin
--- a/rtl/sidx_bank.sv
+++ b/rtl/sidx_bank.sv
@@ -41,14 +41,19 @@
   logic                 address_seg;
   logic                 address_adj;
   logic                 address_write;
+  logic                 read_next;
+  logic                 address_read;
   logic                 read_seg;
   logic                 read_adj;
+  logic                 read_load;
   logic [SEG_W-1:0]     seg_data;
   logic [ADJ_W-1:0]     adj_data;
 
   // clock gate
+  // The gate stays open through BRD's load for every read, so a table read that selects neither
+  // macro still loads its zero word.
   assign gate_enable = reset | table_request | (|lane_request)
-                     | address_seg | address_adj | read_seg | read_adj;
+                     | address_seg | address_adj | address_read | read_load;
 
   sidx_clock_gate u_gate (
     .clk         (clk),
@@ -83,10 +88,12 @@
     seg_next = table_request & table_seg;
     adj_next = table_request & table_adj;
     write_next = table_request & table_write;
+    read_next = table_request & ~table_write;
     for (int lane = 0; lane < LANES; lane++) begin
       row_next = row_next | ({ROW_W{lane_grant[lane]}} & lane_row[lane]);
       seg_next = seg_next | (lane_grant[lane] & lane_seg[lane]);
       adj_next = adj_next | (lane_grant[lane] & lane_adj[lane]);
+      read_next = read_next | lane_grant[lane];
     end
   end
 
@@ -95,9 +102,11 @@
     if (reset) begin
       address_seg <= 1'b0;
       address_adj <= 1'b0;
+      address_read <= 1'b0;
     end else begin
       address_seg <= seg_next;
       address_adj <= adj_next;
+      address_read <= read_next;
     end
   end
 
@@ -130,9 +139,11 @@
     if (reset) begin
       read_seg <= 1'b0;
       read_adj <= 1'b0;
+      read_load <= 1'b0;
     end else begin
       read_seg <= address_seg & ~address_write;
       read_adj <= address_adj & ~address_write;
+      read_load <= address_read;
     end
   end
 
