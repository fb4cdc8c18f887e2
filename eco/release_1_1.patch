diff --git a/rtl/csr.sv b/rtl/csr.sv
index 0c56e1d..323ecbf 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -33,11 +33,13 @@ module csr (
   input  logic        early_strobe,
   input  logic        drop,
   input  logic        frame_end,
+  input  logic        lost_valid,
+  input  logic [4:0]  lost_amount,
   input  logic        assign_busy,
   output logic        irq_core
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5744_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5744_0002;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
@@ -53,11 +55,13 @@ module csr (
 
   logic        aligned;
   logic        select_reg;
+  logic        select_lost;
   logic        select_coef;
   logic        select_adj;
   logic        strobe_full;
   logic        write_ok;
   logic [7:0]  reg_write;
+  logic        lost_write;
   logic [1:0]  response;
   logic [31:0] read_value;
   logic        adj_access;
@@ -72,6 +76,12 @@ module csr (
   logic [31:0] frame_count;
   logic [15:0] drop_count;
   logic [15:0] early_count;
+  logic        irq_enable_lost;
+  logic        status_lost;
+  logic [15:0] peak_lost;
+  logic [16:0] peak_lost_sum;
+  logic        lost_seen;
+  logic [4:0]  lost_seen_amount;
   logic        early_seen;
   logic        drop_seen;
   logic        frame_seen;
@@ -79,6 +89,7 @@ module csr (
   // decode
   assign aligned = (req_addr[1:0] == 2'b00);
   assign select_reg = aligned && (req_addr[11:5] == 7'h00);
+  assign select_lost = aligned && (req_addr[11:2] == 10'h008);
   assign select_coef = aligned && (req_addr[11:7] == 5'b00010);
   assign select_adj = aligned && (req_addr[11:10] == 2'b01);
   assign strobe_full = (req_wstrb == 4'b1111);
@@ -91,8 +102,10 @@ module csr (
     end
   end
 
+  assign lost_write = write_ok && select_lost;
+
   always_comb begin
-    if (!(select_reg || select_coef || select_adj)) begin
+    if (!(select_reg || select_lost || select_coef || select_adj)) begin
       response = RESP_DECERR;
     end else if (req_write && !strobe_full) begin
       response = RESP_SLVERR;
@@ -110,14 +123,16 @@ module csr (
       case (req_addr[4:2])
         REG_ID: read_value = ID_VALUE;
         REG_CTRL: read_value[0] = enable;
-        REG_STATUS: read_value[3:0] = {assign_busy, status};
-        REG_IRQ_ENABLE: read_value[2:0] = irq_enable;
+        REG_STATUS: read_value[4:0] = {status_lost, assign_busy, status};
+        REG_IRQ_ENABLE: read_value[4:0] = {irq_enable_lost, 1'b0, irq_enable};
         REG_THRESHOLD: read_value[15:0] = threshold;
         REG_FRAME_COUNT: read_value = frame_count;
         REG_DROP_COUNT: read_value[15:0] = drop_count;
         REG_EARLY_COUNT: read_value[15:0] = early_count;
         default: read_value = '0;
       endcase
+    end else if (select_lost) begin
+      read_value[15:0] = peak_lost;
     end else if (select_coef) begin
       read_value[11:0] = coef_read_data;
     end
@@ -189,6 +204,7 @@ module csr (
     if (!rst_n) begin
       enable <= 1'b0;
       irq_enable <= '0;
+      irq_enable_lost <= 1'b0;
       threshold <= '0;
     end else begin
       if (reg_write[REG_CTRL]) begin
@@ -196,6 +212,7 @@ module csr (
       end
       if (reg_write[REG_IRQ_ENABLE]) begin
         irq_enable <= req_wdata[2:0];
+        irq_enable_lost <= req_wdata[4];
       end
       if (reg_write[REG_THRESHOLD]) begin
         threshold <= req_wdata[15:0];
@@ -209,17 +226,21 @@ module csr (
       early_seen <= 1'b0;
       drop_seen <= 1'b0;
       frame_seen <= 1'b0;
+      lost_seen <= 1'b0;
+      lost_seen_amount <= '0;
     end else begin
       early_seen <= early_strobe;
       drop_seen <= drop;
       frame_seen <= frame_end;
+      lost_seen <= lost_valid;
+      lost_seen_amount <= lost_amount;
     end
   end
 
   // status and counters
   assign count_update = early_seen || drop_seen || frame_seen || reg_write[REG_STATUS] ||
                         reg_write[REG_FRAME_COUNT] || reg_write[REG_DROP_COUNT] ||
-                        reg_write[REG_EARLY_COUNT] || reset_hold;
+                        reg_write[REG_EARLY_COUNT] || lost_seen || lost_write || reset_hold;
 
   clock_gate u_count_gate (
     .clk(clk),
@@ -230,12 +251,16 @@ module csr (
 
   // An event in the cycle of a clear is kept: the bit stays set and the
   // counter restarts at 1.
+  assign peak_lost_sum = {1'b0, peak_lost} + {12'h000, lost_seen_amount};
+
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       status <= '0;
+      status_lost <= 1'b0;
       frame_count <= '0;
       drop_count <= '0;
       early_count <= '0;
+      peak_lost <= '0;
     end else begin
       if (reg_write[REG_STATUS]) begin
         status <= (status & ~req_wdata[2:0]) | {frame_seen, early_seen, drop_seen};
@@ -243,6 +268,12 @@ module csr (
         status <= status | {frame_seen, early_seen, drop_seen};
       end
 
+      if (reg_write[REG_STATUS]) begin
+        status_lost <= (status_lost && !req_wdata[4]) || lost_seen;
+      end else begin
+        status_lost <= status_lost || lost_seen;
+      end
+
       if (reg_write[REG_FRAME_COUNT]) begin
         frame_count <= {31'h0, frame_seen};
       end else if (frame_seen) begin
@@ -260,6 +291,13 @@ module csr (
       end else if (early_seen && early_count != 16'hFFFF) begin
         early_count <= early_count + 16'd1;
       end
+
+      // The lost count adds up to 29 at a time, so it saturates on the carry.
+      if (lost_write) begin
+        peak_lost <= lost_seen ? {11'h000, lost_seen_amount} : 16'h0000;
+      end else if (lost_seen) begin
+        peak_lost <= peak_lost_sum[16] ? 16'hFFFF : peak_lost_sum[15:0];
+      end
     end
   end
 
@@ -268,7 +306,7 @@ module csr (
     if (!rst_n) begin
       irq_core <= 1'b0;
     end else begin
-      irq_core <= |(status & irq_enable);
+      irq_core <= |(status & irq_enable) || (status_lost && irq_enable_lost);
     end
   end
 
diff --git a/rtl/peak_detect.sv b/rtl/peak_detect.sv
index e226f95..040f215 100644
--- a/rtl/peak_detect.sv
+++ b/rtl/peak_detect.sv
@@ -17,12 +17,15 @@ module peak_detect #(
   output logic         w0_en,
   output logic [5:0]   w0_addr,
   output logic [23:0]  w0_data,
-  output logic         frame_detected
+  output logic         frame_detected,
+  output logic         lost_valid,
+  output logic [4:0]   lost_amount
 );
 
   localparam int LANES = 4;
   localparam int SOURCES = PEAK_DEPTH + LANES;
   localparam int RANK_BITS = $clog2(PEAK_DEPTH);
+  localparam int FOUND_BITS = 6;
 
   // Register the lane words
   logic         in_valid;
@@ -318,6 +321,29 @@ module peak_detect #(
     end
   end
 
+  // Count the peaks of the beam
+  // Every slot with a nonzero power holds one peak, since a peak lies above the threshold.
+  logic [2:0]            group_found;
+  logic [FOUND_BITS-1:0] found_sum;
+  logic [FOUND_BITS-1:0] found_count;
+
+  always_comb begin
+    group_found = '0;
+    for (int i = 0; i < LANES; i++) begin
+      group_found = group_found + 3'(group_power[i] != 16'h0000);
+    end
+  end
+
+  assign found_sum = (group_first ? '0 : found_count) + FOUND_BITS'(group_found);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      found_count <= '0;
+    end else if (group_valid) begin
+      found_count <= found_sum;
+    end
+  end
+
   // Write the finished list on W0
   logic [15:0]          done_power [PEAK_DEPTH];
   logic [5:0]           done_bin [PEAK_DEPTH];
@@ -325,6 +351,7 @@ module peak_detect #(
   logic                 writing;
   logic [RANK_BITS-1:0] write_rank;
   logic                 frame_write;
+  logic [FOUND_BITS-1:0] done_found;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -342,6 +369,14 @@ module peak_detect #(
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      done_found <= '0;
+    end else if (group_valid && group_last) begin
+      done_found <= found_sum;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       writing <= 1'b0;
@@ -374,4 +409,21 @@ module peak_detect #(
     end
   end
 
+  // Report the lost peaks with the beam's last rank
+  logic last_rank;
+
+  assign last_rank = writing && !clear && write_rank == RANK_BITS'(PEAK_DEPTH - 1);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_valid <= 1'b0;
+      lost_amount <= '0;
+    end else begin
+      lost_valid <= last_rank && done_found > FOUND_BITS'(PEAK_DEPTH);
+      if (last_rank) begin
+        lost_amount <= 5'(done_found - FOUND_BITS'(PEAK_DEPTH));
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/wetland_demux.sv b/rtl/wetland_demux.sv
index 6b64663..0476382 100644
--- a/rtl/wetland_demux.sv
+++ b/rtl/wetland_demux.sv
@@ -176,6 +176,8 @@ module wetland_demux #(
   logic         early_strobe;
   logic         drop;
   logic         frame_end;
+  logic         lost_valid;
+  logic [4:0]   lost_amount;
   logic         assign_busy;
 
   csr u_csr (
@@ -206,6 +208,8 @@ module wetland_demux #(
     .early_strobe(early_strobe),
     .drop(drop),
     .frame_end(frame_end),
+    .lost_valid(lost_valid),
+    .lost_amount(lost_amount),
     .assign_busy(assign_busy),
     .irq_core(irq_core)
   );
@@ -378,7 +382,9 @@ module wetland_demux #(
     .w0_en(w0_en),
     .w0_addr(w0_addr),
     .w0_data(w0_data),
-    .frame_detected(frame_detected)
+    .frame_detected(frame_detected),
+    .lost_valid(lost_valid),
+    .lost_amount(lost_amount)
   );
 
   peak_table #(
