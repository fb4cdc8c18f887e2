// Leakage assignment

module assign_unit #(
  parameter int PEAK_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        frame_detected,

  input  logic        w0_en,
  input  logic [5:0]  w0_addr,
  input  logic [23:0] w0_data,

  output logic        w1_en,
  output logic [5:0]  w1_addr,
  output logic [23:0] w1_data,
  output logic [5:0]  r0_addr,
  output logic [5:0]  r1_addr,
  output logic [5:0]  r2_addr,
  input  logic [23:0] r0_data,
  input  logic [23:0] r1_data,
  input  logic [23:0] r2_data,

  output logic        adj_rd_en,
  output logic [7:0]  adj_rd_addr,
  input  logic [31:0] adj_rd_data,
  input  logic        adj_busy,

  output logic        push_valid,
  output logic [31:0] push_data,
  output logic        assign_busy,
  output logic        frame_end
);

  localparam int ENTRIES = 8 * PEAK_DEPTH;
  localparam int ORDER = 2 * ENTRIES;
  localparam int PAIRS = (PEAK_DEPTH + 1) / 2;
  localparam int POSITION_BITS = $clog2(ORDER);

  // Number the candidates in decision order. The rising pass takes positions 0 to
  // ENTRIES-1 and the falling pass the positions above, from beam 7 down.
  function automatic int order_beam(input int position);
    if (position < ENTRIES) begin
      return position / PEAK_DEPTH;
    end
    return 7 - (position - ENTRIES) / PEAK_DEPTH;
  endfunction

  function automatic int order_source(input int position);
    if (position < ENTRIES) begin
      return (order_beam(position) + 7) % 8;
    end
    return (order_beam(position) + 1) % 8;
  endfunction

  function automatic int order_index(input int position);
    return order_beam(position) * PEAK_DEPTH + position % PEAK_DEPTH;
  endfunction

  // Copy valid bits and bin halves
  // Copy only the detector's writes. A write-back clears the valid bit of a candidate
  // already decided, and the two passes never share a candidate.
  logic [ENTRIES-1:0] shadow_valid;
  logic [ENTRIES-1:0] shadow_upper;
  logic               shadow_clk;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(w0_en),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= '0;
      shadow_upper <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (w0_addr == 6'(i)) begin
          shadow_valid[i] <= w0_data[23];
          shadow_upper[i] <= w0_data[21];
        end
      end
    end
  end

  // Sequence the frame
  logic       waiting;
  logic       running;
  logic [3:0] step;
  logic       start;
  logic       issue;
  logic       decide;
  logic       finish;
  logic       in_flight;
  logic [4:0] frame_number;

  logic                     next_found;
  logic [POSITION_BITS-1:0] next_position;
  logic [5:0]               next_index;
  logic [2:0]               next_beam;
  logic [2:0]               next_source;
  logic                     next_upper;

  assign start = waiting && !running && !adj_busy;
  assign issue = running && step == 4'd7 && next_found;
  assign decide = running && step == 4'd7 && in_flight;
  assign finish = running && step == 4'd8;
  assign assign_busy = waiting || running;

  // The sequence takes the reset at a clock edge, because it forms the adjacency SRAM's read enable and, through
  // assign_busy, its write select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (clear) begin
      waiting <= 1'b0;
    end else if (frame_detected) begin
      waiting <= 1'b1;
    end else if (start) begin
      waiting <= 1'b0;
    end
  end

  // Issue a candidate at step 7 and write it back at the next step 7, seven cycles
  // later, in the cycle that issues the next one, whose reads then see the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      in_flight <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      step <= '0;
      in_flight <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= 4'd6;
    end else if (finish) begin
      running <= 1'b0;
      step <= '0;
    end else if (running && step == 4'd7) begin
      step <= next_found ? 4'd1 : 4'd8;
      in_flight <= next_found;
    end else if (running) begin
      step <= step + 4'd1;
    end
  end

  // Track pending candidates
  logic [ORDER-1:0] pending;
  logic [ORDER-1:0] first_pending;
  logic             pending_clk;
  logic             pending_moved;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(start || issue),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int q = 0; q < ORDER; q++) begin
        if (start) begin
          pending[q] <= shadow_valid[order_index(q)] && (shadow_upper[order_index(q)] == (q >= ENTRIES));
        end else if (issue && next_position == POSITION_BITS'(q)) begin
          pending[q] <= 1'b0;
        end
      end
    end
  end

  // Find the next candidate
  // Register the lowest pending position. It is used at most every seventh cycle, so
  // its one-cycle lag after an issue does no harm. It is loaded only in the cycle after
  // the pending bits change, and otherwise already holds their lowest position.
  logic [POSITION_BITS-1:0] scan_position;
  logic [5:0]               scan_index;
  logic [2:0]               scan_beam;
  logic [2:0]               scan_source;
  logic                     scan_upper;

  assign first_pending = pending & (~pending + 1'b1);

  always_comb begin
    scan_position = '0;
    scan_index = '0;
    scan_beam = '0;
    scan_source = '0;
    scan_upper = 1'b0;
    for (int q = 0; q < ORDER; q++) begin
      if (first_pending[q]) begin
        scan_position = scan_position | POSITION_BITS'(q);
        scan_index = scan_index | 6'(order_index(q));
        scan_beam = scan_beam | 3'(order_beam(q));
        scan_source = scan_source | 3'(order_source(q));
        scan_upper = scan_upper | (q >= ENTRIES);
      end
    end
  end

  logic next_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_moved <= 1'b0;
    end else begin
      pending_moved <= start || issue;
    end
  end

  clock_gate u_next_gate (
    .clk(clk),
    .enable(pending_moved),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_found <= 1'b0;
      next_position <= '0;
      next_index <= '0;
      next_beam <= '0;
      next_source <= '0;
      next_upper <= 1'b0;
    end else begin
      next_found <= |pending;
      next_position <= scan_position;
      next_index <= scan_index;
      next_beam <= scan_beam;
      next_source <= scan_source;
      next_upper <= scan_upper;
    end
  end

  // Hold the candidate in flight
  logic [5:0]  candidate_index;
  logic [2:0]  candidate_beam;
  logic [2:0]  candidate_source;
  logic        candidate_upper;
  logic [5:0]  candidate_bin;
  logic [15:0] candidate_power;
  logic        candidate_clk;
  logic        entry_clk;

  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(in_flight && step == 4'd2),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // The candidate has no reset, since it forms the adjacency SRAM's read address
  always_ff @(posedge candidate_clk) begin
    candidate_index <= next_index;
    candidate_beam <= next_beam;
    candidate_source <= next_source;
    candidate_upper <= next_upper;
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_bin <= '0;
      candidate_power <= '0;
    end else begin
      candidate_bin <= r0_data[21:16];
      candidate_power <= r0_data[15:0];
    end
  end

  // Read the candidate and its source beam
  logic [5:0] pair_base;
  logic [5:0] pair_offset;

  assign r0_addr = next_index;
  assign pair_base = (step == 4'd1 || step == 4'd2) ? 6'(candidate_source * PEAK_DEPTH) : 6'(next_source * PEAK_DEPTH);
  assign pair_offset = (step == 4'd1) ? 6'd2 : (step == 4'd2) ? 6'd4 : 6'd0;
  assign r1_addr = pair_base + pair_offset;
  assign r2_addr = pair_base + pair_offset + 6'd1;

  // Address the adjacency word
  logic [5:0] read_bin;
  logic [4:0] distance;
  logic [2:0] edge_index;

  assign read_bin = r0_data[21:16];
  assign distance = candidate_upper ? read_bin[4:0] : 5'd0 - read_bin[4:0];
  assign edge_index = candidate_upper ? candidate_beam : candidate_source;
  assign adj_rd_en = in_flight && step == 4'd2;
  assign adj_rd_addr = {edge_index, distance};

  // Find the leaking source entry
  logic [5:0]  match_bin;
  logic        match_found;
  logic [15:0] match_power;
  logic [23:0] pair_data [2];
  logic        match_clk;

  assign match_bin = (step == 4'd2) ? read_bin : candidate_bin;
  assign pair_data[0] = r1_data;
  assign pair_data[1] = r2_data;

  clock_gate u_match_gate (
    .clk(clk),
    .enable(issue || in_flight),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_found <= 1'b0;
      match_power <= '0;
    end else if (issue) begin
      match_found <= 1'b0;
      match_power <= '0;
    end else if (in_flight) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (2 * pair + slot < PEAK_DEPTH && step == 4'(2 + pair) && pair_data[slot][23] &&
              !pair_data[slot][22] && pair_data[slot][21:16] == match_bin) begin
            match_found <= 1'b1;
            match_power <= pair_data[slot][15:0];
          end
        end
      end
    end
  end

  // Multiply by the leakage gain
  logic [15:0] gain_half;
  logic        owner;
  logic [22:0] product_high;
  logic [23:0] product_low;
  logic [30:0] product;
  logic        gain_clk;
  logic        sum_clk;

  assign gain_half = candidate_upper ? adj_rd_data[31:16] : adj_rd_data[15:0];

  clock_gate u_gain_gate (
    .clk(clk),
    .enable(step == 4'd5),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(step == 4'd6),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 1'b0;
      product_high <= '0;
      product_low <= '0;
    end else begin
      owner <= gain_half[15];
      product_high <= match_power * gain_half[14:8];
      product_low <= match_power * gain_half[7:0];
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {product_high, 8'h00} + 31'(product_low);
    end
  end

  // Decide and write back
  logic        tested;
  logic        drop;
  logic        reassign;
  logic [31:0] decided_word;

  assign tested = candidate_bin != 6'd0;
  assign drop = tested && match_found && product >= {candidate_power, 15'h0000};
  assign reassign = tested && !drop && owner;
  assign decided_word = {1'b0, reassign, frame_number, reassign ? candidate_source : candidate_beam,
                         candidate_bin, candidate_power};

  assign w1_en = decide;
  assign w1_addr = candidate_index;
  assign w1_data = {!drop, reassign, candidate_bin, candidate_power};

  // Hold each word until its last bit is known
  logic        held_valid;
  logic [31:0] held_word;
  logic        keep_word;
  logic        held_clk;
  logic        push_clk;

  assign keep_word = decide && !drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      push_valid <= 1'b0;
      frame_end <= 1'b0;
      frame_number <= '0;
    end else if (clear) begin
      held_valid <= 1'b0;
      push_valid <= 1'b0;
      frame_end <= 1'b0;
      frame_number <= '0;
    end else begin
      push_valid <= 1'b0;
      frame_end <= 1'b0;
      if (keep_word) begin
        push_valid <= held_valid;
        held_valid <= 1'b1;
      end
      if (finish) begin
        push_valid <= 1'b1;
        held_valid <= 1'b0;
        frame_end <= 1'b1;
        frame_number <= frame_number + 5'd1;
      end
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(keep_word && !clear),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  clock_gate u_push_gate (
    .clk(clk),
    .enable((keep_word || finish) && !clear),
    .test_enable(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word <= '0;
    end else begin
      held_word <= decided_word;
    end
  end

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_data <= '0;
    end else if (finish) begin
      push_data <= held_valid ? {1'b1, held_word[30:0]} : {2'b10, frame_number, 25'h0000000};
    end else begin
      push_data <= held_word;
    end
  end

  // Check the cycle budgets
  assert property (@(posedge clk) disable iff (!rst_n || clear)
                   w1_en == $past(issue, 7) && (!w1_en || w1_addr == $past(r0_addr, 7)));
  assert property (@(posedge clk) disable iff (!rst_n) w0_en |-> !assign_busy);

endmodule
