diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -22,7 +22,8 @@
     "rtl/percale_sequencer.sv",
     "rtl/percale_sram.sv",
     "rtl/percale_stream_in.sv",
-    "rtl/percale_sync.sv"
+    "rtl/percale_sync.sv",
+    "rtl/percale_tie.sv"
   ],
   "inc": [],
   "clocks": [
diff -ruN a/rtl/percale_enc.sv b/rtl/percale_enc.sv
--- a/rtl/percale_enc.sv
+++ b/rtl/percale_enc.sv
@@ -48,6 +48,7 @@
   /* verilator lint_off SYNCASYNCNET */
   logic         ch_rst_sync_n;
   /* verilator lint_on SYNCASYNCNET */
+  logic         event_rst_n;
   logic         fab_rst_in_ch;
   logic         ch_rst_in_fab;
   logic         ch_fab_reset;
@@ -67,6 +68,8 @@
 
   // Register file to sequencer
   logic         record;
+  logic         mark_polarity;
+  logic         polarity;
   logic         discard_toggle;
   logic [4:0]   status;
   logic         underrun_toggle;
@@ -122,6 +125,8 @@
   logic         mod_ready;
   logic         rec_start;
   logic         mod_decision;
+  logic         mod_frame_last;
+  logic         mod_closing;
   logic         rec_decided;
   logic         rec_continue;
   logic         rec_end;
@@ -157,6 +162,14 @@
   assign ch_fab_reset = ~fab_rst_in_ch;
   assign fab_ch_reset = ~ch_rst_in_fab;
 
+  // Reset the channel's recording event toggles with the fabric reset alone
+  percale_reset_sync u_event_reset_sync (
+    .clk       (ch_clk),
+    .rst_n_in  (fab_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (event_rst_n)
+  );
+
   // Gate the regional clocks
   percale_clock_gate u_cg_ldc (
     .clk         (ch_clk),
@@ -219,6 +232,7 @@
     .ahb_hrdata           (ahb_hrdata),
     .irq                  (irq),
     .record               (record),
+    .mark_polarity        (mark_polarity),
     .discard_toggle       (discard_toggle),
     .status               (status),
     .underrun_toggle      (underrun_toggle),
@@ -306,8 +320,11 @@
   percale_sequencer u_sequencer (
     .clk                  (ch_clk),
     .rst_n                (ch_rst_sync_n),
+    .event_rst_n          (event_rst_n),
     .ch_fab_reset         (ch_fab_reset),
     .record               (record),
+    .mark_polarity        (mark_polarity),
+    .polarity             (polarity),
     .discard_toggle       (discard_toggle),
     .status               (status),
     .underrun_toggle      (underrun_toggle),
@@ -330,6 +347,8 @@
     .drain_start          (drain_start),
     .drain_start_bank     (drain_start_bank),
     .mod_decision         (mod_decision),
+    .mod_frame_last       (mod_frame_last),
+    .mod_closing          (mod_closing),
     .rec_end              (rec_end),
     .mod_recording        (mod_recording),
     .rec_start            (rec_start),
@@ -383,10 +402,13 @@
     .clk          (mod_clk),
     .rst_n        (ch_rst_sync_n),
     .rec_start    (rec_start),
+    .polarity     (polarity),
     .fb_data      (fb_data),
     .fb_valid     (fb_valid),
     .mod_ready    (mod_ready),
     .mod_decision (mod_decision),
+    .frame_last   (mod_frame_last),
+    .closing      (mod_closing),
     .rec_decided  (rec_decided),
     .rec_continue (rec_continue),
     .rec_end      (rec_end),
diff -ruN a/rtl/percale_mod_final.sv b/rtl/percale_mod_final.sv
--- a/rtl/percale_mod_final.sv
+++ b/rtl/percale_mod_final.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        clear,
+  input  logic        polarity,
   input  logic [2:0]  group_kind,
   input  logic [7:0]  group_units,
   input  logic        group_dc,
@@ -17,6 +18,8 @@
   output logic        chan_frame,
   output logic        chan_valid,
   output logic        mod_decision,
+  output logic        frame_last,
+  output logic        close_q,
   output logic        rec_end
 );
 
@@ -57,7 +60,6 @@
   logic        decision_q;
   logic        level_q;
   logic [11:0] level;
-  logic        close_q;
 
   // Hold the groups until their DC bits are decided
   always_ff @(posedge clk or negedge rst_n) begin
@@ -173,18 +175,23 @@
       nrz_q <= 12'd0;
       kind_q <= KIND_IDLE;
       decision_q <= 1'b0;
+      frame_last <= 1'b0;
     end else if (clear) begin
       role_q <= 7'd1;
       flag_q <= 1'b0;
       nrz_q <= 12'd0;
       kind_q <= KIND_IDLE;
       decision_q <= 1'b0;
+      frame_last <= 1'b0;
     end else begin
       role_q <= role_next;
       flag_q <= flag_next;
       nrz_q <= nrz;
       kind_q <= kind;
       decision_q <= decision;
+
+      // Mark the last output cycle of each frame, one stage ahead of chan_frame and close_q
+      frame_last <= frame_start;
     end
   end
 
@@ -213,7 +220,7 @@
       rec_end <= 1'b0;
     end else begin
       level_q <= level[0];
-      chan_bits <= (kind_q != KIND_IDLE) ? level : 12'd0;
+      chan_bits <= (kind_q != KIND_IDLE) ? level ^ {12{polarity}} : 12'd0;
       chan_valid <= kind_q != KIND_IDLE;
       chan_frame <= kind_q == KIND_SYNC0;
       mod_decision <= (kind_q == KIND_SYNC0) & decision_q;
diff -ruN a/rtl/percale_modulator.sv b/rtl/percale_modulator.sv
--- a/rtl/percale_modulator.sv
+++ b/rtl/percale_modulator.sv
@@ -4,10 +4,13 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        rec_start,
+  input  logic        polarity,
   input  logic [7:0]  fb_data,
   input  logic        fb_valid,
   output logic        mod_ready,
   output logic        mod_decision,
+  output logic        frame_last,
+  output logic        closing,
   input  logic        rec_decided,
   input  logic        rec_continue,
   output logic        rec_end,
@@ -37,6 +40,7 @@
   logic        start;
   logic        decided;
   logic        continued;
+  logic        polarity_held;
 
   // Register the sequencer's controls, which arrive from across the die
   always_ff @(posedge clk or negedge rst_n) begin
@@ -121,6 +125,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (start),
+    .polarity       (polarity_held),
     .group_kind     (group_kind),
     .group_units    (group_units),
     .group_dc       (group_tag[5]),
@@ -132,9 +137,21 @@
     .chan_frame     (chan_frame),
     .chan_valid     (chan_valid),
     .mod_decision   (mod_decision),
+    .frame_last     (frame_last),
+    .close_q        (closing),
     .rec_end        (rec_end)
   );
 
+  // Take the mark polarity at the start pulse, two cycles after the sequencer leaves idle,
+  // and keep it to the end of the recording whatever the fabric side does
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      polarity_held <= 1'b0;
+    end else if (rec_start) begin
+      polarity_held <= polarity;
+    end
+  end
+
   // Hold recording from the start pulse to the end pulse
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/percale_regs.sv b/rtl/percale_regs.sv
--- a/rtl/percale_regs.sv
+++ b/rtl/percale_regs.sv
@@ -24,6 +24,7 @@
   output logic        irq,
 
   output logic        record,
+  output logic        mark_polarity,
   output logic        discard_toggle,
   input  logic [4:0]  status,
   input  logic        underrun_toggle,
@@ -44,7 +45,9 @@
   localparam logic [9:0]  CLUSTERS_RECORDED_WORD  = 10'h007;
   localparam logic [9:0]  FRAMING_ERRORS_WORD     = 10'h008;
   localparam logic [9:0]  PARAMETERS_WORD         = 10'h009;
+  localparam logic [9:0]  REVISION_WORD           = 10'h00A;
   localparam logic [31:0] ID_VALUE                = 32'h5045_4E43;
+  localparam logic [7:0]  REVISION_VALUE          = 8'h12;
 
   localparam int UNDERRUN      = 0;
   localparam int STOPPED       = 1;
@@ -60,6 +63,7 @@
   logic        error_phase;
   logic [9:0]  word_address;
   logic [31:0] read_value;
+  logic [7:0]  revision;
 
   logic [4:0]  status_sync;
   logic [6:0]  event_sync;
@@ -108,7 +112,7 @@
     read_value = '0;
     case (word_address)
       ID_WORD:                 read_value = ID_VALUE;
-      CTRL_WORD:               read_value[0] = record;
+      CTRL_WORD:               read_value[1:0] = {mark_polarity, record};
       STATUS_WORD:             read_value[5:0] = {fab_ch_reset, status_sync};
       IRQ_STATUS_WORD:         read_value[5:0] = irq_status;
       IRQ_ENABLE_WORD:         read_value[5:0] = irq_enable;
@@ -116,6 +120,7 @@
       CLUSTERS_RECORDED_WORD:  read_value[15:0] = clusters_recorded;
       FRAMING_ERRORS_WORD:     read_value[15:0] = framing_errors;
       PARAMETERS_WORD:         read_value[3:0] = 4'(PARALLEL_CODEWORDS);
+      REVISION_WORD:           read_value[7:0] = revision;
       default:                 read_value = '0;
     endcase
   end
@@ -128,6 +133,16 @@
     end
   end
 
+  // Hold the revision in tie cells
+  // Each bit has its own tie cell, so that a later revision changes metal and vias only.
+  for (genvar b = 0; b < 8; b++) begin : g_revision
+    percale_tie #(
+      .VALUE (REVISION_VALUE[b])
+    ) u_tie (
+      .q (revision[b])
+    );
+  end
+
   // Synchronize channel status and events
   percale_sync #(
     .WIDTH (5)
@@ -158,18 +173,20 @@
   end
 
   // Compare one stage past the synchronizer. A channel reset clears the
-  // toggles and fab_ch_reset can follow a cycle late, so the extra stage
-  // keeps that change inside the fab_ch_reset window.
+  // fill event toggles and fab_ch_reset can follow a cycle late, so the
+  // extra stage keeps that change inside the fab_ch_reset window. The
+  // recording event toggles keep their values through a channel reset, so
+  // they are not masked and an event raised just before one is kept.
   assign early_count_now = {event_delayed[3], event_delayed[3] ^ event_delayed[2]};
   assign early_count_seen = {event_seen[3], event_seen[3] ^ event_seen[2]};
   assign early_delta = fab_ch_reset ? 2'd0 : early_count_now - early_count_seen;
 
-  assign events[UNDERRUN] = (event_delayed[0] ^ event_seen[0]) & ~fab_ch_reset;
-  assign events[STOPPED] = (event_delayed[1] ^ event_seen[1]) & ~fab_ch_reset;
+  assign events[UNDERRUN] = event_delayed[0] ^ event_seen[0];
+  assign events[STOPPED] = event_delayed[1] ^ event_seen[1];
   assign events[EARLY_TLAST] = |early_delta;
   assign events[MISSING_TLAST] = (event_delayed[4] ^ event_seen[4]) & ~fab_ch_reset;
   assign events[COMMITTED] = (event_delayed[5] ^ event_seen[5]) & ~fab_ch_reset;
-  assign events[RECORDED] = (event_delayed[6] ^ event_seen[6]) & ~fab_ch_reset;
+  assign events[RECORDED] = event_delayed[6] ^ event_seen[6];
 
   // Write control registers
   assign irq_clear = (write_phase && word_address == IRQ_STATUS_WORD) ? ahb_hwdata[5:0] : 6'd0;
@@ -177,6 +194,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       record <= 1'b0;
+      mark_polarity <= 1'b0;
       discard_toggle <= 1'b0;
       irq_enable <= '0;
       irq_status <= '0;
@@ -184,6 +202,7 @@
     end else begin
       if (write_phase && word_address == CTRL_WORD) begin
         record <= ahb_hwdata[0];
+        mark_polarity <= ahb_hwdata[1];
       end
       if (write_phase && word_address == IRQ_ENABLE_WORD) begin
         irq_enable <= ahb_hwdata[5:0];
diff -ruN a/rtl/percale_sequencer.sv b/rtl/percale_sequencer.sv
--- a/rtl/percale_sequencer.sv
+++ b/rtl/percale_sequencer.sv
@@ -3,9 +3,12 @@
 module percale_sequencer (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       event_rst_n,
   input  logic       ch_fab_reset,
 
   input  logic       record,
+  input  logic       mark_polarity,
+  output logic       polarity,
   input  logic       discard_toggle,
   output logic [4:0] status,
   output logic       underrun_toggle,
@@ -31,6 +34,8 @@
   output logic       drain_start_bank,
 
   input  logic       mod_decision,
+  input  logic       mod_frame_last,
+  input  logic       mod_closing,
   input  logic       rec_end,
   input  logic       mod_recording,
   output logic       rec_start,
@@ -85,10 +90,15 @@
   logic       start;
   logic       decide;
   logic       continue_now;
-  logic       stop_now;
   logic       underrun_now;
   logic       launch;
   logic       launch_bank;
+  logic       recorded_pending;
+  logic       stop_pending;
+  logic       underrun_pending;
+  logic       recorded_now;
+  logic       stopped_now;
+  logic       underrun_closed;
 
   logic       ldc_condition;
   logic       bis_condition;
@@ -116,6 +126,15 @@
 
   percale_sync #(
     .WIDTH (1)
+  ) u_polarity_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (mark_polarity),
+    .q     (polarity)
+  );
+
+  percale_sync #(
+    .WIDTH (1)
   ) u_discard_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -140,16 +159,17 @@
   assign discard_taken = discard_request & (record_state == IDLE);
 
   // Ignore fill reports while the fill logic is cleared
-  assign fill_commit_taken = fill_commit & fill_enable & ~ch_fab_reset;
-  assign early_tlast_taken = early_tlast & ~ch_fab_reset;
-  assign missing_tlast_taken = missing_tlast & ~ch_fab_reset;
+  // Refuse them also in the cycle after a discard, because the fill logic raised them before it saw
+  // fill_discard and they belong to the dropped cluster.
+  assign fill_commit_taken = fill_commit & fill_enable & ~ch_fab_reset & ~fill_discard;
+  assign early_tlast_taken = early_tlast & ~ch_fab_reset & ~fill_discard;
+  assign missing_tlast_taken = missing_tlast & ~ch_fab_reset & ~fill_discard;
 
   // Decide start, continue and end
   assign empty = ~committed & ~draining;
   assign start = (record_state == IDLE) & ~discard_request & record_sync & ~wait_restart & (|committed) & ~(|draining);
   assign decide = (record_state == RUNNING) & mod_decision;
   assign continue_now = decide & record_sync & (|committed);
-  assign stop_now = decide & ~record_sync;
   assign underrun_now = decide & record_sync & ~(|committed);
   assign launch = (record_state == STARTING) | continue_now;
   assign launch_bank = (&committed) ? oldest_bank : committed[1];
@@ -281,29 +301,63 @@
     end
   end
 
-  // Toggle events for the register file
-  // Clear them while the fabric side is in reset, so that it restarts from zero without a false event.
+  // Hold the ending events from the decision to the end of frame 123 and of the closing cycle
+  // Each event has a flag of its own that a channel reset clears, so that a reset which clears this strip
+  // before the edge and the modulator after it drops the event instead of raising another one.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      recorded_pending <= 1'b0;
+      stop_pending <= 1'b0;
+      underrun_pending <= 1'b0;
+    end else begin
+      if (decide) begin
+        recorded_pending <= 1'b1;
+      end else if (mod_frame_last) begin
+        recorded_pending <= 1'b0;
+      end
+      if (decide) begin
+        stop_pending <= ~record_sync;
+        underrun_pending <= underrun_now;
+      end else if (mod_closing) begin
+        stop_pending <= 1'b0;
+        underrun_pending <= 1'b0;
+      end
+    end
+  end
+
+  assign recorded_now = recorded_pending & mod_frame_last;
+  assign stopped_now = mod_closing & stop_pending;
+  assign underrun_closed = mod_closing & underrun_pending;
+
+  // Toggle the recording events
+  // Reset them with the fabric side alone, so that an event raised just before a channel reset
+  // still reaches the register file, which does not mask these three.
+  always_ff @(posedge clk or negedge event_rst_n) begin
+    if (!event_rst_n) begin
       underrun_toggle <= 1'b0;
       stopped_toggle <= 1'b0;
+      recorded_toggle <= 1'b0;
+    end else begin
+      underrun_toggle <= underrun_toggle ^ underrun_closed;
+      stopped_toggle <= stopped_toggle ^ stopped_now;
+      recorded_toggle <= recorded_toggle ^ recorded_now;
+    end
+  end
+
+  // Toggle the fill events
+  // Clear them while the fabric side is in reset, so that it restarts from zero without a false event.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       early_tlast_count <= 2'b00;
       missing_tlast_toggle <= 1'b0;
       committed_toggle <= 1'b0;
-      recorded_toggle <= 1'b0;
     end else if (ch_fab_reset) begin
-      underrun_toggle <= 1'b0;
-      stopped_toggle <= 1'b0;
       early_tlast_count <= 2'b00;
       missing_tlast_toggle <= 1'b0;
       committed_toggle <= 1'b0;
-      recorded_toggle <= 1'b0;
     end else begin
-      underrun_toggle <= underrun_toggle ^ underrun_now;
-      stopped_toggle <= stopped_toggle ^ stop_now;
       missing_tlast_toggle <= missing_tlast_toggle ^ missing_tlast_taken;
       committed_toggle <= committed_toggle ^ fill_commit_taken;
-      recorded_toggle <= recorded_toggle ^ decide;
 
       // Count early tlast in Gray code because it can repeat on every beat
       if (early_tlast_taken) begin
diff -ruN a/rtl/percale_tie.sv b/rtl/percale_tie.sv
--- a/rtl/percale_tie.sv
+++ b/rtl/percale_tie.sv
@@ -0,0 +1,19 @@
+// Revision tie cell
+
+module percale_tie #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic q
+);
+
+  if (VALUE) begin : g_high
+    sg13g2_tiehi u_cell (
+      .L_HI (q)
+    );
+  end else begin : g_low
+    sg13g2_tielo u_cell (
+      .L_LO (q)
+    );
+  end
+
+endmodule
