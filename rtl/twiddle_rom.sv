// FFT twiddle table

module twiddle_rom (
    input  logic [5:0]         index,
    output logic signed [11:0] twiddle_re,
    output logic signed [11:0] twiddle_im
);

    // Entry e holds round(2048 cos(2 pi e / 64)) and round(-2048 sin(2 pi e / 64)),
    // rounded half away from zero, as printed by tests/unit/fft/fft_golden.py --rom.
    // Entry 0 would be exactly 2048, which does not fit in 12 bits, so it holds 0
    // and the butterfly adds y * 2048 itself. Indexes above 45 are never used.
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
            6'd17: twiddle_re = -12'sd201;
            6'd18: twiddle_re = -12'sd400;
            6'd19: twiddle_re = -12'sd595;
            6'd20: twiddle_re = -12'sd784;
            6'd21: twiddle_re = -12'sd965;
            6'd22: twiddle_re = -12'sd1138;
            6'd23: twiddle_re = -12'sd1299;
            6'd24: twiddle_re = -12'sd1448;
            6'd25: twiddle_re = -12'sd1583;
            6'd26: twiddle_re = -12'sd1703;
            6'd27: twiddle_re = -12'sd1806;
            6'd28: twiddle_re = -12'sd1892;
            6'd29: twiddle_re = -12'sd1960;
            6'd30: twiddle_re = -12'sd2009;
            6'd31: twiddle_re = -12'sd2038;
            6'd32: twiddle_re = -12'sd2048;
            6'd33: twiddle_re = -12'sd2038;
            6'd34: twiddle_re = -12'sd2009;
            6'd35: twiddle_re = -12'sd1960;
            6'd36: twiddle_re = -12'sd1892;
            6'd37: twiddle_re = -12'sd1806;
            6'd38: twiddle_re = -12'sd1703;
            6'd39: twiddle_re = -12'sd1583;
            6'd40: twiddle_re = -12'sd1448;
            6'd41: twiddle_re = -12'sd1299;
            6'd42: twiddle_re = -12'sd1138;
            6'd43: twiddle_re = -12'sd965;
            6'd44: twiddle_re = -12'sd784;
            6'd45: twiddle_re = -12'sd595;
            default: twiddle_re = 12'sd0;
        endcase
    end

    always_comb begin
        case (index)
            6'd1: twiddle_im = -12'sd201;
            6'd2: twiddle_im = -12'sd400;
            6'd3: twiddle_im = -12'sd595;
            6'd4: twiddle_im = -12'sd784;
            6'd5: twiddle_im = -12'sd965;
            6'd6: twiddle_im = -12'sd1138;
            6'd7: twiddle_im = -12'sd1299;
            6'd8: twiddle_im = -12'sd1448;
            6'd9: twiddle_im = -12'sd1583;
            6'd10: twiddle_im = -12'sd1703;
            6'd11: twiddle_im = -12'sd1806;
            6'd12: twiddle_im = -12'sd1892;
            6'd13: twiddle_im = -12'sd1960;
            6'd14: twiddle_im = -12'sd2009;
            6'd15: twiddle_im = -12'sd2038;
            6'd16: twiddle_im = -12'sd2048;
            6'd17: twiddle_im = -12'sd2038;
            6'd18: twiddle_im = -12'sd2009;
            6'd19: twiddle_im = -12'sd1960;
            6'd20: twiddle_im = -12'sd1892;
            6'd21: twiddle_im = -12'sd1806;
            6'd22: twiddle_im = -12'sd1703;
            6'd23: twiddle_im = -12'sd1583;
            6'd24: twiddle_im = -12'sd1448;
            6'd25: twiddle_im = -12'sd1299;
            6'd26: twiddle_im = -12'sd1138;
            6'd27: twiddle_im = -12'sd965;
            6'd28: twiddle_im = -12'sd784;
            6'd29: twiddle_im = -12'sd595;
            6'd30: twiddle_im = -12'sd400;
            6'd31: twiddle_im = -12'sd201;
            6'd32: twiddle_im = 12'sd0;
            6'd33: twiddle_im = 12'sd201;
            6'd34: twiddle_im = 12'sd400;
            6'd35: twiddle_im = 12'sd595;
            6'd36: twiddle_im = 12'sd784;
            6'd37: twiddle_im = 12'sd965;
            6'd38: twiddle_im = 12'sd1138;
            6'd39: twiddle_im = 12'sd1299;
            6'd40: twiddle_im = 12'sd1448;
            6'd41: twiddle_im = 12'sd1583;
            6'd42: twiddle_im = 12'sd1703;
            6'd43: twiddle_im = 12'sd1806;
            6'd44: twiddle_im = 12'sd1892;
            6'd45: twiddle_im = 12'sd1960;
            default: twiddle_im = 12'sd0;
        endcase
    end

endmodule
