diff --git a/rtl/mmu_registers.sv b/rtl/mmu_registers.sv
index 0196a36..25a39e2 100644
--- a/rtl/mmu_registers.sv
+++ b/rtl/mmu_registers.sv
@@ -67,7 +67,7 @@ module mmu_registers
   localparam logic [9:0] OFFSET_COUNT_CYCLES = 10'h013;
   localparam logic [9:0] OFFSET_COUNT_CLEAR = 10'h014;
 
-  localparam logic [31:0] VERSION = 32'h0001_0001;
+  localparam logic [31:0] VERSION = 32'h0001_0003;
 
   // Both sides talk through a four-phase request and acknowledge pair per
   // direction. The core side acts on a level, once, because it raises its
@@ -194,14 +194,17 @@ module mmu_registers
   end
 
   // INTERRUPT
+  // Raised by a pending fault record under IRQ_ENABLE, or by FAULT_RETRIED under RETRY_IRQ_ENABLE.
   logic irq_enable;
+  logic retry_irq_enable;
+  logic status_fault_retried;
   logic irq_q;
 
   always_ff @(posedge axi_clk) begin
     if (!axi_reset_n) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= irq_enable & (fault_count != '0);
+      irq_q <= (irq_enable & (fault_count != '0)) | (retry_irq_enable & status_fault_retried);
     end
   end
 
@@ -281,6 +284,7 @@ module mmu_registers
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       irq_enable <= 1'b0;
+      retry_irq_enable <= 1'b0;
       context_base_low <= '0;
       context_base_high <= '0;
       inv_asid <= '0;
@@ -288,7 +292,10 @@ module mmu_registers
       inv_va_high <= '0;
     end else if (write_effect) begin
       case (write_offset)
-        OFFSET_CONTROL: irq_enable <= (irq_enable & ~write_bits[0]) | (write_data[0] & write_bits[0]);
+        OFFSET_CONTROL: begin
+          irq_enable <= (irq_enable & ~write_bits[0]) | (write_data[0] & write_bits[0]);
+          retry_irq_enable <= (retry_irq_enable & ~write_bits[1]) | (write_data[1] & write_bits[1]);
+        end
         OFFSET_CONTEXT_BASE_LO: context_base_low <= (context_base_low & ~write_bits[31:12]) | (write_data[31:12] & write_bits[31:12]);
         OFFSET_CONTEXT_BASE_HI: context_base_high <= (context_base_high & ~write_bits[11:0]) | (write_data[11:0] & write_bits[11:0]);
         OFFSET_INV_ASID: inv_asid <= (inv_asid & ~write_bits[15:0]) | (write_data[15:0] & write_bits[15:0]);
@@ -307,7 +314,6 @@ module mmu_registers
   // STATUS[3] is set when the miss queue answers a fault with retry and no record because the
   // fault buffer is full, and cleared by a write of 1 to it in byte 0. A set and a clear at one
   // edge leave it set. Only the core reset clears it.
-  logic status_fault_retried;
   logic status_clear;
 
   assign status_clear = write_effect & (write_offset == OFFSET_STATUS) & write_strobe[0] & write_data[3];
@@ -345,7 +351,7 @@ module mmu_registers
     read_value = '0;
     case (read_offset)
       OFFSET_VERSION: read_value = VERSION;
-      OFFSET_CONTROL: read_value = {31'd0, irq_enable};
+      OFFSET_CONTROL: read_value = {30'd0, retry_irq_enable, irq_enable};
       OFFSET_CONTEXT_BASE_LO: read_value = {context_base_low, 12'd0};
       OFFSET_CONTEXT_BASE_HI: read_value = {20'd0, context_base_high};
       OFFSET_INV_ASID: read_value = {16'd0, inv_asid};
