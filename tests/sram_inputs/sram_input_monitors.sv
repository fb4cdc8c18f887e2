// SRAM input monitors

// One input, judged against the rising edges of its clock
module sram_input_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  bit               clocked = 0;
  realtime          edge_at = 0.0;
  bit               pending = 0;
  realtime          changed_at = 0.0;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] old_value;
  logic [WIDTH-1:0] new_value;

  // Judge a change at the next edge. In a netlist the edge can reach this
  // clock after the flip-flops have changed in the same time step, and such
  // a change is no fault.
  always @(posedge clk) begin
    if (pending && changed_at != $realtime) begin
      $display("ERROR at %0.3f ns: %s changed from %h to %h, %0.3f ns after a clock edge (%m)", changed_at, NAME,
               old_value, new_value, changed_at - edge_at);
      $error("%s changed between clock edges", NAME);
    end
    pending = 0;
    clocked = 1;
    edge_at = $realtime;
  end

  always @(value) begin
    if (clocked && !pending && $realtime != edge_at) begin
      pending = 1;
      changed_at = $realtime;
      old_value = held;
      new_value = value;
    end
    held = value;
  end

endmodule

// Every input of the single-port macro but its clock
module sram_1p_input_monitor (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic        A_DLY,
  input logic [31:0] A_BM,
  input logic        A_BIST_CLK,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [7:0]  A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM
);

  sram_input_watch #(1, "A_MEN") u_men (A_CLK, A_MEN);
  sram_input_watch #(1, "A_WEN") u_wen (A_CLK, A_WEN);
  sram_input_watch #(1, "A_REN") u_ren (A_CLK, A_REN);
  sram_input_watch #(8, "A_ADDR") u_addr (A_CLK, A_ADDR);
  sram_input_watch #(32, "A_DIN") u_din (A_CLK, A_DIN);
  sram_input_watch #(1, "A_DLY") u_dly (A_CLK, A_DLY);
  sram_input_watch #(32, "A_BM") u_bm (A_CLK, A_BM);
  sram_input_watch #(1, "A_BIST_CLK") u_bist_clk (A_CLK, A_BIST_CLK);
  sram_input_watch #(1, "A_BIST_EN") u_bist_en (A_CLK, A_BIST_EN);
  sram_input_watch #(1, "A_BIST_MEN") u_bist_men (A_CLK, A_BIST_MEN);
  sram_input_watch #(1, "A_BIST_WEN") u_bist_wen (A_CLK, A_BIST_WEN);
  sram_input_watch #(1, "A_BIST_REN") u_bist_ren (A_CLK, A_BIST_REN);
  sram_input_watch #(8, "A_BIST_ADDR") u_bist_addr (A_CLK, A_BIST_ADDR);
  sram_input_watch #(32, "A_BIST_DIN") u_bist_din (A_CLK, A_BIST_DIN);
  sram_input_watch #(32, "A_BIST_BM") u_bist_bm (A_CLK, A_BIST_BM);

endmodule

// Next address, write select and write data of the adjacency macro
module adjacency_input_monitor (
  input logic        clk,
  input logic        axi_start,
  input logic        axi_write,
  input logic [7:0]  axi_addr,
  input logic [31:0] axi_wdata,
  input logic [7:0]  rd_addr
);

  logic [7:0]  next_address;
  logic        next_write;
  logic [31:0] loaded_data;
  logic [31:0] next_data;

  assign next_address = axi_start ? axi_addr : rd_addr;
  assign next_write = axi_start && axi_write;
  assign next_data = axi_start ? axi_wdata : loaded_data;

  always @(posedge clk)
    if (axi_start)
      loaded_data <= axi_wdata;

  sram_input_watch #(8, "next address") u_address (clk, next_address);
  sram_input_watch #(1, "next write select") u_write (clk, next_write);
  sram_input_watch #(32, "next write data") u_data (clk, next_data);
  sram_input_watch #(1, "write data load enable axi_start") u_load (clk, axi_start);

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_1p_input_monitor u_input_monitor (
  .A_CLK       (A_CLK),
  .A_MEN       (A_MEN),
  .A_WEN       (A_WEN),
  .A_REN       (A_REN),
  .A_ADDR      (A_ADDR),
  .A_DIN       (A_DIN),
  .A_DLY       (A_DLY),
  .A_BM        (A_BM),
  .A_BIST_CLK  (A_BIST_CLK),
  .A_BIST_EN   (A_BIST_EN),
  .A_BIST_MEN  (A_BIST_MEN),
  .A_BIST_WEN  (A_BIST_WEN),
  .A_BIST_REN  (A_BIST_REN),
  .A_BIST_ADDR (A_BIST_ADDR),
  .A_BIST_DIN  (A_BIST_DIN),
  .A_BIST_BM   (A_BIST_BM)
);

// A netlist has no adjacency_ram, so this bind finds nothing there.
bind adjacency_ram adjacency_input_monitor u_input_monitor (
  .clk       (clk),
  .axi_start (axi_start),
  .axi_write (axi_write),
  .axi_addr  (axi_addr),
  .axi_wdata (axi_wdata),
  .rd_addr   (rd_addr)
);
