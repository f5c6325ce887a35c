// 17PP unit rules

module percale_mod_rules (
  input  logic [17:0] units,
  input  logic [8:1]  present,
  output logic [48:0] rules
);

  logic [1:0] unit [0:8];
  logic [3:0] is_11;
  logic [3:0] is_10;
  logic [3:0] is_01;
  logic [3:0] is_00;
  logic [3:0] starts_01;
  logic [3:0] substitute;
  logic [3:0] s0_stay;
  logic [3:0] s0_to_s1;
  logic [3:0] open_pair;
  logic [3:0] s1_to_s0;
  logic [3:0] four_unit;
  logic [3:0] first_s0;
  logic [3:0] tail_t1;
  logic [3:0] tail_t2;
  logic [3:0] middle;
  logic [3:0] high;
  logic       data_end_00;

  // Split the window into units
  for (genvar k = 0; k < 9; k++) begin : g_unit
    assign unit[k] = units[2 * k +: 2];
  end

  for (genvar k = 0; k < 4; k++) begin : g_rule
    logic [1:0] b;
    logic [1:0] c;
    logic [1:0] d;
    logic [1:0] e;
    logic       f_high;
    logic       b_present;
    logic       c_present;
    logic       d_present;
    logic       e_present;
    logic       f_present;
    logic       middle_00;

    assign b = unit[k + 1];
    assign c = unit[k + 2];
    assign d = unit[k + 3];
    assign e = unit[k + 4];
    assign f_high = unit[k + 5][1];
    assign b_present = present[k + 1];
    assign c_present = present[k + 2];
    assign d_present = present[k + 3];
    assign e_present = present[k + 4];
    assign f_present = present[k + 5];

    // Decode the unit itself
    assign is_11[k] = unit[k] == 2'b11;
    assign is_10[k] = unit[k] == 2'b10;
    assign is_01[k] = unit[k] == 2'b01;
    assign is_00[k] = unit[k] == 2'b00;

    // Check whether the word after a 11 01 11 run begins with 01
    assign starts_01[k] = d_present & ((d == 2'b01)
                          | ((d == 2'b00) & e_present & e[1])
                          | ((d == 2'b00) & e_present & (e == 2'b00) & (~f_present | ~f_high)));
    assign substitute[k] = is_11[k] & b_present & (b == 2'b01) & c_present & (c == 2'b11) & starts_01[k];

    // Next role after a word start or a tail unit
    assign s0_stay[k] = is_01[k] | (is_00[k] & ~b_present);
    assign s0_to_s1[k] = is_10[k] | (is_11[k] & ~substitute[k]);
    assign open_pair[k] = is_00[k] & b_present;
    assign s1_to_s0[k] = unit[k][0] | (is_00[k] & ~b_present);
    assign four_unit[k] = ~unit[k][0] & b_present & (b == 2'b00);

    // Channel bits of the unit for each role
    assign middle_00 = b_present & (b[1] | ((b == 2'b00) & (~c_present | ~c[1])));
    assign first_s0[k] = is_11[k] & ~substitute[k];
    assign tail_t1[k] = ~is_10[k];
    assign tail_t2[k] = unit[k][0] | four_unit[k];
    assign middle[k] = is_01[k] | (is_00[k] & middle_00);
    assign high[k] = unit[k][1];
  end

  // Mark a lone 00 at the last data unit
  assign data_end_00 = is_00[3] & ~present[4];

  assign rules = {data_end_00, high, middle, tail_t2, tail_t1, first_s0, four_unit, is_10,
                  s1_to_s0, substitute, open_pair, s0_to_s1, s0_stay};

endmodule
