// Leakage assignment

module assign_unit #(
  parameter int PEAK_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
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

  // Candidate order: the rising pass takes table positions 0 to ENTRIES-1, the
  // falling pass positions ENTRIES and up, beam 7 first.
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

  // shadow of each entry's valid bit and bin half, from the detector's writes
  logic [ENTRIES-1:0] shadow_valid;
  logic [ENTRIES-1:0] shadow_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= '0;
      shadow_upper <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (w0_en && w0_addr == 6'(i)) begin
          shadow_valid[i] <= w0_data[23];
          shadow_upper[i] <= w0_data[21];
        end
      end
    end
  end

  // frame control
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  // A candidate takes seven steps from its R0 address (step 7 of the one before)
  // to its W1 write (step 7), so the next candidate's reads see that write.
  always_ff @(posedge clk or negedge rst_n) begin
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

  // pending candidates in decision order
  logic [ORDER-1:0] pending;
  logic [ORDER-1:0] first_pending;

  always_ff @(posedge clk or negedge rst_n) begin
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

  // next candidate, refreshed every cycle and used at most every seventh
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  // candidate in flight
  logic [5:0]  candidate_index;
  logic [2:0]  candidate_beam;
  logic [2:0]  candidate_source;
  logic        candidate_upper;
  logic [5:0]  candidate_bin;
  logic [15:0] candidate_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_index <= '0;
      candidate_beam <= '0;
      candidate_source <= '0;
      candidate_upper <= 1'b0;
    end else if (issue) begin
      candidate_index <= next_index;
      candidate_beam <= next_beam;
      candidate_source <= next_source;
      candidate_upper <= next_upper;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_bin <= '0;
      candidate_power <= '0;
    end else if (in_flight && step == 4'd2) begin
      candidate_bin <= r0_data[21:16];
      candidate_power <= r0_data[15:0];
    end
  end

  // table reads: the candidate on R0, the source beam two entries at a time
  logic [5:0] pair_base;
  logic [5:0] pair_offset;

  assign r0_addr = next_index;
  assign pair_base = (step == 4'd1 || step == 4'd2) ? 6'(candidate_source * PEAK_DEPTH) : 6'(next_source * PEAK_DEPTH);
  assign pair_offset = (step == 4'd1) ? 6'd2 : (step == 4'd2) ? 6'd4 : 6'd0;
  assign r1_addr = pair_base + pair_offset;
  assign r2_addr = pair_base + pair_offset + 6'd1;

  // adjacency word {edge, distance}
  logic [5:0] read_bin;
  logic [4:0] distance;
  logic [2:0] edge_index;

  assign read_bin = r0_data[21:16];
  assign distance = candidate_upper ? read_bin[4:0] : 5'd0 - read_bin[4:0];
  assign edge_index = candidate_upper ? candidate_beam : candidate_source;
  assign adj_rd_en = in_flight && step == 4'd2;
  assign adj_rd_addr = {edge_index, distance};

  // source entry at the candidate's bin, valid and not moved
  logic [5:0]  match_bin;
  logic        match_found;
  logic [15:0] match_power;
  logic [23:0] pair_data [2];

  assign match_bin = (step == 4'd2) ? read_bin : candidate_bin;
  assign pair_data[0] = r1_data;
  assign pair_data[1] = r2_data;

  always_ff @(posedge clk or negedge rst_n) begin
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

  // leakage product in two stages
  logic [15:0] gain_half;
  logic        owner;
  logic [22:0] product_high;
  logic [23:0] product_low;
  logic [30:0] product;

  assign gain_half = candidate_upper ? adj_rd_data[31:16] : adj_rd_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 1'b0;
      product_high <= '0;
      product_low <= '0;
    end else if (step == 4'd5) begin
      owner <= gain_half[15];
      product_high <= match_power * gain_half[14:8];
      product_low <= match_power * gain_half[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (step == 4'd6) begin
      product <= {product_high, 8'h00} + 31'(product_low);
    end
  end

  // decision and write-back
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

  // one-word hold until the next target or the frame's end shows whether it is the last
  logic        held_valid;
  logic [31:0] held_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
      push_valid <= 1'b0;
      push_data <= '0;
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
      if (decide && !drop) begin
        push_valid <= held_valid;
        push_data <= held_word;
        held_valid <= 1'b1;
        held_word <= decided_word;
      end
      if (finish) begin
        push_valid <= 1'b1;
        push_data <= held_valid ? {1'b1, held_word[30:0]} : {2'b10, frame_number, 25'h0000000};
        held_valid <= 1'b0;
        frame_end <= 1'b1;
        frame_number <= frame_number + 5'd1;
      end
    end
  end

  // budget checks
  assert property (@(posedge clk) disable iff (!rst_n || clear)
                   w1_en == $past(issue, 7) && (!w1_en || w1_addr == $past(r0_addr, 7)));
  assert property (@(posedge clk) disable iff (!rst_n) w0_en |-> !assign_busy);

endmodule
