// FFT frame store

module fft_banks (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   a_enable,
    input  logic [3:0]   a_write,
    input  logic [31:0]  a_addr,
    input  logic [127:0] a_wdata,
    output logic [127:0] a_rdata,
    input  logic [3:0]   b_enable,
    input  logic [31:0]  b_addr,
    input  logic [127:0] b_wdata
);

    logic [3:0]  row_a_enable;
    logic [3:0]  row_a_write;
    logic [7:0]  row_a_addr [4];
    logic [31:0] row_a_wdata [4];
    logic [3:0]  row_b_enable;
    logic [7:0]  row_b_addr [4];
    logic [31:0] row_b_wdata [4];
    logic [3:0]  read_pending;
    logic [31:0] macro_a_rdata [4];
    logic [31:0] unused_b_rdata [4];

    for (genvar bank = 0; bank < 4; bank++) begin : gen_row
        logic write_a_clk;
        logic write_b_clk;
        logic capture_clk;
        logic [31:0] write_a_data;
        logic [7:0]  write_b_addr;
        logic [31:0] write_b_data;
        logic [31:0] capture;

        // Launch controls and addresses every cycle
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_a_enable[bank] <= 1'b0;
                row_a_write[bank] <= 1'b0;
                row_a_addr[bank] <= 8'h00;
                row_b_enable[bank] <= 1'b0;
                read_pending[bank] <= 1'b0;
            end else begin
                row_a_enable[bank] <= a_enable[bank];
                row_a_write[bank] <= a_write[bank];
                row_a_addr[bank] <= a_addr[8*bank +: 8];
                row_b_enable[bank] <= b_enable[bank];
                read_pending[bank] <= row_a_enable[bank] & ~row_a_write[bank];
            end
        end

        // Load port A write data only for a write
        clock_gate u_write_a_gate (
            .clk         (clk),
            .enable      (a_enable[bank] & a_write[bank]),
            .test_enable (scan_en),
            .gated_clk   (write_a_clk)
        );

        always_ff @(posedge write_a_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_a_data <= 32'h0000_0000;
            end else begin
                write_a_data <= a_wdata[32*bank +: 32];
            end
        end

        assign row_a_wdata[bank] = write_a_data;

        // Load port B address and data only for a write
        clock_gate u_write_b_gate (
            .clk         (clk),
            .enable      (b_enable[bank]),
            .test_enable (scan_en),
            .gated_clk   (write_b_clk)
        );

        always_ff @(posedge write_b_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_b_addr <= 8'h00;
                write_b_data <= 32'h0000_0000;
            end else begin
                write_b_addr <= b_addr[8*bank +: 8];
                write_b_data <= b_wdata[32*bank +: 32];
            end
        end

        assign row_b_addr[bank] = write_b_addr;
        assign row_b_wdata[bank] = write_b_data;

        // Capture read data straight from the macro pins
        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_pending[bank]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                capture <= 32'h0000_0000;
            end else begin
                capture <= macro_a_rdata[bank];
            end
        end

        assign a_rdata[32*bank +: 32] = capture;

        // Check port conflicts seen by the macro
        assert property (@(posedge clk) disable iff (!rst_n)
            !(row_a_enable[bank] && row_b_enable[bank] && row_a_addr[bank] == row_b_addr[bank]));
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !((|(row_a_enable & row_a_write)) && (|(row_a_enable & ~row_a_write))));

    // Banks
    sram_2p_256x32 u_bank0 (
        .clk     (clk),
        .a_enable(row_a_enable[0]),
        .a_write (row_a_write[0]),
        .a_addr  (row_a_addr[0]),
        .a_wdata (row_a_wdata[0]),
        .a_rdata (macro_a_rdata[0]),
        .b_enable(row_b_enable[0]),
        .b_write (1'b1),
        .b_addr  (row_b_addr[0]),
        .b_wdata (row_b_wdata[0]),
        .b_rdata (unused_b_rdata[0])
    );

    sram_2p_256x32 u_bank1 (
        .clk     (clk),
        .a_enable(row_a_enable[1]),
        .a_write (row_a_write[1]),
        .a_addr  (row_a_addr[1]),
        .a_wdata (row_a_wdata[1]),
        .a_rdata (macro_a_rdata[1]),
        .b_enable(row_b_enable[1]),
        .b_write (1'b1),
        .b_addr  (row_b_addr[1]),
        .b_wdata (row_b_wdata[1]),
        .b_rdata (unused_b_rdata[1])
    );

    sram_2p_256x32 u_bank2 (
        .clk     (clk),
        .a_enable(row_a_enable[2]),
        .a_write (row_a_write[2]),
        .a_addr  (row_a_addr[2]),
        .a_wdata (row_a_wdata[2]),
        .a_rdata (macro_a_rdata[2]),
        .b_enable(row_b_enable[2]),
        .b_write (1'b1),
        .b_addr  (row_b_addr[2]),
        .b_wdata (row_b_wdata[2]),
        .b_rdata (unused_b_rdata[2])
    );

    sram_2p_256x32 u_bank3 (
        .clk     (clk),
        .a_enable(row_a_enable[3]),
        .a_write (row_a_write[3]),
        .a_addr  (row_a_addr[3]),
        .a_wdata (row_a_wdata[3]),
        .a_rdata (macro_a_rdata[3]),
        .b_enable(row_b_enable[3]),
        .b_write (1'b1),
        .b_addr  (row_b_addr[3]),
        .b_wdata (row_b_wdata[3]),
        .b_rdata (unused_b_rdata[3])
    );

endmodule
