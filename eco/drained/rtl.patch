--- a/rtl/top/mud_apb_regs.sv
+++ b/rtl/top/mud_apb_regs.sv
@@ -25,7 +25,8 @@
   input  logic        mbist_fail,
   input  logic [6:0]  mbist_fail_mem,
   input  logic [15:0] slot_count,
-  input  logic [6:0]  free_slots
+  input  logic [6:0]  free_slots,
+  input  logic        det_idle
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4D554401;
@@ -54,11 +55,12 @@
   logic [3:0]  new_symbols;
   logic [8:0]  eighths;
   logic [1:0]  remainder_three;
-  logic [4:0]  status;
-  logic [4:0]  status_set;
-  logic [4:0]  status_clear;
-  logic [4:0]  irq_en;
+  logic [5:0]  status;
+  logic [5:0]  status_set;
+  logic [5:0]  status_clear;
+  logic [5:0]  irq_en;
   logic        mbist_done_q;
+  logic        det_idle_q;
 
   assign word = reg_addr[11:2];
 
@@ -116,7 +118,7 @@
       slot_symbols <= 4'd14;
       rho <= {5'd16, 12'h100};
       gamma <= 8'h80;
-      irq_en <= 5'd0;
+      irq_en <= 6'd0;
       mbist_start <= 1'b0;
     end else begin
       mbist_start <= write_ok && (word == ADDR_MBIST_CTRL) && reg_wdata[0];
@@ -131,23 +133,27 @@
       if (write_ok && word == ADDR_GAMMA)
         gamma <= reg_wdata[7:0];
       if (write_ok && word == ADDR_IRQ_EN)
-        irq_en <= reg_wdata[4:0];
+        irq_en <= reg_wdata[5:0];
     end
   end
 
   // Set and clear the status bits, with a hardware set winning over a clearing write
-  assign status_set = {mbist_done && !mbist_done_q && mbist_fail, mbist_done && !mbist_done_q, chn_index_err, chn_last_err, smp_last_err};
-  assign status_clear = (write_ok && word == ADDR_STATUS) ? reg_wdata[4:0] : 5'd0;
+  assign status_set = {det_idle && !det_idle_q, mbist_done && !mbist_done_q && mbist_fail, mbist_done && !mbist_done_q, chn_index_err, chn_last_err, smp_last_err};
+  assign status_clear = (write_ok && word == ADDR_STATUS) ? reg_wdata[5:0] : 6'd0;
 
+  // Reset the previous idle value high, because the detector is idle from reset
+  // on and DRAINED marks only a drain after traffic.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      status <= 5'd0;
+      status <= 6'd0;
       mbist_done_q <= 1'b0;
+      det_idle_q <= 1'b1;
       reg_irq <= 1'b0;
     end else begin
       status <= (status & ~status_clear) | status_set;
       mbist_done_q <= mbist_done;
-      reg_irq <= ((status & irq_en) != 5'd0);
+      det_idle_q <= det_idle;
+      reg_irq <= ((status & irq_en) != 6'd0);
     end
   end
 
@@ -159,8 +165,8 @@
       ADDR_SLOT_CFG:     read_value = {12'd0, slot_symbols, 4'd0, slot_subcarriers};
       ADDR_RHO:          read_value = {11'd0, rho[16:12], 4'd0, rho[11:0]};
       ADDR_GAMMA:        read_value = {24'd0, gamma};
-      ADDR_STATUS:       read_value = {27'd0, status};
-      ADDR_IRQ_EN:       read_value = {27'd0, irq_en};
+      ADDR_STATUS:       read_value = {26'd0, status};
+      ADDR_IRQ_EN:       read_value = {26'd0, irq_en};
       ADDR_MBIST_STATUS: read_value = {17'd0, mbist_done ? mbist_fail_mem : 7'd0, 4'd0, mbist_done && mbist_fail, mbist_done, mbist_busy, mbist_pending};
       ADDR_SLOT_COUNT:   read_value = {16'd0, slot_count};
       ADDR_FREE_SLOTS:   read_value = {25'd0, free_slots};
--- a/rtl/top/mud_top.sv
+++ b/rtl/top/mud_top.sv
@@ -334,6 +334,7 @@
   logic [6:0]  mbist_fail_mem;
   logic [15:0] slot_count;
   logic [6:0]  free_count;
+  logic        det_idle;
   logic        reg_access;
   logic        reg_write;
   logic [11:0] reg_addr;
@@ -391,7 +392,8 @@
     .mbist_fail       (mbist_fail),
     .mbist_fail_mem   (mbist_fail_mem),
     .slot_count       (slot_count),
-    .free_slots       (free_count)
+    .free_slots       (free_count),
+    .det_idle         (det_idle)
   );
 
   // Test access and memory test
@@ -400,7 +402,6 @@
   logic         tap_select;
   logic         tap_acknowledge;
   logic         mbist_hold;
-  logic         det_idle;
   logic         cluster_bist_start;
   logic         cluster_bist_abort;
   logic         gain_bist_en;
