// Wetland-DEMUX top-level testbench

module wetland_demux_tb;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h00C;
  localparam logic [11:0] THRESHOLD_ADDR = 12'h010;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h014;
  localparam logic [11:0] DROP_COUNT_ADDR = 12'h018;
  localparam logic [11:0] EARLY_COUNT_ADDR = 12'h01C;
  localparam logic [11:0] PEAK_LOST_ADDR = 12'h020;
  localparam logic [11:0] COEF_BASE = 12'h100;
  localparam logic [11:0] ADJ_BASE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5744_0002;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int OVERFLOW_BIT = 0;
  localparam int EARLY_BIT = 1;
  localparam int FRAME_BIT = 2;
  localparam int BUSY_BIT = 3;
  localparam int LOST_BIT = 4;

  localparam int FRAME_SAMPLES = 512;
  localparam int CONFIG_WORDS = 4096;
  localparam int ADC_WORDS = 65536;
  localparam int TARGET_WORDS = 16384;
  localparam int DETAIL_WORDS = 32768;
  localparam int MOST_FRAMES = 1024;
  localparam int LOST_WORDS = 2 + 8 * MOST_FRAMES;
  localparam string CASE_FOLDER = "tests/cases/";
  localparam int EDGE_HISTORY = 256;
  localparam int MOST_SWEEP_CYCLES = 64;

  // Target ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HELD = 3;

  // Reset kinds
  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  localparam int DONE = 0;
  localparam int ABORTED = 1;

  // Design ports
  logic        core_clk = 0;
  logic        fabric_clk = 0;
  logic        core_rst_n = 1;
  logic        fabric_rst_n = 1;
  logic [9:0]  adc_i = 0;
  logic [9:0]  adc_q = 0;
  logic        adc_chirp = 0;
  logic        tgt_valid;
  logic        tgt_ready = 0;
  logic [31:0] tgt_data;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  wetland_demux dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_chirp     (adc_chirp),
    .tgt_valid     (tgt_valid),
    .tgt_ready     (tgt_ready),
    .tgt_data      (tgt_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_lite_master u_axi (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .core_rst_n (core_rst_n),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int    part = 1;
  real   period_ns = 7.5;
  real   fabric_period_ns = 15.0;
  real   skew_ns = 1.5;
  real   core_reset_ns = 120.0;
  real   fabric_reset_ns = 60.0;
  real   watchdog_ns = 1.0e6;
  int    errors = 0;

  // Progress of the run
  bit     judged = 0;
  longint core_cycle = 0;
  real    core_edge_times [0:EDGE_HISTORY-1];
  int     core_resets = 0;
  int     fabric_resets = 0;
  real    asserted_at = 0.0;
  real    core_released_at = 0.0;
  real    fabric_released_at = 0.0;

  // Case data
  logic [31:0] config_words [0:CONFIG_WORDS-1];
  logic [31:0] adc_words [0:ADC_WORDS-1];
  logic [31:0] target_words [0:TARGET_WORDS-1];
  logic [31:0] detail_words [0:DETAIL_WORDS-1];
  int config_pairs = 0;
  int adc_count = 0;
  int target_count = 0;
  int frames_expected = 0;
  int early_expected = 0;
  int drops_expected = 0;
  int frame_first_line [0:MOST_FRAMES-1];

  // Looped ADC lines: first and last line, times played
  int loop_first = 0;
  int loop_last = 0;
  int loop_times = 1;
  int played_count = 0;

  // Lost peaks: per beam in W0 order, and PEAK_LOST after each beam
  logic [31:0] lost_words [0:LOST_WORDS-1];
  int lost_expected = 0;
  int lost_running [0:LOST_WORDS-1];
  int lost_base = 0;
  int lost_from_frame = 0;
  int lost_seen_index = 0;
  int lost_watch = 0;

  // Writes that apply from a given frame
  int          change_count = 0;
  int          change_frame [0:255];
  logic [11:0] change_address [0:255];
  logic [31:0] change_value [0:255];

  // Target stream
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 60;
  bit          ready_release = 0;
  int          burst_left = 0;
  bit          burst_ready = 1;
  bit          comparing = 1;
  int          target_index = 0;
  int          lasts_seen = 0;
  longint      first_last_cycle = 0;
  longint      final_last_cycle = 0;
  bit          word_waiting = 0;
  logic [31:0] waiting_word = 0;

  // ADC stream
  int     adc_line = 0;
  bit     adc_stop = 0;
  longint adc_start_cycle = 0;

  // Outcomes seen by the reset sweep: answered before the reset, accepted
  // before it, accepted during it, accepted after it, aborted, and SLVERR
  // answers to transfers accepted before it
  int sweep_outcomes [0:5];

  // AXI responses at the last fabric_clk edge
  logic [1:0]  bresp_before = 0;
  logic        bvalid_before = 0;
  logic [1:0]  rresp_before = 0;
  logic [31:0] rdata_before = 0;
  logic        rvalid_before = 0;

  // Status polling
  bit polling = 0;
  bit busy_seen = 0;

  // Bus turns, served in the order asked for
  int bus_tickets = 0;
  int bus_serving = 0;

  // Reporting

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors + u_axi.errors > 40) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ID_ADDR: return "ID";
      CTRL_ADDR: return "CTRL";
      STATUS_ADDR: return "STATUS";
      IRQ_ENABLE_ADDR: return "IRQ_ENABLE";
      THRESHOLD_ADDR: return "THRESHOLD";
      FRAME_COUNT_ADDR: return "FRAME_COUNT";
      DROP_COUNT_ADDR: return "DROP_COUNT";
      EARLY_COUNT_ADDR: return "EARLY_COUNT";
      PEAK_LOST_ADDR: return "PEAK_LOST";
      default: ;
    endcase
    if (address >= COEF_BASE && address < COEF_BASE + 12'h080)
      return $sformatf("COEF[%0d]", (address - COEF_BASE) / 4);
    if (address >= ADJ_BASE && address < ADJ_BASE + 12'h400)
      return $sformatf("ADJ[%0d]", (address - ADJ_BASE) / 4);
    return $sformatf("address 0x%03h", address);
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_FABRIC: return "fabric";
      default: return "double";
    endcase
  endfunction

  function automatic string describe(input logic [31:0] word);
    return $sformatf("%08h (last %0d moved %0d frame %0d beam %0d bin %0d power %0d)", word, word[31], word[30],
                     word[29:25], word[24:22], word[21:16], word[15:0]);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_axi.errors;
    $display("%s: %0d core cycles, %0d errors", test_name, core_cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // Clocks

  task automatic set_up_timing();
    int detune_index;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("part=%d", part));

    // Run fabric_clk 0.1% to 0.7% slower than its 15 ns, never faster, so that
    // no run clocks it beyond the period it is signed off at. The detune differs
    // between runs and keeps the phase against core_clk moving within each one.
    detune_index = part;
    for (int i = 0; i < test_name.len(); i++)
      detune_index += test_name[i];
    detune_index = detune_index % 7;
    fabric_period_ns = 15.0 * (1.0 + 0.001 * (detune_index + 1));
    skew_ns = 0.2 * period_ns;
    u_axi.skew_ns = skew_ns;

    // Minimum reset lengths, 8 and 4 fabric_clk periods
    core_reset_ns = 8.0 * fabric_period_ns;
    fabric_reset_ns = 4.0 * fabric_period_ns;
    $display("%s: core_clk %0.3f ns, fabric_clk %0.4f ns", test_name, period_ns, fabric_period_ns);
    $display("%s: core reset %0.1f ns, fabric reset %0.1f ns", test_name, core_reset_ns, fabric_reset_ns);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Period of core_clk as the simulator rounds it
  function automatic real core_period_seen();
    return core_edge_times[core_cycle % EDGE_HISTORY] - core_edge_times[(core_cycle - 1) % EDGE_HISTORY];
  endfunction

  // First core_clk edge after a time that has not passed yet
  function automatic real next_core_edge(input real after_ns);
    real edge_at;

    edge_at = core_edge_times[core_cycle % EDGE_HISTORY];
    while (edge_at <= after_ns + 0.0005)
      edge_at += core_period_seen();
    return edge_at;
  endfunction

  // Count the core_clk edges after one time and up to another
  function automatic int core_edges_between(input real after_ns, input real until_ns);
    int count;

    count = 0;
    for (longint n = core_cycle; n > 0 && n > core_cycle - EDGE_HISTORY; n--) begin
      if (core_edge_times[n % EDGE_HISTORY] <= after_ns + 0.0005)
        return count;
      if (core_edge_times[n % EDGE_HISTORY] <= until_ns)
        count++;
    end
    fail($sformatf("the core edges after %0.3f ns have left the history", after_ns));
    return count;
  endfunction

  // Resets

  task automatic pulse_resets(input int kind, input real core_ns, input real fabric_ns);
    asserted_at = $realtime;
    if (kind & RESET_CORE) begin
      core_rst_n = 0;
      core_resets++;
    end
    if (kind & RESET_FABRIC) begin
      fabric_rst_n = 0;
      fabric_resets++;
    end
    if (kind == RESET_BOTH && core_ns >= fabric_ns) begin
      #(fabric_ns);
      fabric_rst_n = 1;
      fabric_released_at = $realtime;
      #(core_ns - fabric_ns);
      core_rst_n = 1;
      core_released_at = $realtime;
    end else if (kind == RESET_BOTH) begin
      #(core_ns);
      core_rst_n = 1;
      core_released_at = $realtime;
      #(fabric_ns - core_ns);
      fabric_rst_n = 1;
      fabric_released_at = $realtime;
    end else if (kind == RESET_CORE) begin
      #(core_ns);
      core_rst_n = 1;
      core_released_at = $realtime;
    end else begin
      #(fabric_ns);
      fabric_rst_n = 1;
      fabric_released_at = $realtime;
    end
  endtask

  // Reset twice at power-on. The synchronizers may start with their outputs
  // already low, and then the first pulse gives the registers behind closed
  // clock gates no edge to act on. The second one does.
  task automatic power_on();
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(0.1 * period_ns);
      core_rst_n = 0;
      fabric_rst_n = 0;
      #(core_reset_ns + 1.3 * period_ns);
      fabric_rst_n = 1;
      #(0.7 * period_ns);
      core_rst_n = 1;
      wait_fabric(6);
    end
    judged = 1;
    u_axi.checking = 1;
  endtask

  // Case files

  task automatic load_case(input string name);
    logic [31:0] loop_words [0:2];
    string path;
    int position;
    int current_first;

    for (int i = 0; i < CONFIG_WORDS; i++)
      config_words[i] = 0;
    for (int i = 0; i < ADC_WORDS; i++)
      adc_words[i] = 0;
    for (int i = 0; i < TARGET_WORDS; i++)
      target_words[i] = 0;
    path = {CASE_FOLDER, name};
    $readmemh({path, ".cfg.hex"}, config_words);
    $readmemh({path, ".adc.hex"}, adc_words);
    $readmemh({path, ".tgt.hex"}, target_words);

    // Count the configuration writes
    config_pairs = -1;
    for (int i = 0; i + 1 < CONFIG_WORDS; i += 2)
      if (config_words[i] == 32'hffff_ffff && config_words[i + 1] == 32'hffff_ffff) begin
        config_pairs = i / 2;
        break;
      end
    if (config_pairs < 0) begin
      fail($sformatf("case %s: the configuration has no end mark", name));
      config_pairs = 0;
    end
    adc_count = int'(adc_words[0]);
    target_count = int'(target_words[0]);
    if (adc_count <= 0 || adc_count >= ADC_WORDS)
      fail($sformatf("case %s: %0d ADC lines do not fit the bench", name, adc_count));
    if (target_count >= TARGET_WORDS)
      fail($sformatf("case %s: %0d target words do not fit the bench", name, target_count));

    // Repeat the looped lines where the case has them
    loop_first = 1;
    loop_last = 0;
    loop_times = 1;
    if (file_present({path, ".loop.hex"})) begin
      $readmemh({path, ".loop.hex"}, loop_words);
      loop_first = int'(loop_words[0]);
      loop_last = int'(loop_words[1]);
      loop_times = int'(loop_words[2]);
      if (loop_first < 1 || loop_last < loop_first || loop_last > adc_count || loop_times < 1)
        fail($sformatf("case %s: loop of lines %0d to %0d", name, loop_first, loop_last));
    end
    played_count = adc_count + (loop_last - loop_first + 1) * (loop_times - 1);

    // Frame the ADC stream as the design must
    frames_expected = 0;
    early_expected = 0;
    position = -1;
    current_first = 0;
    for (int line = 1; line <= played_count; line++) begin
      if (adc_words[file_line(line)][20]) begin
        if (position > 0 && position % FRAME_SAMPLES != 0)
          early_expected++;
        position = 0;
      end
      if (position >= 0) begin
        if (position % FRAME_SAMPLES == 0)
          current_first = line;
        position++;
        if (position % FRAME_SAMPLES == 0 && frames_expected < MOST_FRAMES) begin
          frame_first_line[frames_expected] = current_first;
          frames_expected++;
        end
      end
    end
    // The model's own counts must agree with the framing above
    for (int i = 0; i < DETAIL_WORDS; i++)
      detail_words[i] = 0;
    $readmemh({path, ".spec.hex"}, detail_words);
    if (int'(detail_words[0]) != frames_expected || int'(detail_words[1]) != early_expected)
      fail($sformatf("case %s: the model counts %0d frames and %0d early strobes, the bench %0d and %0d", name,
                     detail_words[0], detail_words[1], frames_expected, early_expected));
    for (int frame = 0; frame < frames_expected; frame++)
      if (int'(detail_words[5 + frame]) + 1 != frame_first_line[frame] + FRAME_SAMPLES - 1)
        fail($sformatf("case %s: frame %0d ends on ADC line %0d in the model", name, frame, detail_words[5 + frame] + 1));
    drops_expected = int'(detail_words[2]);
    change_count = 0;
    load_lost(name);
    $display("case %s: %0d writes, %0d ADC cycles, %0d frames, %0d early strobes, %0d drops, %0d lost peaks, %0d target words",
             name, config_pairs, played_count, frames_expected, early_expected, drops_expected, lost_expected,
             target_count);
  endtask

  function automatic bit file_present(input string file);
    int descriptor;

    descriptor = $fopen(file, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  // File line of a played ADC line
  function automatic int file_line(input int line);
    int span;

    span = loop_last - loop_first + 1;
    if (loop_times <= 1 || line < loop_first)
      return line;
    if (line - loop_first < span * loop_times)
      return loop_first + (line - loop_first) % span;
    return line - span * (loop_times - 1);
  endfunction

  // Lost peaks of every beam, summed as PEAK_LOST counts them
  task automatic load_lost(input string name);
    int total;

    for (int i = 0; i < LOST_WORDS; i++)
      lost_words[i] = 0;
    if (!file_present({CASE_FOLDER, name, ".lost.hex"}))
      fail($sformatf("case %s has no lost peaks file", name));
    $readmemh({CASE_FOLDER, name, ".lost.hex"}, lost_words);
    if (int'(lost_words[0]) != frames_expected)
      fail($sformatf("case %s: the lost peaks cover %0d frames, not %0d", name, lost_words[0], frames_expected));
    total = 0;
    lost_running[0] = 0;
    for (int i = 0; i < 8 * frames_expected; i++) begin
      total += int'(lost_words[2 + i]);
      if (total > 16'hffff)
        total = 16'hffff;
      lost_running[i + 1] = total;
    end
    lost_expected = int'(lost_words[1]);
    if (total != lost_expected)
      fail($sformatf("case %s: the beams lose %0d peaks, the model's PEAK_LOST is %0d", name, total, lost_expected));
    lost_base = 0;
    lost_from_frame = 0;
    lost_seen_index = 0;
  endtask

  function automatic int lost_of(input int frame, input int beam);
    return int'(lost_words[2 + 8 * frame + beam]);
  endfunction

  // PEAK_LOST at the end of the case, after any clear in it
  function automatic int lost_final();
    int total;

    total = lost_base;
    for (int i = 8 * lost_from_frame; i < 8 * frames_expected; i++)
      total += int'(lost_words[2 + i]);
    return total > 16'hffff ? 16'hffff : total;
  endfunction

  // Check that the expected words end every frame exactly once, in frame order
  task automatic check_case_frames(input string name);
    int lasts;
    int frame;

    lasts = 0;
    frame = 0;
    for (int i = 1; i <= target_count; i++) begin
      if (int'(target_words[i][29:25]) != frame % 32)
        fail($sformatf("case %s: word %0d is %s, in frame %0d", name, i, describe(target_words[i]), frame));
      if (target_words[i][31]) begin
        lasts++;
        frame++;
      end
    end
    if (lasts != frames_expected)
      fail($sformatf("case %s: %0d words with last set for %0d frames", name, lasts, frames_expected));
    if (target_count > 0 && !target_words[target_count][31])
      fail($sformatf("case %s: the final word lacks last", name));
  endtask

  // Writes that apply from a given frame: the frame, then address and data pairs
  task automatic load_changes(input string name);
    logic [31:0] words [0:511];
    int frame;

    for (int i = 0; i < 512; i++)
      words[i] = 32'hffff_ffff;
    $readmemh({CASE_FOLDER, name, ".chg.hex"}, words);
    frame = int'(words[0]);
    change_count = 0;
    for (int i = 1; i + 1 < 512 && words[i] != 32'hffff_ffff; i += 2) begin
      change_frame[change_count] = frame;
      change_address[change_count] = words[i][11:0];
      change_value[change_count] = words[i + 1];
      change_count++;
    end
    if (change_count == 0 || frame < 2 || frame >= frames_expected)
      fail($sformatf("case %s: %0d changes from frame %0d of %0d", name, change_count, frame, frames_expected));
  endtask

  // Register access

  task automatic claim_bus();
    int ticket;

    ticket = bus_tickets;
    bus_tickets++;
    while (bus_serving != ticket)
      @(posedge fabric_clk);
  endtask

  task automatic release_bus();
    bus_serving++;
  endtask

  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobes, output logic [31:0] read_data,
                        output logic [1:0] response, output int outcome);
    real accepted_at;
    real answered_at;

    claim_bus();
    read_data = 0;
    if (is_write)
      u_axi.write(address, data, strobes, 0, response, outcome, accepted_at, answered_at);
    else
      u_axi.read(address, read_data, response, outcome, accepted_at, answered_at);
    release_bus();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobes = 4'b1111);
    logic [31:0] unused;
    logic [1:0] response;
    int outcome;

    access(1, address, data, strobes, unused, response, outcome);
    if (outcome != DONE)
      fail($sformatf("the write to %s did not complete", register_name(address)));
    else if (response !== expected)
      fail($sformatf("the write of %08h to %s answered %s, expected %s", data, register_name(address),
                     response_name(response), response_name(expected)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    int outcome;

    access(0, address, 0, 4'b0000, data, response, outcome);
    if (outcome != DONE)
      fail($sformatf("the read of %s did not complete", register_name(address)));
    else if (response !== expected)
      fail($sformatf("the read of %s answered %s, expected %s", register_name(address),
                     response_name(response), response_name(expected)));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string when);
    logic [31:0] data;

    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: %s reads %08h, expected %08h", when, register_name(address), data, value));
  endtask

  task automatic expect_irq(input bit level, input string when);
    int waited;

    // The write that changed STATUS or IRQ_ENABLE has already been answered, so
    // irq must follow within the three cycles of its own synchronizer.
    waited = 0;
    while (irq !== level && waited < 4) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (irq !== level)
      fail($sformatf("%s: irq is %0b, expected %0b", when, irq, level));
  endtask

  // ADC samples, one a cycle

  task automatic play_adc();
    adc_stop = 0;
    adc_line = 0;
    for (int line = 1; line <= played_count && !adc_stop; line++) begin
      @(posedge core_clk);
      #(skew_ns);
      adc_chirp = adc_words[file_line(line)][20];
      adc_i = adc_words[file_line(line)][19:10];
      adc_q = adc_words[file_line(line)][9:0];
      adc_line = line;
      if (line == 1)
        adc_start_cycle = core_cycle;
    end
    @(posedge core_clk);
    #(skew_ns);
    adc_chirp = 0;
    adc_i = 0;
    adc_q = 0;
  endtask

  // Target ready
  always @(posedge core_clk) begin
    #(skew_ns);
    case (ready_mode)
      READY_ALWAYS: tgt_ready = 1;
      READY_RANDOM: tgt_ready = $urandom_range(99) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = burst_ready ? $urandom_range(200, 10) : $urandom_range(300, 1);
        end else begin
          burst_left--;
        end
        tgt_ready = burst_ready;
      end
      default: tgt_ready = ready_release;
    endcase
  end

  // Target stream monitor
  function automatic void take_target(input logic [31:0] word);
    if (!comparing)
      return;
    if (target_index >= target_count) begin
      fail($sformatf("unexpected target word %s", describe(word)));
      return;
    end
    if (word !== target_words[target_index + 1])
      fail($sformatf("target word %0d is %s, expected %s", target_index + 1, describe(word),
                     describe(target_words[target_index + 1])));
    target_index++;
    if (word[31]) begin
      if (lasts_seen == 0)
        first_last_cycle = core_cycle;
      final_last_cycle = core_cycle;
      lasts_seen++;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_times[core_cycle % EDGE_HISTORY] = $realtime;
    if (judged && !core_rst_n) begin
      if (tgt_valid)
        fail("tgt_valid is high during the core reset");
      word_waiting = 0;
    end else if (judged) begin
      if (word_waiting && !(tgt_valid && tgt_data == waiting_word))
        fail($sformatf("the stalled word %s was changed or withdrawn", describe(waiting_word)));
      if (tgt_valid && tgt_ready)
        take_target(tgt_data);
      word_waiting = tgt_valid && !tgt_ready;
      waiting_word = tgt_data;
    end
  end

  // irq during the fabric reset
  always @(posedge fabric_clk)
    if (judged && !fabric_rst_n && irq)
      fail("irq is high during the fabric reset");

  // AXI responses hold from one to the next
  always @(posedge fabric_clk) begin
    if (judged && fabric_rst_n) begin
      if (s_axi_bresp !== bresp_before && !(s_axi_bvalid && !bvalid_before))
        fail($sformatf("BRESP changed from %s to %s with no new write response", response_name(bresp_before),
                       response_name(s_axi_bresp)));
      if ((s_axi_rresp !== rresp_before || s_axi_rdata !== rdata_before) && !(s_axi_rvalid && !rvalid_before))
        fail($sformatf("the read response changed from %s %08h to %s %08h with no new response",
                       response_name(rresp_before), rdata_before, response_name(s_axi_rresp), s_axi_rdata));
    end
    bresp_before = s_axi_bresp;
    bvalid_before = s_axi_bvalid;
    rresp_before = s_axi_rresp;
    rdata_before = s_axi_rdata;
    rvalid_before = s_axi_rvalid;
  end

  // Status polling while frames run
  task automatic poll_status();
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    int resets_before;
    int lasts_before;
    logic [31:0] frames_read;
    logic [31:0] status_seen;

    frames_read = 0;
    status_seen = 0;
    while (polling) begin
      resets_before = core_resets + fabric_resets;

      // STATUS holds its sticky bits until they are cleared
      access(0, STATUS_ADDR, 0, 4'b0000, data, response, outcome);
      if (outcome == DONE && response == OKAY) begin
        if (data[31:5] != 0)
          fail($sformatf("STATUS reads %08h, reserved bits set", data));
        if (data[OVERFLOW_BIT] && drops_expected == 0)
          fail("STATUS.OVERFLOW is set with no target dropped");
        if (data[EARLY_BIT] && early_expected == 0)
          fail("STATUS.EARLY is set with no early strobe");
        if (data[LOST_BIT] && lost_expected == 0)
          fail("STATUS.LOST is set with no lost peak");
        if ((status_seen[4:0] & ~data[4:0] & 5'b10111) != 0)
          fail($sformatf("STATUS fell from %08h to %08h without a clear", status_seen, data));
        status_seen = data;
        busy_seen |= data[BUSY_BIT];
      end else if (core_resets + fabric_resets == resets_before) begin
        fail($sformatf("the STATUS poll answered %s", response_name(response)));
      end

      // FRAME_COUNT lies between the frames seen at the port and those in the case
      lasts_before = lasts_seen;
      access(0, FRAME_COUNT_ADDR, 0, 4'b0000, data, response, outcome);
      if (outcome == DONE && response == OKAY) begin
        if (data < frames_read || data > frames_expected || (comparing && data < lasts_before))
          fail($sformatf("FRAME_COUNT reads %0d after %0d, with %0d frames seen and %0d in the case",
                         data, frames_read, lasts_before, frames_expected));
        frames_read = data;
      end else if (core_resets + fabric_resets == resets_before) begin
        fail($sformatf("the FRAME_COUNT poll answered %s", response_name(response)));
      end

      // PEAK_LOST steps through the model's sums, beam by beam
      access(0, PEAK_LOST_ADDR, 0, 4'b0000, data, response, outcome);
      if (outcome == DONE && response == OKAY)
        check_lost_step(data, "in the stream");
      else if (core_resets + fabric_resets == resets_before)
        fail($sformatf("the PEAK_LOST poll answered %s", response_name(response)));
    end
  endtask

  // A PEAK_LOST read must equal the sum after some beam, at or after the last one seen
  function automatic void check_lost_step(input logic [31:0] data, input string when);
    int index;

    index = lost_seen_index;
    while (index <= 8 * frames_expected && lost_running[index] != int'(data))
      index++;
    if (data[31:16] != 0 || index > 8 * frames_expected) begin
      fail($sformatf("%s: PEAK_LOST reads %0d, not a sum of lost peaks at or after beam %0d of frame %0d (sum %0d)",
                     when, data, lost_seen_index % 8, lost_seen_index / 8, lost_running[lost_seen_index]));
      return;
    end
    lost_seen_index = index;
  endfunction

  // Writes that apply from a given frame
  task automatic apply_changes();
    logic [31:0] data;
    int polls;
    bit adjacency_timed;

    adjacency_timed = 0;
    for (int c = 0; c < change_count; c++) begin
      if (change_address[c] == THRESHOLD_ADDR) begin

        // THRESHOLD is sampled when a frame's first stage 3 result reaches the
        // detector. Frame F's transform opens once its last sample has left the
        // channelizer, about 512 cycles after its sample 0, and stage 3 starts
        // about 341 cycles into it, so frame F samples about 853 cycles after its
        // sample 0 and frame F-1 about 341 cycles after it. A write performed 600
        // cycles after sample 0 of frame F lands between the two for any
        // channelizer and crossing latency up to about 250 cycles.
        if (frame_first_line[change_frame[c]] != frame_first_line[change_frame[c] - 1] + FRAME_SAMPLES)
          fail($sformatf("the threshold change at frame %0d does not follow a contiguous frame", change_frame[c]));
        wait (adc_line > 0 && core_cycle >= adc_start_cycle + frame_first_line[change_frame[c]] + 589);
      end else if (!adjacency_timed) begin

        // An adjacency access waits for an idle assignment unit. The first write
        // is issued while frame F-1 is being assigned, so that it waits for the
        // end of that frame and applies from frame F.
        data = 0;
        for (polls = 0; polls < 2000 && data != change_frame[c] - 1; polls++)
          read_register(FRAME_COUNT_ADDR, data);
        data = 0;
        for (polls = 0; polls < 400 && !data[BUSY_BIT]; polls++)
          read_register(STATUS_ADDR, data);
        if (!data[BUSY_BIT])
          fail($sformatf("frame %0d was never seen in its assignment", change_frame[c] - 1));
        adjacency_timed = 1;
      end
      $display("change: %s = %08h from frame %0d, at ADC line %0d with %0d frames out",
               register_name(change_address[c]), change_value[c], change_frame[c], adc_line, lasts_seen);
      write_register(change_address[c], change_value[c]);
    end
  endtask

  // Case flow

  task automatic configure(input string name, input bit keep_adjacency = 0);
    logic [11:0] address;

    write_register(CTRL_ADDR, 0);
    write_register(FRAME_COUNT_ADDR, 0);
    write_register(DROP_COUNT_ADDR, 0);
    write_register(EARLY_COUNT_ADDR, 0);
    write_register(PEAK_LOST_ADDR, 0);
    write_register(STATUS_ADDR, 32'h0000_0017);
    for (int pair = 0; pair < config_pairs; pair++) begin
      address = config_words[2 * pair][11:0];
      if (config_words[2 * pair][31:12] != 0)
        fail($sformatf("case %s: configuration address %08h", name, config_words[2 * pair]));
      if (!(keep_adjacency && address >= ADJ_BASE && address < ADJ_BASE + 12'h400))
        write_register(address, config_words[2 * pair + 1]);
    end
    if (config_pairs == 0 || config_words[2 * config_pairs - 2] != CTRL_ADDR || config_words[2 * config_pairs - 1] != 1)
      fail($sformatf("case %s: the configuration does not end by enabling", name));
  endtask

  // Stop the datapath once every frame of the case has been decided and
  // before the samples driven after the case can complete another frame.
  task automatic stop_after_frames();
    logic [31:0] data;
    int polls;

    polls = 0;
    data = 0;
    while (data < frames_expected && polls < 4000) begin
      read_register(FRAME_COUNT_ADDR, data);
      polls++;
    end
    if (data != frames_expected)
      fail($sformatf("FRAME_COUNT reached %0d, expected %0d", data, frames_expected));
    write_register(CTRL_ADDR, 0);
  endtask

  task automatic wait_stream_end();
    int waited;

    waited = 0;
    while (target_index < target_count && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    if (target_index < target_count)
      fail($sformatf("%0d of %0d target words arrived", target_index, target_count));
    wait_core(64);
    if (tgt_valid)
      fail($sformatf("a word is still offered after the case: %s", describe(tgt_data)));
  endtask

  task automatic check_counters(input string when);
    expect_register(FRAME_COUNT_ADDR, frames_expected, when);
    expect_register(DROP_COUNT_ADDR, drops_expected > 16'hffff ? 16'hffff : drops_expected, when);
    expect_register(EARLY_COUNT_ADDR, early_expected > 16'hffff ? 16'hffff : early_expected, when);
    expect_register(PEAK_LOST_ADDR, lost_final(), when);
    expect_register(STATUS_ADDR, {27'b0, lost_expected > 0, 1'b0, frames_expected > 0, early_expected > 0,
                                  drops_expected > 0}, when);
  endtask

  task automatic arm_stream();
    target_index = 0;
    lasts_seen = 0;
    first_last_cycle = 0;
    final_last_cycle = 0;
    comparing = 1;
  endtask

  // Configure, stream the samples, compare every target word and check the counters
  task automatic run_case(input string name, input bit fabric_reset_in_traffic = 0);
    $display("case %s: configuring", name);
    configure(name);
    arm_stream();
    $display("case %s: streaming", name);
    polling = 1;
    fork
      begin
        play_adc();
        polling = 0;
      end
      if (change_count == 0 && lost_watch == 0)
        poll_status();
      if (lost_watch == 1)
        watch_lost_irq();
      if (lost_watch == 2)
        clear_in_events(0);
      if (lost_watch == 3)
        clear_in_events(1);
      apply_changes();
      if (fabric_reset_in_traffic)
        disturb_fabric();
    join
    stop_after_frames();
    if (ready_mode == READY_HELD) begin
      check_held_path();
      ready_release = 1;
    end
    wait_stream_end();
    $display("case %s: %0d words, %0d frames compared", name, target_index, lasts_seen);
    check_counters({"after case ", name});
  endtask

  // Full stall: only the words that fit in the path survive
  task automatic check_held_path();
    logic [31:0] data;

    expect_register(DROP_COUNT_ADDR, drops_expected > 16'hffff ? 16'hffff : drops_expected, "with the stream held");
    read_register(STATUS_ADDR, data);
    if (data[OVERFLOW_BIT] !== (drops_expected > 0))
      fail($sformatf("with the stream held, STATUS reads %08h after %0d drops", data, drops_expected));
    if (!tgt_valid && target_count > 0)
      fail("tgt_valid is low with the stream held");
  endtask

  // Fabric reset while frames and polls run: the stream must not notice
  task automatic disturb_fabric();
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    real accepted_at;
    real answered_at;
    logic [11:0] address;
    logic [31:0] value;
    bit idle_seen;
    int polls;

    // Catch the start of an assignment, with the bus held for fast polls
    wait (lasts_seen >= 1);
    claim_bus();
    idle_seen = 0;
    data = 0;
    for (polls = 0; polls < 2000 && !(idle_seen && data[BUSY_BIT]); polls++) begin
      u_axi.read(STATUS_ADDR, data, response, outcome, accepted_at, answered_at);
      idle_seen |= !data[BUSY_BIT];
    end
    if (!data[BUSY_BIT])
      fail("no assignment was seen starting");

    // An adjacency write of its own value now waits in the core for the end
    // of the assignment. The fabric reset cuts it there, two cycles after its
    // request rose so that the core has taken it, and the transfer that
    // follows at once must get its own answer, not the cut one's.
    address = ADJ_BASE + 12'h134;
    value = config_value(address);
    $display("resets: fabric reset across an adjacency write, %0d frames out", lasts_seen);
    fork
      u_axi.write(address, value, 4'b1111, 0, response, outcome, accepted_at, answered_at);
      begin
        do
          @(posedge fabric_clk);
        while (!(s_axi_awvalid && s_axi_awready));
        wait_fabric(2);
        #(0.37 * fabric_period_ns);
        pulse_resets(RESET_FABRIC, 0.0, fabric_reset_ns);
      end
    join
    if (accepted_at < 0.0)
      fail("the adjacency write was not accepted before the fabric reset");
    if (outcome != ABORTED)
      fail($sformatf("the adjacency write during the assignment was answered %s before the fabric reset",
                     response_name(response)));
    u_axi.read(THRESHOLD_ADDR, data, response, outcome, accepted_at, answered_at);
    release_bus();
    if (outcome != DONE || response != OKAY || data !== (config_value(THRESHOLD_ADDR) & 32'h0000_ffff))
      fail($sformatf("the read right after the fabric reset answered %s with %08h", response_name(response), data));
    expect_register(CTRL_ADDR, 1, "after the fabric reset in traffic");
    expect_register(address, value, "after the fabric reset in traffic");
  endtask

  // Workload

  task automatic test_workload();
    real mean;

    ready_mode = READY_ALWAYS;
    load_case(case_name);
    check_case_frames(case_name);
    run_case(case_name);
    if (!busy_seen)
      fail("STATUS.ASSIGN_BUSY was never seen set");
    if (lasts_seen < 2) begin
      fail("too few frames for the throughput figure");
    end else begin
      mean = real'(final_last_cycle - first_last_cycle) / real'(lasts_seen - 1);
      $display("FIGURE frame_cycles %0.2f", mean);
    end
  endtask

  // Cases compared word for word

  task automatic test_case(input int pattern);
    ready_mode = pattern;
    load_case(case_name);
    check_case_frames(case_name);
    if (file_present({CASE_FOLDER, case_name, ".chg.hex"}))
      load_changes(case_name);
    run_case(case_name);
  endtask

  // Frames stalled until decided, then released
  task automatic test_fifo_full();
    ready_mode = READY_HELD;
    ready_release = 0;
    load_case(case_name);
    if (drops_expected == 0 || target_count != 256)
      fail($sformatf("case %s: %0d words held and %0d dropped", case_name, target_count, drops_expected));
    run_case(case_name);

    // Clear the sticky bit and the counter
    write_register(STATUS_ADDR, 1 << OVERFLOW_BIT);
    expect_register(STATUS_ADDR, {29'b0, frames_expected > 0, early_expected > 0, 1'b0}, "after clearing OVERFLOW");
    write_register(DROP_COUNT_ADDR, 32'hffff_ffff);
    expect_register(DROP_COUNT_ADDR, 0, "after clearing DROP_COUNT");
  endtask

  // Lost peaks

  // A lost event far from every other event must reach PEAK_LOST and irq by itself
  task automatic watch_lost_irq();
    logic [31:0] data;
    bit irq_before;
    int polls;

    data = 0;
    for (polls = 0; polls < 4000 && data == 0 && adc_line < played_count; polls++) begin
      irq_before = irq;
      read_register(PEAK_LOST_ADDR, data);
      if (data == 0 && irq_before)
        fail("irq rose before any lost peak");
    end
    if (data == 0) begin
      fail("PEAK_LOST did not rise during the stream");
      return;
    end
    $display("lost: PEAK_LOST reads %0d at ADC line %0d", data, adc_line);
    check_lost_step(data, "at the first lost event");
    expect_irq(1, "after the first lost event, with IRQ_ENABLE.LOST alone");
    expect_register(FRAME_COUNT_ADDR, 0, "right after the first lost event");
    read_register(STATUS_ADDR, data);
    if (!data[LOST_BIT] || data[FRAME_BIT])
      fail($sformatf("STATUS reads %08h right after the first lost event", data));
  endtask

  // Clear PEAK_LOST at a random point of each frame's W0 writes, alone or as
  // the last of back-to-back clears from before the frame's first event.
  // Whether the last clear lands before, in or after a beam's event, the count
  // afterwards is the sum of the beams counted after it. The bench cannot
  // place a write on a given core cycle, and the bursts land clears in the
  // very cycle of an event, which a single clear seldom does.
  task automatic clear_in_events(input bit burst);
    logic [31:0] data;
    longint frame_end;
    longint rise;
    int offset;
    int beam;
    int sum;
    int clears;
    int landed [0:8];

    foreach (landed[i])
      landed[i] = 0;
    clears = 0;

    // Time the first event after the last sample of frame 0
    wait (adc_line > 0);
    frame_end = adc_start_cycle + frame_first_line[0] + FRAME_SAMPLES - 1;
    wait (core_cycle >= frame_end + 250);
    data = 0;
    while (data == 0 && core_cycle < frame_end + 1000)
      read_register(PEAK_LOST_ADDR, data);
    rise = core_cycle - frame_end;
    check_lost_step(data, "at the first lost event");
    $display("lost: PEAK_LOST rises about %0d cycles after the last sample of a frame", rise);

    for (int frame = 1; frame + 1 < frames_expected; frame++) begin
      frame_end = adc_start_cycle + frame_first_line[frame] + FRAME_SAMPLES - 1;
      offset = $urandom_range(150) - 50;
      if (burst) begin
        offset += 50;
        wait (core_cycle >= frame_end + rise - 60);
        while (core_cycle < frame_end + rise + offset) begin
          write_register(PEAK_LOST_ADDR, $urandom);
          clears++;
        end
      end
      wait (core_cycle >= frame_end + rise + offset);
      write_register(PEAK_LOST_ADDR, $urandom);
      clears++;
      wait (core_cycle >= frame_end + rise + 300);
      read_register(PEAK_LOST_ADDR, data);

      // Find the first beam counted after the clear
      sum = 0;
      beam = 8;
      while (beam > 0 && sum != int'(data)) begin
        beam--;
        sum += lost_of(frame, beam);
      end
      if (sum != int'(data)) begin
        fail($sformatf("PEAK_LOST reads %0d after a clear in frame %0d, which is no sum of its last beams", data, frame));
      end else begin
        if (data == 0)
          beam = 8;
        landed[beam]++;
      end
      lost_base = int'(data);
      lost_from_frame = frame + 1;
    end
    $display("lost: %0d clears in %0d frames", clears, frames_expected - 2);
    $display("lost: clears before beams 0 to 7 and after beam 7: %0d %0d %0d %0d %0d %0d %0d %0d %0d", landed[0],
             landed[1], landed[2], landed[3], landed[4], landed[5], landed[6], landed[7], landed[8]);
  endtask

  // Drop ENABLE after a counted beam, a few cycles later at each attempt, so
  // that the cut moves through the W0 writes of the beams that follow
  task automatic enable_cuts(input int attempts);
    logic [31:0] data;
    logic [31:0] counted;
    int sums [0:8];
    int beams;

    sums[0] = 0;
    for (int beam = 0; beam < 8; beam++)
      sums[beam + 1] = sums[beam] + lost_of(0, beam);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      write_register(CTRL_ADDR, 0);
      write_register(FRAME_COUNT_ADDR, 0);
      write_register(PEAK_LOST_ADDR, 0);
      write_register(STATUS_ADDR, 32'h0000_0017);
      write_register(CTRL_ADDR, 1);

      // A cut frame sends no word
      comparing = 1;
      target_index = target_count;
      fork
        play_adc();
        begin
          counted = 0;
          while (counted == 0 && adc_line < played_count)
            read_register(PEAK_LOST_ADDR, counted);
          wait_core(3 * attempt);
          write_register(CTRL_ADDR, 0);
          adc_stop = 1;
        end
      join
      read_register(PEAK_LOST_ADDR, data);
      beams = 0;
      while (beams < 8 && sums[beams] != int'(data))
        beams++;
      if (sums[beams] != int'(data) || data < counted || counted == 0)
        fail($sformatf("ENABLE fell with PEAK_LOST at %0d and left %0d, which counts no whole beams", counted, data));
      $display("lost: ENABLE fell %0d cycles after PEAK_LOST read %0d, leaving %0d beams counted", 3 * attempt,
               counted, beams);

      // Nothing more is counted once the datapath is cleared
      wait_core(1200);
      expect_register(PEAK_LOST_ADDR, data, "after ENABLE fell");
      expect_register(FRAME_COUNT_ADDR, 0, "after ENABLE fell");
      expect_register(STATUS_ADDR, {27'b0, data != 0, 4'b0000}, "after ENABLE fell");
    end
  endtask

  // PEAK_LOST stops at its limit
  task automatic check_saturation();
    if (lost_expected != 16'hffff)
      fail($sformatf("case %s ends with %0d lost peaks, short of saturation", case_name, lost_expected));
    write_register(STATUS_ADDR, 1 << LOST_BIT);
    expect_register(STATUS_ADDR, 1 << FRAME_BIT, "after clearing LOST at saturation");
    expect_register(PEAK_LOST_ADDR, 32'h0000_ffff, "after clearing LOST at saturation");
    write_register(PEAK_LOST_ADDR, 32'h0000_ffff);
    expect_register(PEAK_LOST_ADDR, 0, "after clearing PEAK_LOST at saturation");
  endtask

  // Registers

  task automatic expect_reset_values(input string when);
    expect_register(ID_ADDR, ID_VALUE, when);
    expect_register(CTRL_ADDR, 0, when);
    expect_register(STATUS_ADDR, 0, when);
    expect_register(IRQ_ENABLE_ADDR, 0, when);
    expect_register(THRESHOLD_ADDR, 0, when);
    expect_register(FRAME_COUNT_ADDR, 0, when);
    expect_register(DROP_COUNT_ADDR, 0, when);
    expect_register(EARLY_COUNT_ADDR, 0, when);
    expect_register(PEAK_LOST_ADDR, 0, when);
    for (int i = 0; i < 32; i++)
      expect_register(COEF_BASE + 12'(4 * i), 0, when);
    if (irq)
      fail($sformatf("%s: irq is high", when));
    if (tgt_valid)
      fail($sformatf("%s: tgt_valid is high", when));
  endtask

  task automatic test_registers();
    logic [31:0] coefs [0:31];
    logic [31:0] adjacency [0:255];
    logic [11:0] adjacency_address [0:23];
    logic [11:0] unmapped [0:7];
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    int outcome;
    int read_outcome;
    real write_at;
    real read_at;
    real write_answered_at;
    real read_answered_at;
    int strobes;
    int spacing;

    unmapped = '{12'h024, 12'h0fc, 12'h080, 12'h180, 12'h3fc, 12'h804, 12'h810, 12'hffc};

    $display("registers: reset values");
    expect_reset_values("after power-on");

    // Read and write, reserved bits
    $display("registers: read and write");
    write_register(IRQ_ENABLE_ADDR, 32'hffff_ffe8);
    expect_register(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE reserved bits");
    write_register(IRQ_ENABLE_ADDR, 32'hffff_ffff);
    expect_register(IRQ_ENABLE_ADDR, 32'h0000_0017, "IRQ_ENABLE all ones");
    write_register(IRQ_ENABLE_ADDR, 32'h0000_0005);
    expect_register(IRQ_ENABLE_ADDR, 32'h0000_0005, "IRQ_ENABLE pattern");
    write_register(IRQ_ENABLE_ADDR, 0);
    write_register(THRESHOLD_ADDR, 32'hffff_ffff);
    expect_register(THRESHOLD_ADDR, 32'h0000_ffff, "THRESHOLD all ones");
    write_register(THRESHOLD_ADDR, 32'h5a5a_a5c3);
    expect_register(THRESHOLD_ADDR, 32'h0000_a5c3, "THRESHOLD pattern");
    write_register(CTRL_ADDR, 32'hffff_fffe);
    expect_register(CTRL_ADDR, 0, "CTRL reserved bits");
    write_register(CTRL_ADDR, 1);
    expect_register(CTRL_ADDR, 1, "CTRL enabled");

    // COEF only while disabled
    write_register(COEF_BASE + 12'h014, 32'h0000_0123, SLVERR);
    expect_register(COEF_BASE + 12'h014, 0, "COEF[5] written while enabled");
    write_register(CTRL_ADDR, 0);
    expect_register(CTRL_ADDR, 0, "CTRL disabled");
    for (int i = 0; i < 32; i++) begin
      coefs[i] = $urandom;
      write_register(COEF_BASE + 12'(4 * i), coefs[i]);
    end
    for (int i = 0; i < 32; i++)
      expect_register(COEF_BASE + 12'(4 * i), {20'b0, coefs[i][11:0]}, "COEF pattern");

    // ADJ words, the ends of the range and some others
    for (int i = 0; i < 24; i++) begin
      if (i == 0)
        adjacency_address[i] = ADJ_BASE;
      else if (i == 1)
        adjacency_address[i] = ADJ_BASE + 12'h3fc;
      else
        adjacency_address[i] = ADJ_BASE + 12'(4 * (10 * i + $urandom_range(9)));
      adjacency[i] = $urandom;
      write_register(adjacency_address[i], adjacency[i]);
    end
    for (int i = 0; i < 24; i++)
      expect_register(adjacency_address[i], adjacency[i], "ADJ pattern");
    expect_register(COEF_BASE + 12'h07c, {20'b0, coefs[31][11:0]}, "COEF[31] after the ADJ writes");
    expect_register(THRESHOLD_ADDR, 32'h0000_a5c3, "THRESHOLD after the ADJ writes");

    // Read-only registers ignore writes, with either response
    $display("registers: read-only, strobes and unmapped addresses");
    access(1, ID_ADDR, 32'h0000_0000, 4'b1111, data, response, outcome);
    if (outcome != DONE || (response !== OKAY && response !== SLVERR))
      fail($sformatf("the write to ID answered %s", response_name(response)));
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    write_register(STATUS_ADDR, 32'hffff_fff8);
    expect_register(STATUS_ADDR, 0, "STATUS after writing its read-only bits");

    // Partial strobes
    write_register(THRESHOLD_ADDR, 32'h0000_1111, SLVERR, 4'b0111);
    write_register(THRESHOLD_ADDR, 32'h0000_2222, SLVERR, 4'b0001);
    write_register(THRESHOLD_ADDR, 32'h0000_3333, SLVERR, 4'b0000);
    expect_register(THRESHOLD_ADDR, 32'h0000_a5c3, "THRESHOLD after partial strobes");
    write_register(COEF_BASE, 32'h0000_0456, SLVERR, 4'b0011);
    expect_register(COEF_BASE, {20'b0, coefs[0][11:0]}, "COEF[0] after partial strobes");
    write_register(adjacency_address[2], ~adjacency[2], SLVERR, 4'b1110);
    expect_register(adjacency_address[2], adjacency[2], "ADJ after partial strobes");
    write_register(12'h024, 32'h0000_0001, DECERR, 4'b0011);

    // Unmapped addresses, including the images of mapped ones
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, DECERR);
      if (data !== 0)
        fail($sformatf("the read of unmapped 0x%03h returned %08h", unmapped[i], data));
      write_register(unmapped[i], 32'hffff_ffff, DECERR);
    end
    expect_register(CTRL_ADDR, 0, "CTRL after unmapped writes");
    expect_register(THRESHOLD_ADDR, 32'h0000_a5c3, "THRESHOLD after unmapped writes");
    expect_register(COEF_BASE + 12'h004, {20'b0, coefs[1][11:0]}, "COEF[1] after unmapped writes");

    // A write and a read valid in one idle cycle: the write goes first
    $display("registers: write and read together");
    fork
      u_axi.write(THRESHOLD_ADDR, 32'h0000_0bad, 4'b1111, 0, response, outcome, write_at, write_answered_at);
      u_axi.read(THRESHOLD_ADDR, data, read_response, read_outcome, read_at, read_answered_at);
    join
    if (outcome != DONE || read_outcome != DONE || response != OKAY || read_response != OKAY)
      fail("the write and read presented together did not both complete with OKAY");
    else if (data !== 32'h0000_0bad || read_at < write_answered_at)
      fail($sformatf("the read presented with a write returned %08h, accepted %0.1f ns against %0.1f ns",
                     data, read_at, write_at));

    // STATUS, counters and irq from a stream with early strobes
    $display("registers: status, counters and irq");
    write_register(IRQ_ENABLE_ADDR, 0);
    ready_mode = READY_RANDOM;
    load_case(case_name);
    check_case_frames(case_name);
    if (early_expected == 0 || frames_expected == 0)
      fail($sformatf("case %s has no early strobe or no frame", case_name));
    run_case(case_name);
    if (!busy_seen)
      fail("STATUS.ASSIGN_BUSY was never seen set");
    expect_irq(0, "with IRQ_ENABLE clear");
    write_register(IRQ_ENABLE_ADDR, 1 << EARLY_BIT);
    expect_irq(1, "with STATUS.EARLY enabled");
    write_register(STATUS_ADDR, 1 << FRAME_BIT);
    expect_register(STATUS_ADDR, 1 << EARLY_BIT, "after clearing FRAME");
    expect_irq(1, "after clearing FRAME alone");
    write_register(STATUS_ADDR, 0);
    expect_register(STATUS_ADDR, 1 << EARLY_BIT, "after writing STATUS with zero");
    write_register(STATUS_ADDR, 1 << EARLY_BIT);
    expect_register(STATUS_ADDR, 0, "after clearing EARLY");
    expect_irq(0, "after clearing EARLY");
    write_register(IRQ_ENABLE_ADDR, 32'h0000_0007);
    expect_irq(0, "with every bit enabled and STATUS clear");
    write_register(EARLY_COUNT_ADDR, 32'h0000_0000);
    expect_register(EARLY_COUNT_ADDR, 0, "after clearing EARLY_COUNT");
    write_register(FRAME_COUNT_ADDR, 32'h1234_5678);
    expect_register(FRAME_COUNT_ADDR, 0, "after clearing FRAME_COUNT");
    expect_register(THRESHOLD_ADDR, config_value(THRESHOLD_ADDR) & 32'h0000_ffff, "THRESHOLD after the case");

    // Frame interrupt on a second run
    $display("registers: the frame interrupt");
    write_register(IRQ_ENABLE_ADDR, 1 << FRAME_BIT);
    ready_mode = READY_ALWAYS;
    configure(case_name);
    arm_stream();
    fork
      play_adc();
      begin
        wait (lasts_seen >= 1);
        wait_fabric(4);
        if (!irq)
          fail("irq is low after a frame with STATUS.FRAME enabled");
      end
    join
    stop_after_frames();
    wait_stream_end();
    write_register(STATUS_ADDR, 32'h0000_0007);
    expect_irq(0, "after clearing every STATUS bit");

    // Strobes a few samples apart, all early but the first, past bit 10 of EARLY_COUNT
    $display("registers: early strobes");
    write_register(EARLY_COUNT_ADDR, 0);
    write_register(FRAME_COUNT_ADDR, 0);
    write_register(CTRL_ADDR, 1);
    strobes = 1100 + $urandom_range(100);
    for (int n = 0; n < strobes; n++) begin
      spacing = $urandom_range(5, 1);
      for (int cycle = 0; cycle < spacing; cycle++) begin
        @(posedge core_clk);
        #(skew_ns);
        adc_chirp = cycle == 0;
        adc_i = 10'($urandom);
        adc_q = 10'($urandom);
      end
    end
    @(posedge core_clk);
    #(skew_ns);
    adc_chirp = 0;
    wait_core(8);
    write_register(CTRL_ADDR, 0);
    expect_register(EARLY_COUNT_ADDR, strobes - 1, "after many early strobes");
    expect_register(FRAME_COUNT_ADDR, 0, "after many early strobes");
    expect_register(STATUS_ADDR, 1 << EARLY_BIT, "after many early strobes");
    if (tgt_valid)
      fail("a target word came from strobes alone");

    // Lost peaks, their status bit and their interrupt
    $display("registers: lost peaks");
    write_register(IRQ_ENABLE_ADDR, 0);
    load_case("peak_counts");
    check_case_frames("peak_counts");
    run_case("peak_counts");
    expect_irq(0, "with IRQ_ENABLE clear and STATUS.LOST set");
    write_register(IRQ_ENABLE_ADDR, 1 << LOST_BIT);
    expect_irq(1, "with STATUS.LOST enabled");
    write_register(IRQ_ENABLE_ADDR, 32'h0000_0008);
    expect_register(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE bit 3");
    expect_irq(0, "with IRQ_ENABLE bit 3 alone");
    write_register(IRQ_ENABLE_ADDR, 1 << LOST_BIT);
    expect_irq(1, "with STATUS.LOST enabled again");
    write_register(STATUS_ADDR, 32'h0000_000f);
    expect_register(STATUS_ADDR, 1 << LOST_BIT, "after clearing STATUS bits 3:0");
    expect_irq(1, "after clearing FRAME");
    write_register(PEAK_LOST_ADDR, 32'h0000_0000, SLVERR, 4'b0111);
    expect_register(PEAK_LOST_ADDR, lost_expected, "after a partial write to PEAK_LOST");
    write_register(STATUS_ADDR, 1 << LOST_BIT);
    expect_register(STATUS_ADDR, 0, "after clearing LOST");
    expect_irq(0, "after clearing LOST");
    expect_register(PEAK_LOST_ADDR, lost_expected, "after clearing LOST");
    write_register(PEAK_LOST_ADDR, 32'hdead_beef);
    expect_register(PEAK_LOST_ADDR, 0, "after clearing PEAK_LOST");
    expect_register(STATUS_ADDR, 0, "after clearing PEAK_LOST");
    write_register(IRQ_ENABLE_ADDR, 0);
  endtask

  function automatic logic [31:0] config_value(input logic [11:0] address);
    logic [31:0] value;

    value = 0;
    for (int pair = 0; pair < config_pairs; pair++)
      if (config_words[2 * pair] == address)
        value = config_words[2 * pair + 1];
    return value;
  endfunction

  // Resets

  // One reset of the given kind, at its minimum length, asserted in a given
  // step after a transfer starts: a core or double reset in core cycle step,
  // a fabric reset step half fabric_clk periods in. The core cycle hit is
  // counted from the rise of the transfer's valids. The outcome is checked
  // against the reset rules: a write may land or not where both are allowed.
  task automatic reset_in_transfer(input int kind, input bit is_write, input int step, output int cycle_hit);
    logic [11:0] target;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] irq_value;
    logic [31:0] next_irq_value;
    logic [31:0] data;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] next_response;
    int outcome;
    int next_outcome;
    real accepted_at;
    real answered_at;
    real next_accepted_at;
    real next_answered_at;
    real released_at;
    real next_started_at;
    real started_at;
    real first_edge_at;
    real reset_at;
    bit core_hit;
    bit fabric_hit;
    bit on_adjacency;
    bit performed_possible;
    bit performed_sure;
    string direction;
    string when;

    core_hit = (kind & RESET_CORE) != 0;
    fabric_hit = (kind & RESET_FABRIC) != 0;
    on_adjacency = step % 2 == 1;
    target = on_adjacency ? ADJ_BASE + 12'(4 * $urandom_range(255)) : THRESHOLD_ADDR;
    mask = on_adjacency ? 32'hffff_ffff : 32'h0000_ffff;
    old_value = $urandom & mask;
    new_value = (old_value ^ ($urandom | 32'h0000_0100)) & mask;
    other_value = $urandom & 32'h0000_ffff;
    irq_value = irq_enable_bits($urandom_range(15, 1));
    next_irq_value = irq_value ^ irq_enable_bits($urandom_range(15, 1));
    direction = is_write ? "write" : "read";
    cycle_hit = -1;

    // Known contents
    write_register(target, old_value);
    if (on_adjacency)
      write_register(THRESHOLD_ADDR, other_value);
    write_register(IRQ_ENABLE_ADDR, irq_value);

    // The transfer, the reset, and an access right after the reset
    answered_at = -1.0;
    read_value = 0;
    fork
      begin
        if (is_write)
          u_axi.write(target, new_value, 4'b1111, 0, response, outcome, accepted_at, answered_at);
        else
          u_axi.read(target, read_value, response, outcome, accepted_at, answered_at);
      end
      begin
        @(posedge fabric_clk);
        #(skew_ns);

        // Count from the next core edge where it comes within 10 ps of the
        // valids, so that no reset lands on a core edge.
        started_at = $realtime;
        first_edge_at = next_core_edge(started_at);
        if (first_edge_at - started_at < 0.01) begin
          started_at = first_edge_at;
          first_edge_at += core_period_seen();
        end

        // Place the reset in the middle of its core cycle, or at its fabric step
        if (kind == RESET_FABRIC)
          reset_at = $realtime + 0.5 * step * fabric_period_ns + 0.13 * period_ns;
        else
          reset_at = 0.5 * (started_at + first_edge_at) + step * core_period_seen();
        #(reset_at - $realtime);
        pulse_resets(kind, core_reset_ns, fabric_reset_ns);
        released_at = $realtime;
        cycle_hit = core_edges_between(started_at, asserted_at);
        when = $sformatf("%s reset in core cycle %0d (step %0d) of a %s of %s", reset_name(kind), cycle_hit, step,
                         direction, register_name(target));

        // The other direction, so that it can overlap the swept transfer
        next_started_at = $realtime;
        if (is_write)
          u_axi.read(IRQ_ENABLE_ADDR, data, next_response, next_outcome, next_accepted_at, next_answered_at);
        else
          u_axi.write(IRQ_ENABLE_ADDR, next_irq_value, 4'b1111, 0, next_response, next_outcome, next_accepted_at,
                      next_answered_at);
        if (next_outcome != DONE || next_response != OKAY)
          fail($sformatf("%s: the access after the reset answered %s", when, response_name(next_response)));
        else if ($realtime - next_started_at > 40.0 * fabric_period_ns)
          fail($sformatf("%s: the access after the reset took %0.1f ns", when, $realtime - next_started_at));
        else if (is_write && data !== (core_hit ? 0 : irq_value))
          fail($sformatf("%s: IRQ_ENABLE read %08h right after the reset", when, data));
      end
    join

    // Response of the swept transfer
    performed_possible = 0;
    performed_sure = 0;
    if (outcome == DONE && answered_at >= 0.0 && answered_at < asserted_at) begin
      sweep_outcomes[0]++;
      if (response != OKAY)
        fail($sformatf("%s: answered %s before the reset", when, response_name(response)));
      performed_possible = 1;
      performed_sure = 1;
      if (!is_write && read_value !== old_value)
        fail($sformatf("%s: read %08h before the reset, expected %08h", when, read_value, old_value));
    end else if (fabric_hit) begin
      sweep_outcomes[4]++;
      if (outcome != ABORTED)
        fail($sformatf("%s: the transfer was answered %s after the fabric reset", when, response_name(response)));
      performed_possible = accepted_at >= 0.0;
    end else if (accepted_at >= 0.0 && accepted_at < asserted_at) begin
      sweep_outcomes[1]++;
      if (outcome != DONE || (response != OKAY && response != SLVERR))
        fail($sformatf("%s: answered %s across the core reset", when, response_name(response)));
      if (response == SLVERR)
        sweep_outcomes[5]++;
      if (!is_write && response == OKAY && read_value !== old_value)
        fail($sformatf("%s: read %08h with OKAY across the core reset, expected %08h", when, read_value, old_value));
      performed_possible = 1;
      performed_sure = response == OKAY;
    end else if (accepted_at >= 0.0 && accepted_at < core_released_at) begin
      sweep_outcomes[2]++;
      if (outcome != DONE || response != SLVERR)
        fail($sformatf("%s: accepted during the core reset and answered %s", when, response_name(response)));
    end else begin
      sweep_outcomes[3]++;
      if (outcome != DONE || response != OKAY)
        fail($sformatf("%s: accepted after the core reset and answered %s", when, response_name(response)));
      else if (!is_write && read_value !== (on_adjacency ? old_value : 0))
        fail($sformatf("%s: read %08h after the core reset", when, read_value));
      performed_possible = 1;
      performed_sure = 1;
    end

    // Contents: a core reset clears THRESHOLD unless the write came after it
    read_register(target, data);
    if (!is_write) begin
      if (data !== (core_hit && !on_adjacency ? 0 : old_value))
        fail($sformatf("%s: %s reads %08h after a read", when, register_name(target), data));
    end else if (core_hit && !on_adjacency) begin
      if (data !== (performed_sure && accepted_at > core_released_at ? new_value : 0))
        fail($sformatf("%s: THRESHOLD reads %08h", when, data));
    end else if (performed_sure) begin
      if (data !== new_value)
        fail($sformatf("%s: %s reads %08h, expected the new %08h", when, register_name(target), data, new_value));
    end else if (performed_possible) begin
      if (data !== new_value && data !== old_value)
        fail($sformatf("%s: %s reads %08h, neither %08h nor %08h", when, register_name(target), data, old_value,
                       new_value));
    end else if (data !== old_value) begin
      fail($sformatf("%s: %s reads %08h, expected the old %08h", when, register_name(target), data, old_value));
    end
    if (on_adjacency)
      expect_register(THRESHOLD_ADDR, core_hit ? 0 : other_value, when);
    expect_register(IRQ_ENABLE_ADDR, is_write ? (core_hit ? 0 : irq_value) : next_irq_value, when);
    expect_register(CTRL_ADDR, 0, when);
    expect_register(ID_ADDR, ID_VALUE, when);
  endtask

  // Four random mask bits placed on IRQ_ENABLE[4] and [2:0]
  function automatic logic [31:0] irq_enable_bits(input logic [3:0] bits);
    return {27'b0, bits[3], 1'b0, bits[2:0]};
  endfunction

  // Length of a transfer in fabric_clk cycles
  task automatic measure_transfer(input bit is_write, output int cycles);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    real started_at;
    real accepted_at;
    real answered_at;

    @(posedge fabric_clk);
    started_at = $realtime;
    if (is_write)
      u_axi.write(THRESHOLD_ADDR, 32'h0000_0042, 4'b1111, 0, response, outcome, accepted_at, answered_at);
    else
      u_axi.read(THRESHOLD_ADDR, data, response, outcome, accepted_at, answered_at);
    cycles = int'((answered_at - started_at) / fabric_period_ns) + 1;
  endtask

  // Core cycles hit by a sweep, as ranges
  function automatic string cycle_ranges(input int hits [0:MOST_SWEEP_CYCLES-1]);
    string text;
    int first;

    text = "";
    first = -1;
    for (int cycle = 0; cycle <= MOST_SWEEP_CYCLES; cycle++) begin
      if (cycle < MOST_SWEEP_CYCLES && hits[cycle] > 0) begin
        if (first < 0)
          first = cycle;
      end else if (first >= 0) begin
        if (text != "")
          text = {text, ", "};
        if (first == cycle - 1)
          text = {text, $sformatf("%0d", first)};
        else
          text = {text, $sformatf("%0d to %0d", first, cycle - 1)};
        first = -1;
      end
    end
    if (text == "")
      text = "none";
    return text;
  endfunction

  // Sweep each reset through a write and a read. Every sweep spans the
  // transfer and two fabric_clk cycles more. The core and double resets step
  // by one core period and must hit every core cycle of that span. The fabric
  // reset steps by half a fabric period, which leaves core cycles out.
  task automatic resets_in_transfers();
    int write_cycles;
    int read_cycles;
    int fabric_steps;
    int core_steps;
    int steps;
    int cycle_hit;
    int hits [0:MOST_SWEEP_CYCLES-1];
    int missed;
    string direction;

    measure_transfer(1, write_cycles);
    measure_transfer(0, read_cycles);
    $display("resets: a write takes %0d fabric cycles, a read %0d", write_cycles, read_cycles);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int is_write = 1; is_write >= 0; is_write--) begin
        fabric_steps = 2 * ((is_write != 0 ? write_cycles : read_cycles) + 2);
        core_steps = int'($ceil(0.5 * fabric_steps * fabric_period_ns / period_ns));
        if (core_steps > MOST_SWEEP_CYCLES) begin
          fail($sformatf("a sweep of %0d core cycles does not fit the bench", core_steps));
          core_steps = MOST_SWEEP_CYCLES;
        end
        steps = kind == RESET_FABRIC ? fabric_steps : core_steps;
        direction = is_write != 0 ? "write" : "read";
        $display("resets: %s reset across a %s, %0d steps over %0d core cycles", reset_name(kind), direction, steps,
                 core_steps);
        foreach (sweep_outcomes[i])
          sweep_outcomes[i] = 0;
        foreach (hits[i])
          hits[i] = 0;
        for (int step = 0; step < steps; step++) begin
          reset_in_transfer(kind, is_write != 0, step, cycle_hit);
          if (cycle_hit >= 0 && cycle_hit < MOST_SWEEP_CYCLES)
            hits[cycle_hit]++;
        end
        $display("resets:   answered before %0d, accepted before %0d (%0d SLVERR), during %0d, after %0d, aborted %0d",
                 sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[5], sweep_outcomes[2], sweep_outcomes[3],
                 sweep_outcomes[4]);
        $display("resets: %s reset across a %s hit core cycles %s of %0d", reset_name(kind), direction,
                 cycle_ranges(hits), core_steps);

        // Every core cycle of the span gets a core and a double reset
        missed = 0;
        for (int cycle = 0; cycle < core_steps; cycle++)
          if (hits[cycle] == 0)
            missed++;
        if (kind != RESET_FABRIC && missed > 0)
          fail($sformatf("the %s reset across a %s missed %0d of %0d core cycles", reset_name(kind), direction, missed,
                         core_steps));
      end
  endtask

  // A core reset in the fabric cycle before a transfer's valids rise reaches
  // the slave as it takes the transfer, so its ready must fall again before
  // the handshake. The transfer then waits for the end of the reset.
  task automatic reset_before_transfer();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    real accepted_at;
    real answered_at;
    string direction;
    string when;

    for (int is_write = 1; is_write >= 0; is_write--)
      for (int step = 0; step < 3; step++) begin
        direction = is_write != 0 ? "write" : "read";
        when = $sformatf("core reset %0.1f ns before the valids of a %s",
                         (2.5 - step) / 3.0 * fabric_period_ns + skew_ns, direction);
        $display("resets: %s", when);
        value = $urandom_range(16'hfffe, 1);
        write_register(THRESHOLD_ADDR, value);
        wait_fabric(8);
        data = 0;
        fork
          begin
            @(posedge fabric_clk);
            if (is_write != 0)
              u_axi.write(THRESHOLD_ADDR, ~value & 32'h0000_ffff, 4'b1111, 0, response, outcome, accepted_at,
                          answered_at);
            else
              u_axi.read(THRESHOLD_ADDR, data, response, outcome, accepted_at, answered_at);
          end
          begin
            @(posedge fabric_clk);
            #((step + 0.5) * fabric_period_ns / 3.0);
            pulse_resets(RESET_CORE, core_reset_ns, 0.0);
          end
        join
        if (outcome != DONE || response != OKAY)
          fail($sformatf("%s: answered %s", when, response_name(response)));
        else if (accepted_at < core_released_at)
          fail($sformatf("%s: accepted during the reset", when));
        else if (is_write == 0 && data !== 0)
          fail($sformatf("%s: read %08h", when, data));
        expect_register(THRESHOLD_ADDR, is_write != 0 ? ~value & 32'h0000_ffff : 0, when);
      end
  endtask

  // The address phase waits for its data phase across a core reset
  task automatic address_before_data();
    logic [1:0] response;
    int outcome;
    real accepted_at;
    real answered_at;
    int lags [0:2];

    lags[0] = 14;
    lags[1] = 5;
    lags[2] = -6;
    foreach (lags[i]) begin
      $display("resets: write with a lag of %0d cycles from address to data phase, core reset between", lags[i]);
      fork
        u_axi.write(THRESHOLD_ADDR, 32'h0000_7000 + i, 4'b1111, lags[i], response, outcome, accepted_at, answered_at);
        begin
          @(posedge fabric_clk);
          #(skew_ns + 1.6 * fabric_period_ns);
          pulse_resets(RESET_CORE, core_reset_ns, 0.0);
        end
      join
      if (outcome != DONE || response != OKAY)
        fail($sformatf("the split write answered %s", response_name(response)));
      if (accepted_at < core_released_at)
        fail("the split write was accepted during the core reset");
      expect_register(THRESHOLD_ADDR, 32'h0000_7000 + i, "after the split write");
    end
  endtask

  // A core reset in traffic clears the datapath but not the adjacency words.
  // Among the W0 writes it also clears the lost count, and the next run counts
  // from zero.
  task automatic core_reset_in_traffic(input bit among_writes);
    int delay;
    logic [31:0] data;

    $display("resets: core reset in traffic%s", among_writes ? ", among the W0 writes" : "");
    configure(case_name);
    arm_stream();
    fork
      play_adc();
      begin
        if (among_writes) begin
          data = 0;
          while (data == 0 && adc_line < played_count)
            read_register(PEAK_LOST_ADDR, data);
          delay = $urandom_range(40);
        end else begin
          wait (lasts_seen >= 1);
          delay = $urandom_range(600, 10);
        end
        wait_core(delay);
        comparing = 0;
        adc_stop = 1;
        $display("resets: core reset after %0d frames", lasts_seen);
        #(0.21 * period_ns);
        pulse_resets(RESET_CORE, core_reset_ns + $urandom_range(40) * period_ns, 0.0);
      end
    join
    wait_core(200);
    expect_reset_values("after the core reset in traffic");
    for (int pair = 0; pair < config_pairs; pair++)
      if (config_words[2 * pair][11:0] >= ADJ_BASE && pair % 17 == 0) begin
        read_register(config_words[2 * pair][11:0], data);
        if (data !== config_words[2 * pair + 1])
          fail($sformatf("%s reads %08h after the core reset, expected %08h", register_name(config_words[2 * pair][11:0]),
                         data, config_words[2 * pair + 1]));
      end

    // Nothing comes out until the datapath is enabled again
    comparing = 1;
    target_index = target_count;
    wait_core(300);
    run_case(case_name);
  endtask

  // Random writes, reads, samples and strobes, then both resets
  task automatic random_traffic(input int cycles);
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    real accepted_at;
    real answered_at;
    bit noise;
    logic [11:0] address;

    comparing = 0;
    ready_mode = READY_RANDOM;
    noise = 1;
    fork
      begin
        for (int n = 0; n < cycles; n++) begin
          @(posedge core_clk);
          #(skew_ns);
          adc_chirp = $urandom_range(700) == 0;
          adc_i = 10'($urandom);
          adc_q = 10'($urandom);
        end
        noise = 0;
      end
      while (noise) begin
        case ($urandom_range(7))
          0: address = CTRL_ADDR;
          1: address = THRESHOLD_ADDR;
          2: address = COEF_BASE + 12'(4 * $urandom_range(31));
          3: address = STATUS_ADDR;
          4: address = IRQ_ENABLE_ADDR;
          5: address = FRAME_COUNT_ADDR + 12'(4 * $urandom_range(2));
          6: address = 12'($urandom) & 12'h3fc;
          default: address = ID_ADDR;
        endcase
        if ($urandom_range(1) == 0)
          u_axi.write(address, $urandom, 4'b1111, 0, response, outcome, accepted_at, answered_at);
        else
          u_axi.read(address, data, response, outcome, accepted_at, answered_at);
      end
    join
  endtask

  task automatic reset_from_random_state();
    int kind;

    $display("resets: random traffic, then both resets");
    random_traffic($urandom_range(3000, 400));
    kind = $urandom_range(2);
    if (kind == 0) begin
      pulse_resets(RESET_BOTH, core_reset_ns + $urandom_range(30) * period_ns, fabric_reset_ns);
    end else begin
      fabric_rst_n = 0;
      fabric_resets++;
      #($urandom_range(8, 1) * period_ns);
      pulse_resets(RESET_CORE, core_reset_ns, 0.0);
      #($urandom_range(8, 1) * period_ns);
      fabric_rst_n = 1;
    end
    adc_chirp = 0;
    adc_i = 0;
    adc_q = 0;
    wait_fabric(6);
    expect_reset_values("after random traffic and both resets");
    comparing = 1;
    target_index = target_count;
    ready_mode = READY_BURSTS;
    run_case(case_name);
  endtask

  // Leave test mode with both resets held across the fall of test_mode
  task automatic leave_test_mode();
    $display("resets: scan shift, then leaving test mode");
    judged = 0;
    u_axi.checking = 0;
    comparing = 0;
    test_mode = 1;
    wait_core(4);
    scan_en = 1;
    for (int n = 0; n < 300; n++) begin
      @(posedge core_clk);
      #(skew_ns);
      scan_in = 8'($urandom);
    end
    scan_en = 0;
    scan_in = 0;
    wait_core(2);
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(2.0 * fabric_period_ns);
    test_mode = 0;
    #(fabric_reset_ns);
    fabric_rst_n = 1;
    #(core_reset_ns - fabric_reset_ns + 0.4 * period_ns);
    core_rst_n = 1;
    core_released_at = $realtime;
    wait_fabric(6);
    judged = 1;
    u_axi.checking = 1;
    expect_reset_values("after leaving test mode");
    comparing = 1;
    target_index = target_count;
    ready_mode = READY_RANDOM;
    run_case(case_name);
  endtask

  // Adjacency words across core resets

  localparam int WRITE_POINTS = 4;
  localparam int READ_POINTS = 2;
  localparam int WRITE_SWEEP_CYCLES = 9;
  localparam int CANDIDATE_CYCLES = 7;

  // Reset points in ns after a core edge
  real write_points [0:WRITE_POINTS-1] = '{0.1, 0.84, 3.3, 6.0};
  real read_points [0:READ_POINTS-1] = '{0.84, 6.0};

  logic [31:0] adjacency_words [0:255];
  int adjacency_generation = 0;
  int adjacency_resets = 0;
  int adjacency_checked = 0;
  int adjacency_readbacks = 0;

  // Shifting the generation above the address and multiplying by an odd
  // factor keeps every value of the run distinct.
  function automatic logic [31:0] adjacency_pattern(input int address, input int generation);
    return ((32'(generation) << 8) | 32'(address)) * 32'h9e37_79b1 ^ 32'h3980_3fea;
  endfunction

  function automatic string add_point(input string text, input real point, input int index, input int count);
    return {text, index == 0 ? "" : (index == count - 1 ? " and " : ", "), $sformatf("%0.2f", point)};
  endfunction

  // Only the word of the write under way may have changed, to its new value,
  // which it must hold once the write was answered OKAY.
  function automatic void judge_adjacency(input string when, input int address, input logic [31:0] data,
                                          input int written, input logic [31:0] new_value, input bit answered);
    adjacency_checked++;
    if (address == written && data === new_value)
      adjacency_words[address] = data;
    else if (address == written && answered)
      fail($sformatf("%s: ADJ[%0d] reads %08h after its write of %08h was answered OKAY", when, address, data,
                     new_value));
    else if (address == written && data !== adjacency_words[address])
      fail($sformatf("%s: ADJ[%0d] reads %08h, neither its old %08h nor its new %08h", when, address, data,
                     adjacency_words[address], new_value));
    else if (data !== adjacency_words[address])
      fail($sformatf("%s: ADJ[%0d] reads %08h, expected %08h", when, address, data, adjacency_words[address]));
  endfunction

  task automatic read_adjacency(input string when);
    logic [31:0] data;

    for (int address = 0; address < 256; address++) begin
      read_register(ADJ_BASE + 12'(4 * address), data);
      judge_adjacency(when, address, data, -1, 0, 0);
    end
    adjacency_readbacks++;
  endtask

  // Write an ADJ word with a core reset a given time after the first core edge
  // past the AW handshake
  task automatic write_across_reset(input int address, input logic [31:0] value, input real after_ns,
                                    output logic [1:0] response);
    int outcome;
    real accepted_at;
    real answered_at;
    real reset_at;

    fork
      u_axi.write(ADJ_BASE + 12'(4 * address), value, 4'b1111, 0, response, outcome, accepted_at, answered_at);
      begin
        do
          @(posedge fabric_clk);
        while (!(s_axi_awvalid && s_axi_awready));
        reset_at = next_core_edge($realtime) + after_ns;
        #(reset_at - $realtime);
        pulse_resets(RESET_CORE, core_reset_ns, 0.0);
        adjacency_resets++;
      end
    join
    if (outcome != DONE)
      fail($sformatf("the write of %08h to ADJ[%0d] did not complete", value, address));
  endtask

  // Sweep the core reset over the cycles of an ADJ write, counted from the
  // first core edge past its handshake. The macro takes the write about five
  // cycles in, so cycles 0 to 8 span the crossing, the adjacency unit and the
  // answer, and the sweep must see words both written and left unchanged.
  task automatic adjacency_write_resets(output int written, output int answered);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    int address;
    int writes;
    int cycle_written;
    string when;

    writes = 0;
    written = 0;
    answered = 0;
    for (int cycle = 0; cycle < WRITE_SWEEP_CYCLES; cycle++) begin
      cycle_written = 0;
      for (int point = 0; point < WRITE_POINTS; point++) begin

        // Step by 37, prime to 256, so that every write has an address of its own
        address = (7 + 37 * writes) % 256;
        writes++;
        adjacency_generation++;
        value = adjacency_pattern(address, adjacency_generation);
        when = $sformatf("core reset %0.2f ns into cycle %0d of the write of %08h to ADJ[%0d]", write_points[point],
                         cycle, value, address);
        write_across_reset(address, value, cycle * core_period_seen() + write_points[point], response);

        // The written word, old or new
        read_register(ADJ_BASE + 12'(4 * address), data);
        judge_adjacency(when, address, data, address, value, response == OKAY);
        if (adjacency_words[address] === value)
          cycle_written++;
        if (response == OKAY)
          answered++;
        $display("resets: %s, answered %s, the word %s", when, response_name(response),
                 adjacency_words[address] === value ? "written" : "unchanged");
      end
      written += cycle_written;
      read_adjacency($sformatf("after the resets in cycle %0d of ADJ writes", cycle));
      $display("resets: cycle %0d of ADJ writes, %0d of %0d words written, all 256 read back", cycle, cycle_written,
               WRITE_POINTS);
    end
    if (written == 0 || written == writes)
      fail($sformatf("the resets across ADJ writes left %0d of %0d words written, so they missed the write edge",
                     written, writes));
  endtask

  // Sweep the core reset over seven core cycles of a frame's assignment,
  // counted from the first core edge after STATUS.ASSIGN_BUSY is read set. A
  // candidate takes seven cycles, so one of them holds a candidate's read.
  task automatic candidate_read_resets();
    logic [31:0] data;
    real reset_at;
    int polls;
    string when;

    load_case("workload");
    for (int cycle = 0; cycle < CANDIDATE_CYCLES; cycle++)
      for (int point = 0; point < READ_POINTS; point++) begin
        when = $sformatf("core reset %0.2f ns into cycle %0d of an assignment", read_points[point], cycle);
        configure("workload", 1);
        comparing = 0;
        fork
          play_adc();
          begin
            data = 0;
            for (polls = 0; polls < 2000 && !data[BUSY_BIT]; polls++)
              read_register(STATUS_ADDR, data);
            if (!data[BUSY_BIT])
              fail($sformatf("%s: no assignment was seen", when));
            reset_at = next_core_edge($realtime) + cycle * core_period_seen() + read_points[point];
            #(reset_at - $realtime);
            adc_stop = 1;
            pulse_resets(RESET_CORE, core_reset_ns, 0.0);
            adjacency_resets++;
          end
        join
        read_adjacency(when);
        $display("resets: %s at ADC line %0d, all 256 words read back", when, adc_line);
      end
  endtask

  // Distinct ADJ words, then resets across ADJ writes and candidate reads
  task automatic adjacency_across_resets();
    int written;
    int answered;
    int write_resets;
    string write_list;
    string read_list;

    if (write_points[WRITE_POINTS - 1] >= core_period_seen() || read_points[READ_POINTS - 1] >= core_period_seen())
      fail($sformatf("the reset points do not fit a core period of %0.3f ns", core_period_seen()));
    write_list = "";
    for (int point = 0; point < WRITE_POINTS; point++)
      write_list = add_point(write_list, write_points[point], point, WRITE_POINTS);
    read_list = "";
    for (int point = 0; point < READ_POINTS; point++)
      read_list = add_point(read_list, read_points[point], point, READ_POINTS);

    // Load every word with its own value
    for (int address = 0; address < 256; address++) begin
      adjacency_words[address] = adjacency_pattern(address, 0);
      write_register(ADJ_BASE + 12'(4 * address), adjacency_words[address]);
    end
    read_adjacency("after loading");
    $display("resets: 256 ADJ words loaded and read back");

    $display("resets: core resets across ADJ writes in cycles 0 to %0d at %s ns", WRITE_SWEEP_CYCLES - 1, write_list);
    adjacency_write_resets(written, answered);
    write_resets = adjacency_resets;
    $display("resets: core resets across assignments in cycles 0 to %0d at %s ns", CANDIDATE_CYCLES - 1, read_list);
    candidate_read_resets();

    $display("resets: %0d core resets across ADJ writes, %0d words written, %0d answered OKAY", write_resets,
             written, answered);
    $display("resets: %0d core resets across assignments", adjacency_resets - write_resets);
    $display("resets: %0d core resets in all, %0d ADJ words checked, %0d of them in %0d readbacks of all 256",
             adjacency_resets, adjacency_checked, 256 * adjacency_readbacks, adjacency_readbacks);
  endtask

  task automatic test_resets(input int part);
    string own_case;

    load_case(case_name);
    check_case_frames(case_name);
    if (part == 1) begin
      resets_in_transfers();
      reset_before_transfer();
      address_before_data();
      adjacency_across_resets();
    end else begin
      ready_mode = READY_RANDOM;
      own_case = case_name;
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          case_name = "lost_beams";
          load_case(case_name);
          check_case_frames(case_name);
        end
        core_reset_in_traffic(pass == 1);
      end
      case_name = own_case;
      $display("resets: fabric reset in traffic");
      ready_mode = READY_BURSTS;
      load_case("workload");
      check_case_frames("workload");
      run_case("workload", 1);
      load_case(case_name);
      reset_from_random_state();
      leave_test_mode();
    end
  endtask

  // Cases compared word for word, with the cases that follow them in a run.
  // Every case is played from this one loop, to keep the compiled bench small.
  task automatic play_cases();
    string names [0:1];
    int patterns [0:1];
    int watches [0:1];
    int count;

    names[0] = case_name;
    watches[0] = 0;
    watches[1] = 0;
    count = 2;
    case (test_name)
      "adjacency_bins": begin
        patterns = '{READY_RANDOM, READY_ALWAYS};
        names[1] = "lost_beams";
        watches[1] = 2;
      end
      "chain": begin
        patterns = '{READY_BURSTS, READY_ALWAYS};
        names[1] = "peak_counts";
        watches[1] = 1;
      end
      "strobes": begin
        patterns = '{READY_ALWAYS, READY_ALWAYS};
        names[1] = "fir_ties";
      end
      "moved_source": begin
        patterns = '{READY_BURSTS, READY_ALWAYS};
        names[1] = "lost_saturation";
      end
      "threshold_change": begin
        patterns = '{READY_ALWAYS, READY_ALWAYS};
        names[1] = "lost_threshold";
      end
      "adjacency_change": begin
        patterns = '{READY_RANDOM, READY_ALWAYS};
        count = 1;
      end
      default: begin
        patterns = '{READY_RANDOM, READY_ALWAYS};
        count = 1;
      end
    endcase

    for (int play = 0; play < count; play++) begin
      case_name = names[play];
      lost_watch = watches[play];
      if (lost_watch == 1)
        write_register(IRQ_ENABLE_ADDR, 1 << LOST_BIT);
      test_case(patterns[play]);
      if (lost_watch == 1)
        write_register(IRQ_ENABLE_ADDR, 0);
      lost_watch = 0;
    end

    // Follow-ups that are no plain case
    if (test_name == "adjacency_bins") begin
      case_name = "lost_beams";
      lost_watch = 3;
      test_case(READY_BURSTS);
      lost_watch = 0;
    end
    if (test_name == "moved_source")
      check_saturation();
    if (test_name == "last_word") begin
      case_name = "lost_beams";
      load_case(case_name);
      check_case_frames(case_name);
      configure(case_name);
      enable_cuts(12);
    end
  endtask

  // Main sequence
  initial begin
    int seed;

    set_up_timing();
    if (case_name == "") begin
      case (test_name)
        "registers": case_name = "strobes";
        "resets": case_name = "last_word";
        default: case_name = test_name;
      endcase
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = 3000.0;
    watchdog_ns = watchdog_ns * 1000.0;

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(0.37 * period_ns);
        forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
      end
      begin
        #(watchdog_ns);
        $display("ERROR: watchdog after %0.0f ns in %s", watchdog_ns, test_name);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Stall the AXI responses now and then where transfers are the subject
    if (test_name == "registers" || test_name == "resets")
      u_axi.stall_percent = 30;

    power_on();
    $display("%s: out of reset, case %s", test_name, case_name);
    case (test_name)
      "workload": test_workload();
      "fifo_full": test_fifo_full();
      "registers": test_registers();
      "resets": test_resets(part);
      "adjacency_bins", "chain", "strobes", "last_word", "moved_source", "threshold_change", "adjacency_change":
        play_cases();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
