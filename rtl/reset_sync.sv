// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Pass the raw reset in test mode, so that the scan pins control it. This
  // is an OR rather than a multiplexer, which could glitch on the reset net
  // when test_mode and an arm turn together. It is equal to one because the
  // second stage is low whenever the raw reset is.
  assign rst_out_n = second_stage || (test_mode && rst_in_n);

endmodule
