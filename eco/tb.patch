diff -ruN a/tb/mmu_reference.sv b/tb/mmu_reference.sv
--- a/tb/mmu_reference.sv
+++ b/tb/mmu_reference.sv
@@ -187,6 +187,63 @@
     return $sformatf("fault cause %0d level %0d", outcome.cause, outcome.level);
   endfunction
 
+  // FAULT-RETRY STATUS
+  // STATUS[3] as the pins show it. A retry for a full fault buffer sets it at some edge between its
+  // request being taken and its return, and a clear acts at some edge between its write being taken
+  // and its response, so the bit is known only outside those windows. Edges are core cycle numbers.
+  class fault_retried_rule;
+    longint cleared_taken = 0;                 // last clear taken, or the last core reset
+    longint cleared_answered = 0;
+    longint certain_request = -1;              // latest request whose retry certainly set the bit
+    longint possible_edge = -1;                // last edge at which some retry could have set it
+    int clears_open = 0;
+    int clear_events = 0;
+
+    function void could_set(longint when);
+      possible_edge = when;
+    endfunction
+
+    function void retried(longint taken);
+      if (taken > certain_request)
+        certain_request = taken;
+    endfunction
+
+    function void clear_begins();
+      clears_open++;
+      clear_events++;
+    endfunction
+
+    // A clear cut off by a register-port reset may or may not have acted.
+    function void clear_ends(bit answered, longint taken, longint response);
+      clears_open--;
+      clear_events++;
+      if (answered) begin
+        cleared_taken = taken;
+        cleared_answered = response;
+      end else begin
+        certain_request = -1;
+      end
+    endfunction
+
+    function void core_reset(longint when);
+      cleared_taken = when;
+      cleared_answered = when;
+      certain_request = -1;
+      possible_edge = -1;
+    endfunction
+
+    // For a read that starts now
+    function bit certainly_set();
+      return clears_open == 0 && certain_request > cleared_answered;
+    endfunction
+
+    // For a read that started with cleared_then in force. The two edges of margin cover the master's
+    // own count of the edge that took the clear.
+    function bit certainly_clear(longint cleared_then);
+      return possible_edge + 2 < cleared_then;
+    endfunction
+  endclass
+
   // PAGE TABLES
   // Tables are taken from their own region of physical memory, above the context table,
   // so that a walker read outside a live table is recognised as an error.
diff -ruN a/tb/spindletree_mmu_tb.sv b/tb/spindletree_mmu_tb.sv
--- a/tb/spindletree_mmu_tb.sv
+++ b/tb/spindletree_mmu_tb.sv
@@ -14,6 +14,7 @@
   localparam bit [43:0] MIRROR_CONTEXT_BASE = 44'h0;          // the register's value after a core reset
   localparam bit [31:0] FIRST_TABLE_PPN = 32'h0020_0000;
   localparam bit [31:0] DATA_PPN_BASE = 32'h8000_0000;
+  localparam bit [15:0] UNMAPPED_ASID = 16'h0BAD;              // never given a context entry
 
   // REGISTER OFFSETS
   localparam bit [11:0] REG_VERSION = 12'h000;
@@ -35,7 +36,7 @@
   localparam bit [11:0] REG_COUNT_CYCLES = 12'h04C;
   localparam bit [11:0] REG_COUNT_CLEAR = 12'h050;
 
-  localparam bit [31:0] VERSION_VALUE = 32'h0001_0000;
+  localparam bit [31:0] VERSION_VALUE = 32'h0001_0001;
   localparam bit [1:0] RESPONSE_OKAY = 2'd0;
   localparam bit [1:0] RESPONSE_SLVERR = 2'd2;
 
@@ -263,6 +264,8 @@
     outcome_t allowed [$];
     bit retry_forbidden;
     bit retry_required;
+    bit buffer_full_retry;
+    bit queue_full_retry;
     bit answered;
     bit retried;
     bit faulted;
@@ -304,6 +307,8 @@
     bit user;
     bit retry_forbidden;
     bit retry_required;
+    bit buffer_full_retry;
+    bit queue_full_retry;
   } client_request_t;
 
   flight outstanding [bit [13:0]];
@@ -350,6 +355,8 @@
   // REGISTER MODELS
   bit irq_enable_model /* verilator public_flat_rw */;
   longint irq_enable_cleared_cycle /* verilator public_flat_rw */;
+  fault_retried_rule retried_rule;
+  longint last_master_cycle;
 
   // WORKLOAD MEASUREMENT
   bit workload_phase /* verilator public_flat_rw */;
@@ -469,6 +476,13 @@
       item.allowed.push_back(outcome);
     endfunction
 
+    static function bit may_fault(flight item);
+      foreach (item.allowed[i])
+        if (item.allowed[i].fault)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     static function string allowed_text(flight item);
       string text = "";
       foreach (item.allowed[i])
@@ -495,6 +509,8 @@
       item.taken_cycle = cycle;
       item.retry_forbidden = retry_forbidden || client_queue[port][0].retry_forbidden;
       item.retry_required = client_queue[port][0].retry_required;
+      item.buffer_full_retry = client_queue[port][0].buffer_full_retry;
+      item.queue_full_retry = client_queue[port][0].queue_full_retry;
       foreach (window_images[i])
         add_outcome(item, translate(window_images[i], context_base_register, item.asid, item.va, item.write,
                                     item.user));
@@ -605,6 +621,8 @@
       if (ret_retry[port]) begin
         item.retried = 1'b1;
         retry_count[port]++;
+        if (item.buffer_full_retry)
+          retried_rule.retried(item.taken_cycle);
         if (resend_retries)
           submit(port, item.asid, item.va, item.write, item.user);
         if (ret_cause[port] != 2'd0)
@@ -665,6 +683,7 @@
       end
       records_in_buffer = 0;
       irq_enable_model = 1'b0;
+      retried_rule.core_reset(cycle);
       context_base_register = 44'h0;
       window_images.delete();
       window_open = 1'b0;
@@ -672,6 +691,30 @@
       tables.forget_retired();
     endfunction
 
+    // FAULT-RETRY STATUS
+    // A retry for a full buffer needs 64 records held and a fault of its own in flight. Records returned
+    // and not yet popped, with the faults in flight, are never fewer than the buffer holds, so while that
+    // sum stays under 64 no retry can set STATUS[3].
+    static function void watch_fault_retried();
+      int faulting = 0;
+      if (records_in_buffer + outstanding.size() < FAULT_ENTRIES)
+        return;
+      foreach (outstanding[key])
+        if (!outstanding[key].queue_full_retry && may_fault(outstanding[key]))
+          faulting++;
+      if (faulting > 0 && records_in_buffer + faulting >= FAULT_ENTRIES)
+        retried_rule.could_set(cycle);
+    endfunction
+
+    static function void check_fault_retried(bit [31:0] status, bit set_before, longint cleared_then);
+      if (set_before && !status[3])
+        fail($sformatf("STATUS %h: FAULT_RETRIED clear after a retry for a full fault buffer taken after a clear",
+                       status));
+      if (retried_rule.certainly_clear(cleared_then) && status[3])
+        fail($sformatf("STATUS %h: FAULT_RETRIED set with no retry for a full fault buffer since the last clear",
+                       status));
+    endfunction
+
     // MEMORY PORT CHECKS
     static function void check_swap(bit [43:0] address, bit [63:0] compare, bit [63:0] swap, bit [2:0] id);
       bit [63:0] changed = compare ^ swap;
@@ -837,7 +880,10 @@
       int data_delay = int'(random_below(axi_delay_max + 1));
       bit memory_busy_then [WALKERS];
       int memory_serial_then [WALKERS];
+      bit clearing = address[11:2] == REG_STATUS[11:2] && command.strobe[0] && command.data[3];
 
+      if (clearing)
+        retried_rule.clear_begins();
       if (command.data_delay >= 0)
         data_delay = command.data_delay;
       transfer = '{completed: 1'b0, response: 2'd0, data: 32'h0, first_taken_cycle: 0, taken_cycle: 0,
@@ -900,12 +946,19 @@
       axi_bready <= 1'b0;
       if (transfer.completed)
         check_response("write", address, transfer);
+      if (clearing)
+        retried_rule.clear_ends(transfer.completed && transfer.response == RESPONSE_OKAY, transfer.taken_cycle,
+                                transfer.response_cycle);
     endtask
 
     static task perform_read(input command_t command, output transfer_t transfer);
       bit [11:0] address = command.address;
       bit address_done = 1'b0;
       int address_delay = int'(random_below(axi_delay_max + 1));
+      bit retried_set = retried_rule.certainly_set();
+      longint retried_cleared = retried_rule.cleared_taken;
+      int clear_events = retried_rule.clear_events;
+      longint reset_edge = core_reset_edge;
 
       transfer = '{completed: 1'b0, response: 2'd0, data: 32'h0, first_taken_cycle: 0, taken_cycle: 0,
                    presented_cycle: 0,
@@ -953,6 +1006,12 @@
       axi_rready <= 1'b0;
       if (transfer.completed)
         check_response("read", address, transfer);
+
+      // STATUS[3], unless a core reset came during the read
+      if (transfer.completed && transfer.response == RESPONSE_OKAY && address[11:2] == REG_STATUS[11:2] &&
+          core_reset_edge == reset_edge)
+        check_fault_retried(transfer.data, retried_set && clear_events == retried_rule.clear_events,
+                            retried_cleared);
     endtask
 
     static task register_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
@@ -1030,13 +1089,27 @@
 
     static function void submit(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
       client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
-                                   retry_required: 1'b0};
+                                   retry_required: 1'b0, buffer_full_retry: 1'b0, queue_full_retry: 1'b0};
       client_queue[port].push_back(request);
     endfunction
 
     static function void submit_expecting_retry(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
       client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
-                                   retry_required: 1'b1};
+                                   retry_required: 1'b1, buffer_full_retry: 1'b0, queue_full_retry: 1'b0};
+      client_queue[port].push_back(request);
+    endfunction
+
+    // A fault that is retried because the fault buffer is full, which sets STATUS[3]
+    static function void submit_for_full_buffer(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
+      client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
+                                   retry_required: 1'b1, buffer_full_retry: 1'b1, queue_full_retry: 1'b0};
+      client_queue[port].push_back(request);
+    endfunction
+
+    // A miss retried because the miss queue is full, which never sets it
+    static function void submit_for_full_queue(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
+      client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
+                                   retry_required: 1'b1, buffer_full_retry: 1'b0, queue_full_retry: 1'b1};
       client_queue[port].push_back(request);
     endfunction
 
@@ -1816,22 +1889,18 @@
 
       // Fault buffer full
       retry_forbidden = 1'b0;
-      resend_retries = 1'b1;
-      for (int i = 0; i < FAULT_ENTRIES; i++)
-        submit(i % PORTS, missing_asid, make_va(i, 1, 2, 3, i * 8), i[2], i[3]);
-      wait_quiet(20000, "filling the fault buffer");
-      wait_cycles(10);
-      read_register(REG_STATUS, status);
-      if (status[14:8] != FAULT_ENTRIES)
-        fail($sformatf("STATUS fault count %0d with the buffer full", status[14:8]));
-      resend_retries = 1'b0;
+      fill_fault_buffer();
       retries_before = total_retries();
       for (int port = 0; port < PORTS; port++)
-        submit_expecting_retry(port, asid, no_level1, 1'b0, 1'b0);
+        submit_for_full_buffer(port, asid, no_level1, 1'b0, 1'b0);
       submit(0, asid, ok_page, 1'b0, 1'b0);
       wait_quiet(5000, "faults with the buffer full");
       if (total_retries() - retries_before != PORTS)
         fail($sformatf("%0d retries with the fault buffer full, expected %0d", total_retries() - retries_before, PORTS));
+      retried_window_case();
+      retried_phase_case();
+      retried_held_case(asid);
+      retried_full_queue_case();
       drain_records(40000);
 
       // Miss queue full
@@ -1865,6 +1934,172 @@
       port_order_independent_case();
     endtask
 
+    // Faults of an ASID without a context entry take one memory read each
+    static task fill_fault_buffer();
+      bit [31:0] status;
+      resend_retries = 1'b1;
+      for (int i = 0; i < FAULT_ENTRIES; i++)
+        submit(i % PORTS, UNMAPPED_ASID, make_va(i, 1, 2, 3, i * 8), i[2], i[3]);
+      wait_quiet(20000, "filling the fault buffer");
+      resend_retries = 1'b0;
+      wait_cycles(10);
+      read_register(REG_STATUS, status);
+      if (status[14:8] != FAULT_ENTRIES)
+        fail($sformatf("STATUS fault count %0d with the buffer full", status[14:8]));
+    endtask
+
+    static task full_buffer_retry(int port, bit [47:0] va, output flight item);
+      longint since = cycle;
+      submit_for_full_buffer(port, UNMAPPED_ASID, va, 1'b0, 1'b0);
+      item = null;
+      while (item == null && cycle < since + 2000) begin
+        @(posedge clk);
+        item = answer_for(port, va, 1'b0, since);
+      end
+      if (item == null)
+        fail($sformatf("%s: fault at %h on port %0d unanswered with the fault buffer full", case_names, va, port));
+    endtask
+
+    static task clear_fault_retried();
+      transfer_t transfer;
+      register_write(REG_STATUS, 32'h0000_0008, 4'b0001, transfer);
+      if (!transfer.completed)
+        fail("write of 1 to STATUS[3] got no response");
+    endtask
+
+    static task expect_fault_retried(bit expected, string what);
+      bit [31:0] status;
+      read_register(REG_STATUS, status);
+      if (status[3] != expected)
+        fail($sformatf("%s: STATUS[3] reads %b, expected %b (STATUS %h)", what, status[3], expected, status));
+    endtask
+
+    // Both ends of the window, with the fault buffer full: a retry returned before the clear was taken
+    // is cleared, and one for a request taken after the clear's response is kept.
+    static task retried_window_case();
+      flight item;
+
+      begin_case("fault_retried_window");
+      expect_fault_retried(1'b1, "retries for a full fault buffer");
+      clear_fault_retried();
+      expect_fault_retried(1'b0, "retries returned before the clear was taken");
+      full_buffer_retry(1, make_va(101, 1, 2, 3, 0), item);
+      expect_fault_retried(1'b1, "retry for a request taken after the clear's response");
+      clear_fault_retried();
+      expect_fault_retried(1'b0, "second clear");
+      end_case();
+    endtask
+
+    // The set must hold whether or not its core edge is also an axi_clk edge. With a fixed walk time an
+    // idle port returns a retry a fixed number of edges after its set, so returns seen on both phases of
+    // clk_axi_en place the set on both.
+    static task retried_phase_case();
+      string phase_names [2] = '{"retry returned at a core edge between axi_clk edges",
+                                 "retry returned at an axi_clk edge"};
+      bit [1:0] phases = 2'b00;
+      bit on_axi_edge;
+      flight item;
+
+      begin_case("fault_retried_on_each_axi_clk_phase");
+      l2_latency_min = 4;
+      l2_latency_max = 4;
+      for (int trial = 0; trial < 4; trial++) begin
+        clear_fault_retried();
+        expect_fault_retried(1'b0, "clear before a retry");
+        wait_master_edge();
+        wait_cycles(trial);
+        full_buffer_retry(3, make_va(110 + trial, 1, 2, 3, 0), item);
+        if (item == null)
+          continue;
+        on_axi_edge = ((item.answer_cycle - last_master_cycle) & 1) == 0;
+        phases[on_axi_edge] = 1'b1;
+        expect_fault_retried(1'b1, on_axi_edge ? phase_names[1] : phase_names[0]);
+      end
+      if (phases != 2'b11)
+        fail($sformatf("%s: retries returned on one phase of clk_axi_en only (%b)", case_names, phases));
+      l2_latency_min = 2;
+      l2_latency_max = 12;
+      end_case();
+    endtask
+
+    // A retry whose return waits behind walked translations held by xlt2_ready. Its set lies anywhere
+    // between the request and the return, so a clear taken in that time may leave the bit either way.
+    // Without the clear the bit reads 1 once the return has left.
+    static task retried_held_case(bit [15:0] asid);
+      bit [47:0] walked [2][3];
+      bit [47:0] va;
+      bit [31:0] status;
+      string where;
+      longint since;
+
+      begin_case("fault_retried_behind_held_translation");
+      foreach (walked[round, i]) begin
+        walked[round][i] = make_va(16, 1 + round, 1, i, 12'h200);
+        void'(tables.map_small(asid, walked[round][i], data_ppn(), FLAG_WRITABLE | FLAG_USER));
+      end
+      for (int round = 0; round < 2; round++) begin
+        va = make_va(120 + round, 1, 2, 3, 0);
+        clear_fault_retried();
+        xlt_ready_percent[2] = 0;
+        since = cycle;
+        for (int i = 0; i < 3; i++)
+          submit(2, asid, walked[round][i], 1'b0, 1'b0);
+        wait_cycles(150);
+        submit_for_full_buffer(2, UNMAPPED_ASID, va, 1'b0, 1'b0);
+        wait_cycles(100);
+        where = answer_for(2, va, 1'b0, since) == null ? "held behind the translations" : "already left";
+        read_register(REG_STATUS, status);
+        note($sformatf("%s: retry return %s, STATUS[3] reads %b", case_names, where, status[3]));
+        if (round == 0)
+          clear_fault_retried();
+        xlt_ready_percent[2] = 100;
+        wait_quiet(3000, case_names);
+        read_register(REG_STATUS, status);
+        if (round == 0)
+          note($sformatf("%s: STATUS[3] reads %b after a clear taken before the return", case_names, status[3]));
+        else if (!status[3])
+          fail($sformatf("%s: STATUS[3] clear after a held retry returned with no clear", case_names));
+      end
+      end_case();
+    endtask
+
+    // Retries for a full miss queue never set the bit, even for faults while the fault buffer is full.
+    // Walks held at the L2 fill all 32 entries before the faults come.
+    static task retried_full_queue_case();
+      bit [15:0] asid = 16'h0F0D;
+      int retries_before;
+      longint since;
+
+      begin_case("fault_retried_not_for_full_miss_queue");
+      clear_fault_retried();
+      wait_not_busy(2000);
+      for (int i = 0; i < MISS_QUEUE_ENTRIES; i++)
+        void'(tables.map_small(asid, make_va(9, 9, i / 8, i, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER));
+      l2_hold = 1'b1;
+      for (int i = 0; i < MISS_QUEUE_ENTRIES; i++)
+        submit(i % PORTS, asid, make_va(9, 9, i / 8, i, 12'h100), 1'b0, 1'b0);
+      since = cycle;
+      while (client_queue[0].size() + client_queue[1].size() + client_queue[2].size() + client_queue[3].size() > 0 &&
+             cycle < since + 2000)
+        @(posedge clk);
+      wait_cycles(40);
+
+      retries_before = total_retries();
+      for (int port = 0; port < PORTS; port++)
+        submit_for_full_queue(port, UNMAPPED_ASID, make_va(130 + port, 1, 2, 3, 0), 1'b0, 1'b0);
+      since = cycle;
+      while (total_retries() - retries_before < PORTS && cycle < since + 1000)
+        @(posedge clk);
+      if (total_retries() - retries_before != PORTS)
+        fail($sformatf("%s: %0d retries with the miss queue full, expected %0d", case_names,
+                       total_retries() - retries_before, PORTS));
+      expect_fault_retried(1'b0, "faults retried for a full miss queue");
+      l2_hold = 1'b0;
+      wait_quiet(5000, case_names);
+      expect_fault_retried(1'b0, "after the held walks");
+      end_case();
+    endtask
+
     // Fault order is kept per port, so a port's faults never wait on another port's misses. Port 0 parks
     // 24 reads on one walk whose leaf read is held, which puts them in most of the miss queue. Port 1
     // then faults 70 times in a row, which takes its order numbers through every value, and each fault
@@ -2952,7 +3187,8 @@
           void'(client_queue[port].pop_back());
         for (int i = 0; i < 2; i++) begin
           held_read = '{va: held_page | 48'(port * 16 + i * 8), asid: asid, write: 1'b0, user: 1'b0,
-                        retry_forbidden: 1'b1, retry_required: 1'b0};
+                        retry_forbidden: 1'b1, retry_required: 1'b0, buffer_full_retry: 1'b0,
+                        queue_full_retry: 1'b0};
           client_queue[port].push_back(held_read);
         end
       end
@@ -3294,10 +3530,29 @@
       wait_quiet(5000, "after the last core reset");
       drain_records(20000);
 
+      retried_core_reset_case();
       reset_race_case();
       both_resets_case();
     endtask
 
+    static task retried_core_reset_case();
+      bit [31:0] status;
+      flight item;
+
+      begin_case("fault_retried_core_reset");
+      fill_fault_buffer();
+      full_buffer_retry(0, make_va(140, 1, 2, 3, 0), item);
+      expect_fault_retried(1'b1, "before a core reset");
+      core_reset_pulse(4);
+      while (!core_sync[1])
+        @(posedge clk);
+      read_register(REG_STATUS, status);
+      if (status[3] || status[14:8] != 0)
+        fail($sformatf("%s: STATUS %h after a core reset", case_names, status));
+      configure(CONTEXT_BASE);
+      end_case();
+    endtask
+
     // Drops rst_n just before the coming edge, or the one after it. Called just after a falling edge.
     static task drop_core_reset(int edges);
       if (edges > 1) begin
@@ -3707,6 +3962,24 @@
       wait_cycles(4);
       if (irq_fault !== 1'b0)
         fail("irq_fault high with the fault buffer empty");
+      retried_axi_reset_case();
+    endtask
+
+    static task retried_axi_reset_case();
+      flight item;
+
+      begin_case("fault_retried_register_port_reset");
+      fill_fault_buffer();
+      full_buffer_retry(1, make_va(141, 1, 2, 3, 0), item);
+      expect_fault_retried(1'b1, "before a register-port reset");
+      axi_reset_pulse(4);
+      while (!axi_sync[1])
+        @(posedge clk);
+      expect_fault_retried(1'b1, "after a register-port reset alone");
+      clear_fault_retried();
+      expect_fault_retried(1'b0, "cleared after a register-port reset");
+      drain_records(40000);
+      end_case();
     endtask
 
     // BACK-PRESSURE
@@ -3879,6 +4152,40 @@
       write_register(address, 32'h0);
     endtask
 
+    static task write_keeping_status(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [31:0] status,
+                                     string what);
+      transfer_t transfer;
+      register_write(address, data, strobe, transfer);
+      if (!transfer.completed || transfer.response != RESPONSE_OKAY)
+        fail($sformatf("%s: answered %0d, completed %b", what, transfer.response, transfer.completed));
+      expect_register(REG_STATUS, status, what);
+    endtask
+
+    // Only a write to STATUS with wstrb[0] set and wdata[3] = 1 clears FAULT_RETRIED. The other offsets
+    // are those one address bit away from STATUS.
+    static task write_one_to_clear_case();
+      bit [31:0] held = {17'h0, 7'(FAULT_ENTRIES), 8'b0000_1010};
+      bit [11:0] neighbours [$] = '{12'h024, 12'h028, 12'h030, 12'h000, 12'h060, 12'h0A0, 12'h120, 12'h220,
+                                    12'h420, 12'h820};
+      flight item;
+
+      begin_case("fault_retried_write_one_to_clear");
+      fill_fault_buffer();
+      full_buffer_retry(0, make_va(150, 1, 2, 3, 0), item);
+      expect_register(REG_STATUS, held, "retry for a full fault buffer");
+      write_keeping_status(REG_STATUS, 32'h0000_0008, 4'b0000, held, "STATUS written with wdata[3] and no strobes");
+      write_keeping_status(REG_STATUS, 32'hFFFF_FFFF, 4'b1110, held, "STATUS written with the strobes of bytes 1 to 3");
+      write_keeping_status(REG_STATUS, 32'hFFFF_FFF7, 4'b1111, held, "STATUS written with every bit but wdata[3]");
+      foreach (neighbours[i])
+        write_keeping_status(neighbours[i], 32'hFFFF_FFFF, 4'b1111, held,
+                             $sformatf("write of all ones to %h", neighbours[i]));
+      expect_register(REG_VERSION, VERSION_VALUE, "after writes of all ones");
+      write_keeping_status(REG_STATUS, 32'h0000_0008, 4'b0001, held & ~32'h8, "write of 1 to STATUS[3]");
+      drain_records(40000);
+      expect_register(REG_STATUS, 32'h0, "fault buffer drained after a clear");
+      end_case();
+    endtask
+
     static task test_registers();
       bit command_done;
       int ticket;
@@ -3994,6 +4301,7 @@
       expect_register(REG_STATUS, 32'h0, "INV_COMMAND 0");
       write_register(REG_FAULT_POP, 32'h1);
       expect_register(REG_STATUS, 32'h0, "FAULT_POP on an empty buffer");
+      write_one_to_clear_case();
 
       // SLVERR for a transfer taken before a core reset
       void'(tables.map_small(16'h0800, make_va(9, 9, 9, 10, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER));
@@ -4249,6 +4557,7 @@
       previous_mem_swap = 64'h0;
       irq_enable_model = 1'b0;
       irq_enable_cleared_cycle = 0;
+      last_master_cycle = 0;
       control_write_pending = 1'b0;
       workload_phase = 1'b0;
       workload_first_cycle = -1;
@@ -4356,6 +4665,8 @@
     core_in_reset = !core_sync[1];
     axi_in_reset = !axi_sync[1];
     cycle++;
+    if (master_edge)
+      last_master_cycle = cycle;
     if (window_close_pending && cycle > window_close_cycle) begin
       window_images.delete();
       window_open = 1'b0;
@@ -4408,6 +4719,7 @@
           procedures::note_taken(port);
       end
       procedures::watch_memory_port();
+      procedures::watch_fault_retried();
       if (master_edge && axi_awvalid === 1'b1 && axi_awready === 1'b1)
         aw_taken_cycle = cycle;
       if (master_edge && axi_arvalid === 1'b1 && axi_arready === 1'b1)
@@ -4538,6 +4850,7 @@
     // constructor a null handle when the argument is a function call.
     image = live_memory();
     tables = new(image, CONTEXT_BASE, FIRST_TABLE_PPN);
+    retried_rule = new();
     watchdog_limit = test_name == "virus" ? 19900 : 60000;
     procedures::note($sformatf("+test=%s +seed=%0d, core clock %0.3f ns", test_name, seed, period_ns));
 
