// Target FIFO

module target_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [31:0] push_data,

  output logic        tgt_valid,
  output logic [31:0] tgt_data,
  input  logic        tgt_ready,

  output logic        drop
);

  localparam int CAPACITY = 256;
  localparam int SKID_DEPTH = 4;

  // Count the held words
  // Keep the last place for a word with last set, so a frame's end is never lost
  // while its targets are.
  logic [8:0] held_count;
  logic       accept;
  logic       pop;

  assign accept = push_valid && (push_data[31] ? held_count < 9'(CAPACITY) : held_count < 9'(CAPACITY - 1));
  assign pop = tgt_valid && tgt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (accept && !pop) begin
      held_count <= held_count + 9'd1;
    end else if (pop && !accept) begin
      held_count <= held_count - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= push_valid && !accept;
    end
  end

  // Register the write port
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [7:0]  write_pointer;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
      write_pointer <= '0;
    end else begin
      write_addr <= write_pointer;
      write_data <= push_data;
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Issue reads
  // Count a word as readable from the cycle after its write is issued. The macro
  // then writes it one edge before any read of that address.
  logic [8:0]  stored_count;
  logic [2:0]  reserved;
  logic        read_issue;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [7:0]  read_pointer;
  logic        read_clk;

  assign read_issue = stored_count != 9'd0 && (reserved != 3'(SKID_DEPTH) || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else if (accept && !read_issue) begin
      stored_count <= stored_count + 9'd1;
    end else if (read_issue && !accept) begin
      stored_count <= stored_count - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_issue;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_pointer <= '0;
    end else begin
      read_addr <= read_pointer;
      read_pointer <= read_pointer + 8'd1;
    end
  end

  logic [31:0] sram_rdata;
  logic [31:0] unused_rdata;

  sram_2p_256x32 u_sram (
    .clk(clk),
    .a_enable(write_enable),
    .a_write(1'b1),
    .a_addr(write_addr),
    .a_wdata(write_data),
    .a_rdata(unused_rdata),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_addr(read_addr),
    .b_wdata(32'h0000_0000),
    .b_rdata(sram_rdata)
  );

  // Capture the read data
  // The capture flops take the macro output with no logic in between, and only
  // their clock is gated.
  logic        read_done;
  logic        captured_valid;
  logic [31:0] captured_data;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_done <= read_enable;
      captured_valid <= read_done;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_data <= '0;
    end else begin
      captured_data <= sram_rdata;
    end
  end

  // Buffer words for the stream
  // Reserve a place at each read issue, three cycles before the word arrives, so a
  // full buffer still takes every word in flight.
  logic [31:0] skid [SKID_DEPTH];
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic [2:0]  skid_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (read_issue && !pop) begin
      reserved <= reserved + 3'd1;
    end else if (pop && !read_issue) begin
      reserved <= reserved - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_tail <= '0;
    end else if (captured_valid) begin
      skid_tail <= skid_tail + 2'd1;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic        skid_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(captured_valid && (skid_tail == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= captured_data;
      end
    end

    assign skid[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_count <= '0;
    end else begin
      if (pop) begin
        skid_head <= skid_head + 2'd1;
      end
      if (captured_valid && !pop) begin
        skid_count <= skid_count + 3'd1;
      end else if (pop && !captured_valid) begin
        skid_count <= skid_count - 3'd1;
      end
    end
  end

  assign tgt_valid = skid_count != 3'd0;
  assign tgt_data = skid[skid_head];

  assert property (@(posedge clk) disable iff (!rst_n) captured_valid |-> skid_count != 3'(SKID_DEPTH) || pop);

endmodule
