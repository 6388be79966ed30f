diff -ruN a/rtl/mmu_miss_path.sv b/rtl/mmu_miss_path.sv
--- a/rtl/mmu_miss_path.sv
+++ b/rtl/mmu_miss_path.sv
@@ -32,6 +32,7 @@
   output logic invalidate_done,
   output logic invalidate_busy,
   output logic [6:0] fault_count,
+  output logic fault_retried,
   output fault_record_t fault_head,
   input  logic fault_pop,
   output logic event_l2_lookup,
@@ -318,6 +319,7 @@
     .fill_entry(fill_entry_shared),
     .fill_epoch(fill_epoch_shared),
     .fault_write(fault_write),
+    .fault_retried(fault_retried),
     .fault_record(fault_record),
     .fault_full(fault_full),
     .older_entries(older_entries),
diff -ruN a/rtl/mmu_miss_queue.sv b/rtl/mmu_miss_queue.sv
--- a/rtl/mmu_miss_queue.sv
+++ b/rtl/mmu_miss_queue.sv
@@ -71,6 +71,7 @@
 
   // FAULTS
   output logic fault_write,
+  output logic fault_retried,
   output fault_record_t fault_record,
   input  logic fault_full,
 
@@ -493,6 +494,8 @@
   assign drain_in_order = sequence_number[drain_index] == head[drain_port];
   assign drain_fault = drain_outcome == OUTCOME_FAULT && drain_in_order && !fault_full;
   assign fault_write = drain_valid && drain_fault;
+  // A fault answered with retry and no record: it was drained because the fault buffer was full.
+  assign fault_retried = drain_valid && drain_outcome == OUTCOME_FAULT && !drain_fault;
 
   always_comb begin
     drain_response.outcome = drain_outcome == OUTCOME_FAULT && !drain_fault ? OUTCOME_RETRY : drain_outcome;
diff -ruN a/rtl/mmu_registers.sv b/rtl/mmu_registers.sv
--- a/rtl/mmu_registers.sv
+++ b/rtl/mmu_registers.sv
@@ -37,6 +37,7 @@
   input  logic invalidate_done,
   input  logic invalidate_busy,
   input  logic [6:0] fault_count,
+  input  logic fault_retried,
   input  fault_record_t fault_head,
   output logic fault_pop,
   input  logic event_l2_lookup,
@@ -66,7 +67,7 @@
   localparam logic [9:0] OFFSET_COUNT_CYCLES = 10'h013;
   localparam logic [9:0] OFFSET_COUNT_CLEAR = 10'h014;
 
-  localparam logic [31:0] VERSION = 32'h0001_0000;
+  localparam logic [31:0] VERSION = 32'h0001_0001;
 
   // Both sides talk through a four-phase request and acknowledge pair per
   // direction. The core side acts on a level, once, because it raises its
@@ -302,6 +303,23 @@
   assign invalidate_asid = inv_asid;
   assign invalidate_vpn = {inv_va_high, inv_va_low};
 
+  // FAULT-RETRY STATUS
+  // STATUS[3] is set when the miss queue answers a fault with retry and no record because the
+  // fault buffer is full, and cleared by a write of 1 to it in byte 0. A set and a clear at one
+  // edge leave it set. Only the core reset clears it.
+  logic status_fault_retried;
+  logic status_clear;
+
+  assign status_clear = write_effect & (write_offset == OFFSET_STATUS) & write_strobe[0] & write_data[3];
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      status_fault_retried <= 1'b0;
+    end else begin
+      status_fault_retried <= fault_retried | (status_fault_retried & ~status_clear);
+    end
+  end
+
   // PERFORMANCE COUNTERS
   always_ff @(posedge clk) begin
     if (!core_reset_n || count_clear) begin
@@ -333,7 +351,8 @@
       OFFSET_INV_ASID: read_value = {16'd0, inv_asid};
       OFFSET_INV_VA_LO: read_value = {inv_va_low, 12'd0};
       OFFSET_INV_VA_HI: read_value = {16'd0, inv_va_high};
-      OFFSET_STATUS: read_value = {17'd0, fault_count, 5'd0, irq_q, fault_pending, invalidate_busy | write_busy};
+      OFFSET_STATUS: read_value = {17'd0, fault_count, 4'd0, status_fault_retried, irq_q, fault_pending,
+                                    invalidate_busy | write_busy};
       OFFSET_FAULT_VA_LO: read_value = fault_pending ? fault_head.va[31:0] : '0;
       OFFSET_FAULT_VA_HI: read_value = fault_pending ? {fault_head.asid, fault_head.va[47:32]} : '0;
       OFFSET_FAULT_INFO: read_value = fault_pending ? {11'd0, fault_head.level, fault_head.cause, fault_head.user,
diff -ruN a/rtl/spindletree_mmu.sv b/rtl/spindletree_mmu.sv
--- a/rtl/spindletree_mmu.sv
+++ b/rtl/spindletree_mmu.sv
@@ -324,6 +324,7 @@
   logic invalidate_done;
   logic invalidate_busy;
   logic [6:0] fault_count;
+  logic fault_retried;
   fault_record_t fault_head;
   logic fault_pop;
   logic event_l2_lookup;
@@ -357,6 +358,7 @@
     .invalidate_done(invalidate_done),
     .invalidate_busy(invalidate_busy),
     .fault_count(fault_count),
+    .fault_retried(fault_retried),
     .fault_head(fault_head),
     .fault_pop(fault_pop),
     .event_l2_lookup(event_l2_lookup),
@@ -408,6 +410,7 @@
     .invalidate_done(invalidate_done),
     .invalidate_busy(invalidate_busy),
     .fault_count(fault_count),
+    .fault_retried(fault_retried),
     .fault_head(fault_head),
     .fault_pop(fault_pop),
     .event_l2_lookup(event_l2_lookup),
