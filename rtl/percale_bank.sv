// Buffer bank pin channel

module percale_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_port_bank,
  input  logic [3:0]   fill_men,
  input  logic         fill_wen,
  input  logic [35:0]  fill_addr,
  input  logic [255:0] fill_din,
  input  logic [255:0] fill_bm,

  input  logic         drain_bank,
  input  logic         drain_ren,
  input  logic [8:0]   drain_addr,

  output logic [3:0]   macro_enable,
  output logic [3:0]   macro_write,
  output logic [35:0]  macro_address,
  output logic [255:0] macro_data,
  output logic [255:0] macro_mask,
  input  logic [255:0] macro_read_data,

  output logic [255:0] read_data
);

  logic            fill_select;
  logic            drain_select;
  logic [3:0]      read_flag;
  logic [3:0][63:0] capture;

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
        macro_write <= fill_men & {4{fill_wen}};
        macro_address <= fill_addr;
      end else begin
        macro_enable <= {4{drain_select}};
        macro_write <= '0;
        macro_address <= {4{drain_addr}};
      end
    end
  end

  // Capture each macro's read data beside its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flag <= '0;
      capture <= '0;
    end else begin
      read_flag <= macro_enable & ~macro_write;
      for (int macro = 0; macro < 4; macro++) begin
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

endmodule
