// Control and status registers

module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        rsp_valid,
  output logic [1:0]  rsp_resp,
  output logic [31:0] rsp_rdata,

  output logic        enable,
  output logic [15:0] threshold,

  output logic        coef_write_en,
  output logic [4:0]  coef_write_index,
  output logic [11:0] coef_write_data,
  output logic [4:0]  coef_read_index,
  input  logic [11:0] coef_read_data,

  output logic        adj_req,
  output logic        adj_write,
  output logic [7:0]  adj_addr,
  output logic [31:0] adj_wdata,
  input  logic        adj_done,
  input  logic [31:0] adj_rdata,

  input  logic        early_strobe,
  input  logic        drop,
  input  logic        frame_end,
  input  logic        lost_valid,
  input  logic [4:0]  lost_amount,
  input  logic        assign_busy,
  output logic        irq_core
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] REG_THRESHOLD = 3'd4;
  localparam logic [2:0] REG_FRAME_COUNT = 3'd5;
  localparam logic [2:0] REG_DROP_COUNT = 3'd6;
  localparam logic [2:0] REG_EARLY_COUNT = 3'd7;

  logic [31:0] id;
  logic        aligned;
  logic        select_reg;
  logic        select_lost;
  logic        select_coef;
  logic        select_adj;
  logic        strobe_full;
  logic        write_ok;
  logic [7:0]  reg_write;
  logic        lost_write;
  logic [1:0]  response;
  logic [31:0] read_value;
  logic        adj_access;

  logic        reset_hold;
  logic        config_write;
  logic        config_clk;
  logic        count_update;
  logic        count_clk;
  logic [2:0]  irq_enable;
  logic [2:0]  status;
  logic [31:0] frame_count;
  logic [15:0] drop_count;
  logic [15:0] early_count;
  logic        irq_enable_lost;
  logic        status_lost;
  logic [15:0] peak_lost;
  logic [16:0] peak_lost_sum;
  logic        lost_seen;
  logic [4:0]  lost_seen_amount;
  logic        early_seen;
  logic        drop_seen;
  logic        frame_seen;

  // decode
  assign aligned = (req_addr[1:0] == 2'b00);
  assign select_reg = aligned && (req_addr[11:5] == 7'h00);
  assign select_lost = aligned && (req_addr[11:2] == 10'h008);
  assign select_coef = aligned && (req_addr[11:7] == 5'b00010);
  assign select_adj = aligned && (req_addr[11:10] == 2'b01);
  assign strobe_full = (req_wstrb == 4'b1111);
  assign write_ok = req_valid && req_write && strobe_full;

  always_comb begin
    reg_write = '0;
    if (write_ok && select_reg) begin
      reg_write[req_addr[4:2]] = 1'b1;
    end
  end

  assign lost_write = write_ok && select_lost;

  always_comb begin
    if (!(select_reg || select_lost || select_coef || select_adj)) begin
      response = RESP_DECERR;
    end else if (req_write && !strobe_full) begin
      response = RESP_SLVERR;
    end else if (req_write && select_coef && enable) begin
      response = RESP_SLVERR;
    end else begin
      response = RESP_OKAY;
    end
  end

  // ID register
  id_value #(
    .VALUE(32'h5744_0002)
  ) u_id (
    .id(id)
  );

  // read data
  always_comb begin
    read_value = '0;
    if (select_reg) begin
      case (req_addr[4:2])
        REG_ID: read_value = id;
        REG_CTRL: read_value[0] = enable;
        REG_STATUS: read_value[4:0] = {status_lost, assign_busy, status};
        REG_IRQ_ENABLE: read_value[4:0] = {irq_enable_lost, 1'b0, irq_enable};
        REG_THRESHOLD: read_value[15:0] = threshold;
        REG_FRAME_COUNT: read_value = frame_count;
        REG_DROP_COUNT: read_value[15:0] = drop_count;
        REG_EARLY_COUNT: read_value[15:0] = early_count;
        default: read_value = '0;
      endcase
    end else if (select_lost) begin
      read_value[15:0] = peak_lost;
    end else if (select_coef) begin
      read_value[11:0] = coef_read_data;
    end
  end

  // coefficient bank
  assign coef_write_en = write_ok && select_coef && !enable;
  assign coef_write_index = req_addr[6:2];
  assign coef_write_data = req_wdata[11:0];
  assign coef_read_index = req_addr[6:2];

  // adjacency model
  assign adj_access = req_valid && select_adj && !(req_write && !strobe_full);
  assign adj_write = req_write;
  assign adj_addr = req_addr[9:2];
  assign adj_wdata = req_wdata;

  // Take the reset at a clock edge, because the request forms the adjacency SRAM's write select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adj_req <= 1'b0;
    end else if (adj_access) begin
      adj_req <= 1'b1;
    end else if (adj_done) begin
      adj_req <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_resp <= RESP_OKAY;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= (req_valid && !adj_access) || (adj_req && adj_done);
      if (req_valid) begin
        rsp_resp <= response;
        rsp_rdata <= read_value;
      end else if (adj_req && adj_done) begin
        rsp_rdata <= adj_rdata;
      end
    end
  end

  // Open the clock gates while reset_hold is set, which is during reset and
  // for one cycle after. A simulation that starts with the reset already low
  // gives the gated registers no reset edge, and with the gates shut no clock
  // edge either, so they would keep their start values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // configuration registers
  assign config_write = reg_write[REG_CTRL] || reg_write[REG_IRQ_ENABLE] || reg_write[REG_THRESHOLD] ||
                        reset_hold;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      irq_enable <= '0;
      irq_enable_lost <= 1'b0;
      threshold <= '0;
    end else begin
      if (reg_write[REG_CTRL]) begin
        enable <= req_wdata[0];
      end
      if (reg_write[REG_IRQ_ENABLE]) begin
        irq_enable <= req_wdata[2:0];
        irq_enable_lost <= req_wdata[4];
      end
      if (reg_write[REG_THRESHOLD]) begin
        threshold <= req_wdata[15:0];
      end
    end
  end

  // Register the events first, because their sources lie across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_seen <= 1'b0;
      drop_seen <= 1'b0;
      frame_seen <= 1'b0;
      lost_seen <= 1'b0;
      lost_seen_amount <= '0;
    end else begin
      early_seen <= early_strobe;
      drop_seen <= drop;
      frame_seen <= frame_end;
      lost_seen <= lost_valid;
      lost_seen_amount <= lost_amount;
    end
  end

  // status and counters
  assign count_update = early_seen || drop_seen || frame_seen || reg_write[REG_STATUS] ||
                        reg_write[REG_FRAME_COUNT] || reg_write[REG_DROP_COUNT] ||
                        reg_write[REG_EARLY_COUNT] || lost_seen || lost_write || reset_hold;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_update),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // An event in the cycle of a clear is kept: the bit stays set and the
  // counter restarts at 1.
  assign peak_lost_sum = {1'b0, peak_lost} + {12'h000, lost_seen_amount};

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      status_lost <= 1'b0;
      frame_count <= '0;
      drop_count <= '0;
      early_count <= '0;
      peak_lost <= '0;
    end else begin
      if (reg_write[REG_STATUS]) begin
        status <= (status & ~req_wdata[2:0]) | {frame_seen, early_seen, drop_seen};
      end else begin
        status <= status | {frame_seen, early_seen, drop_seen};
      end

      if (reg_write[REG_STATUS]) begin
        status_lost <= (status_lost && !req_wdata[4]) || lost_seen;
      end else begin
        status_lost <= status_lost || lost_seen;
      end

      if (reg_write[REG_FRAME_COUNT]) begin
        frame_count <= {31'h0, frame_seen};
      end else if (frame_seen) begin
        frame_count <= frame_count + 32'd1;
      end

      if (reg_write[REG_DROP_COUNT]) begin
        drop_count <= {15'h0, drop_seen};
      end else if (drop_seen && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end

      if (reg_write[REG_EARLY_COUNT]) begin
        early_count <= {15'h0, early_seen};
      end else if (early_seen && early_count != 16'hFFFF) begin
        early_count <= early_count + 16'd1;
      end

      // The lost count adds up to 29 at a time, so it saturates on the carry.
      if (lost_write) begin
        peak_lost <= lost_seen ? {11'h000, lost_seen_amount} : 16'h0000;
      end else if (lost_seen) begin
        peak_lost <= peak_lost_sum[16] ? 16'hFFFF : peak_lost_sum[15:0];
      end
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(status & irq_enable) || (status_lost && irq_enable_lost);
    end
  end

endmodule
