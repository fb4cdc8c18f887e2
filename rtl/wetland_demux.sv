// Wetland-DEMUX top level

module wetland_demux #(
  parameter int PEAK_DEPTH = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_chirp,
  output logic        tgt_valid,
  input  logic        tgt_ready,
  output logic [31:0] tgt_data,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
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
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic core_mark_n;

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

  // The core reset also marks the core as in reset on the fabric side,
  // ahead of any acknowledge still in flight.
  reset_sync u_core_mark_sync (
    .clk(fabric_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_mark_n)
  );

  // Scan chains are stitched into the layout after the floorplan, and the
  // protection bits have no meaning here.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, s_axi_awprot, s_axi_arprot};
  assign scan_out = '0;

  // control, fabric side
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
  logic        irq_core;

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
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_valid;
  logic [1:0]  rsp_resp;
  logic [31:0] rsp_rdata;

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

  // registers
  logic         enable;
  logic         clear;
  logic [15:0]  threshold;
  logic         coef_write_en;
  logic [4:0]   coef_write_index;
  logic [11:0]  coef_write_data;
  logic [4:0]   coef_read_index;
  logic [11:0]  coef_read_data;
  logic [383:0] coefs;
  logic         adj_req;
  logic         adj_write;
  logic [7:0]   adj_addr;
  logic [31:0]  adj_wdata;
  logic         adj_done;
  logic [31:0]  adj_rdata;
  logic         early_strobe;
  logic         drop;
  logic         frame_end;
  logic         lost_valid;
  logic [4:0]   lost_amount;
  logic         assign_busy;

  csr u_csr (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_valid(rsp_valid),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata),
    .enable(enable),
    .threshold(threshold),
    .coef_write_en(coef_write_en),
    .coef_write_index(coef_write_index),
    .coef_write_data(coef_write_data),
    .coef_read_index(coef_read_index),
    .coef_read_data(coef_read_data),
    .adj_req(adj_req),
    .adj_write(adj_write),
    .adj_addr(adj_addr),
    .adj_wdata(adj_wdata),
    .adj_done(adj_done),
    .adj_rdata(adj_rdata),
    .early_strobe(early_strobe),
    .drop(drop),
    .frame_end(frame_end),
    .lost_valid(lost_valid),
    .lost_amount(lost_amount),
    .assign_busy(assign_busy),
    .irq_core(irq_core)
  );

  assign clear = !enable;

  // ADC input and channelizer
  logic       smp_valid;
  logic [9:0] smp_i;
  logic [9:0] smp_q;
  logic       smp_first;
  logic [2:0] smp_branch;
  logic [5:0] smp_time;

  adc_input u_adc_input (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .clear(clear),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_chirp(adc_chirp),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_first(smp_first),
    .smp_branch(smp_branch),
    .smp_time(smp_time),
    .early_strobe(early_strobe)
  );

  coef_bank u_coef_bank (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .write_en(coef_write_en),
    .write_index(coef_write_index),
    .write_data(coef_write_data),
    .read_index(coef_read_index),
    .read_data(coef_read_data),
    .coefs(coefs)
  );

  logic        v_valid;
  logic [2:0]  v_branch;
  logic [5:0]  v_time;
  logic [15:0] v_i;
  logic [15:0] v_q;

  chan_polyphase u_chan_polyphase (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .clear(clear),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_first(smp_first),
    .smp_branch(smp_branch),
    .smp_time(smp_time),
    .coefs(coefs),
    .v_valid(v_valid),
    .v_branch(v_branch),
    .v_time(v_time),
    .v_i(v_i),
    .v_q(v_q)
  );

  logic        beam_valid;
  logic [2:0]  beam_index;
  logic [5:0]  beam_time;
  logic [31:0] beam_data;
  logic        beam_frame_start;

  chan_dft8 u_chan_dft8 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .clear(clear),
    .scan_en(scan_en),
    .v_valid(v_valid),
    .v_branch(v_branch),
    .v_time(v_time),
    .v_i(v_i),
    .v_q(v_q),
    .beam_valid(beam_valid),
    .beam_index(beam_index),
    .beam_time(beam_time),
    .beam_data(beam_data),
    .beam_frame_start(beam_frame_start)
  );

  // FFT engine and frame store
  logic         lane_valid;
  logic [2:0]   lane_beam;
  logic [3:0]   lane_k;
  logic [127:0] lane_data;
  logic         lane_frame_first;
  logic [3:0]   bank_a_enable;
  logic [3:0]   bank_a_write;
  logic [31:0]  bank_a_addr;
  logic [127:0] bank_a_wdata;
  logic [127:0] bank_a_rdata;
  logic [3:0]   bank_b_enable;
  logic [31:0]  bank_b_addr;
  logic [127:0] bank_b_wdata;

  fft_engine u_fft_engine (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .clear(clear),
    .scan_en(scan_en),
    .beam_valid(beam_valid),
    .beam_index(beam_index),
    .beam_time(beam_time),
    .beam_data(beam_data),
    .beam_frame_start(beam_frame_start),
    .lane_valid(lane_valid),
    .lane_beam(lane_beam),
    .lane_k(lane_k),
    .lane_data(lane_data),
    .lane_frame_first(lane_frame_first),
    .a_enable(bank_a_enable),
    .a_write(bank_a_write),
    .a_addr(bank_a_addr),
    .a_wdata(bank_a_wdata),
    .a_rdata(bank_a_rdata),
    .b_enable(bank_b_enable),
    .b_addr(bank_b_addr),
    .b_wdata(bank_b_wdata)
  );

  fft_banks u_fft_banks (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .a_enable(bank_a_enable),
    .a_write(bank_a_write),
    .a_addr(bank_a_addr),
    .a_wdata(bank_a_wdata),
    .a_rdata(bank_a_rdata),
    .b_enable(bank_b_enable),
    .b_addr(bank_b_addr),
    .b_wdata(bank_b_wdata)
  );

  // peaks and assignment
  logic        w0_en;
  logic [5:0]  w0_addr;
  logic [23:0] w0_data;
  logic        frame_detected;
  logic        w1_en;
  logic [5:0]  w1_addr;
  logic [23:0] w1_data;
  logic [5:0]  r0_addr;
  logic [5:0]  r1_addr;
  logic [5:0]  r2_addr;
  logic [23:0] r0_data;
  logic [23:0] r1_data;
  logic [23:0] r2_data;

  peak_detect #(
    .PEAK_DEPTH(PEAK_DEPTH)
  ) u_peak_detect (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .clear(clear),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_beam(lane_beam),
    .lane_k(lane_k),
    .lane_data(lane_data),
    .lane_frame_first(lane_frame_first),
    .threshold(threshold),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .frame_detected(frame_detected),
    .lost_valid(lost_valid),
    .lost_amount(lost_amount)
  );

  peak_table #(
    .PEAK_DEPTH(PEAK_DEPTH)
  ) u_peak_table (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .w1_en(w1_en),
    .w1_addr(w1_addr),
    .w1_data(w1_data),
    .r0_addr(r0_addr),
    .r1_addr(r1_addr),
    .r2_addr(r2_addr),
    .r0_data(r0_data),
    .r1_data(r1_data),
    .r2_data(r2_data)
  );

  logic        adj_rd_en;
  logic [7:0]  adj_rd_addr;
  logic [31:0] adj_rd_data;
  logic        adj_busy;
  logic        push_valid;
  logic [31:0] push_data;

  assign_unit #(
    .PEAK_DEPTH(PEAK_DEPTH)
  ) u_assign_unit (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .clear(clear),
    .scan_en(scan_en),
    .frame_detected(frame_detected),
    .w0_en(w0_en),
    .w0_addr(w0_addr),
    .w0_data(w0_data),
    .w1_en(w1_en),
    .w1_addr(w1_addr),
    .w1_data(w1_data),
    .r0_addr(r0_addr),
    .r1_addr(r1_addr),
    .r2_addr(r2_addr),
    .r0_data(r0_data),
    .r1_data(r1_data),
    .r2_data(r2_data),
    .adj_rd_en(adj_rd_en),
    .adj_rd_addr(adj_rd_addr),
    .adj_rd_data(adj_rd_data),
    .adj_busy(adj_busy),
    .push_valid(push_valid),
    .push_data(push_data),
    .assign_busy(assign_busy),
    .frame_end(frame_end)
  );

  adjacency_ram u_adjacency_ram (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .rd_en(adj_rd_en),
    .rd_addr(adj_rd_addr),
    .rd_data(adj_rd_data),
    .axi_req(adj_req),
    .axi_write(adj_write),
    .axi_addr(adj_addr),
    .axi_wdata(adj_wdata),
    .axi_done(adj_done),
    .axi_rdata(adj_rdata),
    .assign_busy(assign_busy),
    .adj_busy(adj_busy)
  );

  // target stream
  target_fifo u_target_fifo (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_data(push_data),
    .tgt_valid(tgt_valid),
    .tgt_data(tgt_data),
    .tgt_ready(tgt_ready),
    .drop(drop)
  );

endmodule
