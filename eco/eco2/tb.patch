--- a/tb/sidx_tb_check.svh
+++ b/tb/sidx_tb_check.svh
@@ -156,7 +156,7 @@
     for (int r = range_floor[lane]; r < range_history.size(); r++) begin
       if (!range_visible(r, item.accepted_at, now)) continue;
       classify(item.desc, range_history[r].global_word, range_history[r].local_word, kind, index);
-      if (kind == CLASS_PASS || kind == CLASS_BAD_COUNT) begin
+      if (kind == CLASS_PASS || kind == CLASS_BAD_COUNT || kind == CLASS_EXPIRED) begin
         expected = expand(item.desc, kind, index, '0, '0, '0);
         if (!have_closest) begin
           closest = expected;
--- a/tb/sidx_tb_runs.svh
+++ b/tb/sidx_tb_runs.svh
@@ -161,6 +161,51 @@
   endtask
 
   // ======================================================================
+  // TTL run out
+  // The probes whose latency is judged, and which give the latency and bank access figures, keep TTL
+  // 2 and up, because an expired probe reads no table and leaves after 3 cycles. TTL 0 and 1 are
+  // raised by 2, so the random stream stays as it was.
+  function automatic logic [DESC_W-1:0] live_ttl(input logic [DESC_W-1:0] desc);
+    if (desc[LSE_TTL_LSB +: 8] < 8'd2) desc[LSE_TTL_LSB +: 8] += 8'd2;
+    return desc;
+  endfunction
+
+  function automatic logic [DESC_W-1:0] with_ttl(input logic [DESC_W-1:0] desc, input int ttl);
+    desc[LSE_TTL_LSB +: 8] = 8'(ttl);
+    return desc;
+  endfunction
+
+  localparam logic [2:0] EXPIRED = sidx_model::RESULT_EXPIRED;
+
+  // whether a descriptor leaves as EXPIRED, which no range changes
+  function automatic bit expires(input logic [DESC_W-1:0] desc);
+    /*verilator no_inline_task*/
+    int kind;
+    logic [11:0] index;
+    classify(desc, '0, '0, kind, index);
+    return kind == CLASS_EXPIRED;
+  endfunction
+
+  // results of the transfers while logged, and the expired transfers of each lane
+  bit expired_log_on;
+  logic [2:0] expired_results [LANES][$];
+  int expired_seen [LANES];
+
+  initial begin
+    expired_log_on = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) expired_seen[lane] = 0;
+  end
+
+  always @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (hdr_valid[lane] && hdr_ready[lane]) begin
+        if (hdr_desc[OUT_W*lane + OUT_RESULT_LSB +: 3] == EXPIRED) expired_seen[lane]++;
+        if (expired_log_on) expired_results[lane].push_back(hdr_desc[OUT_W*lane + OUT_RESULT_LSB +: 3]);
+      end
+    end
+  end
+
+  // ======================================================================
   // timed cases: descriptors of one lane accepted at planned edges, numbered from the case's edge 0
   localparam int TIMED_ONE = 0;
   localparam int TIMED_TWO = 1;
@@ -168,6 +213,12 @@
   localparam int TIMED_COUNT_HIGH = 3;
   localparam int TIMED_OUTSIDE = 4;
   localparam int TIMED_LOW = 5;
+  localparam int TIMED_EXPIRED_ONE = 6;
+  localparam int TIMED_EXPIRED_TWO = 7;
+  localparam int TIMED_EXPIRED_ADJACENCY = 8;
+  localparam int TIMED_EXPIRED_OUTSIDE = 9;
+  localparam int TIMED_EXPIRED_LOW = 10;
+  localparam int TIMED_LIVE_OUTSIDE = 11;
   localparam int NOT_JUDGED = -1;
 
   int timed_kind [$];
@@ -195,6 +246,12 @@
       TIMED_COUNT_ZERO: return "PASS by lse_count 0";
       TIMED_COUNT_HIGH: return "INVALID by lse_count 5 to 7";
       TIMED_LOW: return "PASS by an active label below 16";
+      TIMED_EXPIRED_ONE: return "EXPIRED on a one-entry label";
+      TIMED_EXPIRED_TWO: return "EXPIRED on a two-entry label";
+      TIMED_EXPIRED_ADJACENCY: return "EXPIRED on an adjacency label";
+      TIMED_EXPIRED_OUTSIDE: return "EXPIRED on a label in neither range";
+      TIMED_EXPIRED_LOW: return "EXPIRED on an active label below 16";
+      TIMED_LIVE_OUTSIDE: return "PASS with TTL 64 in neither range";
       default: return "PASS by a label in neither range";
     endcase
   endfunction
@@ -203,16 +260,44 @@
   // away from the table.
   function automatic logic [DESC_W-1:0] timed_desc(input int lane, input int kind);
     int pick;
+    int label;
+    int count;
+    logic [2:0] pass;
     timed_serial++;
     pick = 5 * lane + 3 * timed_serial;
+    count = 1 + pick % 4;
+    pass = 3'd0;
     case (kind)
-      TIMED_ONE: return make_desc(lane, timed_one_labels[pick % timed_one_labels.size()], 1 + pick % 4, 3'd0);
-      TIMED_TWO: return make_desc(lane, timed_two_labels[pick % timed_two_labels.size()], 1 + pick % 4, 3'd0);
-      TIMED_COUNT_ZERO: return make_desc(lane, timed_one_labels[pick % timed_one_labels.size()], 0, 3'(pick % 8));
-      TIMED_COUNT_HIGH: return make_desc(lane, timed_one_labels[pick % timed_one_labels.size()], 5 + timed_serial % 3,
-                                         3'd0);
-      TIMED_LOW: return make_desc(lane, timed_serial % 16, 1 + pick % 4, 3'd0);
-      default: return make_desc(lane, OUTSIDE_BASE + 16 * lane + timed_serial % 16, 1 + pick % 4, 3'd0);
+      TIMED_ONE, TIMED_EXPIRED_ONE: label = timed_one_labels[pick % timed_one_labels.size()];
+      TIMED_TWO, TIMED_EXPIRED_TWO: label = timed_two_labels[pick % timed_two_labels.size()];
+      TIMED_COUNT_ZERO: begin
+        label = timed_one_labels[pick % timed_one_labels.size()];
+        count = 0;
+        pass = 3'(pick % 8);
+      end
+      TIMED_COUNT_HIGH: begin
+        label = timed_one_labels[pick % timed_one_labels.size()];
+        count = 5 + timed_serial % 3;
+      end
+      TIMED_LOW, TIMED_EXPIRED_LOW: label = timed_serial % 16;
+      TIMED_EXPIRED_ADJACENCY: label = LOCAL_BASE + pick % 16;
+      TIMED_EXPIRED_OUTSIDE, TIMED_LIVE_OUTSIDE: begin
+        label = OUTSIDE_BASE + 16 * lane + timed_serial % 16;
+        count = 2;
+      end
+      default: label = OUTSIDE_BASE + 16 * lane + timed_serial % 16;
+    endcase
+    return timed_ttl(make_desc(lane, label, count, pass), kind, timed_serial % 2);
+  endfunction
+
+  // Expired kinds take TTL 0 or 1, the live one in neither range 64, and every other probe 2 and up.
+  function automatic logic [DESC_W-1:0] timed_ttl(input logic [DESC_W-1:0] desc, input int kind, input int ttl);
+    /*verilator no_inline_task*/
+    case (kind)
+      TIMED_EXPIRED_ONE, TIMED_EXPIRED_TWO, TIMED_EXPIRED_ADJACENCY, TIMED_EXPIRED_OUTSIDE,
+      TIMED_EXPIRED_LOW: return with_ttl(desc, ttl);
+      TIMED_LIVE_OUTSIDE: return with_ttl(desc, 64);
+      default: return live_ttl(desc);
     endcase
   endfunction
 
@@ -356,7 +441,7 @@
     program_ranges(standard_global(), standard_local());
     setup_singles(2);
     read_reg(REG_ID, id_word);
-    if (id_word !== 32'h51D0_0200 + LANES) fail($sformatf("ID reads %08h", id_word));
+    if (id_word !== sidx_model::ID_BASE + LANES) fail($sformatf("ID reads %08h", id_word));
     $display("FIGURE lanes %0d", id_word[7:0]);
     read_conflicts(conflicts_before);
     set_counts(1, 4, 0);
@@ -385,6 +470,7 @@
     int worst_single;
     int worst_extra;
     int worst_pass;
+    logic [DESC_W-1:0] desc;
     logic [31:0] conflicts_before;
     logic [31:0] conflicts_after;
     program_ranges(standard_global(), standard_local());
@@ -399,26 +485,28 @@
     worst_single = 0;
     worst_extra = 0;
     worst_pass = 0;
+    // every probe here keeps TTL 2 and up
     for (int lane = 0; lane < LANES; lane++) begin
       for (int bank = 0; bank < 16; bank++) begin
-        send_alone(lane, make_desc(lane, GLOBAL_BASE + bank, 1 + random_below(4), 3'd0), single);
+        send_alone(lane, live_ttl(make_desc(lane, GLOBAL_BASE + bank, 1 + random_below(4), 3'd0)), single);
         if (single != 7) fail($sformatf("lane %0d bank %0d: single-entry latency %0d, expected 7", lane, bank, single));
         if (single > worst_single) worst_single = single;
-        send_alone(lane, make_desc(lane, GLOBAL_BASE + 16 + bank, 1 + random_below(4), 3'd0), latency);
+        send_alone(lane, live_ttl(make_desc(lane, GLOBAL_BASE + 16 + bank, 1 + random_below(4), 3'd0)), latency);
         if (latency - single != 4) begin
           fail($sformatf("lane %0d: second entry in bank %0d adds %0d cycles, expected 4", lane, (bank + 7) % 16,
                          latency - single));
         end
         if (latency - single > worst_extra) worst_extra = latency - single;
-        send_alone(lane, make_desc(lane, GLOBAL_BASE + 48 + bank, 1 + random_below(4), 3'(random_below(7))), latency);
+        desc = make_desc(lane, GLOBAL_BASE + 48 + bank, 1 + random_below(4), 3'(random_below(7)));
+        send_alone(lane, live_ttl(desc), latency);
         if (latency - single != 4) begin
           fail($sformatf("lane %0d: continuing second entry in bank %0d adds %0d cycles", lane, (bank + 3) % 16,
                          latency - single));
         end
-        send_alone(lane, make_desc(lane, LOCAL_BASE + bank, 1 + random_below(4), 3'd0), latency);
+        send_alone(lane, live_ttl(make_desc(lane, LOCAL_BASE + bank, 1 + random_below(4), 3'd0)), latency);
         if (latency > 10) fail($sformatf("lane %0d bank %0d: adjacency latency %0d", lane, bank, latency));
         if (latency > worst_single) worst_single = latency;
-        send_alone(lane, make_desc(lane, OUTSIDE_BASE + bank, random_below(5), 3'd0), latency);
+        send_alone(lane, live_ttl(make_desc(lane, OUTSIDE_BASE + bank, random_below(5), 3'd0)), latency);
         if (latency > worst_pass) worst_pass = latency;
       end
     end
@@ -450,6 +538,35 @@
       timed_two_labels.push_back(16 + bank);
     end
     for (int lane = 0; lane < LANES; lane++) no_table_cases(lane, ", global range from label 0");
+
+    // TTL 0 and 1 in each range, alone and behind older descriptors, then below 16 in the global
+    // range from label 0
+    for (int step = 0; step < 2; step++) begin
+      timed_one_labels.delete();
+      timed_two_labels.delete();
+      for (int bank = 0; bank < 16; bank++) begin
+        timed_one_labels.push_back(step == 0 ? GLOBAL_BASE + bank : LOCAL_BASE + bank);
+        timed_two_labels.push_back(step == 0 ? GLOBAL_BASE + 16 + bank : 16 + bank);
+      end
+      if (step == 0) begin
+        program_ranges(standard_global(), standard_local());
+        timed_no_table = '{TIMED_EXPIRED_ONE, TIMED_EXPIRED_TWO, TIMED_EXPIRED_ADJACENCY, TIMED_EXPIRED_OUTSIDE};
+      end else begin
+        program_ranges(make_range(0, 32, 0), standard_local());
+        timed_no_table = '{TIMED_EXPIRED_LOW};
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        no_table_cases(lane, step == 0 ? ", TTL run out" : ", TTL run out, global range from label 0");
+      end
+    end
+    program_ranges(standard_global(), standard_local());
+    timed_one_labels.delete();
+    timed_two_labels.delete();
+    for (int bank = 0; bank < 16; bank++) begin
+      timed_one_labels.push_back(GLOBAL_BASE + bank);
+      timed_two_labels.push_back(GLOBAL_BASE + 16 + bank);
+    end
+    for (int lane = 0; lane < LANES; lane++) alternating_cases(lane);
     check_counters("latency");
   endtask
 
@@ -489,6 +606,7 @@
     int first;
     int id;
     logic [31:0] list_labels [$];
+    bit head_expired [int];
     logic [RANGE_W-1:0] old_global;
     logic [RANGE_W-1:0] new_global;
     bit slverr;
@@ -571,12 +689,18 @@
       int heads [4];
       heads = '{GLOBAL_BASE + 200, GLOBAL_BASE + 210, GLOBAL_BASE + 215, GLOBAL_BASE + 220};
       id = new_packet(-1, heads[n % 4], random_below(4), standard_global(), standard_local(), 1'b0, '0, '0);
+      if (lse_ttl(packet_stack[id][0]) < 2) head_expired[id] = 1'b1;
       send_packet(random_below(LANES), id);
     end
     set_traffic(GEN_LIST, 30, READY_RANDOM, 80);
     wait_packets(first, packet_count, "recirculation");
     drain("recirculation");
     for (int n = first; n < packet_count; n++) begin
+      // a head label with TTL 1 leaves on its first pass
+      if (head_expired.exists(n)) begin
+        if (packet_passes[n] != 1) fail($sformatf("packet %0d with TTL 1 took %0d passes", n, packet_passes[n]));
+        continue;
+      end
       if ((n - first) % 4 == 0) begin
         for (int i = 0; i < list_labels.size(); i++) begin
           if (packet_stack[n][i][31:12] !== list_labels[i][19:0]) begin
@@ -748,10 +872,15 @@
   task automatic check_alone(input int label, input int count, input logic [2:0] pass, input int expect_result,
                              input string what);
     int latency;
+    int expected;
+    logic [DESC_W-1:0] desc;
     for (int lane = 0; lane < LANES; lane++) begin
-      send_alone(lane, make_desc(lane, label, count, pass), latency);
-      if (expect_result >= 0 && last_result[lane] != expect_result) begin
-        fail($sformatf("%s on lane %0d: result %0d, expected %0d", what, lane, last_result[lane], expect_result));
+      desc = make_desc(lane, label, count, pass);
+      send_alone(lane, desc, latency);
+      // a TTL of 0 or 1 drawn here makes the case expire
+      expected = expires(desc) ? int'(EXPIRED) : expect_result;
+      if (expected >= 0 && last_result[lane] != expected) begin
+        fail($sformatf("%s on lane %0d: result %0d, expected %0d", what, lane, last_result[lane], expected));
       end
     end
   endtask
@@ -900,6 +1029,9 @@
     timed_no_table = '{TIMED_LOW};
     program_ranges(standard_global(), make_range(0, 16, LOCAL_INDEX));
     for (int lane = 0; lane < LANES; lane++) no_table_stall_cases(lane, ", local range from label 0");
+    timed_no_table = '{TIMED_EXPIRED_ONE, TIMED_EXPIRED_ADJACENCY, TIMED_EXPIRED_OUTSIDE};
+    program_ranges(standard_global(), standard_local());
+    for (int lane = 0; lane < LANES; lane++) no_table_stall_cases(lane, ", TTL run out");
     check_counters("stalls");
   endtask
 
@@ -910,6 +1042,8 @@
     logic [31:0] conflicts_after;
     bit settled;
     real rate;
+    int expired_before;
+    int missed;
     program_ranges(standard_global(), standard_local());
     setup_singles(2);
 
@@ -946,13 +1080,16 @@
       generator[lane] = GEN_LIST;
       traffic_on = 1'b1;
       wait_cycles(20);
+      expired_before = expired_seen[lane];
       read_conflicts(conflicts_before);
       for (int step = 0; step < 3; step++) begin
         table_write(index, step != 2, step != 1, seg_entry(1 + random_below(4), 1'b0, 0, 1'b0, 0), adj_entry(1'b1), settled);
         wait_cycles(30);
       end
       read_conflicts(conflicts_after);
-      if (conflicts_after - conflicts_before != 3) begin
+      // A write that meets an expired descriptor meets no read, so it may count no conflict.
+      missed = 3 - int'(conflicts_after - conflicts_before);
+      if (missed < 0 || missed > expired_seen[lane] - expired_before) begin
         fail($sformatf("lane %0d: three table writes against a read stream counted %0d conflicts", lane,
                        conflicts_after - conflicts_before));
       end
@@ -1064,6 +1201,11 @@
       end
       drain("chains of every lane in one bank");
     end
+
+    // TTL 0 and 1 on one bank from every lane
+    set_traffic(GEN_OFF, 100, READY_ON, 100);
+    for (int live = 0; live < 2; live++) one_bank_burst(live == 1);
+    drain("one bank, TTL run out");
     check_counters("contention");
   endtask
 
@@ -1125,7 +1267,7 @@
 
     // registers that never wait
     free = '{REG_ID, REG_STATUS, REG_TREAD0, 12'h074, 12'h078, 12'h07C, REG_TREAD4};
-    expected = '{32'h51D0_0200 + LANES, 32'h0, sidx_model::seg_table[77][31:0], sidx_model::seg_table[77][63:32],
+    expected = '{sidx_model::ID_BASE + LANES, 32'h0, sidx_model::seg_table[77][31:0], sidx_model::seg_table[77][63:32],
                  sidx_model::seg_table[77][95:64], sidx_model::seg_table[77][127:96], sidx_model::adj_table[77]};
     foreach (free[i]) begin
       behind_handshake(i, 1'b0, free[i], 32'h0, data, waits);
@@ -1159,7 +1301,7 @@
     logic [11:0] unmapped [$];
     logic [11:0] read_only [$];
 
-    expect_reg(REG_ID, 32'h51D0_0200 + LANES, "ID");
+    expect_reg(REG_ID, sidx_model::ID_BASE + LANES, "ID");
     expect_reg(REG_STATUS, 32'h1, "STATUS after both resets");
     write_reg(REG_STATUS, 32'h2);
     expect_reg(REG_STATUS, 32'h1, "STATUS after writing the live bit");
@@ -1206,7 +1348,7 @@
     read_only = '{REG_ID, REG_TREAD0, 12'h074, 12'h078, 12'h07C, REG_TREAD4, 12'h100, 12'h104, 12'h108, 12'h110,
                   12'h114, 12'h118, 12'h140, 12'h144, 12'h148, 12'h14C, 12'h150};
     foreach (read_only[i]) expect_refused(1'b1, read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
-    expect_reg(REG_ID, 32'h51D0_0200 + LANES, "ID after a refused write");
+    expect_reg(REG_ID, sidx_model::ID_BASE + LANES, "ID after a refused write");
     for (int i = 0; i < 4; i++) begin
       expect_reg(REG_TREAD0 + 12'(4 * i), sidx_model::seg_table[77][32*i +: 32], "TREAD after refused writes");
     end
@@ -1332,7 +1474,7 @@
     join
     expect_reg(REG_GBASE, 32'h0, "GBASE after an APB reset");
     expect_reg(REG_STATUS, 32'h1, "STATUS after an APB reset");
-    expect_reg(REG_ID, 32'h51D0_0200 + LANES, "ID after an APB reset");
+    expect_reg(REG_ID, sidx_model::ID_BASE + LANES, "ID after an APB reset");
     // an access held from inside the APB reset waits for the port reset to end
     apb_hold_in_reset = 1'b1;
     fork
@@ -1341,7 +1483,7 @@
         @(negedge presetn);
         #(40.0);
         apb_access(1'b0, REG_ID, 32'h0, data, slverr);
-        if (slverr || data !== 32'h51D0_0200 + LANES) fail("ID access held across an APB reset");
+        if (slverr || data !== sidx_model::ID_BASE + LANES) fail("ID access held across an APB reset");
         if (presetn !== 1'b1) fail("an access completed during the APB reset");
       end
     join
@@ -1654,23 +1796,30 @@
     int taken_before;
     int waited;
     int expected_latency;
+    logic [2:0] expected_result;
     logic [2:0] got;
+    logic [DESC_W-1:0] desc;
     for (int lane = 0; lane < LANES; lane++) begin
-      expected_latency = latency == NO_READ ? reserved_no_read[lane] : latency;
+      desc = make_desc(lane, label, count, pass);
+      // a TTL of 0 or 1 drawn here makes the case expire, and it reads no table
+      expected_result = expires(desc) ? EXPIRED : result;
+      expected_latency = (latency == NO_READ || expires(desc)) ? reserved_no_read[lane] : latency;
       taken_before = reserved_taken[lane];
-      send(lane, make_desc(lane, label, count, pass), -1);
+      send(lane, desc, -1);
       waited = 0;
       while (reserved_taken[lane] == taken_before && waited < 100) begin
         @(posedge clk);
         waited++;
       end
-      if (result == RESULT_INVALID) reserved_invalid++;
+      if (expected_result == RESULT_INVALID) reserved_invalid++;
       if (reserved_taken[lane] == taken_before) begin
         fail($sformatf("reserved case %s: no output on lane %0d after %0d cycles", what, lane, waited));
         continue;
       end
       got = reserved_out[lane][OUT_RESULT_LSB +: 3];
-      if (got != result) fail($sformatf("reserved case %s: result %0d on lane %0d, expected %0d", what, got, lane, result));
+      if (got != expected_result) begin
+        fail($sformatf("reserved case %s: result %0d on lane %0d, expected %0d", what, got, lane, expected_result));
+      end
       if (reserved_latency[lane] != expected_latency) begin
         fail($sformatf("reserved case %s: latency %0d on lane %0d, expected %0d", what, reserved_latency[lane], lane,
                        expected_latency));
@@ -1685,8 +1834,13 @@
                                  input string what);
     int id;
     int waited;
+    int expected_passes;
+    logic [2:0] expected_result;
     logic [2:0] got;
     id = new_packet(lane, head_label, 1, global_word, local_word, 1'b0, '0, '0);
+    // a head label with TTL 1 leaves on its first pass
+    expected_passes = lse_ttl(packet_stack[id][0]) < 2 ? 1 : passes;
+    expected_result = lse_ttl(packet_stack[id][0]) < 2 ? EXPIRED : result;
     send_packet(lane, id);
     waited = 0;
     while (!packet_done[id] && waited < 400) begin
@@ -1695,16 +1849,16 @@
     end
     // the transfer that completed the packet may be kept only at this edge
     wait_cycles(1);
-    if (result == RESULT_INVALID) reserved_invalid++;
+    if (expected_result == RESULT_INVALID) reserved_invalid++;
     if (!packet_done[id]) begin
       fail($sformatf("reserved case %s: packet not completed after %0d cycles and %0d passes", what, waited,
                      packet_passes[id]));
       return;
     end
     got = reserved_out[lane][OUT_RESULT_LSB +: 3];
-    if (packet_passes[id] != passes || got != result) begin
+    if (packet_passes[id] != expected_passes || got != expected_result) begin
       fail($sformatf("reserved case %s: %0d passes ending in result %0d, expected %0d ending in %0d", what,
-                     packet_passes[id], got, passes, result));
+                     packet_passes[id], got, expected_passes, expected_result));
     end
     wait_cycles(3);
   endtask
@@ -1808,7 +1962,7 @@
     reserved_case(16, 2, 3'd0, RESULT_PASS, NO_READ, "reserved only 16");
 
     // registers
-    expect_reg(REG_ID, 32'h51D0_0200 + LANES, "reserved case ID");
+    expect_reg(REG_ID, sidx_model::ID_BASE + LANES, "reserved case ID");
     drain("reserved");
     core_read(CREG_INVALID, invalid_count, slverr);
     if (slverr || invalid_count - invalid_before != reserved_invalid) begin
@@ -1819,6 +1973,306 @@
   endtask
 
   // ======================================================================
+  // descriptors whose TTL has run out: no table read, the output of PASS and result EXPIRED
+  int expired_sent;
+  int expired_invalid;
+
+  // An expired descriptor leaves as PASS would, with only the result code changed.
+  function automatic void check_unchanged(input int lane, input logic [DESC_W-1:0] desc, input logic [OUT_W-1:0] out,
+                                          input string what);
+    int count;
+    bit same;
+    count = desc_count(desc);
+    same = out[OUT_COUNT_LSB +: 4] == count && out[OUT_REPLACED_LSB +: 3] == count &&
+           out[OUT_PASS_LSB +: 3] == desc_pass(desc) && !out[OUT_RECIRC_BIT] &&
+           out[OUT_EGRESS_LSB +: OUT_EGRESS_W] == '0 && out[OUT_NEXT_HOP_LSB +: OUT_NEXT_HOP_W] == '0 &&
+           out[OUT_HANDLE_LSB +: 24] == desc[DESC_HANDLE_LSB +: 24];
+    for (int i = 0; i < count; i++) begin
+      if (out[32*i +: 32] != desc_lse(desc, i)) same = 1'b0;
+    end
+    if (!same) fail($sformatf("expired case %s: lane %0d changed the stack: %s", what, lane, describe(out)));
+  endfunction
+
+  // one descriptor on one lane, alone, with the result and latency that it must give
+  task automatic expired_send(input int lane, input logic [DESC_W-1:0] desc, input logic [2:0] result,
+                              input int latency, input string what);
+    int taken_before;
+    int waited;
+    logic [2:0] got;
+    taken_before = reserved_taken[lane];
+    send(lane, desc, -1);
+    expired_sent++;
+    if (result == RESULT_INVALID) expired_invalid++;
+    waited = 0;
+    while (reserved_taken[lane] == taken_before && waited < 100) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (reserved_taken[lane] == taken_before) begin
+      fail($sformatf("expired case %s: no output on lane %0d after %0d cycles", what, lane, waited));
+      return;
+    end
+    got = reserved_out[lane][OUT_RESULT_LSB +: 3];
+    if (got != result) begin
+      fail($sformatf("expired case %s: result %0d on lane %0d, expected %0d", what, got, lane, result));
+    end
+    if (reserved_latency[lane] != latency) begin
+      fail($sformatf("expired case %s: latency %0d on lane %0d, expected %0d", what, reserved_latency[lane], lane,
+                     latency));
+    end
+    if (result == EXPIRED) check_unchanged(lane, desc, reserved_out[lane], what);
+    wait_cycles(3);
+  endtask
+
+  // One case, sent on every lane in turn. A below_ttl of -1 keeps the random TTLs of the entries under
+  // the active one.
+  typedef struct {
+    int ranges;
+    int label;
+    int count;
+    int ttl;
+    int below_ttl;
+    logic [2:0] pass;
+    logic [2:0] result;
+    int latency;
+    string what;
+  } expired_case_t;
+
+  localparam int STANDARD_RANGES = 0;
+  localparam int GLOBAL_FROM_ZERO = 1;
+  localparam int LOCAL_FROM_ZERO = 2;
+
+  expired_case_t expired_cases [$];
+
+  function automatic void expired_add(input int ranges, input int label, input int count, input int ttl,
+                                      input logic [2:0] pass, input logic [2:0] result, input int latency,
+                                      input string what);
+    expired_case_t item;
+    item.ranges = ranges;
+    item.label = label;
+    item.count = count;
+    item.ttl = ttl;
+    item.below_ttl = -1;
+    item.pass = pass;
+    item.result = result;
+    item.latency = latency;
+    item.what = what;
+    expired_cases.push_back(item);
+  endfunction
+
+  task automatic expired_case(input expired_case_t item);
+    logic [DESC_W-1:0] desc;
+    for (int lane = 0; lane < LANES; lane++) begin
+      desc = with_ttl(make_desc(lane, item.label, item.count, item.pass), item.ttl);
+      if (item.below_ttl >= 0) begin
+        for (int i = 1; i < IN_LSES; i++) desc[32*i + LSE_TTL_LSB +: 8] = 8'(item.below_ttl + i % 2);
+      end
+      expired_send(lane, desc, item.result, item.latency, item.what);
+    end
+  endtask
+
+  function automatic logic [2:0] timed_result(input int kind);
+    case (kind)
+      TIMED_ONE: return RESULT_BINDING;
+      TIMED_TWO: return RESULT_BINDING;
+      TIMED_LIVE_OUTSIDE: return RESULT_PASS;
+      default: return EXPIRED;
+    endcase
+  endfunction
+
+  // Expired and live descriptors accepted at consecutive edges of one lane, each of which must leave
+  // with its own result. A recode taken from registers that the next descriptor has already loaded
+  // gives each the other's.
+  task automatic alternating_case(input int lane, input int kinds [$], input string what);
+    foreach (kinds[k]) begin
+      timed_add(kinds[k], k, kinds[k] == TIMED_ONE ? 7 : kinds[k] == TIMED_TWO ? 11 : NOT_JUDGED);
+    end
+    expired_results[lane].delete();
+    expired_log_on = 1'b1;
+    timed_case(lane, what, 0);
+    expired_log_on = 1'b0;
+    if (expired_results[lane].size() != kinds.size()) begin
+      fail($sformatf("alternating TTL on lane %0d, %s: %0d of %0d results", lane, what, expired_results[lane].size(),
+                     kinds.size()));
+    end
+    foreach (kinds[k]) begin
+      if (k >= expired_results[lane].size()) break;
+      if (expired_results[lane][k] != timed_result(kinds[k])) begin
+        fail($sformatf("alternating TTL on lane %0d, %s: descriptor %0d (%s) left with result %0d, expected %0d",
+                       lane, what, k, timed_name(kinds[k]), expired_results[lane][k], timed_result(kinds[k])));
+      end
+    end
+  endtask
+
+  task automatic alternating_cases(input int lane);
+    int kinds [5][$];
+    string names [5];
+    kinds[0] = '{TIMED_EXPIRED_OUTSIDE, TIMED_LIVE_OUTSIDE, TIMED_EXPIRED_OUTSIDE, TIMED_LIVE_OUTSIDE};
+    kinds[1] = '{TIMED_LIVE_OUTSIDE, TIMED_EXPIRED_OUTSIDE, TIMED_LIVE_OUTSIDE, TIMED_EXPIRED_OUTSIDE};
+    kinds[2] = '{TIMED_EXPIRED_ONE, TIMED_ONE, TIMED_EXPIRED_ONE};
+    kinds[3] = '{TIMED_ONE, TIMED_EXPIRED_ONE, TIMED_ONE, TIMED_EXPIRED_ADJACENCY};
+    kinds[4] = '{TIMED_TWO, TIMED_EXPIRED_TWO, TIMED_LIVE_OUTSIDE, TIMED_EXPIRED_OUTSIDE};
+    names = '{"expired first, neither range", "live first, neither range", "expired first, one-entry labels",
+              "live first, one-entry labels", "behind a two-entry descriptor"};
+    foreach (names[i]) alternating_case(lane, kinds[i], names[i]);
+  endtask
+
+  // Every lane sends 32 descriptors back to back whose labels select bank 3. The bank takes one read
+  // a cycle, so the 128 can leave within about 32 cycles, with no conflict counted, only if none of
+  // them reads its table. The same with live descriptors shows that such reads are counted.
+  task automatic one_bank_burst(input bit live);
+    logic [31:0] conflicts_before;
+    logic [31:0] conflicts_after;
+    logic [DESC_W-1:0] desc;
+    int taken_before [LANES];
+    longint start;
+    int cycles;
+    int conflicts;
+    int waited;
+    bit open;
+    string what;
+    what = live ? "one bank, TTL 2 and up" : "one bank, TTL run out";
+    read_conflicts(conflicts_before);
+    for (int lane = 0; lane < LANES; lane++) begin
+      taken_before[lane] = reserved_taken[lane];
+      for (int k = 0; k < 32; k++) begin
+        desc = make_desc(lane, GLOBAL_BASE + 3 + 16 * (k % 2), 1 + random_below(4), 3'd0);
+        send(lane, live ? live_ttl(desc) : with_ttl(desc, k % 2), -1);
+      end
+    end
+    start = cycle;
+    waited = 0;
+    do begin
+      open = 1'b0;
+      for (int lane = 0; lane < LANES; lane++) if (reserved_taken[lane] - taken_before[lane] < 32) open = 1'b1;
+      if (open) @(posedge clk);
+      waited++;
+    end while (open && waited < 2000);
+    cycles = int'(cycle - start);
+    read_conflicts(conflicts_after);
+    conflicts = int'(conflicts_after - conflicts_before);
+    note($sformatf("%s: 128 descriptors in %0d cycles, %0d conflicts", what, cycles, conflicts));
+    if (open) fail($sformatf("%s: descriptors still in the lanes after %0d cycles", what, waited));
+    if (live) begin
+      if (conflicts == 0) fail($sformatf("%s: no conflict counted", what));
+    end else begin
+      if (conflicts != 0) fail($sformatf("%s: %0d conflicts counted", what, conflicts));
+      if (cycles > 44) fail($sformatf("%s: 128 descriptors took %0d cycles", what, cycles));
+    end
+  endtask
+
+  task automatic run_expired();
+    logic [31:0] accepted_before;
+    logic [31:0] emitted_before;
+    logic [31:0] invalid_before;
+    logic [31:0] accepted_after;
+    logic [31:0] emitted_after;
+    logic [31:0] invalid_after;
+    int ttls [9];
+    int labels [4];
+    int ranges;
+    string what;
+    bit slverr;
+
+    write_single(600, 2);
+    write_chain(601, 617, 2, 2, 1'b0, 0, 0);
+    write_chain(602, 618, 2, 2, 1'b1, 600, GLOBAL_BASE + 600);
+    write_entry(603, seg_entry(2, 1'b0, 0, 1'b0, 0), adj_entry(1'b0));
+    write_entry(LOCAL_INDEX + 60, seg_entry(1, 1'b0, 0, 1'b0, 0), adj_entry(1'b1));
+    write_entry(LOCAL_INDEX + 61, seg_entry(1, 1'b0, 0, 1'b0, 0), adj_entry(1'b0));
+    expired_cases.delete();
+
+    // each range and neither, with TTL 0 and 1
+    for (int ttl = 0; ttl < 2; ttl++) begin
+      what = $sformatf("TTL %0d, ", ttl);
+      for (int count = 1; count <= 4; count++) begin
+        expired_add(STANDARD_RANGES, GLOBAL_BASE + 600, count, ttl, 3'd0, EXPIRED, 3,
+                    $sformatf("%sone-entry label, lse_count %0d", what, count));
+      end
+      expired_add(STANDARD_RANGES, GLOBAL_BASE + 601, 2, ttl, 3'd0, EXPIRED, 3, {what, "two-entry label"});
+      expired_add(STANDARD_RANGES, GLOBAL_BASE + 602, 3, ttl, 3'd0, EXPIRED, 3, {what, "continuing list"});
+      expired_add(STANDARD_RANGES, GLOBAL_BASE + 602, 2, ttl, 3'd7, EXPIRED, 3,
+                  {what, "continuing list at the pass limit"});
+      expired_add(STANDARD_RANGES, GLOBAL_BASE + 603, 2, ttl, 3'd0, EXPIRED, 3,
+                  {what, "binding entry with ADJ.valid clear"});
+      expired_add(STANDARD_RANGES, GLOBAL_BASE + 600, 2, ttl, 3'd3, EXPIRED, 3, {what, "recirculated pass 3"});
+      expired_add(STANDARD_RANGES, LOCAL_BASE + 60, 1 + 3 * ttl, ttl, 3'd0, EXPIRED, 3, {what, "adjacency label"});
+      expired_add(STANDARD_RANGES, LOCAL_BASE + 61, 2, ttl, 3'd0, EXPIRED, 3,
+                  {what, "adjacency entry with ADJ.valid clear"});
+      expired_add(STANDARD_RANGES, OUTSIDE_BASE + 5, 2, ttl, 3'd0, EXPIRED, 3, {what, "neither range"});
+      expired_add(STANDARD_RANGES, GLOBAL_BASE + 600, 0, ttl, 3'd0, RESULT_PASS, 3, {what, "lse_count 0"});
+      for (int count = 5; count < 8; count++) begin
+        expired_add(STANDARD_RANGES, GLOBAL_BASE + 600, count, ttl, 3'd0, RESULT_INVALID, 3,
+                    $sformatf("%slse_count %0d", what, count));
+      end
+    end
+
+    // TTL 2 and up, each bit of the TTL alone
+    ttls = '{2, 3, 4, 8, 16, 32, 64, 128, 255};
+    foreach (ttls[i]) begin
+      expired_add(STANDARD_RANGES, GLOBAL_BASE + 600, 2, ttls[i], 3'd0, RESULT_BINDING, 7,
+                  $sformatf("TTL %0d, one-entry label", ttls[i]));
+    end
+    expired_add(STANDARD_RANGES, GLOBAL_BASE + 601, 2, 2, 3'd0, RESULT_BINDING, 11, "TTL 2, two-entry label");
+    expired_add(STANDARD_RANGES, GLOBAL_BASE + 602, 2, 2, 3'd0, RESULT_CONTINUE, 11, "TTL 2, continuing list");
+    expired_add(STANDARD_RANGES, GLOBAL_BASE + 603, 2, 2, 3'd0, RESULT_INVALID, 7,
+                "TTL 2, binding entry with ADJ.valid clear");
+    expired_add(STANDARD_RANGES, LOCAL_BASE + 60, 2, 2, 3'd0, RESULT_ADJACENCY, 7, "TTL 2, adjacency label");
+    expired_add(STANDARD_RANGES, OUTSIDE_BASE + 5, 2, 2, 3'd0, RESULT_PASS, 3, "TTL 2, neither range");
+
+    // only the active entry's TTL counts
+    expired_add(STANDARD_RANGES, GLOBAL_BASE + 600, 4, 64, 3'd0, RESULT_BINDING, 7,
+                "TTL 64 over entries with TTL 0 and 1");
+    expired_cases[expired_cases.size() - 1].below_ttl = 0;
+
+    // labels below 16 inside each range, whose entries exist
+    labels = '{0, 7, 15, 16};
+    for (int ttl = 0; ttl < 2; ttl++) begin
+      foreach (labels[i]) begin
+        expired_add(GLOBAL_FROM_ZERO, labels[i], 2, ttl, 3'd0, EXPIRED, 3,
+                    $sformatf("TTL %0d, label %0d in the global range from label 0", ttl, labels[i]));
+        expired_add(LOCAL_FROM_ZERO, labels[i], 3, ttl, 3'd0, EXPIRED, 3,
+                    $sformatf("TTL %0d, label %0d in the local range from label 0", ttl, labels[i]));
+      end
+    end
+    expired_add(LOCAL_FROM_ZERO, 7, 2, 2, 3'd0, RESULT_PASS, 3, "TTL 2, label 7 in the local range from label 0");
+
+    expired_sent = 0;
+    expired_invalid = 0;
+    core_read(CREG_ACCEPTED, accepted_before, slverr);
+    core_read(CREG_EMITTED, emitted_before, slverr);
+    core_read(CREG_INVALID, invalid_before, slverr);
+    ranges = -1;
+    foreach (expired_cases[i]) begin
+      if (expired_cases[i].ranges != ranges) begin
+        ranges = expired_cases[i].ranges;
+        case (ranges)
+          GLOBAL_FROM_ZERO: program_ranges(make_range(0, 32, 0), standard_local());
+          LOCAL_FROM_ZERO: program_ranges(standard_global(), make_range(0, 32, LOCAL_INDEX));
+          default: program_ranges(standard_global(), standard_local());
+        endcase
+      end
+      expired_case(expired_cases[i]);
+    end
+
+    // counters and ID
+    drain("expired");
+    core_read(CREG_ACCEPTED, accepted_after, slverr);
+    core_read(CREG_EMITTED, emitted_after, slverr);
+    core_read(CREG_INVALID, invalid_after, slverr);
+    if (accepted_after - accepted_before != expired_sent || emitted_after - emitted_before != expired_sent) begin
+      fail($sformatf("expired case counters: ACCEPTED advanced by %0d and EMITTED by %0d, expected %0d",
+                     accepted_after - accepted_before, emitted_after - emitted_before, expired_sent));
+    end
+    if (invalid_after - invalid_before != expired_invalid) begin
+      fail($sformatf("expired case counters: INVALID advanced by %0d, expected %0d", invalid_after - invalid_before,
+                     expired_invalid));
+    end
+    expect_reg(REG_ID, sidx_model::ID_BASE + LANES, "expired case ID");
+    check_counters("expired");
+  endtask
+
+  // ======================================================================
   task automatic run_test();
     random_pass = 1'b0;
     case (test_name)
@@ -1830,6 +2284,7 @@
       "invalid": begin
         run_invalid();
         run_reserved();
+        run_expired();
       end
       "stalls": run_stalls();
       "contention": run_contention();
