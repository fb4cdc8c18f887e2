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
  localparam logic [11:0] COEF_BASE = 12'h100;
  localparam logic [11:0] ADJ_BASE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5744_0001;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int OVERFLOW_BIT = 0;
  localparam int EARLY_BIT = 1;
  localparam int FRAME_BIT = 2;
  localparam int BUSY_BIT = 3;

  localparam int FRAME_SAMPLES = 512;
  localparam int CONFIG_WORDS = 4096;
  localparam int ADC_WORDS = 65536;
  localparam int TARGET_WORDS = 16384;
  localparam int DETAIL_WORDS = 32768;
  localparam int MOST_FRAMES = 1024;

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
    real detune;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));

    // Keep fabric_clk within 1% of twice the core period but never at exactly
    // twice, so that the crossings see the edges at a slowly moving phase.
    detune_index = test_name.len() % 5;
    detune = 0.0023 + 0.0011 * detune_index;
    if (detune_index % 2 == 1)
      detune = -detune;
    fabric_period_ns = 2.0 * period_ns * (1.0 + detune);
    skew_ns = 0.2 * period_ns;
    u_axi.skew_ns = skew_ns;

    // Minimum reset lengths, never shorter than 120 ns and 60 ns scaled to the period
    core_reset_ns = 8.0 * fabric_period_ns;
    if (core_reset_ns < 16.0 * period_ns)
      core_reset_ns = 16.0 * period_ns;
    fabric_reset_ns = 4.0 * fabric_period_ns;
    if (fabric_reset_ns < 8.0 * period_ns)
      fabric_reset_ns = 8.0 * period_ns;
    $display("%s: core_clk %0.3f ns, fabric_clk %0.4f ns", test_name, period_ns, fabric_period_ns);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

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
    string path;
    int position;
    int current_first;

    for (int i = 0; i < CONFIG_WORDS; i++)
      config_words[i] = 0;
    for (int i = 0; i < ADC_WORDS; i++)
      adc_words[i] = 0;
    for (int i = 0; i < TARGET_WORDS; i++)
      target_words[i] = 0;
    path = {"tests/cases/", name};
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

    // Frame the ADC stream as the design must
    frames_expected = 0;
    early_expected = 0;
    position = -1;
    current_first = 0;
    for (int line = 1; line <= adc_count; line++) begin
      if (adc_words[line][20]) begin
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
    $display("case %s: %0d writes, %0d ADC cycles, %0d frames, %0d early strobes, %0d drops, %0d target words",
             name, config_pairs, adc_count, frames_expected, early_expected, drops_expected, target_count);
  endtask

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
    $readmemh({"tests/cases/", name, ".chg.hex"}, words);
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
    for (int line = 1; line <= adc_count && !adc_stop; line++) begin
      @(posedge core_clk);
      #(skew_ns);
      adc_chirp = adc_words[line][20];
      adc_i = adc_words[line][19:10];
      adc_q = adc_words[line][9:0];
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
        if (data[31:4] != 0)
          fail($sformatf("STATUS reads %08h, reserved bits set", data));
        if (data[OVERFLOW_BIT] && drops_expected == 0)
          fail("STATUS.OVERFLOW is set with no target dropped");
        if (data[EARLY_BIT] && early_expected == 0)
          fail("STATUS.EARLY is set with no early strobe");
        if ((status_seen[2:0] & ~data[2:0]) != 0)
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
    end
  endtask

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

  task automatic configure(input string name);
    logic [11:0] address;

    write_register(CTRL_ADDR, 0);
    write_register(FRAME_COUNT_ADDR, 0);
    write_register(DROP_COUNT_ADDR, 0);
    write_register(EARLY_COUNT_ADDR, 0);
    write_register(STATUS_ADDR, 32'h0000_0007);
    for (int pair = 0; pair < config_pairs; pair++) begin
      address = config_words[2 * pair][11:0];
      if (config_words[2 * pair][31:12] != 0)
        fail($sformatf("case %s: configuration address %08h", name, config_words[2 * pair]));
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
    expect_register(STATUS_ADDR, {28'b0, 1'b0, frames_expected > 0, early_expected > 0, drops_expected > 0}, when);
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
      if (change_count == 0)
        poll_status();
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

  // Writes in the idle window that applies them from a given frame
  task automatic test_change(input int pattern);
    ready_mode = pattern;
    load_case(case_name);
    check_case_frames(case_name);
    load_changes(case_name);
    run_case(case_name);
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

    unmapped = '{12'h020, 12'h0fc, 12'h080, 12'h180, 12'h3fc, 12'h804, 12'h810, 12'hffc};

    $display("registers: reset values");
    expect_reset_values("after power-on");

    // Read and write, reserved bits
    $display("registers: read and write");
    write_register(IRQ_ENABLE_ADDR, 32'hffff_fff8);
    expect_register(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE reserved bits");
    write_register(IRQ_ENABLE_ADDR, 32'hffff_ffff);
    expect_register(IRQ_ENABLE_ADDR, 32'h0000_0007, "IRQ_ENABLE all ones");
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
    write_register(12'h020, 32'h0000_0001, DECERR, 4'b0011);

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

  // One reset of the given kind, at its minimum length, asserted a number of
  // half fabric_clk periods after a transfer starts. The outcome is checked
  // against the reset rules: a write may land or not where both are allowed.
  task automatic reset_in_transfer(input int kind, input bit is_write, input int step);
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
    irq_value = $urandom_range(7, 1);
    next_irq_value = irq_value ^ $urandom_range(7, 1);
    direction = is_write ? "write" : "read";
    when = $sformatf("%s reset %0d half cycles into a %s of %s", reset_name(kind), step, direction,
                     register_name(target));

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
        #(skew_ns + 0.5 * step * fabric_period_ns + 0.13 * period_ns);
        pulse_resets(kind, core_reset_ns, fabric_reset_ns);
        released_at = $realtime;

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

  task automatic resets_in_transfers();
    int write_cycles;
    int read_cycles;
    int steps;
    string direction;

    measure_transfer(1, write_cycles);
    measure_transfer(0, read_cycles);
    $display("resets: a write takes %0d fabric cycles, a read %0d", write_cycles, read_cycles);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int is_write = 1; is_write >= 0; is_write--) begin
        steps = 2 * ((is_write != 0 ? write_cycles : read_cycles) + 2);
        direction = is_write != 0 ? "write" : "read";
        $display("resets: %s reset across a %s, %0d steps", reset_name(kind), direction, steps);
        foreach (sweep_outcomes[i])
          sweep_outcomes[i] = 0;
        for (int step = 0; step < steps; step++)
          reset_in_transfer(kind, is_write != 0, step);
        $display("resets:   answered before %0d, accepted before %0d (%0d SLVERR), during %0d, after %0d, aborted %0d",
                 sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[5], sweep_outcomes[2], sweep_outcomes[3],
                 sweep_outcomes[4]);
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

  // A core reset in traffic clears the datapath but not the adjacency words
  task automatic core_reset_in_traffic();
    int delay;
    logic [31:0] data;

    $display("resets: core reset in traffic");
    configure(case_name);
    arm_stream();
    fork
      play_adc();
      begin
        wait (lasts_seen >= 1);
        delay = $urandom_range(600, 10);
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

  task automatic test_resets(input int part);
    load_case(case_name);
    check_case_frames(case_name);
    if (part == 1) begin
      resets_in_transfers();
      address_before_data();
    end else begin
      ready_mode = READY_RANDOM;
      core_reset_in_traffic();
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

  // Main sequence
  initial begin
    int part;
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
    part = 1;
    void'($value$plusargs("part=%d", part));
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
      "adjacency_bins": test_case(READY_RANDOM);
      "chain": test_case(READY_BURSTS);
      "strobes": test_case(READY_ALWAYS);
      "last_word": test_case(READY_RANDOM);
      "moved_source": test_case(READY_BURSTS);
      "fifo_full": test_fifo_full();
      "threshold_change": test_change(READY_ALWAYS);
      "adjacency_change": test_change(READY_RANDOM);
      "registers": test_registers();
      "resets": test_resets(part);
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
