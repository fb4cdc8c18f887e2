// Eight-point DFT across the channelizer branches

module chan_dft8 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               v_valid,
  input  logic [2:0]         v_branch,
  input  logic [5:0]         v_time,
  input  logic [15:0]        v_i,
  input  logic [15:0]        v_q,
  output logic               beam_valid,
  output logic [2:0]         beam_index,
  output logic [5:0]         beam_time,
  output logic [31:0]        beam_data,
  output logic               beam_frame_start
);

  // Round half to even by 1 bit, then saturate to 16 bits
  function automatic logic signed [15:0] halve_sat(input logic signed [16:0] value);
    logic signed [16:0] round_up;
    logic signed [16:0] rounded;
    round_up = 17'(value[1] && value[0]);
    rounded = (value >>> 1) + round_up;
    if (rounded > 17'sd32767) begin
      return 16'sh7fff;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // Round half to even by 9 bits, then saturate to 16 bits
  function automatic logic signed [15:0] scale_sat(input logic signed [25:0] value);
    logic signed [16:0] kept;
    logic               round_up;
    logic signed [17:0] rounded;
    kept = value[25:9];
    round_up = value[8] && ((value[7:0] != 8'd0) || kept[0]);
    rounded = 18'(kept) + 18'(round_up);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // Stage 1 operands
  logic signed [15:0] branch_i;
  logic signed [15:0] branch_q;
  logic signed [15:0] first_i [4];
  logic signed [15:0] first_q [4];
  logic signed [15:0] pair_i;
  logic signed [15:0] pair_q;

  // Stage 1 pipeline
  logic               s1_add_valid;
  logic [1:0]         s1_add_index;
  logic [5:0]         s1_add_time;
  logic signed [16:0] s1_add_sum_i;
  logic signed [16:0] s1_add_sum_q;
  logic signed [16:0] s1_add_diff_i;
  logic signed [16:0] s1_add_diff_q;
  logic signed [16:0] s1_add_minus_i;

  logic               s1_turn_valid;
  logic [1:0]         s1_turn_index;
  logic [5:0]         s1_turn_time;
  logic signed [15:0] s1_turn_top_i;
  logic signed [15:0] s1_turn_top_q;
  logic signed [17:0] s1_turn_rotated_i;
  logic signed [17:0] s1_turn_rotated_q;
  logic               s1_turn_diagonal;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  logic               s1_mult_valid;
  logic [1:0]         s1_mult_index;
  logic [5:0]         s1_mult_time;
  logic signed [15:0] s1_mult_top_i;
  logic signed [15:0] s1_mult_top_q;
  logic signed [25:0] s1_mult_scaled_i;
  logic signed [25:0] s1_mult_scaled_q;

  logic               s1_valid;
  logic [1:0]         s1_index;
  logic [5:0]         s1_time;
  logic signed [15:0] s1_top_i;
  logic signed [15:0] s1_top_q;
  logic signed [15:0] s1_bottom_i;
  logic signed [15:0] s1_bottom_q;

  // Stage 2
  logic signed [15:0] s1_keep_top_i [2];
  logic signed [15:0] s1_keep_top_q [2];
  logic signed [15:0] s1_keep_bottom_i [2];
  logic signed [15:0] s1_keep_bottom_q [2];
  logic signed [15:0] s2_a_i [2];
  logic signed [15:0] s2_a_q [2];
  logic signed [15:0] s2_b_i [2];
  logic signed [15:0] s2_b_q [2];
  logic signed [15:0] s2_i [4];
  logic signed [15:0] s2_q [4];
  logic signed [15:0] s2_even_i [4];
  logic signed [15:0] s2_even_q [4];
  logic               rotate;
  logic               s2_even_load;
  logic               hold_load;

  // Stage 3 and output
  logic signed [15:0] hold_even_i [4];
  logic signed [15:0] hold_even_q [4];
  logic signed [15:0] hold_odd_i [4];
  logic signed [15:0] hold_odd_q [4];
  logic [5:0]         hold_time;
  logic               out_busy;
  logic [2:0]         out_beam;
  logic [1:0]         out_pair;
  logic signed [15:0] out_even_i;
  logic signed [15:0] out_even_q;
  logic signed [15:0] out_odd_i;
  logic signed [15:0] out_odd_q;
  logic signed [16:0] out_sum_i;
  logic signed [16:0] out_sum_q;

  assign branch_i = v_i;
  assign branch_q = v_q;

  // Keep v0 to v3 until their partners arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        first_i[n] <= '0;
        first_q[n] <= '0;
      end
    end else if (v_valid && !v_branch[2]) begin
      first_i[v_branch[1:0]] <= branch_i;
      first_q[v_branch[1:0]] <= branch_q;
    end
  end

  assign pair_i = first_i[v_branch[1:0]];
  assign pair_q = first_q[v_branch[1:0]];

  // Stage 1, sums and differences
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_add_valid <= 1'b0;
      s1_add_index <= '0;
      s1_add_time <= '0;
      s1_add_sum_i <= '0;
      s1_add_sum_q <= '0;
      s1_add_diff_i <= '0;
      s1_add_diff_q <= '0;
      s1_add_minus_i <= '0;
    end else begin
      s1_add_valid <= v_valid && v_branch[2] && !clear;
      s1_add_index <= v_branch[1:0];
      s1_add_time <= v_time;
      s1_add_sum_i <= 17'(pair_i) + 17'(branch_i);
      s1_add_sum_q <= 17'(pair_q) + 17'(branch_q);
      s1_add_diff_i <= 17'(pair_i) - 17'(branch_i);
      s1_add_diff_q <= 17'(pair_q) - 17'(branch_q);
      s1_add_minus_i <= 17'(branch_i) - 17'(pair_i);
    end
  end

  // Stage 1, twiddle operands
  // W8^1 and W8^3 reduce to 1448 times a sum or difference of the parts.
  // W8^0 and W8^2 take the plain or swapped parts.
  always_comb begin
    case (s1_add_index)
      2'd0: begin
        rotated_i = 18'(s1_add_diff_i);
        rotated_q = 18'(s1_add_diff_q);
      end
      2'd1: begin
        rotated_i = 18'(s1_add_diff_i) + 18'(s1_add_diff_q);
        rotated_q = 18'(s1_add_diff_q) + 18'(s1_add_minus_i);
      end
      2'd2: begin
        rotated_i = 18'(s1_add_diff_q);
        rotated_q = 18'(s1_add_minus_i);
      end
      default: begin
        rotated_i = 18'(s1_add_diff_q) + 18'(s1_add_minus_i);
        rotated_q = 18'(s1_add_minus_i) - 18'(s1_add_diff_q);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_turn_valid <= 1'b0;
      s1_turn_index <= '0;
      s1_turn_time <= '0;
      s1_turn_top_i <= '0;
      s1_turn_top_q <= '0;
      s1_turn_rotated_i <= '0;
      s1_turn_rotated_q <= '0;
      s1_turn_diagonal <= 1'b0;
    end else begin
      s1_turn_valid <= s1_add_valid && !clear;
      s1_turn_index <= s1_add_index;
      s1_turn_time <= s1_add_time;
      s1_turn_top_i <= halve_sat(s1_add_sum_i);
      s1_turn_top_q <= halve_sat(s1_add_sum_q);
      s1_turn_rotated_i <= rotated_i;
      s1_turn_rotated_q <= rotated_q;
      s1_turn_diagonal <= s1_add_index[0];
    end
  end

  // Stage 1, twiddle product
  // Both twiddle scales are brought to 2^9: 1448 = 8 * 181 and 2048 = 8 * 256.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_mult_valid <= 1'b0;
      s1_mult_index <= '0;
      s1_mult_time <= '0;
      s1_mult_top_i <= '0;
      s1_mult_top_q <= '0;
      s1_mult_scaled_i <= '0;
      s1_mult_scaled_q <= '0;
    end else begin
      s1_mult_valid <= s1_turn_valid && !clear;
      s1_mult_index <= s1_turn_index;
      s1_mult_time <= s1_turn_time;
      s1_mult_top_i <= s1_turn_top_i;
      s1_mult_top_q <= s1_turn_top_q;
      if (s1_turn_diagonal) begin
        s1_mult_scaled_i <= 26'(s1_turn_rotated_i) * 26'sd181;
        s1_mult_scaled_q <= 26'(s1_turn_rotated_q) * 26'sd181;
      end else begin
        s1_mult_scaled_i <= 26'(s1_turn_rotated_i) <<< 8;
        s1_mult_scaled_q <= 26'(s1_turn_rotated_q) <<< 8;
      end
    end
  end

  // Stage 1, rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_index <= '0;
      s1_time <= '0;
      s1_top_i <= '0;
      s1_top_q <= '0;
      s1_bottom_i <= '0;
      s1_bottom_q <= '0;
    end else begin
      s1_valid <= s1_mult_valid && !clear;
      s1_index <= s1_mult_index;
      s1_time <= s1_mult_time;
      s1_top_i <= s1_mult_top_i;
      s1_top_q <= s1_mult_top_q;
      s1_bottom_i <= scale_sat(s1_mult_scaled_i);
      s1_bottom_q <= scale_sat(s1_mult_scaled_q);
    end
  end

  // Keep stage 1 outputs 0, 1, 4 and 5 for stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        s1_keep_top_i[n] <= '0;
        s1_keep_top_q[n] <= '0;
        s1_keep_bottom_i[n] <= '0;
        s1_keep_bottom_q[n] <= '0;
      end
    end else if (s1_valid && !s1_index[1]) begin
      s1_keep_top_i[s1_index[0]] <= s1_top_i;
      s1_keep_top_q[s1_index[0]] <= s1_top_q;
      s1_keep_bottom_i[s1_index[0]] <= s1_bottom_i;
      s1_keep_bottom_q[s1_index[0]] <= s1_bottom_q;
    end
  end

  // Stage 2, two butterflies for outputs 2 and 3 of stage 1
  // Output 2 pairs with W8^0 and output 3 with W8^2.
  assign rotate = s1_index[0];

  always_comb begin
    s2_a_i[0] = s1_keep_top_i[s1_index[0]];
    s2_a_q[0] = s1_keep_top_q[s1_index[0]];
    s2_b_i[0] = s1_top_i;
    s2_b_q[0] = s1_top_q;
    s2_a_i[1] = s1_keep_bottom_i[s1_index[0]];
    s2_a_q[1] = s1_keep_bottom_q[s1_index[0]];
    s2_b_i[1] = s1_bottom_i;
    s2_b_q[1] = s1_bottom_q;
    for (int k = 0; k < 2; k++) begin
      s2_i[2*k] = halve_sat(17'(s2_a_i[k]) + 17'(s2_b_i[k]));
      s2_q[2*k] = halve_sat(17'(s2_a_q[k]) + 17'(s2_b_q[k]));
      if (rotate) begin
        s2_i[2*k+1] = halve_sat(17'(s2_a_q[k]) - 17'(s2_b_q[k]));
        s2_q[2*k+1] = halve_sat(17'(s2_b_i[k]) - 17'(s2_a_i[k]));
      end else begin
        s2_i[2*k+1] = halve_sat(17'(s2_a_i[k]) - 17'(s2_b_i[k]));
        s2_q[2*k+1] = halve_sat(17'(s2_a_q[k]) - 17'(s2_b_q[k]));
      end
    end
  end

  // Load a group only on its last branch. A group cut by a strobe never gets
  // there and is dropped, and the new group overwrites what it left behind.
  assign s2_even_load = s1_valid && (s1_index == 2'd2);
  assign hold_load = s1_valid && (s1_index == 2'd3);

  // Keep the even stage 2 outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        s2_even_i[k] <= '0;
        s2_even_q[k] <= '0;
      end
    end else if (s2_even_load) begin
      for (int k = 0; k < 4; k++) begin
        s2_even_i[k] <= s2_i[k];
        s2_even_q[k] <= s2_q[k];
      end
    end
  end

  // Hold a whole group while its eight beams leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_time <= '0;
      for (int k = 0; k < 4; k++) begin
        hold_even_i[k] <= '0;
        hold_even_q[k] <= '0;
        hold_odd_i[k] <= '0;
        hold_odd_q[k] <= '0;
      end
    end else if (hold_load) begin
      hold_time <= s1_time;
      for (int k = 0; k < 4; k++) begin
        hold_even_i[k] <= s2_even_i[k];
        hold_even_q[k] <= s2_even_q[k];
        hold_odd_i[k] <= s2_i[k];
        hold_odd_q[k] <= s2_q[k];
      end
    end
  end

  // Stage 3 on the way out, beam b from pair {b[0], b[1]}
  assign out_pair = {out_beam[0], out_beam[1]};
  assign out_even_i = hold_even_i[out_pair];
  assign out_even_q = hold_even_q[out_pair];
  assign out_odd_i = hold_odd_i[out_pair];
  assign out_odd_q = hold_odd_q[out_pair];
  assign out_sum_i = out_beam[2] ? 17'(out_even_i) - 17'(out_odd_i) : 17'(out_even_i) + 17'(out_odd_i);
  assign out_sum_q = out_beam[2] ? 17'(out_even_q) - 17'(out_odd_q) : 17'(out_even_q) + 17'(out_odd_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      out_beam <= '0;
      beam_valid <= 1'b0;
      beam_index <= '0;
      beam_time <= '0;
      beam_data <= '0;
      beam_frame_start <= 1'b0;
    end else if (clear) begin
      out_busy <= 1'b0;
      out_beam <= '0;
      beam_valid <= 1'b0;
      beam_frame_start <= 1'b0;
    end else begin
      beam_valid <= out_busy;
      beam_index <= out_beam;
      beam_time <= hold_time;
      beam_data <= {halve_sat(out_sum_i), halve_sat(out_sum_q)};
      beam_frame_start <= out_busy && (hold_time == 6'd0) && (out_beam == 3'd0);
      if (hold_load) begin
        out_busy <= 1'b1;
        out_beam <= '0;
      end else if (out_busy) begin
        out_busy <= (out_beam != 3'd7);
        out_beam <= out_beam + 3'd1;
      end
    end
  end

  // Check that a group never loads while the one before is still leaving
  assert property (@(posedge clk) hold_load |-> (!out_busy || out_beam == 3'd7));

endmodule
