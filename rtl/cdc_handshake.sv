// Register access crossing

module cdc_handshake (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [11:0] start_addr,
  input  logic [31:0] start_wdata,
  input  logic [3:0]  start_wstrb,
  input  logic        cancel,
  output logic        idle,
  output logic        done,
  output logic [1:0]  done_resp,
  output logic [31:0] done_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_resp,
  input  logic [31:0] rsp_rdata
);

  logic        request;
  logic        ack_seen;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;

  logic        request_seen;
  logic        acknowledge;
  logic        busy;
  logic        orphan;
  logic        abandoned;
  logic        capture;
  logic [1:0]  held_resp;
  logic [31:0] held_rdata;

  // fabric side

  // The acknowledge synchronizer resets to 1, so that after a fabric reset
  // no transfer starts before the core is seen to have dropped its
  // acknowledge.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(acknowledge),
    .q(ack_seen)
  );

  assign idle = !request && !ack_seen;
  assign done = request && ack_seen;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (start && idle) begin
      request <= 1'b1;
    end else if (done || cancel) begin
      request <= 1'b0;
    end
  end

  // The payload has no reset and loads only while the handshake is idle,
  // so that a fabric reset never changes what the core may be sampling.
  always_ff @(posedge fabric_clk) begin
    if (start && idle) begin
      held_write <= start_write;
      held_addr <= start_addr;
      held_wdata <= start_wdata;
      held_wstrb <= start_wstrb;
    end
  end

  assign done_resp = held_resp;
  assign done_rdata = held_rdata;

  // core side

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen && !busy && !acknowledge;

  // A request that falls before its response was cut by a fabric reset.
  // Its access still completes once, but it is not acknowledged, because
  // the fabric has already gone idle and may be raising a new request.
  assign abandoned = orphan || !request_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      orphan <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
      end else if (rsp_valid) begin
        busy <= 1'b0;
      end

      if (rsp_valid) begin
        orphan <= 1'b0;
      end else if (busy && !request_seen) begin
        orphan <= 1'b1;
      end

      if (busy && rsp_valid && !abandoned) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // capture the payload
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= capture;
    end
  end

  // The captured payload has no reset, so that a core reset never changes the
  // adjacency SRAM's address or data between clock edges.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      req_write <= held_write;
      req_addr <= held_addr;
      req_wdata <= held_wdata;
      req_wstrb <= held_wstrb;
    end
  end

  // The response has no reset and loads only as the acknowledge rises, so
  // that a core reset never changes what the fabric may be sampling.
  always_ff @(posedge core_clk) begin
    if (busy && rsp_valid && !abandoned) begin
      held_resp <= rsp_resp;
      held_rdata <= rsp_rdata;
    end
  end

endmodule
