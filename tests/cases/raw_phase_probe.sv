// Raw phase length probe

module raw_phase_probe (
  input logic       ch_clk,
  input logic       ldc_clk,
  input logic       rst_n,
  input logic       raw_pop,
  input logic [5:0] codeword,
  input logic [7:0] row,
  input logic       beat_last
);

  longint cycle = 0;
  longint first_write = 0;
  int     beats = 0;
  int     cluster = 0;

  // Count free-running channel clock cycles
  always @(posedge ch_clk) begin
    cycle <= cycle + 1;
  end

  // Time each cluster from its first raw write to its last
  // The counter is read before its own update at the same edge, so both ends see the same offset.
  always @(posedge ldc_clk) begin
    if (rst_n && raw_pop) begin
      if (codeword == 6'd0 && row == 8'd0) begin
        first_write = cycle;
        beats = 0;
      end
      beats++;
      if (codeword == 6'd63 && row == 8'd212 && !beat_last) begin
        cluster++;
        $display("RAW_PHASE cluster %0d: %0d ch_clk cycles from the first to the last raw write, %0d beats",
                 cluster, cycle - first_write + 1, beats);
      end
    end
  end

endmodule

bind percale_enc raw_phase_probe u_raw_phase_probe (
  .ch_clk    (ch_clk),
  .ldc_clk   (ldc_clk),
  .rst_n     (ch_rst_sync_n),
  .raw_pop   (u_ldc.raw_pop),
  .codeword  (u_ldc.codeword),
  .row       (u_ldc.row),
  .beat_last (u_ldc.beat_last)
);
