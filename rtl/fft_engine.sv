// 64-point FFT engine

module fft_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         scan_en,
    input  logic         beam_valid,
    input  logic [2:0]   beam_index,
    input  logic [5:0]   beam_time,
    input  logic [31:0]  beam_data,
    input  logic         beam_frame_start,
    output logic         lane_valid,
    output logic [2:0]   lane_beam,
    output logic [3:0]   lane_k,
    output logic [127:0] lane_data,
    output logic         lane_frame_first,
    output logic [3:0]   a_enable,
    output logic [3:0]   a_write,
    output logic [31:0]  a_addr,
    output logic [127:0] a_wdata,
    input  logic [127:0] a_rdata,
    output logic [3:0]   b_enable,
    output logic [31:0]  b_addr,
    output logic [127:0] b_wdata
);

    // Stages 1 to 3 are counted 0 to 2
    typedef struct packed {
        logic [1:0] stage;
        logic       set;
        logic [2:0] beam;
        logic [3:0] index;
    } butterfly_t;

    localparam int TAG_WIDTH = 10;
    localparam logic [8:0] LAST_BUTTERFLY = 9'd383;

    // Bank of leg 0, the other legs follow in rising bank order
    function automatic logic [1:0] bank_offset(input butterfly_t butterfly);
        return butterfly.index[3:2] + butterfly.index[1:0] + butterfly.beam[1:0];
    endfunction

    // Row of one leg, point m = 16 m2 + 4 m1 + m0 lies at {set, beam, m2, m1}
    function automatic logic [7:0] leg_row(input butterfly_t butterfly, input logic [1:0] leg);
        case (butterfly.stage)
            2'd0: return {butterfly.set, butterfly.beam, leg, butterfly.index[3:2]};
            2'd1: return {butterfly.set, butterfly.beam, butterfly.index[3:2], leg};
            default: return {butterfly.set, butterfly.beam, butterfly.index[1:0], butterfly.index[3:2]};
        endcase
    endfunction

    // Twiddle exponent of leg 1
    function automatic logic [5:0] twiddle_step(input butterfly_t butterfly);
        case (butterfly.stage)
            2'd0: return {2'b00, butterfly.index};
            2'd1: return {2'b00, butterfly.index[1:0], 2'b00};
            default: return 6'd0;
        endcase
    endfunction

    // Slot pattern
    logic [1:0] slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // Staging buffer, one gated word per beam
    logic [31:0] stage_word [8];
    logic [5:0]  stage_time [2];
    logic [7:0]  word_clk;
    logic [1:0]  half_full;

    for (genvar word = 0; word < 8; word++) begin : gen_stage
        logic [31:0] data;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (beam_valid && beam_index == word),
            .test_enable (scan_en),
            .gated_clk   (word_clk[word])
        );

        always_ff @(posedge word_clk[word] or negedge rst_n) begin
            if (!rst_n) begin
                data <= 32'h0000_0000;
            end else begin
                data <= beam_data;
            end
        end

        assign stage_word[word] = data;

        // Keep the time index with the last word of each half
        if (word % 4 == 3) begin : gen_time
            logic [5:0] time_index;

            always_ff @(posedge word_clk[word] or negedge rst_n) begin
                if (!rst_n) begin
                    time_index <= 6'd0;
                end else begin
                    time_index <= beam_time;
                end
            end

            assign stage_time[word / 4] = time_index;
        end
    end

    // Half-group write in slot 3
    logic       fill_write;
    logic       fill_half;
    logic [5:0] fill_time;
    logic [1:0] fill_offset;
    logic       fill_set;
    logic       frame_done;
    logic [1:0] fill_word [4];

    assign fill_write = slot == 2'd3 && half_full != 2'b00 && !clear;
    assign fill_half = !half_full[0];
    assign fill_time = stage_time[fill_half];
    assign fill_offset = fill_time[5:4] + fill_time[3:2] + fill_time[1:0];
    assign frame_done = fill_write && fill_half && fill_time == 6'd63;

    // A new word into a waiting half means the frame was restarted, so drop the half
    for (genvar half = 0; half < 2; half++) begin : gen_half
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                half_full[half] <= 1'b0;
            end else if (clear) begin
                half_full[half] <= 1'b0;
            end else if (beam_valid && beam_index[2] == half) begin
                half_full[half] <= beam_index[1:0] == 2'd3;
            end else if (fill_write && fill_half == half) begin
                half_full[half] <= 1'b0;
            end
        end
    end

    // Transform control
    logic       transform_active;
    logic       transform_set;
    logic [8:0] butterfly_count;
    logic       read_request;
    butterfly_t read_butterfly;
    logic [1:0] read_offset;

    assign read_request = slot != 2'd3 && transform_active && !clear;
    assign read_butterfly = '{
        stage: butterfly_count[8:7],
        set: transform_set,
        beam: butterfly_count[6:4],
        index: butterfly_count[3:0]
    };
    assign read_offset = bank_offset(read_butterfly);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_set <= 1'b0;
            transform_active <= 1'b0;
            transform_set <= 1'b0;
            butterfly_count <= 9'd0;
        end else if (clear) begin
            fill_set <= 1'b0;
            transform_active <= 1'b0;
            transform_set <= 1'b0;
            butterfly_count <= 9'd0;
        end else if (frame_done) begin
            fill_set <= !fill_set;
            transform_active <= 1'b1;
            transform_set <= fill_set;
            butterfly_count <= 9'd0;
        end else if (read_request) begin
            butterfly_count <= butterfly_count + 9'd1;
            transform_active <= butterfly_count != LAST_BUTTERFLY;
        end
    end

    // Port A requests
    for (genvar bank = 0; bank < 4; bank++) begin : gen_port_a
        logic [1:0] leg;

        assign leg = 2'(bank) - read_offset;
        assign fill_word[bank] = 2'(bank) - fill_offset;
        assign a_enable[bank] = fill_write || read_request;
        assign a_write[bank] = fill_write;
        assign a_addr[8*bank +: 8] = fill_write ? {fill_set, fill_half, fill_word[bank], fill_time[5:2]} : leg_row(read_butterfly, leg);
        assign a_wdata[32*bank +: 32] = stage_word[{fill_half, fill_word[bank]}];
    end

    // Read pipeline up to the bank read data
    logic [3:1] read_valid;
    butterfly_t read_tag [1:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 3'b000;
            for (int step = 1; step < 4; step++) begin
                read_tag[step] <= '0;
            end
        end else begin
            read_valid <= clear ? 3'b000 : {read_valid[2:1], read_request};
            read_tag[1] <= read_butterfly;
            read_tag[2] <= read_tag[1];
            read_tag[3] <= read_tag[2];
        end
    end

    // Rotate banks into legs
    logic         leg_clk;
    logic         leg_valid;
    butterfly_t   leg_tag;
    logic [127:0] leg_data;
    logic [1:0]   leg_offset;
    logic [1:0]   leg_bank [4];

    assign leg_offset = bank_offset(read_tag[3]);

    for (genvar leg = 0; leg < 4; leg++) begin : gen_leg_bank
        assign leg_bank[leg] = 2'(leg) + leg_offset;
    end

    clock_gate u_leg_gate (
        .clk         (clk),
        .enable      (read_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (leg_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leg_valid <= 1'b0;
        end else begin
            leg_valid <= read_valid[3] && !clear;
        end
    end

    always_ff @(posedge leg_clk or negedge rst_n) begin
        if (!rst_n) begin
            leg_tag <= '0;
            leg_data <= '0;
        end else begin
            leg_tag <= read_tag[3];
            for (int leg = 0; leg < 4; leg++) begin
                leg_data[32*leg +: 32] <= a_rdata[32*leg_bank[leg] +: 32];
            end
        end
    end

    // Butterfly
    logic         result_valid;
    butterfly_t   result_tag;
    logic [127:0] result_legs;

    fft_radix4 #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_radix4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .scan_en   (scan_en),
        .in_valid  (leg_valid),
        .in_tag    (leg_tag),
        .in_step   (twiddle_step(leg_tag)),
        .in_legs   (leg_data),
        .out_valid (result_valid),
        .out_tag   (result_tag),
        .out_legs  (result_legs)
    );

    // Port B writes back stages 1 and 2 in place
    logic       write_back;
    logic [1:0] write_offset;
    logic [1:0] write_leg [4];

    assign write_back = result_valid && result_tag.stage != 2'd2 && !clear;
    assign write_offset = bank_offset(result_tag);

    for (genvar bank = 0; bank < 4; bank++) begin : gen_port_b
        assign write_leg[bank] = 2'(bank) - write_offset;
        assign b_enable[bank] = write_back;
        assign b_addr[8*bank +: 8] = leg_row(result_tag, write_leg[bank]);
        assign b_wdata[32*bank +: 32] = result_legs[32*write_leg[bank] +: 32];
    end

    // Stage 3 goes to the power lanes, leg d carries bin 16 d + k
    assign lane_valid = result_valid && result_tag.stage == 2'd2 && !clear;
    assign lane_beam = result_tag.beam;
    assign lane_k = result_tag.index;
    assign lane_data = result_legs;
    assign lane_frame_first = lane_valid && result_tag.beam == 3'd0 && result_tag.index == 4'd0;

    // Words loaded into each half since its first beam
    logic [7:0] word_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_loaded <= 8'h00;
        end else if (clear) begin
            word_loaded <= 8'h00;
        end else begin
            if (fill_write) begin
                word_loaded[4*fill_half +: 4] <= 4'h0;
            end
            if (beam_valid && beam_index[1:0] == 2'd0) begin
                word_loaded[4*beam_index[2] +: 4] <= 4'h1;
            end else if (beam_valid) begin
                word_loaded[beam_index] <= 1'b1;
            end
        end
    end

    // Check the stream, the slot schedule and the frame spacing
    assert property (@(posedge clk) disable iff (!rst_n)
        beam_valid && beam_frame_start |-> beam_index == 3'd0 && beam_time == 6'd0);

    assert property (@(posedge clk) disable iff (!rst_n)
        half_full != 2'b11);

    assert property (@(posedge clk) disable iff (!rst_n)
        fill_write |-> word_loaded[4*fill_half +: 4] == 4'hf);

    assert property (@(posedge clk) disable iff (!rst_n)
        fill_write |-> (4'(1) << fill_word[0] | 4'(1) << fill_word[1] | 4'(1) << fill_word[2] | 4'(1) << fill_word[3]) == 4'hf);

    assert property (@(posedge clk) disable iff (!rst_n)
        write_back |-> (4'(1) << write_leg[0] | 4'(1) << write_leg[1] | 4'(1) << write_leg[2] | 4'(1) << write_leg[3]) == 4'hf);

    assert property (@(posedge clk) disable iff (!rst_n)
        frame_done |-> !transform_active);

    assert property (@(posedge clk) disable iff (!rst_n)
        fill_write && transform_active |-> fill_set != transform_set);

endmodule
