// Channelizer coefficient bank

module coef_bank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          write_en,
  input  logic [4:0]    write_index,
  input  logic [11:0]   write_data,
  input  logic [4:0]    read_index,
  output logic [11:0]   read_data,
  output logic [383:0]  coefs
);

  // One gate per word replaces the hold multiplexers
  for (genvar i = 0; i < 32; i++) begin : g_word
    logic        word_clk;
    logic [11:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_en && (write_index == 5'(i))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign coefs[12*i +: 12] = word;
  end

  assign read_data = coefs[12*read_index +: 12];

endmodule
