--- a/tb/percale_enc_tb.sv
+++ b/tb/percale_enc_tb.sv
@@ -23,7 +23,13 @@
   localparam logic [11:0] REG_CLUSTERS_RECORDED  = 12'h01C;
   localparam logic [11:0] REG_FRAMING_ERRORS     = 12'h020;
   localparam logic [11:0] REG_PARAMETERS         = 12'h024;
+  localparam logic [11:0] REG_REVISION           = 12'h028;
   localparam logic [31:0] ID_VALUE               = 32'h5045_4E43;
+  localparam logic [31:0] REVISION_VALUE         = 32'h0000_0012;
+
+  // CTRL fields
+  localparam logic [31:0] CTRL_RECORD        = 32'h1;
+  localparam logic [31:0] CTRL_MARK_POLARITY = 32'h2;
 
   // STATUS fields
   localparam logic [31:0] ST_RECORDING     = 32'h01;
@@ -550,9 +556,10 @@
 
   // Channel output checks
 
-  // Each expected recording is one record, or either of two
-  int      slot_first  [$];
-  int      slot_second [$];
+  // Each expected recording is one record, or either of two, at one mark polarity
+  int      slot_first    [$];
+  int      slot_second   [$];
+  bit      slot_polarity [$];
 
   bit      rec_active = 0;
   int      rec_pos = 0;
@@ -561,6 +568,7 @@
   bit      rec_alive     [2];
   int      rec_dead_at   [2];
   bit      rec_failed = 0;
+  bit      rec_polarity = 0;
   bit      rec_frame_fault = 0;
   bit      rec_run_fault = 0;
   realtime rec_start_time = 0;
@@ -586,15 +594,25 @@
   int      longest_frame_gap = 0;
   int      frame_pulses = 0;
 
-  task automatic expect_recording(input int first, input int second = -1);
+  task automatic expect_recording(input int first, input int second = -1, input bit polarity = 0);
     slot_first.push_back(first);
     slot_second.push_back(second);
+    slot_polarity.push_back(polarity);
   endtask
 
-  function automatic string slot_text(input int first, input int second);
-    if (second < 0)
-      return record_name(first);
-    return {record_name(first), " or ", record_name(second)};
+  function automatic string slot_text(input int first, input int second, input bit polarity);
+    string text;
+    text = record_name(first);
+    if (second >= 0)
+      text = {text, " or ", record_name(second)};
+    if (polarity)
+      text = {text, " complemented"};
+    return text;
+  endfunction
+
+  // With MARK_POLARITY set every chan_bits word is complemented, and chan_frame is not
+  function automatic logic [15:0] expected_word(input int id, input int pos);
+    return record_mem[record_base[id] + pos] ^ (rec_polarity ? 16'h0FFF : 16'h0000);
   endfunction
 
   task automatic begin_recording();
@@ -606,7 +624,6 @@
     rec_start_time = $realtime;
     rec_start_cycle = ch_cycle;
     last_frame_pos = 0;
-    previous_level = 1'b0;
     zero_run = 0;
     previous_one = 0;
     seen_one = 0;
@@ -616,16 +633,21 @@
       rec_candidate = '{-1, -1};
       rec_alive = '{0, 0};
       rec_failed = 1;
+      rec_polarity = 0;
     end else begin
       rec_candidate[0] = slot_first.pop_front();
       rec_candidate[1] = slot_second.pop_front();
+      rec_polarity = slot_polarity.pop_front();
       rec_alive[0] = 1;
       rec_alive[1] = rec_candidate[1] >= 0;
       note($sformatf("recording %0d started, expecting %s", rec_number,
-                     slot_text(rec_candidate[0], rec_candidate[1])));
+                     slot_text(rec_candidate[0], rec_candidate[1], rec_polarity)));
     end
     rec_dead_at = '{-1, -1};
     rec_starts++;
+
+    // A complemented recording starts from level 1
+    previous_level = rec_polarity;
   endtask
 
   // Compare one output cycle with every candidate still in the race
@@ -637,7 +659,7 @@
     for (int a = 0; a < 2; a++) begin
       if (rec_alive[a]) begin
         id = rec_candidate[a];
-        if (rec_pos >= record_len[id] || record_mem[record_base[id] + rec_pos] != word) begin
+        if (rec_pos >= record_len[id] || expected_word(id, rec_pos) != word) begin
           rec_alive[a] = 0;
           rec_dead_at[a] = rec_pos;
         end else begin
@@ -655,7 +677,7 @@
       else
         fail($sformatf("recording %0d (%s): first mismatch at cycle %0d (frame %0d, cycle %0d): expected %h, got %h",
                        rec_number, record_name(id), rec_pos, rec_pos / FRAME_CYCLES, rec_pos % FRAME_CYCLES,
-                       record_mem[record_base[id] + rec_pos], word));
+                       expected_word(id, rec_pos), word));
     end
   endtask
 
@@ -735,7 +757,7 @@
     end else if (!rec_failed) begin
       id = rec_candidate[0];
       fail($sformatf("recording %0d (%s): first mismatch at cycle %0d: expected %h, got chan_valid low",
-                     rec_number, record_name(id), rec_pos, record_mem[record_base[id] + rec_pos]));
+                     rec_number, record_name(id), rec_pos, expected_word(id, rec_pos)));
     end
     end_record.push_back(matched);
     end_length.push_back(rec_pos);
@@ -768,12 +790,14 @@
     end
   end
 
-  // A ch_clk reset ends the recording at once
+  // A ch_clk reset ends the recording at once, and a complemented one leaves no bit set
   always @(negedge ch_rst_n) begin
     if (monitor_on) begin
       #0.1;
       if (chan_valid !== 1'b0)
         fail("chan_valid still high 100 ps after ch_rst_n fell");
+      if (chan_frame !== 1'b0 || chan_bits !== 12'd0)
+        fail($sformatf("chan_frame %b, chan_bits %h 100 ps after ch_rst_n fell", chan_frame, chan_bits));
     end
   end
 
@@ -1278,13 +1302,14 @@
 
   task automatic run_registers();
     logic [31:0] data;
-    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h034, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
     logic [11:0] mapped [4] = '{REG_CTRL, REG_IRQ_ENABLE, REG_ID, REG_STATUS};
     power_on_reset();
 
     // Reset values
     note("reset values");
     reg_check(REG_ID, ID_VALUE);
+    reg_check(REG_REVISION, REVISION_VALUE);
     reg_check(REG_CTRL, 0);
     reg_check(REG_COMMAND, 0);
     reg_check(REG_STATUS, 0);
@@ -1301,7 +1326,9 @@
     // Writable fields
     note("write and read back");
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_check(REG_CTRL, 32'h1);
+    reg_check(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY);
+    reg_check(REG_CTRL, CTRL_MARK_POLARITY);
     reg_write(REG_CTRL, 32'h0);
     reg_check(REG_CTRL, 32'h0);
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
@@ -1332,6 +1359,8 @@
     // Read-only and write-only registers ignore writes
     reg_write(REG_ID, 32'h0);
     reg_check(REG_ID, ID_VALUE);
+    reg_write(REG_REVISION, 32'h0);
+    reg_check(REG_REVISION, REVISION_VALUE);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_check(REG_STATUS, 0);
     reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
@@ -2148,6 +2177,106 @@
     reg_check(REG_FRAMING_ERRORS, 0);
   endtask
 
+  // Run: mark polarity
+
+  // Each recording keeps the polarity that CTRL held at its start, whatever is written or reset later
+  task automatic run_polarity();
+    power_on_reset();
+    reg_check(REG_REVISION, REVISION_VALUE);
+    reg_check(REG_CTRL, 0);
+
+    // Polarity and record bit in one write, with a bank already committed
+    note("polarity set in the write that starts the recording");
+    push_cluster(CL_RAND6);
+    wait_bank_committed(20000);
+    expect_recording(REC_PAIR67, -1, 1'b1);
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    reg_check(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    wait_recording_start(2000);
+
+    // Clear the polarity in the first cluster, and let the recording continue into rand7
+    wait_recording_pos(random_range(200, 3000));
+    note($sformatf("polarity cleared in cycle %0d of the recording", rec_pos));
+    reg_write(REG_CTRL, CTRL_RECORD);
+    reg_check(REG_CTRL, CTRL_RECORD);
+    push_cluster(CL_RAND7);
+    wait_recording_pos(DECISION_POS - 1500);
+    reg_check(REG_STATUS, ST_RECORDING, ST_RECORDING | ST_FILLING);
+    if ((last_status & ST_BANKS) == 0)
+      fail("STATUS: rand7 not committed 1500 cycles before the decision point");
+
+    // Set the polarity again in the second cluster, then clear CTRL with fab_rst_n
+    wait_recording_pos(CLUSTER_CYCLES + random_range(200, 3000));
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    wait_fab(random_range(1, 40));
+    #(random_ns(0.0, 10.0));
+    note($sformatf("fab_rst_n in cycle %0d of the recording", rec_pos));
+    reset_pulse(1'b0, 1'b1);
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY);
+    reg_check(REG_CTRL, CTRL_MARK_POLARITY);
+    reg_check(REG_REVISION, REVISION_VALUE);
+
+    // The recording ends as a stop, since the reset cleared the record bit
+    push_cluster(CL_DISTINCT);
+    expect_end(REC_PAIR67);
+    wait_fab(20);
+    reg_check(REG_IRQ_STATUS, IRQ_STOPPED, IRQ_STOPPED | IRQ_UNDERRUN);
+    reg_write(REG_IRQ_STATUS, IRQ_ALL);
+
+    // The polarity written after fab_rst_n applies to the next recording
+    note("polarity written after fab_rst_n");
+    wait_bank_committed(20000);
+    expect_recording(REC_DISTINCT, -1, 1'b1);
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    wait_recording_start(2000);
+
+    // ch_rst_n ends it at once, and the polarity written right after the reset applies next
+    wait_recording_pos(random_range(1, 2000));
+    #(random_ns(0.0, period_ns));
+    note($sformatf("ch_rst_n in cycle %0d of the recording", rec_pos));
+    reset_pulse(1'b1, 1'b0);
+    reg_write(REG_CTRL, 32'h0);
+    reg_check(REG_CTRL, 0);
+    expect_end(REC_DISTINCT);
+    if (!end_cut[ends_seen - 1])
+      fail("the recording was not cut by ch_rst_n");
+
+    // A new cluster records without the complement
+    note("polarity written after ch_rst_n");
+    push_cluster(CL_ROWS);
+    wait_bank_committed(20000);
+    expect_recording(REC_ROWS);
+    reg_write(REG_CTRL, CTRL_RECORD);
+    wait_recording_start(2000);
+
+    // Set the polarity during this recording, then stop it with the polarity still set
+    wait_recording_pos(random_range(200, 3000));
+    note($sformatf("polarity set in cycle %0d of the recording", rec_pos));
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    reg_check(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    push_cluster(CL_RAND6);
+    wait_recording_pos(DECISION_POS - 1500);
+    reg_check(REG_STATUS, ST_RECORDING, ST_RECORDING | ST_FILLING);
+    if ((last_status & ST_BANKS) == 0)
+      fail("STATUS: rand6 not committed 1500 cycles before the decision point");
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY);
+    expect_end(REC_ROWS);
+    wait_fab(20);
+    reg_check(REG_IRQ_STATUS, IRQ_STOPPED, IRQ_STOPPED | IRQ_UNDERRUN);
+    reg_write(REG_IRQ_STATUS, IRQ_ALL);
+
+    // The next recording is complemented
+    note("polarity set at the next start");
+    expect_recording(REC_SINGLE6, -1, 1'b1);
+    reg_write(REG_CTRL, CTRL_MARK_POLARITY | CTRL_RECORD);
+    wait_recording_start(2000);
+    expect_end(REC_SINGLE6);
+    wait_fab(20);
+    reg_check(REG_IRQ_STATUS, IRQ_UNDERRUN, IRQ_STOPPED | IRQ_UNDERRUN);
+    reg_check(REG_CLUSTERS_RECORDED, 3);
+    reg_check(REG_FRAMING_ERRORS, 0);
+  endtask
+
   // Main sequence
 
   initial begin
@@ -2189,7 +2318,7 @@
 
     case (test_name)
       "workload", "stalls", "registers", "reset_ch", "reset_fab", "reset_both", "framing",
-      "decision", "stop", "rds", "phases":
+      "decision", "stop", "rds", "phases", "polarity":
         setup_done = 1;
       default:
         fatal($sformatf("unknown test %s", test_name));
@@ -2284,5 +2413,14 @@
       run_done = 1;
     end
   end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "polarity") begin
+      watchdog_cycles = 150000;
+      run_polarity();
+      run_done = 1;
+    end
+  end
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=decision +seed=8",
       "+test=stop +seed=9",
       "+test=rds +seed=10",
-      "+test=phases +seed=11"
+      "+test=phases +seed=11",
+      "+test=polarity +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
