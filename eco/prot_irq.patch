diff --git a/rtl/dme_regs.sv b/rtl/dme_regs.sv
index 0089bb3..8923787 100644
--- a/rtl/dme_regs.sv
+++ b/rtl/dme_regs.sv
@@ -87,9 +87,10 @@ module dme_regs (
   logic        write_strobe;
   logic [31:0] read_value;
   logic [31:0] read_data;
-  logic [2:0]  control;
+  logic [3:0]  control;
   logic        ue_irq_en;
   logic        ce_irq_en;
+  logic        prot_irq_en;
   logic        ecc_clear;
   logic        ecc_ce;
   logic        ecc_ue;
@@ -268,15 +269,16 @@ module dme_regs (
   // control and throttle
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
-      control <= 3'd0;
+      control <= 4'd0;
     end else if (write_strobe & (access_address == OFFSET_CTRL)) begin
-      control <= access_data[2:0];
+      control <= access_data[3:0];
     end
   end
 
   assign demote_en = control[0];
   assign ue_irq_en = control[1];
   assign ce_irq_en = control[2];
+  assign prot_irq_en = control[3];
 
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
@@ -327,7 +329,7 @@ module dme_regs (
     if (!rst_n_sync) begin
       irq_core <= 1'b0;
     end else begin
-      irq_core <= (ecc_ue & ue_irq_en) | (ecc_ce & ce_irq_en);
+      irq_core <= (ecc_ue & ue_irq_en) | (ecc_ce & ce_irq_en) | ((prot_answer | prot_ack) & prot_irq_en);
     end
   end
 
@@ -378,7 +380,7 @@ module dme_regs (
   always_comb begin
     read_value = 32'd0;
     if (access_address == OFFSET_CTRL) begin
-      read_value = {29'd0, control};
+      read_value = {28'd0, control};
     end else if (access_address == OFFSET_THROTTLE) begin
       read_value = {24'd0, throttle_gap};
     end else if (access_address == OFFSET_STATUS) begin
