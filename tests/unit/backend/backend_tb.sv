// Back-end unit testbench

`timescale 1ns / 1ps

module backend_tb;

  parameter int PEAK_DEPTH = 4;

  localparam int ENTRIES = 8 * PEAK_DEPTH;
  localparam int FRAME_CYCLES = 512;
  localparam int LANE_START = 341;
  localparam int ADJ_WORDS = 256;
  localparam int FRAME_BLOCK = 4 + 8 * 16 * 4;
  localparam int FIRST_FRAME = 2 + ADJ_WORDS;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.75 clk = ~clk;

  // Drive the inputs
  logic         clear = 1'b0;
  logic         scan_en = 1'b0;
  logic         lane_valid = 1'b0;
  logic [2:0]   lane_beam = '0;
  logic [3:0]   lane_k = '0;
  logic [127:0] lane_data = '0;
  logic         lane_frame_first = 1'b0;
  logic [15:0]  threshold = '0;
  logic         axi_req = 1'b0;
  logic         axi_write = 1'b0;
  logic [7:0]   axi_addr = '0;
  logic [31:0]  axi_wdata = '0;
  logic         tgt_ready = 1'b0;

  // Join the units as the top does
  logic        w0_en;
  logic [5:0]  w0_addr;
  logic [23:0] w0_data;
  logic        frame_detected;
  logic        w1_en;
  logic [5:0]  w1_addr;
  logic [23:0] w1_data;
  logic [5:0]  r0_addr;
  logic [5:0]  r1_addr;
  logic [5:0]  r2_addr;
  logic [23:0] r0_data;
  logic [23:0] r1_data;
  logic [23:0] r2_data;
  logic        adj_rd_en;
  logic [7:0]  adj_rd_addr;
  logic [31:0] adj_rd_data;
  logic        adj_busy;
  logic        axi_done;
  logic [31:0] axi_rdata;
  logic        push_valid;
  logic [31:0] push_data;
  logic        assign_busy;
  logic        frame_end;
  logic        tgt_valid;
  logic [31:0] tgt_data;
  logic        drop;

  peak_detect #(.PEAK_DEPTH(PEAK_DEPTH)) u_peak_detect (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_beam(lane_beam),
    .lane_k(lane_k),
    .lane_data(lane_data),
    .lane_frame_first(lane_frame_first),
    .threshold(threshold),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .frame_detected(frame_detected)
  );

  peak_table #(.PEAK_DEPTH(PEAK_DEPTH)) u_peak_table (
    .clk(clk),
    .rst_n(rst_n),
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
    .r0_data(r0_data),
    .r1_data(r1_data),
    .r2_data(r2_data)
  );

  assign_unit #(.PEAK_DEPTH(PEAK_DEPTH)) u_assign_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .frame_detected(frame_detected),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .w1_en(w1_en),
    .w1_addr(w1_addr),
    .w1_data(w1_data),
    .r0_addr(r0_addr),
    .r1_addr(r1_addr),
    .r2_addr(r2_addr),
    .r0_data(r0_data),
    .r1_data(r1_data),
    .r2_data(r2_data),
    .adj_rd_en(adj_rd_en),
    .adj_rd_addr(adj_rd_addr),
    .adj_rd_data(adj_rd_data),
    .adj_busy(adj_busy),
    .push_valid(push_valid),
    .push_data(push_data),
    .assign_busy(assign_busy),
    .frame_end(frame_end)
  );

  adjacency_ram u_adjacency_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_en(adj_rd_en),
    .rd_addr(adj_rd_addr),
    .rd_data(adj_rd_data),
    .axi_req(axi_req),
    .axi_write(axi_write),
    .axi_addr(axi_addr),
    .axi_wdata(axi_wdata),
    .axi_done(axi_done),
    .axi_rdata(axi_rdata),
    .assign_busy(assign_busy),
    .adj_busy(adj_busy)
  );

  target_fifo u_target_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_data(push_data),
    .tgt_valid(tgt_valid),
    .tgt_data(tgt_data),
    .tgt_ready(tgt_ready),
    .drop(drop)
  );

  // Read the case files
  logic [31:0] stim [0:32767];
  logic [31:0] expected [0:32767];
  int          frame_count;
  int          release_count;
  int          w0_count;
  int          target_base;
  int          target_count;
  int          expected_drops;
  string       stim_file;
  string       expect_file;

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the outputs
  int          w0_seen = 0;
  int          targets_seen = 0;
  int          drops_seen = 0;
  int          frame_ends = 0;
  int          detections = 0;
  int          collision_cycles = 0;
  int          collision_events = 0;
  int          stall_cycles = 0;
  int          busy_start = 0;
  int          longest_assignment = 0;
  int          last_frame_end = -1;
  int          least_margin = 1 << 30;
  logic        stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  int          decisions = 0;
  int          adj_accesses = 0;
  int          adj_writes = 0;
  int          sram_accesses = 0;
  int          sram_writes = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({w0_en, frame_detected, w1_en, adj_rd_en, adj_busy, axi_done, push_valid, assign_busy,
                      frame_end, tgt_valid, drop})) begin
        fail("a control output is unknown");
      end
      if (w0_en && last_frame_end >= 0) begin
        if (cycle - last_frame_end < least_margin) begin
          least_margin = cycle - last_frame_end;
        end
        last_frame_end = -1;
      end
      if (w0_en) begin
        if (w0_seen >= w0_count) begin
          fail($sformatf("extra W0 write %02x %06x", w0_addr, w0_data));
        end else if ({2'b00, w0_addr, w0_data} !== expected[1 + w0_seen]) begin
          fail($sformatf("W0 write %0d: got %02x %06x, expected %08x", w0_seen, w0_addr, w0_data,
                         expected[1 + w0_seen]));
        end
        w0_seen++;
      end

      if (tgt_valid && tgt_ready) begin
        if (targets_seen >= target_count) begin
          fail($sformatf("extra target word %08x", tgt_data));
        end else if (tgt_data !== expected[target_base + targets_seen]) begin
          fail($sformatf("target word %0d: got %08x, expected %08x", targets_seen, tgt_data,
                         expected[target_base + targets_seen]));
        end
        targets_seen++;
      end

      if (stalled && !(tgt_valid === 1'b1 && tgt_data === stalled_data)) begin
        fail("target word changed or withdrawn while stalled");
      end
      stalled = tgt_valid && !tgt_ready;
      stalled_data = tgt_data;
      if (stalled) begin
        stall_cycles++;
      end

      if (drop) begin
        drops_seen++;
      end
      if (frame_detected) begin
        detections++;
        busy_start = cycle;
      end
      if (frame_end) begin
        frame_ends++;
        last_frame_end = cycle;
        if (cycle - busy_start > longest_assignment) begin
          longest_assignment = cycle - busy_start;
        end
        $display("frame %0d: ended at cycle %0d, %0d target words so far", frame_ends - 1, cycle,
                 targets_seen);
      end
      if (u_assign_unit.waiting && adj_busy) begin
        collision_cycles++;
      end

      // Count the adjacency SRAM's accesses at the macro pins
      if (w1_en) begin
        decisions++;
      end
      if (axi_done) begin
        adj_accesses++;
        adj_writes += int'(axi_write);
      end
      if (u_adjacency_ram.u_sram.u_macro.A_MEN) begin
        sram_accesses++;
      end
      if (u_adjacency_ram.u_sram.u_macro.A_WEN) begin
        sram_writes++;
      end
    end
  end

  // Stall the stream until the release frame ends
  always @(posedge clk) begin
    tgt_ready <= rst_n && frame_ends >= release_count && $urandom_range(3) != 0;
  end

  // Change driven signals at the falling edge, so every rising edge sees them settled.

  // Access the adjacency model as the register block does
  // Keep the request and its payload until the cycle after axi_done.
  task automatic adj_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    axi_req = 1'b1;
    axi_write = write;
    axi_addr = address;
    axi_wdata = data;
    do begin
      @(negedge clk);
    end while (!axi_done);
    read_data = axi_rdata;
    @(negedge clk);
    axi_req = 1'b0;
  endtask

  // Send one frame of lane words
  // Follow the engine's stage 3 pattern of three words in every four cycles.
  task automatic drive_frame(input int frame);
    int base;
    int idle_slot;
    int word;

    base = FIRST_FRAME + frame * FRAME_BLOCK;
    idle_slot = $urandom_range(3);
    word = 0;
    threshold = stim[base][15:0];
    repeat (LANE_START) @(negedge clk);
    while (word < 128) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (slot != idle_slot && word < 128) begin
          lane_valid = 1'b1;
          lane_beam = 3'(word / 16);
          lane_k = 4'(word % 16);
          lane_frame_first = word == 0;
          lane_data = {stim[base + 4 + 4 * word + 3], stim[base + 4 + 4 * word + 2],
                       stim[base + 4 + 4 * word + 1], stim[base + 4 + 4 * word]};
          word++;
        end else begin
          lane_valid = 1'b0;
          lane_frame_first = 1'b0;
        end
        @(negedge clk);
      end
    end
    lane_valid = 1'b0;
    lane_frame_first = 1'b0;
  endtask

  // Time the adjacency writes against the assignment
  task automatic drive_events();
    logic [31:0] read_data;

    for (int frame = 0; frame < frame_count; frame++) begin
      int base;
      base = FIRST_FRAME + frame * FRAME_BLOCK;
      if (stim[base + 1] == 1) begin
        // Write during the previous frame's assignment, so the write waits for its end.
        do begin
          @(negedge clk);
        end while (!(detections == frame && assign_busy));
        adj_access(1'b1, stim[base + 2][7:0], stim[base + 3], read_data);
        adj_access(1'b0, stim[base + 2][7:0], '0, read_data);
        if (read_data !== stim[base + 3]) begin
          fail($sformatf("adjacency word %02x reads %08x after a write of %08x", stim[base + 2][7:0],
                         read_data, stim[base + 3]));
        end
      end else if (stim[base + 1] == 2) begin
        // Request in the cycle of frame_detected, so the assignment waits for the access.
        do begin
          @(negedge clk);
        end while (!(detections == frame && w0_en && w0_addr == 6'(ENTRIES - 1)));
        @(negedge clk);
        adj_access(1'b1, stim[base + 2][7:0], stim[base + 3], read_data);
        collision_events++;
      end
    end
  endtask

  // Check a second table on random traffic
  logic        check_w0_en = 1'b0;
  logic [5:0]  check_w0_addr = '0;
  logic [23:0] check_w0_data = '0;
  logic        check_w1_en = 1'b0;
  logic [5:0]  check_w1_addr = '0;
  logic [23:0] check_w1_data = '0;
  logic [5:0]  check_read_addr [3];
  logic [23:0] check_read_data [3];
  logic [23:0] table_model [64];
  logic [23:0] table_expect [2][3];
  int          table_checks = 0;
  int          table_collisions = 0;
  int          table_armed = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      table_model[i] = '0;
    end
    for (int p = 0; p < 3; p++) begin
      check_read_addr[p] = '0;
      table_expect[0][p] = '0;
      table_expect[1][p] = '0;
    end
  end

  peak_table #(.PEAK_DEPTH(PEAK_DEPTH)) u_table_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .w0_en(check_w0_en),
    .w0_addr(check_w0_addr),
    .w0_data(check_w0_data),
    .w1_en(check_w1_en),
    .w1_addr(check_w1_addr),
    .w1_data(check_w1_data),
    .r0_addr(check_read_addr[0]),
    .r1_addr(check_read_addr[1]),
    .r2_addr(check_read_addr[2]),
    .r0_data(check_read_data[0]),
    .r1_data(check_read_data[1]),
    .r2_data(check_read_data[2])
  );

  always @(posedge clk) begin
    if (rst_n) begin
      logic [5:0] next_w0;
      logic [5:0] next_w1;

      // Apply the ending cycle's writes, W0 last so it wins
      if (check_w0_en && check_w1_en && check_w0_addr == check_w1_addr) begin
        table_collisions++;
      end
      if (check_w1_en) begin
        table_model[check_w1_addr] = check_w1_data;
      end
      if (check_w0_en) begin
        table_model[check_w0_addr] = check_w0_data;
      end
      for (int p = 0; p < 3; p++) begin
        table_expect[1][p] <= table_expect[0][p];
        table_expect[0][p] <= table_model[check_read_addr[p]];
      end
      table_armed <= table_armed + 1;

      // Draw new traffic, often on the entries just written
      next_w0 = 6'($urandom_range(ENTRIES - 1));
      next_w1 = ($urandom_range(3) == 0) ? next_w0 : 6'($urandom_range(ENTRIES - 1));
      check_w0_en <= $urandom_range(2) == 0;
      check_w0_addr <= next_w0;
      check_w0_data <= 24'($urandom);
      check_w1_en <= $urandom_range(1) == 0;
      check_w1_addr <= next_w1;
      check_w1_data <= 24'($urandom);
      for (int p = 0; p < 3; p++) begin
        case ($urandom_range(3))
          0: check_read_addr[p] <= next_w0;
          1: check_read_addr[p] <= next_w1;
          2: check_read_addr[p] <= check_w0_addr;
          default: check_read_addr[p] <= 6'($urandom_range(63));
        endcase
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && table_armed > 2) begin
      for (int p = 0; p < 3; p++) begin
        table_checks++;
        if (check_read_data[p] !== table_expect[1][p]) begin
          fail($sformatf("table port R%0d: got %06x, expected %06x", p, check_read_data[p],
                         table_expect[1][p]));
        end
      end
    end
  end

  // Run the case
  initial begin
    logic [31:0] read_data;
    int          deadline;
    int          first_window;

    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "usage: +stim=FILE +expect=FILE");
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    frame_count = stim[0];
    release_count = stim[1];
    w0_count = expected[0];
    target_count = expected[1 + w0_count];
    target_base = 2 + w0_count;
    expected_drops = expected[target_base + target_count];
    if (expected[target_base + target_count + 1] != frame_count || w0_count != frame_count * ENTRIES) begin
      $fatal(1, "%s does not belong to %s at depth %0d", expect_file, stim_file, PEAK_DEPTH);
    end
    $display("depth %0d: %0d frames, %0d W0 writes, %0d target words, %0d drops expected", PEAK_DEPTH,
             frame_count, w0_count, target_count, expected_drops);

    // Reset for the specified minimum of 16 cycles
    #1 rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Load the adjacency model and read it back
    for (int a = 0; a < ADJ_WORDS; a++) begin
      adj_access(1'b1, 8'(a), stim[2 + a], read_data);
    end
    for (int a = 0; a < ADJ_WORDS; a++) begin
      adj_access(1'b0, 8'(a), '0, read_data);
      if (read_data !== stim[2 + a]) begin
        fail($sformatf("adjacency word %02x reads %08x, loaded %08x", a, read_data, stim[2 + a]));
      end
    end
    $display("adjacency model loaded and read back at cycle %0d", cycle);

    // Start a frame every 512 cycles
    first_window = cycle;
    fork
      drive_events();
    join_none
    for (int frame = 0; frame < frame_count; frame++) begin
      fork
        drive_frame(frame);
      join_none
      repeat (FRAME_CYCLES) @(negedge clk);
    end

    // Wait for the last words
    deadline = cycle + 2 * FRAME_CYCLES;
    while (frame_ends < frame_count && cycle < deadline) begin
      @(posedge clk);
    end
    deadline = cycle + 4 * ADJ_WORDS;
    while (targets_seen < target_count && cycle < deadline) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    // Compare the totals
    if (w0_seen != w0_count) begin
      fail($sformatf("%0d W0 writes, expected %0d", w0_seen, w0_count));
    end
    if (targets_seen != target_count) begin
      fail($sformatf("%0d target words, expected %0d", targets_seen, target_count));
    end
    if (drops_seen != expected_drops) begin
      fail($sformatf("%0d drops, expected %0d", drops_seen, expected_drops));
    end
    if (frame_ends != frame_count || detections != frame_count) begin
      fail($sformatf("%0d frames detected and %0d ended, expected %0d", detections, frame_ends, frame_count));
    end
    if (collision_cycles < 3 * collision_events) begin
      fail($sformatf("%0d adjacency accesses met frame_detected but the assignment waited %0d cycles",
                     collision_events, collision_cycles));
    end
    if (sram_accesses != decisions + adj_accesses || sram_writes != adj_writes) begin
      string found;
      found = $sformatf("adjacency SRAM enabled in %0d cycles and written in %0d", sram_accesses, sram_writes);
      fail($sformatf("%s, expected %0d candidate reads and %0d register accesses with %0d writes",
                     found, decisions, adj_accesses, adj_writes));
    end
    if (table_collisions == 0 || table_checks == 0) begin
      fail("the table check saw no W0 and W1 collision");
    end
    $display("longest assignment %0d cycles, least gap to the next W0 write %0d cycles", longest_assignment,
             least_margin);
    $display("adjacency collisions %0d cycles, stream stalled %0d cycles", collision_cycles, stall_cycles);
    $display("adjacency SRAM accesses %0d: %0d candidates, %0d register accesses", sram_accesses, decisions,
             adj_accesses);
    $display("table port check: %0d reads, %0d W0 and W1 collisions", table_checks, table_collisions);
    $display("frames started %0d cycles apart from cycle %0d", FRAME_CYCLES, first_window);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d W0 writes, %0d target words, %0d drops", w0_seen, targets_seen, drops_seen);
    $finish;
  end

endmodule
