// Eight-point DFT across the channelizer branches

module chan_dft8 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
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
  logic               turn_clk;
  logic               mult_clk;
  logic               round_clk;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [16:0] minus_i;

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
  logic signed [15:0] keep_top_i [2];
  logic signed [15:0] keep_top_q [2];
  logic signed [15:0] keep_bottom_i [3];
  logic signed [15:0] keep_bottom_q [3];
  logic               run_02;
  logic               run_13;
  logic [1:0]         run_late;
  logic               rotate;
  logic signed [15:0] s2_a_i;
  logic signed [15:0] s2_a_q;
  logic signed [15:0] s2_b_i;
  logic signed [15:0] s2_b_q;
  logic signed [15:0] s2_top_i;
  logic signed [15:0] s2_top_q;
  logic signed [15:0] s2_bottom_i;
  logic signed [15:0] s2_bottom_q;
  logic signed [15:0] side_i;
  logic signed [15:0] side_q;
  logic               clk_02;
  logic               clk_13;
  logic               clk_46;
  logic               clk_57;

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
  for (genvar n = 0; n < 4; n++) begin : g_first
    logic               word_clk;
    logic signed [15:0] word_i;
    logic signed [15:0] word_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(v_valid && (v_branch == 3'(n))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_i <= '0;
        word_q <= '0;
      end else begin
        word_i <= branch_i;
        word_q <= branch_q;
      end
    end

    assign first_i[n] = word_i;
    assign first_q[n] = word_q;
  end

  assign pair_i = first_i[v_branch[1:0]];
  assign pair_q = first_q[v_branch[1:0]];

  // Clock the stage 1 registers only for a valid butterfly
  // Stage 1 works in four cycles of the eight that a group takes.
  clock_gate u_turn_gate (
    .clk(clk),
    .enable(v_valid && v_branch[2]),
    .test_enable(scan_en),
    .gated_clk(turn_clk)
  );

  clock_gate u_mult_gate (
    .clk(clk),
    .enable(s1_turn_valid),
    .test_enable(scan_en),
    .gated_clk(mult_clk)
  );

  clock_gate u_round_gate (
    .clk(clk),
    .enable(s1_mult_valid),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_turn_valid <= 1'b0;
      s1_mult_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s1_turn_valid <= v_valid && v_branch[2] && !clear;
      s1_mult_valid <= s1_turn_valid && !clear;
      s1_valid <= s1_mult_valid && !clear;
    end
  end

  // Stage 1, sums, differences and twiddle operands
  // W8^1 and W8^3 reduce to 1448 times a sum or difference of the parts.
  // W8^0 and W8^2 take the plain or swapped parts.
  assign sum_i = 17'(pair_i) + 17'(branch_i);
  assign sum_q = 17'(pair_q) + 17'(branch_q);
  assign diff_i = 17'(pair_i) - 17'(branch_i);
  assign diff_q = 17'(pair_q) - 17'(branch_q);
  assign minus_i = 17'(branch_i) - 17'(pair_i);

  always_comb begin
    case (v_branch[1:0])
      2'd0: begin
        rotated_i = 18'(diff_i);
        rotated_q = 18'(diff_q);
      end
      2'd1: begin
        rotated_i = 18'(diff_i) + 18'(diff_q);
        rotated_q = 18'(diff_q) + 18'(minus_i);
      end
      2'd2: begin
        rotated_i = 18'(diff_q);
        rotated_q = 18'(minus_i);
      end
      default: begin
        rotated_i = 18'(diff_q) + 18'(minus_i);
        rotated_q = 18'(minus_i) - 18'(diff_q);
      end
    endcase
  end

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_turn_index <= '0;
      s1_turn_time <= '0;
      s1_turn_top_i <= '0;
      s1_turn_top_q <= '0;
      s1_turn_rotated_i <= '0;
      s1_turn_rotated_q <= '0;
      s1_turn_diagonal <= 1'b0;
    end else begin
      s1_turn_index <= v_branch[1:0];
      s1_turn_time <= v_time;
      s1_turn_top_i <= halve_sat(sum_i);
      s1_turn_top_q <= halve_sat(sum_q);
      s1_turn_rotated_i <= rotated_i;
      s1_turn_rotated_q <= rotated_q;
      s1_turn_diagonal <= v_branch[0];
    end
  end

  // Stage 1, twiddle product
  // Both twiddle scales are brought to 2^9: 1448 = 8 * 181 and 2048 = 8 * 256.
  always_ff @(posedge mult_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_mult_index <= '0;
      s1_mult_time <= '0;
      s1_mult_top_i <= '0;
      s1_mult_top_q <= '0;
      s1_mult_scaled_i <= '0;
      s1_mult_scaled_q <= '0;
    end else begin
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
  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_index <= '0;
      s1_time <= '0;
      s1_top_i <= '0;
      s1_top_q <= '0;
      s1_bottom_i <= '0;
      s1_bottom_q <= '0;
    end else begin
      s1_index <= s1_mult_index;
      s1_time <= s1_mult_time;
      s1_top_i <= s1_mult_top_i;
      s1_top_q <= s1_mult_top_q;
      s1_bottom_i <= scale_sat(s1_mult_scaled_i);
      s1_bottom_q <= scale_sat(s1_mult_scaled_q);
    end
  end

  // Keep stage 1 outputs 0, 1, 4, 5 and 6 for stage 2
  for (genvar n = 0; n < 3; n++) begin : g_keep
    logic               keep_clk;
    logic signed [15:0] bottom_i;
    logic signed [15:0] bottom_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(s1_valid && (s1_index == 2'(n))),
      .test_enable(scan_en),
      .gated_clk(keep_clk)
    );

    always_ff @(posedge keep_clk or negedge rst_n) begin
      if (!rst_n) begin
        bottom_i <= '0;
        bottom_q <= '0;
      end else begin
        bottom_i <= s1_bottom_i;
        bottom_q <= s1_bottom_q;
      end
    end

    assign keep_bottom_i[n] = bottom_i;
    assign keep_bottom_q[n] = bottom_q;

    if (n < 2) begin : g_top
      logic signed [15:0] top_i;
      logic signed [15:0] top_q;

      always_ff @(posedge keep_clk or negedge rst_n) begin
        if (!rst_n) begin
          top_i <= '0;
          top_q <= '0;
        end else begin
          top_i <= s1_top_i;
          top_q <= s1_top_q;
        end
      end

      assign keep_top_i[n] = top_i;
      assign keep_top_q[n] = top_q;
    end
  end

  // Stage 2, one butterfly a cycle
  // Pairs (0, 2) and (1, 3) run when stage 1 delivers outputs 2 and 3, and pairs
  // (4, 6) and (5, 7) in the two cycles after. Output 7 is then still in the stage 1
  // registers, because the next group's first butterfly is at least five cycles away.
  // A group cut by a strobe before its last branch runs at most pair (0, 2), after
  // the group before has left, and the next group overwrites what it wrote.
  assign run_02 = s1_valid && (s1_index == 2'd2);
  assign run_13 = s1_valid && (s1_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_late <= '0;
    end else if (clear) begin
      run_late <= '0;
    end else begin
      run_late <= {run_late[0], run_13};
    end
  end

  // Select the butterfly operands
  // Pairs (1, 3) and (5, 7) take W8^2, the others W8^0.
  always_comb begin
    if (run_late[0]) begin
      s2_a_i = keep_bottom_i[0];
      s2_a_q = keep_bottom_q[0];
      s2_b_i = keep_bottom_i[2];
      s2_b_q = keep_bottom_q[2];
    end else if (run_late[1]) begin
      s2_a_i = keep_bottom_i[1];
      s2_a_q = keep_bottom_q[1];
      s2_b_i = s1_bottom_i;
      s2_b_q = s1_bottom_q;
    end else begin
      s2_a_i = keep_top_i[s1_index[0]];
      s2_a_q = keep_top_q[s1_index[0]];
      s2_b_i = s1_top_i;
      s2_b_q = s1_top_q;
    end
  end

  assign rotate = run_late[1] || (!run_late[0] && s1_index[0]);

  always_comb begin
    s2_top_i = halve_sat(17'(s2_a_i) + 17'(s2_b_i));
    s2_top_q = halve_sat(17'(s2_a_q) + 17'(s2_b_q));
    if (rotate) begin
      s2_bottom_i = halve_sat(17'(s2_a_q) - 17'(s2_b_q));
      s2_bottom_q = halve_sat(17'(s2_b_i) - 17'(s2_a_i));
    end else begin
      s2_bottom_i = halve_sat(17'(s2_a_i) - 17'(s2_b_i));
      s2_bottom_q = halve_sat(17'(s2_a_q) - 17'(s2_b_q));
    end
  end

  // Write each butterfly into the hold registers
  // Pair i of stage 3 is (hold_even[i], hold_odd[i]). Output 2 of stage 2 waits one
  // cycle in the side register, because the group before still reads pair 1 then.
  clock_gate u_gate_02 (
    .clk(clk),
    .enable(run_02),
    .test_enable(scan_en),
    .gated_clk(clk_02)
  );

  clock_gate u_gate_13 (
    .clk(clk),
    .enable(run_13),
    .test_enable(scan_en),
    .gated_clk(clk_13)
  );

  clock_gate u_gate_46 (
    .clk(clk),
    .enable(run_late[0]),
    .test_enable(scan_en),
    .gated_clk(clk_46)
  );

  clock_gate u_gate_57 (
    .clk(clk),
    .enable(run_late[1]),
    .test_enable(scan_en),
    .gated_clk(clk_57)
  );

  always_ff @(posedge clk_02 or negedge rst_n) begin
    if (!rst_n) begin
      hold_even_i[0] <= '0;
      hold_even_q[0] <= '0;
      side_i <= '0;
      side_q <= '0;
    end else begin
      hold_even_i[0] <= s2_top_i;
      hold_even_q[0] <= s2_top_q;
      side_i <= s2_bottom_i;
      side_q <= s2_bottom_q;
    end
  end

  always_ff @(posedge clk_13 or negedge rst_n) begin
    if (!rst_n) begin
      hold_odd_i[0] <= '0;
      hold_odd_q[0] <= '0;
      hold_odd_i[1] <= '0;
      hold_odd_q[1] <= '0;
      hold_even_i[1] <= '0;
      hold_even_q[1] <= '0;
    end else begin
      hold_odd_i[0] <= s2_top_i;
      hold_odd_q[0] <= s2_top_q;
      hold_odd_i[1] <= s2_bottom_i;
      hold_odd_q[1] <= s2_bottom_q;
      hold_even_i[1] <= side_i;
      hold_even_q[1] <= side_q;
    end
  end

  // The stage 1 registers still hold the group's time index here
  always_ff @(posedge clk_46 or negedge rst_n) begin
    if (!rst_n) begin
      hold_time <= '0;
      hold_even_i[2] <= '0;
      hold_even_q[2] <= '0;
      hold_even_i[3] <= '0;
      hold_even_q[3] <= '0;
    end else begin
      hold_time <= s1_time;
      hold_even_i[2] <= s2_top_i;
      hold_even_q[2] <= s2_top_q;
      hold_even_i[3] <= s2_bottom_i;
      hold_even_q[3] <= s2_bottom_q;
    end
  end

  always_ff @(posedge clk_57 or negedge rst_n) begin
    if (!rst_n) begin
      hold_odd_i[2] <= '0;
      hold_odd_q[2] <= '0;
      hold_odd_i[3] <= '0;
      hold_odd_q[3] <= '0;
    end else begin
      hold_odd_i[2] <= s2_top_i;
      hold_odd_q[2] <= s2_top_q;
      hold_odd_i[3] <= s2_bottom_i;
      hold_odd_q[3] <= s2_bottom_q;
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
      if (run_late[0]) begin
        out_busy <= 1'b1;
        out_beam <= '0;
      end else if (out_busy) begin
        out_busy <= (out_beam != 3'd7);
        out_beam <= out_beam + 3'd1;
      end
    end
  end

  // Check that the stage 2 slots never meet and that a group never starts while
  // the one before is still leaving
  assert property (@(posedge clk) disable iff (!rst_n) (run_02 || run_13) |-> run_late == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) run_late[0] |-> (!out_busy || out_beam == 3'd7));

endmodule
