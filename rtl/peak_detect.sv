// Power lanes and peak detector

module peak_detect #(
  parameter int PEAK_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         lane_valid,
  input  logic [2:0]   lane_beam,
  input  logic [3:0]   lane_k,
  input  logic [127:0] lane_data,
  input  logic         lane_frame_first,
  input  logic [15:0]  threshold,

  output logic         w0_en,
  output logic [5:0]   w0_addr,
  output logic [23:0]  w0_data,
  output logic         frame_detected,
  output logic         lost_valid,
  output logic [4:0]   lost_amount
);

  localparam int LANES = 4;
  localparam int SOURCES = PEAK_DEPTH + LANES;
  localparam int RANK_BITS = $clog2(PEAK_DEPTH);
  localparam int FOUND_BITS = 6;

  // Register the lane words
  logic         in_valid;
  logic [2:0]   in_beam;
  logic [3:0]   in_k;
  logic [127:0] in_data;
  logic [15:0]  frame_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid && !clear;
    end
  end

  // Load the lane words only with stage 3 results
  // The engine drives stage 1 and 2 results on the same wires, which would otherwise
  // toggle the squarers in two of every three butterflies.
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beam <= '0;
      in_k <= '0;
      in_data <= '0;
    end else begin
      in_beam <= lane_beam;
      in_k <= lane_k;
      in_data <= lane_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_threshold <= '0;
    end else if (lane_valid && lane_frame_first) begin
      frame_threshold <= threshold;
    end
  end

  // Square and sum each lane
  // Take bits 31:16 of an unsigned 32-bit sum, because I*I + Q*Q never exceeds 2^31.
  logic        power_valid;
  logic [2:0]  power_beam;
  logic [3:0]  power_k;
  logic [15:0] power [LANES];

  logic power_clk;

  clock_gate u_power_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(power_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= in_valid && !clear;
    end
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_beam <= '0;
      power_k <= '0;
    end else begin
      power_beam <= in_beam;
      power_k <= in_k;
    end
  end

  for (genvar d = 0; d < LANES; d++) begin : g_power
    logic signed [15:0] i_value;
    logic signed [15:0] q_value;
    logic [31:0]        square_sum;

    assign i_value = in_data[32 * d + 31 -: 16];
    assign q_value = in_data[32 * d + 15 -: 16];
    assign square_sum = i_value * i_value + q_value * q_value;

    always_ff @(posedge power_clk or negedge rst_n) begin
      if (!rst_n) begin
        power[d] <= '0;
      end else begin
        power[d] <= square_sum[31:16];
      end
    end
  end

  // Test each bin against its neighbours
  // Keep the first two powers of each lane until k = 15, because bins 16d and 16d+15
  // need the neighbouring lanes. Every other bin is tested when the next one arrives.
  logic [15:0] previous_power [LANES];
  logic        previous_rise [LANES];
  logic        previous_above [LANES];
  logic [15:0] first_power [LANES];
  logic        first_above [LANES];
  logic        second_rise [LANES];
  logic        rise [LANES];
  logic        above [LANES];
  logic        wrap_rise [LANES];

  for (genvar d = 0; d < LANES; d++) begin : g_test
    assign rise[d] = power[d] > previous_power[d];
    assign above[d] = power[d] > frame_threshold;
    assign wrap_rise[d] = first_power[(d + 1) % LANES] > power[d];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_power[d] <= '0;
        previous_rise[d] <= 1'b0;
        previous_above[d] <= 1'b0;
      end else if (power_valid) begin
        previous_power[d] <= power[d];
        previous_rise[d] <= rise[d];
        previous_above[d] <= above[d];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_power[d] <= '0;
        first_above[d] <= 1'b0;
      end else if (power_valid && power_k == 4'd0) begin
        first_power[d] <= power[d];
        first_above[d] <= above[d];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_rise[d] <= 1'b0;
      end else if (power_valid && power_k == 4'd1) begin
        second_rise[d] <= rise[d];
      end
    end
  end

  // Collect four bins at a time
  logic        group_valid;
  logic        group_first;
  logic        group_last;
  logic [2:0]  group_beam;
  logic [15:0] group_power [LANES];
  logic [5:0]  group_bin [LANES];
  logic        wrap_valid;
  logic [2:0]  wrap_beam;
  logic [15:0] wrap_power [LANES];
  logic [5:0]  wrap_bin [LANES];
  logic        middle_group;
  logic        last_word;

  assign middle_group = power_valid && power_k >= 4'd2;
  assign last_word = power_valid && power_k == 4'd15;

  // Put bin 16d+15 or bin 16d+16 in slot d of the wrap group. Two adjacent bins
  // can't both be peaks, so one slot serves both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_valid <= 1'b0;
      wrap_beam <= '0;
    end else begin
      wrap_valid <= last_word && !clear;
      wrap_beam <= power_beam;
    end
  end

  for (genvar d = 0; d < LANES; d++) begin : g_wrap
    logic upper_peak;
    logic lower_peak;

    assign upper_peak = rise[d] && !wrap_rise[d] && above[d];
    assign lower_peak = wrap_rise[d] && !second_rise[(d + 1) % LANES] && first_above[(d + 1) % LANES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wrap_power[d] <= '0;
        wrap_bin[d] <= '0;
      end else if (last_word) begin
        if (upper_peak) begin
          wrap_power[d] <= power[d];
          wrap_bin[d] <= 6'(16 * d + 15);
        end else if (lower_peak) begin
          wrap_power[d] <= first_power[(d + 1) % LANES];
          wrap_bin[d] <= 6'(16 * ((d + 1) % LANES));
        end else begin
          wrap_power[d] <= '0;
          wrap_bin[d] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_beam <= '0;
    end else begin
      group_valid <= (wrap_valid || middle_group) && !clear;
      group_first <= !wrap_valid && power_k == 4'd2;
      group_last <= wrap_valid;
      group_beam <= wrap_valid ? wrap_beam : power_beam;
    end
  end

  // Give the wrap group the cycle after k = 15. The next beam's first group comes
  // with its k = 2, so the two never meet.
  assert property (@(posedge clk) disable iff (!rst_n) !(wrap_valid && middle_group));

  for (genvar d = 0; d < LANES; d++) begin : g_group
    logic middle_peak;

    assign middle_peak = previous_rise[d] && !rise[d] && previous_above[d];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_power[d] <= '0;
        group_bin[d] <= '0;
      end else if (wrap_valid) begin
        group_power[d] <= wrap_power[d];
        group_bin[d] <= wrap_bin[d];
      end else if (middle_group) begin
        group_power[d] <= middle_peak ? previous_power[d] : 16'h0000;
        group_bin[d] <= middle_peak ? 6'(16 * d) + 6'(power_k - 4'd1) : 6'h00;
      end
    end
  end

  // Merge each group into the sorted list
  // Place every source in one step. A list entry moves down by the number of slots
  // that beat it, and a slot lands after every entry and every other slot that beats
  // it. Power 0 marks an empty place.
  function automatic logic beats(input logic [15:0] power_a, input logic [5:0] bin_a,
                                 input logic [15:0] power_b, input logic [5:0] bin_b);
    return (power_a > power_b) || (power_a == power_b && power_a != 16'h0000 && bin_a < bin_b);
  endfunction

  logic [15:0] list_power [PEAK_DEPTH];
  logic [5:0]  list_bin [PEAK_DEPTH];
  logic [15:0] source_power [SOURCES];
  logic [5:0]  source_bin [SOURCES];
  logic [3:0]  source_place [SOURCES];
  logic [15:0] merged_power [PEAK_DEPTH];
  logic [5:0]  merged_bin [PEAK_DEPTH];

  for (genvar j = 0; j < PEAK_DEPTH; j++) begin : g_list_source
    assign source_power[j] = group_first ? 16'h0000 : list_power[j];
    assign source_bin[j] = group_first ? 6'h00 : list_bin[j];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_slot_source
    assign source_power[PEAK_DEPTH + i] = group_power[i];
    assign source_bin[PEAK_DEPTH + i] = group_bin[i];
  end

  always_comb begin
    for (int j = 0; j < PEAK_DEPTH; j++) begin
      source_place[j] = 4'(j);
      for (int i = 0; i < LANES; i++) begin
        if (beats(group_power[i], group_bin[i], source_power[j], source_bin[j])) begin
          source_place[j] = source_place[j] + 4'd1;
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      source_place[PEAK_DEPTH + i] = '0;
      for (int j = 0; j < PEAK_DEPTH; j++) begin
        if (!beats(group_power[i], group_bin[i], source_power[j], source_bin[j])) begin
          source_place[PEAK_DEPTH + i] = source_place[PEAK_DEPTH + i] + 4'd1;
        end
      end
      for (int m = 0; m < LANES; m++) begin
        if (m < i && !beats(group_power[i], group_bin[i], group_power[m], group_bin[m])) begin
          source_place[PEAK_DEPTH + i] = source_place[PEAK_DEPTH + i] + 4'd1;
        end
        if (m > i && beats(group_power[m], group_bin[m], group_power[i], group_bin[i])) begin
          source_place[PEAK_DEPTH + i] = source_place[PEAK_DEPTH + i] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PEAK_DEPTH; p++) begin
      merged_power[p] = '0;
      merged_bin[p] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_place[s] == 4'(p)) begin
          merged_power[p] = merged_power[p] | source_power[s];
          merged_bin[p] = merged_bin[p] | source_bin[s];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PEAK_DEPTH; j++) begin
        list_power[j] <= '0;
        list_bin[j] <= '0;
      end
    end else if (group_valid) begin
      for (int j = 0; j < PEAK_DEPTH; j++) begin
        list_power[j] <= merged_power[j];
        list_bin[j] <= merged_bin[j];
      end
    end
  end

  // Count the peaks of the beam
  // Every slot with a nonzero power holds one peak, since a peak lies above the threshold.
  logic [2:0]            group_found;
  logic [FOUND_BITS-1:0] found_sum;
  logic [FOUND_BITS-1:0] found_count;

  always_comb begin
    group_found = '0;
    for (int i = 0; i < LANES; i++) begin
      group_found = group_found + 3'(group_power[i] != 16'h0000);
    end
  end

  assign found_sum = (group_first ? '0 : found_count) + FOUND_BITS'(group_found);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_count <= '0;
    end else if (group_valid) begin
      found_count <= found_sum;
    end
  end

  // Write the finished list on W0
  logic [15:0]          done_power [PEAK_DEPTH];
  logic [5:0]           done_bin [PEAK_DEPTH];
  logic [2:0]           done_beam;
  logic                 writing;
  logic [RANK_BITS-1:0] write_rank;
  logic                 frame_write;
  logic [FOUND_BITS-1:0] done_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PEAK_DEPTH; j++) begin
        done_power[j] <= '0;
        done_bin[j] <= '0;
      end
      done_beam <= '0;
    end else if (group_valid && group_last) begin
      for (int j = 0; j < PEAK_DEPTH; j++) begin
        done_power[j] <= merged_power[j];
        done_bin[j] <= merged_bin[j];
      end
      done_beam <= group_beam;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_found <= '0;
    end else if (group_valid && group_last) begin
      done_found <= found_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_rank <= '0;
    end else if (clear) begin
      writing <= 1'b0;
      write_rank <= '0;
    end else if (group_valid && group_last) begin
      writing <= 1'b1;
      write_rank <= '0;
    end else if (writing) begin
      writing <= write_rank != RANK_BITS'(PEAK_DEPTH - 1);
      write_rank <= write_rank + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w0_en <= 1'b0;
      w0_addr <= '0;
      w0_data <= '0;
      frame_write <= 1'b0;
      frame_detected <= 1'b0;
    end else begin
      w0_en <= writing && !clear;
      w0_addr <= 6'(done_beam * PEAK_DEPTH) + 6'(write_rank);
      w0_data <= {done_power[write_rank] != 16'h0000, 1'b0, done_bin[write_rank], done_power[write_rank]};
      frame_write <= writing && !clear && done_beam == 3'd7 && write_rank == RANK_BITS'(PEAK_DEPTH - 1);
      frame_detected <= frame_write && !clear;
    end
  end

  // Report the lost peaks with the beam's last rank
  logic last_rank;

  assign last_rank = writing && !clear && write_rank == RANK_BITS'(PEAK_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      lost_amount <= '0;
    end else begin
      lost_valid <= last_rank && done_found > FOUND_BITS'(PEAK_DEPTH);
      if (last_rank) begin
        lost_amount <= 5'(done_found - FOUND_BITS'(PEAK_DEPTH));
      end
    end
  end

endmodule
