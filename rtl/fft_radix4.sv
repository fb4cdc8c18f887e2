// Radix-4 butterfly with twiddle

module fft_radix4 #(
    parameter int TAG_WIDTH = 10
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clear,
    input  logic                 scan_en,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [5:0]           in_step,
    input  logic [127:0]         in_legs,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic [127:0]         out_legs
);

    logic [2:0] valid;
    logic [2:0] load;
    logic [2:0] stage_clk;

    logic [TAG_WIDTH-1:0] sum_tag;
    logic [TAG_WIDTH-1:0] product_tag;
    logic [TAG_WIDTH-1:0] result_tag;

    logic signed [15:0] leg_re [4];
    logic signed [15:0] leg_im [4];
    logic signed [16:0] pair_re [4];
    logic signed [16:0] pair_im [4];
    logic [5:0]         twiddle_index [1:3];
    logic signed [11:0] rom_re [1:3];
    logic signed [12:0] rom_sum [1:3];
    logic signed [12:0] rom_difference [1:3];

    logic signed [17:0] sum_re [4];
    logic signed [17:0] sum_im [4];
    logic signed [18:0] sum_re_im [1:3];
    logic signed [11:0] twiddle_re [1:3];
    logic signed [12:0] twiddle_sum [1:3];
    logic signed [12:0] twiddle_difference [1:3];
    logic               unity;
    logic signed [17:0] unity_re [1:3];
    logic signed [17:0] unity_im [1:3];

    logic signed [30:0] shared_product [1:3];
    logic signed [30:0] product_re [4];
    logic signed [30:0] product_im [4];
    logic [19:0]        scaled_re [4];
    logic [19:0]        scaled_im [4];

    // Valid pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 3'b000;
        end else if (clear) begin
            valid <= 3'b000;
        end else begin
            valid <= {valid[1:0], in_valid};
        end
    end

    // Gate each stage on its incoming valid
    assign load = {valid[1:0], in_valid};

    for (genvar stage = 0; stage < 3; stage++) begin : gen_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (load[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[stage])
        );
    end

    // Radix-2 pairs
    for (genvar leg = 0; leg < 4; leg++) begin : gen_leg
        assign leg_re[leg] = in_legs[32*leg+16 +: 16];
        assign leg_im[leg] = in_legs[32*leg +: 16];
    end

    for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
        assign pair_re[2*pair] = leg_re[pair] + leg_re[pair+2];
        assign pair_im[2*pair] = leg_im[pair] + leg_im[pair+2];
        assign pair_re[2*pair+1] = leg_re[pair] - leg_re[pair+2];
        assign pair_im[2*pair+1] = leg_im[pair] - leg_im[pair+2];
    end

    // Twiddle exponents k * step, k = 1..3
    assign twiddle_index[1] = in_step;
    assign twiddle_index[2] = in_step << 1;
    assign twiddle_index[3] = in_step + (in_step << 1);

    for (genvar k = 1; k < 4; k++) begin : gen_twiddle
        twiddle_rom u_rom (
            .index              (twiddle_index[k]),
            .twiddle_re         (rom_re[k]),
            .twiddle_sum        (rom_sum[k]),
            .twiddle_difference (rom_difference[k])
        );
    end

    // Stage 1: butterfly sums, with y1 = p1 - j p3 and y3 = p1 + j p3, the twiddle
    // fields and the pre-sum a + b of each rotated leg
    always_ff @(posedge stage_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            sum_tag <= '0;
            for (int n = 0; n < 4; n++) begin
                sum_re[n] <= '0;
                sum_im[n] <= '0;
            end
            for (int k = 1; k < 4; k++) begin
                sum_re_im[k] <= '0;
                twiddle_re[k] <= '0;
                twiddle_sum[k] <= '0;
                twiddle_difference[k] <= '0;
            end
            unity <= 1'b0;
        end else begin
            sum_tag <= in_tag;
            sum_re[0] <= pair_re[0] + pair_re[2];
            sum_im[0] <= pair_im[0] + pair_im[2];
            sum_re[2] <= pair_re[0] - pair_re[2];
            sum_im[2] <= pair_im[0] - pair_im[2];
            sum_re[1] <= pair_re[1] + pair_im[3];
            sum_im[1] <= pair_im[1] - pair_re[3];
            sum_re[3] <= pair_re[1] - pair_im[3];
            sum_im[3] <= pair_im[1] + pair_re[3];
            sum_re_im[1] <= (pair_re[1] + pair_im[3]) + (pair_im[1] - pair_re[3]);
            sum_re_im[2] <= (pair_re[0] - pair_re[2]) + (pair_im[0] - pair_im[2]);
            sum_re_im[3] <= (pair_re[1] - pair_im[3]) + (pair_im[1] + pair_re[3]);
            for (int k = 1; k < 4; k++) begin
                twiddle_re[k] <= rom_re[k];
                twiddle_sum[k] <= rom_sum[k];
                twiddle_difference[k] <= rom_difference[k];
            end
            unity <= in_step == 6'd0;
        end
    end

    // Complex products, leg 0 always has exponent 0
    assign product_re[0] = 31'(sum_re[0]) <<< 11;
    assign product_im[0] = 31'(sum_im[0]) <<< 11;

    // Multiply (a + jb)(c + jd) with three products: re = c(a + b) - b(c + d) and
    // im = c(a + b) + a(d - c). The 31-bit sums are exact, so the rounding below is unchanged.
    // Exponent 0 is exactly 2048, which the 12-bit table holds as zeros, so the products
    // are 0 there and y * 2048 can be ORed in instead of added.
    for (genvar leg = 1; leg < 4; leg++) begin : gen_product
        assign unity_re[leg] = unity ? sum_re[leg] : 18'sd0;
        assign unity_im[leg] = unity ? sum_im[leg] : 18'sd0;
        assign shared_product[leg] = sum_re_im[leg] * twiddle_re[leg];
        assign product_re[leg] = (shared_product[leg] - sum_im[leg] * twiddle_sum[leg]) | (31'(unity_re[leg]) <<< 11);
        assign product_im[leg] = (shared_product[leg] + sum_re[leg] * twiddle_difference[leg]) | (31'(unity_im[leg]) <<< 11);
    end

    // Stage 2: keep the quotient by 2^13 with the half and sticky bits
    always_ff @(posedge stage_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            product_tag <= '0;
            for (int n = 0; n < 4; n++) begin
                scaled_re[n] <= '0;
                scaled_im[n] <= '0;
            end
        end else begin
            product_tag <= sum_tag;
            for (int n = 0; n < 4; n++) begin
                scaled_re[n] <= {product_re[n][30:12], |product_re[n][11:0]};
                scaled_im[n] <= {product_im[n][30:12], |product_im[n][11:0]};
            end
        end
    end

    // Stage 3: round half to even, then saturate
    always_ff @(posedge stage_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            result_tag <= '0;
            out_legs <= '0;
        end else begin
            result_tag <= product_tag;
            for (int n = 0; n < 4; n++) begin
                out_legs[32*n+16 +: 16] <= round_saturate(scaled_re[n]);
                out_legs[32*n +: 16] <= round_saturate(scaled_im[n]);
            end
        end
    end

    assign out_valid = valid[2];
    assign out_tag = result_tag;

    // Scaled value is {quotient[17:0], half, sticky}
    function automatic logic [15:0] round_saturate(input logic [19:0] scaled);
        logic signed [17:0] quotient;
        logic round_up;
        logic signed [17:0] rounded;
        quotient = scaled[19:2];
        round_up = scaled[1] & (scaled[0] | scaled[2]);
        rounded = quotient + 18'(round_up);
        if (rounded > 18'sd32767) begin
            return 16'h7fff;
        end else if (rounded < -18'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

endmodule
