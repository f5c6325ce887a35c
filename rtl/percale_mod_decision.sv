// DC-control decision

module percale_mod_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        sums_valid,
  input  logic [31:0] pair_sums,
  input  logic [15:0] previous_sums,
  output logic        last_bit,
  output logic        push_valid,
  output logic        push_bit
);

  // Pairs compared: 0-1, 0-2, 0-3, 1-2, 1-3
  localparam int COMPARES = 5;
  localparam int FIRST [0:COMPARES-1] = '{0, 0, 0, 1, 1};
  localparam int SECOND [0:COMPARES-1] = '{1, 2, 3, 2, 3};

  logic signed [8:0]  total [0:3];
  logic               difference_negative_q [0:COMPARES-1];
  logic               difference_zero_q [0:COMPARES-1];
  logic signed [9:0]  pair_negated_q [0:COMPARES-1];
  logic signed [7:0]  previous_q [0:1];
  logic               decide_q;
  logic signed [15:0] rds_q;
  logic [1:0]         decided_count;
  logic               rds_small;
  logic signed [9:0]  twice;
  logic [COMPARES-1:0] no_greater;
  logic               win_0;
  logic               win_1;
  logic               chosen;
  logic signed [15:0] rds_next [0:1];

  // Add the two segments of each pair
  for (genvar p = 0; p < 4; p++) begin : g_total
    assign total[p] = 9'($signed(previous_sums[8 * (p / 2) +: 8])) + 9'($signed(pair_sums[8 * p +: 8]));
  end

  // Prepare each comparison of |R + A| with |R + B| as the sign of (A - B)(2R + A + B)
  for (genvar c = 0; c < COMPARES; c++) begin : g_prepare
    logic signed [9:0] difference;
    logic signed [9:0] pair_sum;

    assign difference = 10'(total[FIRST[c]]) - 10'(total[SECOND[c]]);
    assign pair_sum = 10'(total[FIRST[c]]) + 10'(total[SECOND[c]]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_negative_q[c] <= 1'b0;
        difference_zero_q[c] <= 1'b0;
        pair_negated_q[c] <= 10'sd0;
      end else if (sums_valid) begin
        difference_negative_q[c] <= difference[9];
        difference_zero_q[c] <= difference == 10'sd0;
        pair_negated_q[c] <= -pair_sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q[0] <= 8'sd0;
      previous_q[1] <= 8'sd0;
      decide_q <= 1'b0;
    end else begin
      if (sums_valid) begin
        previous_q[0] <= previous_sums[7:0];
        previous_q[1] <= previous_sums[15:8];
      end
      decide_q <= sums_valid & ~clear;
    end
  end

  // Compare the magnitudes
  assign rds_small = (rds_q[15:8] == 8'h00) | (rds_q[15:8] == 8'hff);
  assign twice = {rds_q[8:0], 1'b0};

  // Beyond the small range the sign of 2R decides, since |A + B| is at most 276
  for (genvar c = 0; c < COMPARES; c++) begin : g_compare
    logic sum_negative;
    logic sum_zero;

    assign sum_negative = rds_small ? (twice < pair_negated_q[c]) : rds_q[15];
    assign sum_zero = rds_small & (twice == pair_negated_q[c]);
    assign no_greater[c] = difference_zero_q[c] | sum_zero | (difference_negative_q[c] ^ sum_negative);
  end

  // Pick the first pair with the smallest magnitude
  assign win_0 = no_greater[0] & no_greater[1] & no_greater[2];
  assign win_1 = ~no_greater[0] & no_greater[3] & no_greater[4];
  assign chosen = ~(win_0 | win_1);

  // Advance the running sum by the decided segment, saturating at 16 bits
  for (genvar x = 0; x < 2; x++) begin : g_advance
    logic signed [16:0] sum;

    assign sum = 17'(rds_q) + 17'(previous_q[x]);
    assign rds_next[x] = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rds_q <= 16'sd0;
      last_bit <= 1'b0;
      decided_count <= 2'd0;
      push_valid <= 1'b0;
      push_bit <= 1'b0;
    end else if (clear) begin
      rds_q <= 16'sd0;
      last_bit <= 1'b0;
      decided_count <= 2'd0;
      push_valid <= 1'b0;
      push_bit <= 1'b0;
    end else if (decide_q) begin
      rds_q <= rds_next[chosen];
      last_bit <= chosen;
      decided_count <= (decided_count == 2'd2) ? 2'd2 : decided_count + 2'd1;
      push_valid <= decided_count == 2'd2;
      push_bit <= chosen;
    end else begin
      push_valid <= 1'b0;
    end
  end

endmodule
