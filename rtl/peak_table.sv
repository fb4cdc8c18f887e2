// Peak table

module peak_table #(
  parameter int PEAK_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        w0_en,
  input  logic [5:0]  w0_addr,
  input  logic [23:0] w0_data,
  input  logic        w1_en,
  input  logic [5:0]  w1_addr,
  input  logic [23:0] w1_data,

  input  logic [5:0]  r0_addr,
  input  logic [5:0]  r1_addr,
  input  logic [5:0]  r2_addr,
  output logic [23:0] r0_data,
  output logic [23:0] r1_data,
  output logic [23:0] r2_data
);

  localparam int ENTRIES = 8 * PEAK_DEPTH;
  localparam int READ_PORTS = 3;

  logic [24*ENTRIES-1:0] entries;
  logic [5:0]  read_addr [READ_PORTS];
  logic [5:0]  read_addr_q [READ_PORTS];
  logic [23:0] read_value [READ_PORTS];
  logic [23:0] read_data_q [READ_PORTS];

  // Clock each entry only when written
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        w0_hit;
    logic        w1_hit;
    logic        entry_clk;
    logic [23:0] entry;

    assign w0_hit = w0_en && (w0_addr == 6'(i));
    assign w1_hit = w1_en && (w1_addr == 6'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(w0_hit || w1_hit),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // Let W0 win a shared entry
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (w0_hit) begin
        entry <= w0_data;
      end else begin
        entry <= w1_data;
      end
    end

    assign entries[24 * i +: 24] = entry;
  end

  // Register read addresses and data
  assign read_addr[0] = r0_addr;
  assign read_addr[1] = r1_addr;
  assign read_addr[2] = r2_addr;

  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_addr_q[p] <= '0;
      end else begin
        read_addr_q[p] <= read_addr[p];
      end
    end

    // Select by decoded address
    always_comb begin
      read_value[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (read_addr_q[p] == 6'(i)) begin
          read_value[p] = read_value[p] | entries[24 * i +: 24];
        end
      end
    end

    // Port 0's data has no reset, since it forms the adjacency SRAM's read address
    if (p == 0) begin : g_address_port
      always_ff @(posedge clk) begin
        read_data_q[p] <= read_value[p];
      end
    end else begin : g_other_port
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_data_q[p] <= '0;
        end else begin
          read_data_q[p] <= read_value[p];
        end
      end
    end
  end

  assign r0_data = read_data_q[0];
  assign r1_data = read_data_q[1];
  assign r2_data = read_data_q[2];

endmodule
