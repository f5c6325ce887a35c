// Cluster sequencer

module percale_sequencer #(
  parameter int PARALLEL_CODEWORDS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_east_n,
  input  logic       event_rst_n,
  input  logic       ch_fab_reset,

  input  logic       record,
  input  logic       mark_polarity,
  output logic       polarity,
  input  logic       discard_toggle,
  output logic [4:0] status,
  output logic       underrun_toggle,
  output logic       stopped_toggle,
  output logic [1:0] early_tlast_count,
  output logic       missing_tlast_toggle,
  output logic       committed_toggle,
  output logic       recorded_toggle,

  input  logic       fifo_nonempty,
  input  logic       fill_busy,
  input  logic [1:0] fill_phase,
  input  logic       fill_commit,
  input  logic       early_tlast,
  input  logic       missing_tlast,
  output logic       fill_enable,
  output logic       fill_bank,
  output logic       fill_discard,

  input  logic       drain_busy,
  input  logic       drain_done,
  output logic       drain_start,
  output logic       drain_start_bank,

  input  logic       mod_decision,
  input  logic       mod_frame_last,
  input  logic       mod_closing,
  input  logic       rec_end,
  input  logic       mod_recording,
  output logic       rec_start,
  output logic       rec_decided,
  output logic       rec_continue,

  output logic       ldc_clock_enable,
  output logic       bis_clock_enable,
  output logic       bank0_clock_enable,
  output logic       bank1_clock_enable,
  output logic       frame_clock_enable,
  output logic       mod_clock_enable,

  input  logic       remainder_load_next,
  input  logic       remainder_load_now,
  input  logic [1:0] fill_write_next,
  input  logic [1:0] fill_write_now,
  input  logic [7:0] capture_load_next,
  input  logic [7:0] capture_load_now,
  input  logic [1:0] landing_load_next,
  input  logic [1:0] landing_load_now,
  input  logic       picket_load_next,
  input  logic       picket_load_now,
  output logic [PARALLEL_CODEWORDS-1:0] remainder_load_enable,
  output logic [1:0] write_load_enable,
  output logic [7:0] capture_load_enable,
  output logic [1:0] landing_load_enable,
  output logic       picket_load_enable
);

  typedef enum logic [1:0] {
    IDLE     = 2'b00,
    STARTING = 2'b01,
    RUNNING  = 2'b11,
    ENDING   = 2'b10
  } record_state_t;

  localparam logic [1:0] PHASE_ENCODE = 2'd2;
  localparam logic [1:0] PHASE_BIS = 2'd3;

  record_state_t record_state;
  record_state_t record_state_next;

  logic       record_sync;
  logic       discard_sync;
  logic       discard_delayed;
  logic       discard_seen;
  logic       discard_request;
  logic       discard_taken;

  logic       fill_commit_taken;
  logic       early_tlast_taken;
  logic       missing_tlast_taken;

  logic [1:0] committed;
  logic [1:0] committed_next;
  logic [1:0] draining;
  logic [1:0] draining_next;
  logic [1:0] empty;
  logic       oldest_bank;
  logic       drain_head;
  logic       fill_enable_next;
  logic       fill_bank_next;
  logic       wait_restart;
  logic       recording;
  logic       filling;

  logic       start;
  logic       decide;
  logic       continue_now;
  logic       underrun_now;
  logic       launch;
  logic       launch_bank;
  logic       recorded_pending;
  logic       stop_pending;
  logic       underrun_pending;
  logic       recorded_now;
  logic       stopped_now;
  logic       underrun_closed;

  logic       ldc_condition;
  logic       bis_condition;
  logic [1:0] bank_condition;
  logic       frame_condition;
  logic       mod_condition;
  logic [1:0] ldc_history;
  logic [1:0] bis_history;
  logic [3:0] bank0_history;
  logic [3:0] bank1_history;
  logic [1:0] frame_history;
  logic [1:0] mod_history;

  // Synchronize the record bit and discard command
  // Reset the record synchronizer to set, so that a channel reset never looks like a cleared bit and arms the side.
  percale_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_record_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (record),
    .q     (record_sync)
  );

  percale_sync #(
    .WIDTH (1)
  ) u_polarity_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mark_polarity),
    .q     (polarity)
  );

  percale_sync #(
    .WIDTH (1)
  ) u_discard_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (discard_toggle),
    .q     (discard_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_delayed <= 1'b0;
      discard_seen <= 1'b0;
    end else begin
      discard_delayed <= discard_sync;
      discard_seen <= discard_delayed;
    end
  end

  // Compare one stage past the synchronizer. A fabric reset clears the toggle
  // and ch_fab_reset can follow a cycle late, so the extra stage keeps that
  // change inside the ch_fab_reset window.
  assign discard_request = (discard_delayed ^ discard_seen) & ~ch_fab_reset;
  assign discard_taken = discard_request & (record_state == IDLE);

  // Ignore fill reports while the fill logic is cleared
  // Refuse them also in the cycle after a discard, because the fill logic raised them before it saw
  // fill_discard and they belong to the dropped cluster.
  assign fill_commit_taken = fill_commit & fill_enable & ~ch_fab_reset & ~fill_discard;
  assign early_tlast_taken = early_tlast & ~ch_fab_reset & ~fill_discard;
  assign missing_tlast_taken = missing_tlast & ~ch_fab_reset & ~fill_discard;

  // Decide start, continue and end
  assign empty = ~committed & ~draining;
  assign start = (record_state == IDLE) & ~discard_request & record_sync & ~wait_restart & (|committed) & ~(|draining);
  assign decide = (record_state == RUNNING) & mod_decision;
  assign continue_now = decide & record_sync & (|committed);
  assign underrun_now = decide & record_sync & ~(|committed);
  assign launch = (record_state == STARTING) | continue_now;
  assign launch_bank = (&committed) ? oldest_bank : committed[1];

  always_comb begin
    record_state_next = record_state;
    case (record_state)
      IDLE: begin
        if (start) begin
          record_state_next = STARTING;
        end
      end
      STARTING: begin
        record_state_next = RUNNING;
      end
      RUNNING: begin
        if (decide && !continue_now) begin
          record_state_next = ENDING;
        end
      end
      ENDING: begin
        if (rec_end) begin
          record_state_next = IDLE;
        end
      end
      default: begin
        record_state_next = IDLE;
      end
    endcase
  end

  // Track bank states
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      committed_next[bank] = committed[bank];
      if (fill_commit_taken && fill_bank == 1'(bank)) begin
        committed_next[bank] = 1'b1;
      end
      if (launch && launch_bank == 1'(bank)) begin
        committed_next[bank] = 1'b0;
      end
      if (discard_taken) begin
        committed_next[bank] = 1'b0;
      end
      draining_next[bank] = draining[bank];
      if (launch && launch_bank == 1'(bank)) begin
        draining_next[bank] = 1'b1;
      end
      if (drain_done && drain_head == 1'(bank)) begin
        draining_next[bank] = 1'b0;
      end
    end
  end

  // Assign the lowest empty bank to the fill
  always_comb begin
    fill_enable_next = fill_enable;
    fill_bank_next = fill_bank;
    if (ch_fab_reset || fill_commit_taken) begin
      fill_enable_next = 1'b0;
    end else if (!fill_enable && (|empty)) begin
      fill_enable_next = 1'b1;
      fill_bank_next = ~empty[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= IDLE;
      committed <= 2'b00;
      draining <= 2'b00;
      oldest_bank <= 1'b0;
      drain_head <= 1'b0;
      fill_enable <= 1'b0;
      fill_bank <= 1'b0;
      wait_restart <= 1'b1;
      recording <= 1'b0;
      filling <= 1'b0;
    end else begin
      record_state <= record_state_next;
      committed <= committed_next;
      draining <= draining_next;
      fill_enable <= fill_enable_next;
      fill_bank <= fill_bank_next;
      recording <= (record_state_next != IDLE);
      filling <= fill_busy;

      // Keep the commit order
      if (fill_commit_taken) begin
        oldest_bank <= committed_next[~fill_bank] ? ~fill_bank : fill_bank;
      end

      // Retire drains in the order they were started
      if (drain_done) begin
        drain_head <= ~drain_head;
      end else if (launch && !(|draining)) begin
        drain_head <= launch_bank;
      end

      // Disarm on underrun, arm on a clear record bit
      if (underrun_now) begin
        wait_restart <= 1'b1;
      end else if (!record_sync) begin
        wait_restart <= 1'b0;
      end
    end
  end

  assign status = {wait_restart, filling, committed, recording};

  // Issue pulses to the fill, drain and output units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_discard <= 1'b0;
      drain_start <= 1'b0;
      drain_start_bank <= 1'b0;
      rec_start <= 1'b0;
      rec_decided <= 1'b0;
      rec_continue <= 1'b0;
    end else begin
      fill_discard <= discard_taken;
      drain_start <= launch;
      rec_start <= (record_state == STARTING);
      rec_decided <= decide;
      rec_continue <= continue_now;
      if (launch) begin
        drain_start_bank <= launch_bank;
      end
    end
  end

  // Hold the ending events from the decision to the end of frame 123 and of the closing cycle
  // Each event has a flag of its own that a channel reset clears, so that a reset which clears this strip
  // before the edge and the modulator after it drops the event instead of raising another one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded_pending <= 1'b0;
      stop_pending <= 1'b0;
      underrun_pending <= 1'b0;
    end else begin
      if (decide) begin
        recorded_pending <= 1'b1;
      end else if (mod_frame_last) begin
        recorded_pending <= 1'b0;
      end
      if (decide) begin
        stop_pending <= ~record_sync;
        underrun_pending <= underrun_now;
      end else if (mod_closing) begin
        stop_pending <= 1'b0;
        underrun_pending <= 1'b0;
      end
    end
  end

  assign recorded_now = recorded_pending & mod_frame_last;
  assign stopped_now = mod_closing & stop_pending;
  assign underrun_closed = mod_closing & underrun_pending;

  // Toggle the recording events
  // Reset them with the fabric side alone, so that an event raised just before a channel reset
  // still reaches the register file, which does not mask these three.
  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      underrun_toggle <= 1'b0;
      stopped_toggle <= 1'b0;
      recorded_toggle <= 1'b0;
    end else begin
      underrun_toggle <= underrun_toggle ^ underrun_closed;
      stopped_toggle <= stopped_toggle ^ stopped_now;
      recorded_toggle <= recorded_toggle ^ recorded_now;
    end
  end

  // Toggle the fill events
  // Clear them while the fabric side is in reset, so that it restarts from zero without a false event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_tlast_count <= 2'b00;
      missing_tlast_toggle <= 1'b0;
      committed_toggle <= 1'b0;
    end else if (ch_fab_reset) begin
      early_tlast_count <= 2'b00;
      missing_tlast_toggle <= 1'b0;
      committed_toggle <= 1'b0;
    end else begin
      missing_tlast_toggle <= missing_tlast_toggle ^ missing_tlast_taken;
      committed_toggle <= committed_toggle ^ fill_commit_taken;

      // Count early tlast in Gray code because it can repeat on every beat
      if (early_tlast_taken) begin
        early_tlast_count <= {early_tlast_count[0], ~early_tlast_count[1]};
      end
    end
  end

  // Decide the gate enables
  assign ldc_condition = fill_busy | fifo_nonempty | ch_fab_reset | discard_taken;
  assign bis_condition = (fill_phase == PHASE_ENCODE) | (fill_phase == PHASE_BIS);
  assign bank_condition[0] = (fill_enable_next & ~fill_bank_next) | draining_next[0];
  assign bank_condition[1] = (fill_enable_next & fill_bank_next) | draining_next[1];
  assign frame_condition = drain_busy | (record_state_next != IDLE);
  assign mod_condition = mod_recording | (record_state_next != IDLE);

  // Register the enables and hold them after the condition falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ldc_history <= '0;
      bis_history <= '0;
      bank0_history <= '0;
      bank1_history <= '0;
      frame_history <= '0;
      mod_history <= '0;
      ldc_clock_enable <= 1'b0;
      bis_clock_enable <= 1'b0;
      bank0_clock_enable <= 1'b0;
      bank1_clock_enable <= 1'b0;
      frame_clock_enable <= 1'b0;
      mod_clock_enable <= 1'b0;
    end else begin
      ldc_history <= {ldc_history[0], ldc_condition};
      bis_history <= {bis_history[0], bis_condition};
      bank0_history <= {bank0_history[2:0], bank_condition[0]};
      bank1_history <= {bank1_history[2:0], bank_condition[1]};
      frame_history <= {frame_history[0], frame_condition};
      mod_history <= {mod_history[0], mod_condition};
      ldc_clock_enable <= ldc_condition | (|ldc_history);
      bis_clock_enable <= bis_condition | (|bis_history);
      bank0_clock_enable <= bank_condition[0] | (|bank0_history);
      bank1_clock_enable <= bank_condition[1] | (|bank1_history);
      frame_clock_enable <= frame_condition | (|frame_history);
      mod_clock_enable <= mod_condition | (|mod_history);
    end
  end

  // Register the load gate enables
  // Each flop takes its unit's load for the next cycle, or the present one
  // while the unit's regional gate is closed, because the unit's registers
  // then keep their values through the edge. The bank write registers follow
  // the fill port, which the LDC clock drives. The frame builder's enables
  // are released with the east strip's reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_load_enable <= '0;
      write_load_enable <= '0;
      capture_load_enable <= '0;
    end else begin
      remainder_load_enable <= {PARALLEL_CODEWORDS{ldc_clock_enable ? remainder_load_next : remainder_load_now}};
      write_load_enable <= ldc_clock_enable ? fill_write_next : fill_write_now;
      capture_load_enable[3:0] <= bank0_clock_enable ? capture_load_next[3:0] : capture_load_now[3:0];
      capture_load_enable[7:4] <= bank1_clock_enable ? capture_load_next[7:4] : capture_load_now[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_east_n) begin
    if (!rst_east_n) begin
      landing_load_enable <= '0;
      picket_load_enable <= 1'b0;
    end else begin
      landing_load_enable <= frame_clock_enable ? landing_load_next : landing_load_now;
      picket_load_enable <= frame_clock_enable ? picket_load_next : picket_load_now;
    end
  end

  // Check bank use and handshakes
  /* verilator lint_off SYNCASYNCNET */
  no_fill_on_busy_bank: assert property (@(posedge clk) disable iff (!rst_n)
    fill_enable |-> !committed[fill_bank] && !draining[fill_bank]);

  drain_done_when_draining: assert property (@(posedge clk) disable iff (!rst_n)
    drain_done |-> |draining);

  decision_when_running: assert property (@(posedge clk) disable iff (!rst_n)
    mod_decision |-> record_state == RUNNING);
  /* verilator lint_on SYNCASYNCNET */

endmodule
