// DC-control candidate encoders

module percale_mod_candidates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  group_kind,
  input  logic [7:0]  group_units,
  input  logic        group_handover,
  input  logic [1:0]  group_split,
  input  logic [97:0] rules,
  input  logic        last_bit,
  output logic        sums_valid,
  output logic [31:0] pair_sums,
  output logic [15:0] previous_sums
);

  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_SYNC0 = 3'd1;
  localparam logic [2:0] KIND_SYNC1 = 3'd2;
  localparam logic [2:0] KIND_SYNC2 = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_CLOSE = 3'd5;

  logic              data_group;
  logic              sync_group;
  logic              frame_start;
  logic              sync_last;
  logic [6:0]        role_q [0:7];
  logic              flag_q [0:7];
  logic [11:0]       nrz_q [0:7];
  logic              level_q [0:7];
  logic [7:0]        ones_q [0:7];
  logic signed [7:0] sum_q [0:7];
  logic signed [5:0] head_sum [0:7];
  logic signed [5:0] tail_sum [0:7];
  logic              handover_b;
  logic [1:0]        split_b;
  logic              counted_b;
  logic              handover_c;
  logic [1:0]        split_c;
  logic              counted_c;
  logic [3:0]        head_mask;
  logic [3:0]        tail_mask;
  logic signed [7:0] pair_q [0:3];
  logic signed [7:0] previous_q [0:1];

  // Decode the group
  assign data_group = group_kind == KIND_DATA;
  assign sync_group = (group_kind == KIND_SYNC0) | (group_kind == KIND_SYNC1)
                      | (group_kind == KIND_SYNC2) | (group_kind == KIND_CLOSE);
  assign frame_start = (group_kind == KIND_SYNC0) | (group_kind == KIND_CLOSE);
  assign sync_last = group_kind == KIND_SYNC2;

  // Candidate i assumes the three undecided DC bits d[j-2], d[j-1], d[j] equal i[2:0]. At the
  // group that holds the first unit of segment j + 1, candidate {x, y, z} takes over the state of
  // candidate {w, x, y}, where w = last_bit is the DC bit decided most recently.

  // Stage A: channel bits
  for (genvar i = 0; i < 8; i++) begin : g_encode
    logic [6:0]  role_start;
    logic        flag_start;
    logic [11:0] nrz;
    logic [6:0]  role_next;
    logic        flag_next;

    assign role_start = group_handover ? role_q[{last_bit, i[2], i[1]}] : role_q[i];
    assign flag_start = group_handover ? flag_q[{last_bit, i[2], i[1]}] : flag_q[i];

    percale_mod_step u_step (
      .role_in     (role_start),
      .flag_in     (flag_start),
      .rules       (rules[49 * i[0] +: 49]),
      .data_group  (data_group),
      .sync_group  (sync_group),
      .frame_start (frame_start),
      .sync_last   (sync_last),
      .sync_units  (group_units),
      .nrz         (nrz),
      .role_out    (role_next),
      .flag_out    (flag_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        role_q[i] <= 7'd1;
        flag_q[i] <= 1'b0;
        nrz_q[i] <= 12'd0;
      end else if (clear) begin
        role_q[i] <= 7'd1;
        flag_q[i] <= 1'b0;
        nrz_q[i] <= 12'd0;
      end else begin
        role_q[i] <= role_next;
        flag_q[i] <= flag_next;
        nrz_q[i] <= nrz;
      end
    end
  end

  // Delay the group controls to stages B and C
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_b <= 1'b0;
      split_b <= 2'd0;
      counted_b <= 1'b0;
      handover_c <= 1'b0;
      split_c <= 2'd0;
      counted_c <= 1'b0;
    end else begin
      handover_b <= group_handover;
      split_b <= group_split;
      counted_b <= group_kind != KIND_IDLE;
      handover_c <= handover_b;
      split_c <= split_b;
      counted_c <= counted_b;
    end
  end

  // Stage B: NRZI levels, counted as ones per unit
  for (genvar i = 0; i < 8; i++) begin : g_level
    logic        level_start;
    logic [11:0] level;
    logic [7:0]  ones;

    assign level_start = handover_b ? level_q[{last_bit, i[2], i[1]}] : level_q[i];
    assign level[11] = level_start ^ nrz_q[i][11];
    for (genvar t = 10; t >= 0; t--) begin : g_prefix
      assign level[t] = level[t + 1] ^ nrz_q[i][t];
    end
    for (genvar k = 0; k < 4; k++) begin : g_ones
      assign ones[2 * k +: 2] = {1'b0, level[11 - 3 * k]} + {1'b0, level[10 - 3 * k]} + {1'b0, level[9 - 3 * k]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level_q[i] <= 1'b0;
        ones_q[i] <= 8'd0;
      end else if (clear) begin
        level_q[i] <= 1'b0;
        ones_q[i] <= 8'd0;
      end else begin
        level_q[i] <= level[0];
        ones_q[i] <= ones;
      end
    end
  end

  // Stage C: split the group at the segment start
  for (genvar k = 0; k < 4; k++) begin : g_mask
    assign head_mask[k] = counted_c & handover_c & (k < split_c);
    assign tail_mask[k] = counted_c & ~(handover_c & (k < split_c));
  end

  for (genvar i = 0; i < 8; i++) begin : g_sum
    logic signed [5:0] unit_sum [0:3];

    // Convert ones to a level sum of -3, -1, 1 or 3
    for (genvar k = 0; k < 4; k++) begin : g_unit
      assign unit_sum[k] = $signed({3'b0, ones_q[i][2 * k +: 2], 1'b0}) - 6'sd3;
    end
    assign head_sum[i] = (head_mask[0] ? unit_sum[0] : 6'sd0) + (head_mask[1] ? unit_sum[1] : 6'sd0)
                       + (head_mask[2] ? unit_sum[2] : 6'sd0) + (head_mask[3] ? unit_sum[3] : 6'sd0);
    assign tail_sum[i] = (tail_mask[0] ? unit_sum[0] : 6'sd0) + (tail_mask[1] ? unit_sum[1] : 6'sd0)
                      + (tail_mask[2] ? unit_sum[2] : 6'sd0) + (tail_mask[3] ? unit_sum[3] : 6'sd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q[i] <= 8'sd0;
      end else if (clear) begin
        sum_q[i] <= 8'sd0;
      end else if (handover_c) begin
        sum_q[i] <= 8'(tail_sum[i]);
      end else begin
        sum_q[i] <= sum_q[i] + 8'(tail_sum[i]);
      end
    end
  end

  // Close the old segment of each survivor at a hand-over. The units ahead of the split do not
  // depend on the new bit, so candidate {x, y, 0} stands for both values of it.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_q[p] <= 8'sd0;
      end else if (clear) begin
        pair_q[p] <= 8'sd0;
      end else if (handover_c) begin
        pair_q[p] <= sum_q[{last_bit, p[1], p[0]}] + 8'(head_sum[2 * p]);
      end
    end
    assign pair_sums[8 * p +: 8] = pair_q[p];
  end

  for (genvar x = 0; x < 2; x++) begin : g_previous
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_q[x] <= 8'sd0;
      end else if (clear) begin
        previous_q[x] <= 8'sd0;
      end else if (handover_c) begin
        previous_q[x] <= pair_q[{last_bit, x[0]}];
      end
    end
    assign previous_sums[8 * x +: 8] = previous_q[x];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= handover_c & ~clear;
    end
  end

endmodule
