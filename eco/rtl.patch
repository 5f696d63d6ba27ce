diff -Nru a/rtl/ctrl.sv b/rtl/ctrl.sv
--- a/rtl/ctrl.sv
+++ b/rtl/ctrl.sv
@@ -39,7 +39,8 @@
   output logic               slope_coef_ack,
   output logic [31:0]        coef_rdata,
   input  logic [3:0]         tap_index,
-  output logic [23:0]        tap_value
+  output logic [23:0]        tap_value,
+  output logic [63:0]        element_mask
 );
 
   // SPI SLAVE
@@ -293,6 +294,20 @@
     end
   end
 
+  // ELEMENT MASK
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      element_mask <= '0;
+    end else begin
+      if (csr_write && write_addr == 10'h00A) begin
+        element_mask[31:0] <= write_data;
+      end
+      if (csr_write && write_addr == 10'h00B) begin
+        element_mask[63:32] <= write_data;
+      end
+    end
+  end
+
   // PING SEQUENCER
   logic window_open;
   logic line_busy;
@@ -412,6 +427,8 @@
         10'h006: csr_value = {16'd0, perf_range};
         10'h007: csr_value = {24'd0, perf_latency};
         10'h008: csr_value = {16'd0, line_count};
+        10'h00A: csr_value = element_mask[31:0];
+        10'h00B: csr_value = element_mask[63:32];
         default: csr_value = '0;
       endcase
     end
diff -Nru a/rtl/simcoe_bf.sv b/rtl/simcoe_bf.sv
--- a/rtl/simcoe_bf.sv
+++ b/rtl/simcoe_bf.sv
@@ -226,18 +226,21 @@
   logic [7:0]       bank_rd_en;
   logic [7:0][7:0]  bank_rd_addr;
   logic [7:0][31:0] bank_data;
+  logic [63:0]      element_mask;
 
   for (genvar j = 0; j < 8; j++) begin : g_bank
     snap_bank u_bank (
-      .core_clk   (core_clk_root),
-      .seq_clk    (seq_clk),
-      .core_rst_n (core_rst_n),
-      .rd_en      (bank_rd_en[j]),
-      .rd_addr    (bank_rd_addr[j]),
-      .wr_en      (bank_wr_en[j]),
-      .wr_addr    (bank_wr_addr),
-      .wr_data    (bank_wr_data),
-      .rd_data    (bank_data[j])
+      .core_clk     (core_clk_root),
+      .seq_clk      (seq_clk),
+      .core_rst_n   (core_rst_n),
+      .rd_en        (bank_rd_en[j]),
+      .rd_addr      (bank_rd_addr[j]),
+      .wr_en        (bank_wr_en[j]),
+      .wr_addr      (bank_wr_addr),
+      .wr_data      (bank_wr_data),
+      .element_mask ({element_mask[56 + j], element_mask[48 + j], element_mask[40 + j], element_mask[32 + j],
+                      element_mask[24 + j], element_mask[16 + j], element_mask[8 + j], element_mask[j]}),
+      .rd_data      (bank_data[j])
     );
   end
 
@@ -514,7 +517,8 @@
     .slope_coef_ack  (slope_coef_ack),
     .coef_rdata      (coef_rdata),
     .tap_index       (tap_index),
-    .tap_value       (tap_value)
+    .tap_value       (tap_value),
+    .element_mask    (element_mask)
   );
 
 endmodule
diff -Nru a/rtl/snap_bank.sv b/rtl/snap_bank.sv
--- a/rtl/snap_bank.sv
+++ b/rtl/snap_bank.sv
@@ -10,6 +10,7 @@
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
   input  logic [31:0] wr_data,
+  input  logic [7:0]  element_mask,       // bit k for element 8k + j of bank j
   output logic [31:0] rd_data
 );
 
@@ -18,6 +19,7 @@
   logic        access_write;
   logic [7:0]  access_addr;
   logic [31:0] access_data;
+  logic        access_mask;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -40,18 +42,23 @@
   always_ff @(posedge core_clk) begin
     if (wr_en && !rd_en) begin
       access_data <= wr_data;
+      access_mask <= element_mask[wr_addr[7:5]];
     end
   end
 
   // SRAM, EDGE 2
+  // The word is zeroed after the address register, to leave the closed path into that register as it is.
+  logic [31:0] sram_wdata;
   logic [31:0] sram_rdata;
 
+  assign sram_wdata = access_mask ? 32'd0 : access_data;
+
   sram_256x32 u_sram (
     .clk    (core_clk),
     .enable (access),
     .write  (access_write),
     .addr   (access_addr),
-    .wdata  (access_data),
+    .wdata  (sram_wdata),
     .wmask  (32'hffff_ffff),
     .rdata  (sram_rdata)
   );
