// Polyphase channelizer filter

module chan_polyphase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               smp_valid,
  input  logic [9:0]         smp_i,
  input  logic [9:0]         smp_q,
  input  logic               smp_first,
  input  logic [2:0]         smp_branch,
  input  logic [5:0]         smp_time,
  input  logic [383:0]       coefs,
  output logic               v_valid,
  output logic [2:0]         v_branch,
  output logic [5:0]         v_time,
  output logic [15:0]        v_i,
  output logic [15:0]        v_q
);

  // Round half to even by 7 bits, then saturate to 16 bits
  function automatic logic signed [15:0] round_sat(input logic signed [23:0] value);
    logic signed [16:0] kept;
    logic               round_up;
    logic signed [17:0] rounded;
    kept = value[23:7];
    round_up = value[6] && ((value[5:0] != 6'd0) || kept[0]);
    rounded = 18'(kept) + 18'(round_up);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic [9:0]         history_i [8][3];
  logic [9:0]         history_q [8][3];
  logic [1:0]         depth;
  logic [1:0]         depth_now;
  logic signed [9:0]  tap_i [4];
  logic signed [9:0]  tap_q [4];
  logic signed [11:0] tap_coef [4];

  logic               product_valid;
  logic [2:0]         product_branch;
  logic [5:0]         product_time;
  logic signed [21:0] product_i [4];
  logic signed [21:0] product_q [4];

  logic               acc_valid;
  logic [2:0]         acc_branch;
  logic [5:0]         acc_time;
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;

  // Keep the last three samples of each branch
  // A branch line loads only on its own sample, one cycle in eight, so each line
  // has a clock gate of its own.
  for (genvar p = 0; p < 8; p++) begin : g_branch
    logic       branch_clk;
    logic [9:0] line_i [3];
    logic [9:0] line_q [3];

    clock_gate u_gate (
      .clk(clk),
      .enable(smp_valid && (smp_branch == 3'(p))),
      .test_enable(scan_en),
      .gated_clk(branch_clk)
    );

    always_ff @(posedge branch_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int m = 0; m < 3; m++) begin
          line_i[m] <= '0;
          line_q[m] <= '0;
        end
      end else begin
        line_i[0] <= smp_i;
        line_q[0] <= smp_q;
        for (int m = 1; m < 3; m++) begin
          line_i[m] <= line_i[m-1];
          line_q[m] <= line_q[m-1];
        end
      end
    end

    assign history_i[p] = line_i;
    assign history_q[p] = line_q;
  end

  // Count whole blocks of 8 since the strobe
  assign depth_now = smp_first ? 2'd0 : depth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
    end else if (clear) begin
      depth <= '0;
    end else if (smp_valid) begin
      if (smp_branch == 3'd7 && depth_now != 2'd3) begin
        depth <= depth_now + 2'd1;
      end else begin
        depth <= depth_now;
      end
    end
  end

  // Select taps and coefficients
  // Taps that reach before the latest strobe are masked rather than cleared
  // in the history, which saves a clear on 480 flops.
  always_comb begin
    tap_i[0] = smp_i;
    tap_q[0] = smp_q;
    for (int m = 1; m < 4; m++) begin
      if (depth_now >= 2'(m)) begin
        tap_i[m] = history_i[smp_branch][m-1];
        tap_q[m] = history_q[smp_branch][m-1];
      end else begin
        tap_i[m] = '0;
        tap_q[m] = '0;
      end
    end
    for (int m = 0; m < 4; m++) begin
      tap_coef[m] = coefs[96*m + 12*smp_branch +: 12];
    end
  end

  // Multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_branch <= '0;
      product_time <= '0;
      for (int m = 0; m < 4; m++) begin
        product_i[m] <= '0;
        product_q[m] <= '0;
      end
    end else begin
      product_valid <= smp_valid && !clear;
      product_branch <= smp_branch;
      product_time <= smp_time;
      for (int m = 0; m < 4; m++) begin
        product_i[m] <= tap_i[m] * tap_coef[m];
        product_q[m] <= tap_q[m] * tap_coef[m];
      end
    end
  end

  // Sum the four taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_branch <= '0;
      acc_time <= '0;
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_valid <= product_valid && !clear;
      acc_branch <= product_branch;
      acc_time <= product_time;
      acc_i <= 24'(product_i[0]) + 24'(product_i[1]) + 24'(product_i[2]) + 24'(product_i[3]);
      acc_q <= 24'(product_q[0]) + 24'(product_q[1]) + 24'(product_q[2]) + 24'(product_q[3]);
    end
  end

  // Round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_branch <= '0;
      v_time <= '0;
      v_i <= '0;
      v_q <= '0;
    end else begin
      v_valid <= acc_valid && !clear;
      v_branch <= acc_branch;
      v_time <= acc_time;
      v_i <= round_sat(acc_i);
      v_q <= round_sat(acc_q);
    end
  end

endmodule
