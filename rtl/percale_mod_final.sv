// Final 17PP encoder and channel outputs

module percale_mod_final #(
  parameter int DELAY = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  group_kind,
  input  logic [7:0]  group_units,
  input  logic        group_dc,
  input  logic [1:0]  group_dc_pos,
  input  logic        group_decision,
  input  logic        push_valid,
  input  logic        push_bit,
  output logic [11:0] chan_bits,
  output logic        chan_frame,
  output logic        chan_valid,
  output logic        mod_decision,
  output logic        rec_end
);

  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_SYNC0 = 3'd1;
  localparam logic [2:0] KIND_SYNC1 = 3'd2;
  localparam logic [2:0] KIND_SYNC2 = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_CLOSE = 3'd5;

  logic [2:0]  delay_kind [0:DELAY-2];
  logic [7:0]  delay_units [0:DELAY-2];
  logic        delay_dc [0:DELAY-2];
  logic [1:0]  delay_dc_pos [0:DELAY-2];
  logic        delay_decision [0:DELAY-2];
  logic [2:0]  entry_kind;
  logic [7:0]  entry_units;
  logic        entry_decision;
  logic [3:0]  dc_queue;
  logic [2:0]  dc_count;
  logic        pop;
  logic [7:0]  filled_units;
  logic [2:0]  kind;
  logic [7:0]  units;
  logic        decision;
  logic [48:0] rules;
  logic        data_group;
  logic        sync_group;
  logic        frame_start;
  logic        sync_last;
  logic [11:0] nrz;
  logic [6:0]  role_next;
  logic        flag_next;
  logic [6:0]  role_q;
  logic        flag_q;
  logic [11:0] nrz_q;
  logic [2:0]  kind_q;
  logic        decision_q;
  logic        level_q;
  logic [11:0] level;
  logic        close_q;

  // Hold the groups until their DC bits are decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DELAY - 1; s++) begin
        delay_kind[s] <= KIND_IDLE;
        delay_units[s] <= 8'd0;
        delay_dc[s] <= 1'b0;
        delay_dc_pos[s] <= 2'd0;
        delay_decision[s] <= 1'b0;
      end
    end else begin
      delay_kind[0] <= group_kind;
      delay_units[0] <= group_units;
      delay_dc[0] <= group_dc;
      delay_dc_pos[0] <= group_dc_pos;
      delay_decision[0] <= group_decision;
      for (int s = 1; s < DELAY - 1; s++) begin
        delay_kind[s] <= delay_kind[s - 1];
        delay_units[s] <= delay_units[s - 1];
        delay_dc[s] <= delay_dc[s - 1];
        delay_dc_pos[s] <= delay_dc_pos[s - 1];
        delay_decision[s] <= delay_decision[s - 1];
      end
    end
  end

  // Queue the decided DC bits in order
  assign pop = delay_dc[DELAY - 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_queue <= 4'd0;
      dc_count <= 3'd0;
    end else if (clear) begin
      dc_queue <= 4'd0;
      dc_count <= 3'd0;
    end else begin
      if (pop) begin
        dc_queue <= {1'b0, dc_queue[3:1]};
      end
      if (push_valid) begin
        dc_queue[2'(dc_count - {2'b0, pop})] <= push_bit;
      end
      dc_count <= dc_count + {2'b0, push_valid} - {2'b0, pop};

      // Check that every DC slot finds its decided bit waiting
      assert (!pop || (dc_count != 3'd0));
      assert (!push_valid || pop || (dc_count != 3'd4));
    end
  end

  // Fill the DC slot as the group enters the window
  for (genvar k = 0; k < 4; k++) begin : g_fill
    assign filled_units[2 * k + 1] = delay_units[DELAY - 2][2 * k + 1];
    assign filled_units[2 * k] = (pop && (delay_dc_pos[DELAY - 2] == k[1:0])) ? dc_queue[0] : delay_units[DELAY - 2][2 * k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_kind <= KIND_IDLE;
      entry_units <= 8'd0;
      entry_decision <= 1'b0;
    end else begin
      entry_kind <= delay_kind[DELAY - 2];
      entry_units <= filled_units;
      entry_decision <= delay_decision[DELAY - 2];
    end
  end

  percale_mod_window #(
    .VARIANTS  (1),
    .TAG_WIDTH (1)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_kind   (entry_kind),
    .in_units  (entry_units),
    .in_dc     (1'b0),
    .in_dc_pos (2'd0),
    .in_tag    (entry_decision),
    .kind      (kind),
    .units     (units),
    .tag       (decision),
    .rules     (rules)
  );

  // Decode the group
  assign data_group = kind == KIND_DATA;
  assign sync_group = (kind == KIND_SYNC0) | (kind == KIND_SYNC1) | (kind == KIND_SYNC2) | (kind == KIND_CLOSE);
  assign frame_start = (kind == KIND_SYNC0) | (kind == KIND_CLOSE);
  assign sync_last = kind == KIND_SYNC2;

  // Encode the chosen path
  percale_mod_step u_step (
    .role_in     (role_q),
    .flag_in     (flag_q),
    .rules       (rules),
    .data_group  (data_group),
    .sync_group  (sync_group),
    .frame_start (frame_start),
    .sync_last   (sync_last),
    .sync_units  (units),
    .nrz         (nrz),
    .role_out    (role_next),
    .flag_out    (flag_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role_q <= 7'd1;
      flag_q <= 1'b0;
      nrz_q <= 12'd0;
      kind_q <= KIND_IDLE;
      decision_q <= 1'b0;
    end else if (clear) begin
      role_q <= 7'd1;
      flag_q <= 1'b0;
      nrz_q <= 12'd0;
      kind_q <= KIND_IDLE;
      decision_q <= 1'b0;
    end else begin
      role_q <= role_next;
      flag_q <= flag_next;
      nrz_q <= nrz;
      kind_q <= kind;
      decision_q <= decision;
    end
  end

  // Convert to NRZI levels from level 0
  assign level[11] = level_q ^ nrz_q[11];
  for (genvar t = 10; t >= 0; t--) begin : g_level
    assign level[t] = level[t + 1] ^ nrz_q[t];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 1'b0;
      chan_bits <= 12'd0;
      chan_valid <= 1'b0;
      chan_frame <= 1'b0;
      mod_decision <= 1'b0;
      close_q <= 1'b0;
      rec_end <= 1'b0;
    end else if (clear) begin
      level_q <= 1'b0;
      chan_bits <= 12'd0;
      chan_valid <= 1'b0;
      chan_frame <= 1'b0;
      mod_decision <= 1'b0;
      close_q <= 1'b0;
      rec_end <= 1'b0;
    end else begin
      level_q <= level[0];
      chan_bits <= (kind_q != KIND_IDLE) ? level : 12'd0;
      chan_valid <= kind_q != KIND_IDLE;
      chan_frame <= kind_q == KIND_SYNC0;
      mod_decision <= (kind_q == KIND_SYNC0) & decision_q;
      close_q <= kind_q == KIND_CLOSE;
      rec_end <= close_q;
    end
  end

endmodule
