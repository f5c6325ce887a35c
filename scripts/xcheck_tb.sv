// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CH_HALF = 4.3475ns;
  localparam realtime FAB_HALF = 5ns;
  localparam realtime RESET_LENGTH = 87ns;
  localparam int CYCLES = 400;

  logic        ch_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        ch_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  wire         s_axis_tready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire  [11:0] chan_bits;
  wire         chan_frame;
  wire         chan_valid;
  wire  [9:0]  scan_out;

  // Keep the stream and the bus idle, and scan off
  percale_enc dut (
    .ch_clk        (ch_clk),
    .fab_clk       (fab_clk),
    .ch_rst_n      (ch_rst_n),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .chan_bits     (chan_bits),
    .chan_frame    (chan_frame),
    .chan_valid    (chan_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  always #CH_HALF ch_clk = ~ch_clk;
  always #FAB_HALF fab_clk = ~fab_clk;

  // Apply both resets for exactly the minimum length
  // ch_rst_n is asynchronous. fab_rst_n is asserted so that it is released 1 ns after a fab_clk edge,
  // as the fabric releases it synchronously.
  realtime fab_release;
  bit released = 1'b0;

  initial begin
    fab_release = 1ns + 2 * FAB_HALF * $ceil((RESET_LENGTH - FAB_HALF) / (2 * FAB_HALF)) + FAB_HALF;
    ch_rst_n = 1'b0;
    #(fab_release - RESET_LENGTH) fab_rst_n = 1'b0;
  end

  initial begin
    #RESET_LENGTH ch_rst_n = 1'b1;
  end

  initial begin
    wait (!fab_rst_n);
    #RESET_LENGTH fab_rst_n = 1'b1;
    wait (ch_rst_n);
    released = 1'b1;
    $display("resets: ch_rst_n released at %0.1f ns, fab_rst_n at %0.1f ns", RESET_LENGTH, $realtime);
  end

  // Check that registers start unknown, before the fabric reset and the first fab_clk edge
  initial begin
    #1ns;
    $display("XCHECK start s_axis_tready %s", $isunknown(s_axis_tready) ? "unknown" : "known");
  end

  // Count unknown values in the middle of every cycle after both resets
  int fab_unknown [4];
  int ch_unknown [2];
  realtime fab_first [4];
  realtime ch_first [2];
  int fab_checked = 0;
  int ch_checked = 0;
  string fab_names [4] = '{"s_axis_tready", "ahb_hreadyout", "ahb_hresp", "irq"};
  string ch_names [2] = '{"chan_valid", "chan_frame"};
  wire [3:0] fab_outputs = {irq, ahb_hresp, ahb_hreadyout, s_axis_tready};
  wire [1:0] ch_outputs = {chan_frame, chan_valid};

  initial begin
    wait (released);
    repeat (CYCLES) begin
      @(negedge fab_clk);
      fab_checked++;
      foreach (fab_names[i]) begin
        if ($isunknown(fab_outputs[i])) begin
          if (fab_unknown[i] == 0) fab_first[i] = $realtime;
          fab_unknown[i]++;
        end
      end
    end
  end

  initial begin
    wait (released);
    repeat (CYCLES) begin
      @(negedge ch_clk);
      ch_checked++;
      foreach (ch_names[i]) begin
        if ($isunknown(ch_outputs[i])) begin
          if (ch_unknown[i] == 0) ch_first[i] = $realtime;
          ch_unknown[i]++;
        end
      end
      if (ch_checked % 100 == 0) $display("checked %0d ch_clk cycles", ch_checked);
    end
  end

  // Report each output, the gate probes first
  event report_gates;
  bit checking = 1'b1;

  initial begin
    wait (released);
    wait (ch_checked == CYCLES && fab_checked == CYCLES);
    checking = 1'b0;
    -> report_gates;
    #1ns;
    foreach (fab_names[i])
      $display("XCHECK %s clock fab_clk cycles %0d unknown %0d first %0.1f ns",
               fab_names[i], fab_checked, fab_unknown[i], fab_unknown[i] ? fab_first[i] : 0);
    foreach (ch_names[i])
      $display("XCHECK %s clock ch_clk cycles %0d unknown %0d first %0.1f ns",
               ch_names[i], ch_checked, ch_unknown[i], ch_unknown[i] ? ch_first[i] : 0);
    $display("XCHECK DONE");
    $finish;
  end

endmodule

// Gated clock probe
// Bound into the clock gate cell, so that every gate of the RTL or of a netlist has one. The gated clock is
// sampled 1 ns after each edge of either clock, from the release of both resets to the end of the check.
module xcheck_gate_probe (
  input logic GCLK
);

  int samples = 0;
  int unknown = 0;
  realtime first = 0;

  task automatic sample();
    if (xcheck_tb.released && xcheck_tb.checking) begin
      samples++;
      if ($isunknown(GCLK)) begin
        if (unknown == 0) first = $realtime;
        unknown++;
      end
    end
  endtask

  always begin
    @(xcheck_tb.ch_clk);
    #1ns;
    sample();
  end

  always begin
    @(xcheck_tb.fab_clk);
    #1ns;
    sample();
  end

  initial begin
    @(xcheck_tb.report_gates);
    $display("XCHECK gate %m samples %0d unknown %0d first %0.1f ns", samples, unknown, unknown ? first : 0);
  end

endmodule

bind sg13g2_slgcp_1 xcheck_gate_probe u_xcheck_probe (.GCLK(GCLK));
