// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 200;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam real CORE_HALF_NS = 3.75;
  localparam real FABRIC_HALF_NS = 7.5;
  localparam real CORE_RESET_NS = 120.0;
  localparam real FABRIC_RESET_NS = 60.0;
  logic [31:0] id_value;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic adc_chirp = 1'b0;
  logic tgt_valid;
  logic tgt_ready = 1'b1;
  logic [31:0] tgt_data;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic irq;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  wetland_demux dut (.*);

  // Clocks
  // Both clocks run in phase at the shift period until test mode ends, then at their own periods.
  real core_half = SHIFT_HALF_NS;
  real fabric_half = SHIFT_HALF_NS;
  initial forever #(core_half) core_clk = ~core_clk;
  initial forever #(fabric_half) fabric_clk = ~fabric_clk;

  int errors = 0;
  int scan_flops;
  int length [CHAINS];
  bit pattern [CHAINS][$];

  task automatic fail(input string message);
    errors++;
    $error("scan: %s", message);
  endtask

  // Shift one bit into every chain
  // Inputs change on the falling edge and outputs are read on the next falling edge, after the rising
  // edge has moved every chain by one flop.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    @(posedge core_clk);
    @(negedge core_clk);
    seen = scan_out;
  endtask

  // Fill every chain with zeros
  task automatic flush();
    logic [CHAINS-1:0] seen;
    for (int cycle = 0; cycle < scan_flops; cycle++) begin
      shift('0, seen);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        fail($sformatf("chain %0d gives %b after %0d zeros", chain, seen[chain], scan_flops));
      end
    end
    $display("scan: %0d zeros shifted through every chain", scan_flops);
  endtask

  // Measure each chain with a single one
  task automatic measure();
    logic [CHAINS-1:0] seen;
    int total = 0;
    bit broken [CHAINS];
    length = '{default: 0};
    broken = '{default: 0};
    for (int cycle = 1; cycle <= scan_flops; cycle++) begin
      shift(cycle == 1 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] === 1'b1 && length[chain] == 0) begin
          length[chain] = cycle;
        end else if (seen[chain] !== 1'b0 && !broken[chain]) begin
          fail($sformatf("chain %0d gives %b in shift cycle %0d of the marker", chain, seen[chain], cycle));
          broken[chain] = 1'b1;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d holds %0d flops", chain, length[chain]);
      if (length[chain] == 0) begin
        fail($sformatf("the marker never left chain %0d", chain));
      end
      total += length[chain];
    end
    if (total != scan_flops) begin
      fail($sformatf("the chains hold %0d flops, the netlist %0d", total, scan_flops));
    end
  endtask

  // Shift a pattern and compare each chain's output after its own length
  // The chains hold zeros when a pattern starts, so the first bits out of each chain are zeros.
  task automatic compare(input string name);
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    int longest = 0;
    int mismatches [CHAINS];
    mismatches = '{default: 0};
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    for (int cycle = 1; cycle <= longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = cycle <= PATTERN_BITS ? pattern[chain][cycle - 1] : 1'b0;
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = cycle - length[chain];
        logic expected = source >= 0 && source < PATTERN_BITS ? pattern[chain][source] : 1'b0;
        if (length[chain] > 0 && seen[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            fail($sformatf("%s pattern: chain %0d gives %b in shift cycle %0d, %b was shifted in %0d cycles before",
              name, chain, seen[chain], cycle, expected, length[chain]));
          end
          mismatches[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        fail($sformatf("%s pattern: chain %0d has %0d wrong bits", name, chain, mismatches[chain]));
      end
    end
    $display("scan: %s pattern of %0d bits compared on every chain", name, PATTERN_BITS);
  endtask

  // Sample a fabric-side signal just before the next rising edge
  task automatic before_fabric_edge();
    @(negedge fabric_clk);
    #(fabric_half - 0.5);
  endtask

  // Read one register over AXI
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(negedge fabric_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      before_fabric_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of 0x%03h never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge fabric_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      before_fabric_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of 0x%03h never answered", address));
        return;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge fabric_clk);
  endtask

  // Leave test mode under reset
  // Both resets are asserted before test mode falls and held for their minimum length after it.
  task automatic leave_test_mode();
    @(negedge core_clk);
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(2 * SHIFT_HALF_NS);
    test_mode = 1'b0;
    core_half = CORE_HALF_NS;
    fabric_half = FABRIC_HALF_NS;
    fork
      #(FABRIC_RESET_NS) fabric_rst_n = 1'b1;
      #(CORE_RESET_NS) core_rst_n = 1'b1;
    join
    $display("scan: test mode left with both resets held for their minimum length");
  endtask

  // Check the reset state
  task automatic check_reset_state();
    logic [31:0] data;
    logic [1:0] response;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge core_clk);
      if (tgt_valid !== 1'b0) begin
        fail($sformatf("tgt_valid is %b in cycle %0d after reset", tgt_valid, cycle));
      end
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("bvalid %b, rvalid %b, irq %b in cycle %0d after reset",
          s_axi_bvalid, s_axi_rvalid, irq, cycle));
      end
    end
    axi_read(12'h000, data, response);
    if (data !== id_value || response !== 2'b00) begin
      fail($sformatf("ID reads 0x%08h with response %b", data, response));
    end
    for (logic [11:0] address = 12'h004; address <= 12'h01c; address += 12'h004) begin
      axi_read(address, data, response);
      if (data !== 32'h0 || response !== 2'b00) begin
        fail($sformatf("register 0x%03h reads 0x%08h with response %b after reset", address, data, response));
      end
    end
    $display("scan: design reads as reset (ID 0x%08h, registers 0x004 to 0x01c zero)", id_value);
  endtask

  // Give up on a hung run
  initial begin
    #50ms;
    $fatal(1, "scan: watchdog expired");
  end

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $fatal(1, "scan: +scan_flops=N, the number of scan flops in the netlist, is missing");
    end
    if (!$value$plusargs("id=%h", id_value)) begin
      $fatal(1, "scan: +id=HEX, the release's ID register value, is missing");
    end
    $display("scan: %0d scan flops in %0d chains, shift period %0.1f ns", scan_flops, CHAINS, 2 * SHIFT_HALF_NS);
    @(negedge core_clk);

    flush();
    measure();

    // Walking pattern
    // Each chain gets its own stride, so that a chain joined to the wrong output shows.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {};
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain].push_back(bit_index % (chain + 3) == 0);
      end
    end
    compare("walking");

    // Random pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {};
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain].push_back($urandom_range(1));
      end
    end
    compare("random");

    leave_test_mode();
    check_reset_state();

    if (errors > 0) begin
      $fatal(1, "scan: FAIL with %0d errors", errors);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
