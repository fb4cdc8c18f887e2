// ADC sample input and frame position

module adc_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [9:0] adc_i,
  input  logic [9:0] adc_q,
  input  logic       adc_chirp,
  output logic       smp_valid,
  output logic [9:0] smp_i,
  output logic [9:0] smp_q,
  output logic       smp_first,
  output logic [2:0] smp_branch,
  output logic [5:0] smp_time,
  output logic       early_strobe
);

  logic [9:0] pin_i;
  logic [9:0] pin_q;
  logic       pin_chirp;
  logic [8:0] sample_index;
  logic       frame_partial;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i <= '0;
      pin_q <= '0;
      pin_chirp <= 1'b0;
    end else begin
      pin_i <= adc_i;
      pin_q <= adc_q;
      pin_chirp <= adc_chirp;
    end
  end

  // Samples of a frame are contiguous once the first strobe has been seen, so
  // smp_valid also marks that a frame is in progress.
  assign frame_partial = smp_valid && (sample_index != 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      sample_index <= '0;
      early_strobe <= 1'b0;
    end else if (clear) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      sample_index <= '0;
      early_strobe <= 1'b0;
    end else begin
      smp_valid <= smp_valid || pin_chirp;
      smp_first <= pin_chirp;
      early_strobe <= pin_chirp && frame_partial;
      if (pin_chirp) begin
        sample_index <= '0;
      end else if (smp_valid) begin
        sample_index <= sample_index + 9'd1;
      end
    end
  end

  // Hold the sample beside its position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      smp_i <= pin_i;
      smp_q <= pin_q;
    end
  end

  assign smp_branch = sample_index[2:0];
  assign smp_time = sample_index[8:3];

endmodule
