// Clock and reset rules of one domain

module clock_reset_rules #(
  parameter int RESET_EDGES = 1
) (
  input  logic       clock,
  input  logic       reset_n,
  output logic [3:0] reset_edges
);

  // Each formal step is half a clock period, so the clock toggles in every step.
  // A reset can then be asserted in either phase or together with a rising edge.
  logic clock_last;
  logic reset_last;
  logic rising;

  always @($global_clock) begin
    clock_last <= clock;
    reset_last <= reset_n;
  end

  assign rising = clock && !clock_last;

  // Count the rising edges that the reset spans
  // Skip an edge in the step that asserts the reset, because a flip-flop without
  // reset may still take its old input there.
  always @($global_clock) begin
    if (reset_n) begin
      reset_edges <= 4'd0;
    end else if (rising && !reset_last && reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always @* begin
    assume (clock != clock_last);

    // the specification, Clocks and resets: with test_mode low the reset is released
    // through a reset_sync on core_clk, so the release falls between rising edges
    if (reset_n && !reset_last) begin
      assume (!clock);
    end

    // the specification, Clocks and resets: core_rst_n at least 8 fabric_clk periods,
    // which span at least 17 core_clk edges
    if (reset_n && !reset_last) begin
      assume (reset_edges >= RESET_EDGES);
    end
  end

  // Start in reset
  // The first step counts as the one that asserts it.
  initial begin
    assume (!reset_n);
  end

  initial reset_last = 1'b1;
  initial reset_edges = 4'd0;

endmodule
