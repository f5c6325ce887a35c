// Reset repeater

module percale_reset_repeat (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_q;

  // Assert with the synchronized reset and release one edge after it
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
    end
  end

  // Pass the synchronizer's output through in test, which is the pin there
  assign rst_n_out = stage_q | (test_mode & rst_n_in);

endmodule
