// Channelizer unit testbench

module tb_chan;

  localparam int MAX_LINES = 16384;
  localparam int MAX_WORDS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Golden files
  logic [23:0] stim [MAX_LINES+1];
  logic [11:0] coef_sets [64];
  logic [67:0] beams [MAX_WORDS+1];
  logic [23:0] earlies [256];
  logic [43:0] branch_lines [MAX_LINES+1];
  logic [67:0] branch_beams [MAX_WORDS+1];
  int          stim_count;
  int          beam_count;
  int          early_count;
  int          branch_count;
  int          branch_beam_count;

  // Chain under test
  logic         clear = 1'b1;
  logic         scan_en = 1'b0;
  logic [9:0]   adc_i = '0;
  logic [9:0]   adc_q = '0;
  logic         adc_chirp = 1'b0;
  logic         write_en = 1'b0;
  logic [4:0]   write_index = '0;
  logic [11:0]  write_data = '0;
  logic [4:0]   read_index = '0;
  logic [11:0]  read_data;
  logic [383:0] coefs;

  logic         smp_valid;
  logic [9:0]   smp_i;
  logic [9:0]   smp_q;
  logic         smp_first;
  logic [2:0]   smp_branch;
  logic [5:0]   smp_time;
  logic         early_strobe;

  logic         v_valid;
  logic [2:0]   v_branch;
  logic [5:0]   v_time;
  logic [15:0]  v_i;
  logic [15:0]  v_q;

  logic         beam_valid;
  logic [2:0]   beam_index;
  logic [5:0]   beam_time;
  logic [31:0]  beam_data;
  logic         beam_frame_start;

  adc_input u_adc_input (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_chirp(adc_chirp),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_first(smp_first),
    .smp_branch(smp_branch),
    .smp_time(smp_time),
    .early_strobe(early_strobe)
  );

  coef_bank u_coef_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_en(write_en),
    .write_index(write_index),
    .write_data(write_data),
    .read_index(read_index),
    .read_data(read_data),
    .coefs(coefs)
  );

  chan_polyphase u_chan_polyphase (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_first(smp_first),
    .smp_branch(smp_branch),
    .smp_time(smp_time),
    .coefs(coefs),
    .v_valid(v_valid),
    .v_branch(v_branch),
    .v_time(v_time),
    .v_i(v_i),
    .v_q(v_q)
  );

  chan_dft8 u_chan_dft8 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .v_valid(v_valid),
    .v_branch(v_branch),
    .v_time(v_time),
    .v_i(v_i),
    .v_q(v_q),
    .beam_valid(beam_valid),
    .beam_index(beam_index),
    .beam_time(beam_time),
    .beam_data(beam_data),
    .beam_frame_start(beam_frame_start)
  );

  // DFT alone, fed with full-scale branch outputs
  logic        direct_valid = 1'b0;
  logic [2:0]  direct_branch = '0;
  logic [5:0]  direct_time = '0;
  logic [15:0] direct_i = '0;
  logic [15:0] direct_q = '0;
  logic        direct_beam_valid;
  logic [2:0]  direct_beam_index;
  logic [5:0]  direct_beam_time;
  logic [31:0] direct_beam_data;
  logic        direct_frame_start;

  chan_dft8 u_dft_direct (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .scan_en(scan_en),
    .v_valid(direct_valid),
    .v_branch(direct_branch),
    .v_time(direct_time),
    .v_i(direct_i),
    .v_q(direct_q),
    .beam_valid(direct_beam_valid),
    .beam_index(direct_beam_index),
    .beam_time(direct_beam_time),
    .beam_data(direct_beam_data),
    .beam_frame_start(direct_frame_start)
  );

  // Bench state
  int line_cycle [MAX_LINES];
  int branch_cycle [MAX_LINES];
  int clear_rises [16];
  int clear_rise_count = 0;
  int errors = 0;
  int beam_next = 1;
  int beam_seen = 0;
  int beam_latency = -1;
  int early_next = 1;
  int early_latency = -1;
  int branch_next = 1;
  int branch_seen = 0;
  int branch_latency = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // A word is lost when the clear rises after its group's last sample and before it leaves
  function automatic bit killed(int entry);
    int source = int'(beams[entry][67:44]);
    int due = line_cycle[source] + beam_latency + int'(beams[entry][40:38]);
    for (int k = 0; k < clear_rise_count; k++) begin
      if (clear_rises[k] > line_cycle[source] && clear_rises[k] < due) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check chain beam words
  always @(negedge clk) begin
    if (rst_n && beam_valid) begin
      logic [67:0] expected;
      int          source;
      while (beam_latency >= 0 && beam_next <= beam_count && killed(beam_next)) begin
        beam_next++;
      end
      if (beam_next > beam_count) begin
        fail($sformatf("unexpected beam word %h", beam_data));
      end else begin
        expected = beams[beam_next];
        source = int'(expected[67:44]);
        if (beam_latency < 0) begin
          beam_latency = cycle - line_cycle[source] - int'(expected[40:38]);
          $display("tb_chan: branch 7 sample on the pins to beam 0 takes %0d cycles, beam b %0d + b", beam_latency, beam_latency);
        end
        if ({beam_frame_start, beam_index, beam_time, beam_data} != expected[41:0]) begin
          fail($sformatf("beam word %0d is start %b beam %0d time %0d data %h, expected start %b beam %0d time %0d data %h",
                         beam_next, beam_frame_start, beam_index, beam_time, beam_data,
                         expected[41], expected[40:38], expected[37:32], expected[31:0]));
        end
        if (cycle != line_cycle[source] + beam_latency + int'(expected[40:38])) begin
          fail($sformatf("beam word %0d arrives after %0d cycles", beam_next, cycle - line_cycle[source]));
        end
        beam_next++;
        beam_seen++;
      end
    end
  end

  // Check early strobe pulses
  always @(negedge clk) begin
    if (rst_n && early_strobe) begin
      if (early_next > early_count) begin
        fail("unexpected early strobe");
      end else begin
        if (early_latency < 0) begin
          early_latency = cycle - line_cycle[earlies[early_next]];
        end
        if (cycle != line_cycle[earlies[early_next]] + early_latency) begin
          fail($sformatf("early strobe %0d of line %0d comes %0d cycles after it", early_next,
                         earlies[early_next], cycle - line_cycle[earlies[early_next]]));
        end
        early_next++;
      end
    end
  end

  // Count the edges behind the clock gates
  // Every valid sample clocks exactly one branch line of the filter. A DFT sample
  // of branch 0 to 3 clocks one gate, and one of branch 4 to 7 at most the three
  // stage 1 gates, one keep gate and, on branch 7, the four stage 2 gates. A gate
  // that stays open gives about one edge a cycle more and fails the check.
  int fir_edges = 0;
  int fir_budget = 0;
  int dft_edges = 0;
  int dft_budget = 0;
  int dft_floor = 0;

  for (genvar p = 0; p < 8; p++) begin : g_fir_edges
    always @(posedge u_chan_polyphase.g_branch[p].branch_clk) begin
      if (rst_n) fir_edges++;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_first_edges
    always @(posedge u_chan_dft8.g_first[n].word_clk) begin
      if (rst_n) dft_edges++;
    end
  end

  for (genvar n = 0; n < 3; n++) begin : g_keep_edges
    always @(posedge u_chan_dft8.g_keep[n].keep_clk) begin
      if (rst_n) dft_edges++;
    end
  end

  always @(posedge u_chan_dft8.turn_clk) if (rst_n) dft_edges++;
  always @(posedge u_chan_dft8.mult_clk) if (rst_n) dft_edges++;
  always @(posedge u_chan_dft8.round_clk) if (rst_n) dft_edges++;
  always @(posedge u_chan_dft8.clk_02) if (rst_n) dft_edges++;
  always @(posedge u_chan_dft8.clk_13) if (rst_n) dft_edges++;
  always @(posedge u_chan_dft8.clk_46) if (rst_n) dft_edges++;
  always @(posedge u_chan_dft8.clk_57) if (rst_n) dft_edges++;

  always @(posedge clk) begin
    if (rst_n) begin
      if (scan_en) begin
        fir_budget += 8;
        dft_budget += 14;
      end else begin
        fir_budget += int'(smp_valid);
        if (v_valid) begin
          dft_floor++;
          dft_budget += !v_branch[2] ? 1 : (v_branch == 3'd7 ? 7 : 4);
        end
      end
    end
  end

  // Check direct DFT words
  always @(negedge clk) begin
    if (rst_n && direct_beam_valid) begin
      logic [67:0] expected;
      int          source;
      if (branch_next > branch_beam_count) begin
        fail($sformatf("unexpected direct word %h", direct_beam_data));
      end else begin
        expected = branch_beams[branch_next];
        source = int'(expected[67:44]);
        if (branch_latency < 0) begin
          branch_latency = cycle - branch_cycle[source] - int'(expected[40:38]);
          $display("tb_chan: branch 7 output to beam 0 takes %0d cycles in the DFT", branch_latency);
        end
        if ({direct_frame_start, direct_beam_index, direct_beam_time, direct_beam_data} != expected[41:0]) begin
          fail($sformatf("direct word %0d is start %b beam %0d time %0d data %h, expected start %b beam %0d time %0d data %h",
                         branch_next, direct_frame_start, direct_beam_index, direct_beam_time, direct_beam_data,
                         expected[41], expected[40:38], expected[37:32], expected[31:0]));
        end
        if (cycle != branch_cycle[source] + branch_latency + int'(expected[40:38])) begin
          fail($sformatf("direct word %0d arrives after %0d cycles", branch_next, cycle - branch_cycle[source]));
        end
        branch_next++;
        branch_seen++;
      end
    end
  end

  // Drive the direct DFT stream
  initial begin
    wait (rst_n);
    for (int k = 0; k < branch_count; k++) begin
      @(negedge clk);
      branch_cycle[k] = cycle;
      {direct_valid, direct_branch, direct_time, direct_i, direct_q} = branch_lines[k+1][41:0];
    end
    @(negedge clk);
    direct_valid = 1'b0;
  end

  task automatic set_clear(logic value);
    if (value && !clear) begin
      clear_rises[clear_rise_count] = cycle;
      clear_rise_count++;
    end
    clear = value;
  endtask

  task automatic check_coefs(int set, string when);
    for (int k = 0; k < 32; k++) begin
      read_index = 5'(k);
      #1;
      if (read_data !== coef_sets[32*set + k] || coefs[12*k +: 12] !== coef_sets[32*set + k]) begin
        fail($sformatf("%s: coefficient %0d reads %h, bus %h, expected %h", when, k, read_data,
                       coefs[12*k +: 12], coef_sets[32*set + k]));
      end
    end
  endtask

  // Write one set while the datapath is cleared, then check that idle cycles keep it
  task automatic load_coefs(int set);
    $display("tb_chan: cycle %0d, loading coefficient set %0d", cycle, set);
    for (int k = 0; k < 32; k++) begin
      @(negedge clk);
      write_en = 1'b1;
      write_index = 5'(k);
      write_data = coef_sets[32*set + k];
    end
    @(negedge clk);
    write_en = 1'b0;
    write_data = 12'h5a5;
    repeat (3) @(negedge clk);
    check_coefs(set, "after load");
  endtask

  // Drive the ADC stream
  initial begin
    string folder;
    int    set;
    bit    enabled;

    set = 0;
    enabled = 1'b0;

    if (!$value$plusargs("golden=%s", folder)) begin
      $fatal(1, "tb_chan: give +golden=FOLDER");
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/coef.hex"}, coef_sets);
    $readmemh({folder, "/beams.hex"}, beams);
    $readmemh({folder, "/early.hex"}, earlies);
    $readmemh({folder, "/branch.hex"}, branch_lines);
    $readmemh({folder, "/branch_beams.hex"}, branch_beams);
    stim_count = int'(stim[0]);
    beam_count = int'(beams[0]);
    early_count = int'(earlies[0]);
    branch_count = int'(branch_lines[0]);
    branch_beam_count = int'(branch_beams[0]);
    if (stim_count == 0 || beam_count == 0 || branch_beam_count == 0 || stim_count > MAX_LINES ||
        beam_count > MAX_WORDS || branch_count > MAX_LINES || branch_beam_count > MAX_WORDS) begin
      $fatal(1, "tb_chan: golden files in %s are missing or too long", folder);
    end
    $display("tb_chan: %0d ADC lines, %0d beam words, %0d early strobes, %0d direct words",
             stim_count, beam_count, early_count, branch_beam_count);

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Open every gate through the test enable
    scan_en = 1'b1;
    write_data = 12'ha5c;
    @(negedge clk);
    scan_en = 1'b0;
    write_data = '0;
    @(negedge clk);
    for (int k = 0; k < 32; k++) begin
      if (coefs[12*k +: 12] !== 12'ha5c) begin
        fail($sformatf("test enable left coefficient %0d at %h", k, coefs[12*k +: 12]));
      end
    end

    for (int k = 0; k < stim_count; k++) begin
      logic [23:0] line;
      line = stim[k+1];
      @(negedge clk);
      line_cycle[k] = cycle;
      adc_chirp = line[20];
      adc_i = line[19:10];
      adc_q = line[9:0];
      set_clear(!enabled);
      enabled = line[21];
      if (line[22]) begin
        @(negedge clk);
        set_clear(1'b1);
        load_coefs(set);
        set++;
      end
      if (k % 2000 == 0) begin
        $display("tb_chan: cycle %0d, line %0d, %0d beam words checked", cycle, k, beam_seen);
      end
    end
    @(negedge clk);
    set_clear(!enabled);
    repeat (40) @(negedge clk);
    check_coefs(set - 1, "at the end");

    // Every word not cut by a clear must have arrived
    while (beam_next <= beam_count && killed(beam_next)) begin
      beam_next++;
    end
    if (beam_next <= beam_count) begin
      fail($sformatf("%0d beam words missing from word %0d", beam_count - beam_next + 1, beam_next));
    end
    if (early_next <= early_count) begin
      fail($sformatf("%0d early strobes missing", early_count - early_next + 1));
    end
    if (branch_next <= branch_beam_count) begin
      fail($sformatf("%0d direct words missing", branch_beam_count - branch_next + 1));
    end
    if (beam_seen == 0 || branch_seen == 0) begin
      fail("no beam word was checked");
    end
    $display("tb_chan: %0d filter line edges for %0d samples, %0d DFT edges for %0d samples (at most %0d)",
             fir_edges, fir_budget, dft_edges, dft_floor, dft_budget);
    if (fir_edges != fir_budget) begin
      fail($sformatf("the filter lines took %0d clock edges, expected %0d", fir_edges, fir_budget));
    end
    if (dft_edges < dft_floor || dft_edges > dft_budget) begin
      fail($sformatf("the DFT registers took %0d clock edges, expected %0d to %0d", dft_edges, dft_floor, dft_budget));
    end

    $display("tb_chan: %0d chain words and %0d direct words checked, %0d cut by a clear, %0d early strobes",
             beam_seen, branch_seen, beam_count - beam_seen, early_next - 1);
    if (errors != 0) begin
      $fatal(1, "tb_chan: FAILED with %0d errors", errors);
    end
    $display("tb_chan: PASSED");
    $finish;
  end

  // Give up on a hang
  initial begin
    #2ms;
    $fatal(1, "tb_chan: timeout");
  end

endmodule
