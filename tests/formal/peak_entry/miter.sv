// Peak table miter, entry 3

module miter (
  input logic        clock,
  input logic        reset_n,
  input logic        scan_en,
  input logic        w0_en,
  input logic [5:0]  w0_addr,
  input logic [23:0] w0_data,
  input logic        w1_en,
  input logic [5:0]  w1_addr,
  input logic [23:0] w1_data,
  input logic [5:0]  r0_addr,
  input logic [5:0]  r1_addr,
  input logic [5:0]  r2_addr
);

  // Eight beams of three ranks, and the mutated entry (beam 1, rank 0)
  localparam int ENTRIES = 24;
  localparam int MUTATED = 3;

  // Outputs and exposed registers of each copy
  logic [23:0]           reference_r0_data;
  logic [23:0]           reference_r1_data;
  logic [23:0]           reference_r2_data;
  logic [24*ENTRIES-1:0] reference_entries;
  logic [17:0]           reference_read_addr_q;

  logic [23:0]           mutant_r0_data;
  logic [23:0]           mutant_r1_data;
  logic [23:0]           mutant_r2_data;
  logic [24*ENTRIES-1:0] mutant_entries;
  logic [24*ENTRIES-1:0] mutant_entries_read;
  logic [17:0]           mutant_read_addr_q;

  // Drive both copies alike
  reference_table u_reference (
    .clk(clock),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .w1_en(w1_en),
    .w1_addr(w1_addr),
    .w1_data(w1_data),
    .r0_addr(r0_addr),
    .r1_addr(r1_addr),
    .r2_addr(r2_addr),
    .r0_data(reference_r0_data),
    .r1_data(reference_r1_data),
    .r2_data(reference_r2_data),
    .entries(reference_entries),
    .read_addr_q(reference_read_addr_q)
  );

  // Let the mutant read the reference's entries in place of its own, except the
  // mutated one, which it reads from its own register. The entries and the read
  // addresses are asserted equal below, so the cut hides nothing.
  always @* begin
    mutant_entries_read = reference_entries;
    mutant_entries_read[24 * MUTATED +: 24] = mutant_entries[24 * MUTATED +: 24];
  end

  mutant_table u_mutant (
    .clk(clock),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .w1_en(w1_en),
    .w1_addr(w1_addr),
    .w1_data(w1_data),
    .r0_addr(r0_addr),
    .r1_addr(r1_addr),
    .r2_addr(r2_addr),
    .r0_data(mutant_r0_data),
    .r1_data(mutant_r1_data),
    .r2_data(mutant_r2_data),
    .entries(mutant_entries),
    .entries_i(mutant_entries_read),
    .read_addr_q(mutant_read_addr_q),
    .read_addr_q_i(reference_read_addr_q)
  );

  // Constrain the clock and the reset
  // The proof needs no edge inside a reset, because it compares entry 3 only
  // after a write that follows the reset.
  clock_reset_rules #(
    .RESET_EDGES(0)
  ) u_rules (
    .clock(clock),
    .reset_n(reset_n),
    .reset_edges()
  );

  always @* begin
    // the interface, Ports: scan_en low in functional mode
    assume (!scan_en);
  end

  // Track the writes since the last reset
  // data_usable is high in the cycles whose read data was selected from a table
  // that W0 had filled, one cycle after the address was registered.
  logic [ENTRIES-1:0] w0_written;
  logic               mutated_written;
  logic               data_usable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      w0_written <= '0;
      mutated_written <= 1'b0;
      data_usable <= 1'b0;
    end else begin
      if (w0_en && w0_addr < ENTRIES) begin
        w0_written[w0_addr] <= 1'b1;
      end
      if ((w0_en && w0_addr == MUTATED) || (w1_en && w1_addr == MUTATED)) begin
        mutated_written <= 1'b1;
      end
      data_usable <= &w0_written;
    end
  end

  // Compare the read ports
  // The assignment unit, the only reader, starts once beam 7 has been written
  // (the specification, Assignment), and only for a frame set completed since the
  // reset or since ENABLE rose (the specification, Frames and the chirp strobe).
  // By then the detector has written every rank of every beam through W0 (the
  // specification, Peak detection), so earlier read data is never used.
  always @* begin
    if (data_usable) begin
      assert (mutant_r0_data == reference_r0_data);
      assert (mutant_r1_data == reference_r1_data);
      assert (mutant_r2_data == reference_r2_data);
    end
  end

  // Hold the copies' registers equal
  always @* begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (i != MUTATED) begin
        assert (mutant_entries[24 * i +: 24] == reference_entries[24 * i +: 24]);
      end
    end
    if (mutated_written) begin
      assert (mutant_entries[24 * MUTATED +: 24] == reference_entries[24 * MUTATED +: 24]);
    end
    assert (mutant_read_addr_q == reference_read_addr_q);

    // window flags, consistent with each other
    if (w0_written[MUTATED]) begin
      assert (mutated_written);
    end
    if (data_usable) begin
      assert (&w0_written);
    end
  end

endmodule
