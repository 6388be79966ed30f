diff --git a/tb/mmu_reference.sv b/tb/mmu_reference.sv
index 98fe330..a2549bd 100644
--- a/tb/mmu_reference.sv
+++ b/tb/mmu_reference.sv
@@ -27,6 +27,12 @@ package mmu_reference;
 
   localparam bit [43:0] CONTEXT_TABLE_BYTES = 44'h80000;   // 65,536 ASIDs of 8 bytes
 
+  // REGISTER INTERFACE
+  localparam bit [31:0] REGISTER_VERSION = 32'h0001_0003;
+  localparam bit [31:0] CONTROL_FIELDS = 32'h0000_0003;       // IRQ_ENABLE, RETRY_IRQ_ENABLE
+  localparam int IRQ_RISE_CYCLES = 8;
+  localparam int IRQ_FALL_CYCLES = 4;
+
   // One answer that the reference allows for a request
   typedef struct {
     bit fault;
@@ -242,8 +248,74 @@ package mmu_reference;
     function bit certainly_clear(longint cleared_then);
       return possible_edge + 2 < cleared_then;
     endfunction
+
+    // For the interrupt, which follows the bit at every edge
+    function bit possibly_set();
+      return possible_edge >= 0 && possible_edge + 2 >= cleared_taken;
+    endfunction
+  endclass
+
+  // INTERRUPT ENABLES
+  // CONTROL[1:0] as the bench's writes leave them. Each field is unknown while a write to CONTROL is open
+  // and after a write that a core reset met, until CONTROL is read again.
+  class control_rule;
+    bit [1:0] enables = 2'b00;
+    bit [1:0] known = 2'b11;
+    int writes_open = 0;
+    int write_events = 0;
+
+    // Both fields are in byte 0, so wstrb[0] alone decides whether a write reaches them.
+    static function bit [1:0] written(bit [1:0] old, bit [31:0] data, bit [3:0] strobe);
+      return strobe[0] ? data[1:0] : old;
+    endfunction
+
+    function void write_begins();
+      writes_open++;
+      write_events++;
+    endfunction
+
+    function void write_ends(bit performed, bit certain, bit [31:0] data, bit [3:0] strobe);
+      writes_open--;
+      write_events++;
+      if (!certain)
+        known = 2'b00;
+      else if (performed)
+        enables = written(enables, data, strobe);
+    endfunction
+
+    function void core_reset();
+      enables = 2'b00;
+      known = 2'b11;
+    endfunction
+
+    // For a read with no write open or ended during it. The value read is kept either way.
+    function bit read_agrees(bit [1:0] value);
+      bit agrees = ((value ^ enables) & known) == 2'b00;
+      enables = value;
+      known = 2'b11;
+      return agrees;
+    endfunction
+
+    function bit may_be_set(int field);
+      return writes_open > 0 || !known[field] || enables[field];
+    endfunction
+
+    function bit surely_set(int field);
+      return writes_open == 0 && known[field] && enables[field];
+    endfunction
   endclass
 
+  // INTERRUPT
+  // irq_fault is (IRQ_ENABLE and a record held) or (RETRY_IRQ_ENABLE and FAULT_RETRIED), from one axi_clk
+  // flop, so STATUS[2] reads the same flop. A record is taken as possible whenever IRQ_ENABLE may be set.
+  function automatic bit irq_may_be_high(control_rule control, bit retried_possible);
+    return control.may_be_set(0) || (control.may_be_set(1) && retried_possible);
+  endfunction
+
+  function automatic bit retry_term_certain(control_rule control, fault_retried_rule retried);
+    return control.surely_set(1) && retried.certainly_set();
+  endfunction
+
   // PAGE TABLES
   // Tables are taken from their own region of physical memory, above the context table,
   // so that a walker read outside a live table is recognised as an error.
diff --git a/tb/spindletree_mmu_tb.sv b/tb/spindletree_mmu_tb.sv
index 602f716..488a1f0 100644
--- a/tb/spindletree_mmu_tb.sv
+++ b/tb/spindletree_mmu_tb.sv
@@ -36,7 +36,7 @@ module spindletree_mmu_tb;
   localparam bit [11:0] REG_COUNT_CYCLES = 12'h04C;
   localparam bit [11:0] REG_COUNT_CLEAR = 12'h050;
 
-  localparam bit [31:0] VERSION_VALUE = 32'h0001_0001;
+  localparam bit [31:0] VERSION_VALUE = REGISTER_VERSION;
   localparam bit [1:0] RESPONSE_OKAY = 2'd0;
   localparam bit [1:0] RESPONSE_SLVERR = 2'd2;
 
@@ -49,6 +49,9 @@ module spindletree_mmu_tb;
   localparam int WORKLOAD_WINDOW = 2000;
   localparam real WORKLOAD_GOAL = 3.4;
 
+  // Core cycles by which a clear or CONTROL write may start after a retry's own window, where they meet
+  localparam int MEET_MARGIN = 8;
+
   // PINS
   // State that the test procedures set and other processes read is marked public_flat_rw, since
   // release 5.046 of Verilator drops some stores to module variables made in loops of a class task.
@@ -353,11 +356,20 @@ module spindletree_mmu_tb;
   bit [63:0] previous_mem_swap;
 
   // REGISTER MODELS
-  bit irq_enable_model /* verilator public_flat_rw */;
-  longint irq_enable_cleared_cycle /* verilator public_flat_rw */;
+  control_rule control_model;
   fault_retried_rule retried_rule;
   longint last_master_cycle;
 
+  // INTERRUPT WATCH
+  // Edges as the monitor counts them
+  longint irq_free_until;                 // last edge at which irq_fault may still be high
+  longint retry_term_since;               // retry term certain since this edge, or -1
+  longint irq_rise_edge;
+  longint irq_fall_edge;
+  longint bvalid_edge;                    // first edge with axi_bvalid high for the latest write
+  bit irq_before;
+  bit bvalid_before;
+
   // WORKLOAD MEASUREMENT
   bit workload_phase /* verilator public_flat_rw */;
   longint workload_first_cycle /* verilator public_flat_rw */;
@@ -379,6 +391,7 @@ module spindletree_mmu_tb;
   logic [2:0] axi_previous_readies;
   bit axi_previous_known;
   longint aw_taken_cycle;
+  longint w_taken_cycle;
   longint ar_taken_cycle;
 
   // AXI4-LITE MASTER STATE
@@ -411,7 +424,6 @@ module spindletree_mmu_tb;
   int rready_percent /* verilator public_flat_rw */;
   int axi_delay_max /* verilator public_flat_rw */;
   int data_delay_override /* verilator public_flat_rw */;
-  bit control_write_pending /* verilator public_flat_rw */;
 
   bit previous_b_stall;
   bit [1:0] previous_bresp;
@@ -682,7 +694,7 @@ module spindletree_mmu_tb;
         last_fault_serial[port] = 0;
       end
       records_in_buffer = 0;
-      irq_enable_model = 1'b0;
+      control_model.core_reset();
       retried_rule.core_reset(cycle);
       context_base_register = 44'h0;
       window_images.delete();
@@ -881,9 +893,13 @@ module spindletree_mmu_tb;
       bit memory_busy_then [WALKERS];
       int memory_serial_then [WALKERS];
       bit clearing = address[11:2] == REG_STATUS[11:2] && command.strobe[0] && command.data[3];
+      bit control = address[11:2] == REG_CONTROL[11:2];
+      longint reset_edge = core_reset_edge;
 
       if (clearing)
         retried_rule.clear_begins();
+      if (control)
+        control_model.write_begins();
       if (command.data_delay >= 0)
         data_delay = command.data_delay;
       transfer = '{completed: 1'b0, response: 2'd0, data: 32'h0, first_taken_cycle: 0, taken_cycle: 0,
@@ -949,6 +965,11 @@ module spindletree_mmu_tb;
       if (clearing)
         retried_rule.clear_ends(transfer.completed && transfer.response == RESPONSE_OKAY, transfer.taken_cycle,
                                 transfer.response_cycle);
+
+      // A write cut off by a register-port reset is still performed once its address and data were taken
+      if (control)
+        control_model.write_ends(transfer.completed ? transfer.response == RESPONSE_OKAY : address_done && data_done,
+                                 core_reset_edge == reset_edge, command.data, command.strobe);
     endtask
 
     static task perform_read(input command_t command, output transfer_t transfer);
@@ -959,6 +980,8 @@ module spindletree_mmu_tb;
       longint retried_cleared = retried_rule.cleared_taken;
       int clear_events = retried_rule.clear_events;
       longint reset_edge = core_reset_edge;
+      int control_events = control_model.write_events;
+      bit [1:0] irq_seen = 2'b00;
 
       transfer = '{completed: 1'b0, response: 2'd0, data: 32'h0, first_taken_cycle: 0, taken_cycle: 0,
                    presented_cycle: 0,
@@ -975,6 +998,7 @@ module spindletree_mmu_tb;
         if (axi_arvalid && axi_arready) begin
           address_done = 1'b1;
           transfer.first_taken_cycle = cycle;
+          irq_seen[irq_fault === 1'b1] = 1'b1;
         end
         if (master_reset_now())
           break;
@@ -990,6 +1014,8 @@ module spindletree_mmu_tb;
         wait_master_edge();
         if (master_reset_now())
           break;
+        if (transfer.presented_cycle == 0)
+          irq_seen[irq_fault === 1'b1] = 1'b1;
         if (axi_rvalid && transfer.presented_cycle == 0)
           transfer.presented_cycle = cycle;
         if (axi_rvalid && axi_rready) begin
@@ -1012,8 +1038,30 @@ module spindletree_mmu_tb;
           core_reset_edge == reset_edge)
         check_fault_retried(transfer.data, retried_set && clear_events == retried_rule.clear_events,
                             retried_cleared);
+
+      // STATUS[2] is the pin's flop, so it must agree with a pin that held still from address to data
+      if (transfer.completed && transfer.response == RESPONSE_OKAY && address[11:2] == REG_STATUS[11:2] &&
+          irq_seen != 2'b11 && transfer.data[2] != irq_seen[1])
+        fail($sformatf("STATUS %h: bit 2 differs from irq_fault, which stayed %b while it was read", transfer.data,
+                       irq_seen[1]));
+
+      if (transfer.completed && transfer.response == RESPONSE_OKAY && address[11:2] == REG_CONTROL[11:2] &&
+          core_reset_edge == reset_edge && control_events == control_model.write_events &&
+          control_model.writes_open == 0)
+        check_control(transfer.data);
     endtask
 
+    static function void check_control(bit [31:0] data);
+      bit [1:0] enables = control_model.enables;
+      bit [1:0] known = control_model.known;
+      if ((data & ~CONTROL_FIELDS) != 0)
+        fail($sformatf("CONTROL reads %h, with bits above RETRY_IRQ_ENABLE set", data));
+      if (!control_model.read_agrees(data[1:0]))
+        fail($sformatf("CONTROL reads %h, expected IRQ_ENABLE %s and RETRY_IRQ_ENABLE %s", data,
+                       known[0] ? $sformatf("%b", enables[0]) : "either",
+                       known[1] ? $sformatf("%b", enables[1]) : "either"));
+    endfunction
+
     static task register_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                   output transfer_t transfer);
       int ticket = next_ticket++;
@@ -1045,19 +1093,9 @@ module spindletree_mmu_tb;
 
     static task write_register(input bit [11:0] address, input bit [31:0] data);
       transfer_t transfer;
-      bit control = address[11:2] == REG_CONTROL[11:2];
-      if (control)
-        control_write_pending = 1'b1;
       register_write(address, data, 4'hF, transfer);
       if (!transfer.completed)
         fail($sformatf("write of %h to %h got no response", data, address));
-      else if (transfer.response == RESPONSE_OKAY && control) begin
-        if (irq_enable_model && !data[0])
-          irq_enable_cleared_cycle = cycle;
-        irq_enable_model = data[0];
-      end
-      if (control)
-        control_write_pending = 1'b0;
     endtask
 
     static task read_register(input bit [11:0] address, output bit [31:0] data);
@@ -1374,6 +1412,36 @@ module spindletree_mmu_tb;
       join_none
     endtask
 
+    // Pages that allow every access, shared out to the ports' pools, so that traffic never faults
+    static function void make_clean_pages(bit [15:0] asid);
+      page_t page;
+      for (int i = 0; i < 16; i++) begin
+        page = '{asid: asid, va: make_va(30 + i / 4, 5, 6, i, 0), two_megabyte: 1'b0};
+        void'(tables.map_small(asid, page.va, data_ppn(), FLAG_WRITABLE | FLAG_USER));
+        port_pool[i % PORTS].push_back(page);
+      end
+    endfunction
+
+    static function void forget_clean_pages();
+      for (int port = 0; port < PORTS; port++)
+        port_pool[port].delete();
+    endfunction
+
+    // A read and a write offered together, as soon as the master may offer them
+    static task register_pair(input bit [11:0] read_address, input bit [11:0] write_address, input bit [31:0] data,
+                              input bit [3:0] strobe, output transfer_t read, output transfer_t written);
+      fork
+        register_read(read_address, read);
+        register_write(write_address, data, strobe, written);
+      join
+      if (!read.completed || read.response != RESPONSE_OKAY)
+        fail($sformatf("%s: read of %h answered %0d, completed %b", case_names, read_address, read.response,
+                       read.completed));
+      if (!written.completed || written.response != RESPONSE_OKAY)
+        fail($sformatf("%s: write to %h answered %0d, completed %b", case_names, write_address, written.response,
+                       written.completed));
+    endtask
+
     // SCOREBOARD QUERIES
     static function int swaps_at(bit [43:0] address, longint since);
       int count = 0;
@@ -1901,6 +1969,11 @@ module spindletree_mmu_tb;
       retried_phase_case();
       retried_held_case(asid);
       retried_full_queue_case();
+      retry_interrupt_enables_case();
+      retry_interrupt_phase_case();
+      clear_meets_set_case();
+      control_meets_set_case();
+      write_control(2'b01);
       drain_records(40000);
 
       // Miss queue full
@@ -1974,6 +2047,50 @@ module spindletree_mmu_tb;
         fail($sformatf("%s: STATUS[3] reads %b, expected %b (STATUS %h)", what, status[3], expected, status));
     endtask
 
+    // RETRY INTERRUPT
+    static function bit [31:0] status_value(int records, bit irq, bit retried);
+      return {17'h0, 7'(records), 4'h0, retried, irq, records != 0, 1'b0};
+    endfunction
+
+    static task write_control(bit [1:0] enables);
+      write_register(REG_CONTROL, {30'h0, enables});
+    endtask
+
+    // The last edge at which the write just answered can have taken effect
+    static function longint written_edge();
+      return bvalid_edge - 1;
+    endfunction
+
+    // The bounds count from edge 'since', the retry return's edge or the last edge at which a write can have
+    // taken effect. The pin is judged at the edge after the bound.
+    static task expect_irq_rise(longint since, string what);
+      longint due = since + IRQ_RISE_CYCLES + 1;
+      while (cycle <= due)
+        @(posedge clk);
+      if (irq_fault !== 1'b1 || irq_rise_edge > due || irq_fall_edge > irq_rise_edge)
+        fail($sformatf("%s: irq_fault %b, last rise at cycle %0d, expected high from cycle %0d", what, irq_fault,
+                       irq_rise_edge, due));
+    endtask
+
+    static task expect_irq_fall(longint since, string what);
+      longint due = since + IRQ_FALL_CYCLES + 1;
+      while (cycle <= due)
+        @(posedge clk);
+      if (irq_fault !== 1'b0 || irq_fall_edge > due || irq_rise_edge > irq_fall_edge)
+        fail($sformatf("%s: irq_fault %b, last fall at cycle %0d, expected low from cycle %0d", what, irq_fault,
+                       irq_fall_edge, due));
+    endtask
+
+    // High without a break from edge 'from' until after the fall bound of a write that dropped one term
+    static task expect_irq_held(longint from, longint since, string what);
+      longint due = since + IRQ_FALL_CYCLES + 1;
+      while (cycle <= due)
+        @(posedge clk);
+      if (irq_fault !== 1'b1 || irq_fall_edge >= from || irq_rise_edge >= from)
+        fail($sformatf("%s: irq_fault %b, fell at cycle %0d, expected high from cycle %0d on", what, irq_fault,
+                       irq_fall_edge, from));
+    endtask
+
     // Both ends of the window, with the fault buffer full: a retry returned before the clear was taken
     // is cleared, and one for a request taken after the clear's response is kept.
     static task retried_window_case();
@@ -2100,6 +2217,258 @@ module spindletree_mmu_tb;
       end_case();
     endtask
 
+    // Each enable alone and both together, against records held and FAULT_RETRIED set. The fault buffer is
+    // full at the start and at the end.
+    static task retry_interrupt_enables_case();
+      flight item;
+      longint from;
+
+      begin_case("retry_interrupt_each_enable");
+
+      // RETRY_IRQ_ENABLE alone
+      write_control(2'b10);
+      expect_irq_fall(written_edge(), "IRQ_ENABLE cleared with the fault buffer full");
+      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b0, 1'b0), "records held under RETRY_IRQ_ENABLE alone");
+      full_buffer_retry(0, make_va(160, 1, 2, 3, 0), item);
+      if (item != null)
+        expect_irq_rise(item.answer_cycle, "retry under RETRY_IRQ_ENABLE alone");
+      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b1), "retry under RETRY_IRQ_ENABLE alone");
+      clear_fault_retried();
+      expect_irq_fall(written_edge(), "FAULT_RETRIED cleared under RETRY_IRQ_ENABLE alone");
+      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b0, 1'b0), "cleared under RETRY_IRQ_ENABLE alone");
+
+      // IRQ_ENABLE alone
+      write_control(2'b01);
+      expect_irq_rise(written_edge(), "IRQ_ENABLE set with the fault buffer full");
+      full_buffer_retry(1, make_va(161, 1, 2, 3, 0), item);
+      wait_cycles(IRQ_RISE_CYCLES + 2);
+      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b1), "retry under IRQ_ENABLE alone");
+      from = cycle;
+      clear_fault_retried();
+      expect_irq_held(from, written_edge(), "FAULT_RETRIED cleared with records held under IRQ_ENABLE alone");
+      full_buffer_retry(1, make_va(162, 1, 2, 3, 0), item);
+      drain_records(40000);
+      expect_irq_fall(written_edge(), "last record popped with FAULT_RETRIED set under IRQ_ENABLE alone");
+      expect_register(REG_STATUS, status_value(0, 1'b0, 1'b1), "FAULT_RETRIED set under IRQ_ENABLE alone");
+
+      // Both
+      write_control(2'b11);
+      expect_irq_rise(written_edge(), "RETRY_IRQ_ENABLE set with FAULT_RETRIED set");
+      expect_register(REG_STATUS, status_value(0, 1'b1, 1'b1), "FAULT_RETRIED set under both enables");
+      fill_fault_buffer();
+      from = cycle;
+      clear_fault_retried();
+      expect_irq_held(from, written_edge(), "FAULT_RETRIED cleared with records held under both enables");
+      full_buffer_retry(2, make_va(163, 1, 2, 3, 0), item);
+      from = cycle;
+      drain_records(40000);
+      expect_irq_held(from, written_edge(), "last record popped with FAULT_RETRIED set under both enables");
+      expect_register(REG_STATUS, status_value(0, 1'b1, 1'b1), "records drained under both enables");
+
+      // RETRY_IRQ_ENABLE dropped by a write with FAULT_RETRIED set
+      write_control(2'b01);
+      expect_irq_fall(written_edge(), "RETRY_IRQ_ENABLE cleared with FAULT_RETRIED set");
+      expect_register(REG_STATUS, status_value(0, 1'b0, 1'b1), "RETRY_IRQ_ENABLE cleared with FAULT_RETRIED set");
+      write_control(2'b11);
+      expect_irq_rise(written_edge(), "RETRY_IRQ_ENABLE set again");
+      clear_fault_retried();
+      expect_irq_fall(written_edge(), "FAULT_RETRIED cleared under both enables with no record");
+      expect_register(REG_STATUS, 32'h0, "both enables, nothing to report");
+      write_control(2'b10);
+      fill_fault_buffer();
+      end_case();
+    endtask
+
+    // The retry term's rise after retry returns on both phases of clk_axi_en, each followed by a fall from
+    // the clear or from a write that clears RETRY_IRQ_ENABLE, in turn. The records held do not count, since
+    // IRQ_ENABLE is clear.
+    static task retry_interrupt_phase_case();
+      string phase_names [2] = '{"between axi_clk edges", "at an axi_clk edge"};
+      bit [1:0] phases [2] = '{2'b00, 2'b00};
+      bit on_axi_edge;
+      bit by_control;
+      flight item;
+
+      begin_case("retry_interrupt_bounds_on_each_axi_clk_phase");
+      l2_latency_min = 4;
+      l2_latency_max = 4;
+      for (int trial = 0; trial < 8; trial++) begin
+        by_control = trial[0];
+        wait_master_edge();
+        wait_cycles(trial / 2);
+        full_buffer_retry(3, make_va(170 + trial, 1, 2, 3, 0), item);
+        if (item == null)
+          continue;
+        on_axi_edge = ((item.answer_cycle - last_master_cycle) & 1) == 0;
+        phases[by_control][on_axi_edge] = 1'b1;
+        expect_irq_rise(item.answer_cycle, $sformatf("retry returned %s", phase_names[on_axi_edge]));
+        note($sformatf("%s: retry returned %s, irq_fault rose %0d cycles after the return", case_names,
+                       phase_names[on_axi_edge], irq_rise_edge - item.answer_cycle));
+        if (by_control) begin
+          write_control(2'b00);
+          expect_irq_fall(written_edge(), $sformatf("RETRY_IRQ_ENABLE cleared after a retry returned %s",
+                                                    phase_names[on_axi_edge]));
+          note($sformatf("%s: irq_fault fell %0d cycles after the CONTROL write's response", case_names,
+                         irq_fall_edge - bvalid_edge));
+          clear_fault_retried();
+          write_control(2'b10);
+        end else begin
+          clear_fault_retried();
+          expect_irq_fall(written_edge(), $sformatf("FAULT_RETRIED cleared after a retry returned %s",
+                                                    phase_names[on_axi_edge]));
+          note($sformatf("%s: irq_fault fell %0d cycles after the clear's response", case_names,
+                         irq_fall_edge - bvalid_edge));
+        end
+      end
+      if (phases[0] != 2'b11 || phases[1] != 2'b11)
+        fail($sformatf("%s: retries returned on one phase of clk_axi_en only (%b before clears, %b before writes)",
+                       case_names, phases[0], phases[1]));
+      l2_latency_min = 2;
+      l2_latency_max = 12;
+      end_case();
+    endtask
+
+    // Core cycles from a retry's request being taken to its return, with the L2 latency fixed
+    static task retry_window(int port, bit [47:0] va, output int length);
+      flight item;
+      full_buffer_retry(port, va, item);
+      length = item == null ? 0 : int'(item.answer_cycle - item.taken_cycle);
+      clear_fault_retried();
+      wait_cycles(IRQ_FALL_CYCLES + 4);
+    endtask
+
+    // A clear against a retry, started one core cycle apart in turn, from a retry that returns before the clear
+    // is taken to one taken after the clear's response. Some trial sets and clears the bit at one edge. In
+    // window order the outcome is fixed, and where the windows overlap either may stand. irq_fault follows the
+    // bit, with RETRY_IRQ_ENABLE set.
+    static task clear_meets_set_case();
+      string order_names [3] = '{"retry returned before the clear was taken", "windows overlap",
+                                 "retry taken after the clear's response"};
+      int outcomes [3][2];
+      int order;
+      int length;
+      bit [31:0] status;
+      longint clear_taken;
+      longint clear_answered;
+      transfer_t transfer;
+      flight item;
+
+      begin_case("fault_retried_clear_meets_set");
+      foreach (outcomes[i, j])
+        outcomes[i][j] = 0;
+      axi_delay_max = 0;
+      l2_latency_min = 4;
+      l2_latency_max = 4;
+      retry_window(0, make_va(200, 1, 2, 3, 0), length);
+      note($sformatf("%s: a retry returns %0d cycles after its request is taken", case_names, length));
+      for (int offset = -length - MEET_MARGIN; offset <= MEET_MARGIN; offset++) begin
+        clear_fault_retried();
+        wait_cycles(IRQ_FALL_CYCLES + 4);
+        wait_master_edge();
+        fork
+          begin
+            wait_cycles(offset > 0 ? offset : 0);
+            full_buffer_retry(0, make_va(200, 1, 2, 3, 0), item);
+          end
+          begin
+            wait_cycles(offset < 0 ? -offset : 0);
+            register_write(REG_STATUS, 32'h0000_0008, 4'b0001, transfer);
+            clear_taken = aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;
+            clear_answered = bvalid_edge;
+          end
+        join
+        if (item == null)
+          continue;
+        wait_cycles(IRQ_RISE_CYCLES + 2);
+        read_register(REG_STATUS, status);
+        order = item.answer_cycle <= clear_taken ? 0 : item.taken_cycle >= clear_answered ? 2 : 1;
+        outcomes[order][status[3]]++;
+        trace($sformatf("%s: offset %0d, retry %0d to %0d, clear %0d to %0d, STATUS[3] %b", case_names, offset,
+                        item.taken_cycle, item.answer_cycle, clear_taken, clear_answered, status[3]));
+        if (order == 0 && status[3])
+          fail($sformatf("%s: FAULT_RETRIED set after a clear taken at cycle %0d, with the retry returned at %0d",
+                         case_names, clear_taken, item.answer_cycle));
+        if (order == 2 && !status[3])
+          fail($sformatf("%s: FAULT_RETRIED clear after a retry taken at cycle %0d, with the clear answered at %0d",
+                         case_names, item.taken_cycle, clear_answered));
+        if (irq_fault !== status[3])
+          fail($sformatf("%s: irq_fault %b with FAULT_RETRIED %b and RETRY_IRQ_ENABLE set", case_names, irq_fault,
+                         status[3]));
+      end
+      foreach (order_names[i]) begin
+        note($sformatf("%s: %s: %0d trials left the bit set, %0d cleared", case_names, order_names[i],
+                       outcomes[i][1], outcomes[i][0]));
+        if (outcomes[i][0] + outcomes[i][1] == 0)
+          fail($sformatf("%s: no trial with the %s", case_names, order_names[i]));
+      end
+      clear_fault_retried();
+      axi_delay_max = 1;
+      l2_latency_min = 2;
+      l2_latency_max = 12;
+      end_case();
+    endtask
+
+    // A CONTROL write against a retry, started one core cycle apart in turn across the retry's window. The write
+    // takes effect and the bit is set whatever their order, so irq_fault follows the new RETRY_IRQ_ENABLE.
+    static task control_meets_set_case();
+      bit [1:0] old_enables;
+      bit [1:0] new_enables;
+      longint effect_edge;
+      longint written_taken;
+      int length;
+      int overlaps = 0;
+      flight item;
+
+      begin_case("control_write_meets_set");
+      axi_delay_max = 0;
+      l2_latency_min = 4;
+      l2_latency_max = 4;
+      retry_window(1, make_va(210, 1, 2, 3, 0), length);
+      for (int offset = -length - MEET_MARGIN; offset <= MEET_MARGIN; offset++) begin
+        for (int enabling = 0; enabling < 2; enabling++) begin
+          old_enables = enabling ? 2'b00 : 2'b10;
+          new_enables = enabling ? 2'b10 : 2'b00;
+          write_control(old_enables);
+          clear_fault_retried();
+          wait_cycles(IRQ_FALL_CYCLES + 4);
+          wait_master_edge();
+          fork
+            begin
+              wait_cycles(offset > 0 ? offset : 0);
+              full_buffer_retry(1, make_va(210, 1, 2, 3, 0), item);
+            end
+            begin
+              wait_cycles(offset < 0 ? -offset : 0);
+              write_control(new_enables);
+              written_taken = aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;
+              effect_edge = written_edge();
+            end
+          join
+          if (item == null)
+            continue;
+          if (item.answer_cycle > written_taken && item.taken_cycle < bvalid_edge)
+            overlaps++;
+          if (enabling)
+            expect_irq_rise(item.answer_cycle > effect_edge ? item.answer_cycle : effect_edge,
+                            $sformatf("RETRY_IRQ_ENABLE set %0d cycles from a retry", offset));
+          else
+            expect_irq_fall(effect_edge, $sformatf("RETRY_IRQ_ENABLE cleared %0d cycles from a retry", offset));
+          expect_register(REG_STATUS, status_value(FAULT_ENTRIES, new_enables[1], 1'b1),
+                          $sformatf("CONTROL write %0d cycles from a retry", offset));
+          expect_register(REG_CONTROL, {30'h0, new_enables},
+                          $sformatf("CONTROL write %0d cycles from a retry", offset));
+        end
+      end
+      note($sformatf("%s: %0d trials with the windows of the write and the retry overlapping", case_names, overlaps));
+      if (overlaps == 0)
+        fail($sformatf("%s: no write met a retry", case_names));
+      clear_fault_retried();
+      axi_delay_max = 1;
+      l2_latency_min = 2;
+      l2_latency_max = 12;
+      end_case();
+    endtask
+
     // Fault order is kept per port, so a port's faults never wait on another port's misses. Port 0 parks
     // 24 reads on one walk whose leaf read is held, which puts them in most of the miss queue. Port 1
     // then faults 70 times in a row, which takes its order numbers through every value, and each fault
@@ -3531,6 +3900,7 @@ module spindletree_mmu_tb;
       drain_records(20000);
 
       retried_core_reset_case();
+      retry_interrupt_core_reset_case();
       reset_race_case();
       both_resets_case();
     endtask
@@ -3553,6 +3923,90 @@ module spindletree_mmu_tb;
       end_case();
     endtask
 
+    // Drops rst_n for 4 edges so that edge A is an axi_clk edge or the edge between two
+    static task core_reset_at_phase(bit axi_edge);
+      wait_master_edge();
+      if (!axi_edge)
+        @(posedge clk);
+      #(period_ns * 1.5 * 1ns);
+      rst_n = 1'b0;
+      repeat (4)
+        @(posedge clk);
+      #(period_ns * 0.5 * 1ns);
+      rst_n = 1'b1;
+    endtask
+
+    // A core reset alone, in traffic, with RETRY_IRQ_ENABLE and FAULT_RETRIED set, once on each phase of
+    // clk_axi_en. It clears both. A read and a write of CONTROL and STATUS wait at the register port through the
+    // reset and are taken at the first edge at which it takes transfers again.
+    static task retry_interrupt_core_reset_case();
+      bit [15:0] asid = 16'h0520;
+      string phase_names [2] = '{"between axi_clk edges", "at an axi_clk edge"};
+      bit [1:0] phases = 2'b00;
+      bit on_axi_edge;
+      transfer_t read;
+      transfer_t written;
+      flight item;
+
+      begin_case("retry_interrupt_core_reset");
+      make_clean_pages(asid);
+      tables.mirror_contexts(MIRROR_CONTEXT_BASE);
+      axi_delay_max = 0;
+      for (int round = 0; round < 2; round++) begin
+        fill_fault_buffer();
+        full_buffer_retry(round, make_va(190 + round, 1, 2, 3, 0), item);
+        drain_records(40000);
+        write_control(round == 0 ? 2'b11 : 2'b10);
+        expect_irq_rise(written_edge(), "RETRY_IRQ_ENABLE set with FAULT_RETRIED set before a core reset");
+        start_traffic();
+        wait_cycles(150);
+        core_reset_at_phase(round[0]);
+        on_axi_edge = ((core_reset_edge - last_master_cycle) & 1) == 0;
+        phases[on_axi_edge] = 1'b1;
+        stop_traffic();
+        for (int port = 0; port < PORTS; port++) begin
+          client_queue[port].delete();
+          offered[port] = 1'b0;
+        end
+
+        // First transfers after the reset
+        if (round == 0)
+          register_pair(REG_CONTROL, REG_STATUS, 32'h0000_0008, 4'b0001, read, written);
+        else
+          register_pair(REG_STATUS, REG_CONTROL, 32'h0000_0002, 4'b1111, read, written);
+        note($sformatf("%s: reset asserted after an edge %s, irq_fault low %0d cycles later", case_names,
+                       phase_names[on_axi_edge], irq_fall_edge - core_reset_edge));
+        note($sformatf("%s: first transfers taken %0d and %0d cycles after edge B", case_names,
+                       read.taken_cycle - core_release_edge, written.taken_cycle - core_release_edge));
+        if (read.taken_cycle > core_release_edge + 5 || written.taken_cycle > core_release_edge + 5)
+          fail($sformatf("%s: first transfers after a core reset taken at cycles %0d and %0d, edge B at %0d",
+                         case_names, read.taken_cycle, written.taken_cycle, core_release_edge));
+        if (round == 0 && read.data != 32'h0)
+          fail($sformatf("%s: CONTROL reads %h in the first cycle after a core reset", case_names, read.data));
+        if (round == 1 && (read.data & ~32'h1) != 32'h0)
+          fail($sformatf("%s: STATUS reads %h in the first cycle after a core reset", case_names, read.data));
+        wait_not_busy(2000);
+        expect_register(REG_STATUS, 32'h0, "after a core reset with FAULT_RETRIED set");
+        expect_register(REG_CONTROL, round == 0 ? 32'h0 : 32'h2, "after a core reset and the first transfers");
+        configure(CONTEXT_BASE);
+      end
+
+      // RETRY_IRQ_ENABLE written in the first cycle acts
+      fill_fault_buffer();
+      full_buffer_retry(2, make_va(192, 1, 2, 3, 0), item);
+      if (item != null)
+        expect_irq_rise(item.answer_cycle, "retry under RETRY_IRQ_ENABLE written just after a core reset");
+      clear_fault_retried();
+      expect_irq_fall(written_edge(), "FAULT_RETRIED cleared after a core reset");
+      drain_records(40000);
+      write_control(2'b00);
+      forget_clean_pages();
+      axi_delay_max = 1;
+      if (phases != 2'b11)
+        fail($sformatf("%s: core resets asserted on one phase of clk_axi_en only (%b)", case_names, phases));
+      end_case();
+    endtask
+
     // Drops rst_n just before the coming edge, or the one after it. Called just after a falling edge.
     static task drop_core_reset(int edges);
       if (edges > 1) begin
@@ -3980,6 +4434,85 @@ module spindletree_mmu_tb;
       expect_fault_retried(1'b0, "cleared after a register-port reset");
       drain_records(40000);
       end_case();
+      retry_interrupt_register_port_reset_case();
+    endtask
+
+    // A register-port reset alone, in traffic, with FAULT_RETRIED set and the fault buffer full, under both
+    // enables and then twice under RETRY_IRQ_ENABLE alone. It keeps both enables and the bit, and holds
+    // irq_fault low only while it lasts. As soon as it ends, CONTROL is read while STATUS is cleared, CONTROL is
+    // written to drop RETRY_IRQ_ENABLE while STATUS is read, and CONTROL is read while STATUS is written
+    // with every bit but the clear.
+    static task retry_interrupt_register_port_reset_case();
+      bit [15:0] asid = 16'h0620;
+      bit [1:0] enables [3] = '{2'b11, 2'b10, 2'b10};
+      transfer_t read;
+      transfer_t written;
+      longint release_edge;
+      flight item;
+
+      begin_case("retry_interrupt_register_port_reset");
+      make_clean_pages(asid);
+      axi_delay_max = 0;
+      fill_fault_buffer();
+      for (int round = 0; round < 3; round++) begin
+
+        // The retry comes before the traffic, which could fill the miss queue and be retried for that
+        write_control(enables[round]);
+        full_buffer_retry(round, make_va(195 + round, 1, 2, 3, 0), item);
+        wait_cycles(IRQ_RISE_CYCLES + 2);
+        if (irq_fault !== 1'b1)
+          fail($sformatf("%s: irq_fault low before a register-port reset, with FAULT_RETRIED set", case_names));
+        start_traffic();
+        wait_cycles(150);
+        axi_reset_pulse(4);
+        release_edge = cycle;
+        fork
+          case (round)
+            0: register_pair(REG_CONTROL, REG_STATUS, 32'h0000_0008, 4'b0001, read, written);
+            1: register_pair(REG_STATUS, REG_CONTROL, 32'h0000_0000, 4'b1111, read, written);
+            default: register_pair(REG_CONTROL, REG_STATUS, 32'hFFFF_FFF7, 4'b1111, read, written);
+          endcase
+
+          // Round 1 may drop the retry term before the pin shows it again
+          if (round != 1) begin
+            while (!axi_sync[1])
+              @(posedge clk);
+            wait_cycles(5);
+            if (irq_fault !== 1'b1)
+              fail($sformatf("%s: irq_fault low 2 axi_clk cycles after a register-port reset ended", case_names));
+          end
+        join
+        note($sformatf("%s: first transfers taken %0d and %0d cycles after the pin rose", case_names,
+                       read.taken_cycle - release_edge, written.taken_cycle - release_edge));
+        if (read.taken_cycle > release_edge + 14 || written.taken_cycle > release_edge + 14)
+          fail($sformatf("%s: first transfers after a register-port reset taken too late", case_names));
+        case (round)
+          0: begin
+            if (read.data != 32'h3)
+              fail($sformatf("%s: CONTROL reads %h after a register-port reset, expected 3", case_names, read.data));
+            expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b0), "cleared after a register-port reset");
+          end
+          1: begin
+            if ((read.data & ~32'h4) != status_value(FAULT_ENTRIES, 1'b0, 1'b1))
+              fail($sformatf("%s: STATUS reads %h after a register-port reset", case_names, read.data));
+            expect_irq_fall(written_edge(), "RETRY_IRQ_ENABLE cleared just after a register-port reset");
+            expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b0, 1'b1), "RETRY_IRQ_ENABLE cleared");
+          end
+          default: begin
+            if (read.data != 32'h2)
+              fail($sformatf("%s: CONTROL reads %h after a register-port reset, expected 2", case_names, read.data));
+            expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b1), "STATUS written without the clear");
+            clear_fault_retried();
+            expect_irq_fall(written_edge(), "FAULT_RETRIED cleared after a register-port reset");
+          end
+        endcase
+        stop_traffic();
+        wait_quiet(5000, case_names);
+      end
+      forget_clean_pages();
+      drain_records(40000);
+      axi_delay_max = 1;
+      end_case();
     endtask
 
     // BACK-PRESSURE
@@ -4186,6 +4719,33 @@ module spindletree_mmu_tb;
       end_case();
     endtask
 
+    static task write_control_expecting(bit [31:0] data, bit [3:0] strobe, bit [1:0] expected, string what);
+      transfer_t transfer;
+      register_write(REG_CONTROL, data, strobe, transfer);
+      if (!transfer.completed || transfer.response != RESPONSE_OKAY)
+        fail($sformatf("%s: answered %0d, completed %b", what, transfer.response, transfer.completed));
+      expect_register(REG_CONTROL, {30'h0, expected}, what);
+    endtask
+
+    // RETRY_IRQ_ENABLE takes wstrb[0] as IRQ_ENABLE does, each field apart from the other, and a write without
+    // wstrb[0] leaves both whatever its data
+    static task control_strobes_case();
+      begin_case("retry_irq_enable_strobes");
+      write_control_expecting(32'h0000_0000, 4'b1111, 2'b00, "zeros");
+      write_control_expecting(32'h0000_0002, 4'b0001, 2'b10, "RETRY_IRQ_ENABLE written alone");
+      write_control_expecting(32'h0000_0000, 4'b1110, 2'b10, "zeros without wstrb[0]");
+      write_control_expecting(32'hFFFF_FFFD, 4'b1110, 2'b10, "ones but bit 1 without wstrb[0]");
+      write_control_expecting(32'h0000_0001, 4'b0001, 2'b01, "IRQ_ENABLE set and RETRY_IRQ_ENABLE cleared at once");
+      write_control_expecting(32'hFFFF_FFFF, 4'b1110, 2'b01, "ones without wstrb[0]");
+      write_control_expecting(32'hFFFF_FFFF, 4'b0000, 2'b01, "ones without strobes");
+      write_control_expecting(32'h0000_0003, 4'b0001, 2'b11, "both set");
+      write_control_expecting(32'hFFFF_FFFD, 4'b0001, 2'b01, "RETRY_IRQ_ENABLE cleared with ones elsewhere");
+      write_control_expecting(32'h0000_0002, 4'b1111, 2'b10, "IRQ_ENABLE cleared and RETRY_IRQ_ENABLE set at once");
+      write_control_expecting(32'h0000_0000, 4'b0001, 2'b00, "zeros in byte 0");
+      expect_register(REG_VERSION, VERSION_VALUE, "after writes to CONTROL");
+      end_case();
+    endtask
+
     static task test_registers();
       bit command_done;
       int ticket;
@@ -4226,7 +4786,7 @@ module spindletree_mmu_tb;
       expect_register(REG_STATUS, 32'h0, "after the reset sweep");
 
       // Read-write registers with byte strobes
-      check_rw(REG_CONTROL, 32'h0000_0001);
+      check_rw(REG_CONTROL, CONTROL_FIELDS);
       check_rw(REG_CONTEXT_BASE_LO, 32'hFFFF_F000);
       check_rw(REG_CONTEXT_BASE_HI, 32'h0000_0FFF);
       check_rw(REG_INV_ASID, 32'h0000_FFFF);
@@ -4302,6 +4862,7 @@ module spindletree_mmu_tb;
       write_register(REG_FAULT_POP, 32'h1);
       expect_register(REG_STATUS, 32'h0, "FAULT_POP on an empty buffer");
       write_one_to_clear_case();
+      control_strobes_case();
 
       // SLVERR for a transfer taken before a core reset
       void'(tables.map_small(16'h0800, make_va(9, 9, 9, 10, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER));
@@ -4555,10 +5116,14 @@ module spindletree_mmu_tb;
       previous_mem_id = 3'd0;
       previous_mem_compare = 64'h0;
       previous_mem_swap = 64'h0;
-      irq_enable_model = 1'b0;
-      irq_enable_cleared_cycle = 0;
       last_master_cycle = 0;
-      control_write_pending = 1'b0;
+      irq_free_until = 0;
+      retry_term_since = -1;
+      irq_rise_edge = 0;
+      irq_fall_edge = 0;
+      bvalid_edge = 0;
+      irq_before = 1'b0;
+      bvalid_before = 1'b0;
       workload_phase = 1'b0;
       workload_first_cycle = -1;
       workload_window_count = 0;
@@ -4575,6 +5140,7 @@ module spindletree_mmu_tb;
       previous_r = 34'h0;
       axi_previous_known = 1'b0;
       aw_taken_cycle = 0;
+      w_taken_cycle = 0;
       ar_taken_cycle = 0;
       axi_previous_outputs = 40'h0;
       axi_previous_readies = 3'h0;
@@ -4698,10 +5264,6 @@ module spindletree_mmu_tb;
               procedures::fail($sformatf("req%0d_ready did not rise within 8 edges of the core reset release", port));
         end
       end
-      if (!irq_enable_model && !control_write_pending && cycle > irq_enable_cleared_cycle + 4 &&
-          irq_fault === 1'b1 && !axi_in_reset)
-        procedures::fail("irq_fault high with IRQ_ENABLE clear");
-
       for (int port = 0; port < PORTS; port++) begin
         if (xlt_valid[port] && xlt_ready[port]) begin
           procedures::note_translation(port);
@@ -4722,14 +5284,41 @@ module spindletree_mmu_tb;
       procedures::watch_fault_retried();
       if (master_edge && axi_awvalid === 1'b1 && axi_awready === 1'b1)
         aw_taken_cycle = cycle;
+      if (master_edge && axi_wvalid === 1'b1 && axi_wready === 1'b1)
+        w_taken_cycle = cycle;
       if (master_edge && axi_arvalid === 1'b1 && axi_arready === 1'b1)
         ar_taken_cycle = cycle;
       if (core_asserting) begin
         procedures::trace("core reset asserts after this edge");
         core_reset_edge = cycle;
-        irq_enable_cleared_cycle = cycle;
         procedures::forget_on_core_reset();
       end
+
+      // INTERRUPT
+      if (irq_may_be_high(control_model, retried_rule.possibly_set()))
+        irq_free_until = cycle + IRQ_FALL_CYCLES + 1;
+      if (irq_fault === 1'b1 && cycle > irq_free_until && !axi_in_reset)
+        procedures::fail("irq_fault high with neither enable able to hold it");
+      if (axi_in_reset || !retry_term_certain(control_model, retried_rule)) begin
+        retry_term_since = -1;
+      end else if (retry_term_since < 0) begin
+        retry_term_since = cycle;
+      end else if (cycle > retry_term_since + IRQ_RISE_CYCLES && irq_fault !== 1'b1) begin
+        procedures::fail($sformatf("irq_fault low with RETRY_IRQ_ENABLE and FAULT_RETRIED set since cycle %0d",
+                                   retry_term_since));
+        retry_term_since = cycle;
+      end
+    end
+
+    if (irq_fault === 1'b1 && !irq_before)
+      irq_rise_edge = cycle;
+    if (irq_fault !== 1'b1 && irq_before)
+      irq_fall_edge = cycle;
+    irq_before = irq_fault === 1'b1;
+    if (master_edge) begin
+      if (axi_bvalid === 1'b1 && !bvalid_before)
+        bvalid_edge = cycle;
+      bvalid_before = axi_bvalid === 1'b1;
     end
 
     if (!core_sync[1] && core_sync[0]) begin
@@ -4851,6 +5440,7 @@ module spindletree_mmu_tb;
     image = live_memory();
     tables = new(image, CONTEXT_BASE, FIRST_TABLE_PPN);
     retried_rule = new();
+    control_model = new();
     watchdog_limit = test_name == "virus" ? 19900 : 60000;
     procedures::note($sformatf("+test=%s +seed=%0d, core clock %0.3f ns", test_name, seed, period_ns));
 
