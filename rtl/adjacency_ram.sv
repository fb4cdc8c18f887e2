// Adjacency model memory

module adjacency_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        axi_req,
  input  logic        axi_write,
  input  logic [7:0]  axi_addr,
  input  logic [31:0] axi_wdata,
  output logic        axi_done,
  output logic [31:0] axi_rdata,

  input  logic        assign_busy,
  output logic        adj_busy
);

  // Start a register access only while the assignment is idle, and hold the
  // assignment off while adj_busy is high, so every frame uses one version of the
  // model. The request and its payload stay until axi_done.
  logic axi_start;
  logic axi_issued;
  logic axi_reading;

  assign axi_start = axi_req && !adj_busy && !assign_busy;
  assign adj_busy = axi_issued || axi_reading || axi_done;

  // The macro keeps its contents through a core reset, so its inputs change only on clock edges, and so does
  // every register that forms their address, data and write select. These take the reset at a clock edge, and
  // the asynchronous arrival of the reset can only catch the enable of an access that is otherwise settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_issued <= 1'b0;
      axi_reading <= 1'b0;
      axi_done <= 1'b0;
    end else begin
      axi_issued <= axi_start;
      axi_reading <= axi_issued;
      axi_done <= axi_reading;
    end
  end

  // Register the macro inputs
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        wdata_clk;

  always_ff @(posedge clk) begin
    sram_enable <= rst_n && (axi_start || rd_en);
    sram_write <= axi_start && axi_write;
    sram_addr <= axi_start ? axi_addr : rd_addr;
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(axi_start),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= axi_wdata;
  end

  sram_1p_256x32 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // Capture the read data
  // The macro output changes only after an access, so the capture flops are
  // clocked only in the cycle after one. Only their clock is gated, and no
  // logic sits between the macro output and their inputs.
  logic [31:0] read_data;
  logic        sram_accessed;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_accessed <= 1'b0;
    end else begin
      sram_accessed <= sram_enable;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(sram_accessed),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_rdata;
    end
  end

  assign rd_data = read_data;
  assign axi_rdata = read_data;

  assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> !axi_start && !adj_busy);

endmodule
