// FFT twiddle table

module twiddle_rom (
    input  logic [5:0]         index,
    output logic signed [11:0] twiddle_re,
    output logic signed [12:0] twiddle_sum,
    output logic signed [12:0] twiddle_difference
);

    // Entry e of T(e) = c + jd holds c, c + d and d - c, with c = round(2048 cos(2 pi e / 64))
    // and d = round(-2048 sin(2 pi e / 64)) rounded half away from zero, as printed by
    // tests/unit/fft/fft_golden.py --rom. The sums need 13 bits, since |c| + |d| reaches 2896.
    // Only the 30 nonzero exponents k * step of the three stages are held. Entry 0 would be
    // c = 2048, which does not fit in 12 bits, so it reads as zeros and the butterfly adds
    // y * 2048 itself.
    always_comb begin
        case (index)
            6'd1: twiddle_re = 12'sd2038;
            6'd2: twiddle_re = 12'sd2009;
            6'd3: twiddle_re = 12'sd1960;
            6'd4: twiddle_re = 12'sd1892;
            6'd5: twiddle_re = 12'sd1806;
            6'd6: twiddle_re = 12'sd1703;
            6'd7: twiddle_re = 12'sd1583;
            6'd8: twiddle_re = 12'sd1448;
            6'd9: twiddle_re = 12'sd1299;
            6'd10: twiddle_re = 12'sd1138;
            6'd11: twiddle_re = 12'sd965;
            6'd12: twiddle_re = 12'sd784;
            6'd13: twiddle_re = 12'sd595;
            6'd14: twiddle_re = 12'sd400;
            6'd15: twiddle_re = 12'sd201;
            6'd16: twiddle_re = 12'sd0;
            6'd18: twiddle_re = -12'sd400;
            6'd20: twiddle_re = -12'sd784;
            6'd21: twiddle_re = -12'sd965;
            6'd22: twiddle_re = -12'sd1138;
            6'd24: twiddle_re = -12'sd1448;
            6'd26: twiddle_re = -12'sd1703;
            6'd27: twiddle_re = -12'sd1806;
            6'd28: twiddle_re = -12'sd1892;
            6'd30: twiddle_re = -12'sd2009;
            6'd33: twiddle_re = -12'sd2038;
            6'd36: twiddle_re = -12'sd1892;
            6'd39: twiddle_re = -12'sd1583;
            6'd42: twiddle_re = -12'sd1138;
            6'd45: twiddle_re = -12'sd595;
            default: twiddle_re = 12'sd0;
        endcase
    end

    always_comb begin
        case (index)
            6'd1: twiddle_sum = 13'sd1837;
            6'd2: twiddle_sum = 13'sd1609;
            6'd3: twiddle_sum = 13'sd1365;
            6'd4: twiddle_sum = 13'sd1108;
            6'd5: twiddle_sum = 13'sd841;
            6'd6: twiddle_sum = 13'sd565;
            6'd7: twiddle_sum = 13'sd284;
            6'd8: twiddle_sum = 13'sd0;
            6'd9: twiddle_sum = -13'sd284;
            6'd10: twiddle_sum = -13'sd565;
            6'd11: twiddle_sum = -13'sd841;
            6'd12: twiddle_sum = -13'sd1108;
            6'd13: twiddle_sum = -13'sd1365;
            6'd14: twiddle_sum = -13'sd1609;
            6'd15: twiddle_sum = -13'sd1837;
            6'd16: twiddle_sum = -13'sd2048;
            6'd18: twiddle_sum = -13'sd2409;
            6'd20: twiddle_sum = -13'sd2676;
            6'd21: twiddle_sum = -13'sd2771;
            6'd22: twiddle_sum = -13'sd2841;
            6'd24: twiddle_sum = -13'sd2896;
            6'd26: twiddle_sum = -13'sd2841;
            6'd27: twiddle_sum = -13'sd2771;
            6'd28: twiddle_sum = -13'sd2676;
            6'd30: twiddle_sum = -13'sd2409;
            6'd33: twiddle_sum = -13'sd1837;
            6'd36: twiddle_sum = -13'sd1108;
            6'd39: twiddle_sum = -13'sd284;
            6'd42: twiddle_sum = 13'sd565;
            6'd45: twiddle_sum = 13'sd1365;
            default: twiddle_sum = 13'sd0;
        endcase
    end

    always_comb begin
        case (index)
            6'd1: twiddle_difference = -13'sd2239;
            6'd2: twiddle_difference = -13'sd2409;
            6'd3: twiddle_difference = -13'sd2555;
            6'd4: twiddle_difference = -13'sd2676;
            6'd5: twiddle_difference = -13'sd2771;
            6'd6: twiddle_difference = -13'sd2841;
            6'd7: twiddle_difference = -13'sd2882;
            6'd8: twiddle_difference = -13'sd2896;
            6'd9: twiddle_difference = -13'sd2882;
            6'd10: twiddle_difference = -13'sd2841;
            6'd11: twiddle_difference = -13'sd2771;
            6'd12: twiddle_difference = -13'sd2676;
            6'd13: twiddle_difference = -13'sd2555;
            6'd14: twiddle_difference = -13'sd2409;
            6'd15: twiddle_difference = -13'sd2239;
            6'd16: twiddle_difference = -13'sd2048;
            6'd18: twiddle_difference = -13'sd1609;
            6'd20: twiddle_difference = -13'sd1108;
            6'd21: twiddle_difference = -13'sd841;
            6'd22: twiddle_difference = -13'sd565;
            6'd24: twiddle_difference = 13'sd0;
            6'd26: twiddle_difference = 13'sd565;
            6'd27: twiddle_difference = 13'sd841;
            6'd28: twiddle_difference = 13'sd1108;
            6'd30: twiddle_difference = 13'sd1609;
            6'd33: twiddle_difference = 13'sd2239;
            6'd36: twiddle_difference = 13'sd2676;
            6'd39: twiddle_difference = 13'sd2882;
            6'd42: twiddle_difference = 13'sd2841;
            6'd45: twiddle_difference = 13'sd2555;
            default: twiddle_difference = 13'sd0;
        endcase
    end

endmodule
