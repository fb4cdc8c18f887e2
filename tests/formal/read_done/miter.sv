// Target FIFO miter, read done

module miter (
  input logic        clock,
  input logic        reset_n,
  input logic        scan_en,
  input logic        push_valid,
  input logic [31:0] push_data,
  input logic        tgt_ready,
  input logic [31:0] sram_a_dout,
  input logic [31:0] sram_b_dout
);

  // Outputs and exposed registers of each copy
  logic        reference_tgt_valid;
  logic [31:0] reference_tgt_data;
  logic        reference_drop;
  logic        reference_sram_a_clk;
  logic        reference_sram_a_men;
  logic        reference_sram_a_wen;
  logic        reference_sram_a_ren;
  logic [7:0]  reference_sram_a_addr;
  logic [31:0] reference_sram_a_din;
  logic        reference_sram_a_dly;
  logic [31:0] reference_sram_a_bm;
  logic        reference_sram_a_bist_clk;
  logic        reference_sram_a_bist_en;
  logic        reference_sram_a_bist_men;
  logic        reference_sram_a_bist_wen;
  logic        reference_sram_a_bist_ren;
  logic [7:0]  reference_sram_a_bist_addr;
  logic [31:0] reference_sram_a_bist_din;
  logic [31:0] reference_sram_a_bist_bm;
  logic        reference_sram_b_clk;
  logic        reference_sram_b_men;
  logic        reference_sram_b_wen;
  logic        reference_sram_b_ren;
  logic [7:0]  reference_sram_b_addr;
  logic [31:0] reference_sram_b_din;
  logic        reference_sram_b_dly;
  logic [31:0] reference_sram_b_bm;
  logic        reference_sram_b_bist_clk;
  logic        reference_sram_b_bist_en;
  logic        reference_sram_b_bist_men;
  logic        reference_sram_b_bist_wen;
  logic        reference_sram_b_bist_ren;
  logic [7:0]  reference_sram_b_bist_addr;
  logic [31:0] reference_sram_b_bist_din;
  logic [31:0] reference_sram_b_bist_bm;
  logic [8:0]  reference_held_count;
  logic        reference_write_enable;
  logic [7:0]  reference_write_addr;
  logic [31:0] reference_write_data;
  logic [7:0]  reference_write_pointer;
  logic [8:0]  reference_stored_count;
  logic        reference_read_enable;
  logic [7:0]  reference_read_addr;
  logic [7:0]  reference_read_pointer;
  logic        reference_read_done;
  logic        reference_captured_valid;
  logic [31:0] reference_captured_data;
  logic [2:0]  reference_reserved;
  logic [1:0]  reference_skid_tail;
  logic [31:0] reference_skid_word0;
  logic [31:0] reference_skid_word1;
  logic [31:0] reference_skid_word2;
  logic [31:0] reference_skid_word3;
  logic [1:0]  reference_skid_head;
  logic [2:0]  reference_skid_count;

  logic        mutant_tgt_valid;
  logic [31:0] mutant_tgt_data;
  logic        mutant_drop;
  logic        mutant_sram_a_clk;
  logic        mutant_sram_a_men;
  logic        mutant_sram_a_wen;
  logic        mutant_sram_a_ren;
  logic [7:0]  mutant_sram_a_addr;
  logic [31:0] mutant_sram_a_din;
  logic        mutant_sram_a_dly;
  logic [31:0] mutant_sram_a_bm;
  logic        mutant_sram_a_bist_clk;
  logic        mutant_sram_a_bist_en;
  logic        mutant_sram_a_bist_men;
  logic        mutant_sram_a_bist_wen;
  logic        mutant_sram_a_bist_ren;
  logic [7:0]  mutant_sram_a_bist_addr;
  logic [31:0] mutant_sram_a_bist_din;
  logic [31:0] mutant_sram_a_bist_bm;
  logic        mutant_sram_b_clk;
  logic        mutant_sram_b_men;
  logic        mutant_sram_b_wen;
  logic        mutant_sram_b_ren;
  logic [7:0]  mutant_sram_b_addr;
  logic [31:0] mutant_sram_b_din;
  logic        mutant_sram_b_dly;
  logic [31:0] mutant_sram_b_bm;
  logic        mutant_sram_b_bist_clk;
  logic        mutant_sram_b_bist_en;
  logic        mutant_sram_b_bist_men;
  logic        mutant_sram_b_bist_wen;
  logic        mutant_sram_b_bist_ren;
  logic [7:0]  mutant_sram_b_bist_addr;
  logic [31:0] mutant_sram_b_bist_din;
  logic [31:0] mutant_sram_b_bist_bm;
  logic [8:0]  mutant_held_count;
  logic        mutant_write_enable;
  logic [7:0]  mutant_write_addr;
  logic [31:0] mutant_write_data;
  logic [7:0]  mutant_write_pointer;
  logic [8:0]  mutant_stored_count;
  logic        mutant_read_enable;
  logic [7:0]  mutant_read_addr;
  logic [7:0]  mutant_read_pointer;
  logic        mutant_read_done;
  logic        mutant_captured_valid;
  logic [31:0] mutant_captured_data;
  logic [2:0]  mutant_reserved;
  logic [1:0]  mutant_skid_tail;
  logic [31:0] mutant_skid_word0;
  logic [31:0] mutant_skid_word1;
  logic [31:0] mutant_skid_word2;
  logic [31:0] mutant_skid_word3;
  logic [1:0]  mutant_skid_head;
  logic [2:0]  mutant_skid_count;

  // Drive both copies alike
  // The SRAM's read data is one free input for both copies, because the miter
  // proves that both give the macro the same enables, addresses and write data.
  reference_fifo u_reference (
    .clk(clock),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_data(push_data),
    .tgt_ready(tgt_ready),
    .sram_A_DOUT(sram_a_dout),
    .sram_B_DOUT(sram_b_dout),
    .tgt_valid(reference_tgt_valid),
    .tgt_data(reference_tgt_data),
    .drop(reference_drop),
    .sram_A_CLK(reference_sram_a_clk),
    .sram_A_MEN(reference_sram_a_men),
    .sram_A_WEN(reference_sram_a_wen),
    .sram_A_REN(reference_sram_a_ren),
    .sram_A_ADDR(reference_sram_a_addr),
    .sram_A_DIN(reference_sram_a_din),
    .sram_A_DLY(reference_sram_a_dly),
    .sram_A_BM(reference_sram_a_bm),
    .sram_A_BIST_CLK(reference_sram_a_bist_clk),
    .sram_A_BIST_EN(reference_sram_a_bist_en),
    .sram_A_BIST_MEN(reference_sram_a_bist_men),
    .sram_A_BIST_WEN(reference_sram_a_bist_wen),
    .sram_A_BIST_REN(reference_sram_a_bist_ren),
    .sram_A_BIST_ADDR(reference_sram_a_bist_addr),
    .sram_A_BIST_DIN(reference_sram_a_bist_din),
    .sram_A_BIST_BM(reference_sram_a_bist_bm),
    .sram_B_CLK(reference_sram_b_clk),
    .sram_B_MEN(reference_sram_b_men),
    .sram_B_WEN(reference_sram_b_wen),
    .sram_B_REN(reference_sram_b_ren),
    .sram_B_ADDR(reference_sram_b_addr),
    .sram_B_DIN(reference_sram_b_din),
    .sram_B_DLY(reference_sram_b_dly),
    .sram_B_BM(reference_sram_b_bm),
    .sram_B_BIST_CLK(reference_sram_b_bist_clk),
    .sram_B_BIST_EN(reference_sram_b_bist_en),
    .sram_B_BIST_MEN(reference_sram_b_bist_men),
    .sram_B_BIST_WEN(reference_sram_b_bist_wen),
    .sram_B_BIST_REN(reference_sram_b_bist_ren),
    .sram_B_BIST_ADDR(reference_sram_b_bist_addr),
    .sram_B_BIST_DIN(reference_sram_b_bist_din),
    .sram_B_BIST_BM(reference_sram_b_bist_bm),
    .held_count(reference_held_count),
    .write_enable(reference_write_enable),
    .write_addr(reference_write_addr),
    .write_data(reference_write_data),
    .write_pointer(reference_write_pointer),
    .stored_count(reference_stored_count),
    .read_enable(reference_read_enable),
    .read_addr(reference_read_addr),
    .read_pointer(reference_read_pointer),
    .read_done(reference_read_done),
    .captured_valid(reference_captured_valid),
    .captured_data(reference_captured_data),
    .reserved(reference_reserved),
    .skid_tail(reference_skid_tail),
    .skid_word0(reference_skid_word0),
    .skid_word1(reference_skid_word1),
    .skid_word2(reference_skid_word2),
    .skid_word3(reference_skid_word3),
    .skid_head(reference_skid_head),
    .skid_count(reference_skid_count)
  );

  // Let the mutant read the reference's registers in place of its own, which are
  // asserted equal below. A trace that broke one of them would fail there first,
  // so the cut hides nothing.
  mutant_fifo u_mutant (
    .clk(clock),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_data(push_data),
    .tgt_ready(tgt_ready),
    .sram_A_DOUT(sram_a_dout),
    .sram_B_DOUT(sram_b_dout),
    .tgt_valid(mutant_tgt_valid),
    .tgt_data(mutant_tgt_data),
    .drop(mutant_drop),
    .sram_A_CLK(mutant_sram_a_clk),
    .sram_A_MEN(mutant_sram_a_men),
    .sram_A_WEN(mutant_sram_a_wen),
    .sram_A_REN(mutant_sram_a_ren),
    .sram_A_ADDR(mutant_sram_a_addr),
    .sram_A_DIN(mutant_sram_a_din),
    .sram_A_DLY(mutant_sram_a_dly),
    .sram_A_BM(mutant_sram_a_bm),
    .sram_A_BIST_CLK(mutant_sram_a_bist_clk),
    .sram_A_BIST_EN(mutant_sram_a_bist_en),
    .sram_A_BIST_MEN(mutant_sram_a_bist_men),
    .sram_A_BIST_WEN(mutant_sram_a_bist_wen),
    .sram_A_BIST_REN(mutant_sram_a_bist_ren),
    .sram_A_BIST_ADDR(mutant_sram_a_bist_addr),
    .sram_A_BIST_DIN(mutant_sram_a_bist_din),
    .sram_A_BIST_BM(mutant_sram_a_bist_bm),
    .sram_B_CLK(mutant_sram_b_clk),
    .sram_B_MEN(mutant_sram_b_men),
    .sram_B_WEN(mutant_sram_b_wen),
    .sram_B_REN(mutant_sram_b_ren),
    .sram_B_ADDR(mutant_sram_b_addr),
    .sram_B_DIN(mutant_sram_b_din),
    .sram_B_DLY(mutant_sram_b_dly),
    .sram_B_BM(mutant_sram_b_bm),
    .sram_B_BIST_CLK(mutant_sram_b_bist_clk),
    .sram_B_BIST_EN(mutant_sram_b_bist_en),
    .sram_B_BIST_MEN(mutant_sram_b_bist_men),
    .sram_B_BIST_WEN(mutant_sram_b_bist_wen),
    .sram_B_BIST_REN(mutant_sram_b_bist_ren),
    .sram_B_BIST_ADDR(mutant_sram_b_bist_addr),
    .sram_B_BIST_DIN(mutant_sram_b_bist_din),
    .sram_B_BIST_BM(mutant_sram_b_bist_bm),
    .held_count(mutant_held_count),
    .held_count_i(reference_held_count),
    .write_enable(mutant_write_enable),
    .write_enable_i(reference_write_enable),
    .write_addr(mutant_write_addr),
    .write_addr_i(reference_write_addr),
    .write_data(mutant_write_data),
    .write_data_i(reference_write_data),
    .write_pointer(mutant_write_pointer),
    .write_pointer_i(reference_write_pointer),
    .stored_count(mutant_stored_count),
    .stored_count_i(reference_stored_count),
    .read_enable(mutant_read_enable),
    .read_enable_i(reference_read_enable),
    .read_addr(mutant_read_addr),
    .read_addr_i(reference_read_addr),
    .read_pointer(mutant_read_pointer),
    .read_pointer_i(reference_read_pointer),
    .read_done(mutant_read_done),
    .captured_valid(mutant_captured_valid),
    .captured_valid_i(reference_captured_valid),
    .captured_data(mutant_captured_data),
    .captured_data_i(reference_captured_data),
    .reserved(mutant_reserved),
    .reserved_i(reference_reserved),
    .skid_tail(mutant_skid_tail),
    .skid_tail_i(reference_skid_tail),
    .skid_word0(mutant_skid_word0),
    .skid_word0_i(reference_skid_word0),
    .skid_word1(mutant_skid_word1),
    .skid_word1_i(reference_skid_word1),
    .skid_word2(mutant_skid_word2),
    .skid_word2_i(reference_skid_word2),
    .skid_word3(mutant_skid_word3),
    .skid_word3_i(reference_skid_word3),
    .skid_head(mutant_skid_head),
    .skid_head_i(reference_skid_head),
    .skid_count(mutant_skid_count),
    .skid_count_i(reference_skid_count)
  );

  // Constrain the clock and the reset
  // One edge inside each reset is enough here, far below the specification's
  // minimum.
  logic [3:0] reset_edges;

  clock_reset_rules #(
    .RESET_EDGES(1)
  ) u_rules (
    .clock(clock),
    .reset_n(reset_n),
    .reset_edges(reset_edges)
  );

  always @* begin
    // the interface, Ports: scan_en low in functional mode
    assume (!scan_en);
  end

  // Compare the target stream
  always @* begin
    assert (mutant_tgt_valid == reference_tgt_valid);
    if (reference_tgt_valid) begin
      assert (mutant_tgt_data == reference_tgt_data);
    end
    assert (mutant_drop == reference_drop);
  end

  // Compare the SRAM pins
  // Addresses and write data count only while their port is enabled.
  always @* begin
    assert (mutant_sram_a_clk == reference_sram_a_clk);
    assert (mutant_sram_a_men == reference_sram_a_men);
    assert (mutant_sram_a_wen == reference_sram_a_wen);
    assert (mutant_sram_a_ren == reference_sram_a_ren);
    if (reference_sram_a_men) begin
      assert (mutant_sram_a_addr == reference_sram_a_addr);
      assert (mutant_sram_a_din == reference_sram_a_din);
    end
    assert (mutant_sram_a_dly == reference_sram_a_dly);
    assert (mutant_sram_a_bm == reference_sram_a_bm);
    assert (mutant_sram_a_bist_clk == reference_sram_a_bist_clk);
    assert (mutant_sram_a_bist_en == reference_sram_a_bist_en);
    assert (mutant_sram_a_bist_men == reference_sram_a_bist_men);
    assert (mutant_sram_a_bist_wen == reference_sram_a_bist_wen);
    assert (mutant_sram_a_bist_ren == reference_sram_a_bist_ren);
    assert (mutant_sram_a_bist_addr == reference_sram_a_bist_addr);
    assert (mutant_sram_a_bist_din == reference_sram_a_bist_din);
    assert (mutant_sram_a_bist_bm == reference_sram_a_bist_bm);
    assert (mutant_sram_b_clk == reference_sram_b_clk);
    assert (mutant_sram_b_men == reference_sram_b_men);
    assert (mutant_sram_b_wen == reference_sram_b_wen);
    assert (mutant_sram_b_ren == reference_sram_b_ren);
    if (reference_sram_b_men) begin
      assert (mutant_sram_b_addr == reference_sram_b_addr);
      assert (mutant_sram_b_din == reference_sram_b_din);
    end
    assert (mutant_sram_b_dly == reference_sram_b_dly);
    assert (mutant_sram_b_bm == reference_sram_b_bm);
    assert (mutant_sram_b_bist_clk == reference_sram_b_bist_clk);
    assert (mutant_sram_b_bist_en == reference_sram_b_bist_en);
    assert (mutant_sram_b_bist_men == reference_sram_b_bist_men);
    assert (mutant_sram_b_bist_wen == reference_sram_b_bist_wen);
    assert (mutant_sram_b_bist_ren == reference_sram_b_bist_ren);
    assert (mutant_sram_b_bist_addr == reference_sram_b_bist_addr);
    assert (mutant_sram_b_bist_din == reference_sram_b_bist_din);
    assert (mutant_sram_b_bist_bm == reference_sram_b_bist_bm);
  end

  // Hold the copies' registers equal
  // The mutant's read_done may differ from the assertion of a reset until the first
  // edge inside it, which loads the low read_enable.
  always @* begin
    assert (mutant_held_count == reference_held_count);
    assert (mutant_write_enable == reference_write_enable);
    assert (mutant_write_addr == reference_write_addr);
    assert (mutant_write_data == reference_write_data);
    assert (mutant_write_pointer == reference_write_pointer);
    assert (mutant_stored_count == reference_stored_count);
    assert (mutant_read_enable == reference_read_enable);
    assert (mutant_read_addr == reference_read_addr);
    assert (mutant_read_pointer == reference_read_pointer);
    if (reset_n || reset_edges != 4'd0) begin
      assert (mutant_read_done == reference_read_done);
    end
    assert (mutant_captured_valid == reference_captured_valid);
    assert (mutant_captured_data == reference_captured_data);
    assert (mutant_reserved == reference_reserved);
    assert (mutant_skid_tail == reference_skid_tail);
    assert (mutant_skid_word0 == reference_skid_word0);
    assert (mutant_skid_word1 == reference_skid_word1);
    assert (mutant_skid_word2 == reference_skid_word2);
    assert (mutant_skid_word3 == reference_skid_word3);
    assert (mutant_skid_head == reference_skid_head);
    assert (mutant_skid_count == reference_skid_count);
  end

endmodule
