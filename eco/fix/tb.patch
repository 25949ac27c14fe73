--- a/tb/sidx_tb_runs.svh
+++ b/tb/sidx_tb_runs.svh
@@ -644,6 +644,10 @@
     int old_only;
     int new_only;
     int boundary;
+    int entry_bank;
+    int sparse_lane;
+    int label;
+    bit reads_done;
 
     // entries in every bank, the first and last rows included
     indices = '{0, 1, 4095, 4080, 17, 2222, 3071, 1234};
@@ -740,6 +744,76 @@
       end
       check_ranges_in_force("after mid-traffic commit");
     end
+
+    // table reads with one select or none while the lanes read every bank
+    // A read with neither select must load zeros, never a word that a lane read from the command's
+    // bank shortly before.
+    program_ranges(old_global, old_local);
+    for (int k = 0; k < 16; k++) begin
+      bank_labels[k].delete();
+      bank_labels[k].push_back(16000 + k);
+      bank_labels[k].push_back(50000 + k);
+    end
+    set_counts(1, 4, 0);
+    set_traffic(GEN_RANDOM_BANK, 70, READY_ON, 100);
+    wait_cycles(50);
+    for (int read = 0; read < 128; read++) begin
+      check_entry(random_below(4096), 1'b0, 1'b0, "table read with neither select against lane reads");
+      if (read % 4 == 3) begin
+        entry_bank = random_below(16);
+        check_entry(chance(50) ? entry_bank : 2048 + entry_bank, 1'b1, 1'b0, "table read of SEG alone against lane reads");
+        entry_bank = random_below(16);
+        check_entry(chance(50) ? entry_bank : 2048 + entry_bank, 1'b0, 1'b1, "table read of ADJ alone against lane reads");
+      end
+    end
+    drain("table reads against lane reads");
+
+    // table reads with neither select, bank by bank
+    // Only one lane reads the command's bank, once every five or six cycles, while the others keep to
+    // the other banks. Many table reads then meet an idle bank shortly after a lane read, which random
+    // banks give only rarely.
+    for (int bank = 0; bank < 16; bank++) begin
+      sparse_lane = bank % LANES;
+      for (int lane = 0; lane < LANES; lane++) begin
+        lane_labels[lane].delete();
+        for (int k = 0; k < 16; k++) begin
+          if (k != bank) begin
+            lane_labels[lane].push_back(16000 + k);
+            lane_labels[lane].push_back(50000 + k);
+          end
+        end
+      end
+      set_traffic(GEN_LIST, 70, READY_ON, 100);
+      generator[sparse_lane] = GEN_OFF;
+      reads_done = 1'b0;
+      fork
+        begin
+          while (!reads_done) begin
+            if (source_queue[sparse_lane].size() == 0) begin
+              label = bank_labels[bank][random_below(2)];
+              send(sparse_lane, make_desc(sparse_lane, label, pick_count(sparse_lane), 3'd0), -1);
+            end
+            wait_cycles(5 + random_below(2));
+          end
+        end
+        begin
+          for (int read = 0; read < 32; read++) begin
+            check_entry(16 * random_below(256) + bank, 1'b0, 1'b0,
+                        "table read with neither select against lane reads of its bank");
+            if (read == 15) begin
+              check_entry(chance(50) ? bank : 2048 + bank, 1'b1, 1'b0,
+                          "table read of SEG alone against lane reads of its bank");
+            end
+            if (read == 31) begin
+              check_entry(chance(50) ? bank : 2048 + bank, 1'b0, 1'b1,
+                          "table read of ADJ alone against lane reads of its bank");
+            end
+          end
+          reads_done = 1'b1;
+        end
+      join
+    end
+    drain("table reads against lane reads of one bank");
     check_counters("tables");
   endtask
 
@@ -1482,6 +1556,182 @@
   endtask
 
   // ======================================================================
+  // STATUS read and cleared back to back through core resets, each access judged by the pclk edge at
+  // which it completes. Each reset puts one write of 1 at a chosen edge after the fall and one at a
+  // chosen edge after the rise, with reads in every other slot, so that over eight resets a read and a
+  // write complete at each of edges 1 to 8 after both.
+  typedef struct {
+    bit write;
+    logic [31:0] data;
+    longint done_edge;
+    int waits;
+  } status_access_t;
+
+  status_access_t status_log [$];
+  bit status_read_seen [2][9];
+  bit status_write_seen [2][9];
+
+  // Each access is driven 1 ns after a pclk edge, as the APB master does, and the next setup phase
+  // follows the completing edge, so accesses complete two edges apart.
+  task automatic status_stream(input int slots, input int fall_slot, input int rise_slot);
+    status_access_t access;
+    status_log.delete();
+    for (int slot = 0; slot < slots; slot++) begin
+      access.write = slot == fall_slot || slot == rise_slot;
+      apb_psel <= 1'b1;
+      apb_penable <= 1'b0;
+      apb_pwrite <= access.write;
+      apb_paddr <= REG_STATUS;
+      apb_pwdata <= access.write ? 32'h1 : 32'h0;
+      @(posedge pclk);
+      #(1.0);
+      apb_penable <= 1'b1;
+      access.waits = 0;
+      @(posedge pclk);
+      while (!apb_pready && access.waits < APB_TIMEOUT) begin
+        access.waits++;
+        @(posedge pclk);
+      end
+      access.data = apb_prdata;
+      #(1.0);
+      access.done_edge = pclk_cycle;
+      status_log.push_back(access);
+    end
+    apb_psel <= 1'b0;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b0;
+  endtask
+
+  function automatic string status_edge_text(input longint done_edge);
+    if (core_rise_pclk > core_fall_pclk && done_edge > core_rise_pclk) begin
+      return $sformatf("edge %0d after the rise", done_edge - core_rise_pclk);
+    end
+    if (done_edge > core_fall_pclk) return $sformatf("edge %0d after the fall", done_edge - core_fall_pclk);
+    return $sformatf("edge %0d before the fall", core_fall_pclk + 1 - done_edge);
+  endfunction
+
+  // At edges 1 to 4 after the fall the specification gives core_in_reset alone, so core_reset is not
+  // judged there.
+  function automatic void judge_status_stream();
+    bit risen;
+    bit in_reset;
+    bit core_reset;
+    longint after_fall;
+    longint after_rise;
+    logic [31:0] expected;
+    string where;
+    string last_write;
+    risen = core_rise_pclk > core_fall_pclk;
+    core_reset = 1'b0;
+    last_write = "";
+    foreach (status_log[i]) begin
+      after_fall = status_log[i].done_edge - core_fall_pclk;
+      after_rise = risen ? status_log[i].done_edge - core_rise_pclk : 0;
+      where = status_edge_text(status_log[i].done_edge);
+      in_reset = after_fall >= 5 && (!risen || after_rise <= 4);
+      if (status_log[i].waits != 0) begin
+        fail($sformatf("STATUS around a core reset: access at %s waited %0d cycles", where, status_log[i].waits));
+      end
+      if (after_fall >= 1 && after_fall <= 8) begin
+        if (status_log[i].write) status_write_seen[0][after_fall] = 1'b1;
+        else status_read_seen[0][after_fall] = 1'b1;
+      end
+      if (risen && after_rise >= 1 && after_rise <= 8) begin
+        if (status_log[i].write) status_write_seen[1][after_rise] = 1'b1;
+        else status_read_seen[1][after_rise] = 1'b1;
+      end
+      if (in_reset) core_reset = 1'b1;
+      if (status_log[i].write) begin
+        if (!in_reset) core_reset = 1'b0;
+        last_write = $sformatf(", after a write of 1 at %s", where);
+        continue;
+      end
+      expected = {29'h0, 1'b0, in_reset, core_reset};
+      if (after_fall >= 1 && after_fall <= 4) begin
+        if (status_log[i].data[2:1] !== 2'b00) begin
+          fail($sformatf("STATUS around a core reset: read at %s reads %08h, expected core_in_reset 0 and cmd_error 0%s",
+                         where, status_log[i].data, last_write));
+        end
+      end else if (status_log[i].data !== expected) begin
+        fail($sformatf("STATUS around a core reset: read at %s reads %08h, expected %08h%s", where,
+                       status_log[i].data, expected, last_write));
+      end
+    end
+  endfunction
+
+  task automatic run_status_resets();
+    int rise_order [8];
+    int swap;
+    int pick;
+    int fall_edge;
+    int rise_edge;
+    int fall_slot;
+    int rise_slot;
+    int spacing;
+    longint first;
+    longint fall_after;
+    longint rise_after;
+    string where;
+
+    for (int k = 0; k < 8; k++) rise_order[k] = k + 1;
+    for (int k = 7; k > 0; k--) begin
+      pick = random_below(k + 1);
+      swap = rise_order[k];
+      rise_order[k] = rise_order[pick];
+      rise_order[pick] = swap;
+    end
+    for (int side = 0; side < 2; side++) begin
+      for (int e = 0; e < 9; e++) begin
+        status_read_seen[side][e] = 1'b0;
+        status_write_seen[side][e] = 1'b0;
+      end
+    end
+
+    for (int step = 0; step < 8; step++) begin
+      fall_edge = step + 1;
+      rise_edge = rise_order[step];
+      write_reg(REG_STATUS, 32'h5);
+      expect_reg(REG_STATUS, 32'h0, "STATUS around a core reset, before the reset");
+      while (apb_busy) @(apb_busy);
+      apb_busy = 1'b1;
+      @(posedge pclk);
+      #(1.0);
+      first = pclk_cycle + 2;
+      fall_slot = 4 + random_below(3);
+      fall_after = first + 2 * fall_slot - fall_edge;
+      // rst_n stays low for 9 to 11 pclk periods, the count whose parity puts a completion at the
+      // chosen edge after the rise
+      spacing = (fall_edge + rise_edge) % 2 == 0 ? 10 : 9 + 2 * random_below(2);
+      rise_after = fall_after + spacing;
+      rise_slot = int'(rise_after + rise_edge - first) / 2;
+      fork
+        status_stream(rise_slot + 4, fall_slot, rise_slot);
+        begin
+          wait (pclk_cycle >= fall_after);
+          #(0.5 + real'(random_below(7500)) / 1000.0);
+          core_reset_edge_wait();
+          rst_n = 1'b0;
+          wait (pclk_cycle >= rise_after);
+          #(0.5 + real'(random_below(7500)) / 1000.0);
+          core_reset_edge_wait();
+          rst_n = 1'b1;
+        end
+      join
+      apb_busy = 1'b0;
+      judge_status_stream();
+      wait_core_ready("STATUS around a core reset");
+    end
+
+    for (int side = 0; side < 2; side++) begin
+      for (int e = 1; e <= 8; e++) begin
+        where = $sformatf("edge %0d after the %s", e, side == 0 ? "fall" : "rise");
+        if (!status_read_seen[side][e]) fail({"STATUS around a core reset: no read completed at ", where});
+        if (!status_write_seen[side][e]) fail({"STATUS around a core reset: no write completed at ", where});
+      end
+    end
+  endtask
+
+  // ======================================================================
   // In scan mode with scan_en low the APB registers run on clk, and both reset pins act on the logic
   // with no synchronizer delay. Pin changes are placed a quarter period after a falling edge of clk.
   // The handshake is given 10 pclk cycles to return to idle, and the mode then changes while clk and
@@ -1834,7 +2084,10 @@
       "stalls": run_stalls();
       "contention": run_contention();
       "registers": run_registers();
-      "reset_core": run_resets(RESET_CORE);
+      "reset_core": begin
+        run_resets(RESET_CORE);
+        run_status_resets();
+      end
       "reset_apb": run_resets(RESET_APB);
       "reset_both": begin
         run_resets(RESET_BOTH);
