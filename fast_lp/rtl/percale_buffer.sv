// Transpose buffer

module percale_buffer (
  input  logic         clk_bank0,
  input  logic         clk_bank1,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         bank0_clock_enable,
  input  logic         bank1_clock_enable,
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

  output logic [255:0] bank0_rdata,
  output logic [255:0] bank1_rdata,

  input  logic [1:0]   write_load_enable,
  input  logic [7:0]   capture_load_enable,
  output logic [7:0]   capture_load_next,
  output logic [7:0]   capture_load_now
);

  logic [3:0]   bank0_enable;
  logic [3:0]   bank0_write;
  logic [35:0]  bank0_address;
  logic [255:0] bank0_data;
  logic [255:0] bank0_mask;
  logic [255:0] bank0_macro_data;

  logic [3:0]   bank1_enable;
  logic [3:0]   bank1_write;
  logic [35:0]  bank1_address;
  logic [255:0] bank1_data;
  logic [255:0] bank1_mask;
  logic [255:0] bank1_macro_data;

  // Bank 0 pin channel
  percale_bank #(
    .BANK (1'b0)
  ) u_bank0 (
    .clk             (clk_bank0),
    .free_clk        (free_clk),
    .rst_n           (rst_n),
    .clock_enable    (bank0_clock_enable),
    .test_enable     (test_enable),
    .fill_port_bank  (fill_port_bank),
    .fill_men        (fill_men),
    .fill_wen        (fill_wen),
    .fill_addr       (fill_addr),
    .fill_din        (fill_din),
    .fill_bm         (fill_bm),
    .drain_bank      (drain_bank),
    .drain_ren       (drain_ren),
    .drain_addr      (drain_addr),
    .macro_enable    (bank0_enable),
    .macro_write     (bank0_write),
    .macro_address   (bank0_address),
    .macro_data      (bank0_data),
    .macro_mask      (bank0_mask),
    .macro_read_data (bank0_macro_data),
    .read_data           (bank0_rdata),
    .write_load_enable   (write_load_enable[0]),
    .capture_load_enable (capture_load_enable[3:0]),
    .capture_load_next   (capture_load_next[3:0]),
    .capture_load_now    (capture_load_now[3:0])
  );

  // Bank 0 macros
  percale_sram u_bank0_macro0 (
    .clk        (clk_bank0),
    .enable     (bank0_enable[0]),
    .write      (bank0_write[0]),
    .address    (bank0_address[8:0]),
    .write_data (bank0_data[63:0]),
    .write_mask (bank0_mask[63:0]),
    .read_data  (bank0_macro_data[63:0])
  );

  percale_sram u_bank0_macro1 (
    .clk        (clk_bank0),
    .enable     (bank0_enable[1]),
    .write      (bank0_write[1]),
    .address    (bank0_address[17:9]),
    .write_data (bank0_data[127:64]),
    .write_mask (bank0_mask[127:64]),
    .read_data  (bank0_macro_data[127:64])
  );

  percale_sram u_bank0_macro2 (
    .clk        (clk_bank0),
    .enable     (bank0_enable[2]),
    .write      (bank0_write[2]),
    .address    (bank0_address[26:18]),
    .write_data (bank0_data[191:128]),
    .write_mask (bank0_mask[191:128]),
    .read_data  (bank0_macro_data[191:128])
  );

  percale_sram u_bank0_macro3 (
    .clk        (clk_bank0),
    .enable     (bank0_enable[3]),
    .write      (bank0_write[3]),
    .address    (bank0_address[35:27]),
    .write_data (bank0_data[255:192]),
    .write_mask (bank0_mask[255:192]),
    .read_data  (bank0_macro_data[255:192])
  );

  // Bank 1 pin channel
  percale_bank #(
    .BANK (1'b1)
  ) u_bank1 (
    .clk             (clk_bank1),
    .free_clk        (free_clk),
    .rst_n           (rst_n),
    .clock_enable    (bank1_clock_enable),
    .test_enable     (test_enable),
    .fill_port_bank  (fill_port_bank),
    .fill_men        (fill_men),
    .fill_wen        (fill_wen),
    .fill_addr       (fill_addr),
    .fill_din        (fill_din),
    .fill_bm         (fill_bm),
    .drain_bank      (drain_bank),
    .drain_ren       (drain_ren),
    .drain_addr      (drain_addr),
    .macro_enable    (bank1_enable),
    .macro_write     (bank1_write),
    .macro_address   (bank1_address),
    .macro_data      (bank1_data),
    .macro_mask      (bank1_mask),
    .macro_read_data (bank1_macro_data),
    .read_data           (bank1_rdata),
    .write_load_enable   (write_load_enable[1]),
    .capture_load_enable (capture_load_enable[7:4]),
    .capture_load_next   (capture_load_next[7:4]),
    .capture_load_now    (capture_load_now[7:4])
  );

  // Bank 1 macros
  percale_sram u_bank1_macro0 (
    .clk        (clk_bank1),
    .enable     (bank1_enable[0]),
    .write      (bank1_write[0]),
    .address    (bank1_address[8:0]),
    .write_data (bank1_data[63:0]),
    .write_mask (bank1_mask[63:0]),
    .read_data  (bank1_macro_data[63:0])
  );

  percale_sram u_bank1_macro1 (
    .clk        (clk_bank1),
    .enable     (bank1_enable[1]),
    .write      (bank1_write[1]),
    .address    (bank1_address[17:9]),
    .write_data (bank1_data[127:64]),
    .write_mask (bank1_mask[127:64]),
    .read_data  (bank1_macro_data[127:64])
  );

  percale_sram u_bank1_macro2 (
    .clk        (clk_bank1),
    .enable     (bank1_enable[2]),
    .write      (bank1_write[2]),
    .address    (bank1_address[26:18]),
    .write_data (bank1_data[191:128]),
    .write_mask (bank1_mask[191:128]),
    .read_data  (bank1_macro_data[191:128])
  );

  percale_sram u_bank1_macro3 (
    .clk        (clk_bank1),
    .enable     (bank1_enable[3]),
    .write      (bank1_write[3]),
    .address    (bank1_address[35:27]),
    .write_data (bank1_data[255:192]),
    .write_mask (bank1_mask[255:192]),
    .read_data  (bank1_macro_data[255:192])
  );

endmodule
