// Four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 3.75;
  localparam real FABRIC_HALF_NS = 7.5;
  localparam real CORE_RESET_NS = 120.0;
  localparam real FABRIC_RESET_NS = 60.0;
  localparam int CHECKED_CYCLES = 400;
  logic [31:0] id_value;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic adc_chirp = 1'b0;
  logic tgt_valid;
  logic tgt_ready = 1'b0;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  wetland_demux dut (.*);

  // Clocks
  // Each clock starts at a random phase, since the two are asynchronous to each other and to the resets.
  real core_phase = $urandom_range(749) / 100.0;
  real fabric_phase = $urandom_range(1499) / 100.0;
  initial begin
    #(core_phase);
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end
  initial begin
    #(fabric_phase);
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  int errors = 0;
  bit checking = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("xcheck: %s", message);
    end
  endtask

  // Check the core-side outputs in every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(tgt_valid)) begin
        fail($sformatf("tgt_valid is %b in core cycle %0d after reset", tgt_valid, core_cycles));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b in core cycle %0d after reset", scan_out, core_cycles));
      end
    end
  end

  // Check the fabric-side outputs in every fabric cycle
  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycles++;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
        fail($sformatf("awready %b, wready %b, bvalid %b, arready %b, rvalid %b, irq %b in fabric cycle %0d after reset",
          s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, fabric_cycles));
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        fail($sformatf("bresp is %b", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
        fail($sformatf("rresp %b, rdata %h", s_axi_rresp, s_axi_rdata));
      end
    end
  end

  // Drive known data on the sample and stream inputs
  always @(negedge core_clk) begin
    adc_i <= $urandom;
    adc_q <= $urandom;
    tgt_ready <= $urandom_range(1);
  end

  function automatic logic handshake(input string name);
    case (name)
      "awready": return s_axi_awready;
      "bvalid": return s_axi_bvalid;
      "arready": return s_axi_arready;
      "rvalid": return s_axi_rvalid;
      default: return 1'bx;
    endcase
  endfunction

  // Wait for a handshake on the fabric side
  // The ready or valid signal is sampled half a nanosecond before the rising edge that takes it, and the
  // caller passes that edge.
  task automatic wait_fabric(input string name);
    int waited = 0;
    do begin
      @(negedge fabric_clk);
      #(FABRIC_HALF_NS - 0.5);
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s never rose", name));
        return;
      end
    end while (handshake(name) !== 1'b1);
  endtask

  // Write one register
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge fabric_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_fabric("awready");
    @(negedge fabric_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_fabric("bvalid");
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of 0x%03h answered %b", address, s_axi_bresp));
    end
    @(posedge fabric_clk);
  endtask

  // Read one register
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge fabric_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_fabric("arready");
    @(negedge fabric_clk);
    s_axi_arvalid = 1'b0;
    wait_fabric("rvalid");
    data = s_axi_rdata;
    @(posedge fabric_clk);
  endtask

  // Give up on a hung run
  initial begin
    #100us;
    $fatal(1, "xcheck: watchdog expired");
  end

  initial begin
    logic [31:0] data;

    if (!$value$plusargs("id=%h", id_value)) begin
      $fatal(1, "xcheck: +id=HEX, the release's ID register value, is missing");
    end

    // Reset from the unknown start
    // Both resets are asserted from time 0, before the first clock edge, because the design's own
    // assertions are disabled only by a known reset.
    $display("xcheck: clock phases %0.2f ns (core) and %0.2f ns (fabric)", core_phase, fabric_phase);
    fork
      #(FABRIC_RESET_NS) fabric_rst_n = 1'b1;
      #(CORE_RESET_NS) core_rst_n = 1'b1;
    join
    checking = 1'b1;
    $display("xcheck: resets held %0.0f ns (core) and %0.0f ns (fabric) and released at %0.2f ns",
      CORE_RESET_NS, FABRIC_RESET_NS, $realtime);

    // Let the design idle, then access it once each way
    repeat (100) @(posedge core_clk);
    axi_read(12'h000, data);
    if (data !== id_value) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    axi_write(12'h00c, 32'h0);
    axi_read(12'h00c, data);
    if (data !== 32'h0) begin
      fail($sformatf("IRQ_ENABLE reads 0x%08h", data));
    end
    $display("xcheck: one write and two reads done");

    while (core_cycles < CHECKED_CYCLES) begin
      @(posedge core_clk);
    end
    $display("xcheck: control outputs checked in %0d core and %0d fabric cycles after reset", core_cycles, fabric_cycles);
    if (errors > 0) begin
      $fatal(1, "xcheck: FAIL with %0d errors", errors);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
