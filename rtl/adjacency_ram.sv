// Adjacency model memory

module adjacency_ram (
  input  logic        clk,
  input  logic        rst_n,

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

  // A register access holds axi_req and its payload until axi_done. It starts only
  // while the assignment is idle, and the assignment waits while adj_busy is high.
  logic axi_start;
  logic axi_issued;
  logic axi_reading;

  assign axi_start = axi_req && !adj_busy && !assign_busy;
  assign adj_busy = axi_issued || axi_reading || axi_done;

  always_ff @(posedge clk or negedge rst_n) begin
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

  // input row
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_enable <= axi_start || rd_en;
      sram_write <= axi_start && axi_write;
      sram_addr <= axi_start ? axi_addr : rd_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else if (axi_start) begin
      sram_wdata <= axi_wdata;
    end
  end

  sram_1p_256x32 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // output row, straight from the macro pins
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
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
