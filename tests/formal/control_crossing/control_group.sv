// Control crossing group

module control_group (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_resp,
  input  logic [31:0] rsp_rdata,
  input  logic        irq_core,

  output logic        core_rst_sync_n,
  output logic [1:0]  core_reset_stages,
  output logic [1:0]  core_mark_stages,
  output logic [1:0]  mark_stages,
  output logic [2:0]  slave_state,
  output logic        request,
  output logic [1:0]  ack_stages,
  output logic        request_first,
  output logic        request_seen,
  output logic        busy,
  output logic        orphan,
  output logic        acknowledge,
  output logic [48:0] held_payload,
  output logic [33:0] held_response,
  output logic        response_load,
  output logic [3:0]  fabric_stages
);

  logic fabric_rst_sync_n;
  logic core_mark_n;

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

  // resets, as at the top level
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

  // fabric side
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

  // crossing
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

  // Bring out the registers that the miter's invariants compare
  assign core_reset_stages = {u_core_reset_sync.second_stage, u_core_reset_sync.first_stage};
  assign core_mark_stages = {u_core_mark_sync.second_stage, u_core_mark_sync.first_stage};
  assign mark_stages = {u_axi_lite_slave.core_running, u_axi_lite_slave.u_mark_sync.first_stage};
  assign slave_state = u_axi_lite_slave.state;
  assign request = u_cdc_handshake.request;
  assign ack_stages = {u_cdc_handshake.ack_seen, u_cdc_handshake.u_ack_sync.first_stage};
  assign request_first = u_cdc_handshake.u_req_sync.first_stage;
  assign request_seen = u_cdc_handshake.request_seen;
  assign busy = u_cdc_handshake.busy;
  assign orphan = u_cdc_handshake.orphan;
  assign acknowledge = u_cdc_handshake.acknowledge;
  assign held_payload = {u_cdc_handshake.held_write, u_cdc_handshake.held_addr, u_cdc_handshake.held_wdata,
                         u_cdc_handshake.held_wstrb};
  assign held_response = {u_cdc_handshake.held_resp, u_cdc_handshake.held_rdata};
  assign response_load = u_cdc_handshake.busy && rsp_valid && !u_cdc_handshake.abandoned;
  assign fabric_stages = {u_fabric_reset_sync.second_stage, u_fabric_reset_sync.first_stage,
                        u_axi_lite_slave.u_irq_sync.first_stage, u_axi_lite_slave.irq_seen};

endmodule
