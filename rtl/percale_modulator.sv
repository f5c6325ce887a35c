// 17PP modulator

module percale_modulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_start,
  input  logic [7:0]  fb_data,
  input  logic        fb_valid,
  output logic        mod_ready,
  output logic        mod_decision,
  input  logic        rec_decided,
  input  logic        rec_continue,
  output logic        rec_end,
  output logic [11:0] chan_bits,
  output logic        chan_frame,
  output logic        chan_valid,
  output logic        recording
);

  logic [2:0]  source_kind;
  logic [7:0]  source_units;
  logic        source_dc;
  logic [1:0]  source_dc_pos;
  logic        source_handover;
  logic [1:0]  source_split;
  logic        source_decision;
  logic [2:0]  group_kind;
  logic [7:0]  group_units;
  logic [6:0]  group_tag;
  logic [97:0] rules;
  logic        last_bit;
  logic        sums_valid;
  logic [31:0] pair_sums;
  logic [15:0] previous_sums;
  logic        push_valid;
  logic        push_bit;
  logic        start;
  logic        decided;
  logic        continued;

  // Register the sequencer's controls, which arrive from across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      decided <= 1'b0;
      continued <= 1'b0;
    end else begin
      start <= rec_start;
      decided <= rec_decided;
      continued <= rec_continue;
    end
  end

  // Bytes in, groups of four units out
  percale_mod_source u_source (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_start      (start),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .mod_ready      (mod_ready),
    .rec_decided    (decided),
    .rec_continue   (continued),
    .group_kind     (source_kind),
    .group_units    (source_units),
    .group_dc       (source_dc),
    .group_dc_pos   (source_dc_pos),
    .group_handover (source_handover),
    .group_split    (source_split),
    .group_decision (source_decision)
  );

  // Lookahead window with rules for both DC bit values
  percale_mod_window #(
    .VARIANTS  (2),
    .TAG_WIDTH (7)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_kind   (source_kind),
    .in_units  (source_units),
    .in_dc     (source_dc),
    .in_dc_pos (source_dc_pos),
    .in_tag    ({source_decision, source_dc, source_dc_pos, source_handover, source_split}),
    .kind      (group_kind),
    .units     (group_units),
    .tag       (group_tag),
    .rules     (rules)
  );

  // Eight candidate paths and their segment sums
  percale_mod_candidates u_candidates (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start),
    .group_kind     (group_kind),
    .group_units    (group_units),
    .group_handover (group_tag[2]),
    .group_split    (group_tag[1:0]),
    .rules          (rules),
    .last_bit       (last_bit),
    .sums_valid     (sums_valid),
    .pair_sums      (pair_sums),
    .previous_sums  (previous_sums)
  );

  percale_mod_decision u_decision (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (start),
    .sums_valid    (sums_valid),
    .pair_sums     (pair_sums),
    .previous_sums (previous_sums),
    .last_bit      (last_bit),
    .push_valid    (push_valid),
    .push_bit      (push_bit)
  );

  // Re-encode the decided path for the channel
  percale_mod_final u_final (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (start),
    .group_kind     (group_kind),
    .group_units    (group_units),
    .group_dc       (group_tag[5]),
    .group_dc_pos   (group_tag[4:3]),
    .group_decision (group_tag[6]),
    .push_valid     (push_valid),
    .push_bit       (push_bit),
    .chan_bits      (chan_bits),
    .chan_frame     (chan_frame),
    .chan_valid     (chan_valid),
    .mod_decision   (mod_decision),
    .rec_end        (rec_end)
  );

  // Hold recording from the start pulse to the end pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording <= 1'b0;
    end else if (rec_start) begin
      recording <= 1'b1;
    end else if (rec_end) begin
      recording <= 1'b0;
    end
  end

endmodule
