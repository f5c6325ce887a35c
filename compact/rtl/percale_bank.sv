// Buffer bank pin channel

module percale_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_port_bank,
  input  logic [1:0]   fill_men,
  input  logic         fill_wen,
  input  logic [19:0]  fill_addr,
  input  logic [127:0] fill_din,
  input  logic [127:0] fill_bm,

  input  logic         drain_bank,
  input  logic         drain_ren,
  input  logic [9:0]   drain_addr,

  output logic [1:0]   macro_enable,
  output logic [1:0]   macro_write,
  output logic [19:0]  macro_address,
  output logic [127:0] macro_data,
  output logic [127:0] macro_mask,
  input  logic [127:0] macro_read_data,

  output logic [127:0] read_data
);

  logic             fill_select;
  logic             drain_select;
  logic [1:0]       macro_read;
  logic [1:0]       read_flag;
  logic [1:0][63:0] capture;

  // Take the fill port when it writes or reads this bank, else the drain port
  assign fill_select = (fill_port_bank == BANK) & (|fill_men);
  assign drain_select = (drain_bank == BANK) & drain_ren;

  // Register every macro input here and fan out to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_address <= '0;
      macro_data <= '0;
      macro_mask <= '0;
    end else begin
      macro_data <= fill_din;
      macro_mask <= fill_bm;
      if (fill_select) begin
        macro_enable <= fill_men;
        macro_write <= fill_men & {2{fill_wen}};
        macro_address <= fill_addr;
      end else begin
        macro_enable <= {2{drain_select}};
        macro_write <= '0;
        macro_address <= {2{drain_addr}};
      end
    end
  end

  // Capture each macro's read data beside its pins
  assign macro_read = macro_enable & ~macro_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flag <= '0;
      capture <= '0;
    end else begin
      read_flag <= macro_read;
      for (int macro = 0; macro < 2; macro++) begin
        if (read_flag[macro]) begin
          capture[macro] <= macro_read_data[64 * macro +: 64];
        end
      end
    end
  end

  assign read_data = capture;

  // Never fill and drain this bank in the same cycle
  a_port_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_select && drain_select));

  // Give each macro one request a cycle, and leave the cycle after a read free
  // The spacing keeps the map open to a read captured at the second edge.
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro_check
    a_macro_conflict: assert property (@(posedge clk) disable iff (!rst_n)
      !(fill_select && fill_men[macro] && drain_select));
    a_read_spacing: assert property (@(posedge clk) disable iff (!rst_n)
      macro_read[macro] |=> !macro_enable[macro]);
  end

endmodule
