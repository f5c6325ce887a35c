// Reset synchronizer

module percale_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once and release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Pass the pin through in test so that scan controls the reset. The pin
  // clears stage2_q as well, so an OR stands in for a multiplexer and no
  // select can glitch the reset.
  assign rst_n_out = stage2_q | (test_mode & rst_n_in);

endmodule
