// Reset synchronizer
module jme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage;

  // Assert and release through the same two flops. The scan flops have no
  // asynchronous set, so the reset input is sampled like any other input.
  always_ff @(posedge clk) begin
    stage <= ~rst_n_in;
    rst   <= stage;
  end

endmodule
