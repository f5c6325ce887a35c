// Modulator group window

module percale_mod_window #(
  parameter int VARIANTS = 2,
  parameter int TAG_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              in_kind,
  input  logic [7:0]              in_units,
  input  logic                    in_dc,
  input  logic [1:0]              in_dc_pos,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  output logic [2:0]              kind,
  output logic [7:0]              units,
  output logic [TAG_WIDTH-1:0]    tag,
  output logic [49*VARIANTS-1:0]  rules
);

  localparam logic [2:0] KIND_DATA = 3'd4;

  logic [2:0]           kind_1;
  logic [7:0]           units_1;
  logic                 dc_1;
  logic [1:0]           dc_pos_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [2:0]           kind_2;
  logic [7:0]           units_2;
  logic                 dc_2;
  logic [1:0]           dc_pos_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [8:1]           present;
  logic [8:0]           dc_slot;
  logic [17:0]          window_units;

  // Shift the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_2 <= 3'd0;
      units_2 <= 8'd0;
      dc_2 <= 1'b0;
      dc_pos_2 <= 2'd0;
      tag_2 <= '0;
      kind_1 <= 3'd0;
      units_1 <= 8'd0;
      dc_1 <= 1'b0;
      dc_pos_1 <= 2'd0;
      tag_1 <= '0;
      kind <= 3'd0;
      units <= 8'd0;
      tag <= '0;
    end else begin
      kind_2 <= in_kind;
      units_2 <= in_units;
      dc_2 <= in_dc;
      dc_pos_2 <= in_dc_pos;
      tag_2 <= in_tag;
      kind_1 <= kind_2;
      units_1 <= units_2;
      dc_1 <= dc_2;
      dc_pos_1 <= dc_pos_2;
      tag_1 <= tag_2;
      kind <= kind_1;
      units <= units_1;
      tag <= tag_1;
    end
  end

  // Look five units past the group entering the encoder
  assign window_units = {in_units[1:0], units_2, units_1};
  assign present = {in_kind == KIND_DATA, {4{kind_2 == KIND_DATA}}, {3{kind_1 == KIND_DATA}}};
  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign dc_slot[k] = dc_1 & (dc_pos_1 == k[1:0]);
    assign dc_slot[4 + k] = dc_2 & (dc_pos_2 == k[1:0]);
  end
  assign dc_slot[8] = in_dc & (in_dc_pos == 2'd0);

  // Register the rules of each DC bit value
  for (genvar v = 0; v < VARIANTS; v++) begin : g_variant
    logic [17:0] variant_units;
    logic [48:0] variant_rules;

    for (genvar k = 0; k < 9; k++) begin : g_fill
      assign variant_units[2 * k + 1] = window_units[2 * k + 1];
      assign variant_units[2 * k] = dc_slot[k] ? v[0] : window_units[2 * k];
    end

    percale_mod_rules u_rules (
      .units   (variant_units),
      .present (present),
      .rules   (variant_rules)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rules[49 * v +: 49] <= 49'd0;
      end else begin
        rules[49 * v +: 49] <= variant_rules;
      end
    end
  end

endmodule
