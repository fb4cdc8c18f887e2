// Control path unit test

`timescale 1ns/1ps

module control_tb;

  localparam realtime CORE_PERIOD = 7.5;
  localparam realtime FABRIC_PERIOD = 15.0;
  localparam realtime CORE_RESET_MIN = 120.0;
  localparam realtime FABRIC_RESET_MIN = 60.0;
  localparam realtime MARK_BOUND = 4 * FABRIC_PERIOD;
  localparam realtime IRQ_BOUND = 3 * CORE_PERIOD + 3 * FABRIC_PERIOD;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_EARLY_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_PEAK_LOST = 12'h020;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam logic [11:0] ADDR_ADJ = 12'h400;

  localparam int RESET_CORE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  int   fabric_phase_ps = 2900;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("fabric_phase_ps=%d", fabric_phase_ps));
    #(fabric_phase_ps * 1ps);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // AXI master signals
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;

  // units under test, wired as in the top
  logic        core_rst_sync_n;
  logic        fabric_rst_sync_n;
  logic        core_mark_n;
  logic        irq_core;
  logic        xfer_start;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_wstrb;
  logic        xfer_cancel;
  logic        xfer_idle;
  logic        xfer_done;
  logic [1:0]  xfer_resp;
  logic [31:0] xfer_rdata;
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_valid;
  logic [1:0]  rsp_resp;
  logic [31:0] rsp_rdata;
  logic        enable;
  logic [15:0] threshold;
  logic        coef_write_en;
  logic [4:0]  coef_write_index;
  logic [11:0] coef_write_data;
  logic [4:0]  coef_read_index;
  logic [11:0] coef_read_data;
  logic        adj_req;
  logic        adj_write;
  logic [7:0]  adj_addr;
  logic [31:0] adj_wdata;
  logic        adj_done;
  logic [31:0] adj_rdata;
  logic        early_strobe = 1'b0;
  logic        drop = 1'b0;
  logic        frame_end = 1'b0;
  logic        assign_busy = 1'b0;
  logic        lost_valid = 1'b0;
  logic [4:0]  lost_amount = '0;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_in_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_sync_n)
  );

  reset_sync u_core_mark_sync (
    .clk(fabric_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_mark_n)
  );

  axi_lite_slave u_axi_lite_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .core_mark_n(core_mark_n),
    .irq_core(irq_core),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .xfer_start(xfer_start),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_wstrb(xfer_wstrb),
    .xfer_cancel(xfer_cancel),
    .xfer_idle(xfer_idle),
    .xfer_done(xfer_done),
    .xfer_resp(xfer_resp),
    .xfer_rdata(xfer_rdata)
  );

  cdc_handshake u_cdc_handshake (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_sync_n),
    .start(xfer_start),
    .start_write(xfer_write),
    .start_addr(xfer_addr),
    .start_wdata(xfer_wdata),
    .start_wstrb(xfer_wstrb),
    .cancel(xfer_cancel),
    .idle(xfer_idle),
    .done(xfer_done),
    .done_resp(xfer_resp),
    .done_rdata(xfer_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_valid(rsp_valid),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata)
  );

  csr u_csr (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_valid(rsp_valid),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata),
    .enable(enable),
    .threshold(threshold),
    .coef_write_en(coef_write_en),
    .coef_write_index(coef_write_index),
    .coef_write_data(coef_write_data),
    .coef_read_index(coef_read_index),
    .coef_read_data(coef_read_data),
    .adj_req(adj_req),
    .adj_write(adj_write),
    .adj_addr(adj_addr),
    .adj_wdata(adj_wdata),
    .adj_done(adj_done),
    .adj_rdata(adj_rdata),
    .early_strobe(early_strobe),
    .drop(drop),
    .frame_end(frame_end),
    .lost_valid(lost_valid),
    .lost_amount(lost_amount),
    .assign_busy(assign_busy),
    .irq_core(irq_core)
  );

  // error reporting
  int errors = 0;
  int passed = 0;
  int failed = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  // write records for the exactly-once check
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    bit          full_strobe;
    realtime     accepted_at;
    int          performed;
    logic [1:0]  resp;
    bit          answered;
  } write_record_t;

  write_record_t writes[$];
  realtime       core_reset_at = -1.0;
  int            coef_writes_seen = 0;

  function automatic void record_perform(input logic [11:0] addr, input logic [31:0] data,
                                         input logic [31:0] mask);
    for (int i = writes.size() - 1; i >= 0; i--) begin
      if (writes[i].addr == addr && (writes[i].data & mask) == data && writes[i].full_strobe &&
          writes[i].performed == 0) begin
        writes[i].performed = 1;
        if (core_reset_at > writes[i].accepted_at) begin
          fail($sformatf("write %h of %h performed after a core reset that followed its acceptance",
                         data, addr));
        end
        return;
      end
    end
    fail($sformatf("write %h of %h performed without an accepted transfer, or twice", data, addr));
  endfunction

  function automatic bit performed_at_port(input logic [11:0] addr);
    return (addr[11:7] == 5'b00010) || (addr[11:10] == 2'b01);
  endfunction

  // stand-in coefficient bank
  logic [11:0] coef_mem [32];

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      for (int i = 0; i < 32; i++) begin
        coef_mem[i] <= '0;
      end
    end else if (coef_write_en) begin
      coef_mem[coef_write_index] <= coef_write_data;
      coef_writes_seen++;
      record_perform(ADDR_COEF + {5'b0, coef_write_index, 2'b00}, {20'h0, coef_write_data}, 32'h0000_0FFF);
    end
  end

  assign coef_read_data = coef_mem[coef_read_index];

  // stand-in adjacency port, which waits as the assignment unit would
  logic [31:0] adj_mem [256];
  int          adj_wait = 2;
  int          adj_countdown;

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      adj_done <= 1'b0;
      adj_rdata <= '0;
      adj_countdown = -1;
    end else begin
      adj_done <= 1'b0;
      if (adj_req && !adj_done) begin
        if (adj_countdown < 0) begin
          adj_countdown = adj_wait;
        end
        if (adj_countdown == 0) begin
          if (adj_write) begin
            adj_mem[adj_addr] = adj_wdata;
            record_perform(ADDR_ADJ + {2'b0, adj_addr, 2'b00}, adj_wdata, 32'hFFFF_FFFF);
          end
          adj_rdata <= adj_mem[adj_addr];
          adj_done <= 1'b1;
          adj_countdown = -1;
        end else begin
          adj_countdown = adj_countdown - 1;
        end
      end
    end
  end

  // stand-in event sources
  // The testbench drives and samples 1 ns after each edge, because the
  // simulator may resume a waiting task after the flip-flops of that edge
  // have updated.
  task automatic next_core();
    @(posedge core_clk);
    #1;
  endtask

  task automatic next_fabric();
    @(posedge fabric_clk);
    #1;
  endtask

  task automatic pulse_events(input bit pulse_early, input bit pulse_drop, input bit pulse_frame);
    next_core();
    early_strobe = pulse_early;
    drop = pulse_drop;
    frame_end = pulse_frame;
    next_core();
    early_strobe = 1'b0;
    drop = 1'b0;
    frame_end = 1'b0;
  endtask

  // Raise an event in the cycle in which the core captures a chosen request,
  // so that the registered event meets the request's write.
  bit          event_armed = 1'b0;
  bit          event_fired = 1'b0;
  logic [11:0] event_address;
  logic [2:0]  event_kinds;

  function automatic void arm_event(input logic [11:0] address, input logic [2:0] kinds);
    event_address = address;
    event_kinds = kinds;
    event_armed = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (event_fired) begin
      frame_end <= 1'b0;
      drop <= 1'b0;
      early_strobe <= 1'b0;
      event_fired <= 1'b0;
    end
    if (event_armed && u_cdc_handshake.u_req_sync.first_stage && !u_cdc_handshake.request_seen &&
        !u_cdc_handshake.busy && u_cdc_handshake.held_addr == event_address) begin
      frame_end <= event_kinds[0];
      drop <= event_kinds[1];
      early_strobe <= event_kinds[2];
      event_armed <= 1'b0;
      event_fired <= 1'b1;
    end
  end

  // Raise a lost-peak event at a chosen offset, in core cycles, from the
  // cycle in which a chosen request reaches the registers. The request is
  // seen two cycles ahead, as the first stage of its synchronizer rises.
  bit          lost_armed = 1'b0;
  bit          lost_fired = 1'b0;
  int          lost_delay = -1;
  logic [11:0] lost_address;
  logic [4:0]  lost_event_amount;
  int          lost_offset;
  int          core_cycle = 0;
  int          lost_request_cycle;
  int          lost_seen_cycle;

  function automatic void arm_lost(input logic [11:0] address, input int offset, input logic [4:0] amount);
    lost_address = address;
    lost_offset = offset;
    lost_event_amount = amount;
    lost_request_cycle = -100;
    lost_seen_cycle = -100;
    lost_armed = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (req_valid && req_addr == lost_address) begin
      lost_request_cycle = core_cycle;
    end
    if (u_csr.lost_seen) begin
      lost_seen_cycle = core_cycle;
    end

    if (lost_fired) begin
      lost_valid <= 1'b0;
      lost_fired <= 1'b0;
    end
    if (lost_armed && u_cdc_handshake.request && !u_cdc_handshake.u_req_sync.first_stage &&
        !u_cdc_handshake.request_seen && !u_cdc_handshake.busy && !u_cdc_handshake.acknowledge &&
        u_cdc_handshake.held_addr == lost_address) begin
      lost_armed = 1'b0;
      lost_delay = lost_offset + 1;
    end
    if (lost_delay == 0) begin
      lost_valid <= 1'b1;
      lost_amount <= lost_event_amount;
      lost_fired <= 1'b1;
    end
    if (lost_delay >= 0) begin
      lost_delay--;
    end
  end

  // Check that the armed event met its request as intended.
  function automatic void check_lost_placed();
    if (lost_armed || lost_seen_cycle - lost_request_cycle != lost_offset) begin
      fail($sformatf("lost-peak event at offset %0d from the request to %h, expected %0d",
                     lost_seen_cycle - lost_request_cycle, lost_address, lost_offset));
    end
    lost_armed = 1'b0;
  endfunction

  // AXI protocol monitor
  int      outstanding = 0;
  realtime core_low_since = 0.0;

  always @(negedge core_rst_n) begin
    core_low_since = $realtime;
    core_reset_at = $realtime;
  end

  always @(negedge fabric_rst_n) begin
    outstanding = 0;
    for (int i = 0; i < writes.size(); i++) begin
      writes[i].answered = 1'b1;
    end
  end

  // The response outputs hold from one response to the next, so they may
  // change only as their valid rises, or in a fabric reset.
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        last_bvalid;
  logic        last_rvalid;
  bit          responses_held = 1'b0;

  always @(negedge fabric_rst_sync_n) begin
    responses_held = 1'b0;
  end

  // Sample in mid-cycle: a ready and valid seen here complete a handshake
  // at the next rising edge.
  always @(negedge fabric_clk) begin
    if (s_axi_awready !== s_axi_wready) begin
      fail("awready and wready differ");
    end
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail("awready without both valids");
    end
    if ((s_axi_awready || s_axi_arready) && !fabric_rst_n) begin
      fail("ready during a fabric reset");
    end
    if ((s_axi_awready || s_axi_arready) && !core_rst_n && ($realtime - core_low_since > MARK_BOUND)) begin
      fail("ready while the core is in reset");
    end
    if ((s_axi_awready || s_axi_arready) && !u_axi_lite_slave.core_running) begin
      fail("ready while the slave has the core marked in reset");
    end
    if (fabric_rst_n) begin
      if (s_axi_awready && s_axi_awvalid && s_axi_wvalid) begin
        outstanding++;
        writes.push_back('{s_axi_awaddr, s_axi_wdata, s_axi_wstrb == 4'b1111, $realtime + FABRIC_PERIOD / 2.0,
                           0, 2'b00, 1'b0});
      end
      if (s_axi_arready && s_axi_arvalid) begin
        outstanding++;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        outstanding--;
        for (int i = writes.size() - 1; i >= 0; i--) begin
          if (!writes[i].answered) begin
            writes[i].answered = 1'b1;
            writes[i].resp = s_axi_bresp;
            if (s_axi_bresp == OKAY && performed_at_port(writes[i].addr) && writes[i].performed != 1) begin
              fail($sformatf("OKAY for a write of %h that was not performed", writes[i].addr));
            end
            break;
          end
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        outstanding--;
      end
      if (outstanding < 0 || outstanding > 1) begin
        fail($sformatf("%0d transfers outstanding", outstanding));
      end
    end

    // check the held responses
    if (responses_held) begin
      if (s_axi_bresp !== last_bresp && !(s_axi_bvalid && !last_bvalid)) begin
        fail($sformatf("bresp changed from %b to %b without a new response", last_bresp, s_axi_bresp));
      end
      if ((s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata) && !(s_axi_rvalid && !last_rvalid)) begin
        fail($sformatf("read response changed from %h %b to %h %b without a new response", last_rdata,
                       last_rresp, s_axi_rdata, s_axi_rresp));
      end
    end
    last_bresp = s_axi_bresp;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
    last_bvalid = s_axi_bvalid;
    last_rvalid = s_axi_rvalid;
    responses_held = fabric_rst_sync_n;
  end

  // AXI master
  int bready_delay = 0;

  task automatic wait_fabric(input int cycles);
    repeat (cycles) next_fabric();
  endtask

  // Return once the handshake has completed, or at once if the fabric is
  // in reset.
  task automatic wait_handshake(input string what, ref logic ready, output bit taken);
    int guard;
    guard = 0;
    while (fabric_rst_n && !ready && guard < 4000) begin
      next_fabric();
      guard++;
    end
    taken = 1'b0;
    if (!fabric_rst_n) begin
      return;
    end
    if (guard >= 4000) begin
      fail($sformatf("%s: no handshake", what));
      return;
    end
    next_fabric();
    taken = fabric_rst_n;
  endtask

  task automatic axi_write_split(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                 input int data_lag, input bit at_once, output logic [1:0] resp,
                                 output bit answered, output realtime accepted_at);
    bit taken;
    answered = 1'b0;
    resp = 2'bxx;
    accepted_at = -1.0;
    if (!at_once) begin
      next_fabric();
    end
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = (data_lag == 0);
    if (data_lag > 0) begin
      repeat (data_lag) begin
        next_fabric();
        if (s_axi_awready) begin
          fail("awready before the data phase");
        end
      end
      s_axi_wvalid = 1'b1;
    end
    wait_handshake($sformatf("write of %h", addr), s_axi_awready, taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!taken) begin
      return;
    end
    accepted_at = $realtime - 1.0;
    repeat (bready_delay) next_fabric();
    s_axi_bready = 1'b1;
    while (fabric_rst_n && !s_axi_bvalid && $realtime - accepted_at < 60us) begin
      next_fabric();
    end
    if (fabric_rst_n && s_axi_bvalid) begin
      resp = s_axi_bresp;
      answered = 1'b1;
      next_fabric();
    end else if (fabric_rst_n) begin
      fail($sformatf("write of %h got no response", addr));
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_timed(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                                output bit answered, output realtime accepted_at);
    bit taken;
    answered = 1'b0;
    resp = 2'bxx;
    data = 'x;
    accepted_at = -1.0;
    next_fabric();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    wait_handshake($sformatf("read of %h", addr), s_axi_arready, taken);
    s_axi_arvalid = 1'b0;
    if (!taken) begin
      return;
    end
    accepted_at = $realtime - 1.0;
    repeat (bready_delay) next_fabric();
    s_axi_rready = 1'b1;
    while (fabric_rst_n && !s_axi_rvalid && $realtime - accepted_at < 60us) begin
      next_fabric();
    end
    if (fabric_rst_n && s_axi_rvalid) begin
      resp = s_axi_rresp;
      data = s_axi_rdata;
      answered = 1'b1;
      next_fabric();
      if (resp != OKAY && data != 32'h0) begin
        fail($sformatf("read of %h: nonzero data %h with response %b", addr, data, resp));
      end
    end else if (fabric_rst_n) begin
      fail($sformatf("read of %h got no response", addr));
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] resp;
    bit         answered;
    realtime    accepted_at;
    axi_write_split(addr, data, strobe, 0, 1'b0, resp, answered, accepted_at);
    if (!answered || resp !== expected) begin
      fail($sformatf("write %h to %h strobe %b: response %b, expected %b", data, addr, strobe, resp, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          answered;
    realtime     accepted_at;
    axi_read_timed(addr, data, resp, answered, accepted_at);
    if (!answered || resp !== expected_resp || data !== expected_data) begin
      fail($sformatf("read %h: %h response %b, expected %h response %b", addr, data, resp,
                     expected_data, expected_resp));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         answered;
    realtime    accepted_at;
    axi_read_timed(addr, data, resp, answered, accepted_at);
    if (!answered || resp !== OKAY) begin
      fail($sformatf("read %h: response %b", addr, resp));
    end
  endtask

  // reset drivers
  task automatic pulse_reset(input int which, input realtime length);
    if (which != RESET_FABRIC) begin
      core_rst_n = 1'b0;
    end
    if (which != RESET_CORE) begin
      fabric_rst_n = 1'b0;
    end
    #(length);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  function automatic realtime min_length(input int which);
    return (which == RESET_FABRIC) ? FABRIC_RESET_MIN : CORE_RESET_MIN;
  endfunction

  function automatic string reset_name(input int which);
    case (which)
      RESET_CORE: return "core";
      RESET_FABRIC: return "fabric";
      default: return "both";
    endcase
  endfunction

  // Write the expected register state after a core reset and settle.
  logic [31:0] threshold_model;
  logic [11:0] coef_model [32];

  task automatic settle();
    wait_fabric(12);
  endtask

  function automatic void clear_records();
    writes.delete();
  endfunction

  task automatic begin_test(output int errors_before);
    errors_before = errors;
    clear_records();
  endtask

  task automatic end_test(input string name, input int errors_before);
    if (outstanding != 0) begin
      fail($sformatf("%0d transfers left outstanding", outstanding));
    end
    if (errors == errors_before) begin
      passed++;
      $display("%t test %s: pass", $realtime, name);
    end else begin
      failed++;
      $display("%t test %s: FAIL (%0d errors)", $realtime, name, errors - errors_before);
    end
  endtask

  // tests
  task automatic test_mode_bypass();
    int errors_at_start;
    begin_test(errors_at_start);
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #1.0;
    if (core_rst_sync_n !== 1'b0 || fabric_rst_sync_n !== 1'b0 || core_mark_n !== 1'b0) begin
      fail("reset synchronizers do not pass the asserted reset in test mode");
    end
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #1.0;
    if (core_rst_sync_n !== 1'b1 || fabric_rst_sync_n !== 1'b1 || core_mark_n !== 1'b1) begin
      fail("reset synchronizers do not pass the released reset in test mode");
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    settle();
    end_test("test_mode_bypass", errors_at_start);
  endtask

  task automatic test_reset_values();
    int errors_at_start;
    begin_test(errors_at_start);
    read_expect(ADDR_ID, 32'h5744_0002, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    read_expect(ADDR_THRESHOLD, 32'h0, OKAY);
    read_expect(ADDR_FRAME_COUNT, 32'h0, OKAY);
    read_expect(ADDR_DROP_COUNT, 32'h0, OKAY);
    read_expect(ADDR_EARLY_COUNT, 32'h0, OKAY);
    read_expect(ADDR_PEAK_LOST, 32'h0, OKAY);
    for (int i = 0; i < 32; i++) begin
      read_expect(ADDR_COEF + 12'(4 * i), 32'h0, OKAY);
    end
    if (irq !== 1'b0) begin
      fail("irq set after reset");
    end
    end_test("reset_values", errors_at_start);
  endtask

  task automatic test_control_registers();
    int errors_at_start;
    logic [31:0] pattern;
    begin_test(errors_at_start);
    for (int i = 0; i < 6; i++) begin
      pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0 : $urandom();
      write_expect(ADDR_CTRL, pattern, 4'b1111, OKAY);
      read_expect(ADDR_CTRL, {31'h0, pattern[0]}, OKAY);
      if (enable !== pattern[0]) begin
        fail("ENABLE output differs from CTRL");
      end
      write_expect(ADDR_IRQ_ENABLE, pattern, 4'b1111, OKAY);
      read_expect(ADDR_IRQ_ENABLE, {27'h0, pattern[4], 1'b0, pattern[2:0]}, OKAY);
      write_expect(ADDR_THRESHOLD, pattern, 4'b1111, OKAY);
      read_expect(ADDR_THRESHOLD, {16'h0, pattern[15:0]}, OKAY);
      if (threshold !== pattern[15:0]) begin
        fail("threshold output differs from THRESHOLD");
      end
    end
    write_expect(ADDR_ID, 32'h1234_5678, 4'b1111, OKAY);
    read_expect(ADDR_ID, 32'h5744_0002, OKAY);
    write_expect(ADDR_CTRL, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'b1111, OKAY);
    end_test("control_registers", errors_at_start);
  endtask

  task automatic test_coefficients();
    int errors_at_start;
    logic [11:0] value;
    int seen;
    begin_test(errors_at_start);
    for (int i = 0; i < 32; i++) begin
      value = 12'($urandom());
      coef_model[i] = value;
      write_expect(ADDR_COEF + 12'(4 * i), {20'($urandom()), value}, 4'b1111, OKAY);
    end
    for (int i = 0; i < 32; i++) begin
      read_expect(ADDR_COEF + 12'(4 * i), {20'h0, coef_model[i]}, OKAY);
    end

    // refused while the datapath runs
    write_expect(ADDR_CTRL, 32'h1, 4'b1111, OKAY);
    seen = coef_writes_seen;
    write_expect(ADDR_COEF + 12'h14, 32'h0000_0ABC, 4'b1111, SLVERR);
    if (coef_writes_seen != seen) begin
      fail("coefficient written while ENABLE is set");
    end
    read_expect(ADDR_COEF + 12'h14, {20'h0, coef_model[5]}, OKAY);
    write_expect(ADDR_CTRL, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_COEF + 12'h14, 32'h0000_0ABC, 4'b1111, OKAY);
    coef_model[5] = 12'hABC;
    read_expect(ADDR_COEF + 12'h14, 32'h0000_0ABC, OKAY);
    end_test("coefficients", errors_at_start);
  endtask

  task automatic test_adjacency();
    int errors_at_start;
    logic [7:0]  index;
    logic [31:0] value;
    logic [31:0] expected [256];
    bit          written [256];
    begin_test(errors_at_start);
    for (int i = 0; i < 48; i++) begin
      index = (i == 0) ? 8'h00 : (i == 1) ? 8'hFF : 8'($urandom());
      value = $urandom();
      adj_wait = $urandom_range(0, 40);
      write_expect(ADDR_ADJ + {2'b0, index, 2'b00}, value, 4'b1111, OKAY);
      expected[index] = value;
      written[index] = 1'b1;
    end
    for (int i = 0; i < 256; i++) begin
      if (written[i]) begin
        adj_wait = $urandom_range(0, 40);
        read_expect(ADDR_ADJ + 12'(4 * i), expected[i], OKAY);
      end
    end
    adj_wait = 2;
    end_test("adjacency", errors_at_start);
  endtask

  task automatic test_errors();
    int errors_at_start;
    int seen;
    logic [11:0] unmapped [8];
    begin_test(errors_at_start);
    write_expect(ADDR_THRESHOLD, 32'h0000_1357, 4'b1111, OKAY);
    seen = coef_writes_seen;

    // partial strobes are refused
    write_expect(ADDR_THRESHOLD, 32'h0000_FFFF, 4'b0011, SLVERR);
    write_expect(ADDR_THRESHOLD, 32'h0000_FFFF, 4'b0000, SLVERR);
    read_expect(ADDR_THRESHOLD, 32'h0000_1357, OKAY);
    write_expect(ADDR_COEF + 12'h8, 32'h0000_0FFF, 4'b1110, SLVERR);
    read_expect(ADDR_COEF + 12'h8, {20'h0, coef_model[2]}, OKAY);
    write_expect(ADDR_ADJ + 12'h40, 32'hDEAD_BEEF, 4'b0111, SLVERR);
    if (coef_writes_seen != seen) begin
      fail("a refused write reached the coefficient bank");
    end

    // unmapped and unaligned addresses
    unmapped = '{12'h024, 12'h0FC, 12'h180, 12'h3FC, 12'h800, 12'hFFC, 12'h005, 12'h402};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'b1111, DECERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'b0001, DECERR);
      read_expect(unmapped[i], 32'h0, DECERR);
    end
    read_expect(ADDR_THRESHOLD, 32'h0000_1357, OKAY);
    end_test("errors", errors_at_start);
  endtask

  task automatic test_status_counters();
    int errors_at_start;
    begin_test(errors_at_start);
    pulse_events(1'b1, 1'b0, 1'b0);
    read_expect(ADDR_STATUS, 32'h2, OKAY);
    read_expect(ADDR_EARLY_COUNT, 32'h1, OKAY);
    pulse_events(1'b0, 1'b1, 1'b0);
    pulse_events(1'b0, 1'b1, 1'b1);
    read_expect(ADDR_STATUS, 32'h7, OKAY);
    read_expect(ADDR_DROP_COUNT, 32'h2, OKAY);
    read_expect(ADDR_FRAME_COUNT, 32'h1, OKAY);

    // clear one bit at a time
    write_expect(ADDR_STATUS, 32'h2, 4'b1111, OKAY);
    read_expect(ADDR_STATUS, 32'h5, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFA, 4'b1111, OKAY);
    read_expect(ADDR_STATUS, 32'h5, OKAY);
    write_expect(ADDR_STATUS, 32'h5, 4'b1111, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // live busy bit
    assign_busy = 1'b1;
    read_expect(ADDR_STATUS, 32'h8, OKAY);
    assign_busy = 1'b0;
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // write clears the counters
    write_expect(ADDR_DROP_COUNT, 32'h1234, 4'b1111, OKAY);
    write_expect(ADDR_FRAME_COUNT, 32'h0, 4'b1111, OKAY);
    read_expect(ADDR_DROP_COUNT, 32'h0, OKAY);
    read_expect(ADDR_FRAME_COUNT, 32'h0, OKAY);
    read_expect(ADDR_EARLY_COUNT, 32'h1, OKAY);
    write_expect(ADDR_EARLY_COUNT, 32'h0, 4'b0011, SLVERR);
    read_expect(ADDR_EARLY_COUNT, 32'h1, OKAY);
    write_expect(ADDR_EARLY_COUNT, 32'h0, 4'b1111, OKAY);
    read_expect(ADDR_EARLY_COUNT, 32'h0, OKAY);

    // an event in the cycle of a clear is kept
    arm_event(ADDR_DROP_COUNT, 3'b010);
    write_expect(ADDR_DROP_COUNT, 32'h0, 4'b1111, OKAY);
    read_expect(ADDR_DROP_COUNT, 32'h1, OKAY);
    arm_event(ADDR_STATUS, 3'b001);
    write_expect(ADDR_STATUS, 32'h7, 4'b1111, OKAY);
    read_expect(ADDR_STATUS, 32'h4, OKAY);

    // counters saturate
    write_expect(ADDR_DROP_COUNT, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_EARLY_COUNT, 32'h0, 4'b1111, OKAY);
    next_core();
    drop = 1'b1;
    early_strobe = 1'b1;
    repeat (65540) next_core();
    drop = 1'b0;
    early_strobe = 1'b0;
    read_expect(ADDR_DROP_COUNT, 32'h0000_FFFF, OKAY);
    read_expect(ADDR_EARLY_COUNT, 32'h0000_FFFF, OKAY);

    // frame count keeps counting past 16 bits
    write_expect(ADDR_FRAME_COUNT, 32'h0, 4'b1111, OKAY);
    next_core();
    frame_end = 1'b1;
    repeat (70000) next_core();
    frame_end = 1'b0;
    read_expect(ADDR_FRAME_COUNT, 32'd70000, OKAY);
    write_expect(ADDR_STATUS, 32'h7, 4'b1111, OKAY);
    write_expect(ADDR_DROP_COUNT, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_EARLY_COUNT, 32'h0, 4'b1111, OKAY);
    end_test("status_counters", errors_at_start);
  endtask

  task automatic expect_irq(input logic level, input string what);
    realtime start;
    start = $realtime;
    while (irq !== level && $realtime - start < IRQ_BOUND) begin
      next_fabric();
    end
    if (irq !== level) begin
      fail($sformatf("irq not %b within %0.1f ns after %s", level, IRQ_BOUND, what));
    end
  endtask

  task automatic test_interrupt();
    int errors_at_start;
    begin_test(errors_at_start);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      write_expect(ADDR_IRQ_ENABLE, 32'h7 & ~(32'h1 << bit_index), 4'b1111, OKAY);
      pulse_events(bit_index == 1, bit_index == 0, bit_index == 2);
      wait_fabric(6);
      if (irq !== 1'b0) begin
        fail($sformatf("irq from masked STATUS bit %0d", bit_index));
      end
      write_expect(ADDR_IRQ_ENABLE, 32'h1 << bit_index, 4'b1111, OKAY);
      expect_irq(1'b1, "unmasking");
      write_expect(ADDR_STATUS, 32'h1 << bit_index, 4'b1111, OKAY);
      expect_irq(1'b0, "W1C");
      pulse_events(bit_index == 1, bit_index == 0, bit_index == 2);
      expect_irq(1'b1, "an event");
      write_expect(ADDR_STATUS, 32'h7, 4'b1111, OKAY);
      expect_irq(1'b0, "W1C");
    end
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_DROP_COUNT, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_EARLY_COUNT, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_FRAME_COUNT, 32'h0, 4'b1111, OKAY);
    end_test("interrupt", errors_at_start);
  endtask

  task automatic pulse_lost(input logic [4:0] amount);
    next_core();
    lost_valid = 1'b1;
    lost_amount = amount;
    next_core();
    lost_valid = 1'b0;
  endtask

  function automatic logic [4:0] random_lost_amount();
    return 5'($urandom_range(1, 29));
  endfunction

  task automatic test_lost_peaks();
    int errors_at_start;
    logic [4:0]  amount;
    logic [15:0] total;
    begin_test(errors_at_start);
    write_expect(ADDR_IRQ_ENABLE, 32'h10, 4'b1111, OKAY);

    // events add up and set LOST
    total = 0;
    for (int i = 0; i < 4; i++) begin
      amount = random_lost_amount();
      pulse_lost(amount);
      total += 16'(amount);
    end
    read_expect(ADDR_PEAK_LOST, {16'h0, total}, OKAY);
    read_expect(ADDR_STATUS, 32'h10, OKAY);
    expect_irq(1'b1, "a lost-peak event");
    write_expect(ADDR_STATUS, 32'h10, 4'b1111, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    expect_irq(1'b0, "W1C of LOST");

    // masked, then unmasked
    write_expect(ADDR_IRQ_ENABLE, 32'h7, 4'b1111, OKAY);
    amount = random_lost_amount();
    pulse_lost(amount);
    total += 16'(amount);
    wait_fabric(6);
    if (irq !== 1'b0) begin
      fail("irq from masked STATUS bit 4");
    end
    read_expect(ADDR_STATUS, 32'h10, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h10, 4'b1111, OKAY);
    expect_irq(1'b1, "unmasking LOST");

    // only a full write clears the count
    write_expect(ADDR_PEAK_LOST, 32'h0, 4'b0111, SLVERR);
    read_expect(ADDR_PEAK_LOST, {16'h0, total}, OKAY);
    write_expect(ADDR_PEAK_LOST, $urandom(), 4'b1111, OKAY);
    read_expect(ADDR_PEAK_LOST, 32'h0, OKAY);
    read_expect(ADDR_STATUS, 32'h10, OKAY);

    // clear and W1C in the cycles around an event
    for (int offset = -1; offset <= 1; offset++) begin
      pulse_lost(random_lost_amount());
      write_expect(ADDR_STATUS, 32'h10, 4'b1111, OKAY);
      expect_irq(1'b0, "W1C of LOST");
      amount = random_lost_amount();
      arm_lost(ADDR_PEAK_LOST, offset, amount);
      write_expect(ADDR_PEAK_LOST, $urandom(), 4'b1111, OKAY);
      check_lost_placed();
      total = (offset < 0) ? 16'h0 : 16'(amount);
      read_expect(ADDR_PEAK_LOST, {16'h0, total}, OKAY);
      read_expect(ADDR_STATUS, 32'h10, OKAY);
      expect_irq(1'b1, $sformatf("an event at offset %0d from a clear", offset));

      amount = random_lost_amount();
      arm_lost(ADDR_STATUS, offset, amount);
      write_expect(ADDR_STATUS, 32'h10, 4'b1111, OKAY);
      check_lost_placed();
      total += 16'(amount);
      read_expect(ADDR_PEAK_LOST, {16'h0, total}, OKAY);
      read_expect(ADDR_STATUS, (offset < 0) ? 32'h0 : 32'h10, OKAY);
      expect_irq(offset >= 0, $sformatf("an event at offset %0d from a W1C", offset));
    end

    // the count saturates
    write_expect(ADDR_PEAK_LOST, 32'h0, 4'b1111, OKAY);
    repeat (2262) pulse_lost(5'd29);
    read_expect(ADDR_PEAK_LOST, 32'h0000_FFFF, OKAY);

    // a fabric reset keeps the count, a core reset clears it
    pulse_reset(RESET_FABRIC, FABRIC_RESET_MIN);
    settle();
    read_expect(ADDR_PEAK_LOST, 32'h0000_FFFF, OKAY);
    read_expect(ADDR_STATUS, 32'h10, OKAY);
    expect_irq(1'b1, "a fabric reset");
    pulse_reset(RESET_CORE, CORE_RESET_MIN);
    settle();
    read_expect(ADDR_PEAK_LOST, 32'h0, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    expect_irq(1'b0, "a core reset");
    end_test("lost_peaks", errors_at_start);
  endtask

  task automatic test_write_before_read();
    int errors_at_start;
    int guard;
    bit write_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    begin_test(errors_at_start);
    write_expect(ADDR_THRESHOLD, 32'h0000_0111, 4'b1111, OKAY);
    next_fabric();
    s_axi_awaddr = ADDR_THRESHOLD;
    s_axi_wdata = 32'h0000_0222;
    s_axi_wstrb = 4'b1111;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_THRESHOLD;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    guard = 0;
    while (!(write_answered && read_answered) && guard < 400) begin
      if (s_axi_awready) begin
        write_taken = 1'b1;
      end
      if (s_axi_arready) begin
        read_taken = 1'b1;
        if (!write_answered) begin
          fail("read accepted before the write's response");
        end
      end
      if (s_axi_bvalid) begin
        write_answered = 1'b1;
        if (s_axi_bresp != OKAY) begin
          fail("write refused");
        end
      end
      if (s_axi_rvalid) begin
        read_answered = 1'b1;
        if (!write_answered) begin
          fail("read answered before the write");
        end
        if (s_axi_rdata != 32'h0000_0222 || s_axi_rresp != OKAY) begin
          fail($sformatf("read after write returned %h", s_axi_rdata));
        end
      end
      next_fabric();
      guard++;
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (guard >= 400) begin
      fail("write and read did not both complete");
    end
    end_test("write_before_read", errors_at_start);
  endtask

  task automatic test_address_before_data();
    int errors_at_start;
    logic [1:0] resp;
    bit         answered;
    realtime    accepted_at;
    begin_test(errors_at_start);
    write_expect(ADDR_THRESHOLD, 32'h0000_0333, 4'b1111, OKAY);
    fork
      axi_write_split(ADDR_THRESHOLD, 32'h0000_0444, 4'b1111, 30, 1'b0, resp, answered, accepted_at);
      begin
        wait_fabric(3);
        #3.3;
        pulse_reset(RESET_CORE, CORE_RESET_MIN);
      end
    join
    if (!answered || resp != OKAY) begin
      fail($sformatf("write after the core reset: response %b", resp));
    end
    read_expect(ADDR_THRESHOLD, 32'h0000_0444, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    end_test("address_before_data_core_reset", errors_at_start);
  endtask

  // One reset at its minimum length, at a given offset into one transfer.
  int outcome_okay;
  int outcome_slverr;
  int outcome_lost;
  int outcome_performed;

  task automatic reset_in_transfer(input int kind, input int which, input realtime offset);
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] after;
    logic [1:0]  resp;
    bit          answered;
    realtime     accepted_at;
    realtime     reset_start;
    realtime     reset_end;
    bit          is_write;

    is_write = (kind == 0 || kind == 1);
    addr = (kind == 0 || kind == 2) ? ADDR_COEF + 12'(4 * $urandom_range(0, 31)) :
           ADDR_ADJ + {2'b0, 8'($urandom()), 2'b00};
    value = (kind == 0 || kind == 2) ? {20'h0, 12'($urandom())} : $urandom();
    read_value(addr, old_value);
    if (kind >= 2) begin
      write_expect(addr, value, 4'b1111, OKAY);
      old_value = value;
    end
    write_expect(ADDR_THRESHOLD, {16'h0, 16'($urandom())}, 4'b1111, OKAY);
    read_value(ADDR_THRESHOLD, threshold_model);
    clear_records();
    reset_start = -1.0;

    fork
      begin
        if (is_write) begin
          axi_write_split(addr, value, 4'b1111, 0, 1'b0, resp, answered, accepted_at);
        end else begin
          axi_read_timed(addr, data, resp, answered, accepted_at);
        end
      end
      begin
        @(posedge fabric_clk);
        #(offset);
        reset_start = $realtime;
        pulse_reset(which, min_length(which));
        reset_end = $realtime;
      end
    join
    settle();
    if (!answered) begin
      outcome_lost++;
    end else if (resp == OKAY) begin
      outcome_okay++;
    end else begin
      outcome_slverr++;
    end
    if (is_write && writes.size() > 0 && writes[0].performed == 1) begin
      outcome_performed++;
    end

    // response
    if (which == RESET_CORE && !answered) begin
      fail("no response across a core reset");
    end
    if (answered && resp == SLVERR && accepted_at > reset_start + MARK_BOUND) begin
      fail("SLVERR for a transfer accepted after the core reset was seen");
    end
    if (answered && resp == DECERR) begin
      fail("DECERR for a mapped address");
    end
    if (answered && !is_write && resp == OKAY) begin
      if (which != RESET_FABRIC && accepted_at > reset_start && addr < ADDR_ADJ) begin
        if (data != 32'h0) begin
          fail($sformatf("read after a core reset returned %h, expected 0", data));
        end
      end else if (data != old_value) begin
        fail($sformatf("read of %h returned %h, expected %h", addr, data, old_value));
      end
    end

    // contents
    read_value(addr, after);
    if (which != RESET_FABRIC && addr < ADDR_ADJ) begin
      if (is_write && answered && resp == OKAY && accepted_at > reset_start) begin
        if (after != value) begin
          fail($sformatf("write after the core reset lost: %h holds %h", addr, after));
        end
      end else if (after != 32'h0) begin
        fail($sformatf("%h holds %h after a core reset", addr, after));
      end
    end else if (is_write && answered && resp == OKAY) begin
      if (after != value) begin
        fail($sformatf("%h holds %h after an OKAY write of %h", addr, after, value));
      end
    end else if (after != old_value && !(is_write && after == value)) begin
      fail($sformatf("%h holds %h, neither old %h nor written %h", addr, after, old_value, value));
    end
    if (which == RESET_FABRIC) begin
      read_expect(ADDR_THRESHOLD, threshold_model, OKAY);
    end else begin
      read_expect(ADDR_THRESHOLD, 32'h0, OKAY);
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d transfers outstanding after the reset", outstanding));
    end
  endtask

  task automatic test_reset_sweep(input int kind, input int which);
    int errors_at_start;
    string kind_name;
    begin_test(errors_at_start);
    kind_name = (kind == 0) ? "coef_write" : (kind == 1) ? "adj_write" : (kind == 2) ? "coef_read" : "adj_read";
    adj_wait = 3;
    outcome_okay = 0;
    outcome_slverr = 0;
    outcome_lost = 0;
    outcome_performed = 0;
    for (realtime offset = 0.0; offset < 200.0; offset += 1.7) begin
      reset_in_transfer(kind, which, offset);
    end
    adj_wait = 2;
    $display("%t %s reset in %s: %0d OKAY, %0d SLVERR, %0d without response, %0d performed",
             $realtime, reset_name(which), kind_name, outcome_okay, outcome_slverr, outcome_lost,
             outcome_performed);
    end_test($sformatf("%s_reset_in_%s", reset_name(which), kind_name), errors_at_start);
  endtask

  // An access in the first fabric cycle after a reset ends.
  task automatic test_first_access(input int which);
    int errors_at_start;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          answered;
    realtime     accepted_at;
    begin_test(errors_at_start);
    for (realtime phase = 0.0; phase < FABRIC_PERIOD; phase += 1.3) begin
      write_expect(ADDR_THRESHOLD, 32'h0000_0555, 4'b1111, OKAY);
      @(posedge fabric_clk);
      #(phase);
      pulse_reset(which, min_length(which));
      value = {16'h0, 16'($urandom())};
      axi_write_split(ADDR_THRESHOLD, value, 4'b1111, 0, 1'b1, resp, answered, accepted_at);
      if (!answered || resp != OKAY) begin
        fail($sformatf("first write after a %s reset: response %b", reset_name(which), resp));
      end
      read_expect(ADDR_THRESHOLD, value, OKAY);
      read_expect(ADDR_ID, 32'h5744_0002, OKAY);
    end
    end_test($sformatf("first_access_after_%s_reset", reset_name(which)), errors_at_start);
  endtask

  // A fabric reset while the core waits on the adjacency port, then new
  // transfers at once: they must get their own responses.
  task automatic test_fabric_reset_orphan();
    int errors_at_start;
    logic [11:0] addr;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          answered;
    realtime     accepted_at;
    begin_test(errors_at_start);
    addr = ADDR_ADJ + 12'h0A0;
    write_expect(addr, 32'h0, 4'b1111, OKAY);
    write_expect(ADDR_THRESHOLD, 32'h0000_0666, 4'b1111, OKAY);
    adj_wait = 120;
    clear_records();
    fork
      axi_write_split(addr, 32'hCAFE_F00D, 4'b1111, 0, 1'b0, resp, answered, accepted_at);
      begin
        wait_fabric(9);
        #2.1;
        pulse_reset(RESET_FABRIC, FABRIC_RESET_MIN);
      end
    join
    if (answered) begin
      fail("response survived the fabric reset");
    end
    adj_wait = 2;
    write_expect(ADDR_THRESHOLD, 32'h0000_0777, 4'b1111, OKAY);
    read_expect(ADDR_THRESHOLD, 32'h0000_0777, OKAY);
    read_expect(addr, 32'hCAFE_F00D, OKAY);
    if (writes[0].performed != 1) begin
      fail("the abandoned write was not performed exactly once");
    end

    // same, with the core reset instead
    adj_wait = 120;
    clear_records();
    fork
      axi_write_split(addr, 32'h0BAD_CAFE, 4'b1111, 0, 1'b0, resp, answered, accepted_at);
      begin
        wait_fabric(9);
        #2.1;
        pulse_reset(RESET_CORE, CORE_RESET_MIN);
      end
    join
    if (!answered || resp != SLVERR) begin
      fail($sformatf("write cut by a core reset: response %b, expected SLVERR", resp));
    end
    adj_wait = 2;
    read_expect(addr, 32'hCAFE_F00D, OKAY);
    read_expect(ADDR_THRESHOLD, 32'h0, OKAY);
    end_test("reset_during_adjacency_wait", errors_at_start);
  endtask

  // watchdog
  initial begin
    #(50ms);
    $display("ERROR watchdog expired");
    $display("control unit test: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // sequence
  initial begin
    int seed;
    bit start_low;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("control unit test, seed %0d, fabric phase %0d ps", seed, fabric_phase_ps);

    // A synchronized reset that starts low gives no reset edge at all.
    start_low = !u_core_reset_sync.second_stage;

    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    settle();

    test_reset_values();
    if ($test$plusargs("start_only")) begin
      if (start_low) begin
        $display("start state: core reset synchronizer low");
      end else begin
        $display("start state: core reset synchronizer high");
      end
      $display("control unit test: %0d passed, %0d failed", passed, failed);
      $finish;
    end
    test_control_registers();
    test_coefficients();
    test_adjacency();
    test_errors();
    test_status_counters();
    test_interrupt();
    test_lost_peaks();
    test_write_before_read();
    bready_delay = 2;
    test_address_before_data();
    bready_delay = 0;
    test_fabric_reset_orphan();
    for (int which = 0; which < 3; which++) begin
      test_first_access(which);
    end
    for (int which = 0; which < 3; which++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bready_delay = kind % 2;
        test_reset_sweep(kind, which);
      end
    end
    bready_delay = 0;
    test_mode_bypass();
    test_reset_values();

    $display("control unit test: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
