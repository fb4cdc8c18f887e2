// Radix-4 butterfly unit testbench

module butterfly_tb;

    localparam int MAX_CYCLES = 16384;
    localparam int MAX_OUTPUTS = 8192;
    localparam int STEPS = 16;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;

    logic         in_valid = 1'b0;
    logic [9:0]   in_tag = 10'd0;
    logic [5:0]   in_step = 6'd0;
    logic [127:0] in_legs = 128'h0;
    logic         out_valid;
    logic [9:0]   out_tag;
    logic [127:0] out_legs;

    always #3.75 clk = !clk;

    fft_radix4 u_butterfly (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_tag    (in_tag),
        .in_step   (in_step),
        .in_legs   (in_legs),
        .out_valid (out_valid),
        .out_tag   (out_tag),
        .out_legs  (out_legs)
    );

    logic [145:0] stimulus [MAX_CYCLES];
    logic [159:0] expected [MAX_OUTPUTS];
    int cycle_count;
    int output_count;
    int inputs = 0;
    int checked = 0;
    int unchecked = 0;
    int errors = 0;
    int compared [64];

    // Check this cycle's outputs, then present its inputs, both on the falling edge
    int cycle = 0;
    logic running = 1'b0;

    always @(negedge clk) begin
        if (running) begin
            logic [145:0] line;

            line = cycle < cycle_count ? stimulus[cycle + 1] : '0;
            if (line[0]) begin
                unchecked += out_valid ? 1 : 0;
            end else begin
                check_outputs();
            end

            clear = line[0];
            in_valid = line[1];
            in_step = line[7:2];
            in_tag = line[17:8];
            in_legs = line[145:18];
            inputs += line[1] ? 1 : 0;
            cycle++;
        end
    end

    task automatic check_outputs();
        logic [159:0] entry;
        logic due;

        entry = checked < output_count ? expected[checked + 1] : '0;
        due = checked < output_count && int'(entry[159:144]) == cycle;
        if (!due) begin
            if (out_valid) begin
                errors++;
                $display("butterfly unit: unexpected out_valid in cycle %0d, tag %0d", cycle, out_tag);
            end
            return;
        end

        if (!out_valid) begin
            errors++;
            $display("butterfly unit: no out_valid in cycle %0d, tag %0d expected", cycle, entry[137:128]);
        end else if (out_tag != entry[137:128]) begin
            errors++;
            $display("butterfly unit: tag %0d in cycle %0d, %0d expected", out_tag, cycle, entry[137:128]);
        end else begin
            compare_legs(entry);
        end
        checked++;
        if (checked % 1000 == 0) begin
            $display("butterfly unit: %0d outputs compared, %0d mismatches", checked, errors);
        end
    endtask

    task automatic compare_legs(logic [159:0] entry);
        int step;

        step = int'(entry[143:138]);
        for (int k = 0; k < 4; k++) begin
            logic [31:0] got;
            logic [31:0] want;

            got = out_legs[32 * k +: 32];
            want = entry[32 * k +: 32];
            compared[k * step]++;
            if (got != want) begin
                errors++;
                if (errors <= 10) begin
                    $display("butterfly unit: MISMATCH cycle %0d tag %0d step %0d leg %0d (exponent %0d): (%0d, %0d), expected (%0d, %0d)",
                             cycle, entry[137:128], step, k, k * step,
                             $signed(got[31:16]), $signed(got[15:0]), $signed(want[31:16]), $signed(want[15:0]));
                end
            end
        end
    endtask

    // Every exponent k x step that the three stages use must have been compared
    function automatic int report_exponents();
        int missing = 0;
        int fewest = 1 << 30;
        int distinct = 0;
        string text = "";

        for (int exponent = 0; exponent < 64; exponent++) begin
            logic used = 1'b0;

            for (int step = 0; step < STEPS; step++) begin
                for (int k = 0; k < 4; k++) begin
                    used |= k * step == exponent;
                end
            end
            if (!used) begin
                continue;
            end
            distinct++;
            text = {text, $sformatf(" %0d:%0d", exponent, compared[exponent])};
            fewest = compared[exponent] < fewest ? compared[exponent] : fewest;
            if (compared[exponent] == 0) begin
                missing++;
            end
        end
        $display("butterfly unit: outputs compared per exponent (exponent:count)%s", text);
        $display("butterfly unit: %0d exponents used by the stages, %0d nonzero, at least %0d outputs each",
                 distinct, distinct - 1, fewest);
        return missing;
    endfunction

    // Load the cases, release reset and give the verdict
    initial begin
        string stimulus_file;
        string expected_file;
        int missing;

        if (!$value$plusargs("stim=%s", stimulus_file)) begin
            stimulus_file = "tests/cases/butterfly_unit.stim.hex";
        end
        if (!$value$plusargs("expect=%s", expected_file)) begin
            expected_file = "tests/cases/butterfly_unit.expect.hex";
        end
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        cycle_count = int'(stimulus[0]);
        output_count = int'(expected[0]);
        if (cycle_count == 0 || output_count == 0 || cycle_count >= MAX_CYCLES || output_count >= MAX_OUTPUTS) begin
            $fatal(1, "butterfly unit: case files %s and %s are missing or too long", stimulus_file, expected_file);
        end
        $display("butterfly unit: %0d cycles, %0d outputs expected", cycle_count, output_count);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        running = 1'b1;
        wait (cycle == cycle_count + 8);
        running = 1'b0;

        missing = report_exponents();
        $display("butterfly unit: %0d inputs, %0d outputs compared, %0d outputs in clear cycles not checked",
                 inputs, checked, unchecked);
        if (errors != 0 || checked != output_count || missing != 0) begin
            $display("butterfly unit: FAIL, %0d of %0d outputs compared, %0d mismatches, %0d exponents never compared",
                     checked, output_count, errors, missing);
            $fatal(1, "butterfly unit failed");
        end
        $display("butterfly unit: PASS, %0d outputs equal to the reference model", checked);
        $finish;
    end

endmodule
