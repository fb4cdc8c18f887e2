// Assignment unit miter

module miter (
  input logic        clock,
  input logic        reset_n,
  input logic        scan_en,
  input logic        clear,
  input logic        frame_detected,
  input logic        w0_en,
  input logic [5:0]  w0_addr,
  input logic [23:0] w0_data,
  input logic [23:0] r0_data,
  input logic [23:0] r1_data,
  input logic [23:0] r2_data,
  input logic [31:0] adj_rd_data,
  input logic        adj_busy
);

  // Outputs and exposed registers of each copy
  logic        reference_w1_en;
  logic [5:0]  reference_w1_addr;
  logic [23:0] reference_w1_data;
  logic [5:0]  reference_r0_addr;
  logic [5:0]  reference_r1_addr;
  logic [5:0]  reference_r2_addr;
  logic        reference_adj_rd_en;
  logic [7:0]  reference_adj_rd_addr;
  logic        reference_push_valid;
  logic [31:0] reference_push_data;
  logic        reference_assign_busy;
  logic        reference_frame_end;
  logic [23:0] reference_shadow_valid;
  logic [23:0] reference_shadow_upper;
  logic        reference_waiting;
  logic        reference_running;
  logic [3:0]  reference_step;
  logic        reference_in_flight;
  logic [47:0] reference_pending;
  logic        reference_pending_moved;
  logic        reference_next_found;
  logic [5:0]  reference_next_position;
  logic [5:0]  reference_next_index;
  logic [2:0]  reference_next_beam;
  logic [2:0]  reference_next_source;
  logic        reference_next_upper;
  logic [5:0]  reference_candidate_index;
  logic [2:0]  reference_candidate_beam;
  logic [2:0]  reference_candidate_source;
  logic        reference_candidate_upper;
  logic [5:0]  reference_candidate_bin;
  logic [15:0] reference_candidate_power;
  logic        reference_match_found;
  logic [15:0] reference_match_power;
  logic        reference_owner;
  logic [22:0] reference_product_high;
  logic [23:0] reference_product_low;
  logic [30:0] reference_product;
  logic        reference_held_valid;
  logic [31:0] reference_held_word;
  logic [4:0]  reference_frame_number;

  logic        mutant_w1_en;
  logic [5:0]  mutant_w1_addr;
  logic [23:0] mutant_w1_data;
  logic [5:0]  mutant_r0_addr;
  logic [5:0]  mutant_r1_addr;
  logic [5:0]  mutant_r2_addr;
  logic        mutant_adj_rd_en;
  logic [7:0]  mutant_adj_rd_addr;
  logic        mutant_push_valid;
  logic [31:0] mutant_push_data;
  logic        mutant_assign_busy;
  logic        mutant_frame_end;
  logic [23:0] mutant_shadow_valid;
  logic [23:0] mutant_shadow_upper;
  logic        mutant_waiting;
  logic        mutant_running;
  logic [3:0]  mutant_step;
  logic        mutant_in_flight;
  logic [47:0] mutant_pending;
  logic        mutant_pending_moved;
  logic        mutant_next_found;
  logic [5:0]  mutant_next_position;
  logic [5:0]  mutant_next_index;
  logic [2:0]  mutant_next_beam;
  logic [2:0]  mutant_next_source;
  logic        mutant_next_upper;
  logic [5:0]  mutant_candidate_index;
  logic [2:0]  mutant_candidate_beam;
  logic [2:0]  mutant_candidate_source;
  logic        mutant_candidate_upper;
  logic [5:0]  mutant_candidate_bin;
  logic [15:0] mutant_candidate_power;
  logic        mutant_match_found;
  logic [15:0] mutant_match_power;
  logic        mutant_owner;
  logic [22:0] mutant_product_high;
  logic [23:0] mutant_product_low;
  logic [30:0] mutant_product;
  logic        mutant_held_valid;
  logic [31:0] mutant_held_word;
  logic [4:0]  mutant_frame_number;

  // Drive both copies alike
  // The peak table and the adjacency SRAM return registered data for a registered
  // address, so one free input serves both copies while the addresses are proved equal.
  reference_unit u_reference (
    .clk(clock),
    .rst_n(reset_n),
    .clear(clear),
    .scan_en(scan_en),
    .frame_detected(frame_detected),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .r0_data(r0_data),
    .r1_data(r1_data),
    .r2_data(r2_data),
    .adj_rd_data(adj_rd_data),
    .adj_busy(adj_busy),
    .w1_en(reference_w1_en),
    .w1_addr(reference_w1_addr),
    .w1_data(reference_w1_data),
    .r0_addr(reference_r0_addr),
    .r1_addr(reference_r1_addr),
    .r2_addr(reference_r2_addr),
    .adj_rd_en(reference_adj_rd_en),
    .adj_rd_addr(reference_adj_rd_addr),
    .push_valid(reference_push_valid),
    .push_data(reference_push_data),
    .assign_busy(reference_assign_busy),
    .frame_end(reference_frame_end),
    .shadow_valid(reference_shadow_valid),
    .shadow_upper(reference_shadow_upper),
    .waiting(reference_waiting),
    .running(reference_running),
    .step(reference_step),
    .in_flight(reference_in_flight),
    .pending(reference_pending),
    .pending_moved(reference_pending_moved),
    .next_found(reference_next_found),
    .next_position(reference_next_position),
    .next_index(reference_next_index),
    .next_beam(reference_next_beam),
    .next_source(reference_next_source),
    .next_upper(reference_next_upper),
    .candidate_index(reference_candidate_index),
    .candidate_beam(reference_candidate_beam),
    .candidate_source(reference_candidate_source),
    .candidate_upper(reference_candidate_upper),
    .candidate_bin(reference_candidate_bin),
    .candidate_power(reference_candidate_power),
    .match_found(reference_match_found),
    .match_power(reference_match_power),
    .owner(reference_owner),
    .product_high(reference_product_high),
    .product_low(reference_product_low),
    .product(reference_product),
    .held_valid(reference_held_valid),
    .held_word(reference_held_word),
    .frame_number(reference_frame_number)
  );

  // Let the mutant read the reference's registers in place of its own, which are
  // asserted equal below. A trace that broke one of them would fail there first, so
  // the cut hides nothing. Both copies then drive one multiplier and one priority
  // encoder, which the solver would otherwise have to prove equal bit by bit.
  mutant_unit u_mutant (
    .clk(clock),
    .rst_n(reset_n),
    .clear(clear),
    .scan_en(scan_en),
    .frame_detected(frame_detected),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .r0_data(r0_data),
    .r1_data(r1_data),
    .r2_data(r2_data),
    .adj_rd_data(adj_rd_data),
    .adj_busy(adj_busy),
    .w1_en(mutant_w1_en),
    .w1_addr(mutant_w1_addr),
    .w1_data(mutant_w1_data),
    .r0_addr(mutant_r0_addr),
    .r1_addr(mutant_r1_addr),
    .r2_addr(mutant_r2_addr),
    .adj_rd_en(mutant_adj_rd_en),
    .adj_rd_addr(mutant_adj_rd_addr),
    .push_valid(mutant_push_valid),
    .push_data(mutant_push_data),
    .assign_busy(mutant_assign_busy),
    .frame_end(mutant_frame_end),
    .shadow_valid(mutant_shadow_valid),
    .shadow_valid_i(reference_shadow_valid),
    .shadow_upper(mutant_shadow_upper),
    .shadow_upper_i(reference_shadow_upper),
    .waiting(mutant_waiting),
    .waiting_i(reference_waiting),
    .running(mutant_running),
    .running_i(reference_running),
    .step(mutant_step),
    .step_i(reference_step),
    .in_flight(mutant_in_flight),
    .in_flight_i(reference_in_flight),
    .pending(mutant_pending),
    .pending_i(reference_pending),
    .pending_moved(mutant_pending_moved),
`ifndef MUTATED_PENDING_MOVED
    .pending_moved_i(reference_pending_moved),
`endif
    .next_found(mutant_next_found),
    .next_found_i(reference_next_found),
    .next_position(mutant_next_position),
    .next_position_i(reference_next_position),
    .next_index(mutant_next_index),
    .next_index_i(reference_next_index),
    .next_beam(mutant_next_beam),
    .next_beam_i(reference_next_beam),
    .next_source(mutant_next_source),
    .next_source_i(reference_next_source),
    .next_upper(mutant_next_upper),
    .next_upper_i(reference_next_upper),
    .candidate_index(mutant_candidate_index),
    .candidate_index_i(reference_candidate_index),
    .candidate_beam(mutant_candidate_beam),
    .candidate_beam_i(reference_candidate_beam),
    .candidate_source(mutant_candidate_source),
    .candidate_source_i(reference_candidate_source),
    .candidate_upper(mutant_candidate_upper),
    .candidate_upper_i(reference_candidate_upper),
    .candidate_bin(mutant_candidate_bin),
    .candidate_bin_i(reference_candidate_bin),
    .candidate_power(mutant_candidate_power),
    .candidate_power_i(reference_candidate_power),
    .match_found(mutant_match_found),
    .match_found_i(reference_match_found),
    .match_power(mutant_match_power),
    .match_power_i(reference_match_power),
    .owner(mutant_owner),
    .owner_i(reference_owner),
    .product_high(mutant_product_high),
    .product_high_i(reference_product_high),
    .product_low(mutant_product_low),
    .product_low_i(reference_product_low),
    .product(mutant_product),
    .product_i(reference_product),
    .held_valid(mutant_held_valid),
    .held_valid_i(reference_held_valid),
    .held_word(mutant_held_word),
`ifndef MUTATED_HELD_WORD
    .held_word_i(reference_held_word),
`endif
    .frame_number(mutant_frame_number),
    .frame_number_i(reference_frame_number)
  );

  // Constrain the clock and the reset
  // The sequence takes the reset at a clock edge, so a reset must span one edge. The
  // proof needs no longer reset and no rule on the detector's writes, frame_detected,
  // clear or adj_busy, and leaves those inputs free.
  logic [3:0] reset_edges;

  clock_reset_rules #(
    .RESET_EDGES(1)
  ) u_rules (
    .clock(clock),
    .reset_n(reset_n),
    .reset_edges(reset_edges)
  );

  // Track when the registers without an asynchronous reset are defined
  // The sequence is defined from the first edge inside the first reset, and the
  // candidate, which has no reset, from the issue that loads it and sets in_flight.
  logic settled = 1'b0;
  logic settled_now;
  logic candidate_loaded = 1'b0;
  logic candidate_loaded_now;

  assign settled_now = settled || reset_edges != 4'd0;
  assign candidate_loaded_now = candidate_loaded || (settled_now && reference_in_flight);

  always @($global_clock) begin
    settled <= settled_now;
    candidate_loaded <= candidate_loaded_now;
  end

  always @* begin
    // the interface, Ports: scan_en low in functional mode
    assume (!scan_en);
  end

  // Compare what the neighbours read
  always @* begin
    assert (mutant_w1_en == reference_w1_en);
    if (reference_w1_en) begin
      assert (mutant_w1_addr == reference_w1_addr);
      assert (mutant_w1_data == reference_w1_data);
    end
    assert (mutant_r0_addr == reference_r0_addr);
    assert (mutant_r1_addr == reference_r1_addr);
    assert (mutant_r2_addr == reference_r2_addr);
    assert (mutant_adj_rd_en == reference_adj_rd_en);
    if (reference_adj_rd_en) begin
      assert (mutant_adj_rd_addr == reference_adj_rd_addr);
    end
    assert (mutant_push_valid == reference_push_valid);
    if (reference_push_valid) begin
      assert (mutant_push_data == reference_push_data);
    end
    assert (mutant_assign_busy == reference_assign_busy);
    assert (mutant_frame_end == reference_frame_end);
  end

  // Hold the copies' registers equal
  // The mutated register is left uncut and checked as far as it must agree. A held
  // word may differ until it is loaded, and only a loaded word is pushed. With issue
  // stuck at 1, pending_moved is high after the first edge out of reset, and the
  // next-candidate registers must still match.
  always @* begin
    assert (mutant_shadow_valid == reference_shadow_valid);
    assert (mutant_shadow_upper == reference_shadow_upper);
    if (settled_now) begin
      assert (mutant_waiting == reference_waiting);
      assert (mutant_running == reference_running);
      assert (mutant_step == reference_step);
      assert (mutant_in_flight == reference_in_flight);

      // the steps that the sequence reaches, and a loaded candidate where steps 1 and 2
      // read its source beam
      assert (reference_step <= 4'd8);
      assert (reference_running == (reference_step != 4'd0));
      if (reference_step == 4'd1 || reference_step == 4'd2) begin
        assert (candidate_loaded_now);
      end
    end
    assert (mutant_pending == reference_pending);
`ifndef MUTATED_PENDING_MOVED
    assert (mutant_pending_moved == reference_pending_moved);
`endif
    assert (mutant_next_found == reference_next_found);
    assert (mutant_next_position == reference_next_position);
    assert (mutant_next_index == reference_next_index);
    assert (mutant_next_beam == reference_next_beam);
    assert (mutant_next_source == reference_next_source);
    assert (mutant_next_upper == reference_next_upper);
    if (candidate_loaded_now) begin
      assert (mutant_candidate_index == reference_candidate_index);
      assert (mutant_candidate_beam == reference_candidate_beam);
      assert (mutant_candidate_source == reference_candidate_source);
      assert (mutant_candidate_upper == reference_candidate_upper);
    end
    assert (mutant_candidate_bin == reference_candidate_bin);
    assert (mutant_candidate_power == reference_candidate_power);
    assert (mutant_match_found == reference_match_found);
    assert (mutant_match_power == reference_match_power);
    assert (mutant_owner == reference_owner);
    assert (mutant_product_high == reference_product_high);
    assert (mutant_product_low == reference_product_low);
    assert (mutant_product == reference_product);
    assert (mutant_held_valid == reference_held_valid);
`ifdef MUTATED_HELD_WORD
    if (reference_held_valid) begin
      assert (mutant_held_word == reference_held_word);
    end
`else
    assert (mutant_held_word == reference_held_word);
`endif
    assert (mutant_frame_number == reference_frame_number);
  end

endmodule
