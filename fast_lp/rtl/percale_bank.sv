// Buffer bank pin channel

module percale_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         clock_enable,
  input  logic         test_enable,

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

  output logic [255:0] read_data,

  input  logic         write_load_enable,
  input  logic [3:0]   capture_load_enable,
  output logic [3:0]   capture_load_next,
  output logic [3:0]   capture_load_now
);

  logic            fill_select;
  logic            drain_select;
  logic [3:0]      macro_read;
  logic [3:0]      read_flag;
  logic [3:0]      capture_load;
  logic [3:0][63:0] capture;
  logic            write_now;

  // Take the fill port when it writes or reads this bank, else the drain port
  assign fill_select = (fill_port_bank == BANK) & (|fill_men);
  assign drain_select = (drain_bank == BANK) & drain_ren;

  // Register every macro input here and fan out to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_address <= '0;
    end else begin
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

  // Load the write data and mask on a write to this bank
  // A macro reads neither while it is not written, so they hold between writes.
  assign write_now = fill_select & fill_wen;

  percale_load_register #(
    .WIDTH (512)
  ) u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_enable (write_load_enable),
    .test_enable (test_enable),
    .d           ({fill_bm, fill_din}),
    .q           ({macro_mask, macro_data})
  );

  // Capture each macro's read data beside its pins
  // A read is captured at the second edge after the macro samples it, because
  // the macro's clock to output is nearly a whole cycle at 138 MHz.
  assign macro_read = macro_enable & ~macro_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flag <= '0;
      capture_load <= '0;
    end else begin
      read_flag <= macro_read;
      capture_load <= read_flag;
    end
  end

  assign capture_load_next = read_flag;
  assign capture_load_now = capture_load;

  // Give each macro's capture register its own load gate
  // A register must load only at the second edge after its own macro's read,
  // because the multicycle path to it holds only for that edge.
  for (genvar macro = 0; macro < 4; macro++) begin : g_capture
    percale_load_register #(
      .WIDTH (64)
    ) u_capture (
      .clk         (clk),
      .rst_n       (rst_n),
      .load_enable (capture_load_enable[macro]),
      .test_enable (test_enable),
      .d           (macro_read_data[64 * macro +: 64]),
      .q           (capture[macro])
    );
  end

  assign read_data = capture;

  // Never fill and drain this bank in the same cycle
  a_port_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_select && drain_select));

  // Open each load gate exactly on the edges that load its group
  a_write_load: assert property (@(posedge free_clk) disable iff (!rst_n)
    clock_enable |-> write_load_enable == write_now);
  for (genvar macro = 0; macro < 4; macro++) begin : g_capture_check
    a_capture_load: assert property (@(posedge free_clk) disable iff (!rst_n)
      clock_enable |-> capture_load_enable[macro] == capture_load_now[macro]);
  end

  // Check the two-cycle reads of each macro
  // These run on the free clock, because the bank clock is gated off through a
  // reset and $past would otherwise reach a read from before it.
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro_check
    a_read_spacing: assert property (@(posedge free_clk) disable iff (!rst_n)
      macro_read[macro] |=> !macro_enable[macro]);
    a_capture_edge: assert property (@(posedge free_clk) disable iff (!rst_n)
      capture_load[macro] == $past(macro_read[macro], 2));
  end

endmodule
