// AXI4-Lite bench master

module axi_lite_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int DONE = 0;
  localparam int ABORTED = 1;
  localparam int TIMED_OUT = 2;

  // Settings from the bench
  real skew_ns = 1.5;
  bit  checking = 0;
  int  timeout_cycles = 1500;
  int  stall_percent = 0;
  int  errors = 0;

  // Monitor state
  bit  write_open = 0;
  bit  read_open = 0;
  int  core_reset_edges = 0;
  int  write_valid_edges = 0;
  bit  b_waiting = 0;
  bit  r_waiting = 0;
  logic [1:0]  b_held = 0;
  logic [1:0]  r_held = 0;
  logic [31:0] r_data_held = 0;

  initial begin
    awaddr = 0;
    awprot = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arprot = 0;
    arvalid = 0;
    rready = 0;
  end

  function automatic void complain(input string text);
    errors++;
    $display("ERROR at %0.3f ns, AXI: %s", $realtime, text);
  endfunction

  function automatic bit take_response();
    return $urandom_range(99) >= stall_percent;
  endfunction

  // Protocol and reset rules, seen at every fabric_clk edge
  always @(posedge clk) begin
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (checking && !rst_n) begin
      if (awready || wready || arready)
        complain("a ready is high during the fabric reset");
      if (bvalid || rvalid)
        complain("a response is valid during the fabric reset");
      write_open = 0;
      read_open = 0;
      b_waiting = 0;
      r_waiting = 0;
      write_valid_edges = 0;
    end else if (checking) begin

      // Responses
      if (bvalid && !write_open)
        complain("a write response came without a write");
      if (rvalid && !read_open)
        complain("a read response came without a read");
      if (b_waiting && !(bvalid && bresp == b_held))
        complain("the write response changed before it was taken");
      if (r_waiting && !(rvalid && rresp == r_held && rdata == r_data_held))
        complain("the read response changed before it was taken");
      if (rvalid && rresp != 2'b00 && rdata != 0)
        complain($sformatf("read data 0x%08h came with an error response", rdata));
      b_waiting = bvalid && !bready;
      b_held = bresp;
      r_waiting = rvalid && !rready;
      r_held = rresp;
      r_data_held = rdata;
      if (bvalid && bready)
        write_open = 0;
      if (rvalid && rready)
        read_open = 0;

      // Acceptance
      if (awready != wready)
        complain($sformatf("AWREADY %0b and WREADY %0b differ", awready, wready));
      if (awready && !(awvalid && wvalid))
        complain("AWREADY rose without both AWVALID and WVALID");
      if (arready && !arvalid)
        complain("ARREADY rose without ARVALID");
      if (awready && arready)
        complain("a write and a read were accepted in one cycle");
      if ((awready || arready) && (write_open || read_open))
        complain("a transfer was accepted while another was open");
      if ((awready || arready) && core_reset_edges > 4)
        complain($sformatf("a transfer was accepted %0d cycles into a core reset", core_reset_edges));
      if (arready && awvalid && wvalid && write_valid_edges >= 2)
        complain("a read was taken ahead of a waiting write");
      if (awvalid && wvalid && awready && wready)
        write_open = 1;
      if (arvalid && arready)
        read_open = 1;
      if (awvalid && wvalid && !awready)
        write_valid_edges++;
      else
        write_valid_edges = 0;
    end
  end

  // One write. A positive lag presents the address phase that many cycles
  // ahead of the data phase, a negative lag the data phase ahead.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       input int lag, output logic [1:0] response, output int outcome,
                       output real accepted_at, output real answered_at);
    int waited;
    int lag_left;

    response = 2'b01;
    outcome = DONE;
    accepted_at = -1.0;
    answered_at = -1.0;
    lag_left = lag < 0 ? -lag : lag;

    // Present the address and data phases once out of reset
    @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    #(skew_ns);
    awaddr = address;
    awprot = 3'($urandom);
    wdata = data;
    wstrb = strobes;
    awvalid = lag >= 0;
    wvalid = lag <= 0;

    // Wait for both readies
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        awvalid = 0;
        wvalid = 0;
        outcome = ABORTED;
        return;
      end
      if (awvalid && wvalid && awready && wready)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        complain($sformatf("write to 0x%03h not accepted in %0d cycles", address, timeout_cycles));
        awvalid = 0;
        wvalid = 0;
        outcome = TIMED_OUT;
        return;
      end
      #(skew_ns);
      if (lag_left > 0) begin
        lag_left--;
        if (lag_left == 0) begin
          awvalid = 1;
          wvalid = 1;
        end
      end
    end
    accepted_at = $realtime;

    // Take the response. The payload is scrambled once taken, as a master
    // may change it freely, so that a late capture of it is seen.
    #(skew_ns);
    awvalid = 0;
    wvalid = 0;
    awaddr = 12'($urandom);
    awprot = 3'($urandom);
    wdata = $urandom;
    wstrb = 4'($urandom);
    bready = take_response();
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        bready = 0;
        outcome = ABORTED;
        return;
      end
      if (bvalid && bready)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        complain($sformatf("no response to the write to 0x%03h in %0d cycles", address, timeout_cycles));
        bready = 0;
        outcome = TIMED_OUT;
        return;
      end
      #(skew_ns);
      bready = take_response();
    end
    response = bresp;
    answered_at = $realtime;
    #(skew_ns);
    bready = 0;
  endtask

  // One read
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output int outcome, output real accepted_at, output real answered_at);
    int waited;

    data = 0;
    response = 2'b01;
    outcome = DONE;
    accepted_at = -1.0;
    answered_at = -1.0;

    // Present the address phase once out of reset
    @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    #(skew_ns);
    araddr = address;
    arprot = 3'($urandom);
    arvalid = 1;

    // Wait for the ready
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        arvalid = 0;
        outcome = ABORTED;
        return;
      end
      if (arvalid && arready)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        complain($sformatf("read of 0x%03h not accepted in %0d cycles", address, timeout_cycles));
        arvalid = 0;
        outcome = TIMED_OUT;
        return;
      end
    end
    accepted_at = $realtime;

    // Take the response
    #(skew_ns);
    arvalid = 0;
    araddr = 12'($urandom);
    arprot = 3'($urandom);
    rready = take_response();
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        rready = 0;
        outcome = ABORTED;
        return;
      end
      if (rvalid && rready)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        complain($sformatf("no response to the read of 0x%03h in %0d cycles", address, timeout_cycles));
        rready = 0;
        outcome = TIMED_OUT;
        return;
      end
      #(skew_ns);
      rready = take_response();
    end
    data = rdata;
    response = rresp;
    answered_at = $realtime;
    #(skew_ns);
    rready = 0;
  endtask

endmodule
