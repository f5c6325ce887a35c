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
@@ -67,6 +67,8 @@
 
   // Register file to sequencer
   logic         record;
+  logic         mark_polarity;
+  logic         polarity;
   logic         discard_toggle;
   logic [4:0]   status;
   logic         underrun_toggle;
@@ -219,6 +221,7 @@
     .ahb_hrdata           (ahb_hrdata),
     .irq                  (irq),
     .record               (record),
+    .mark_polarity        (mark_polarity),
     .discard_toggle       (discard_toggle),
     .status               (status),
     .underrun_toggle      (underrun_toggle),
@@ -308,6 +311,8 @@
     .rst_n                (ch_rst_sync_n),
     .ch_fab_reset         (ch_fab_reset),
     .record               (record),
+    .mark_polarity        (mark_polarity),
+    .polarity             (polarity),
     .discard_toggle       (discard_toggle),
     .status               (status),
     .underrun_toggle      (underrun_toggle),
@@ -383,6 +388,7 @@
     .clk          (mod_clk),
     .rst_n        (ch_rst_sync_n),
     .rec_start    (rec_start),
+    .polarity     (polarity),
     .fb_data      (fb_data),
     .fb_valid     (fb_valid),
     .mod_ready    (mod_ready),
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
@@ -213,7 +214,7 @@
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
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        rec_start,
+  input  logic        polarity,
   input  logic [7:0]  fb_data,
   input  logic        fb_valid,
   output logic        mod_ready,
@@ -37,6 +38,7 @@
   logic        start;
   logic        decided;
   logic        continued;
+  logic        polarity_held;
 
   // Register the sequencer's controls, which arrive from across the die
   always_ff @(posedge clk or negedge rst_n) begin
@@ -121,6 +123,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (start),
+    .polarity       (polarity_held),
     .group_kind     (group_kind),
     .group_units    (group_units),
     .group_dc       (group_tag[5]),
@@ -135,6 +138,16 @@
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
@@ -177,6 +192,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       record <= 1'b0;
+      mark_polarity <= 1'b0;
       discard_toggle <= 1'b0;
       irq_enable <= '0;
       irq_status <= '0;
@@ -184,6 +200,7 @@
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
@@ -6,6 +6,8 @@
   input  logic       ch_fab_reset,
 
   input  logic       record,
+  input  logic       mark_polarity,
+  output logic       polarity,
   input  logic       discard_toggle,
   output logic [4:0] status,
   output logic       underrun_toggle,
@@ -115,6 +117,15 @@
   );
 
   percale_sync #(
+    .WIDTH (1)
+  ) u_polarity_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (mark_polarity),
+    .q     (polarity)
+  );
+
+  percale_sync #(
     .WIDTH (1)
   ) u_discard_sync (
     .clk   (clk),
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
