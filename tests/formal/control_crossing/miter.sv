// Control crossing miter

module miter (
  input logic        core_clk,
  input logic        fabric_clk,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic        test_mode,

  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_bready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_rready,

  input logic        rsp_valid,
  input logic [1:0]  rsp_resp,
  input logic [31:0] rsp_rdata,
  input logic        irq_core
);

  localparam logic [2:0] WAIT_WRITE = 3'd3;
  localparam logic [2:0] WAIT_READ = 3'd4;

  // fewest fabric_clk edges inside each reset
  localparam int CORE_RESET_EDGES = 7;
  localparam int FABRIC_RESET_EDGES = 3;

  // outputs and registers of each copy
  logic        reference_awready;
  logic        reference_wready;
  logic [1:0]  reference_bresp;
  logic        reference_bvalid;
  logic        reference_arready;
  logic [31:0] reference_rdata;
  logic [1:0]  reference_rresp;
  logic        reference_rvalid;
  logic        reference_irq;
  logic        reference_req_valid;
  logic        reference_req_write;
  logic [11:0] reference_req_addr;
  logic [31:0] reference_req_wdata;
  logic [3:0]  reference_req_wstrb;
  logic        reference_core_rst_sync_n;
  logic [1:0]  reference_core_reset_stages;
  logic [1:0]  reference_core_mark_stages;
  logic [1:0]  reference_mark_stages;
  logic [2:0]  reference_slave_state;
  logic        reference_request;
  logic [1:0]  reference_ack_stages;
  logic        reference_request_first;
  logic        reference_request_seen;
  logic        reference_busy;
  logic        reference_orphan;
  logic        reference_acknowledge;
  logic [48:0] reference_held_payload;
  logic [33:0] reference_held_response;
  logic        reference_response_load;
  logic [3:0]  reference_fabric_stages;

  logic        mutant_awready;
  logic        mutant_wready;
  logic [1:0]  mutant_bresp;
  logic        mutant_bvalid;
  logic        mutant_arready;
  logic [31:0] mutant_rdata;
  logic [1:0]  mutant_rresp;
  logic        mutant_rvalid;
  logic        mutant_irq;
  logic        mutant_req_valid;
  logic        mutant_req_write;
  logic [11:0] mutant_req_addr;
  logic [31:0] mutant_req_wdata;
  logic [3:0]  mutant_req_wstrb;
  logic        mutant_core_rst_sync_n;
  logic [1:0]  mutant_core_reset_stages;
  logic [1:0]  mutant_core_mark_stages;
  logic [1:0]  mutant_mark_stages;
  logic [2:0]  mutant_slave_state;
  logic        mutant_request;
  logic [1:0]  mutant_ack_stages;
  logic        mutant_request_first;
  logic        mutant_request_seen;
  logic        mutant_busy;
  logic        mutant_orphan;
  logic        mutant_acknowledge;
  logic [48:0] mutant_held_payload;
  logic [33:0] mutant_held_response;
  logic        mutant_response_load;
  logic [3:0]  mutant_fabric_stages;

  // Both copies see the same inputs. The csr's response and irq_core are shared
  // free inputs, because the csr answers what it is given, and the miter proves
  // that both copies give it the same requests. The AXI master is left free, so
  // that every master that keeps the AXI4-Lite rules is covered.
  group_reference reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(reference_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(reference_wready),
    .s_axi_bresp(reference_bresp),
    .s_axi_bvalid(reference_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(reference_arready),
    .s_axi_rdata(reference_rdata),
    .s_axi_rresp(reference_rresp),
    .s_axi_rvalid(reference_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(reference_irq),
    .req_valid(reference_req_valid),
    .req_write(reference_req_write),
    .req_addr(reference_req_addr),
    .req_wdata(reference_req_wdata),
    .req_wstrb(reference_req_wstrb),
    .rsp_valid(rsp_valid),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata),
    .irq_core(irq_core),
    .core_rst_sync_n(reference_core_rst_sync_n),
    .core_reset_stages(reference_core_reset_stages),
    .core_mark_stages(reference_core_mark_stages),
    .mark_stages(reference_mark_stages),
    .slave_state(reference_slave_state),
    .request(reference_request),
    .ack_stages(reference_ack_stages),
    .request_first(reference_request_first),
    .request_seen(reference_request_seen),
    .busy(reference_busy),
    .orphan(reference_orphan),
    .acknowledge(reference_acknowledge),
    .held_payload(reference_held_payload),
    .held_response(reference_held_response),
    .response_load(reference_response_load),
    .fabric_stages(reference_fabric_stages)
  );

  group_mutant mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(mutant_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(mutant_wready),
    .s_axi_bresp(mutant_bresp),
    .s_axi_bvalid(mutant_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(mutant_arready),
    .s_axi_rdata(mutant_rdata),
    .s_axi_rresp(mutant_rresp),
    .s_axi_rvalid(mutant_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(mutant_irq),
    .req_valid(mutant_req_valid),
    .req_write(mutant_req_write),
    .req_addr(mutant_req_addr),
    .req_wdata(mutant_req_wdata),
    .req_wstrb(mutant_req_wstrb),
    .rsp_valid(rsp_valid),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata),
    .irq_core(irq_core),
    .core_rst_sync_n(mutant_core_rst_sync_n),
    .core_reset_stages(mutant_core_reset_stages),
    .core_mark_stages(mutant_core_mark_stages),
    .mark_stages(mutant_mark_stages),
    .slave_state(mutant_slave_state),
    .request(mutant_request),
    .ack_stages(mutant_ack_stages),
    .request_first(mutant_request_first),
    .request_seen(mutant_request_seen),
    .busy(mutant_busy),
    .orphan(mutant_orphan),
    .acknowledge(mutant_acknowledge),
    .held_payload(mutant_held_payload),
    .held_response(mutant_held_response),
    .response_load(mutant_response_load),
    .fabric_stages(mutant_fabric_stages)
  );

  // sample the last step
  // The clocks start high, as the flip-flops' own samples do, so that no edge
  // falls in the first step. The resets start low, so that each reset's length
  // is counted from the first step.
  logic core_clk_last = 1'b1;
  logic fabric_clk_last = 1'b1;
  logic core_rst_last = 1'b0;
  logic fabric_rst_last = 1'b0;
  logic core_rise;
  logic fabric_rise;

  always @($global_clock) begin
    core_clk_last <= core_clk;
    fabric_clk_last <= fabric_clk;
    core_rst_last <= core_rst_n;
    fabric_rst_last <= fabric_rst_n;
  end

  assign core_rise = core_clk && !core_clk_last;
  assign fabric_rise = fabric_clk && !fabric_clk_last;

  // Count core_clk edges since the last fabric_clk edge
  // The count before this step starts free, because the first fabric_clk period
  // began before the trace. The count with this step's edges is what the
  // flip-flops, which change in the step of their edge, are compared against.
  logic [1:0] core_edges;
  logic [1:0] core_edges_now;

  assign core_edges_now = fabric_rise ? 2'd0 : core_edges + {1'b0, core_rise};

  always @($global_clock) begin
    core_edges <= core_edges_now;
  end

  // Count the fabric_clk edges that each reset spans
  // An edge in the step that asserts or releases a reset is not counted,
  // because the reset may act before or after it.
  logic [3:0] core_reset_edges = 4'd0;
  logic [3:0] core_reset_edges_now;
  logic [3:0] fabric_reset_edges = 4'd0;
  logic [3:0] fabric_reset_edges_now;

  always @* begin
    core_reset_edges_now = core_reset_edges;
    if (core_rst_n) begin
      core_reset_edges_now = 4'd0;
    end else if (fabric_rise && !core_rst_last && core_reset_edges != 4'd15) begin
      core_reset_edges_now = core_reset_edges + 4'd1;
    end

    fabric_reset_edges_now = fabric_reset_edges;
    if (fabric_rst_n) begin
      fabric_reset_edges_now = 4'd0;
    end else if (fabric_rise && !fabric_rst_last && fabric_reset_edges != 4'd15) begin
      fabric_reset_edges_now = fabric_reset_edges + 4'd1;
    end
  end

  always @($global_clock) begin
    core_reset_edges <= core_reset_edges_now;
    fabric_reset_edges <= fabric_reset_edges_now;
  end

  // request taken by the csr
  logic outstanding;

  always @(posedge core_clk or negedge reference_core_rst_sync_n) begin
    if (!reference_core_rst_sync_n) begin
      outstanding <= 1'b0;
    end else if (reference_req_valid) begin
      outstanding <= 1'b1;
    end else if (rsp_valid) begin
      outstanding <= 1'b0;
    end
  end

  // first response held for the fabric
  // Registers without reset power up free in each copy, so the two held
  // responses agree only from the first load. The load condition is taken from
  // the last step, as the flip-flops take it.
  logic response_load_last = 1'b0;
  logic response_loaded = 1'b0;
  logic response_loaded_now;

  assign response_loaded_now = response_loaded || (core_rise && response_load_last);

  always @($global_clock) begin
    response_load_last <= reference_response_load;
    response_loaded <= response_loaded_now;
  end

  // assumptions
  always @* begin
    // the interface, Ports: test_mode held low in functional mode
    assume (!test_mode);

    // the specification, Clocks and resets: core_clk 6.667 ns and fabric_clk
    // 15.0 ns, asynchronous. Any 15 ns span holds two or three core_clk edges
    // (15 / 6.667 = 2.25), so each fabric_clk period, from the edge after one
    // fabric_clk edge up to and including the next, holds two or three.
    if (fabric_rise) begin
      assume (core_edges + core_rise >= 2);
    end
    if (core_rise) begin
      assume (core_edges <= 2'd2);
    end

    // the specification, Clocks and resets: core_rst_n at least 8 fabric_clk
    // periods, which hold at least 7 fabric_clk edges
    if (core_rst_n && !core_rst_last) begin
      assume (core_reset_edges >= CORE_RESET_EDGES);
    end

    // the specification, Clocks and resets: fabric_rst_n at least 4 fabric_clk
    // periods, which hold at least 3 fabric_clk edges
    if (fabric_rst_n && !fabric_rst_last) begin
      assume (fabric_reset_edges >= FABRIC_RESET_EDGES);
    end

    // the csr's response register: one rsp_valid for each request that it took,
    // and none while the core is in reset (the interface, Resets)
    if (rsp_valid) begin
      assume (outstanding);
    end
  end

  // Start in both resets, because only they define the registers (the
  // interface, Resets).
  initial begin
    assume (!core_rst_n);
    assume (!fabric_rst_n);
  end

  // what the neighbours read
  always @* begin
    assert (reference_awready == mutant_awready);
    assert (reference_wready == mutant_wready);
    assert (reference_arready == mutant_arready);
    assert (reference_bvalid == mutant_bvalid);
    assert (reference_rvalid == mutant_rvalid);
    assert (reference_irq == mutant_irq);
    if (reference_bvalid) begin
      assert (reference_bresp == mutant_bresp);
    end
    if (reference_rvalid) begin
      assert (reference_rresp == mutant_rresp);
      assert (reference_rdata == mutant_rdata);
    end

    assert (reference_req_valid == mutant_req_valid);
    if (reference_req_valid) begin
      assert (reference_req_write == mutant_req_write);
      assert (reference_req_addr == mutant_req_addr);
      assert (reference_req_wdata == mutant_req_wdata);
      assert (reference_req_wstrb == mutant_req_wstrb);
    end
  end

  // invariants for the induction
  always @* begin
    // compare every reset register but the mutated stage
    assert (reference_bresp == mutant_bresp);
    assert (reference_rresp == mutant_rresp);
    assert (reference_rdata == mutant_rdata);
    assert (reference_core_reset_stages == mutant_core_reset_stages);
    assert (reference_core_mark_stages == mutant_core_mark_stages);
    assert (reference_mark_stages == mutant_mark_stages);
    assert (reference_slave_state == mutant_slave_state);
    assert (reference_request == mutant_request);
    assert (reference_ack_stages == mutant_ack_stages);
    assert (reference_request_seen == mutant_request_seen);
    assert (reference_busy == mutant_busy);
    assert (reference_orphan == mutant_orphan);
    assert (reference_acknowledge == mutant_acknowledge);
    assert (reference_fabric_stages == mutant_fabric_stages);

    // mutated stage, apart only in core reset
    if (reference_request_first != mutant_request_first) begin
      assert (!reference_core_rst_sync_n);
    end

    // captured payload, which has no reset, from its capture until the response
    if (reference_req_valid) begin
      assert (reference_busy);
    end
    if (reference_busy) begin
      assert (reference_req_write == mutant_req_write);
      assert (reference_req_addr == mutant_req_addr);
      assert (reference_req_wdata == mutant_req_wdata);
      assert (reference_req_wstrb == mutant_req_wstrb);
    end

    // held payload while a request is up
    if (reference_request || reference_request_first || reference_request_seen) begin
      assert (reference_held_payload == mutant_held_payload);
    end

    // held response from its first load, and no done before it
    if (response_loaded_now) begin
      assert (reference_held_response == mutant_held_response);
    end else begin
      assert (!reference_acknowledge);
      assert (reference_ack_stages != 2'b01);
      if (reference_request) begin
        assert (reference_ack_stages == 2'b00);
      end
    end

    // reset synchronizer stages
    assert (reference_core_reset_stages != 2'b10);
    assert (reference_core_mark_stages != 2'b10);

    // request only while the slave waits
    if (reference_request) begin
      assert (reference_slave_state == WAIT_WRITE || reference_slave_state == WAIT_READ);
    end

    // The fabric side sees a core reset within two fabric_clk edges and drops
    // the request on the third.
    if (!core_rst_n) begin
      assert (reference_core_mark_stages == 2'b00);
      if (core_reset_edges_now >= 4'd1) begin
        assert (!reference_mark_stages[0]);
      end
      if (core_reset_edges_now >= 4'd2) begin
        assert (reference_mark_stages == 2'b00);
      end
      if (core_reset_edges_now >= 4'd3) begin
        assert (!reference_request);
      end
    end

    // Between the release of core_rst_n and the core's own release, at most one
    // fabric_clk edge passes, so the fabric neither sees the core running nor
    // raises a request.
    if (core_rst_n && !reference_core_reset_stages[1]) begin
      assert (!reference_request);
      assert (reference_mark_stages == 2'b00);
      assert (!reference_core_mark_stages[1]);
      if (reference_core_mark_stages[0]) begin
        assert (core_edges_now <= {1'b0, reference_core_reset_stages[0]});
      end
    end
  end

endmodule
