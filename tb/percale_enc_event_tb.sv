// Sequencer event and discard testbench

`timescale 1ns / 1ps

module percale_enc_event_tb;

  // Stream and output framing
  localparam int CLUSTER_BEATS  = 3501;
  localparam int LDC_BEATS      = 3456;
  localparam int FRAME_CYCLES   = 137;
  localparam int CLUSTER_FRAMES = 124;
  localparam int CLUSTER_CYCLES = FRAME_CYCLES * CLUSTER_FRAMES;
  localparam real FAB_PERIOD_NS = 10.0;

  // DISCARD sweep across a commit
  // ENCODE_WAIT counts ch_clk cycles from the last LDC beat, past the encode phase of every release, and
  // LATE_OFFSET fab_clk edges from the tlast beat, far past the commit.
  localparam int SWEEP_STEPS    = 48;
  localparam int ENCODE_WAIT    = 2600;
  localparam int MIXED_STEPS    = 4;
  localparam int SWITCH_REPEATS = 12;
  localparam int LATE_OFFSET    = 400;

  // A stop clears the record bit here, far ahead of the decision point
  localparam int STOP_POSITION  = 8000;

  // Register map
  localparam logic [11:0] REG_CTRL               = 12'h004;
  localparam logic [11:0] REG_COMMAND            = 12'h008;
  localparam logic [11:0] REG_STATUS             = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS         = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE         = 12'h014;
  localparam logic [11:0] REG_CLUSTERS_COMMITTED = 12'h018;
  localparam logic [11:0] REG_CLUSTERS_RECORDED  = 12'h01C;
  localparam logic [11:0] REG_FRAMING_ERRORS     = 12'h020;
  localparam logic [11:0] REG_PARAMETERS         = 12'h024;

  // STATUS fields
  localparam logic [31:0] ST_RECORDING    = 32'h01;
  localparam logic [31:0] ST_BANKS        = 32'h06;
  localparam logic [31:0] ST_FILLING      = 32'h08;
  localparam logic [31:0] ST_WAIT_RESTART = 32'h10;

  // IRQ_STATUS fields
  localparam logic [31:0] IRQ_UNDERRUN      = 32'h01;
  localparam logic [31:0] IRQ_STOPPED       = 32'h02;
  localparam logic [31:0] IRQ_EARLY_TLAST   = 32'h04;
  localparam logic [31:0] IRQ_MISSING_TLAST = 32'h08;
  localparam logic [31:0] IRQ_COMMITTED     = 32'h10;
  localparam logic [31:0] IRQ_RECORDED      = 32'h20;
  localparam logic [31:0] IRQ_ENDINGS       = 32'h23;
  localparam logic [31:0] IRQ_ALL           = 32'h3F;

  // Sweep outcomes
  localparam int DROPPED   = 0;
  localparam int COMMITTED = 1;
  localparam int WRONG     = 2;

  // Ports of the design
  logic        ch_clk;
  logic        fab_clk;
  logic        ch_rst_n;
  logic        fab_rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [11:0] chan_bits;
  logic        chan_frame;
  logic        chan_valid;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  percale_enc dut (
    .ch_clk        (ch_clk),
    .fab_clk       (fab_clk),
    .ch_rst_n      (ch_rst_n),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .chan_bits     (chan_bits),
    .chan_frame    (chan_frame),
    .chan_valid    (chan_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string       test_name = "discard_sweep";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real         period_ns = 8.695;
  real         reset_ns = 87.0;
  realtime     fab_phase_ns = 0.0;
  longint      watchdog_cycles = 2000000;
  longint      ch_cycle = 0;
  int          error_count = 0;
  bit          finish_request = 0;
  bit          finishing = 0;

  // Verdict

  initial begin : verdict
    wait (finish_request);
    finishing = 1;
    if (error_count == 0) begin
      $display("%s: passed after %0d ch_clk cycles", test_name, ch_cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      // Print the verdict before $error as well, since a simulator can stop there
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("%s failed with %0d errors", test_name, error_count);
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("[%t] ERROR %s", $realtime, message);
    if (error_count == 60)
      finish_request = 1;
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_request = 1;
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 100000) / 100000.0;
  endfunction

  // Clocks

  initial begin : ch_clock
    real low_ns;
    ch_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) ch_clk = 1'b1;
      #(period_ns - low_ns) ch_clk = 1'b0;
    end
  end

  // Start fab_clk at a phase that the seed sets
  initial begin : fab_clock
    int unsigned phase_seed;
    fab_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    fab_phase_ns = 0.5 + real'((phase_seed * 40503 + 7919) % 9000) / 1000.0;
    #(fab_phase_ns);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  realtime last_fab_time = 0.0;

  always @(posedge fab_clk)
    last_fab_time = $realtime;

  always @(posedge ch_clk) begin
    ch_cycle <= ch_cycle + 1;
    if (ch_cycle > watchdog_cycles && !finishing)
      fatal($sformatf("watchdog: %s still running after %0d ch_clk cycles", test_name, ch_cycle));
  end

  task automatic wait_ch(input int cycles);
    repeat (cycles) @(posedge ch_clk);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // Move to 1 ns after a fab_clk edge, where fab_clk inputs change
  task automatic drive_slot();
    realtime since;
    since = $realtime - last_fab_time;
    if (since >= 0.999 && since <= 1.001)
      return;
    if (since < 0.999)
      #(1.0 - since);
    // A caller at the edge itself can run before last_fab_time moves to it
    else if (since > FAB_PERIOD_NS - 0.001)
      #1;
    else begin
      @(posedge fab_clk);
      #1;
    end
  endtask

  function automatic int fab_edges(input realtime from, input realtime to);
    return int'($floor((to - from) / FAB_PERIOD_NS + 0.5));
  endfunction

  // Stream source

  logic [32:0] beat_queue [$];
  longint      beats_taken = 0;
  realtime     last_beat_time = 0.0;

  // Present queued beats and hold each until it is taken
  always @(posedge fab_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      void'(beat_queue.pop_front());
      beats_taken++;
      last_beat_time = $realtime;
    end
    if (!fab_rst_n)
      s_axis_tvalid <= 1'b0;
    else if (s_axis_tvalid && s_axis_tready !== 1'b1)
      s_axis_tvalid <= 1'b1;
    else if (beat_queue.size() != 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_queue[0][31:0];
      s_axis_tlast <= beat_queue[0][32];
    end else
      s_axis_tvalid <= 1'b0;
  end

  // Queue beats first to last of a cluster of random bytes, with tlast on beat 3,500 alone
  task automatic push_beats(input int first, input int last);
    for (int beat = first; beat <= last; beat++)
      beat_queue.push_back({beat == CLUSTER_BEATS - 1, 32'(next_random())});
  endtask

  task automatic push_cluster();
    push_beats(0, CLUSTER_BEATS - 1);
  endtask

  task automatic wait_beats(input longint count, input int limit_cycles);
    int waited;
    waited = 0;
    while (beats_taken < count && !finish_request) begin
      @(posedge fab_clk);
      waited++;
      if (waited > limit_cycles)
        fatal($sformatf("stream stopped: %0d of %0d beats taken after %0d fab_clk cycles",
                        beats_taken, count, waited));
    end
  endtask

  // Channel output

  bit      monitor_on = 0;
  bit      recording = 0;
  bit      idle_fault = 0;
  bit      frame_fault = 0;
  int      position = 0;
  int      frames = 0;
  int      recordings = 0;
  int      endings = 0;
  int      ending_length = 0;
  bit      ending_cut = 0;
  bit      closing_seen = 0;
  int      decision_position = 0;
  realtime closing_time = 0.0;

  // Per cluster of the recording: the edge that ends frame 123's first cycle, and the one that ends its last
  realtime decision_time  [$];
  realtime frame_end_time [$];

  // The edge that starts cycle reset_cycle of the first cluster's frame 123, for a reset placed inside it
  int      reset_cycle = 0;
  event    reset_cycle_start;

  // Each sample at a rising edge of ch_clk is the output cycle that the edge ends
  always @(posedge ch_clk) begin
    if (monitor_on) begin
      if ($isunknown({chan_valid, chan_frame, chan_bits})) begin
        fail($sformatf("unknown channel output: valid %b frame %b bits %b", chan_valid, chan_frame, chan_bits));
      end else if (chan_valid) begin
        if (!recording) begin
          recording = 1;
          position = 0;
          frames = 0;
          closing_seen = 0;
          frame_fault = 0;
          decision_time.delete();
          frame_end_time.delete();
          recordings++;
          note($sformatf("recording %0d started", recordings));
        end
        if (closing_seen && !frame_fault) begin
          frame_fault = 1;
          fail($sformatf("recording %0d: chan_valid high after the closing cycle", recordings));
        end

        // Frames every 137 cycles, and the closing cycle where the next frame would start
        if (chan_frame) begin
          if (position % FRAME_CYCLES != 0 && !frame_fault) begin
            frame_fault = 1;
            fail($sformatf("recording %0d: chan_frame in cycle %0d", recordings, position));
          end
          frames++;
          if (frames % CLUSTER_FRAMES == 0) begin
            decision_time.push_back($realtime);
            decision_position = position;
          end
        end else if (position % FRAME_CYCLES == 0) begin
          if ((frames == 0 || frames % CLUSTER_FRAMES != 0) && !frame_fault) begin
            frame_fault = 1;
            fail($sformatf("recording %0d: no chan_frame in cycle %0d", recordings, position));
          end
          closing_seen = 1;
          closing_time = $realtime;
        end
        if (frames != 0 && frames % CLUSTER_FRAMES == 0 && position == decision_position + FRAME_CYCLES - 1)
          frame_end_time.push_back($realtime);
        if (reset_cycle > 0 && decision_time.size() == 1 && position == decision_position + reset_cycle - 1)
          -> reset_cycle_start;
        position++;
        idle_fault = 0;
      end else begin
        if (recording) begin
          recording = 0;
          endings++;
          ending_length = position;
          ending_cut = !closing_seen;
          note($sformatf("recording %0d ended after %0d cycles%s", recordings, position,
                         closing_seen ? "" : ", before its closing cycle"));
        end
        if ((chan_frame || chan_bits != 12'd0) && !idle_fault) begin
          idle_fault = 1;
          fail($sformatf("chan_frame %b, chan_bits %h while chan_valid is low", chan_frame, chan_bits));
        end
      end
    end
  end

  task automatic wait_recording_start(input int limit_cycles);
    int waited;
    int number;
    number = recordings;
    waited = 0;
    while (recordings == number && !finish_request) begin
      @(posedge ch_clk);
      waited++;
      if (waited > limit_cycles)
        fatal($sformatf("no recording started within %0d ch_clk cycles", limit_cycles));
    end
  endtask

  task automatic wait_recording_end(input int limit_cycles);
    int waited;
    waited = 0;
    while (recording && !finish_request) begin
      @(posedge ch_clk);
      waited++;
      if (waited > limit_cycles)
        fatal($sformatf("recording %0d still running after %0d ch_clk cycles", recordings, limit_cycles));
    end
  endtask

  task automatic wait_position(input int target);
    while (recording && position < target && !finish_request)
      @(posedge ch_clk);
  endtask

  // Interrupt line

  realtime irq_rises [$];

  always @(posedge irq)
    if (monitor_on)
      irq_rises.push_back($realtime);

  // The event reaches IRQ_STATUS three to four fab_clk cycles after the output edge that raises it, and irq
  // follows one cycle later, so irq rises at the fourth or fifth fab_clk edge after that output edge
  function automatic void check_rise(input string label, input realtime rise, input realtime reference,
                                     input string reference_text);
    real delay;
    delay = rise - reference;
    if (delay > 3.0 * FAB_PERIOD_NS - 0.05 && delay <= 5.0 * FAB_PERIOD_NS + 0.05)
      note($sformatf("%s: irq rose %0.1f ns after %s", label, delay, reference_text));
    else if (delay < 0.0)
      fail($sformatf("%s: irq rose %0.1f ns before %s, 30 to 50 ns after it expected",
                     label, -delay, reference_text));
    else
      fail($sformatf("%s: irq rose %0.1f ns after %s, 30 to 50 ns expected", label, delay, reference_text));
  endfunction

  // AHB-Lite manager

  realtime transfer_end_time = 0.0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;

    // Address phase
    drive_slot();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;

    // Data phase
    waits = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 8) begin
        fatal($sformatf("AHB 0x%03h: no response after 8 wait states", address));
        break;
      end
    end
    read_data = ahb_hrdata;
    transfer_end_time = $realtime;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB 0x%03h: ERROR response", address));
    if (!write && $isunknown(read_data))
      fail($sformatf("AHB read 0x%03h: unknown data %h", address, read_data));
    #1;
    ahb_hwdata = 32'h0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic set_record(input bit value);
    reg_write(REG_CTRL, {31'd0, value});
    wait_fab(8);
  endtask

  task automatic wait_bank_committed(input int limit_cycles);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & ST_BANKS) != 0 || finish_request)
        break;
      if ($realtime - start > limit_cycles * FAB_PERIOD_NS) begin
        fatal($sformatf("STATUS 0x%02h: no bank committed within %0d fab_clk cycles", status, limit_cycles));
        break;
      end
    end
  endtask

  // Resets

  task automatic power_on_reset();
    ch_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_fab(20);
    wait_ch(random_range(1, 20));
    ch_rst_n = 1'b1;
    wait_fab(random_range(1, 4));
    #1;
    fab_rst_n = 1'b1;
    wait_fab(2);
    monitor_on = 1;
    wait_fab(10);
    note("out of reset");
  endtask

  // Hold ch_rst_n for the specification's minimum length
  task automatic channel_reset_pulse();
    ch_rst_n = 1'b0;
    #(reset_ns);
    ch_rst_n = 1'b1;
  endtask

  // DISCARD swept across a commit

  // Fill a cluster up to its last beat: beats 0 to 3,499 taken, the encode phase over and the BIS phase waiting
  // for beat 3,500. With older set, a whole cluster goes first and is committed before the held one's raw phase ends.
  task automatic fill_to_last_beat(input bit older);
    longint base;
    logic [31:0] status;
    base = beats_taken;
    if (older)
      push_cluster();
    push_beats(0, CLUSTER_BEATS - 2);
    if (older) begin
      wait_bank_committed(30000);
      wait_fab(10);
    end
    wait_beats(base + (older ? CLUSTER_BEATS : 0) + LDC_BEATS, 30000);
    wait_ch(ENCODE_WAIT);
    if (beats_taken != base + (older ? CLUSTER_BEATS : 0) + CLUSTER_BEATS - 1)
      fatal($sformatf("%0d beats of the held cluster taken %0d ch_clk cycles after its last LDC beat, 3,500 expected",
                      beats_taken - base - (older ? CLUSTER_BEATS : 0), ENCODE_WAIT));
    reg_read(REG_STATUS, status);
    if ((status & (ST_FILLING | ST_RECORDING)) != ST_FILLING || ((status & ST_BANKS) != 0) != older)
      fatal($sformatf("STATUS 0x%02h before beat 3,500: FILLING and %s expected", status,
                      older ? "one committed bank" : "no committed bank"));
  endtask

  // Send beat 3,500 and write DISCARD so that its data phase ends offset fab_clk edges after the edge that takes
  // the beat. Returns the outcome and, where a commit was seen, the edge of its irq counted from that beat.
  task automatic discard_step(input bit older, input int offset, input string label, output int outcome,
                              output int commit_edges);
    logic [31:0] committed_before;
    logic [31:0] framing_before;
    logic [31:0] events;
    logic [31:0] committed_after;
    logic [31:0] framing_after;
    logic [31:0] status;
    realtime     beat_time;
    int          write_edges;
    int          waited;
    bit          recorded;
    string       text;

    fill_to_last_beat(older);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_read(REG_CLUSTERS_COMMITTED, committed_before);
    reg_read(REG_FRAMING_ERRORS, framing_before);
    irq_rises.delete();

    // Send beat 3,500 after a random number of fab_clk cycles, so that each step meets ch_clk at another phase,
    // and time the write from the edge that takes it
    wait_fab(random_range(0, 7));
    push_beats(CLUSTER_BEATS - 1, CLUSTER_BEATS - 1);
    while (beat_queue.size() != 0 && !finish_request)
      @(posedge fab_clk);
    beat_time = last_beat_time;
    waited = fab_edges(beat_time, $realtime);
    if (offset - 2 < waited)
      fatal($sformatf("%s: DISCARD planned %0d edges after the tlast beat, too early to reach", label, offset));
    wait_fab(offset - 2 - waited);
    #1;
    reg_write(REG_COMMAND, 32'h1);
    write_edges = fab_edges(beat_time, transfer_end_time);
    if (write_edges != offset)
      fatal($sformatf("%s: DISCARD ended %0d fab_clk edges after the tlast beat, %0d planned", label, write_edges,
                      offset));

    // Read the outcome once both the commit and the command are long over
    waited = (offset > LATE_OFFSET ? offset : LATE_OFFSET) + 40 - fab_edges(beat_time, $realtime);
    if (waited > 0)
      wait_fab(waited);
    reg_read(REG_IRQ_STATUS, events);
    reg_read(REG_CLUSTERS_COMMITTED, committed_after);
    reg_read(REG_FRAMING_ERRORS, framing_after);
    reg_read(REG_STATUS, status);
    commit_edges = irq_rises.size() != 0 ? fab_edges(beat_time, irq_rises[0]) : -1;

    // The cluster must not be recorded once the record bit is set
    set_record(1'b1);
    wait_ch(150);
    recorded = recording || endings != recordings;
    set_record(1'b0);
    if (recorded) begin
      wait_recording_end(2 * CLUSTER_CYCLES);
      wait_fab(20);
    end

    if (committed_after == committed_before)
      text = "unchanged";
    else if (committed_after == committed_before + 1)
      text = "+1";
    else
      text = $sformatf("%0d to %0d", committed_before, committed_after);
    text = $sformatf("IRQ_STATUS 0x%02h, CLUSTERS_COMMITTED %s, STATUS 0x%02h", events, text, status);
    if (recorded)
      text = {text, ", recorded once RECORD was set"};
    if (framing_after != framing_before || (events & (IRQ_EARLY_TLAST | IRQ_MISSING_TLAST)) != 0) begin
      outcome = WRONG;
      fail($sformatf("%s: DISCARD %0d edges after tlast raised a framing event: %s, FRAMING_ERRORS %0d to %0d",
                     label, offset, text, framing_before, framing_after));
    end else if ((events & IRQ_COMMITTED) == 0 && committed_after == committed_before
                 && (status & ST_BANKS) == 0 && !recorded) begin
      outcome = DROPPED;
      note($sformatf("%s: DISCARD %0d edges after tlast: dropped before its commit", label, offset));
    end else if ((events & IRQ_COMMITTED) != 0 && committed_after == committed_before + 1
                 && (status & ST_BANKS) == 0 && !recorded) begin
      outcome = COMMITTED;
      note($sformatf("%s: DISCARD %0d edges after tlast: committed (irq %0d edges after tlast), then dropped",
                     label, offset, commit_edges));
    end else if ((status & ST_BANKS) != 0 || recorded) begin
      outcome = WRONG;
      fail($sformatf("%s: DISCARD %0d edges after tlast: committed and kept: %s", label, offset, text));
    end else begin
      outcome = WRONG;
      fail($sformatf("%s: DISCARD %0d edges after tlast: COMMITTED and its count disagree: %s", label, offset, text));
    end
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic run_discard_sweep(input bit older);
    int outcome [SWEEP_STEPS];
    int latency;
    int first_offset;
    int calibration;
    int first_committed;
    int last_dropped;
    int dropped;
    int committed;
    int wrong;
    logic [31:0] data;

    power_on_reset();
    reg_read(REG_PARAMETERS, data);
    note($sformatf("PARALLEL_CODEWORDS %0d%s", data, older ? ", an older cluster committed in each step" : ""));
    reg_write(REG_IRQ_ENABLE, IRQ_COMMITTED);

    // Calibrate the commit from the tlast beat, with DISCARD long after it
    discard_step(older, LATE_OFFSET, "calibration", calibration, latency);
    if (calibration != COMMITTED || latency < 0)
      fatal("calibration: the cluster was not committed and dropped by a late DISCARD");
    first_offset = latency - 6 - SWEEP_STEPS / 2;
    note($sformatf("commit seen on irq %0d fab_clk edges after the tlast beat, DISCARD swept from %0d to %0d edges",
                   latency, first_offset, first_offset + SWEEP_STEPS - 1));
    if (first_offset < 3)
      fatal("commit too soon after the tlast beat for the sweep");

    // Sweep one fab_clk edge a step
    for (int step = 0; step < SWEEP_STEPS && !finish_request; step++)
      discard_step(older, first_offset + step, $sformatf("step %0d of %0d", step + 1, SWEEP_STEPS),
                   outcome[step], latency);

    // Dropped early, committed late, and few steps of either order between them
    dropped = 0;
    committed = 0;
    wrong = 0;
    first_committed = -1;
    last_dropped = -1;
    for (int step = 0; step < SWEEP_STEPS; step++)
      case (outcome[step])
        DROPPED: begin
          dropped++;
          last_dropped = step;
        end
        COMMITTED: begin
          committed++;
          if (first_committed < 0)
            first_committed = step;
        end
        default: wrong++;
      endcase
    note($sformatf("%0d steps dropped before the commit, %0d committed then dropped, %0d wrong",
                   dropped, committed, wrong));
    if (outcome[0] != DROPPED || outcome[SWEEP_STEPS - 1] != COMMITTED || first_committed < 0) begin
      fail("the sweep did not run from a DISCARD before the commit to one after it");
      return;
    end
    if (last_dropped - first_committed + 1 > MIXED_STEPS)
      fail($sformatf("outcomes out of order over steps %0d to %0d, at most %0d expected",
                     first_committed + 1, last_dropped + 1, MIXED_STEPS));

    // Repeat the offsets next to the switch at other phases, since a fault there can be as narrow as one
    // ch_clk cycle and a single pass meets it at one phase only
    for (int repeat_step = 0; repeat_step < SWITCH_REPEATS && !finish_request; repeat_step++)
      discard_step(older, first_offset + first_committed - 2 + repeat_step % 4,
                   $sformatf("repeat %0d of %0d", repeat_step + 1, SWITCH_REPEATS), calibration, latency);
  endtask

  // Events at the end of a cluster's frame 123 and of the closing cycle

  // Read the events and the count inside a cluster's frame 123, after its decision edge and before its last cycle
  task automatic check_in_frame_123(input int cluster, input logic [31:0] mask, input logic [31:0] recorded_count);
    logic [31:0] events;
    logic [31:0] count;
    realtime     last_cycle;
    while (decision_time.size() <= cluster && recording && !finish_request)
      @(posedge ch_clk);
    if (decision_time.size() <= cluster) begin
      fail($sformatf("cluster %0d: recording ended before its frame 123", cluster + 1));
      return;
    end
    last_cycle = decision_time[cluster] + (FRAME_CYCLES - 1) * period_ns;
    wait_fab(4);
    reg_read(REG_IRQ_STATUS, events);
    reg_read(REG_CLUSTERS_RECORDED, count);
    if (transfer_end_time > last_cycle)
      fatal($sformatf("cluster %0d: reads in frame 123 ended after its last cycle", cluster + 1));
    if ((events & mask) != 0)
      fail($sformatf("cluster %0d: IRQ_STATUS 0x%02h in frame 123, before its last cycle was output",
                     cluster + 1, events));
    if (count != recorded_count)
      fail($sformatf("cluster %0d: CLUSTERS_RECORDED %0d in frame 123, %0d until its last cycle is output",
                     cluster + 1, count, recorded_count));
  endtask

  task automatic check_registers(input string label, input logic [31:0] events_expected,
                                 input logic [31:0] recorded_expected);
    logic [31:0] events;
    logic [31:0] count;
    reg_read(REG_IRQ_STATUS, events);
    reg_read(REG_CLUSTERS_RECORDED, count);
    if ((events & IRQ_ENDINGS) != events_expected)
      fail($sformatf("%s: IRQ_STATUS 0x%02h, 0x%02h expected in its bits 5, 1 and 0", label, events, events_expected));
    if (count != recorded_expected)
      fail($sformatf("%s: CLUSTERS_RECORDED %0d, %0d expected", label, count, recorded_expected));
  endtask

  task automatic prepare_recording(input int clusters, input logic [31:0] enable, output logic [31:0] recorded_count);
    for (int c = 0; c < clusters; c++)
      push_cluster();
    wait_bank_committed(30000);
    wait_fab(10);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_IRQ_ENABLE, enable);
    reg_read(REG_CLUSTERS_RECORDED, recorded_count);
    irq_rises.delete();
  endtask

  // End one cluster as a stop or an underrun, once with irq on RECORDED and once on the ending's event
  task automatic run_event_end(input bit underrun);
    logic [31:0] ending;
    logic [31:0] count;
    logic [31:0] status;
    string       name;
    ending = underrun ? IRQ_UNDERRUN : IRQ_STOPPED;
    name = underrun ? "UNDERRUN" : "STOPPED";
    power_on_reset();
    for (int pass = 0; pass < 2 && !finish_request; pass++) begin
      note($sformatf("%s recording, irq on %s", underrun ? "underrun" : "stop", pass == 0 ? "RECORDED" : name));
      set_record(1'b0);
      prepare_recording(1, pass == 0 ? IRQ_RECORDED : ending, count);
      set_record(1'b1);
      wait_recording_start(500);
      if (!underrun) begin
        wait_position(STOP_POSITION);
        set_record(1'b0);
      end
      check_in_frame_123(0, IRQ_ENDINGS, count);
      wait_recording_end(2 * CLUSTER_CYCLES);
      wait_fab(30);
      if (ending_cut || ending_length != CLUSTER_CYCLES + 1 || frame_end_time.size() != 1)
        fatal($sformatf("recording of %0d cycles, %0d expected", ending_length, CLUSTER_CYCLES + 1));
      else if (irq_rises.size() != 1)
        fail($sformatf("%s: irq rose %0d times, once expected", pass == 0 ? "RECORDED" : name, irq_rises.size()));
      else if (pass == 0)
        check_rise("RECORDED", irq_rises[0], frame_end_time[0], "the last cycle of frame 123 was output");
      else
        check_rise(name, irq_rises[0], closing_time, "the closing cycle was output");
      check_registers($sformatf("after the %s", underrun ? "underrun" : "stop"), IRQ_RECORDED | ending, count + 1);
      reg_read(REG_STATUS, status);
      if (((status & ST_WAIT_RESTART) != 0) != underrun)
        fail($sformatf("STATUS 0x%02h after the %s", status, underrun ? "underrun" : "stop"));
    end
  endtask

  // Record two clusters in one recording, each with its own RECORDED
  task automatic run_event_pair();
    logic [31:0] count;
    power_on_reset();

    // RECORDED of each cluster, cleared as it is seen, and an underrun at the end
    note("two clusters, irq on RECORDED");
    prepare_recording(2, IRQ_RECORDED, count);
    set_record(1'b1);
    wait_recording_start(500);
    for (int c = 0; c < 2 && !finish_request; c++) begin
      check_in_frame_123(c, IRQ_ENDINGS, count + c);
      while (irq_rises.size() <= c && !finish_request
             && !(frame_end_time.size() > c && $realtime > frame_end_time[c] + 100.0 * FAB_PERIOD_NS))
        @(posedge fab_clk);
      if (irq_rises.size() > c) begin
        reg_write(REG_IRQ_STATUS, IRQ_RECORDED);
        wait_fab(3);
        if (irq !== 1'b0)
          fail("irq still high after RECORDED was cleared");
      end
    end
    wait_recording_end(3 * CLUSTER_CYCLES);
    wait_fab(30);
    if (ending_cut || ending_length != 2 * CLUSTER_CYCLES + 1 || frame_end_time.size() != 2)
      fatal($sformatf("recording of %0d cycles, %0d expected", ending_length, 2 * CLUSTER_CYCLES + 1));
    else if (irq_rises.size() != 2)
      fail($sformatf("RECORDED: irq rose %0d times, twice expected", irq_rises.size()));
    else
      for (int c = 0; c < 2; c++)
        check_rise($sformatf("RECORDED of cluster %0d", c + 1), irq_rises[c], frame_end_time[c],
                   "the last cycle of its frame 123 was output");
    check_registers("after two clusters", IRQ_UNDERRUN, count + 2);

    // No ending event between the clusters, and a stop at the end
    note("two clusters, irq on STOPPED and UNDERRUN");
    set_record(1'b0);
    prepare_recording(2, IRQ_STOPPED | IRQ_UNDERRUN, count);
    set_record(1'b1);
    wait_recording_start(500);
    check_in_frame_123(0, IRQ_ENDINGS, count);
    wait_position(CLUSTER_CYCLES + STOP_POSITION);
    set_record(1'b0);
    check_in_frame_123(1, IRQ_STOPPED | IRQ_UNDERRUN, count + 1);
    wait_recording_end(3 * CLUSTER_CYCLES);
    wait_fab(30);
    if (ending_cut || ending_length != 2 * CLUSTER_CYCLES + 1)
      fatal($sformatf("recording of %0d cycles, %0d expected", ending_length, 2 * CLUSTER_CYCLES + 1));
    else if (irq_rises.size() != 1)
      fail($sformatf("STOPPED: irq rose %0d times, once expected", irq_rises.size()));
    else
      check_rise("STOPPED", irq_rises[0], closing_time, "the closing cycle was output");
    check_registers("after the stop", IRQ_RECORDED | IRQ_STOPPED, count + 2);
  endtask

  // Cut a recording with ch_rst_n in cycle 1 to 136 of frame 123, or in the closing cycle (cycle 137 from the
  // decision cycle). With skewed set, the modulator's closing flag is held through the edge that ends the closing
  // cycle while the reset clears the sequencer, as when the clear reaches the east strip after that edge.
  task automatic reset_trial(input int cycle, input bit stop, input bit skewed);
    logic [31:0] recorded_count;
    logic [31:0] committed_before;
    logic [31:0] committed_after;
    logic [31:0] status;
    bit          closing;
    real         delay;
    string       label;

    closing = cycle == FRAME_CYCLES;
    if (closing && skewed)
      label = "ch_rst_n in the closing cycle, modulator cleared after its edge";
    else if (closing)
      label = "ch_rst_n in the closing cycle";
    else
      label = $sformatf("ch_rst_n in cycle %0d of frame 123", cycle);
    note($sformatf("%s, record bit %s", label, stop ? "cleared" : "set"));
    set_record(1'b0);
    prepare_recording(1, IRQ_ENDINGS, recorded_count);
    reg_read(REG_CLUSTERS_COMMITTED, committed_before);
    set_record(1'b1);
    wait_recording_start(500);
    if (stop) begin
      wait_position(STOP_POSITION);
      set_record(1'b0);
    end

    // Fall inside the cycle, away from both of its edges
    reset_cycle = cycle;
    @(reset_cycle_start);
    reset_cycle = 0;
    delay = 0.3 + (period_ns - 0.6) * random_fraction();
    #(delay);
    // The forced register exists by name in the RTL alone, so the skewed trial is built only where
    // EVENT_RTL_HIERARCHY is defined, and a netlist bench leaves it out.
    if (skewed) begin
`ifdef EVENT_RTL_HIERARCHY
      force dut.u_modulator.u_final.close_q = 1'b1;
      fork
        channel_reset_pulse();
        begin
          @(posedge ch_clk);
          #1;
          force dut.u_modulator.u_final.close_q = 1'b0;
          @(posedge ch_clk);
          @(posedge ch_clk);
          #1;
          release dut.u_modulator.u_final.close_q;
        end
      join
`else
      fatal("reset_skew needs the RTL hierarchy, built with EVENT_RTL_HIERARCHY defined");
`endif
    end else begin
      channel_reset_pulse();
    end
    wait_fab(40);

    if (!ending_cut || ending_length != decision_position + cycle)
      fatal($sformatf("%s: the recording ended after %0d cycles, %0d expected", label, ending_length,
                      decision_position + cycle));
    if (closing) begin
      if (irq_rises.size() != 1)
        fail($sformatf("%s: irq rose %0d times, once for RECORDED expected", label, irq_rises.size()));
      else
        check_rise($sformatf("%s, RECORDED", label), irq_rises[0], frame_end_time[0],
                   "the last cycle of frame 123 was output");
    end else if (irq_rises.size() != 0) begin
      fail($sformatf("%s: irq rose %0.1f ns after the decision edge, no event expected", label,
                     irq_rises[0] - decision_time[0]));
    end
    check_registers(label, closing ? IRQ_RECORDED : 0, recorded_count + (closing ? 1 : 0));
    reg_read(REG_CLUSTERS_COMMITTED, committed_after);
    reg_read(REG_STATUS, status);
    if (committed_after != committed_before)
      fail($sformatf("%s: CLUSTERS_COMMITTED %0d to %0d", label, committed_before, committed_after));
    if ((status & (ST_RECORDING | ST_BANKS | ST_WAIT_RESTART)) != (stop ? 32'h0 : ST_WAIT_RESTART))
      fail($sformatf("%s: STATUS 0x%02h, %s expected", label, status,
                     stop ? "no recording, bank or WAIT_RESTART" : "WAIT_RESTART alone"));
  endtask

  task automatic run_reset_frame();
    power_on_reset();
    reset_trial(1, 1'b0, 1'b0);
    reset_trial(random_range(2, FRAME_CYCLES - 2), 1'b1, 1'b0);
    reset_trial(FRAME_CYCLES - 1, 1'b0, 1'b0);
  endtask

  task automatic run_reset_closing();
    power_on_reset();
    reset_trial(FRAME_CYCLES, 1'b0, 1'b0);
    reset_trial(FRAME_CYCLES, 1'b1, 1'b0);
  endtask

  task automatic run_reset_skew();
    power_on_reset();
    reset_trial(FRAME_CYCLES, 1'b0, 1'b1);
    reset_trial(FRAME_CYCLES, 1'b1, 1'b1);
  endtask

  // Main sequence

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Idle inputs
    ch_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tlast = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'h0;

    // Run selection
    if (!$value$plusargs("test=%s", test_name))
      test_name = "discard_sweep";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h6A09_E667 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    #1;
    reset_ns = 10.0 * period_ns > 8.0 * FAB_PERIOD_NS ? 10.0 * period_ns : 8.0 * FAB_PERIOD_NS;
    note($sformatf("seed %0d, ch_clk %0.3f ns, fab_clk %0.1f ns at phase %0.3f ns, ch_rst_n pulses %0.3f ns",
                   seed, period_ns, FAB_PERIOD_NS, fab_phase_ns, reset_ns));

    watchdog_cycles = test_name == "discard_sweep_older" ? 2000000 : test_name == "discard_sweep" ? 1200000 : 250000;
    case (test_name)
      "discard_sweep":       run_discard_sweep(1'b0);
      "discard_sweep_older": run_discard_sweep(1'b1);
      "event_stop":          run_event_end(1'b0);
      "event_underrun":      run_event_end(1'b1);
      "event_pair":          run_event_pair();
      "reset_frame":         run_reset_frame();
      "reset_closing":       run_reset_closing();
      "reset_skew":          run_reset_skew();
      default:               fatal($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may start afterwards
    wait_ch(500);
    if (recording)
      fail("a recording runs at the end of the test");
    finish_request = 1;
  end

endmodule
