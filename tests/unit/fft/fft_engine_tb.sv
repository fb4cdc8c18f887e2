// FFT engine unit testbench

module fft_engine_tb;

    localparam int MAX_CYCLES = 16384;
    localparam int MAX_LANES = 4096;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;

    logic         beam_valid = 1'b0;
    logic [2:0]   beam_index = 3'd0;
    logic [5:0]   beam_time = 6'd0;
    logic [31:0]  beam_data = 32'h0;
    logic         beam_frame_start = 1'b0;

    logic         lane_valid;
    logic [2:0]   lane_beam;
    logic [3:0]   lane_k;
    logic [127:0] lane_data;
    logic         lane_frame_first;

    logic [3:0]   a_enable;
    logic [3:0]   a_write;
    logic [31:0]  a_addr;
    logic [127:0] a_wdata;
    logic [127:0] a_rdata;
    logic [3:0]   b_enable;
    logic [31:0]  b_addr;
    logic [127:0] b_wdata;

    always #3.75 clk = !clk;

    fft_engine u_fft_engine (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear),
        .scan_en          (1'b0),
        .beam_valid       (beam_valid),
        .beam_index       (beam_index),
        .beam_time        (beam_time),
        .beam_data        (beam_data),
        .beam_frame_start (beam_frame_start),
        .lane_valid       (lane_valid),
        .lane_beam        (lane_beam),
        .lane_k           (lane_k),
        .lane_data        (lane_data),
        .lane_frame_first (lane_frame_first),
        .a_enable         (a_enable),
        .a_write          (a_write),
        .a_addr           (a_addr),
        .a_wdata          (a_wdata),
        .a_rdata          (a_rdata),
        .b_enable         (b_enable),
        .b_addr           (b_addr),
        .b_wdata          (b_wdata)
    );

    fft_banks u_fft_banks (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (1'b0),
        .a_enable (a_enable),
        .a_write  (a_write),
        .a_addr   (a_addr),
        .a_wdata  (a_wdata),
        .a_rdata  (a_rdata),
        .b_enable (b_enable),
        .b_addr   (b_addr),
        .b_wdata  (b_wdata)
    );

    logic [47:0]  stream [MAX_CYCLES];
    logic [136:0] expected [MAX_LANES];
    int cycle_count;
    int lane_count;
    int cycle = 0;
    int checked = 0;
    int errors = 0;
    int frames_in = 0;
    int last_word_cycle [$];
    int first_latency_min = 1 << 30;
    int first_latency_max = 0;
    int last_latency_min = 1 << 30;
    int last_latency_max = 0;

    // Check the lanes, then present the next stream entry, both on the falling edge
    int position = 0;
    logic running = 1'b0;

    always @(negedge clk) begin
        if (running) begin
            cycle++;
            if (lane_valid) begin
                check_lane();
            end
            if (position < cycle_count) begin
                position++;
                clear = stream[position][44];
                if (clear) begin
                    skip_cut_frame();
                end
                beam_valid = stream[position][43];
                beam_frame_start = stream[position][42];
                beam_index = stream[position][41:39];
                beam_time = stream[position][38:33];
                beam_data = stream[position][31:0];
                if (beam_valid && beam_index == 3'd7 && beam_time == 6'd63) begin
                    last_word_cycle.push_back(cycle + 1);
                    frames_in++;
                end
            end else begin
                clear = 1'b0;
                beam_valid = 1'b0;
            end
        end
    end

    // A clear stops the lanes of a frame that the cases mark as cut
    task automatic skip_cut_frame();
        if (checked < lane_count && checked / 128 < frames_in && expected[checked + 1][136]) begin
            $display("fft unit: clear at cycle %0d cuts the frame after %0d of its lane words", cycle, checked % 128);
            checked = (checked / 128 + 1) * 128;
            void'(last_word_cycle.pop_front());
        end
    endtask

    task automatic check_lane();
        if (checked >= lane_count) begin
            errors++;
            $display("fft unit: unexpected lane word at cycle %0d, beam %0d k %0d", cycle, lane_beam, lane_k);
            return;
        end
        if ({lane_frame_first, lane_beam, lane_k, lane_data} != expected[checked + 1][135:0]) begin
            errors++;
            if (errors <= 8) begin
                $display("fft unit: MISMATCH word %0d at cycle %0d: beam %0d k %0d first %0d",
                         checked, cycle, lane_beam, lane_k, lane_frame_first);
                $display("  got      %h", lane_data);
                $display("  expected %h (beam %0d k %0d first %0d)", expected[checked + 1][127:0],
                         expected[checked + 1][134:132], expected[checked + 1][131:128], expected[checked + 1][135]);
            end
        end
        checked++;
        if (lane_frame_first && last_word_cycle.size() > 0) begin
            first_latency_min = min(first_latency_min, cycle - last_word_cycle[0]);
            first_latency_max = max(first_latency_max, cycle - last_word_cycle[0]);
        end
        if (lane_beam == 3'd7 && lane_k == 4'd15 && last_word_cycle.size() > 0) begin
            last_latency_min = min(last_latency_min, cycle - last_word_cycle[0]);
            last_latency_max = max(last_latency_max, cycle - last_word_cycle[0]);
            void'(last_word_cycle.pop_front());
            $display("fft unit: frame %0d transformed, %0d lane words checked, %0d mismatches", checked / 128, checked, errors);
        end
    endtask

    function automatic int min(int a, int b);
        return a < b ? a : b;
    endfunction

    function automatic int max(int a, int b);
        return a > b ? a : b;
    endfunction

    // Load the cases, release reset and give the verdict
    initial begin
        string beam_file;
        string lane_file;

        if (!$value$plusargs("beam=%s", beam_file)) begin
            beam_file = "tests/cases/fft_unit.beam.hex";
        end
        if (!$value$plusargs("lane=%s", lane_file)) begin
            lane_file = "tests/cases/fft_unit.lane.hex";
        end
        $readmemh(beam_file, stream);
        $readmemh(lane_file, expected);
        cycle_count = int'(stream[0]);
        lane_count = int'(expected[0]);
        if (cycle_count == 0 || lane_count == 0 || cycle_count >= MAX_CYCLES || lane_count >= MAX_LANES) begin
            $fatal(1, "fft unit: case files %s and %s are missing or too long", beam_file, lane_file);
        end
        $display("fft unit: %0d stream cycles, %0d lane words expected", cycle_count, lane_count);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        running = 1'b1;
        wait (position == cycle_count);
        repeat (8) @(negedge clk);

        $display("fft unit: %0d frames in, latency from last beam word to first lane word %0d..%0d cycles, to last lane word %0d..%0d cycles",
                 frames_in, first_latency_min, first_latency_max, last_latency_min, last_latency_max);
        if (errors != 0 || checked != lane_count) begin
            $display("fft unit: FAIL, %0d of %0d lane words checked, %0d mismatches", checked, lane_count, errors);
            $fatal(1, "fft unit failed");
        end
        $display("fft unit: PASS, %0d lane words equal to the golden model", checked);
        $finish;
    end

endmodule
