// AXI4-Lite register port

module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_mark_n,
  input  logic        irq_core,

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

  output logic        xfer_start,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  output logic [3:0]  xfer_wstrb,
  output logic        xfer_cancel,
  input  logic        xfer_idle,
  input  logic        xfer_done,
  input  logic [1:0]  xfer_resp,
  input  logic [31:0] xfer_rdata
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    READ_READY,
    WAIT_WRITE,
    WAIT_READ,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   core_running;
  logic   accept;
  logic   write_handshake;
  logic   read_handshake;
  logic   irq_seen;

  // The mark from the core reset synchronizer asserts asynchronously, so it
  // passes two more flip-flops here. Used directly, a core reset close to an
  // edge could leave a ready sampled by the master but not by this state
  // machine.
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_mark_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_mark_n),
    .q(core_running)
  );

  // readies
  assign accept = xfer_idle && core_running;
  assign s_axi_awready = (state == WRITE_READY) && core_running;
  assign s_axi_wready = s_axi_awready;
  assign s_axi_arready = (state == READ_READY) && core_running;
  assign write_handshake = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_handshake = s_axi_arready && s_axi_arvalid;

  // start the crossing
  assign xfer_start = write_handshake || read_handshake;
  assign xfer_write = write_handshake;
  assign xfer_addr = write_handshake ? s_axi_awaddr : s_axi_araddr;
  assign xfer_wdata = s_axi_wdata;
  assign xfer_wstrb = s_axi_wstrb;
  assign xfer_cancel = (state == WAIT_WRITE || state == WAIT_READ) && !xfer_done && !core_running;

  // A write goes first when both kinds are valid in one idle cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept && s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_READY;
          end else if (accept && s_axi_arvalid) begin
            state <= READ_READY;
          end
        end
        WRITE_READY: begin
          state <= write_handshake ? WAIT_WRITE : IDLE;
        end
        READ_READY: begin
          state <= read_handshake ? WAIT_READ : IDLE;
        end
        WAIT_WRITE: begin
          if (xfer_done || !core_running) begin
            state <= WRITE_RESPONSE;
          end
        end
        WAIT_READ: begin
          if (xfer_done || !core_running) begin
            state <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the response from the crossing, or answer SLVERR when the core
  // is seen in reset first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bresp <= '0;
      s_axi_rresp <= '0;
      s_axi_rdata <= '0;
    end else if (state == WAIT_WRITE && xfer_done) begin
      s_axi_bresp <= xfer_resp;
    end else if (state == WAIT_WRITE && !core_running) begin
      s_axi_bresp <= RESP_SLVERR;
    end else if (state == WAIT_READ && xfer_done) begin
      s_axi_rresp <= xfer_resp;
      s_axi_rdata <= xfer_rdata;
    end else if (state == WAIT_READ && !core_running) begin
      s_axi_rresp <= RESP_SLVERR;
      s_axi_rdata <= '0;
    end
  end

  assign s_axi_bvalid = (state == WRITE_RESPONSE);
  assign s_axi_rvalid = (state == READ_RESPONSE);

  // interrupt
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(irq_core),
    .q(irq_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
