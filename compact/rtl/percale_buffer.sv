// Transpose buffer

module percale_buffer (
  input  logic         clk_bank0,
  input  logic         clk_bank1,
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

  output logic [127:0] bank0_rdata,
  output logic [127:0] bank1_rdata
);

  logic [1:0]   bank0_enable;
  logic [1:0]   bank0_write;
  logic [19:0]  bank0_address;
  logic [127:0] bank0_data;
  logic [127:0] bank0_mask;
  logic [127:0] bank0_macro_data;

  logic [1:0]   bank1_enable;
  logic [1:0]   bank1_write;
  logic [19:0]  bank1_address;
  logic [127:0] bank1_data;
  logic [127:0] bank1_mask;
  logic [127:0] bank1_macro_data;

  // Bank 0 pin channel
  percale_bank #(
    .BANK (1'b0)
  ) u_bank0 (
    .clk             (clk_bank0),
    .rst_n           (rst_n),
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
    .read_data       (bank0_rdata)
  );

  // Bank 0 macros
  percale_sram u_bank0_macro0 (
    .clk        (clk_bank0),
    .enable     (bank0_enable[0]),
    .write      (bank0_write[0]),
    .address    (bank0_address[9:0]),
    .write_data (bank0_data[63:0]),
    .write_mask (bank0_mask[63:0]),
    .read_data  (bank0_macro_data[63:0])
  );

  percale_sram u_bank0_macro1 (
    .clk        (clk_bank0),
    .enable     (bank0_enable[1]),
    .write      (bank0_write[1]),
    .address    (bank0_address[19:10]),
    .write_data (bank0_data[127:64]),
    .write_mask (bank0_mask[127:64]),
    .read_data  (bank0_macro_data[127:64])
  );

  // Bank 1 pin channel
  percale_bank #(
    .BANK (1'b1)
  ) u_bank1 (
    .clk             (clk_bank1),
    .rst_n           (rst_n),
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
    .read_data       (bank1_rdata)
  );

  // Bank 1 macros
  percale_sram u_bank1_macro0 (
    .clk        (clk_bank1),
    .enable     (bank1_enable[0]),
    .write      (bank1_write[0]),
    .address    (bank1_address[9:0]),
    .write_data (bank1_data[63:0]),
    .write_mask (bank1_mask[63:0]),
    .read_data  (bank1_macro_data[63:0])
  );

  percale_sram u_bank1_macro1 (
    .clk        (clk_bank1),
    .enable     (bank1_enable[1]),
    .write      (bank1_write[1]),
    .address    (bank1_address[19:10]),
    .write_data (bank1_data[127:64]),
    .write_mask (bank1_mask[127:64]),
    .read_data  (bank1_macro_data[127:64])
  );

endmodule
