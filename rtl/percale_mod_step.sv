// 17PP encoder cycle

module percale_mod_step (
  input  logic [6:0]  role_in,
  input  logic        flag_in,
  input  logic [48:0] rules,
  input  logic        data_group,
  input  logic        sync_group,
  input  logic        frame_start,
  input  logic        sync_last,
  input  logic [7:0]  sync_units,
  output logic [11:0] nrz,
  output logic [6:0]  role_out,
  output logic        flag_out
);

  // Roles are one-hot: word start after a 0 or a 1, tails of a 00 word, tails of a substitution
  localparam int START0 = 0;
  localparam int START1 = 1;
  localparam int TAIL1 = 2;
  localparam int TAIL2 = 3;
  localparam int TAIL3 = 4;
  localparam int SUB1 = 5;
  localparam int SUB2 = 6;

  logic [3:0]  s0_stay;
  logic [3:0]  s0_to_s1;
  logic [3:0]  open_pair;
  logic [3:0]  substitute;
  logic [3:0]  s1_to_s0;
  logic [3:0]  is_10;
  logic [3:0]  four_unit;
  logic [3:0]  first_s0;
  logic [3:0]  tail_t1;
  logic [3:0]  tail_t2;
  logic [3:0]  middle;
  logic [3:0]  high;
  logic        data_end_00;
  logic [6:0]  role [0:4];
  logic [11:0] data_nrz;
  logic        data_flag;
  logic [11:0] sync_nrz;
  logic        start_previous;

  // Unpack the rules
  assign s0_stay = rules[3:0];
  assign s0_to_s1 = rules[7:4];
  assign open_pair = rules[11:8];
  assign substitute = rules[15:12];
  assign s1_to_s0 = rules[19:16];
  assign is_10 = rules[23:20];
  assign four_unit = rules[27:24];
  assign first_s0 = rules[31:28];
  assign tail_t1 = rules[35:32];
  assign tail_t2 = rules[39:36];
  assign middle = rules[43:40];
  assign high = rules[47:44];
  assign data_end_00 = rules[48];

  // Walk the four units
  assign role[0] = role_in;
  for (genvar k = 0; k < 4; k++) begin : g_unit
    assign role[k + 1][START0] = (role[k][START0] & s0_stay[k]) | (role[k][START1] & s1_to_s0[k])
                                 | (role[k][TAIL1] & ~open_pair[k]) | (role[k][TAIL2] & ~four_unit[k])
                                 | role[k][TAIL3] | role[k][SUB2];
    assign role[k + 1][START1] = (role[k][START0] & s0_to_s1[k]) | (role[k][START1] & is_10[k]);
    assign role[k + 1][TAIL1] = (role[k][START0] | role[k][START1]) & open_pair[k];
    assign role[k + 1][TAIL2] = role[k][TAIL1] & open_pair[k];
    assign role[k + 1][TAIL3] = role[k][TAIL2] & four_unit[k];
    assign role[k + 1][SUB1] = role[k][START0] & substitute[k];
    assign role[k + 1][SUB2] = role[k][SUB1];

    assign data_nrz[11 - 3 * k] = (role[k][START0] & first_s0[k]) | (role[k][TAIL1] & tail_t1[k])
                                  | (role[k][TAIL2] & tail_t2[k]) | role[k][TAIL3];
    assign data_nrz[10 - 3 * k] = (role[k][START0] | role[k][START1]) & middle[k];
    assign data_nrz[9 - 3 * k] = (role[k][START0] & high[k]) | (role[k][START1] & is_10[k]);
  end

  // Flag a frame whose data ends with a termination word
  assign data_flag = data_end_00 & (role[3][START0] | role[3][START1] | role[3][TAIL1]);

  // Sync units carry the last two bits of each channel triple
  for (genvar k = 0; k < 4; k++) begin : g_sync
    if (k == 0) begin : g_flag
      assign sync_nrz[11] = frame_start & flag_in;
    end else begin : g_zero
      assign sync_nrz[11 - 3 * k] = 1'b0;
    end
    assign sync_nrz[10 - 3 * k -: 2] = sync_units[2 * k +: 2];
  end

  // Take the previous channel bit from the frame number's last symbol
  assign start_previous = sync_units[6];

  always_comb begin
    if (data_group) begin
      nrz = data_nrz;
      role_out = role[4];
      flag_out = data_flag;
    end else if (sync_group) begin
      nrz = sync_nrz;
      role_out = sync_last ? {5'b0, start_previous, ~start_previous} : role_in;
      flag_out = flag_in;
    end else begin
      nrz = 12'b0;
      role_out = role_in;
      flag_out = flag_in;
    end
  end

endmodule
