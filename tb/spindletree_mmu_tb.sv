module spindletree_mmu_tb;
  import mmu_reference::*;

  localparam int PORTS = 4;
  localparam int WALKERS = 8;
  localparam int MISS_QUEUE_ENTRIES = 32;
  localparam int FAULT_ENTRIES = 64;

  // Twelve virus pages keep a miss to a page not being walked in the queue whenever a walker frees.
  localparam int SUPERVISOR_PAGES = 12;

  // PHYSICAL LAYOUT OF THE BENCH TABLES
  localparam bit [43:0] CONTEXT_BASE = 44'h9_8760_0000;
  localparam bit [43:0] MIRROR_CONTEXT_BASE = 44'h0;          // the register's value after a core reset
  localparam bit [31:0] FIRST_TABLE_PPN = 32'h0020_0000;
  localparam bit [31:0] DATA_PPN_BASE = 32'h8000_0000;
  localparam bit [15:0] UNMAPPED_ASID = 16'h0BAD;              // never given a context entry

  // REGISTER OFFSETS
  localparam bit [11:0] REG_VERSION = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_CONTEXT_BASE_LO = 12'h008;
  localparam bit [11:0] REG_CONTEXT_BASE_HI = 12'h00C;
  localparam bit [11:0] REG_INV_ASID = 12'h010;
  localparam bit [11:0] REG_INV_VA_LO = 12'h014;
  localparam bit [11:0] REG_INV_VA_HI = 12'h018;
  localparam bit [11:0] REG_INV_COMMAND = 12'h01C;
  localparam bit [11:0] REG_STATUS = 12'h020;
  localparam bit [11:0] REG_FAULT_VA_LO = 12'h030;
  localparam bit [11:0] REG_FAULT_VA_HI = 12'h034;
  localparam bit [11:0] REG_FAULT_INFO = 12'h038;
  localparam bit [11:0] REG_FAULT_POP = 12'h03C;
  localparam bit [11:0] REG_COUNT_L2_LOOKUPS = 12'h040;
  localparam bit [11:0] REG_COUNT_WALKS = 12'h044;
  localparam bit [11:0] REG_COUNT_WALKERS_BUSY = 12'h048;
  localparam bit [11:0] REG_COUNT_CYCLES = 12'h04C;
  localparam bit [11:0] REG_COUNT_CLEAR = 12'h050;

  localparam bit [31:0] VERSION_VALUE = REGISTER_VERSION;
  localparam bit [1:0] RESPONSE_OKAY = 2'd0;
  localparam bit [1:0] RESPONSE_SLVERR = 2'd2;

  // LATENCY AND THROUGHPUT OF THE SPECIFICATION
  localparam int MICRO_TLB_HIT_LATENCY = 4;
  localparam int MICRO_TLB_HIT_LIMIT = 5;
  localparam int L2_HIT_LATENCY = 9;
  localparam int L2_HIT_LIMIT = 9;
  localparam int WORKLOAD_WARM_UP = 200;
  localparam int WORKLOAD_WINDOW = 2000;
  localparam real WORKLOAD_GOAL = 3.4;
  localparam int COMMAND_ALL_RESPONSE = 264;       // edges from taking an INV_COMMAND 1 to loading its response
  localparam int COMMAND_ASID_RESPONSE = 776;      // the same for commands 2 and 3

  // Micro-TLB pages filled in a row without a hit that every allowed size keeps, and rounds of them
  localparam int RECENT_FILLS = 8;
  localparam int RECENT_FILL_ROUNDS = 24;

  // Core cycles by which a clear or CONTROL write may start after a retry's own window, where they meet
  localparam int MEET_MARGIN = 8;

  // PINS
  // State that the test procedures set and other processes read is marked public_flat_rw, since
  // release 5.046 of Verilator drops some stores to module variables made in loops of a class task.
  logic clk;
  logic rst_n /* verilator public_flat_rw */;
  logic rst_axi_n /* verilator public_flat_rw */;
  logic clk_axi_en;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [47:0] req_va [PORTS];
  logic [15:0] req_asid [PORTS];
  logic [11:0] req_tag [PORTS];
  logic req_write [PORTS];
  logic req_user [PORTS];

  logic ret_valid [PORTS];
  logic [11:0] ret_tag [PORTS];
  logic ret_retry [PORTS];
  logic [1:0] ret_cause [PORTS];

  logic xlt_valid [PORTS];
  logic xlt_ready [PORTS];
  logic [43:0] xlt_pa [PORTS];
  logic [11:0] xlt_tag [PORTS];
  logic xlt_write [PORTS];

  logic mem_req_valid;
  logic mem_req_ready;
  logic [43:0] mem_req_addr;
  logic mem_req_cas;
  logic [2:0] mem_req_id;
  logic [63:0] mem_req_compare;
  logic [63:0] mem_req_swap;
  logic mem_rsp_valid;
  logic mem_rsp_ready;
  logic [2:0] mem_rsp_id;
  logic [255:0] mem_rsp_data;

  logic axi_awvalid /* verilator public_flat_rw */;
  logic axi_awready;
  logic [11:0] axi_awaddr /* verilator public_flat_rw */;
  logic axi_wvalid /* verilator public_flat_rw */;
  logic axi_wready;
  logic [31:0] axi_wdata /* verilator public_flat_rw */;
  logic [3:0] axi_wstrb /* verilator public_flat_rw */;
  logic axi_bvalid;
  logic axi_bready /* verilator public_flat_rw */;
  logic [1:0] axi_bresp;
  logic axi_arvalid /* verilator public_flat_rw */;
  logic axi_arready;
  logic [11:0] axi_araddr /* verilator public_flat_rw */;
  logic axi_rvalid;
  logic axi_rready /* verilator public_flat_rw */;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq_fault;

  // DESIGN
  spindletree_mmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .clk_axi_en(clk_axi_en),
    .req0_valid(req_valid[0]), .req0_va(req_va[0]), .req0_asid(req_asid[0]), .req0_tag(req_tag[0]),
    .req0_write(req_write[0]), .req0_user(req_user[0]), .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]), .req1_va(req_va[1]), .req1_asid(req_asid[1]), .req1_tag(req_tag[1]),
    .req1_write(req_write[1]), .req1_user(req_user[1]), .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]), .req2_va(req_va[2]), .req2_asid(req_asid[2]), .req2_tag(req_tag[2]),
    .req2_write(req_write[2]), .req2_user(req_user[2]), .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]), .req3_va(req_va[3]), .req3_asid(req_asid[3]), .req3_tag(req_tag[3]),
    .req3_write(req_write[3]), .req3_user(req_user[3]), .req3_ready(req_ready[3]),
    .ret0_valid(ret_valid[0]), .ret0_tag(ret_tag[0]), .ret0_retry(ret_retry[0]), .ret0_cause(ret_cause[0]),
    .ret1_valid(ret_valid[1]), .ret1_tag(ret_tag[1]), .ret1_retry(ret_retry[1]), .ret1_cause(ret_cause[1]),
    .ret2_valid(ret_valid[2]), .ret2_tag(ret_tag[2]), .ret2_retry(ret_retry[2]), .ret2_cause(ret_cause[2]),
    .ret3_valid(ret_valid[3]), .ret3_tag(ret_tag[3]), .ret3_retry(ret_retry[3]), .ret3_cause(ret_cause[3]),
    .xlt0_valid(xlt_valid[0]), .xlt0_pa(xlt_pa[0]), .xlt0_tag(xlt_tag[0]), .xlt0_write(xlt_write[0]),
    .xlt0_ready(xlt_ready[0]),
    .xlt1_valid(xlt_valid[1]), .xlt1_pa(xlt_pa[1]), .xlt1_tag(xlt_tag[1]), .xlt1_write(xlt_write[1]),
    .xlt1_ready(xlt_ready[1]),
    .xlt2_valid(xlt_valid[2]), .xlt2_pa(xlt_pa[2]), .xlt2_tag(xlt_tag[2]), .xlt2_write(xlt_write[2]),
    .xlt2_ready(xlt_ready[2]),
    .xlt3_valid(xlt_valid[3]), .xlt3_pa(xlt_pa[3]), .xlt3_tag(xlt_tag[3]), .xlt3_write(xlt_write[3]),
    .xlt3_ready(xlt_ready[3]),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_cas(mem_req_cas),
    .mem_req_id(mem_req_id),
    .mem_req_compare(mem_req_compare),
    .mem_req_swap(mem_req_swap),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq_fault(irq_fault),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // L2 MODEL
  int l2_ready_percent /* verilator public_flat_rw */;
  int l2_latency_min /* verilator public_flat_rw */;
  int l2_latency_max /* verilator public_flat_rw */;
  logic l2_reorder /* verilator public_flat_rw */;
  logic l2_hold /* verilator public_flat_rw */;
  logic l2_slow_enable /* verilator public_flat_rw */;
  logic [31:0] l2_slow_page /* verilator public_flat_rw */;
  int l2_slow_latency /* verilator public_flat_rw */;
  logic l2_slow_swaps_only /* verilator public_flat_rw */;
  logic l2_hold_page_enable /* verilator public_flat_rw */;
  logic [31:0] l2_hold_page /* verilator public_flat_rw */;
  logic [7:0] l2_hold_ids /* verilator public_flat_rw */;
  logic l2_flush /* verilator public_flat_rw */;
  logic interfere_valid /* verilator public_flat_rw */;
  logic [43:0] interfere_address /* verilator public_flat_rw */;
  logic [63:0] interfere_value /* verilator public_flat_rw */;
  logic interfere_taken;

  mmu_l2_memory l2 (
    .clk(clk),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_cas(mem_req_cas),
    .mem_req_id(mem_req_id),
    .mem_req_compare(mem_req_compare),
    .mem_req_swap(mem_req_swap),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .ready_percent(l2_ready_percent),
    .latency_min(l2_latency_min),
    .latency_max(l2_latency_max),
    .reorder(l2_reorder),
    .hold(l2_hold),
    .slow_enable(l2_slow_enable),
    .slow_page(l2_slow_page),
    .slow_latency(l2_slow_latency),
    .slow_swaps_only(l2_slow_swaps_only),
    .hold_page_enable(l2_hold_page_enable),
    .hold_page(l2_hold_page),
    .hold_ids(l2_hold_ids),
    .flush(l2_flush),
    .interfere_valid(interfere_valid),
    .interfere_address(interfere_address),
    .interfere_value(interfere_value),
    .interfere_taken(interfere_taken)
  );

  // RUN SETTINGS
  string test_name;
  bit tracing;
  int unsigned seed;
  real period_ns;
  longint cycle;
  int error_count;
  string first_error;
  string case_names;
  int case_errors;
  bit judging /* verilator public_flat_rw */;
  page_tables tables;
  bit [43:0] context_base_register /* verilator public_flat_rw */;

  // CLOCK CONTROLLER STATE
  logic master_clk;
  logic previous_enable;

  // RESET MODELS
  // Two-flop models of the design's synchronizers, bit 1 high when the logic runs.
  bit [1:0] core_sync;
  bit [1:0] axi_sync;
  int core_running_edges;
  longint core_reset_edge;          // edge after which the core reset last asserted
  longint core_release_edge;        // edge B of the last core reset
  bit core_release_watch;
  bit core_reset_at_master;         // core in reset at the last master edge

  // SCOREBOARD STATE
  class flight;
    int serial;
    int port;
    bit [47:0] va;
    bit [15:0] asid;
    bit [11:0] tag;
    bit write;
    bit user;
    longint taken_cycle;
    outcome_t allowed [$];
    bit retry_forbidden;
    bit retry_required;
    bit buffer_full_retry;
    bit queue_full_retry;
    bit answered;
    bit retried;
    bit faulted;
    bit [1:0] fault_cause;
    bit [43:0] pa;
    longint answer_cycle;
  endclass

  typedef struct {
    bit [47:0] va;
    bit [15:0] asid;
    bit [11:0] tag;
    bit [1:0] port;
    bit write;
    bit user;
    bit [1:0] cause;
    bit [2:0] level;
  } record_t;

  typedef struct {
    bit [43:0] address;
    bit [63:0] compare;
    bit [63:0] swap;
    bit [2:0] id;
    longint cycle;
  } swap_t;

  typedef struct {
    bit [43:0] address;
    bit [2:0] id;
    bit cas;
    longint cycle;
  } memory_access_t;

  typedef struct {
    bit [47:0] va;
    bit [15:0] asid;
    bit write;
    bit user;
    bit retry_forbidden;
    bit retry_required;
    bit buffer_full_retry;
    bit queue_full_retry;
  } client_request_t;

  flight outstanding [bit [13:0]];
  flight fault_returned [PORTS][$];
  record_t records_read [PORTS][$];
  flight answered_log [$];
  swap_t swap_log [$];
  int tag_in_buffer [bit [13:0]];
  int last_fault_serial [PORTS];
  int next_serial;
  bit retry_forbidden /* verilator public_flat_rw */;
  bit resend_retries /* verilator public_flat_rw */;
  bit records_must_drain /* verilator public_flat_rw */;
  int records_in_buffer /* verilator public_flat_rw */;

  int taken_count [PORTS];
  int translated_count [PORTS];
  int fault_count [PORTS];
  int retry_count [PORTS];

  memory_image window_images [$];
  bit window_open /* verilator public_flat_rw */;
  bit window_close_pending /* verilator public_flat_rw */;
  longint window_close_cycle /* verilator public_flat_rw */;
  int completion_count /* verilator public_flat_rw */;

  // MEMORY PORT STATE
  bit memory_busy [WALKERS];
  int memory_serial [WALKERS];
  longint memory_response_cycle [WALKERS];
  bit memory_busy_at_reset [WALKERS];
  bit [WALKERS-1:0] memory_ids_seen /* verilator public_flat_rw */;
  bit memory_logging /* verilator public_flat_rw */;
  memory_access_t memory_log [$];
  int memory_request_count;
  int memory_swap_count;
  bit previous_mem_stall;
  bit [43:0] previous_mem_addr;
  bit previous_mem_cas;
  bit [2:0] previous_mem_id;
  bit [63:0] previous_mem_compare;
  bit [63:0] previous_mem_swap;

  // REGISTER MODELS
  control_rule control_model;
  fault_retried_rule retried_rule;
  longint last_master_cycle;

  // INTERRUPT WATCH
  // Edges as the monitor counts them
  longint irq_free_until;                 // last edge at which irq_fault may still be high
  longint retry_term_since;               // retry term certain since this edge, or -1
  longint irq_rise_edge;
  longint irq_fall_edge;
  longint bvalid_edge;                    // first edge with axi_bvalid high for the latest write
  bit irq_before;
  bit bvalid_before;

  // WORKLOAD MEASUREMENT
  bit workload_phase /* verilator public_flat_rw */;
  longint workload_first_cycle /* verilator public_flat_rw */;
  int workload_window_count /* verilator public_flat_rw */;

  // CLIENT STATE
  client_request_t client_queue [PORTS][$];
  bit offered [PORTS];
  bit taken_now [PORTS];
  int offer_percent [PORTS] /* verilator public_flat_rw */;
  int xlt_ready_percent [PORTS] /* verilator public_flat_rw */;
  int next_tag [PORTS];

  // RELEASE WATCH
  bit ready_seen [PORTS];

  // REGISTER PORT TIMING STATE
  logic [39:0] axi_previous_outputs;
  logic [2:0] axi_previous_readies;
  bit axi_previous_known;
  longint aw_taken_cycle;
  longint w_taken_cycle;
  longint ar_taken_cycle;

  // AXI4-LITE MASTER STATE
  typedef struct {
    bit completed;
    bit [1:0] response;
    bit [31:0] data;
    longint first_taken_cycle;
    longint taken_cycle;
    longint presented_cycle;
    longint response_cycle;
    bit memory_violation;
  } transfer_t;

  // Tests queue their transfers to one process per channel, which keeps the tests' code small.
  typedef struct {
    int ticket;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;                    // master edges before the address is offered, or -1 for random
    int data_delay;
  } command_t;

  command_t write_commands [$];
  command_t read_commands [$];
  transfer_t finished [int];
  int next_ticket;
  event transfer_done;
  int bready_percent /* verilator public_flat_rw */;
  int rready_percent /* verilator public_flat_rw */;
  int axi_delay_max /* verilator public_flat_rw */;
  int data_delay_override /* verilator public_flat_rw */;

  bit previous_b_stall;
  bit [1:0] previous_bresp;
  bit previous_r_stall;
  bit [33:0] previous_r;

  // FAULT BUFFER
  bit handler_enabled /* verilator public_flat_rw */;
  bit handler_running /* verilator public_flat_rw */;

  // Page set with its own tables, for random traffic.
  typedef struct {
    bit [15:0] asid;
    bit [47:0] va;
    bit two_megabyte;
  } page_t;

  page_t pages [$];

  // TRAFFIC
  bit traffic_on /* verilator public_flat_rw */;
  int traffic_write_percent /* verilator public_flat_rw */;
  int traffic_user_percent /* verilator public_flat_rw */;
  int traffic_fault_percent /* verilator public_flat_rw */;
  page_t port_pool [PORTS][$];
  bit cyclic [PORTS] /* verilator public_flat_rw */;
  int cyclic_position [PORTS];

  // WATCHDOG LIMIT
  longint watchdog_limit;

  // PROCEDURES
  // Kept in a class so that the simulator compiles each once rather than at every call.
  class procedures;

    static function void fail(string message);
      error_count++;
      if (error_count == 1)
        first_error = message;
      if (error_count <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    static function void trace(string message);
      if (tracing)
        note(message);
    endfunction

    static function bit [13:0] key_of(int port, bit [11:0] tag);
      return {port[1:0], tag};
    endfunction

    // SCOREBOARD
    static function void add_outcome(flight item, outcome_t outcome);
      foreach (item.allowed[i])
        if (item.allowed[i] == outcome)
          return;
      item.allowed.push_back(outcome);
    endfunction

    static function bit may_fault(flight item);
      foreach (item.allowed[i])
        if (item.allowed[i].fault)
          return 1'b1;
      return 1'b0;
    endfunction

    static function string allowed_text(flight item);
      string text = "";
      foreach (item.allowed[i])
        text = {text, (i == 0) ? "" : " or ", outcome_text(item.allowed[i])};
      return text;
    endfunction

    static function string request_text(flight item);
      return $sformatf("port %0d tag %h asid %h va %h %s %s, taken at cycle %0d", item.port, item.tag, item.asid,
                       item.va, item.write ? "write" : "read", item.user ? "user" : "supervisor", item.taken_cycle);
    endfunction

    static function void note_taken(int port);
      flight item = new();
      bit [13:0] key = key_of(port, req_tag[port]);

      item.serial = next_serial++;
      item.port = port;
      item.va = req_va[port];
      item.asid = req_asid[port];
      item.tag = req_tag[port];
      item.write = req_write[port];
      item.user = req_user[port];
      item.taken_cycle = cycle;
      item.retry_forbidden = retry_forbidden || client_queue[port][0].retry_forbidden;
      item.retry_required = client_queue[port][0].retry_required;
      item.buffer_full_retry = client_queue[port][0].buffer_full_retry;
      item.queue_full_retry = client_queue[port][0].queue_full_retry;
      foreach (window_images[i])
        add_outcome(item, translate(window_images[i], context_base_register, item.asid, item.va, item.write,
                                    item.user));
      add_outcome(item, translate(live_memory(), context_base_register, item.asid, item.va, item.write,
                                  item.user));

      if (outstanding.exists(key))
        fail($sformatf("bench took a second request with tag %h on port %0d", item.tag, port));
      outstanding[key] = item;
      taken_count[port]++;
    endfunction

    // A/D are checked on the leaf that gave the PA, as long as memory still holds that mapping.
    static function void check_leaf_flags(flight item, outcome_t outcome);
      bit [63:0] leaf = live_memory().read(outcome.leaf_address);
      if (!leaf[BIT_PRESENT] || (outcome.level == 2 && !leaf[BIT_LARGE]) ||
          leaf_pa(leaf, outcome.level, item.va) != outcome.pa)
        return;
      if (!leaf[BIT_ACCESSED])
        fail($sformatf("translated with A clear in the leaf at %h: %s", outcome.leaf_address, request_text(item)));
      if (item.write && !leaf[BIT_DIRTY])
        fail($sformatf("write translated with D clear in the leaf at %h: %s", outcome.leaf_address,
                       request_text(item)));
    endfunction

    static function void note_translation(int port);
      bit [13:0] key = key_of(port, xlt_tag[port]);
      flight item;
      int match = -1;

      if (!outstanding.exists(key)) begin
        fail($sformatf("translation on port %0d with tag %h that is not in flight (pa %h)", port, xlt_tag[port],
                       xlt_pa[port]));
        return;
      end
      item = outstanding[key];
      outstanding.delete(key);
      item.answered = 1'b1;
      item.pa = xlt_pa[port];
      item.answer_cycle = cycle;
      answered_log.push_back(item);
      translated_count[port]++;

      if (xlt_write[port] !== item.write)
        fail($sformatf("translation has write %b: %s", xlt_write[port], request_text(item)));
      foreach (item.allowed[i])
        if (!item.allowed[i].fault && item.allowed[i].pa == xlt_pa[port])
          match = i;
      if (match < 0) begin
        fail($sformatf("translation pa %h, expected %s: %s", xlt_pa[port], allowed_text(item), request_text(item)));
        return;
      end
      if (item.retry_required)
        fail($sformatf("translated where a retry was required: %s", request_text(item)));
      check_leaf_flags(item, item.allowed[match]);
    endfunction

    static function void explain_record(int port, record_t record);
      foreach (answered_log[i])
        if (answered_log[i].port == port && answered_log[i].va == record.va)
          note($sformatf("a request with the record's address was answered at cycle %0d with %s: %s",
                         answered_log[i].answer_cycle,
                         answered_log[i].retried ? "a retry" : answered_log[i].faulted ? "a fault" : "a translation",
                         request_text(answered_log[i])));
    endfunction

    static function void match_records(int port);
      while (fault_returned[port].size() > 0 && records_read[port].size() > 0) begin
        flight item = fault_returned[port].pop_front();
        record_t record = records_read[port].pop_front();
        bit level_ok = 1'b0;
        tag_in_buffer[key_of(port, item.tag)]--;
        if (tag_in_buffer[key_of(port, item.tag)] == 0)
          tag_in_buffer.delete(key_of(port, item.tag));
        if (record.tag != item.tag) begin
          fail($sformatf("fault record of port %0d has tag %h va %h, expected the next fault return %s", port,
                         record.tag, record.va, request_text(item)));
          explain_record(port, record);
          continue;
        end
        foreach (item.allowed[i])
          if (item.allowed[i].fault && item.allowed[i].cause == record.cause && item.allowed[i].level == record.level)
            level_ok = 1'b1;
        if (record.va != item.va || record.asid != item.asid || record.write != item.write ||
            record.user != item.user || record.cause != item.fault_cause || !level_ok) begin
          fail($sformatf("fault record va %h asid %h write %b user %b cause %0d level %0d, expected %s: %s",
                         record.va, record.asid, record.write, record.user, record.cause, record.level,
                         allowed_text(item), request_text(item)));
          explain_record(port, record);
        end
      end
    endfunction

    static function void note_return(int port);
      bit [13:0] key = key_of(port, ret_tag[port]);
      flight item;

      if (!outstanding.exists(key)) begin
        fail($sformatf("return on port %0d with tag %h that is not in flight", port, ret_tag[port]));
        return;
      end
      item = outstanding[key];
      outstanding.delete(key);
      item.answered = 1'b1;
      item.answer_cycle = cycle;
      answered_log.push_back(item);

      if (ret_retry[port]) begin
        item.retried = 1'b1;
        retry_count[port]++;
        if (item.buffer_full_retry)
          retried_rule.retried(item.taken_cycle);
        if (resend_retries)
          submit(port, item.asid, item.va, item.write, item.user);
        if (ret_cause[port] != 2'd0)
          fail($sformatf("retry return with cause %0d: %s", ret_cause[port], request_text(item)));
        if (item.retry_forbidden)
          fail($sformatf("retry return where none may occur: %s", request_text(item)));
        return;
      end

      begin
        bit match = 1'b0;
        item.faulted = 1'b1;
        item.fault_cause = ret_cause[port];
        fault_count[port]++;
        foreach (item.allowed[i])
          if (item.allowed[i].fault && item.allowed[i].cause == ret_cause[port])
            match = 1'b1;
        if (!match)
          fail($sformatf("fault return cause %0d, expected %s: %s", ret_cause[port], allowed_text(item),
                         request_text(item)));
        if (item.retry_required)
          fail($sformatf("fault recorded where the fault buffer was full: %s", request_text(item)));
        if (item.serial < last_fault_serial[port])
          fail($sformatf("fault return out of arrival order on port %0d: %s", port, request_text(item)));
        last_fault_serial[port] = item.serial;
        fault_returned[port].push_back(item);
        tag_in_buffer[key]++;
        records_in_buffer++;
        match_records(port);
      end
    endfunction

    static function void note_record(bit [31:0] va_low, bit [31:0] va_high, bit [31:0] info);
      record_t record;
      record.va = {va_high[15:0], va_low};
      record.asid = va_high[31:16];
      record.tag = info[11:0];
      record.port = info[13:12];
      record.write = info[14];
      record.user = info[15];
      record.cause = info[17:16];
      record.level = info[20:18];
      if (info[31:21] != 0)
        fail($sformatf("FAULT_INFO has unlisted bits set: %h", info));
      records_read[record.port].push_back(record);
      match_records(record.port);
    endfunction

    // Requests in flight at a core reset are dropped without an answer, and the fault buffer is emptied.
    static function void forget_on_core_reset();
      memory_busy_at_reset = memory_busy;
      outstanding.delete();
      tag_in_buffer.delete();
      for (int port = 0; port < PORTS; port++) begin
        fault_returned[port].delete();
        records_read[port].delete();
        last_fault_serial[port] = 0;
      end
      records_in_buffer = 0;
      control_model.core_reset();
      retried_rule.core_reset(cycle);
      context_base_register = 44'h0;
      window_images.delete();
      window_open = 1'b0;
      window_close_pending = 1'b0;
      tables.forget_retired();
    endfunction

    // FAULT-RETRY STATUS
    // A retry for a full buffer needs 64 records held and a fault of its own in flight. Records returned
    // and not yet popped, with the faults in flight, are never fewer than the buffer holds, so while that
    // sum stays under 64 no retry can set STATUS[3].
    static function void watch_fault_retried();
      int faulting = 0;
      if (records_in_buffer + outstanding.size() < FAULT_ENTRIES)
        return;
      foreach (outstanding[key])
        if (!outstanding[key].queue_full_retry && may_fault(outstanding[key]))
          faulting++;
      if (faulting > 0 && records_in_buffer + faulting >= FAULT_ENTRIES)
        retried_rule.could_set(cycle);
    endfunction

    static function void check_fault_retried(bit [31:0] status, bit set_before, longint cleared_then);
      if (set_before && !status[3])
        fail($sformatf("STATUS %h: FAULT_RETRIED clear after a retry for a full fault buffer taken after a clear",
                       status));
      if (retried_rule.certainly_clear(cleared_then) && status[3])
        fail($sformatf("STATUS %h: FAULT_RETRIED set with no retry for a full fault buffer since the last clear",
                       status));
    endfunction

    // MEMORY PORT CHECKS
    static function void check_swap(bit [43:0] address, bit [63:0] compare, bit [63:0] swap, bit [2:0] id);
      bit [63:0] changed = compare ^ swap;
      bit needs_accessed = swap[BIT_ACCESSED] && !compare[BIT_ACCESSED];
      bit needs_dirty = swap[BIT_DIRTY] && !compare[BIT_DIRTY];
      bit accessed_ok = 1'b0;
      bit dirty_ok = 1'b0;
      swap_t entry = '{address: address, compare: compare, swap: swap, id: id, cycle: cycle};

      swap_log.push_back(entry);
      memory_swap_count++;
      if ((changed & ~(FLAG_ACCESSED | FLAG_DIRTY)) != 0)
        fail($sformatf("compare-and-swap at %h changes bits other than A and D: %h to %h", address, compare, swap));
      if (!swap[BIT_ACCESSED])
        fail($sformatf("compare-and-swap at %h leaves A clear: %h", address, swap));
      if (!needs_accessed && !needs_dirty)
        fail($sformatf("compare-and-swap at %h sets nothing: %h", address, swap));
      if (!tables.is_live(address))
        fail($sformatf("compare-and-swap at %h outside the live page tables", address));

      foreach (outstanding[key]) begin
        flight item = outstanding[key];
        foreach (item.allowed[i])
          if (!item.allowed[i].fault && item.allowed[i].has_leaf && item.allowed[i].leaf_address == address) begin
            accessed_ok = 1'b1;
            if (item.write)
              dirty_ok = 1'b1;
          end
      end
      if (needs_accessed && !accessed_ok)
        fail($sformatf("compare-and-swap sets A at %h with no request in flight that passes there", address));
      if (needs_dirty && !dirty_ok)
        fail($sformatf("compare-and-swap sets D at %h with no write in flight that passes there", address));
    endfunction

    static function int walkers_outstanding();
      int count = 0;
      foreach (memory_busy[id])
        count += int'(memory_busy[id]);
      return count;
    endfunction

    static function void watch_memory_port();
      if (mem_req_valid && mem_req_ready) begin
        int id = mem_req_id;
        memory_request_count++;
        if (memory_busy[id])
          fail($sformatf("memory request with ID %0d while its previous request is outstanding", id));
        memory_busy[id] = 1'b1;
        memory_serial[id]++;
        memory_ids_seen[id] = 1'b1;
        if (memory_logging)
          memory_log.push_back('{address: mem_req_addr, id: mem_req_id, cas: mem_req_cas, cycle: cycle});
        if (mem_req_addr[2:0] != 3'd0)
          fail($sformatf("memory request address %h is not 8-byte aligned", mem_req_addr));
        if (!tables.is_table(mem_req_addr) &&
            !(mem_req_addr >= context_base_register && mem_req_addr < context_base_register + CONTEXT_TABLE_BYTES))
          fail($sformatf("memory %s at %h outside the page tables", mem_req_cas ? "compare-and-swap" : "read",
                         mem_req_addr));
        if (mem_req_cas)
          check_swap(mem_req_addr, mem_req_compare, mem_req_swap, mem_req_id);
      end

      if (mem_rsp_valid && mem_rsp_ready) begin
        if (!memory_busy[mem_rsp_id])
          fail($sformatf("bench L2 answered ID %0d with nothing outstanding", mem_rsp_id));
        memory_busy[mem_rsp_id] = 1'b0;
        memory_response_cycle[mem_rsp_id] = cycle;
      end

      if (previous_mem_stall && core_sync[1] && core_sync[0]) begin
        if (!mem_req_valid)
          fail("mem_req_valid fell before its request was taken");
        else if (mem_req_addr != previous_mem_addr || mem_req_cas != previous_mem_cas || mem_req_id != previous_mem_id ||
                 (mem_req_cas && (mem_req_compare != previous_mem_compare || mem_req_swap != previous_mem_swap)))
          fail("memory request changed before it was taken");
      end
      previous_mem_stall = mem_req_valid && !mem_req_ready;
      previous_mem_addr = mem_req_addr;
      previous_mem_cas = mem_req_cas;
      previous_mem_id = mem_req_id;
      previous_mem_compare = mem_req_compare;
      previous_mem_swap = mem_req_swap;
    endfunction

    // PIN CHECKS
    static function void check_core_gating();
      for (int port = 0; port < PORTS; port++) begin
        if (req_ready[port] !== 1'b0)
          fail($sformatf("req%0d_ready not low in core reset", port));
        if (xlt_valid[port] !== 1'b0)
          fail($sformatf("xlt%0d_valid not low in core reset", port));
        if (ret_valid[port] !== 1'b0)
          fail($sformatf("ret%0d_valid not low in core reset", port));
      end
      if (mem_req_valid !== 1'b0)
        fail("mem_req_valid not low in core reset");
      if (mem_rsp_ready !== 1'b0)
        fail("mem_rsp_ready not low in core reset");
    endfunction

    static function void check_axi_gating();
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0)
        fail("register port ready or valid not low in register-port reset");
      if (irq_fault !== 1'b0)
        fail("irq_fault not low in register-port reset");
    endfunction

    static function void check_known();
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown({req_ready[port], xlt_valid[port], ret_valid[port]}))
          fail($sformatf("port %0d control output unknown", port));
        if (xlt_valid[port] === 1'b1 && $isunknown({xlt_pa[port], xlt_tag[port], xlt_write[port]}))
          fail($sformatf("xlt%0d payload unknown", port));
        if (ret_valid[port] === 1'b1 && $isunknown({ret_tag[port], ret_retry[port], ret_cause[port]}))
          fail($sformatf("ret%0d payload unknown", port));
      end
      if ($isunknown({mem_req_valid, mem_rsp_ready, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                      irq_fault}))
        fail("control output unknown");
      if (mem_req_valid === 1'b1 && $isunknown({mem_req_addr, mem_req_cas, mem_req_id}))
        fail("memory request payload unknown");
    endfunction

    static task wait_master_edge();
      do
        @(posedge clk);
      while (!clk_axi_en);
    endtask

    static function bit master_reset_now();
      return rst_axi_n !== 1'b1;
    endfunction

    // SLVERR answers a transfer that was open when the core reset came or was taken while it lasted.
    // Edges right at the boundaries may go either way. The master stamps a take before the monitor counts
    // its edge, so transfer cycles run one behind core_reset_edge, and a first part taken at asserted or
    // asserted + 1 came at the first axi_clk edge after the reset asserted (A + 2 or A + 3).
    static function void check_response(string kind, bit [11:0] address, transfer_t transfer);
      longint asserted = core_reset_edge;
      longint released = core_release_edge + 1 > asserted ? core_release_edge + 1 : cycle + 2;
      bit inside_first = transfer.first_taken_cycle >= asserted && transfer.first_taken_cycle < released;
      bit inside_last = transfer.taken_cycle >= asserted + 2 && transfer.taken_cycle < released;
      bit open_at_reset = transfer.first_taken_cycle <= asserted && transfer.presented_cycle > asserted + 2;
      bit near = transfer.taken_cycle == released || transfer.first_taken_cycle == released ||
                 transfer.first_taken_cycle <= asserted && transfer.presented_cycle > asserted - 2;
      if (asserted > 0 && (inside_first || inside_last || open_at_reset)) begin
        if (transfer.response != RESPONSE_SLVERR)
          fail($sformatf("%s at %h open in a core reset answered %0d, expected SLVERR", kind, address,
                         transfer.response));
        if (kind == "read" && transfer.data != 0)
          fail($sformatf("SLVERR read at %h returned data %h", address, transfer.data));
      end else if (!(asserted > 0 && near) && transfer.response != RESPONSE_OKAY) begin
        fail($sformatf("%s at %h answered %0d", kind, address, transfer.response));
      end
    endfunction

    static task perform_write(input command_t command, output transfer_t transfer);
      bit [11:0] address = command.address;
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      int address_delay = int'(random_below(axi_delay_max + 1));
      int data_delay = int'(random_below(axi_delay_max + 1));
      bit memory_busy_then [WALKERS];
      int memory_serial_then [WALKERS];
      bit clearing = address[11:2] == REG_STATUS[11:2] && command.strobe[0] && command.data[3];
      bit control = address[11:2] == REG_CONTROL[11:2];
      longint reset_edge = core_reset_edge;

      if (clearing)
        retried_rule.clear_begins();
      if (control)
        control_model.write_begins();
      if (command.address_delay >= 0)
        address_delay = command.address_delay;
      if (command.data_delay >= 0)
        data_delay = command.data_delay;
      transfer = '{completed: 1'b0, response: 2'd0, data: 32'h0, first_taken_cycle: 0, taken_cycle: 0,
                   presented_cycle: 0,
                   response_cycle: 0, memory_violation: 1'b0};
      wait_master_edge();
      while (master_reset_now())
        wait_master_edge();

      while (!(address_done && data_done)) begin
        @(negedge clk);
        axi_awaddr <= address;
        axi_wdata <= command.data;
        axi_wstrb <= command.strobe;
        axi_awvalid <= !address_done && address_delay == 0;
        axi_wvalid <= !data_done && data_delay == 0;
        wait_master_edge();
        if (axi_awvalid && axi_awready)
          address_done = 1'b1;
        if (axi_wvalid && axi_wready)
          data_done = 1'b1;
        if ((address_done || data_done) && transfer.first_taken_cycle == 0)
          transfer.first_taken_cycle = cycle;
        if (master_reset_now())
          break;
        if (address_delay > 0)
          address_delay--;
        if (data_delay > 0)
          data_delay--;
      end
      transfer.taken_cycle = cycle;
      memory_busy_then = memory_busy;
      memory_serial_then = memory_serial;

      while (!master_reset_now()) begin
        @(negedge clk);
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= random_chance(bready_percent);
        wait_master_edge();
        if (master_reset_now())
          break;
        if (axi_bvalid && transfer.presented_cycle == 0) begin
          transfer.presented_cycle = cycle;
          for (int id = 0; id < WALKERS; id++)
            if (memory_busy_then[id] && memory_busy[id] && memory_serial[id] == memory_serial_then[id])
              transfer.memory_violation = 1'b1;
        end
        if (axi_bvalid && axi_bready) begin
          transfer.completed = 1'b1;
          transfer.response = axi_bresp;
          transfer.response_cycle = cycle;
          break;
        end
      end

      @(negedge clk);
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      if (transfer.completed)
        check_response("write", address, transfer);
      if (clearing)
        retried_rule.clear_ends(transfer.completed && transfer.response == RESPONSE_OKAY, transfer.taken_cycle,
                                transfer.response_cycle);

      // A write cut off by a register-port reset is still performed once its address and data were taken
      if (control)
        control_model.write_ends(transfer.completed ? transfer.response == RESPONSE_OKAY : address_done && data_done,
                                 core_reset_edge == reset_edge, command.data, command.strobe);
    endtask

    static task perform_read(input command_t command, output transfer_t transfer);
      bit [11:0] address = command.address;
      bit address_done = 1'b0;
      int address_delay = int'(random_below(axi_delay_max + 1));
      bit retried_set = retried_rule.certainly_set();
      longint retried_cleared = retried_rule.cleared_taken;
      int clear_events = retried_rule.clear_events;
      longint reset_edge = core_reset_edge;
      int control_events = control_model.write_events;
      bit [1:0] irq_seen = 2'b00;

      if (command.address_delay >= 0)
        address_delay = command.address_delay;
      transfer = '{completed: 1'b0, response: 2'd0, data: 32'h0, first_taken_cycle: 0, taken_cycle: 0,
                   presented_cycle: 0,
                   response_cycle: 0, memory_violation: 1'b0};
      wait_master_edge();
      while (master_reset_now())
        wait_master_edge();

      while (!address_done) begin
        @(negedge clk);
        axi_araddr <= address;
        axi_arvalid <= address_delay == 0;
        wait_master_edge();
        if (axi_arvalid && axi_arready) begin
          address_done = 1'b1;
          transfer.first_taken_cycle = cycle;
          irq_seen[irq_fault === 1'b1] = 1'b1;
        end
        if (master_reset_now())
          break;
        if (address_delay > 0)
          address_delay--;
      end
      transfer.taken_cycle = cycle;

      while (!master_reset_now()) begin
        @(negedge clk);
        axi_arvalid <= 1'b0;
        axi_rready <= random_chance(rready_percent);
        wait_master_edge();
        if (master_reset_now())
          break;
        if (transfer.presented_cycle == 0)
          irq_seen[irq_fault === 1'b1] = 1'b1;
        if (axi_rvalid && transfer.presented_cycle == 0)
          transfer.presented_cycle = cycle;
        if (axi_rvalid && axi_rready) begin
          transfer.completed = 1'b1;
          transfer.response = axi_rresp;
          transfer.data = axi_rdata;
          transfer.response_cycle = cycle;
          break;
        end
      end

      @(negedge clk);
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      if (transfer.completed)
        check_response("read", address, transfer);

      // STATUS[3], unless a core reset came during the read
      if (transfer.completed && transfer.response == RESPONSE_OKAY && address[11:2] == REG_STATUS[11:2] &&
          core_reset_edge == reset_edge)
        check_fault_retried(transfer.data, retried_set && clear_events == retried_rule.clear_events,
                            retried_cleared);

      // STATUS[2] is the pin's flop, so it must agree with a pin that held still from address to data
      if (transfer.completed && transfer.response == RESPONSE_OKAY && address[11:2] == REG_STATUS[11:2] &&
          irq_seen != 2'b11 && transfer.data[2] != irq_seen[1])
        fail($sformatf("STATUS %h: bit 2 differs from irq_fault, which stayed %b while it was read", transfer.data,
                       irq_seen[1]));

      if (transfer.completed && transfer.response == RESPONSE_OKAY && address[11:2] == REG_CONTROL[11:2] &&
          core_reset_edge == reset_edge && control_events == control_model.write_events &&
          control_model.writes_open == 0)
        check_control(transfer.data);
    endtask

    static function void check_control(bit [31:0] data);
      bit [1:0] enables = control_model.enables;
      bit [1:0] known = control_model.known;
      if ((data & ~CONTROL_FIELDS) != 0)
        fail($sformatf("CONTROL reads %h, with bits above RETRY_IRQ_ENABLE set", data));
      if (!control_model.read_agrees(data[1:0]))
        fail($sformatf("CONTROL reads %h, expected IRQ_ENABLE %s and RETRY_IRQ_ENABLE %s", data,
                       known[0] ? $sformatf("%b", enables[0]) : "either",
                       known[1] ? $sformatf("%b", enables[1]) : "either"));
    endfunction

    static task register_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                  output transfer_t transfer);
      int ticket = next_ticket++;
      write_commands.push_back('{ticket: ticket, address: address, data: data, strobe: strobe, address_delay: -1,
                                 data_delay: data_delay_override});
      while (!finished.exists(ticket))
        @(transfer_done);
      transfer = finished[ticket];
      finished.delete(ticket);
    endtask

    static task register_read(input bit [11:0] address, output transfer_t transfer);
      int ticket = start_read(address);
      finish_transfer(ticket, transfer);
    endtask

    static function int start_read(bit [11:0] address);
      int ticket = next_ticket++;
      read_commands.push_back('{ticket: ticket, address: address, data: 32'h0, strobe: 4'h0, address_delay: -1,
                                data_delay: -1});
      return ticket;
    endfunction

    static task finish_transfer(input int ticket, output transfer_t transfer);
      while (!finished.exists(ticket))
        @(transfer_done);
      transfer = finished[ticket];
      finished.delete(ticket);
    endtask

    static task write_register(input bit [11:0] address, input bit [31:0] data);
      transfer_t transfer;
      register_write(address, data, 4'hF, transfer);
      if (!transfer.completed)
        fail($sformatf("write of %h to %h got no response", data, address));
    endtask

    static task read_register(input bit [11:0] address, output bit [31:0] data);
      transfer_t transfer;
      register_read(address, transfer);
      data = transfer.data;
      if (!transfer.completed)
        fail($sformatf("read of %h got no response", address));
    endtask

    static task expect_register(input bit [11:0] address, input bit [31:0] expected, input string what);
      bit [31:0] data;
      read_register(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    // CLIENTS
    static function bit [11:0] free_tag(int port);
      for (int attempt = 0; attempt < 4096; attempt++) begin
        bit [11:0] tag = next_tag[port][11:0];
        next_tag[port]++;
        if (!outstanding.exists(key_of(port, tag)) && !tag_in_buffer.exists(key_of(port, tag)))
          return tag;
      end
      fail($sformatf("no free tag on port %0d", port));
      return 12'h0;
    endfunction

    static function void submit(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
      client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
                                   retry_required: 1'b0, buffer_full_retry: 1'b0, queue_full_retry: 1'b0};
      client_queue[port].push_back(request);
    endfunction

    static function void submit_expecting_retry(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
      client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
                                   retry_required: 1'b1, buffer_full_retry: 1'b0, queue_full_retry: 1'b0};
      client_queue[port].push_back(request);
    endfunction

    // A fault that is retried because the fault buffer is full, which sets STATUS[3]
    static function void submit_for_full_buffer(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
      client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
                                   retry_required: 1'b1, buffer_full_retry: 1'b1, queue_full_retry: 1'b0};
      client_queue[port].push_back(request);
    endfunction

    // A miss retried because the miss queue is full, which never sets it
    static function void submit_for_full_queue(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user);
      client_request_t request = '{va: va, asid: asid, write: write, user: user, retry_forbidden: 1'b0,
                                   retry_required: 1'b1, buffer_full_retry: 1'b0, queue_full_retry: 1'b1};
      client_queue[port].push_back(request);
    endfunction

    static function int in_flight();
      int total = outstanding.size();
      for (int port = 0; port < PORTS; port++)
        total += client_queue[port].size();
      return total;
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_quiet(int limit, string what);
      longint start = cycle;
      while (in_flight() > 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d requests still unanswered after %0d cycles", what, in_flight(), limit));
          foreach (outstanding[key]) begin
            note($sformatf("unanswered: %s", request_text(outstanding[key])));
            break;
          end
          return;
        end
      end
      @(negedge clk);
    endtask

    // PAGE TABLE CHANGES
    // A change that needs an invalidation opens a window in which requests may see the old or the new
    // tables. Requests in flight at any change may see either, so they get the new outcome too.
    static function void begin_change(bit needs_invalidation);
      if (needs_invalidation) begin
        window_images.push_back(live_memory().copy());
        window_open = 1'b1;
        window_close_pending = 1'b0;
      end
    endfunction

    static function void end_change();
      foreach (outstanding[key]) begin
        flight item = outstanding[key];
        add_outcome(item, translate(live_memory(), context_base_register, item.asid, item.va, item.write, item.user));
      end
    endfunction

    static task invalidate(bit [1:0] command, bit [15:0] asid, bit [47:0] va);
      transfer_t transfer;
      if (command != INVALIDATE_ALL)
        write_register(REG_INV_ASID, {16'h0, asid});
      if (command == INVALIDATE_PAGE) begin
        write_register(REG_INV_VA_LO, {va[31:12], 12'h0});
        write_register(REG_INV_VA_HI, {16'h0, va[47:32]});
      end
      trace($sformatf("INV_COMMAND %0d", command));
      register_write(REG_INV_COMMAND, {30'h0, command}, 4'hF, transfer);
      trace($sformatf("INV_COMMAND answered %0d at cycle %0d", transfer.response, transfer.response_cycle));
      if (!transfer.completed)
        note("INV_COMMAND dropped in a register-port reset");
      else if (transfer.response == RESPONSE_OKAY) begin
        if (transfer.memory_violation)
          fail("INV_COMMAND answered while a memory request from before it was outstanding");
        window_close_cycle = transfer.response_cycle;
        window_close_pending = 1'b1;
        completion_count++;
      end
    endtask

    static task wait_not_busy(int limit);
      bit [31:0] status;
      longint start = cycle;
      do begin
        read_register(REG_STATUS, status);
        if (cycle - start > limit) begin
          fail("STATUS stays busy");
          return;
        end
      end while (status[0]);
    endtask

    static task configure(bit [43:0] base);
      write_register(REG_CONTEXT_BASE_LO, {base[31:12], 12'h0});
      write_register(REG_CONTEXT_BASE_HI, {20'h0, base[43:32]});
      context_base_register = base;
      wait_not_busy(2000);
    endtask

    static task pop_record();
      bit [31:0] va_low;
      bit [31:0] va_high;
      bit [31:0] info;
      read_register(REG_FAULT_VA_LO, va_low);
      read_register(REG_FAULT_VA_HI, va_high);
      read_register(REG_FAULT_INFO, info);
      note_record(va_low, va_high, info);
      write_register(REG_FAULT_POP, 32'h1);
      records_in_buffer--;
    endtask

    static task drain_records(int limit);
      bit [31:0] status;
      longint start = cycle;
      forever begin
        read_register(REG_STATUS, status);
        if (status[14:8] == 0)
          break;
        if (status[14:8] > FAULT_ENTRIES)
          fail($sformatf("STATUS fault count %0d", status[14:8]));
        if (status[1] != 1'b1)
          fail("STATUS fault pending clear with records held");
        pop_record();
        if (cycle - start > limit) begin
          fail("fault buffer does not drain");
          break;
        end
      end
    endtask

    static task fault_handler();
      bit [31:0] status;
      handler_running = 1'b1;
      while (handler_enabled) begin
        read_register(REG_STATUS, status);
        if (status[14:8] != 0)
          pop_record();
        else
          wait_cycles(16);
      end
      handler_running = 1'b0;
    endtask

    static task stop_handler();
      handler_enabled = 1'b0;
      while (handler_running)
        @(posedge clk);
    endtask

    // TABLE BUILDING
    static function bit [31:0] data_ppn();
      return DATA_PPN_BASE | 32'(random_below(32'h0100_0000));
    endfunction

    static function bit [63:0] noise(int level);
      bit [63:0] bits = {random_next()[19:0], 32'h0, random_next()[3:0], 2'b00, random_next()[1:0], 3'b000};
      bits &= 64'hFFFF_F000_0000_0F18;
      if (level != 2)
        bits[BIT_LARGE] = random_next()[0];
      return bits;
    endfunction

    static function bit [47:0] make_va(int top, int upper, int middle, int low, int offset);
      bit [8:0] i4 = top[8:0];
      bit [8:0] i3 = upper[8:0];
      bit [8:0] i2 = middle[8:0];
      bit [8:0] i1 = low[8:0];
      bit [11:0] byte_offset = offset[11:0];
      return {i4, i3, i2, i1, byte_offset};
    endfunction

    static function bit [47:0] random_offset(bit [47:0] va, bit two_megabyte);
      bit [47:0] result = va;
      if (two_megabyte)
        result[20:0] = 21'(random_next());
      else
        result[11:0] = 12'(random_next());
      return result;
    endfunction

    static function void build_pages(bit [15:0] asid, int count, int large_percent, int user_percent,
                                        int writable_percent, int missing_percent, bit preset_flags);
      for (int i = 0; i < count; i++) begin
        page_t page;
        bit [63:0] flags = 64'h0;
        page.asid = asid;
        page.two_megabyte = random_chance(large_percent);
        page.va = make_va(int'(random_below(4)) * 97 + 5, int'(random_below(3)) * 131 + 7,
                          int'(random_below(512)), int'(random_below(512)), 0);
        if (page.two_megabyte)
          page.va[20:0] = 21'h0;
        if (random_chance(user_percent))
          flags |= FLAG_USER;
        if (random_chance(writable_percent))
          flags |= FLAG_WRITABLE;
        if (preset_flags && random_chance(50))
          flags |= FLAG_ACCESSED | (random_chance(50) ? FLAG_DIRTY : 64'h0);
        // A 2 MB page never replaces a table, and no page goes under a 2 MB leaf
        if (tables.find_entry(asid, page.va, 2) != 0) begin
          bit [63:0] above = live_memory().read(tables.find_entry(asid, page.va, 2));
          if (above[BIT_PRESENT] && (page.two_megabyte || above[BIT_LARGE]))
            continue;
        end
        if (page.two_megabyte)
          void'(tables.map_large(asid, page.va, data_ppn(), flags | noise(2)));
        else
          void'(tables.map_small(asid, page.va, data_ppn(), flags | noise(1)));
        if (random_chance(missing_percent))
          tables.write_entry(asid, page.va, page.two_megabyte ? 2 : 1, 64'h0);
        pages.push_back(page);
      end
    endfunction

    // Most requests are steered to an access that the page allows, so that the fault buffer does not
    // stay full and turn the traffic into retries.
    static function void random_request(int port, int write_percent, int user_percent);
      page_t page = pages[random_below(pages.size())];
      submit_allowed(port, page, write_percent, user_percent);
    endfunction

    static function void submit_allowed(int port, page_t page, int write_percent, int user_percent);
      bit [47:0] va = random_offset(page.va, page.two_megabyte);
      bit write = random_chance(write_percent);
      bit user = random_chance(user_percent);
      if (!random_chance(traffic_fault_percent)) begin
        if (translate(live_memory(), context_base_register, page.asid, va, write, user).fault)
          write = 1'b0;
        if (translate(live_memory(), context_base_register, page.asid, va, write, user).fault)
          user = 1'b0;
      end
      submit(port, page.asid, va, write, user);
    endfunction

    static task traffic();
      while (traffic_on) begin
        @(posedge clk);
        for (int port = 0; port < PORTS; port++) begin
          if (client_queue[port].size() >= 3)
            continue;
          if (port_pool[port].size() == 0) begin
            random_request(port, traffic_write_percent, traffic_user_percent);
          end else begin
            page_t page;
            if (cyclic[port]) begin
              page = port_pool[port][cyclic_position[port] % port_pool[port].size()];
              cyclic_position[port]++;
            end else begin
              page = port_pool[port][random_below(port_pool[port].size())];
            end
            submit_allowed(port, page, traffic_write_percent, traffic_user_percent);
          end
        end
      end
    endtask

    static task start_traffic();
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
    endtask

    static task stop_traffic();
      traffic_on = 1'b0;
      @(posedge clk);
    endtask

    static task start_handler();
      handler_enabled = 1'b1;
      fork
        fault_handler();
      join_none
    endtask

    // Pages that allow every access, shared out to the ports' pools, so that traffic never faults
    static function void make_clean_pages(bit [15:0] asid);
      page_t page;
      for (int i = 0; i < 16; i++) begin
        page = '{asid: asid, va: make_va(30 + i / 4, 5, 6, i, 0), two_megabyte: 1'b0};
        void'(tables.map_small(asid, page.va, data_ppn(), FLAG_WRITABLE | FLAG_USER));
        port_pool[i % PORTS].push_back(page);
      end
    endfunction

    static function void forget_clean_pages();
      for (int port = 0; port < PORTS; port++)
        port_pool[port].delete();
    endfunction

    // A read and a write offered together, as soon as the master may offer them
    static task register_pair(input bit [11:0] read_address, input bit [11:0] write_address, input bit [31:0] data,
                              input bit [3:0] strobe, output transfer_t read, output transfer_t written);
      fork
        register_read(read_address, read);
        register_write(write_address, data, strobe, written);
      join
      if (!read.completed || read.response != RESPONSE_OKAY)
        fail($sformatf("%s: read of %h answered %0d, completed %b", case_names, read_address, read.response,
                       read.completed));
      if (!written.completed || written.response != RESPONSE_OKAY)
        fail($sformatf("%s: write to %h answered %0d, completed %b", case_names, write_address, written.response,
                       written.completed));
    endtask

    // SCOREBOARD QUERIES
    static function int swaps_at(bit [43:0] address, longint since);
      int count = 0;
      foreach (swap_log[i])
        if (swap_log[i].address == address && swap_log[i].cycle >= since)
          count++;
      return count;
    endfunction

    static function swap_t swap_number(bit [43:0] address, longint since, int number);
      int count = 0;
      swap_t none = '{address: 44'h0, compare: 64'h0, swap: 64'h0, id: 3'd0, cycle: 0};
      foreach (swap_log[i])
        if (swap_log[i].address == address && swap_log[i].cycle >= since) begin
          if (count == number)
            return swap_log[i];
          count++;
        end
      return none;
    endfunction

    static function flight answer_for(int port, bit [47:0] va, bit write, longint since);
      for (int i = answered_log.size() - 1; i >= 0; i--)
        if (answered_log[i].port == port && answered_log[i].va == va && answered_log[i].write == write &&
            answered_log[i].taken_cycle >= since)
          return answered_log[i];
      return null;
    endfunction

    static function void restrict_to_current(bit [47:0] va);
      foreach (outstanding[key]) begin
        flight item = outstanding[key];
        if (item.va == va) begin
          item.allowed.delete();
          item.allowed.push_back(translate(live_memory(), context_base_register, item.asid, item.va, item.write,
                                           item.user));
        end
      end
    endfunction

    static function void expect_translated(flight item, string what);
      if (item == null)
        fail($sformatf("%s: no answer", what));
      else if (!item.answered || item.retried || item.faulted)
        fail($sformatf("%s: not translated (%s)", what, request_text(item)));
    endfunction

    static function void expect_fault(flight item, bit [1:0] cause, string what);
      if (item == null)
        fail($sformatf("%s: no answer", what));
      else if (!item.faulted || item.fault_cause != cause)
        fail($sformatf("%s: expected a fault of cause %0d (%s)", what, cause, request_text(item)));
    endfunction

    static function void expect_leaf(bit [43:0] address, bit accessed, bit dirty, string what);
      bit [63:0] leaf = live_memory().read(address);
      if (leaf[BIT_ACCESSED] != accessed || leaf[BIT_DIRTY] != dirty)
        fail($sformatf("%s: leaf at %h has A %b D %b, expected A %b D %b", what, address, leaf[BIT_ACCESSED],
                       leaf[BIT_DIRTY], accessed, dirty));
    endfunction

    // DIRECTED CASES
    static function void begin_case(string names);
      case_names = names;
      case_errors = error_count;
      memory_log.delete();
      memory_logging = 1'b1;
      note($sformatf("case %s", names));
    endfunction

    static function void end_case();
      memory_logging = 1'b0;
      if (error_count == case_errors)
        note($sformatf("case %s passed", case_names));
      else
        note($sformatf("case %s failed with %0d errors", case_names, error_count - case_errors));
    endfunction

    static task wait_for_access(bit [43:0] address, bit cas, int limit, output memory_access_t access,
                                   output bit found);
      longint start = cycle;
      found = 1'b0;
      while (!found && cycle < start + limit) begin
        @(negedge clk);
        foreach (memory_log[i])
          if (memory_log[i].address == address && memory_log[i].cas == cas && memory_log[i].cycle >= start) begin
            access = memory_log[i];
            found = 1'b1;
          end
      end
      if (!found)
        fail($sformatf("%s: no memory %s at %h within %0d cycles", case_names, cas ? "compare-and-swap" : "read",
                       address, limit));
    endtask

    static function int accesses_since(bit [31:0] page, longint since);
      int count = 0;
      foreach (memory_log[i])
        if (memory_log[i].address[43:12] == page && memory_log[i].cycle > since)
          count++;
      return count;
    endfunction

    static function int total_faults();
      return fault_count[0] + fault_count[1] + fault_count[2] + fault_count[3];
    endfunction

    static function int total_retries();
      return retry_count[0] + retry_count[1] + retry_count[2] + retry_count[3];
    endfunction

    static task latency_of(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user, output int latency);
      longint since = cycle;
      flight item;
      submit(port, asid, va, write, user);
      wait_quiet(3000, "latency probe");
      item = answer_for(port, va, write, since);
      latency = -1;
      if (item == null || item.faulted || item.retried)
        fail($sformatf("latency probe on port %0d at %h not translated", port, va));
      else
        latency = int'(item.answer_cycle - item.taken_cycle - 1);
      wait_cycles(8);
    endtask

    // Waits on this request alone, so that walks held elsewhere do not stall the probe
    static task latency_alone(int port, bit [15:0] asid, bit [47:0] va, bit write, bit user, output int latency);
      longint since = cycle;
      flight item = null;
      submit(port, asid, va, write, user);
      while (item == null && cycle < since + 3000) begin
        @(posedge clk);
        item = answer_for(port, va, write, since);
      end
      latency = -1;
      if (item == null || item.faulted || item.retried)
        fail($sformatf("latency probe on port %0d at %h not translated", port, va));
      else
        latency = int'(item.answer_cycle - item.taken_cycle - 1);
      wait_cycles(8);
    endtask

    // WORKLOAD
    static task test_workload();
      bit [15:0] asid [PORTS];
      int requests = WORKLOAD_WARM_UP + WORKLOAD_WINDOW + 400;
      real figure;

      retry_forbidden = 1'b1;
      configure(CONTEXT_BASE);
      for (int port = 0; port < PORTS; port++) begin
        asid[port] = 16'h0100 + 16'(port * 16'h0111);
        for (int i = 0; i < 8; i++) begin
          page_t page;
          page.asid = asid[port];
          page.two_megabyte = i >= 6;
          page.va = make_va(port * 3 + 1, port * 5 + 2, i * 7 + 3, page.two_megabyte ? 0 : i * 11 + 1, 0);
          if (page.two_megabyte)
            void'(tables.map_large(page.asid, page.va, data_ppn(), FLAG_WRITABLE | FLAG_USER | noise(2)));
          else
            void'(tables.map_small(page.asid, page.va, data_ppn(), FLAG_WRITABLE | FLAG_USER | noise(1)));
          port_pool[port].push_back(page);
        end
      end

      for (int port = 0; port < PORTS; port++)
        for (int i = 0; i < port_pool[port].size(); i++)
          submit(port, asid[port], random_offset(port_pool[port][i].va, port_pool[port][i].two_megabyte), 1'b1, 1'b1);
      wait_quiet(5000, "workload warm-up");
      wait_cycles(20);

      for (int port = 0; port < PORTS; port++)
        for (int n = 0; n < requests; n++) begin
          page_t page = port_pool[port][random_below(port_pool[port].size())];
          submit(port, asid[port], random_offset(page.va, page.two_megabyte), random_chance(50), random_chance(50));
        end
      workload_first_cycle = -1;
      workload_window_count = 0;
      workload_phase = 1'b1;
      wait_quiet(requests + 2000, "workload");
      workload_phase = 1'b0;

      if (workload_first_cycle < 0 || cycle <= workload_first_cycle + WORKLOAD_WARM_UP + WORKLOAD_WINDOW)
        fail("workload ended before its window");
      figure = real'(workload_window_count) / (real'(WORKLOAD_WINDOW) * period_ns);
      note($sformatf("workload: %0d translations in %0d cycles of %0.3f ns", workload_window_count, WORKLOAD_WINDOW,
                     period_ns));
      $display("FIGURE translations_per_ns %0.4f", figure);
      if (figure < WORKLOAD_GOAL)
        fail($sformatf("throughput %0.4f translations per ns is below %0.1f", figure, WORKLOAD_GOAL));
      stream_windows_case();
    endtask

    // Each port streams requests at random offsets of its own page, and the window is counted as for the
    // throughput figure. With 'command' set, the streams first run from the micro-TLBs for 100 cycles,
    // software invalidates a page of an ASID that holds no entry, and the warm-up starts at its response.
    static task stream_window(page_t page [PORTS], bit command, bit [15:0] other_asid, output int count);
      int requests = WORKLOAD_WARM_UP + WORKLOAD_WINDOW + 400 + (command ? 1200 : 0);
      longint start;

      for (int port = 0; port < PORTS; port++)
        for (int n = 0; n < requests; n++)
          submit(port, page[port].asid, random_offset(page[port].va, page[port].two_megabyte), random_chance(50),
                 random_chance(50));
      if (command) begin
        wait_cycles(100);
        invalidate(INVALIDATE_PAGE, other_asid, page[0].va);
      end
      workload_first_cycle = -1;
      workload_window_count = 0;
      workload_phase = 1'b1;
      start = cycle;
      while ((workload_first_cycle < 0 || cycle <= workload_first_cycle + WORKLOAD_WARM_UP + WORKLOAD_WINDOW) &&
             cycle < start + requests)
        @(posedge clk);
      @(negedge clk);
      workload_phase = 1'b0;
      count = workload_window_count;
      if (workload_first_cycle < 0 || cycle <= workload_first_cycle + WORKLOAD_WARM_UP + WORKLOAD_WINDOW)
        fail($sformatf("%s: the window did not end within %0d cycles", case_names, requests));
      if (client_queue[0].size() + client_queue[1].size() + client_queue[2].size() + client_queue[3].size() == 0)
        fail($sformatf("%s: the streams ran out before the window ended", case_names));
      wait_quiet(requests + 2000, case_names);
    endtask

    // Streams whose micro-TLBs start without their page, each port on a page of its own: 4 KB pages that
    // the second level holds, the same pages across an invalidation of another ASID's page, and 2 MB pages
    // at random 4 KB pieces. Once the first fill of a page is written, its port hits in every cycle, so
    // each window holds four translations a cycle.
    static task stream_windows_case();
      bit [15:0] other_asid = 16'h01FF;
      string names [3] = '{"4 KB pages from empty micro-TLBs", "4 KB pages across INV_COMMAND 3 of another ASID",
                           "2 MB pages at random 4 KB pieces from empty micro-TLBs"};
      string figures [3] = '{"first_fill_translations_per_ns", "after_invalidation_translations_per_ns",
                             "large_page_translations_per_ns"};
      page_t small_page [PORTS];
      page_t large_page [PORTS];
      int count [3];

      begin_case("stream_windows_after_first_fill");
      for (int port = 0; port < PORTS; port++) begin
        small_page[port] = '{asid: 16'h0200 + 16'(port), va: make_va(20 + port, 4, 5, 6 + port, 0), two_megabyte: 1'b0};
        large_page[port] = '{asid: 16'h0200 + 16'(port), va: make_va(24 + port, 4, 9, 0, 0), two_megabyte: 1'b1};
        void'(tables.map_small(small_page[port].asid, small_page[port].va, data_ppn(),
                               FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED | FLAG_DIRTY | noise(1)));
        void'(tables.map_large(large_page[port].asid, large_page[port].va, data_ppn(),
                               FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED | FLAG_DIRTY | noise(2)));
      end

      // Each page walked by the next port, so that the second level holds it
      for (int port = 0; port < PORTS; port++)
        submit((port + 1) % PORTS, small_page[port].asid, small_page[port].va, 1'b0, 1'b0);
      wait_quiet(3000, case_names);
      invalidate(INVALIDATE_PAGE, other_asid, small_page[0].va);
      stream_window(small_page, 1'b0, other_asid, count[0]);
      stream_window(small_page, 1'b1, other_asid, count[1]);

      // Early misses of new pieces fill the miss queue, and their retries are sent again
      invalidate(INVALIDATE_PAGE, other_asid, large_page[0].va);
      retry_forbidden = 1'b0;
      resend_retries = 1'b1;
      stream_window(large_page, 1'b0, other_asid, count[2]);
      retry_forbidden = 1'b1;
      resend_retries = 1'b0;

      foreach (count[k]) begin
        note($sformatf("%s: %0d translations in the window, %s", case_names, count[k], names[k]));
        $display("FIGURE %s %0.4f", figures[k], real'(count[k]) / (real'(WORKLOAD_WINDOW) * period_ns));
        if (count[k] != PORTS * WORKLOAD_WINDOW)
          fail($sformatf("%s: %0d translations in the window of %0d cycles, expected %0d, with %s", case_names,
                         count[k], WORKLOAD_WINDOW, PORTS * WORKLOAD_WINDOW, names[k]));
      end
      end_case();
    endtask

    // LATENCY
    static task test_latency();
      bit [15:0] asid = 16'h0777;
      bit [47:0] small_page [PORTS];
      bit [47:0] large_page [PORTS];
      bit [47:0] filled_page [PORTS];
      int latency;
      int micro_worst = 0;
      int l2_worst = 0;

      // Slow memory keeps a walk from passing for a second-level hit
      retry_forbidden = 1'b1;
      l2_latency_min = 40;
      l2_latency_max = 40;
      configure(CONTEXT_BASE);
      for (int port = 0; port < PORTS; port++) begin
        small_page[port] = make_va(2, 3, port, 17 + port, 12'h0A8);
        large_page[port] = make_va(2, 3, 40 + port, 0, 0) | 48'h0_0001_5678;
        filled_page[port] = make_va(2, 4, port, 90 + port, 12'h5F0);
        void'(tables.map_small(asid, small_page[port], data_ppn(), FLAG_WRITABLE | FLAG_USER));
        void'(tables.map_large(asid, large_page[port], data_ppn(), FLAG_WRITABLE | FLAG_USER));
        void'(tables.map_small(asid, filled_page[port], data_ppn(), FLAG_WRITABLE | FLAG_USER));
      end

      for (int port = 0; port < PORTS; port++) begin
        submit(port, asid, small_page[port], 1'b1, 1'b0);
        submit(port, asid, large_page[port], 1'b1, 1'b0);
      end
      wait_quiet(5000, "latency warm-up");
      wait_cycles(10);

      for (int port = 0; port < PORTS; port++) begin
        latency_of(port, asid, small_page[port] ^ 48'h123, 1'b0, 1'b1, latency);
        micro_worst = latency > micro_worst ? latency : micro_worst;
        if (latency != MICRO_TLB_HIT_LATENCY)
          fail($sformatf("micro-TLB hit on port %0d took %0d edges, specified %0d", port, latency, MICRO_TLB_HIT_LATENCY));
        latency_of(port, asid, large_page[port] ^ 48'h1_2000, 1'b1, 1'b0, latency);
        micro_worst = latency > micro_worst ? latency : micro_worst;
        if (latency != MICRO_TLB_HIT_LATENCY)
          fail($sformatf("micro-TLB hit on a 2 MB page on port %0d took %0d edges", port, latency));
      end

      for (int port = 0; port < PORTS; port++) begin
        submit((port + 1) % PORTS, asid, filled_page[port], 1'b1, 1'b1);
        wait_quiet(3000, "second-level fill");
        wait_cycles(10);
        latency_of(port, asid, filled_page[port] ^ 48'h0F8, 1'b0, 1'b1, latency);
        l2_worst = latency > l2_worst ? latency : l2_worst;
        if (latency != L2_HIT_LATENCY)
          fail($sformatf("second-level hit on port %0d took %0d edges, specified %0d", port, latency, L2_HIT_LATENCY));
      end

      $display("FIGURE micro_tlb_hit_cycles %0d", micro_worst);
      $display("FIGURE l2_hit_cycles %0d", l2_worst);
      if (micro_worst > MICRO_TLB_HIT_LIMIT)
        fail($sformatf("micro-TLB hit latency %0d is above the limit of %0d", micro_worst, MICRO_TLB_HIT_LIMIT));
      if (l2_worst > L2_HIT_LIMIT)
        fail($sformatf("second-level hit latency %0d is above the limit of %0d", l2_worst, L2_HIT_LIMIT));

      l2_latency_min = 4;
      l2_latency_max = 8;
      set_ways_case();
      walker_case();
      stale_entries_case();
      recent_fills_case();
      streamed_page_case();
    endtask

    // Fills alone turn every node of a tree pseudo-LRU on the victim's path, so a tree of at most 18
    // entries (depth 5) has replaced every entry after 32 fills. The micro-TLBs start empty, and each port
    // touches 18 pages, which fill any allowed size, then 40 new pages once each. None of the first 18
    // may hit afterwards.
    static task stale_entries_case();
      bit [15:0] asid = 16'h077A;
      bit [47:0] old_page [18];
      bit [47:0] new_page;
      int latency;

      begin_case("stale_entries_replaced");
      invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
      l2_latency_min = 3;
      l2_latency_max = 3;
      for (int port = 0; port < PORTS; port++) begin
        foreach (old_page[i]) begin
          old_page[i] = make_va(2, 6, port, 64 * port + i, 12'h100);
          void'(tables.map_small(asid, old_page[i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
          latency_of(port, asid, old_page[i], 1'b0, 1'b0, latency);
        end

        for (int i = 0; i < 40; i++) begin
          new_page = make_va(2, 6, port, 64 * port + 20 + i, 12'h200);
          void'(tables.map_small(asid, new_page, data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
          latency_of(port, asid, new_page, 1'b0, 1'b0, latency);
        end

        foreach (old_page[i]) begin
          latency_of(port, asid, old_page[i] | 48'h8, 1'b0, 1'b0, latency);
          if (latency >= 0 && latency <= MICRO_TLB_HIT_LIMIT)
            fail($sformatf("%s: port %0d page %0d hit in %0d edges after 40 fills without a touch", case_names, port,
                           i, latency));
        end
      end
      l2_latency_min = 4;
      l2_latency_max = 8;
      end_case();
    endtask

    // A tree pseudo-LRU of 12 to 18 entries has no leaf less than three nodes deep. A fill turns every
    // node on its path away from its entry, and fills alone turn a node back only on every second visit,
    // so with no hit in between a page is kept for at least the next 7 fills. Each port fills its
    // micro-TLB with 18 new pages, so that no entry is free, and then fills 8 new pages at a time, all of
    // which must then hit. The ports run together, each on its own pages.
    static task recent_fills_case();
      bit [15:0] asid = 16'h077C;

      begin_case("recent_fills_kept");
      l2_latency_min = 3;
      l2_latency_max = 3;
      fork
        recent_fills_on_port(0, asid);
        recent_fills_on_port(1, asid);
        recent_fills_on_port(2, asid);
        recent_fills_on_port(3, asid);
      join
      l2_latency_min = 4;
      l2_latency_max = 8;
      end_case();
    endtask

    // As latency_alone for a read, but it looks only at answers logged since the request, because
    // four of these wait together on a log of several thousand answers.
    static task probe_alone(int port, bit [15:0] asid, bit [47:0] va, output int latency);
      longint since = cycle;
      int first = answered_log.size();
      flight item = null;

      submit(port, asid, va, 1'b0, 1'b0);
      while (item == null && cycle < since + 3000) begin
        @(posedge clk);
        for (int i = first; i < answered_log.size() && item == null; i++)
          if (answered_log[i].port == port && answered_log[i].va == va && !answered_log[i].write)
            item = answered_log[i];
        first = item == null ? answered_log.size() : first;
      end
      latency = -1;
      if (item == null || item.faulted || item.retried)
        fail($sformatf("%s: request on port %0d at %h not translated", case_names, port, va));
      else
        latency = int'(item.answer_cycle - item.taken_cycle - 1);
      wait_cycles(8);
    endtask

    // A spare cycle at random after each request varies the spacing of the fills, because a tree node
    // that changes while idle would show at one phase only.
    static task recent_fills_on_port(int port, bit [15:0] asid);
      bit [47:0] page [RECENT_FILLS];
      bit [47:0] va;
      int order [RECENT_FILLS];
      int latency;
      int next = 0;

      repeat (18) begin
        va = make_va(2, 10, port, next, 12'h300);
        void'(tables.map_small(asid, va, data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
        probe_alone(port, asid, va, latency);
        next++;
      end

      for (int round = 0; round < RECENT_FILL_ROUNDS; round++) begin
        foreach (page[i]) begin
          page[i] = make_va(2, 10, port, next, 12'h300);
          void'(tables.map_small(asid, page[i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
          probe_alone(port, asid, page[i], latency);
          wait_cycles(int'(random_below(2)));
          next++;
        end

        foreach (order[i])
          order[i] = i;
        for (int i = RECENT_FILLS - 1; i > 0; i--) begin
          int j = int'(random_below(i + 1));
          int held = order[i];
          order[i] = order[j];
          order[j] = held;
        end
        foreach (order[k]) begin
          probe_alone(port, asid, page[order[k]] | 48'h8, latency);
          if (latency < 0 || latency > MICRO_TLB_HIT_LIMIT)
            fail($sformatf("%s: port %0d round %0d, the page of fill %0d of %0d took %0d edges, a hit takes %0d",
                           case_names, port, round, order[k] + 1, RECENT_FILLS, latency, MICRO_TLB_HIT_LATENCY));
          wait_cycles(int'(random_below(2)));
        end
      end
    endtask

    // A page that the second level holds is streamed on port 0, one request every 1, 2, 4 and 8 cycles,
    // from an empty micro-TLB. The fill's write edge is not seen at the pins, so requests taken up to the
    // edge that takes the first translation may miss, and no other request may reach the second level.
    // Once the answers to those misses have left, every request must hit in 4 edges.
    static task streamed_page_case();
      bit [15:0] asid = 16'h077B;
      int spacing [4] = '{1, 2, 4, 8};
      int requests = 64;
      bit [47:0] page;
      bit [31:0] lookups;
      longint since;
      longint first_answer;
      longint drained;
      int answered;
      int early;
      int checked;
      int misses;
      flight first_miss;

      begin_case("streamed_page_settles");
      foreach (spacing[k]) begin
        page = make_va(2, 8, k, 70 + k, 12'h000);
        void'(tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER));
        invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
        submit(1, asid, page | 48'hFF8, 1'b0, 1'b0);
        wait_quiet(3000, case_names);
        wait_cycles(10);
        write_register(REG_COUNT_CLEAR, 32'h0);

        since = cycle;
        for (int n = 0; n < requests; n++) begin
          submit(0, asid, page | 48'(8 * n), 1'b0, 1'b0);
          wait_cycles(spacing[k]);
        end
        wait_quiet(3000, case_names);
        read_register(REG_COUNT_L2_LOOKUPS, lookups);

        // First translation, and the last answer to a request taken up to it
        first_answer = -1;
        answered = 0;
        foreach (answered_log[i])
          if (answered_log[i].port == 0 && answered_log[i].taken_cycle >= since) begin
            answered++;
            if (first_answer < 0 || answered_log[i].answer_cycle < first_answer)
              first_answer = answered_log[i].answer_cycle;
          end
        early = 0;
        drained = first_answer;
        foreach (answered_log[i])
          if (answered_log[i].port == 0 && answered_log[i].taken_cycle >= since &&
              answered_log[i].taken_cycle <= first_answer) begin
            early++;
            if (answered_log[i].answer_cycle > drained)
              drained = answered_log[i].answer_cycle;
          end

        checked = 0;
        misses = 0;
        first_miss = null;
        foreach (answered_log[i])
          if (answered_log[i].port == 0 && answered_log[i].taken_cycle >= since &&
              answered_log[i].taken_cycle > drained) begin
            checked++;
            if (answered_log[i].answer_cycle - answered_log[i].taken_cycle - 1 != MICRO_TLB_HIT_LATENCY) begin
              misses++;
              if (first_miss == null)
                first_miss = answered_log[i];
            end
          end
        note($sformatf("%s: one request every %0d cycles, %0d taken up to the first translation, %0d lookups",
                       case_names, spacing[k], early, lookups));
        if (answered != requests || checked < requests / 2)
          fail($sformatf("%s: one request every %0d cycles, %0d of %0d answered, %0d after the early misses",
                         case_names, spacing[k], answered, requests, checked));
        if (lookups > early)
          fail($sformatf("%s: one request every %0d cycles, %0d second-level lookups, %0d requests taken %s",
                         case_names, spacing[k], lookups, early, "up to the first translation"));
        if (first_miss != null)
          fail($sformatf("%s: one request every %0d cycles, %0d of %0d later requests missed, the first %s: %s",
                         case_names, spacing[k], misses, checked,
                         $sformatf("in %0d edges", first_miss.answer_cycle - first_miss.taken_cycle - 1),
                         request_text(first_miss)));
      end
      end_case();
    endtask

    // Four pages of one second-level set fill its four ways, once with ones and once with zeros in the
    // ASID, tag and flag fields. Each page is then a second-level hit for another port.
    static task set_ways_case();
      bit [15:0] asid [2] = '{16'hFFFF, 16'h0000};
      bit [63:0] flags [2] = '{FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED | FLAG_DIRTY, FLAG_ACCESSED};
      bit [47:0] page [2][4];
      int latency;

      begin_case("second_level_ways");
      foreach (page[k, way]) begin
        page[k][way] = k == 0 ? make_va(511 - way, 511, 511, 456, 12'hFF8) : make_va(way, 0, 0, 201, 12'h008);
        void'(tables.map_small(asid[k], page[k][way], data_ppn(), flags[k]));
      end
      foreach (page[k, way]) begin
        submit(0, asid[k], page[k][way], 1'b0, 1'b0);
        wait_quiet(3000, case_names);
      end
      wait_cycles(10);

      write_register(REG_COUNT_CLEAR, 32'h0);
      foreach (page[k, way]) begin
        latency_of(1 + k, asid[k], page[k][way] ^ 48'h0F0, k == 0, k == 0, latency);
        if (latency != L2_HIT_LATENCY)
          fail($sformatf("second-level hit on way %0d of set %h took %0d edges, specified %0d", way,
                         page[k][way][19:12], latency, L2_HIT_LATENCY));
      end
      expect_register(REG_COUNT_WALKS, 32'h0, "second-level hits in a full set");
      expect_register(REG_COUNT_L2_LOOKUPS, 32'h8, "second-level hits in a full set");
      end_case();
    endtask

    // Every walker but one waits on a held response, which tells which walker takes the next walk. It
    // walks a user page, which must then be a second-level hit for a user read of another port.
    static task walker_case();
      bit [15:0] asid = 16'h0779;
      bit [47:0] blocker [WALKERS][WALKERS];
      bit [47:0] user_page [WALKERS];
      bit [31:0] first;
      bit [31:0] second;
      transfer_t transfer;
      longint since;
      int latency;

      begin_case("walkers_busy_and_fills");
      foreach (blocker[w, k]) begin
        blocker[w][k] = make_va(5, 6 + w, k, 40 + k, 12'h100);
        void'(tables.map_small(asid, blocker[w][k], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      foreach (user_page[w]) begin
        user_page[w] = make_va(5, 20, w, 60 + w, 12'h200);
        void'(tables.map_small(asid, user_page[w], data_ppn(), FLAG_USER | FLAG_ACCESSED));
      end

      for (int w = 0; w < WALKERS; w++) begin
        // All eight walkers hold a walk
        l2_hold_ids = 8'hFF;
        for (int k = 0; k < WALKERS; k++)
          submit(k % PORTS, asid, blocker[w][k], 1'b0, 1'b0);
        since = cycle;
        while (walkers_outstanding() < WALKERS && cycle < since + 1000)
          @(posedge clk);
        if (walkers_outstanding() < WALKERS)
          fail($sformatf("%s: only %0d walkers wait on the L2", case_names, walkers_outstanding()));
        write_register(REG_COUNT_CLEAR, 32'h0);
        register_read(REG_COUNT_WALKERS_BUSY, transfer);
        first = transfer.data;
        since = transfer.taken_cycle;
        wait_cycles(30);
        register_read(REG_COUNT_WALKERS_BUSY, transfer);
        second = transfer.data;
        if (int'(second - first) < int'(transfer.taken_cycle - since) - 2 ||
            int'(second - first) > int'(transfer.taken_cycle - since) + 2)
          fail($sformatf("COUNT_WALKERS_BUSY advanced %0d in %0d cycles with eight walks held", second - first,
                         transfer.taken_cycle - since));

        // Walker w alone finishes
        l2_hold_ids = ~(8'h1 << w);
        since = cycle;
        while (outstanding.size() > WALKERS - 1 && cycle < since + 2000)
          @(posedge clk);
        wait_cycles(20);
        write_register(REG_COUNT_CLEAR, 32'h0);
        wait_cycles(40);
        expect_register(REG_COUNT_WALKERS_BUSY, 32'h0, $sformatf("seven walks held, walker %0d free", w));

        // The free walker fills the second level
        latency_alone(w % PORTS, asid, user_page[w], 1'b0, 1'b1, latency);
        latency_alone((w + 1) % PORTS, asid, user_page[w] ^ 48'h8, 1'b0, 1'b1, latency);
        if (latency != L2_HIT_LATENCY)
          fail($sformatf("second-level hit on a user page walked by walker %0d took %0d edges", w, latency));
        l2_hold_ids = 8'h0;
        wait_quiet(5000, case_names);
      end
      end_case();
    endtask

    // FAULTS
    static task watch_irq_rise(int faults_before);
      longint since;
      bit risen = 1'b0;
      while (total_faults() == faults_before)
        @(posedge clk);
      since = cycle;
      while (cycle <= since + 8 && !risen) begin
        @(posedge clk);
        risen = irq_fault === 1'b1;
      end
      if (!risen)
        fail("irq_fault did not rise within 8 cycles of the first fault return");
    endtask

    static task test_faults();
      bit [15:0] asid = 16'h0F00;
      bit [15:0] missing_asid = 16'h0BAD;
      bit [47:0] ok_page = make_va(1, 1, 1, 1, 12'h010);
      bit [47:0] no_level4 = make_va(300, 1, 1, 1, 12'h020);
      bit [47:0] no_level3 = make_va(1, 200, 1, 1, 12'h030);
      bit [47:0] no_level2 = make_va(1, 1, 100, 1, 12'h040);
      bit [47:0] no_level1 = make_va(1, 1, 1, 50, 12'h050);
      bit [47:0] supervisor = make_va(1, 1, 1, 2, 12'h060);
      bit [47:0] supervisor_above = make_va(2, 3, 1, 1, 12'h070);
      bit [47:0] missing_below_supervisor = make_va(2, 3, 1, 9, 12'h078);
      bit [47:0] read_only = make_va(1, 1, 1, 3, 12'h080);
      bit [47:0] read_only_above = make_va(4, 1, 1, 1, 12'h090);
      bit [47:0] supervisor_read_only = make_va(1, 1, 1, 4, 12'h0A0);
      bit [47:0] large_supervisor = make_va(1, 1, 5, 0, 0) | 48'h0_000A_B000;
      bit [47:0] large_read_only = make_va(1, 1, 6, 0, 0) | 48'h0_0011_1000;
      bit [47:0] slow_missing = make_va(5, 5, 5, 40, 12'h0C0);
      bit [47:0] slow_supervisor = make_va(6, 6, 6, 6, 12'h0D0);
      bit [47:0] quick_missing = make_va(1, 1, 1, 60, 12'h0E0);
      bit [31:0] status;
      int faults_before;
      int retries_before;

      configure(CONTEXT_BASE);
      write_register(REG_CONTROL, 32'h1);
      void'(tables.map_small(asid, ok_page, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, supervisor, data_ppn(), FLAG_WRITABLE));
      void'(tables.map_small(asid, supervisor_above, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.write_entry(asid, supervisor_above, 3, tables.read_entry(asid, supervisor_above, 3) & ~FLAG_USER);
      void'(tables.map_small(asid, read_only, data_ppn(), FLAG_USER));
      void'(tables.map_small(asid, read_only_above, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.write_entry(asid, read_only_above, 4, tables.read_entry(asid, read_only_above, 4) & ~FLAG_WRITABLE);
      void'(tables.map_small(asid, supervisor_read_only, data_ppn(), 64'h0));
      void'(tables.map_large(asid, large_supervisor, data_ppn(), FLAG_WRITABLE));
      void'(tables.map_large(asid, large_read_only, data_ppn(), FLAG_USER));
      void'(tables.map_small(asid, slow_missing ^ 48'h1000, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, slow_supervisor, data_ppn(), FLAG_WRITABLE | FLAG_ACCESSED));

      // Every cause, with the interrupt watched
      retry_forbidden = 1'b1;
      faults_before = total_faults();
      fork
        watch_irq_rise(faults_before);
      join_none
      submit(0, missing_asid, ok_page, 1'b0, 1'b0);
      submit(0, asid, ok_page, 1'b0, 1'b1);
      submit(1, asid, no_level4, 1'b0, 1'b0);
      submit(1, asid, no_level3, 1'b1, 1'b0);
      submit(1, asid, ok_page ^ 48'h8, 1'b1, 1'b1);
      submit(2, asid, no_level2, 1'b0, 1'b1);
      submit(2, asid, no_level1, 1'b1, 1'b1);
      submit(3, asid, supervisor, 1'b0, 1'b1);
      submit(3, asid, supervisor, 1'b1, 1'b0);
      submit(3, asid, supervisor_above, 1'b0, 1'b1);
      submit(0, asid, supervisor_above, 1'b1, 1'b0);
      submit(0, asid, missing_below_supervisor, 1'b0, 1'b1);
      submit(1, asid, read_only, 1'b1, 1'b1);
      submit(1, asid, read_only, 1'b0, 1'b1);
      submit(2, asid, read_only_above, 1'b1, 1'b0);
      submit(2, asid, supervisor_read_only, 1'b1, 1'b1);
      submit(3, asid, large_supervisor, 1'b0, 1'b1);
      submit(3, asid, large_read_only, 1'b1, 1'b1);
      submit(0, asid, large_read_only, 1'b0, 1'b1);
      wait_quiet(10000, "fault causes");
      wait_cycles(10);
      read_register(REG_STATUS, status);
      if (status[14:8] != records_in_buffer || status[1] != 1'b1 || status[2] != 1'b1)
        fail($sformatf("STATUS %h with %0d records held and IRQ_ENABLE set", status, records_in_buffer));
      drain_records(20000);
      wait_cycles(4);
      if (irq_fault !== 1'b0)
        fail("irq_fault still high 4 cycles after the last pop");
      expect_register(REG_STATUS, 32'h0, "empty fault buffer");
      expect_register(REG_FAULT_VA_LO, 32'h0, "empty fault buffer");
      expect_register(REG_FAULT_VA_HI, 32'h0, "empty fault buffer");
      expect_register(REG_FAULT_INFO, 32'h0, "empty fault buffer");
      expect_leaf(tables.find_entry(asid, supervisor, 1), 1'b1, 1'b1, "supervisor page after a supervisor write");
      expect_leaf(tables.find_entry(asid, read_only_above, 1), 1'b0, 1'b0, "page faulted only");
      expect_leaf(tables.find_entry(asid, large_supervisor, 2), 1'b0, 1'b0, "2 MB page faulted only");
      expect_leaf(tables.find_entry(asid, supervisor_read_only, 1), 1'b0, 1'b0, "page faulted only");

      // Per-port order with walks of different length
      l2_slow_enable = 1'b1;
      l2_slow_page = 32'(tables.find_entry(asid, slow_missing, 1) >> 12);
      l2_slow_latency = 300;
      submit(0, asid, slow_missing, 1'b0, 1'b0);
      submit(0, missing_asid, ok_page, 1'b1, 1'b0);
      submit(0, asid, ok_page, 1'b0, 1'b0);
      submit(0, asid, quick_missing, 1'b0, 1'b1);
      submit(0, asid, supervisor, 1'b0, 1'b1);
      submit(1, asid, quick_missing, 1'b1, 1'b0);
      submit(1, asid, slow_missing, 1'b1, 1'b0);
      submit(1, asid, no_level2, 1'b0, 1'b0);
      wait_quiet(10000, "fault order");

      // A joined request that needs a walk of its own keeps its age against a younger fault
      l2_slow_page = 32'(tables.find_entry(asid, slow_supervisor, 1) >> 12);
      submit(1, asid, slow_supervisor, 1'b0, 1'b0);
      wait_cycles(3);
      submit(0, asid, slow_supervisor, 1'b0, 1'b1);
      submit(0, asid, quick_missing, 1'b0, 1'b0);
      wait_quiet(10000, "joined request order");
      l2_slow_enable = 1'b0;
      drain_records(20000);

      // Fault buffer full
      retry_forbidden = 1'b0;
      fill_fault_buffer();
      retries_before = total_retries();
      for (int port = 0; port < PORTS; port++)
        submit_for_full_buffer(port, asid, no_level1, 1'b0, 1'b0);
      submit(0, asid, ok_page, 1'b0, 1'b0);
      wait_quiet(5000, "faults with the buffer full");
      if (total_retries() - retries_before != PORTS)
        fail($sformatf("%0d retries with the fault buffer full, expected %0d", total_retries() - retries_before, PORTS));
      retried_window_case();
      retried_phase_case();
      retried_held_case(asid);
      retried_full_queue_case();
      retry_interrupt_enables_case();
      retry_interrupt_phase_case();
      clear_meets_set_case();
      control_meets_set_case();
      write_control(2'b01);
      drain_records(40000);

      // Miss queue full
      wait_not_busy(2000);
      for (int i = 0; i < 48; i++)
        void'(tables.map_small(16'h0F0E, make_va(7, 7, i / 8, i, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER));
      l2_hold = 1'b1;
      retries_before = total_retries();
      for (int i = 0; i < 48; i++)
        submit(i % PORTS, 16'h0F0E, make_va(7, 7, i / 8, i, 12'h100), 1'b0, 1'b0);
      begin
        longint start = cycle;
        while ((client_queue[0].size() + client_queue[1].size() + client_queue[2].size() + client_queue[3].size() > 0 ||
                outstanding.size() > MISS_QUEUE_ENTRIES) && cycle < start + 3000)
          @(posedge clk);
        wait_cycles(50);
      end
      if (total_retries() - retries_before != 48 - MISS_QUEUE_ENTRIES)
        fail($sformatf("%0d retries with the miss queue full, expected %0d", total_retries() - retries_before,
                       48 - MISS_QUEUE_ENTRIES));
      l2_hold = 1'b0;
      wait_quiet(10000, "miss queue full");
      drain_records(20000);

      // Directed cases
      retry_forbidden = 1'b1;
      cached_upper_case();
      walk_count_case();
      stale_walk_cache_case();
      requeued_waiter_case();
      requeue_order_case();
      port_order_independent_case();
    endtask

    // Faults of an ASID without a context entry take one memory read each
    static task fill_fault_buffer();
      bit [31:0] status;
      resend_retries = 1'b1;
      for (int i = 0; i < FAULT_ENTRIES; i++)
        submit(i % PORTS, UNMAPPED_ASID, make_va(i, 1, 2, 3, i * 8), i[2], i[3]);
      wait_quiet(20000, "filling the fault buffer");
      resend_retries = 1'b0;
      wait_cycles(10);
      read_register(REG_STATUS, status);
      if (status[14:8] != FAULT_ENTRIES)
        fail($sformatf("STATUS fault count %0d with the buffer full", status[14:8]));
    endtask

    static task full_buffer_retry(int port, bit [47:0] va, output flight item);
      longint since = cycle;
      submit_for_full_buffer(port, UNMAPPED_ASID, va, 1'b0, 1'b0);
      item = null;
      while (item == null && cycle < since + 2000) begin
        @(posedge clk);
        item = answer_for(port, va, 1'b0, since);
      end
      if (item == null)
        fail($sformatf("%s: fault at %h on port %0d unanswered with the fault buffer full", case_names, va, port));
    endtask

    static task clear_fault_retried();
      transfer_t transfer;
      register_write(REG_STATUS, 32'h0000_0008, 4'b0001, transfer);
      if (!transfer.completed)
        fail("write of 1 to STATUS[3] got no response");
    endtask

    static task expect_fault_retried(bit expected, string what);
      bit [31:0] status;
      read_register(REG_STATUS, status);
      if (status[3] != expected)
        fail($sformatf("%s: STATUS[3] reads %b, expected %b (STATUS %h)", what, status[3], expected, status));
    endtask

    // RETRY INTERRUPT
    static function bit [31:0] status_value(int records, bit irq, bit retried);
      return {17'h0, 7'(records), 4'h0, retried, irq, records != 0, 1'b0};
    endfunction

    static task write_control(bit [1:0] enables);
      write_register(REG_CONTROL, {30'h0, enables});
    endtask

    // The last edge at which the write just answered can have taken effect
    static function longint written_edge();
      return bvalid_edge - 1;
    endfunction

    // The bounds count from edge 'since', the retry return's edge or the last edge at which a write can have
    // taken effect. The pin is judged at the edge after the bound.
    static task expect_irq_rise(longint since, string what);
      longint due = since + IRQ_RISE_CYCLES + 1;
      while (cycle <= due)
        @(posedge clk);
      if (irq_fault !== 1'b1 || irq_rise_edge > due || irq_fall_edge > irq_rise_edge)
        fail($sformatf("%s: irq_fault %b, last rise at cycle %0d, expected high from cycle %0d", what, irq_fault,
                       irq_rise_edge, due));
    endtask

    static task expect_irq_fall(longint since, string what);
      longint due = since + IRQ_FALL_CYCLES + 1;
      while (cycle <= due)
        @(posedge clk);
      if (irq_fault !== 1'b0 || irq_fall_edge > due || irq_rise_edge > irq_fall_edge)
        fail($sformatf("%s: irq_fault %b, last fall at cycle %0d, expected low from cycle %0d", what, irq_fault,
                       irq_fall_edge, due));
    endtask

    // High without a break from edge 'from' until after the fall bound of a write that dropped one term
    static task expect_irq_held(longint from, longint since, string what);
      longint due = since + IRQ_FALL_CYCLES + 1;
      while (cycle <= due)
        @(posedge clk);
      if (irq_fault !== 1'b1 || irq_fall_edge >= from || irq_rise_edge >= from)
        fail($sformatf("%s: irq_fault %b, fell at cycle %0d, expected high from cycle %0d on", what, irq_fault,
                       irq_fall_edge, from));
    endtask

    // Both ends of the window, with the fault buffer full: a retry returned before the clear was taken
    // is cleared, and one for a request taken after the clear's response is kept.
    static task retried_window_case();
      flight item;

      begin_case("fault_retried_window");
      expect_fault_retried(1'b1, "retries for a full fault buffer");
      clear_fault_retried();
      expect_fault_retried(1'b0, "retries returned before the clear was taken");
      full_buffer_retry(1, make_va(101, 1, 2, 3, 0), item);
      expect_fault_retried(1'b1, "retry for a request taken after the clear's response");
      clear_fault_retried();
      expect_fault_retried(1'b0, "second clear");
      end_case();
    endtask

    // The set must hold whether or not its core edge is also an axi_clk edge. With a fixed walk time an
    // idle port returns a retry a fixed number of edges after its set, so returns seen on both phases of
    // clk_axi_en place the set on both.
    static task retried_phase_case();
      string phase_names [2] = '{"retry returned at a core edge between axi_clk edges",
                                 "retry returned at an axi_clk edge"};
      bit [1:0] phases = 2'b00;
      bit on_axi_edge;
      flight item;

      begin_case("fault_retried_on_each_axi_clk_phase");
      l2_latency_min = 4;
      l2_latency_max = 4;
      for (int trial = 0; trial < 4; trial++) begin
        clear_fault_retried();
        expect_fault_retried(1'b0, "clear before a retry");
        wait_master_edge();
        wait_cycles(trial);
        full_buffer_retry(3, make_va(110 + trial, 1, 2, 3, 0), item);
        if (item == null)
          continue;
        on_axi_edge = ((item.answer_cycle - last_master_cycle) & 1) == 0;
        phases[on_axi_edge] = 1'b1;
        expect_fault_retried(1'b1, on_axi_edge ? phase_names[1] : phase_names[0]);
      end
      if (phases != 2'b11)
        fail($sformatf("%s: retries returned on one phase of clk_axi_en only (%b)", case_names, phases));
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // A retry whose return waits behind walked translations held by xlt2_ready. Its set lies anywhere
    // between the request and the return, so a clear taken in that time may leave the bit either way.
    // Without the clear the bit reads 1 once the return has left.
    static task retried_held_case(bit [15:0] asid);
      bit [47:0] walked [2][3];
      bit [47:0] va;
      bit [31:0] status;
      string where;
      longint since;

      begin_case("fault_retried_behind_held_translation");
      foreach (walked[round, i]) begin
        walked[round][i] = make_va(16, 1 + round, 1, i, 12'h200);
        void'(tables.map_small(asid, walked[round][i], data_ppn(), FLAG_WRITABLE | FLAG_USER));
      end
      for (int round = 0; round < 2; round++) begin
        va = make_va(120 + round, 1, 2, 3, 0);
        clear_fault_retried();
        xlt_ready_percent[2] = 0;
        since = cycle;
        for (int i = 0; i < 3; i++)
          submit(2, asid, walked[round][i], 1'b0, 1'b0);
        wait_cycles(150);
        submit_for_full_buffer(2, UNMAPPED_ASID, va, 1'b0, 1'b0);
        wait_cycles(100);
        where = answer_for(2, va, 1'b0, since) == null ? "held behind the translations" : "already left";
        read_register(REG_STATUS, status);
        note($sformatf("%s: retry return %s, STATUS[3] reads %b", case_names, where, status[3]));
        if (round == 0)
          clear_fault_retried();
        xlt_ready_percent[2] = 100;
        wait_quiet(3000, case_names);
        read_register(REG_STATUS, status);
        if (round == 0)
          note($sformatf("%s: STATUS[3] reads %b after a clear taken before the return", case_names, status[3]));
        else if (!status[3])
          fail($sformatf("%s: STATUS[3] clear after a held retry returned with no clear", case_names));
      end
      end_case();
    endtask

    // Retries for a full miss queue never set the bit, even for faults while the fault buffer is full.
    // Walks held at the L2 fill all 32 entries before the faults come.
    static task retried_full_queue_case();
      bit [15:0] asid = 16'h0F0D;
      int retries_before;
      longint since;

      begin_case("fault_retried_not_for_full_miss_queue");
      clear_fault_retried();
      wait_not_busy(2000);
      for (int i = 0; i < MISS_QUEUE_ENTRIES; i++)
        void'(tables.map_small(asid, make_va(9, 9, i / 8, i, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER));
      l2_hold = 1'b1;
      for (int i = 0; i < MISS_QUEUE_ENTRIES; i++)
        submit(i % PORTS, asid, make_va(9, 9, i / 8, i, 12'h100), 1'b0, 1'b0);
      since = cycle;
      while (client_queue[0].size() + client_queue[1].size() + client_queue[2].size() + client_queue[3].size() > 0 &&
             cycle < since + 2000)
        @(posedge clk);
      wait_cycles(40);

      retries_before = total_retries();
      for (int port = 0; port < PORTS; port++)
        submit_for_full_queue(port, UNMAPPED_ASID, make_va(130 + port, 1, 2, 3, 0), 1'b0, 1'b0);
      since = cycle;
      while (total_retries() - retries_before < PORTS && cycle < since + 1000)
        @(posedge clk);
      if (total_retries() - retries_before != PORTS)
        fail($sformatf("%s: %0d retries with the miss queue full, expected %0d", case_names,
                       total_retries() - retries_before, PORTS));
      expect_fault_retried(1'b0, "faults retried for a full miss queue");
      l2_hold = 1'b0;
      wait_quiet(5000, case_names);
      expect_fault_retried(1'b0, "after the held walks");
      end_case();
    endtask

    // Each enable alone and both together, against records held and FAULT_RETRIED set. The fault buffer is
    // full at the start and at the end.
    static task retry_interrupt_enables_case();
      flight item;
      longint from;

      begin_case("retry_interrupt_each_enable");

      // RETRY_IRQ_ENABLE alone
      write_control(2'b10);
      expect_irq_fall(written_edge(), "IRQ_ENABLE cleared with the fault buffer full");
      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b0, 1'b0), "records held under RETRY_IRQ_ENABLE alone");
      full_buffer_retry(0, make_va(160, 1, 2, 3, 0), item);
      if (item != null)
        expect_irq_rise(item.answer_cycle, "retry under RETRY_IRQ_ENABLE alone");
      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b1), "retry under RETRY_IRQ_ENABLE alone");
      clear_fault_retried();
      expect_irq_fall(written_edge(), "FAULT_RETRIED cleared under RETRY_IRQ_ENABLE alone");
      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b0, 1'b0), "cleared under RETRY_IRQ_ENABLE alone");

      // IRQ_ENABLE alone
      write_control(2'b01);
      expect_irq_rise(written_edge(), "IRQ_ENABLE set with the fault buffer full");
      full_buffer_retry(1, make_va(161, 1, 2, 3, 0), item);
      wait_cycles(IRQ_RISE_CYCLES + 2);
      expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b1), "retry under IRQ_ENABLE alone");
      from = cycle;
      clear_fault_retried();
      expect_irq_held(from, written_edge(), "FAULT_RETRIED cleared with records held under IRQ_ENABLE alone");
      full_buffer_retry(1, make_va(162, 1, 2, 3, 0), item);
      drain_records(40000);
      expect_irq_fall(written_edge(), "last record popped with FAULT_RETRIED set under IRQ_ENABLE alone");
      expect_register(REG_STATUS, status_value(0, 1'b0, 1'b1), "FAULT_RETRIED set under IRQ_ENABLE alone");

      // Both
      write_control(2'b11);
      expect_irq_rise(written_edge(), "RETRY_IRQ_ENABLE set with FAULT_RETRIED set");
      expect_register(REG_STATUS, status_value(0, 1'b1, 1'b1), "FAULT_RETRIED set under both enables");
      fill_fault_buffer();
      from = cycle;
      clear_fault_retried();
      expect_irq_held(from, written_edge(), "FAULT_RETRIED cleared with records held under both enables");
      full_buffer_retry(2, make_va(163, 1, 2, 3, 0), item);
      from = cycle;
      drain_records(40000);
      expect_irq_held(from, written_edge(), "last record popped with FAULT_RETRIED set under both enables");
      expect_register(REG_STATUS, status_value(0, 1'b1, 1'b1), "records drained under both enables");

      // RETRY_IRQ_ENABLE dropped by a write with FAULT_RETRIED set
      write_control(2'b01);
      expect_irq_fall(written_edge(), "RETRY_IRQ_ENABLE cleared with FAULT_RETRIED set");
      expect_register(REG_STATUS, status_value(0, 1'b0, 1'b1), "RETRY_IRQ_ENABLE cleared with FAULT_RETRIED set");
      write_control(2'b11);
      expect_irq_rise(written_edge(), "RETRY_IRQ_ENABLE set again");
      clear_fault_retried();
      expect_irq_fall(written_edge(), "FAULT_RETRIED cleared under both enables with no record");
      expect_register(REG_STATUS, 32'h0, "both enables, nothing to report");
      write_control(2'b10);
      fill_fault_buffer();
      end_case();
    endtask

    // The retry term's rise after retry returns on both phases of clk_axi_en, each followed by a fall from
    // the clear or from a write that clears RETRY_IRQ_ENABLE, in turn. The records held do not count, since
    // IRQ_ENABLE is clear.
    static task retry_interrupt_phase_case();
      string phase_names [2] = '{"between axi_clk edges", "at an axi_clk edge"};
      bit [1:0] phases [2] = '{2'b00, 2'b00};
      bit on_axi_edge;
      bit by_control;
      flight item;

      begin_case("retry_interrupt_bounds_on_each_axi_clk_phase");
      l2_latency_min = 4;
      l2_latency_max = 4;
      for (int trial = 0; trial < 8; trial++) begin
        by_control = trial[0];
        wait_master_edge();
        wait_cycles(trial / 2);
        full_buffer_retry(3, make_va(170 + trial, 1, 2, 3, 0), item);
        if (item == null)
          continue;
        on_axi_edge = ((item.answer_cycle - last_master_cycle) & 1) == 0;
        phases[by_control][on_axi_edge] = 1'b1;
        expect_irq_rise(item.answer_cycle, $sformatf("retry returned %s", phase_names[on_axi_edge]));
        note($sformatf("%s: retry returned %s, irq_fault rose %0d cycles after the return", case_names,
                       phase_names[on_axi_edge], irq_rise_edge - item.answer_cycle));
        if (by_control) begin
          write_control(2'b00);
          expect_irq_fall(written_edge(), $sformatf("RETRY_IRQ_ENABLE cleared after a retry returned %s",
                                                    phase_names[on_axi_edge]));
          note($sformatf("%s: irq_fault fell %0d cycles after the CONTROL write's response", case_names,
                         irq_fall_edge - bvalid_edge));
          clear_fault_retried();
          write_control(2'b10);
        end else begin
          clear_fault_retried();
          expect_irq_fall(written_edge(), $sformatf("FAULT_RETRIED cleared after a retry returned %s",
                                                    phase_names[on_axi_edge]));
          note($sformatf("%s: irq_fault fell %0d cycles after the clear's response", case_names,
                         irq_fall_edge - bvalid_edge));
        end
      end
      if (phases[0] != 2'b11 || phases[1] != 2'b11)
        fail($sformatf("%s: retries returned on one phase of clk_axi_en only (%b before clears, %b before writes)",
                       case_names, phases[0], phases[1]));
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // Core cycles from a retry's request being taken to its return, with the L2 latency fixed
    static task retry_window(int port, bit [47:0] va, output int length);
      flight item;
      full_buffer_retry(port, va, item);
      length = item == null ? 0 : int'(item.answer_cycle - item.taken_cycle);
      clear_fault_retried();
      wait_cycles(IRQ_FALL_CYCLES + 4);
    endtask

    // A clear against a retry, started one core cycle apart in turn, from a retry that returns before the clear
    // is taken to one taken after the clear's response. Some trial sets and clears the bit at one edge. In
    // window order the outcome is fixed, and where the windows overlap either may stand. irq_fault follows the
    // bit, with RETRY_IRQ_ENABLE set.
    static task clear_meets_set_case();
      string order_names [3] = '{"retry returned before the clear was taken", "windows overlap",
                                 "retry taken after the clear's response"};
      int outcomes [3][2];
      int order;
      int length;
      bit [31:0] status;
      longint clear_taken;
      longint clear_answered;
      transfer_t transfer;
      flight item;

      begin_case("fault_retried_clear_meets_set");
      foreach (outcomes[i, j])
        outcomes[i][j] = 0;
      axi_delay_max = 0;
      l2_latency_min = 4;
      l2_latency_max = 4;
      retry_window(0, make_va(200, 1, 2, 3, 0), length);
      note($sformatf("%s: a retry returns %0d cycles after its request is taken", case_names, length));
      for (int offset = -length - MEET_MARGIN; offset <= MEET_MARGIN; offset++) begin
        clear_fault_retried();
        wait_cycles(IRQ_FALL_CYCLES + 4);
        wait_master_edge();
        fork
          begin
            wait_cycles(offset > 0 ? offset : 0);
            full_buffer_retry(0, make_va(200, 1, 2, 3, 0), item);
          end
          begin
            wait_cycles(offset < 0 ? -offset : 0);
            register_write(REG_STATUS, 32'h0000_0008, 4'b0001, transfer);
            clear_taken = aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;
            clear_answered = bvalid_edge;
          end
        join
        if (item == null)
          continue;
        wait_cycles(IRQ_RISE_CYCLES + 2);
        read_register(REG_STATUS, status);
        order = item.answer_cycle <= clear_taken ? 0 : item.taken_cycle >= clear_answered ? 2 : 1;
        outcomes[order][status[3]]++;
        trace($sformatf("%s: offset %0d, retry %0d to %0d, clear %0d to %0d, STATUS[3] %b", case_names, offset,
                        item.taken_cycle, item.answer_cycle, clear_taken, clear_answered, status[3]));
        if (order == 0 && status[3])
          fail($sformatf("%s: FAULT_RETRIED set after a clear taken at cycle %0d, with the retry returned at %0d",
                         case_names, clear_taken, item.answer_cycle));
        if (order == 2 && !status[3])
          fail($sformatf("%s: FAULT_RETRIED clear after a retry taken at cycle %0d, with the clear answered at %0d",
                         case_names, item.taken_cycle, clear_answered));
        if (irq_fault !== status[3])
          fail($sformatf("%s: irq_fault %b with FAULT_RETRIED %b and RETRY_IRQ_ENABLE set", case_names, irq_fault,
                         status[3]));
      end
      foreach (order_names[i]) begin
        note($sformatf("%s: %s: %0d trials left the bit set, %0d cleared", case_names, order_names[i],
                       outcomes[i][1], outcomes[i][0]));
        if (outcomes[i][0] + outcomes[i][1] == 0)
          fail($sformatf("%s: no trial with the %s", case_names, order_names[i]));
      end
      clear_fault_retried();
      axi_delay_max = 1;
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // A CONTROL write against a retry, started one core cycle apart in turn across the retry's window. The write
    // takes effect and the bit is set whatever their order, so irq_fault follows the new RETRY_IRQ_ENABLE.
    static task control_meets_set_case();
      bit [1:0] old_enables;
      bit [1:0] new_enables;
      longint effect_edge;
      longint written_taken;
      int length;
      int overlaps = 0;
      flight item;

      begin_case("control_write_meets_set");
      axi_delay_max = 0;
      l2_latency_min = 4;
      l2_latency_max = 4;
      retry_window(1, make_va(210, 1, 2, 3, 0), length);
      for (int offset = -length - MEET_MARGIN; offset <= MEET_MARGIN; offset++) begin
        for (int enabling = 0; enabling < 2; enabling++) begin
          old_enables = enabling ? 2'b00 : 2'b10;
          new_enables = enabling ? 2'b10 : 2'b00;
          write_control(old_enables);
          clear_fault_retried();
          wait_cycles(IRQ_FALL_CYCLES + 4);
          wait_master_edge();
          fork
            begin
              wait_cycles(offset > 0 ? offset : 0);
              full_buffer_retry(1, make_va(210, 1, 2, 3, 0), item);
            end
            begin
              wait_cycles(offset < 0 ? -offset : 0);
              write_control(new_enables);
              written_taken = aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;
              effect_edge = written_edge();
            end
          join
          if (item == null)
            continue;
          if (item.answer_cycle > written_taken && item.taken_cycle < bvalid_edge)
            overlaps++;
          if (enabling)
            expect_irq_rise(item.answer_cycle > effect_edge ? item.answer_cycle : effect_edge,
                            $sformatf("RETRY_IRQ_ENABLE set %0d cycles from a retry", offset));
          else
            expect_irq_fall(effect_edge, $sformatf("RETRY_IRQ_ENABLE cleared %0d cycles from a retry", offset));
          expect_register(REG_STATUS, status_value(FAULT_ENTRIES, new_enables[1], 1'b1),
                          $sformatf("CONTROL write %0d cycles from a retry", offset));
          expect_register(REG_CONTROL, {30'h0, new_enables},
                          $sformatf("CONTROL write %0d cycles from a retry", offset));
        end
      end
      note($sformatf("%s: %0d trials with the windows of the write and the retry overlapping", case_names, overlaps));
      if (overlaps == 0)
        fail($sformatf("%s: no write met a retry", case_names));
      clear_fault_retried();
      axi_delay_max = 1;
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // Fault order is kept per port, so a port's faults never wait on another port's misses. Port 0 parks
    // 24 reads on one walk whose leaf read is held, which puts them in most of the miss queue. Port 1
    // then faults 70 times in a row, which takes its order numbers through every value, and each fault
    // must come back while port 0 still waits.
    static task port_order_independent_case();
      bit [15:0] asid = 16'h0F50;
      bit [47:0] parked = make_va(14, 2, 3, 4, 12'h000);
      bit [47:0] missing = make_va(15, 2, 3, 4, 12'h040);
      bit [43:0] leaf;
      flight item;
      longint since;

      begin_case("fault_order_per_port");
      leaf = tables.map_small(asid, parked, data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED);
      l2_hold_page = leaf[43:12];
      l2_hold_page_enable = 1'b1;
      since = cycle;
      for (int k = 0; k < 24; k++)
        submit(0, asid, parked | 48'(8 * k), 1'b0, 1'b0);
      while (client_queue[0].size() > 0 && cycle < since + 2000)
        @(posedge clk);
      wait_cycles(40);

      start_handler();
      for (int k = 0; k < 70; k++) begin
        since = cycle;
        submit(1, asid, missing, 1'b0, 1'b0);
        item = null;
        while (item == null && cycle < since + 1500) begin
          @(posedge clk);
          item = answer_for(1, missing, 1'b0, since);
        end
        if (item == null) begin
          fail($sformatf("%s: fault %0d of port 1 waits while port 0 is held", case_names, k));
          break;
        end
        expect_fault(item, CAUSE_NOT_PRESENT, case_names);
      end
      l2_hold_page_enable = 1'b0;
      wait_quiet(5000, case_names);
      stop_handler();
      drain_records(20000);
      end_case();
    endtask

    // Read through a read-only upper entry, raise its W in memory alone, then write a page below it
    static task cached_upper_case();
      bit [15:0] asid = 16'h0F30;
      bit [47:0] first = make_va(12, 3, 7, 20, 12'h100);
      bit [47:0] second = make_va(12, 3, 7, 21, 12'h200);
      int faults_before = total_faults();
      longint since;

      begin_case("fault_from_cached_upper");
      void'(tables.map_small(asid, first, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, second, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.write_entry(asid, first, 3, tables.read_entry(asid, first, 3) & ~FLAG_WRITABLE);
      since = cycle;
      submit(0, asid, first, 1'b0, 1'b0);
      wait_quiet(3000, "fault_from_cached_upper");
      expect_translated(answer_for(0, first, 1'b0, since), "read below a read-only level 3");

      begin_change(1'b0);
      tables.write_entry(asid, first, 3, tables.read_entry(asid, first, 3) | FLAG_WRITABLE);
      end_change();
      since = cycle;
      submit(0, asid, second, 1'b1, 1'b0);
      wait_quiet(3000, "fault_from_cached_upper");
      expect_translated(answer_for(0, second, 1'b1, since), "write after level 3 became writable");
      if (total_faults() != faults_before)
        fail($sformatf("fault_from_cached_upper: %0d faults recorded", total_faults() - faults_before));
      end_case();
    endtask

    // COUNT_WALKS across one request, read before it is sent and after it is answered
    static task walks_for(int port, bit [15:0] asid, bit [47:0] va, bit write, output int walks);
      bit [31:0] count_before;
      bit [31:0] count_after;
      read_register(REG_COUNT_WALKS, count_before);
      submit(port, asid, va, write, 1'b0);
      wait_quiet(3000, case_names);
      wait_cycles(10);
      read_register(REG_COUNT_WALKS, count_after);
      walks = int'(count_after - count_before);
    endtask

    // A walk repeated from the context entry counts as a second walk, and the re-read after a lost
    // compare-and-swap does not. Three pages share a level-1 table below a read-only level 3, and a read of
    // the first leaves levels 4 to 2 in the page-walk cache. A walk from there to a leaf that is not present
    // is repeated, and so is a write once software has raised W in level 3 without an invalidation.
    static task walk_count_case();
      bit [15:0] asid = 16'h0F34;
      bit [47:0] first = make_va(16, 7, 12, 60, 12'h100);
      bit [47:0] missing = make_va(16, 7, 12, 61, 12'h200);
      bit [47:0] raised = make_va(16, 7, 12, 62, 12'h300);
      bit [47:0] contested = make_va(17, 7, 12, 63, 12'h400);
      bit [43:0] leaf;
      longint since;
      int walks;

      begin_case("walk_count_with_repeats");
      void'(tables.map_small(asid, first, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, missing, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, raised, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      leaf = tables.map_small(asid, contested, data_ppn(), FLAG_WRITABLE | FLAG_USER);
      tables.write_entry(asid, missing, 1, 64'h0);
      tables.write_entry(asid, first, 3, tables.read_entry(asid, first, 3) & ~FLAG_WRITABLE);

      since = cycle;
      walks_for(0, asid, first, 1'b0, walks);
      expect_translated(answer_for(0, first, 1'b0, since), "read below a read-only level 3");
      if (walks != 1)
        fail($sformatf("%s: COUNT_WALKS advanced %0d for the first walk, expected 1", case_names, walks));

      walks_for(1, asid, missing, 1'b0, walks);
      expect_fault(answer_for(1, missing, 1'b0, since), CAUSE_NOT_PRESENT, "leaf not present below cached levels");
      if (walks != 2)
        fail($sformatf("%s: COUNT_WALKS advanced %0d for a cached walk to a leaf not present, expected 2",
                       case_names, walks));
      drain_records(5000);

      begin_change(1'b0);
      tables.write_entry(asid, first, 3, tables.read_entry(asid, first, 3) | FLAG_WRITABLE);
      end_change();
      walks_for(2, asid, raised, 1'b1, walks);
      expect_translated(answer_for(2, raised, 1'b1, since), "write after level 3 became writable");
      if (walks != 2)
        fail($sformatf("%s: COUNT_WALKS advanced %0d for a cached walk whose write would fault, expected 2",
                       case_names, walks));

      // The swap loses to an ignored bit, so the walker reads the leaf again and swaps again
      interfere_address = leaf;
      interfere_value = live_memory().read(leaf) | 64'h200;
      interfere_valid = 1'b1;
      walks_for(3, asid, contested, 1'b0, walks);
      interfere_valid = 1'b0;
      expect_translated(answer_for(3, contested, 1'b0, since), "read after a lost swap");
      if (swaps_at(leaf, since) != 2)
        fail($sformatf("%s: %0d compare-and-swaps at the contested leaf, expected 2", case_names,
                       swaps_at(leaf, since)));
      if (walks != 1)
        fail($sformatf("%s: COUNT_WALKS advanced %0d for a walk with a lost swap, expected 1", case_names, walks));
      end_case();
    endtask

    // A write faults below a read-only level 3, software raises W there, and the replay is translated
    static task stale_walk_cache_case();
      bit [15:0] asid = 16'h0F31;
      bit [47:0] page = make_va(13, 4, 8, 30, 12'h300);
      int faults_before;
      longint since;

      begin_case("review_stale_walk_cache");
      void'(tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.write_entry(asid, page, 3, tables.read_entry(asid, page, 3) & ~FLAG_WRITABLE);
      since = cycle;
      submit(1, asid, page, 1'b0, 1'b0);
      wait_quiet(3000, "review_stale_walk_cache");
      submit(1, asid, page | 48'h8, 1'b1, 1'b0);
      wait_quiet(3000, "review_stale_walk_cache");
      expect_translated(answer_for(1, page, 1'b0, since), "read below a read-only level 3");
      expect_fault(answer_for(1, page | 48'h8, 1'b1, since), CAUSE_READ_ONLY, "write below a read-only level 3");
      drain_records(5000);

      begin_change(1'b0);
      tables.write_entry(asid, page, 3, tables.read_entry(asid, page, 3) | FLAG_WRITABLE);
      end_change();
      faults_before = total_faults();
      since = cycle;
      submit(1, asid, page | 48'h8, 1'b1, 1'b0);
      wait_quiet(3000, "review_stale_walk_cache");
      expect_translated(answer_for(1, page | 48'h8, 1'b1, since), "first replay of the write");
      if (total_faults() != faults_before)
        fail("review_stale_walk_cache: the replay faulted again");
      end_case();
    endtask

    // A write joins a read's walk after its swap. The page is unmapped before the write's own walk, and a
    // younger request of the same port faults in the meantime.
    static task requeued_waiter_case();
      bit [15:0] asid = 16'h0F32;
      bit [47:0] page = make_va(14, 5, 9, 40, 12'h400);
      bit [47:0] missing = make_va(14, 5, 9, 41, 12'h500);
      bit [43:0] leaf;
      memory_access_t swap;
      bit found;
      longint since;
      flight late;
      flight younger;

      begin_case("requeued_waiter_loses_age");
      leaf = tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER);
      l2_slow_enable = 1'b1;
      l2_slow_swaps_only = 1'b1;
      l2_slow_page = leaf[43:12];
      l2_slow_latency = 200;
      since = cycle;
      submit(1, asid, page, 1'b0, 1'b0);
      wait_for_access(leaf, 1'b1, 2000, swap, found);

      begin_change(1'b1);
      live_memory().write(leaf, 64'h0);
      end_change();
      submit(0, asid, page | 48'h8, 1'b1, 1'b0);
      submit(0, asid, missing, 1'b0, 1'b0);
      wait_quiet(3000, "requeued_waiter_loses_age");
      l2_slow_enable = 1'b0;
      l2_slow_swaps_only = 1'b0;

      expect_translated(answer_for(1, page, 1'b0, since), "read that started the walk");
      late = answer_for(0, page | 48'h8, 1'b1, since);
      younger = answer_for(0, missing, 1'b0, since);
      expect_fault(late, CAUSE_NOT_PRESENT, "write that joined after the swap");
      expect_fault(younger, CAUSE_NOT_PRESENT, "younger request of port 0");
      if (late != null && younger != null && late.answer_cycle > younger.answer_cycle)
        fail("requeued_waiter_loses_age: the younger fault of port 0 left first");
      drain_records(5000);
      invalidate(INVALIDATE_ASID, asid, page);
      end_case();
    endtask

    // A user read joins the walk of a supervisor page late and fails its own check. The walk started from
    // cached upper entries, so the request needs another walk while a younger fault of its port waits.
    static task requeue_order_case();
      bit [15:0] asid = 16'h0F33;
      bit [47:0] neighbour = make_va(15, 6, 10, 49, 12'h580);
      bit [47:0] page = make_va(15, 6, 10, 50, 12'h600);
      bit [47:0] missing = make_va(15, 6, 11, 1, 12'h700);
      bit [43:0] leaf;
      memory_access_t swap;
      bit found;
      longint since;
      flight joined;
      flight younger;

      begin_case("review_requeue_order");
      void'(tables.map_small(asid, neighbour, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      leaf = tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE);
      submit(2, asid, neighbour, 1'b0, 1'b0);
      wait_quiet(3000, "review_requeue_order");

      l2_slow_enable = 1'b1;
      l2_slow_swaps_only = 1'b1;
      l2_slow_page = leaf[43:12];
      l2_slow_latency = 150;
      since = cycle;
      submit(1, asid, page, 1'b0, 1'b0);
      wait_for_access(leaf, 1'b1, 2000, swap, found);
      submit(0, asid, page | 48'h10, 1'b0, 1'b1);
      submit(0, asid, missing, 1'b0, 1'b0);
      wait_quiet(3000, "review_requeue_order");
      l2_slow_enable = 1'b0;
      l2_slow_swaps_only = 1'b0;

      expect_translated(answer_for(1, page, 1'b0, since), "supervisor read that started the walk");
      joined = answer_for(0, page | 48'h10, 1'b0, since);
      younger = answer_for(0, missing, 1'b0, since);
      expect_fault(joined, CAUSE_PRIVILEGE, "user read that joined");
      expect_fault(younger, CAUSE_NOT_PRESENT, "younger request of port 0");
      if (joined != null && younger != null && joined.answer_cycle > younger.answer_cycle)
        fail("review_requeue_order: the younger fault of port 0 left first");
      drain_records(5000);
      end_case();
    endtask

    // MERGE
    static task test_merge();
      bit [15:0] asid = 16'h0300;
      bit [47:0] both = make_va(3, 0, 1, 1, 12'h100);
      bit [47:0] first_read = make_va(3, 0, 1, 2, 12'h200);
      bit [47:0] read_only = make_va(3, 0, 1, 3, 12'h300);
      bit [47:0] read_only_late = make_va(3, 0, 1, 4, 12'h340);
      bit [47:0] lost_ignored = make_va(3, 0, 1, 5, 12'h400);
      bit [47:0] lost_writable = make_va(3, 0, 1, 6, 12'h500);
      bit [47:0] lost_moved = make_va(3, 0, 1, 7, 12'h600);
      bit [47:0] joins_late = make_va(3, 0, 2, 8, 12'h700);
      bit [43:0] leaf;
      longint since;
      swap_t swap;

      configure(CONTEXT_BASE);
      void'(tables.map_small(asid, both, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, first_read, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, read_only, data_ppn(), FLAG_USER));
      void'(tables.map_small(asid, read_only_late, data_ppn(), FLAG_USER));
      void'(tables.map_small(asid, lost_ignored, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, lost_writable, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, lost_moved, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, joins_late, data_ppn(), FLAG_WRITABLE | FLAG_USER));

      // Read and write at one edge on a clean page: one swap sets A and D
      since = cycle;
      leaf = tables.find_entry(asid, both, 1);
      submit(0, asid, both, 1'b0, 1'b1);
      submit(1, asid, both | 48'h8, 1'b1, 1'b1);
      wait_quiet(5000, "merged read and write");
      expect_translated(answer_for(0, both, 1'b0, since), "merged read");
      expect_translated(answer_for(1, both | 48'h8, 1'b1, since), "merged write");
      swap = swap_number(leaf, since, 0);
      if (swaps_at(leaf, since) != 1 || !swap.swap[BIT_DIRTY])
        fail($sformatf("merged read and write gave %0d swaps, the first %h", swaps_at(leaf, since), swap.swap));
      expect_leaf(leaf, 1'b1, 1'b1, "merged read and write");

      // First touch a read, then a write
      since = cycle;
      leaf = tables.find_entry(asid, first_read, 1);
      submit(2, asid, first_read, 1'b0, 1'b0);
      wait_quiet(5000, "first read");
      expect_leaf(leaf, 1'b1, 1'b0, "after the first read");
      submit(2, asid, first_read | 48'h10, 1'b1, 1'b0);
      wait_quiet(5000, "write after read");
      expect_translated(answer_for(2, first_read | 48'h10, 1'b1, since), "write after read");
      if (swaps_at(leaf, since) != 2)
        fail($sformatf("read then write gave %0d swaps, expected 2", swaps_at(leaf, since)));
      expect_leaf(leaf, 1'b1, 1'b1, "read then write");

      // Write to a read-only page merged with a read
      since = cycle;
      leaf = tables.find_entry(asid, read_only, 1);
      submit(0, asid, read_only, 1'b1, 1'b1);
      submit(3, asid, read_only, 1'b0, 1'b1);
      wait_quiet(5000, "read-only merge");
      expect_fault(answer_for(0, read_only, 1'b1, since), CAUSE_READ_ONLY, "write to a read-only page");
      expect_translated(answer_for(3, read_only, 1'b0, since), "read merged with a failing write");
      expect_leaf(leaf, 1'b1, 1'b0, "read-only merge");
      if (swaps_at(leaf, since) != 1)
        fail($sformatf("read-only merge gave %0d swaps", swaps_at(leaf, since)));

      since = cycle;
      leaf = tables.find_entry(asid, read_only_late, 1);
      submit(1, asid, read_only_late, 1'b1, 1'b0);
      wait_cycles(2);
      submit(2, asid, read_only_late, 1'b0, 1'b0);
      wait_quiet(5000, "read joining a failing write");
      expect_fault(answer_for(1, read_only_late, 1'b1, since), CAUSE_READ_ONLY, "write that started the walk");
      expect_translated(answer_for(2, read_only_late, 1'b0, since), "read that joined");
      expect_leaf(leaf, 1'b1, 1'b0, "read joining a failing write");

      // A swap that loses to an ignored bit: re-read and swap again
      since = cycle;
      leaf = tables.find_entry(asid, lost_ignored, 1);
      interfere_address = leaf;
      interfere_value = live_memory().read(leaf) | 64'h200;
      interfere_valid = 1'b1;
      submit(0, asid, lost_ignored, 1'b1, 1'b1);
      wait_quiet(5000, "lost swap");
      interfere_valid = 1'b0;
      expect_translated(answer_for(0, lost_ignored, 1'b1, since), "write after a lost swap");
      swap = swap_number(leaf, since, 1);
      if (swaps_at(leaf, since) != 2 || !swap.compare[9])
        fail($sformatf("lost swap: %0d swaps, the second comparing %h", swaps_at(leaf, since), swap.compare));
      if (live_memory().read(leaf) != (interfere_value | FLAG_ACCESSED | FLAG_DIRTY))
        fail($sformatf("lost swap left the leaf %h", live_memory().read(leaf)));

      // A swap that loses to a cleared W: the write faults from the new value
      since = cycle;
      leaf = tables.find_entry(asid, lost_writable, 1);
      interfere_address = leaf;
      interfere_value = live_memory().read(leaf) & ~FLAG_WRITABLE;
      interfere_valid = 1'b1;
      submit(1, asid, lost_writable, 1'b1, 1'b1);
      @(posedge interfere_taken);
      interfere_valid = 1'b0;
      end_change();
      restrict_to_current(lost_writable);
      wait_quiet(5000, "swap lost to a cleared W");
      expect_fault(answer_for(1, lost_writable, 1'b1, since), CAUSE_READ_ONLY, "write after W was cleared");
      expect_leaf(leaf, 1'b0, 1'b0, "swap lost to a cleared W");
      drain_records(10000);

      // A swap that loses to a new frame: the read takes the new frame
      since = cycle;
      leaf = tables.find_entry(asid, lost_moved, 1);
      interfere_address = leaf;
      interfere_value = (live_memory().read(leaf) & ~64'h0000_0FFF_FFFF_F000) | {20'h0, data_ppn(), 12'h0};
      interfere_valid = 1'b1;
      submit(2, asid, lost_moved, 1'b0, 1'b0);
      @(posedge interfere_taken);
      interfere_valid = 1'b0;
      end_change();
      restrict_to_current(lost_moved);
      wait_quiet(5000, "swap lost to a new frame");
      expect_translated(answer_for(2, lost_moved, 1'b0, since), "read after the frame moved");

      // A write that joins after the swap was issued without D
      since = cycle;
      leaf = tables.find_entry(asid, joins_late, 1);
      l2_slow_enable = 1'b1;
      l2_slow_swaps_only = 1'b1;
      l2_slow_page = leaf[43:12];
      l2_slow_latency = 80;
      submit(0, asid, joins_late, 1'b0, 1'b1);
      while (swaps_at(leaf, since) == 0 && cycle < since + 3000)
        @(posedge clk);
      wait_cycles(2);
      submit(3, asid, joins_late | 48'h20, 1'b1, 1'b1);
      wait_quiet(5000, "write joining after the swap");
      l2_slow_enable = 1'b0;
      l2_slow_swaps_only = 1'b0;
      expect_translated(answer_for(0, joins_late, 1'b0, since), "read that started the walk");
      expect_translated(answer_for(3, joins_late | 48'h20, 1'b1, since), "write that joined late");
      if (swaps_at(leaf, since) != 2)
        fail($sformatf("late write gave %0d swaps, expected 2", swaps_at(leaf, since)));
      expect_leaf(leaf, 1'b1, 1'b1, "late write");

      // Micro-TLB fills against entries and compares
      retry_forbidden = 1'b1;
      large_fill_case();
      victim_case();
      joined_write_case();
      recent_entries_case();
      walk_cache_set_case();
      last_walker_late_write_case();
    endtask

    // A read starts the walk of a clean page and a write of another port joins it before the leaf is
    // read. The one compare-and-swap sets A and D, whatever the privilege of either request.
    static task joined_write_case();
      bit [15:0] asid = 16'h0370;
      bit [47:0] page;
      bit [43:0] leaf;
      longint since;
      swap_t swap;

      begin_case("joined_write_sets_dirty");
      for (int kind = 0; kind < 4; kind++) begin
        page = make_va(3, 4, 60, kind, 12'h040);
        leaf = tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER);
        l2_slow_enable = 1'b1;
        l2_slow_page = leaf[43:12];
        l2_slow_latency = 100;
        since = cycle;
        submit(0, asid, page, 1'b0, kind[1]);
        wait_cycles(3);
        submit(1, asid, page | 48'h10, 1'b1, kind[0]);
        wait_quiet(3000, case_names);
        l2_slow_enable = 1'b0;
        expect_translated(answer_for(0, page, 1'b0, since), "read that started the walk");
        expect_translated(answer_for(1, page | 48'h10, 1'b1, since), "write that joined");
        swap = swap_number(leaf, since, 0);
        if (swaps_at(leaf, since) != 1 || !swap.swap[BIT_DIRTY])
          fail($sformatf("%s: %0d swaps for a %s read and a %s write, the first %h", case_names,
                         swaps_at(leaf, since), kind[1] ? "user" : "supervisor", kind[0] ? "user" : "supervisor",
                         swap.swap));
        expect_leaf(leaf, 1'b1, 1'b1, case_names);
      end

      // The same with n walkers held and 2n joined requests ahead, so that the pair takes walker n and
      // deeper places in the miss queue
      for (int n = 1; n < WALKERS; n++) begin
        page = make_va(3, 4, 61, n, 12'h080);
        leaf = tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER);
        for (int k = 0; k < n; k++)
          void'(tables.map_small(asid, make_va(3, 5, n, 100 + k, 0), data_ppn(),
                                 FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
        l2_hold_ids = 8'((1 << n) - 1);
        for (int k = 0; k < 3 * n; k++) begin
          submit(2 + k % 2, asid, make_va(3, 5, n, 100 + k % n, 8 * k), 1'b0, 1'b0);
          wait_cycles(12);
        end
        l2_slow_enable = 1'b1;
        l2_slow_page = leaf[43:12];
        l2_slow_latency = 100;
        since = cycle;
        submit(0, asid, page, 1'b0, n[0]);
        wait_cycles(3);
        submit(1, asid, page | 48'h10, 1'b1, 1'b1);
        while ((answer_for(0, page, 1'b0, since) == null || answer_for(1, page | 48'h10, 1'b1, since) == null) &&
               cycle < since + 3000)
          @(posedge clk);
        l2_slow_enable = 1'b0;
        l2_hold_ids = 8'h0;
        wait_quiet(3000, case_names);
        expect_translated(answer_for(0, page, 1'b0, since), "read that started the walk");
        expect_translated(answer_for(1, page | 48'h10, 1'b1, since), "user write that joined");
        swap = swap_number(leaf, since, 0);
        if (swaps_at(leaf, since) != 1 || !swap.swap[BIT_DIRTY])
          fail($sformatf("%s: %0d swaps with %0d walkers held, the first %h", case_names, swaps_at(leaf, since), n,
                         swap.swap));
      end
      end_case();
    endtask

    // The late write of test_merge on the last walker: seven walks wait on held responses, so the read
    // takes walker 7. Its swap sets A only, and the write gets a walk of its own that sets D.
    static task last_walker_late_write_case();
      bit [15:0] asid = 16'h0390;
      bit [47:0] page = make_va(3, 8, 1, 1, 12'h700);
      bit [43:0] leaf;
      longint since;
      swap_t swap;

      begin_case("late_write_on_last_walker");
      leaf = tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER);
      for (int k = 0; k < WALKERS - 1; k++)
        void'(tables.map_small(asid, make_va(3, 8, 2, k, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      l2_hold_ids = 8'h7F;
      for (int k = 0; k < WALKERS - 1; k++) begin
        submit(2, asid, make_va(3, 8, 2, k, 12'h010), 1'b0, 1'b0);
        wait_cycles(12);
      end

      l2_slow_enable = 1'b1;
      l2_slow_swaps_only = 1'b1;
      l2_slow_page = leaf[43:12];
      l2_slow_latency = 80;
      since = cycle;
      submit(0, asid, page, 1'b0, 1'b1);
      while (swaps_at(leaf, since) == 0 && cycle < since + 3000)
        @(posedge clk);
      wait_cycles(2);
      submit(3, asid, page | 48'h20, 1'b1, 1'b1);
      while ((answer_for(0, page, 1'b0, since) == null || answer_for(3, page | 48'h20, 1'b1, since) == null) &&
             cycle < since + 3000)
        @(posedge clk);
      l2_slow_enable = 1'b0;
      l2_slow_swaps_only = 1'b0;
      l2_hold_ids = 8'h0;
      wait_quiet(3000, case_names);

      swap = swap_number(leaf, since, 0);
      if (swap.id != 3'd7)
        fail($sformatf("%s: the first swap came from walker %0d, not the last one", case_names, swap.id));
      expect_translated(answer_for(0, page, 1'b0, since), "read that started the walk");
      expect_translated(answer_for(3, page | 48'h20, 1'b1, since), "write that joined late");
      if (swaps_at(leaf, since) != 2)
        fail($sformatf("%s: %0d swaps, expected 2", case_names, swaps_at(leaf, since)));
      expect_leaf(leaf, 1'b1, 1'b1, case_names);
      end_case();
    endtask

    // Each port touches two pages and then reads a third, which may evict an entry. Tree pseudo-LRU never
    // evicts either of the two entries touched last, so all three pages are micro-TLB hits afterwards.
    // The pool is larger than any allowed micro-TLB.
    static task recent_entries_case();
      bit [15:0] asid = 16'h0360;
      bit [47:0] pool [24];
      int chosen [3];
      int latency;

      begin_case("recent_entries_kept");
      foreach (pool[i]) begin
        pool[i] = make_va(3, 3, 50 + i / 8, 20 + i, 0);
        void'(tables.map_small(asid, pool[i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      l2_latency_min = 3;
      l2_latency_max = 3;
      for (int port = 0; port < PORTS; port++)
        for (int round = 0; round < 30; round++) begin
          chosen[0] = int'(random_below(24));
          do
            chosen[1] = int'(random_below(24));
          while (chosen[1] == chosen[0]);
          do
            chosen[2] = int'(random_below(24));
          while (chosen[2] == chosen[0] || chosen[2] == chosen[1]);
          foreach (chosen[i])
            latency_of(port, asid, pool[chosen[i]] | 48'(round * 8), 1'b0, 1'b0, latency);
          foreach (chosen[i]) begin
            latency_of(port, asid, pool[chosen[i]] | 48'(round * 8 + 4), 1'b0, 1'b0, latency);
            if (latency != MICRO_TLB_HIT_LATENCY)
              fail($sformatf("%s: port %0d page %0d took %0d edges, %s", case_names, port, chosen[i], latency,
                             i == 2 ? "filled last" : "touched before the fill"));
          end
        end
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // Eight regions share one level 2 set of the page-walk cache, so fills meet entries in the other way.
    // After each region is walked, a fresh page of every earlier region is walked from the cache.
    static task walk_cache_set_case();
      bit [15:0] asid = 16'h0380;
      bit [47:0] region [8];

      begin_case("walk_cache_shared_set");
      foreach (region[r]) begin
        region[r] = make_va(21, 10 + r, 5, 0, 0);
        for (int i = 0; i < 8; i++)
          void'(tables.map_small(asid, region[r] | 48'(i * 4096), data_ppn(),
                                 FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      foreach (region[r]) begin
        submit(r % PORTS, asid, region[r] | 48'h28, 1'b0, 1'b0);
        wait_quiet(3000, case_names);
        for (int older = 0; older < r; older++) begin
          submit(older % PORTS, asid, region[older] | 48'(r * 4096 + 8), 1'b0, 1'b0);
          wait_quiet(3000, case_names);
        end
      end
      end_case();
    endtask

    static function void expect_pa(flight item, bit [43:0] expected, string what);
      if (item == null)
        fail($sformatf("%s: no answer", what));
      else if (!item.answered || item.retried || item.faulted)
        fail($sformatf("%s: not translated (%s)", what, request_text(item)));
      else if (item.pa != expected)
        fail($sformatf("%s: pa %h, expected %h (%s)", what, item.pa, expected, request_text(item)));
    endfunction

    // Port 0 holds two 4 KB pages of a region that software then maps as one 2 MB page, and back
    static task large_fill_case();
      bit [15:0] asid = 16'h0340;
      bit [47:0] region = make_va(3, 1, 30, 0, 0);
      bit [47:0] small_a = region | 48'h1000;
      bit [47:0] small_b = region | 48'h2000;
      bit [47:0] other = region | 48'h9000;
      bit [47:0] small_d = region | 48'h3000;
      bit [43:0] leaf;
      bit [31:0] old_table;
      bit [63:0] large_entry;
      longint since;

      begin_case("large_fill_keeps_small_entry, review_large_fill_overlap");
      leaf = tables.map_small(asid, small_a, data_ppn(), FLAG_WRITABLE | FLAG_USER);
      old_table = leaf[43:12];
      void'(tables.map_small(asid, small_b, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      submit(0, asid, small_a, 1'b0, 1'b0);
      submit(0, asid, small_b, 1'b0, 1'b0);
      wait_quiet(3000, case_names);

      // 2 MB fill over both 4 KB entries
      begin_change(1'b1);
      void'(tables.map_large(asid, region, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.retire_table(old_table);
      end_change();
      large_entry = tables.read_entry(asid, region, 2);
      since = cycle;
      submit(0, asid, other, 1'b0, 1'b0);
      wait_quiet(3000, case_names);
      expect_pa(answer_for(0, other, 1'b0, since), leaf_pa(large_entry, 2, other), "access that fills the 2 MB entry");
      since = cycle;
      for (int i = 0; i < 4; i++) begin
        submit(0, asid, small_a | 48'(i * 8), 1'b0, 1'b0);
        submit(0, asid, small_b | 48'(i * 8), 1'b0, 1'b0);
      end
      wait_quiet(3000, case_names);
      for (int i = 0; i < 4; i++) begin
        expect_pa(answer_for(0, small_a | 48'(i * 8), 1'b0, since), leaf_pa(large_entry, 2, small_a | 48'(i * 8)),
                  "first 4 KB page after the 2 MB fill");
        expect_pa(answer_for(0, small_b | 48'(i * 8), 1'b0, since), leaf_pa(large_entry, 2, small_b | 48'(i * 8)),
                  "second 4 KB page after the 2 MB fill");
      end

      // 4 KB fill over the 2 MB entry. The write misses the clean 2 MB entry and walks.
      begin_change(1'b1);
      leaf = tables.map_small(asid, small_d, data_ppn(), FLAG_WRITABLE | FLAG_USER);
      end_change();
      since = cycle;
      submit(0, asid, small_d, 1'b1, 1'b0);
      wait_quiet(3000, case_names);
      for (int i = 1; i < 5; i++)
        submit(0, asid, small_d | 48'(i * 8), 1'b0, 1'b0);
      wait_quiet(3000, case_names);
      for (int i = 0; i < 5; i++)
        expect_pa(answer_for(0, small_d | 48'(i * 8), i == 0, since),
                  leaf_pa(live_memory().read(leaf), 1, small_d | 48'(i * 8)), "4 KB page after its fill");
      invalidate(INVALIDATE_ASID, asid, region);
      end_case();
    endtask

    // Port 0 reads a set of clean pages in turn, one a cycle, while writes to other clean pages walk and
    // fill. Each write moves one place along the stream, so that every read meets the fill edge.
    static task victim_case();
      bit [15:0] asid = 16'h0350;
      bit [47:0] pool [18];
      bit [47:0] fresh [30];
      int sizes [2] = '{12, 18};
      int trial = 0;

      begin_case("victim_skips_registered_hit");
      for (int i = 0; i < 18; i++) begin
        pool[i] = make_va(3, 2, 40, 10 + i, 0);
        void'(tables.map_small(asid, pool[i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      for (int i = 0; i < 30; i++) begin
        fresh[i] = make_va(3, 2, 40, 100 + i, 0);
        void'(tables.map_small(asid, fresh[i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      l2_latency_min = 3;
      l2_latency_max = 3;
      for (int i = 0; i < 18; i++)
        submit(0, asid, pool[i], 1'b0, 1'b0);
      wait_quiet(5000, case_names);

      foreach (sizes[k])
        for (int shift = 0; shift < sizes[k]; shift++) begin
          for (int n = 0; n < 80; n++) begin
            if (n == shift)
              submit(0, asid, fresh[trial] | 48'h18, 1'b1, 1'b0);
            submit(0, asid, pool[n % sizes[k]] | 48'(n * 8 % 4096), 1'b0, 1'b0);
          end
          trial++;
          wait_quiet(3000, case_names);
        end
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // INVALIDATION
    static task change_page(int kind);
      page_t page = pages[random_below(pages.size())];
      int level = page.two_megabyte ? 2 : 1;
      bit [63:0] entry = tables.read_entry(page.asid, page.va, level);
      trace($sformatf("table change %0d: asid %h va %h level %0d entry %h", kind, page.asid, page.va, level, entry));
      if (!entry[BIT_PRESENT])
        kind = 3;

      // The page is put into every micro-TLB before the change and asked for again after it
      for (int port = 0; port < PORTS; port++)
        submit(port, page.asid, random_offset(page.va, page.two_megabyte), 1'b0, 1'b0);
      wait_cycles(60);

      // Read the entry again with no time passing before the write below. Walks may have set its A or D
      // meanwhile, and writing back the older value would clear what their swaps set.
      entry = tables.read_entry(page.asid, page.va, level);
      case (kind)
        0: begin
          begin_change(1'b1);
          entry = (entry & ~(64'h0000_0FFF_FFFF_F000 | FLAG_ACCESSED | FLAG_DIRTY)) | {20'h0, data_ppn(), 12'h0};
          tables.write_entry(page.asid, page.va, level, entry | FLAG_PRESENT);
          end_change();
          invalidate(INVALIDATE_PAGE, page.asid, page.va);
        end
        1: begin
          begin_change(1'b1);
          tables.write_entry(page.asid, page.va, level, entry & ~(FLAG_WRITABLE | (random_chance(50) ? FLAG_USER : 0)));
          end_change();
          invalidate(INVALIDATE_PAGE, page.asid, random_offset(page.va, page.two_megabyte));
        end
        2: begin
          begin_change(1'b1);
          tables.write_entry(page.asid, page.va, level, 64'h0);
          end_change();
          invalidate(INVALIDATE_ASID, page.asid, page.va);
        end
        3: begin
          begin_change(1'b0);
          if (!entry[BIT_PRESENT] && page.two_megabyte)
            void'(tables.map_large(page.asid, page.va, data_ppn(), FLAG_WRITABLE | FLAG_USER));
          else if (!entry[BIT_PRESENT])
            void'(tables.map_small(page.asid, page.va, data_ppn(), FLAG_WRITABLE | FLAG_USER));
          else
            tables.write_entry(page.asid, page.va, level, entry | FLAG_WRITABLE | FLAG_USER);
          end_change();
        end
        default: begin
          begin_change(1'b1);
          for (int i = 0; i < 4; i++) begin
            page = pages[random_below(pages.size())];
            level = page.two_megabyte ? 2 : 1;
            entry = tables.read_entry(page.asid, page.va, level);
            if (entry[BIT_PRESENT])
              tables.write_entry(page.asid, page.va, level,
                                 (entry & ~(64'h0000_0FFF_FFFF_F000 | FLAG_ACCESSED | FLAG_DIRTY)) |
                                 {20'h0, data_ppn(), 12'h0});
          end
          end_change();
          invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
        end
      endcase
      for (int port = 0; port < PORTS; port++)
        submit(port, page.asid, random_offset(page.va, page.two_megabyte), random_chance(50), random_chance(50));
    endtask

    static task fill_garbage(bit [31:0] table_ppn);
      for (int i = 0; i < 512; i++)
        live_memory().write({table_ppn, 12'h0} + 44'(i * 8), {20'h0, data_ppn(), 12'h0} | FLAG_PRESENT | FLAG_WRITABLE);
    endtask

    // An old walk holds one read across the command. The read is the level 2 entry or the leaf. A user
    // write to a leaf without W and U would fault, so its retry shows that the cause is left at 0.
    static task old_walk_case(string names, int held_level, bit [63:0] flags, bit user);
      bit [15:0] asid = 16'h0410 + 16'(held_level) + (user ? 16'h8 : 16'h0);
      bit [47:0] page = make_va(11, held_level + (user ? 8 : 0), 3, 4, 12'h238);
      bit [43:0] pointer_entry;
      bit [43:0] held_entry;
      bit [43:0] leaf;
      bit [31:0] freed_table;
      memory_access_t held;
      bit found;
      int requests_before;
      int completions_before;
      longint since;
      longint completed;
      flight item;

      begin_case(names);
      void'(tables.map_small(asid, page, data_ppn(), flags));
      pointer_entry = tables.find_entry(asid, page, 2);
      held_entry = tables.find_entry(asid, page, held_level);
      leaf = tables.find_entry(asid, page, 1);
      freed_table = leaf[43:12];

      // Walk stopped at the held read
      l2_hold_page = held_entry[43:12];
      l2_hold_page_enable = 1'b1;
      since = cycle;
      submit_expecting_retry(0, asid, page, 1'b1, user);
      wait_for_access(held_entry, 1'b0, 2000, held, found);
      if (!found) begin
        l2_hold_page_enable = 1'b0;
        wait_quiet(3000, names);
        end_case();
        return;
      end

      // Unmap, free the level 1 table and invalidate
      begin_change(1'b1);
      live_memory().write(pointer_entry, 64'h0);
      tables.retire_table(freed_table);
      end_change();
      requests_before = memory_request_count;
      completions_before = completion_count;
      fork
        invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
      join_none

      // Longer than the sweeps, so that only the held response can keep the command open
      repeat (400) begin
        @(posedge clk);
        if (axi_bvalid === 1'b1) begin
          fail($sformatf("%s: INV_COMMAND answered while walker %0d waits for its read of %h", names, held.id,
                         held_entry));
          break;
        end
      end
      l2_hold_page_enable = 1'b0;
      begin
        longint start = cycle;
        while (completion_count == completions_before && cycle < start + 3000)
          @(posedge clk);
      end
      if (completion_count == completions_before) begin
        fail($sformatf("%s: INV_COMMAND did not complete", names));
        end_case();
        return;
      end
      completed = window_close_cycle;

      // Completion after the response and the retry, and nothing issued after T
      if (memory_response_cycle[held.id] <= held.cycle || memory_response_cycle[held.id] >= completed)
        fail($sformatf("%s: INV_COMMAND answered at cycle %0d before the held response of walker %0d was taken",
                       names, completed, held.id));
      item = answer_for(0, page, 1'b1, since);
      if (item == null)
        fail($sformatf("%s: the request of the old walk was not answered before completion", names));
      else if (!item.retried)
        fail($sformatf("%s: the request of the old walk was not answered with retry", names));
      else if (item.answer_cycle >= completed)
        fail($sformatf("%s: INV_COMMAND answered at cycle %0d, before the retry of the old walk left at %0d", names,
                       completed, item.answer_cycle));
      if (memory_request_count != requests_before)
        fail($sformatf("%s: %0d memory requests after INV_COMMAND was written, while only the old walk was in flight",
                       names, memory_request_count - requests_before));

      // The freed table holds data after completion
      fill_garbage(freed_table);
      since = cycle;
      submit(1, asid, page, 1'b0, 1'b0);
      submit(2, asid, page | 48'h10, 1'b1, 1'b1);
      wait_quiet(3000, names);
      expect_fault(answer_for(1, page, 1'b0, since), CAUSE_NOT_PRESENT, names);
      expect_fault(answer_for(2, page | 48'h10, 1'b1, since), CAUSE_NOT_PRESENT, names);
      if (accesses_since(freed_table, completed) != 0)
        fail($sformatf("%s: %0d memory requests to the freed table after completion", names,
                       accesses_since(freed_table, completed)));
      drain_records(5000);
      end_case();
    endtask

    // Second-level hits of one port wait at the pins behind a low xltP_ready while a command runs, and are
    // then taken one at a time. Completion may come only after the last of them has left. Two commands
    // in a row cover both values of the epoch.
    static task held_answers_case();
      bit [15:0] asid = 16'h0430;
      bit [47:0] page [PORTS][6];
      int taken_before;
      int completions_before;
      bit [31:0] lookups;
      longint since;

      begin_case("completion_after_held_translations");
      foreach (page[port, i]) begin
        page[port][i] = make_va(12, port, i, 30 + i, 12'h0);
        void'(tables.map_small(asid, page[port][i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      for (int port = 0; port < PORTS; port++)
        for (int round = 0; round < 2; round++) begin
          for (int i = 0; i < 6; i++)
            submit((port + 1) % PORTS, asid, page[port][i] | 48'(round * 16), 1'b0, 1'b0);
          wait_quiet(3000, case_names);
          wait_cycles(10);
          write_register(REG_COUNT_CLEAR, 32'h0);
          xlt_ready_percent[port] = 0;
          wait_cycles(2);
          taken_before = taken_count[port];
          for (int i = 0; i < 6; i++)
            submit(port, asid, page[port][i] | 48'(round * 16 + 8), 1'b0, 1'b0);
          wait_cycles(100);
          read_register(REG_COUNT_L2_LOOKUPS, lookups);
          if (taken_count[port] != taken_before + 6)
            fail($sformatf("%s: port %0d took %0d of 6 requests", case_names, port, taken_count[port] - taken_before));

          // The check holds only when every lookup was made before the command
          completions_before = completion_count;
          fork
            invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
          join_none
          wait_cycles(400);
          since = cycle;
          while (outstanding.size() > 0 && cycle < since + 2000) begin
            if (completion_count != completions_before && lookups == 6) begin
              fail($sformatf("%s: INV_COMMAND completed with %0d translations of port %0d still held", case_names,
                             outstanding.size(), port));
              break;
            end
            xlt_ready_percent[port] = 100;
            @(posedge clk);
            xlt_ready_percent[port] = 0;
            wait_cycles(30);
          end
          xlt_ready_percent[port] = 100;
          if (lookups != 6)
            note($sformatf("%s: %0d lookups before the command, order not checked", case_names, lookups));
          since = cycle;
          while (completion_count == completions_before && cycle < since + 2000)
            @(posedge clk);
          wait_quiet(3000, case_names);
        end
      end_case();
    endtask

    // As above, with a walk of the new epoch answered on the next port while the old translations are
    // still held, so that answers of both epochs are inside the slice together.
    static task held_answers_new_walk_case();
      bit [15:0] asid = 16'h0440;
      bit [47:0] page [PORTS][6];
      bit [47:0] fresh [PORTS];
      int completions_before;
      bit [31:0] lookups;
      longint since;

      begin_case("completion_after_held_translations_new_walk");
      foreach (page[port, i]) begin
        page[port][i] = make_va(13, port, i, 30 + i, 12'h0);
        void'(tables.map_small(asid, page[port][i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      foreach (fresh[port]) begin
        fresh[port] = make_va(13, 8 + port, 1, 1, 12'h0);
        void'(tables.map_small(asid, fresh[port], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      for (int port = 0; port < PORTS; port++) begin
        int other = (port + 1) % PORTS;
        for (int i = 0; i < 6; i++)
          submit(other, asid, page[port][i], 1'b0, 1'b0);
        wait_quiet(3000, case_names);
        wait_cycles(10);
        write_register(REG_COUNT_CLEAR, 32'h0);
        xlt_ready_percent[port] = 0;
        wait_cycles(2);
        for (int i = 0; i < 6; i++)
          submit(port, asid, page[port][i] | 48'h8, 1'b0, 1'b0);
        wait_cycles(100);
        read_register(REG_COUNT_L2_LOOKUPS, lookups);

        completions_before = completion_count;
        fork
          invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
        join_none
        wait_cycles(400);
        since = cycle;
        submit(other, asid, fresh[port], 1'b0, 1'b0);
        while (answer_for(other, fresh[port], 1'b0, since) == null && cycle < since + 2000)
          @(posedge clk);
        expect_translated(answer_for(other, fresh[port], 1'b0, since), "walk of the new epoch");

        since = cycle;
        while (outstanding.size() > 0 && cycle < since + 2000) begin
          if (completion_count != completions_before && lookups == 6) begin
            fail($sformatf("%s: INV_COMMAND completed with %0d translations of port %0d still held", case_names,
                           outstanding.size(), port));
            break;
          end
          xlt_ready_percent[port] = 100;
          @(posedge clk);
          xlt_ready_percent[port] = 0;
          wait_cycles(30);
        end
        xlt_ready_percent[port] = 100;
        if (lookups != 6)
          note($sformatf("%s: %0d lookups before the command, order not checked", case_names, lookups));
        since = cycle;
        while (completion_count == completions_before && cycle < since + 2000)
          @(posedge clk);
        wait_quiet(3000, case_names);
      end
      end_case();
    endtask

    // A miss taken before T waits behind held translations and is looked up after T, so its fill
    // belongs to the new epoch. The next request of the port hits that entry, and a second command must
    // then wait for its held translation, although no request of the port was taken in between.
    static task hit_after_deferred_fill_case();
      bit [15:0] asid = 16'h0450;
      bit [47:0] page [PORTS][6];
      bit [47:0] late [PORTS];
      int completions_before;
      bit [31:0] lookups;
      longint since;

      begin_case("completion_after_hit_on_deferred_fill");
      foreach (page[port, i]) begin
        page[port][i] = make_va(16, port, i, 30 + i, 12'h0);
        void'(tables.map_small(asid, page[port][i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      foreach (late[port]) begin
        late[port] = make_va(16, 8 + port, 1, 1, 12'h0);
        void'(tables.map_small(asid, late[port], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      for (int port = 0; port < PORTS; port++) begin
        for (int i = 0; i < 6; i++)
          submit((port + 1) % PORTS, asid, page[port][i], 1'b0, 1'b0);
        wait_quiet(3000, case_names);
        wait_cycles(10);
        write_register(REG_COUNT_CLEAR, 32'h0);
        xlt_ready_percent[port] = 0;
        wait_cycles(2);
        for (int i = 0; i < 6; i++)
          submit(port, asid, page[port][i] | 48'h8, 1'b0, 1'b0);
        wait_cycles(100);
        submit(port, asid, late[port], 1'b0, 1'b0);
        wait_cycles(100);
        read_register(REG_COUNT_L2_LOOKUPS, lookups);

        // First command
        completions_before = completion_count;
        fork
          invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
        join_none
        wait_cycles(400);
        xlt_ready_percent[port] = 100;
        since = cycle;
        while ((outstanding.size() > 0 || completion_count == completions_before) && cycle < since + 3000)
          @(posedge clk);
        if (completion_count == completions_before)
          fail($sformatf("%s: first INV_COMMAND not completed", case_names));

        // Second command over a held hit
        xlt_ready_percent[port] = 0;
        wait_cycles(2);
        submit(port, asid, late[port] | 48'h8, 1'b0, 1'b0);
        wait_cycles(20);
        completions_before = completion_count;
        fork
          invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
        join_none
        since = cycle;
        while (cycle < since + 700) begin
          if (completion_count != completions_before && lookups == 6) begin
            fail($sformatf("%s: INV_COMMAND completed with a hit of port %0d still held", case_names, port));
            break;
          end
          @(posedge clk);
        end
        xlt_ready_percent[port] = 100;
        if (lookups != 6)
          note($sformatf("%s: %0d lookups before the first command, order not checked", case_names, lookups));
        since = cycle;
        while (completion_count == completions_before && cycle < since + 2000)
          @(posedge clk);
        wait_quiet(3000, case_names);
      end
      end_case();
    endtask

    // Misses of one ASID fill the miss queue while a command for another ASID sweeps, and reads of a page
    // that stays in the second-level TLB follow them. The pins do not show the end of the sweep. Nothing
    // else is in flight when the command is written, and its write response then marks that end. A miss
    // retried before the response was retried without a lookup.
    static task sweep_full_queue_retry_case();
      bit [15:0] asid = 16'h0460;
      bit [15:0] other_asid = 16'h0461;
      bit [47:0] held_page = make_va(17, 0, 0, 5, 12'h0);
      bit [47:0] miss_page [64];
      bit [43:0] held_leaf;
      client_request_t held_read;
      flight case_items [$];
      int miss_limit = 48;
      int next_miss = 0;
      int taken_before;
      int taken_in_sweep = 0;
      int completions_before;
      bit address_taken = 1'b0;
      bit data_taken = 1'b0;
      longint command_taken;
      longint response_cycle = 0;
      longint since;

      begin_case("sweep_full_queue_retry");

      // Held page in the second-level TLB
      held_leaf = tables.map_small(asid, held_page, data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED);
      foreach (miss_page[i]) begin
        miss_page[i] = make_va(17, 1, 2, 16 + i, 12'h0);
        void'(tables.map_small(asid, miss_page[i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      since = cycle;
      submit(0, asid, held_page, 1'b0, 1'b0);
      wait_quiet(3000, case_names);
      expect_translated(answer_for(0, held_page, 1'b0, since), "first read of the held page");
      wait_cycles(10);

      // Command for the other ASID
      completions_before = completion_count;
      fork
        invalidate(INVALIDATE_ASID, other_asid, 48'h0);
      join_none
      since = cycle;
      while (!(address_taken && data_taken) && cycle < since + 2000) begin
        @(posedge clk);
        if (clk_axi_en && axi_awaddr == REG_INV_COMMAND) begin
          if (axi_awvalid && axi_awready)
            address_taken = 1'b1;
          if (axi_wvalid && axi_wready)
            data_taken = 1'b1;
        end
      end
      if (!(address_taken && data_taken)) begin
        fail($sformatf("%s: INV_COMMAND not taken", case_names));
        end_case();
        return;
      end
      command_taken = cycle;

      // Misses on all ports in every cycle
      // Two are kept queued on each port, so that the next one is offered in the cycle after a take.
      taken_before = taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3];
      while (taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3] - taken_before < miss_limit &&
             response_cycle == 0 && cycle < command_taken + 2000) begin
        for (int port = 0; port < PORTS; port++)
          while (client_queue[port].size() < 2 && next_miss < 64)
            submit(port, asid, miss_page[next_miss++], 1'b0, 1'b0);
        @(posedge clk);
        if (axi_bvalid === 1'b1)
          response_cycle = cycle;
      end

      // Reads of the held page, in place of the misses not yet offered
      for (int port = 0; port < PORTS; port++) begin
        while (client_queue[port].size() > 1)
          void'(client_queue[port].pop_back());
        for (int i = 0; i < 2; i++) begin
          held_read = '{va: held_page | 48'(port * 16 + i * 8), asid: asid, write: 1'b0, user: 1'b0,
                        retry_forbidden: 1'b1, retry_required: 1'b0, buffer_full_retry: 1'b0,
                        queue_full_retry: 1'b0};
          client_queue[port].push_back(held_read);
        end
      end

      while (completion_count == completions_before && cycle < command_taken + 5000) begin
        @(posedge clk);
        if (axi_bvalid === 1'b1 && response_cycle == 0)
          response_cycle = cycle;
      end
      if (completion_count == completions_before) begin
        fail($sformatf("%s: INV_COMMAND did not complete", case_names));
        end_case();
        return;
      end
      wait_quiet(5000, case_names);

      // Held page translated without a walk
      for (int port = 0; port < PORTS; port++)
        for (int i = 0; i < 2; i++)
          expect_translated(answer_for(port, held_page | 48'(port * 16 + i * 8), 1'b0, command_taken),
                            $sformatf("%s: read of the held page", case_names));
      if (accesses_since(held_leaf[43:12], command_taken) != 0)
        fail($sformatf("%s: the held page was walked after a command for another ASID", case_names));

      // Retries of misses
      // A retry needs a full queue at its lookup, so 32 other requests must be unanswered at some edge
      // between its take and its return.
      foreach (answered_log[i])
        if (answered_log[i].taken_cycle > command_taken)
          case_items.push_back(answered_log[i]);
      foreach (case_items[i]) begin
        flight item = case_items[i];
        int most_waiting = 0;
        if (item.taken_cycle < response_cycle)
          taken_in_sweep++;
        if (!item.retried || item.retry_forbidden)
          continue;
        if (item.answer_cycle < response_cycle) begin
          fail($sformatf("%s: retry return during the sweep: %s", case_names, request_text(item)));
          continue;
        end
        for (int j = -1; j < case_items.size(); j++) begin
          longint moment = j < 0 ? item.taken_cycle : case_items[j].taken_cycle + 1;
          int waiting = 0;
          if (moment < item.taken_cycle || moment > item.answer_cycle)
            continue;
          foreach (case_items[k])
            if (k != i && case_items[k].taken_cycle < moment && case_items[k].answer_cycle >= moment)
              waiting++;
          if (waiting > most_waiting)
            most_waiting = waiting;
        end
        if (most_waiting < MISS_QUEUE_ENTRIES)
          fail($sformatf("%s: retry return with at most %0d other requests waiting: %s", case_names, most_waiting,
                         request_text(item)));
      end
      if (taken_in_sweep <= MISS_QUEUE_ENTRIES)
        fail($sformatf("%s: %0d requests taken before the write response, too few to fill the miss queue",
                       case_names, taken_in_sweep));
      end_case();
    endtask

    static task test_invalidate();
      bit [15:0] asid = 16'h0402;
      bit [47:0] region = make_va(6, 6, 6, 0, 0);
      bit [47:0] region_two = make_va(6, 6, 9, 0, 0);
      bit [47:0] page_a = region | 48'h1000;
      bit [47:0] page_b = region | 48'h2000;
      bit [47:0] page_c = region | 48'h9000;
      bit [47:0] page_d = region | 48'h3000;
      bit [47:0] two_a = region_two | 48'h1000;
      bit [47:0] two_b = region_two | 48'h2000;
      bit [47:0] two_c = region_two | 48'h9000;
      bit [47:0] upper_write = make_va(7, 7, 7, 7, 12'h100);
      bit [47:0] upper_user = make_va(7, 7, 8, 1, 12'h200);
      bit [31:0] first_table;
      bit [31:0] second_table;
      bit [43:0] slow_leaf;
      bit [31:0] status;
      longint since;
      bit [63:0] saved_random;

      configure(CONTEXT_BASE);

      // Directed cases first, leaving the random sequence of the traffic below as it was
      saved_random = random_state;
      old_walk_case("completion_at_t", 2, FLAG_WRITABLE | FLAG_USER, 1'b0);
      old_walk_case("review_walk_after_reuse", 1, FLAG_WRITABLE | FLAG_USER, 1'b0);
      old_walk_case("old_walk_retry_cause", 1, 64'h0, 1'b1);
      held_answers_case();
      held_answers_new_walk_case();
      hit_after_deferred_fill_case();
      sweep_full_queue_retry_case();
      random_state = saved_random;

      build_pages(16'h0400, 24, 25, 80, 80, 0, 1'b0);
      build_pages(16'h0401, 16, 25, 80, 80, 0, 1'b0);
      traffic_write_percent = 30;
      traffic_user_percent = 50;
      l2_latency_min = 2;
      l2_latency_max = 20;
      start_handler();
      start_traffic();

      // Changes against traffic
      for (int round = 0; round < 12; round++) begin
        wait_cycles(random_range(60, 250));
        change_page(round % 5);
      end
      wait_cycles(200);
      stop_traffic();
      wait_quiet(20000, "invalidation against traffic");

      // Completion waits for an old walk, which must not touch the freed table
      void'(tables.map_large(asid, region, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      submit(1, asid, page_c, 1'b0, 1'b0);
      wait_quiet(3000, "2 MB region");
      begin_change(1'b1);
      void'(tables.map_small(asid, page_a, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      void'(tables.map_small(asid, page_b, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      slow_leaf = tables.map_small(asid, page_d, data_ppn(), FLAG_WRITABLE | FLAG_USER);
      first_table = slow_leaf[43:12];
      end_change();
      invalidate(INVALIDATE_ALL, 16'h0, 48'h0);

      l2_slow_enable = 1'b1;
      l2_slow_page = first_table;
      l2_slow_latency = 300;
      since = cycle;
      submit(2, asid, page_d, 1'b1, 1'b0);
      while (!(mem_req_valid && mem_req_ready && mem_req_addr == slow_leaf) && cycle < since + 2000)
        @(posedge clk);
      wait_cycles(2);
      begin_change(1'b1);
      tables.write_entry(asid, region, 2, {20'h0, data_ppn(), 12'h0} | FLAG_LARGE | FLAG_PRESENT | FLAG_WRITABLE |
                         FLAG_USER);
      tables.retire_table(first_table);
      end_change();
      fork
        invalidate(INVALIDATE_ASID, asid, page_d);
      join_none
      wait_cycles(100);
      read_register(REG_STATUS, status);
      if (!status[0])
        fail("STATUS shows no invalidation in progress while an old walk is outstanding");
      wait (window_close_pending == 1'b1);
      wait_cycles(2);
      l2_slow_enable = 1'b0;
      fill_garbage(first_table);
      submit(0, asid, page_a, 1'b0, 1'b0);
      submit(1, asid, page_b, 1'b1, 1'b0);
      submit(2, asid, page_d, 1'b1, 1'b1);
      submit(3, asid, page_c, 1'b0, 1'b1);
      wait_quiet(5000, "after the old walk");

      // A 2 MB fill over 4 KB entries held in a micro-TLB
      void'(tables.map_small(asid, two_a, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      second_table = 32'(tables.find_entry(asid, two_a, 1) >> 12);
      void'(tables.map_small(asid, two_b, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      submit(0, asid, two_a, 1'b0, 1'b0);
      submit(0, asid, two_b, 1'b0, 1'b0);
      wait_quiet(3000, "4 KB pages of the second region");
      begin_change(1'b1);
      tables.write_entry(asid, region_two, 2, {20'h0, data_ppn(), 12'h0} | FLAG_LARGE | FLAG_PRESENT | FLAG_WRITABLE |
                         FLAG_USER);
      tables.retire_table(second_table);
      end_change();
      submit(0, asid, two_c, 1'b0, 1'b0);
      for (int i = 0; i < 6; i++) begin
        submit(0, asid, two_b | 48'(i * 8), 1'b0, 1'b0);
        submit(0, asid, two_a | 48'(i * 8), 1'b0, 1'b0);
      end
      wait_quiet(5000, "2 MB over 4 KB");
      invalidate(INVALIDATE_ASID, asid, two_c);
      wait_cycles(2);
      fill_garbage(second_table);
      submit(0, asid, two_a, 1'b0, 1'b0);
      submit(1, asid, two_b, 1'b1, 1'b0);
      wait_quiet(5000, "after the 2 MB change");

      // Cached upper entries whose W or U was raised: the replay succeeds
      void'(tables.map_small(asid, upper_write, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.write_entry(asid, upper_write, 3, tables.read_entry(asid, upper_write, 3) & ~FLAG_WRITABLE);
      void'(tables.map_small(asid, upper_user, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.write_entry(asid, upper_user, 2, tables.read_entry(asid, upper_user, 2) & ~FLAG_USER);
      since = cycle;
      submit(0, asid, upper_write, 1'b0, 1'b0);
      submit(1, asid, upper_user, 1'b0, 1'b0);
      wait_quiet(3000, "upper entries cached");
      submit(0, asid, upper_write, 1'b1, 1'b0);
      submit(1, asid, upper_user, 1'b0, 1'b1);
      wait_quiet(3000, "faults through cached upper entries");
      expect_fault(answer_for(0, upper_write, 1'b1, since), CAUSE_READ_ONLY, "write under a read-only level 3");
      expect_fault(answer_for(1, upper_user, 1'b0, since), CAUSE_PRIVILEGE, "user read under a supervisor level 2");
      stop_handler();
      drain_records(10000);
      begin_change(1'b0);
      tables.write_entry(asid, upper_write, 3, tables.read_entry(asid, upper_write, 3) | FLAG_WRITABLE);
      tables.write_entry(asid, upper_user, 2, tables.read_entry(asid, upper_user, 2) | FLAG_USER);
      end_change();
      since = cycle;
      submit(0, asid, upper_write, 1'b1, 1'b0);
      submit(1, asid, upper_user, 1'b0, 1'b1);
      wait_quiet(3000, "replays");
      expect_translated(answer_for(0, upper_write, 1'b1, since), "replayed write");
      expect_translated(answer_for(1, upper_user, 1'b0, since), "replayed user read");
    endtask

    // CORE RESET
    static task core_reset_pulse(int edges);
      @(posedge clk);
      #(period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0) * 1ns);
      rst_n = 1'b0;
      repeat (edges)
        @(posedge clk);
      #(period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0) * 1ns);
      rst_n = 1'b1;
    endtask

    static task test_reset_core();
      bit [15:0] asid = 16'h0500;
      longint release_cycle;
      int late_responses;
      bit [47:0] preloaded = make_va(8, 8, 8, 8, 12'h123);
      transfer_t transfer;
      longint since;

      configure(CONTEXT_BASE);
      build_pages(16'h0500, 20, 20, 70, 70, 10, 1'b0);
      build_pages(16'h0501, 20, 20, 70, 70, 10, 1'b0);
      void'(tables.map_small(asid, preloaded, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      tables.mirror_contexts(MIRROR_CONTEXT_BASE);
      submit(0, asid, preloaded, 1'b0, 1'b0);
      wait_quiet(3000, "preload");

      for (int round = 0; round < 5; round++) begin
        traffic_write_percent = 40;
        traffic_user_percent = 50;
        l2_latency_min = 20;
        l2_latency_max = 60;
        for (int port = 0; port < PORTS; port++)
          xlt_ready_percent[port] = 80;
        start_handler();
        start_traffic();
        wait_cycles(150);

        // Hold every L2 response until the reset has ended, and let the walkers fill up before going on.
        // Walks then stay outstanding across the reset whatever the L2 latency, and the invalidation below
        // cannot end them first.
        l2_hold = 1'b1;
        since = cycle;
        while (walkers_outstanding() < WALKERS && cycle < since + 300)
          @(posedge clk);
        note($sformatf("core reset %0d: %0d walkers wait on held L2 responses", round, walkers_outstanding()));

        if (round == 0) begin
          begin_change(1'b1);
          void'(tables.map_small(asid, preloaded, data_ppn(), FLAG_WRITABLE | FLAG_USER));
          end_change();
        end
        stop_handler();
        if (round % 2 == 0 && round < 4)
          fork
            invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
          join_none
        wait_cycles(20);
        case (round)
          1: begin
            for (int port = 0; port < PORTS; port++)
              xlt_ready_percent[port] = 0;
            wait_cycles(30);
          end
          2: begin
            l2_ready_percent = 0;
            wait_cycles(20);
          end
          3: begin
            fork
              register_read(REG_VERSION, transfer);
            join_none
            while (!axi_arvalid)
              @(posedge clk);
          end
          4: begin
            // A register-port reset alone must leave the ID flags of the held walks set
            axi_reset_pulse(4);
            while (!axi_sync[1])
              @(posedge clk);
            wait_cycles(10);
          end
          default: ;
        endcase

        core_reset_pulse(3 + round);
        stop_traffic();
        release_cycle = cycle;
        if (round < 4)
          l2_hold = 1'b0;
        l2_ready_percent = 100;
        for (int port = 0; port < PORTS; port++) begin
          xlt_ready_percent[port] = 100;
          client_queue[port].delete();
          offered[port] = 1'b0;
        end
        since = cycle;
        for (int port = 0; port < PORTS; port++)
          submit(port, asid, preloaded | 48'(port * 8), port[0], 1'b0);

        // The held responses come after the sweep, so the first walks meet flagged IDs
        if (round == 4) begin
          wait_cycles(400);
          l2_hold = 1'b0;
        end
        wait_quiet(5000, "first requests after a core reset");
        for (int port = 0; port < PORTS; port++) begin
          flight item = answer_for(port, preloaded | 48'(port * 8), port[0], since);
          expect_translated(item, "first request after a core reset");
        end

        // The round counts only with walks cut off by the reset and answered after it
        late_responses = 0;
        for (int id = 0; id < WALKERS; id++)
          if (memory_busy_at_reset[id] && memory_response_cycle[id] > release_cycle)
            late_responses++;
        note($sformatf("core reset %0d: %0d memory responses of cut-off walks came after release", round,
                       late_responses));
        if (late_responses == 0)
          fail("no walk was outstanding across the core reset");
        wait_cycles(200);
      end
      write_register(REG_CONTEXT_BASE_LO, {CONTEXT_BASE[31:12], 12'h0});
      write_register(REG_CONTEXT_BASE_HI, {20'h0, CONTEXT_BASE[43:32]});
      begin_change(1'b1);
      context_base_register = CONTEXT_BASE;
      end_change();
      invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
      for (int port = 0; port < PORTS; port++)
        random_request(port, 50, 50);
      wait_quiet(5000, "after the last core reset");
      drain_records(20000);

      retried_core_reset_case();
      retry_interrupt_core_reset_case();
      reset_race_case();
      both_resets_case();
      shortest_core_reset_case();
    endtask

    static task retried_core_reset_case();
      bit [31:0] status;
      flight item;

      begin_case("fault_retried_core_reset");
      fill_fault_buffer();
      full_buffer_retry(0, make_va(140, 1, 2, 3, 0), item);
      expect_fault_retried(1'b1, "before a core reset");
      core_reset_pulse(4);
      while (!core_sync[1])
        @(posedge clk);
      read_register(REG_STATUS, status);
      if (status[3] || status[14:8] != 0)
        fail($sformatf("%s: STATUS %h after a core reset", case_names, status));
      configure(CONTEXT_BASE);
      end_case();
    endtask

    // Drops rst_n for 4 edges so that edge A is an axi_clk edge or the edge between two
    static task core_reset_at_phase(bit axi_edge);
      wait_master_edge();
      if (!axi_edge)
        @(posedge clk);
      #(period_ns * 1.5 * 1ns);
      rst_n = 1'b0;
      repeat (4)
        @(posedge clk);
      #(period_ns * 0.5 * 1ns);
      rst_n = 1'b1;
    endtask

    // A core reset alone, in traffic, with RETRY_IRQ_ENABLE and FAULT_RETRIED set, once on each phase of
    // clk_axi_en. It clears both. A read and a write of CONTROL and STATUS wait at the register port through the
    // reset and are taken at the first edge at which it takes transfers again.
    static task retry_interrupt_core_reset_case();
      bit [15:0] asid = 16'h0520;
      string phase_names [2] = '{"between axi_clk edges", "at an axi_clk edge"};
      bit [1:0] phases = 2'b00;
      bit on_axi_edge;
      transfer_t read;
      transfer_t written;
      flight item;

      begin_case("retry_interrupt_core_reset");
      make_clean_pages(asid);
      tables.mirror_contexts(MIRROR_CONTEXT_BASE);
      axi_delay_max = 0;
      for (int round = 0; round < 2; round++) begin
        fill_fault_buffer();
        full_buffer_retry(round, make_va(190 + round, 1, 2, 3, 0), item);
        drain_records(40000);
        write_control(round == 0 ? 2'b11 : 2'b10);
        expect_irq_rise(written_edge(), "RETRY_IRQ_ENABLE set with FAULT_RETRIED set before a core reset");
        start_traffic();
        wait_cycles(150);
        core_reset_at_phase(round[0]);
        on_axi_edge = ((core_reset_edge - last_master_cycle) & 1) == 0;
        phases[on_axi_edge] = 1'b1;
        stop_traffic();
        for (int port = 0; port < PORTS; port++) begin
          client_queue[port].delete();
          offered[port] = 1'b0;
        end

        // First transfers after the reset
        if (round == 0)
          register_pair(REG_CONTROL, REG_STATUS, 32'h0000_0008, 4'b0001, read, written);
        else
          register_pair(REG_STATUS, REG_CONTROL, 32'h0000_0002, 4'b1111, read, written);
        note($sformatf("%s: reset asserted after an edge %s, irq_fault low %0d cycles later", case_names,
                       phase_names[on_axi_edge], irq_fall_edge - core_reset_edge));
        note($sformatf("%s: first transfers taken %0d and %0d cycles after edge B", case_names,
                       read.taken_cycle - core_release_edge, written.taken_cycle - core_release_edge));
        if (read.taken_cycle > core_release_edge + 5 || written.taken_cycle > core_release_edge + 5)
          fail($sformatf("%s: first transfers after a core reset taken at cycles %0d and %0d, edge B at %0d",
                         case_names, read.taken_cycle, written.taken_cycle, core_release_edge));
        if (round == 0 && read.data != 32'h0)
          fail($sformatf("%s: CONTROL reads %h in the first cycle after a core reset", case_names, read.data));
        if (round == 1 && (read.data & ~32'h1) != 32'h0)
          fail($sformatf("%s: STATUS reads %h in the first cycle after a core reset", case_names, read.data));
        wait_not_busy(2000);
        expect_register(REG_STATUS, 32'h0, "after a core reset with FAULT_RETRIED set");
        expect_register(REG_CONTROL, round == 0 ? 32'h0 : 32'h2, "after a core reset and the first transfers");
        configure(CONTEXT_BASE);
      end

      // RETRY_IRQ_ENABLE written in the first cycle acts
      fill_fault_buffer();
      full_buffer_retry(2, make_va(192, 1, 2, 3, 0), item);
      if (item != null)
        expect_irq_rise(item.answer_cycle, "retry under RETRY_IRQ_ENABLE written just after a core reset");
      clear_fault_retried();
      expect_irq_fall(written_edge(), "FAULT_RETRIED cleared after a core reset");
      drain_records(40000);
      write_control(2'b00);
      forget_clean_pages();
      axi_delay_max = 1;
      if (phases != 2'b11)
        fail($sformatf("%s: core resets asserted on one phase of clk_axi_en only (%b)", case_names, phases));
      end_case();
    endtask

    // Drops rst_n just before the coming edge, or the one after it. Called just after a falling edge.
    static task drop_core_reset(int edges);
      if (edges > 1) begin
        @(negedge clk);
        #(period_ns * 0.45 * 1ns);
      end else begin
        #(period_ns * 0.4 * 1ns);
      end
      rst_n = 1'b0;
    endtask

    static function bit taken_at(bit [2:0] id, bit [43:0] address, longint taken_cycle);
      foreach (memory_log[i])
        if (memory_log[i].id == id && memory_log[i].address == address && memory_log[i].cycle == taken_cycle)
          return 1'b1;
      return 1'b0;
    endfunction

    // Phases 0 to 2 race a memory request against the reset, phases 3 to 5 a register transfer
    static task reset_race_case();
      bit [15:0] asid = 16'h0510;
      bit [47:0] burst [6][16];
      string phases [6] = '{"memory request taken at A", "memory request taken at A + 1",
                            "memory request offered through the reset", "register write taken at A",
                            "register write address taken at A + 1 and data in the reset",
                            "register read taken at A"};
      bit seen;
      bit [2:0] id;
      bit [43:0] address;
      int ticket;
      int edges;
      longint start;
      longint edge_a;
      transfer_t transfer;
      bit [WALKERS-1:0] cut_off;
      string response_name;

      begin_case("review_reset_race");
      foreach (burst[phase, i]) begin
        burst[phase][i] = make_va(10, 10 + phase, 10 + i / 4, 20 + i, 0);
        void'(tables.map_small(asid, burst[phase][i], data_ppn(), FLAG_WRITABLE | FLAG_USER));
      end
      tables.mirror_contexts(MIRROR_CONTEXT_BASE);
      axi_delay_max = 0;
      bready_percent = 100;
      rready_percent = 100;
      l2_latency_min = 20;
      l2_latency_max = 40;

      for (int phase = 0; phase < 6; phase++) begin
        note($sformatf("review_reset_race: %s", phases[phase]));
        l2_ready_percent = phase == 1 || phase == 2 ? 0 : 100;
        for (int i = 0; i < 16; i++)
          submit(i % PORTS, asid, burst[phase][i], 1'b0, 1'b0);
        wait_cycles(30);

        // Handshake offered just before the reset pin falls
        seen = 1'b0;
        start = cycle;
        if (phase >= 3) begin
          ticket = next_ticket++;
          if (phase == 5)
            read_commands.push_back('{ticket: ticket, address: REG_VERSION, data: 32'h0, strobe: 4'h0,
                                      address_delay: -1, data_delay: -1});
          else
            write_commands.push_back('{ticket: ticket, address: REG_INV_VA_LO, data: 32'h1234_5000, strobe: 4'hF,
                                       address_delay: -1, data_delay: phase == 4 ? 3 : 0});
        end
        while (!seen && cycle < start + 2000) begin
          @(negedge clk);
          #(period_ns * 0.05 * 1ns);
          case (phase)
            0: seen = mem_req_valid === 1'b1 && mem_req_ready === 1'b1;
            1, 2: seen = mem_req_valid === 1'b1 && mem_req_ready === 1'b0;
            5: seen = axi_arvalid === 1'b1 && axi_arready === 1'b1;
            default: seen = axi_awvalid === 1'b1 && axi_awready === 1'b1;
          endcase
        end
        if (!seen) begin
          fail($sformatf("review_reset_race: no handshake to race in phase %0d", phase));
          break;
        end
        id = mem_req_id;
        address = mem_req_addr;

        // A master edge is the edge after a cycle with clk_axi_en high
        edges = phase < 3 ? 1 : clk_axi_en ? 1 : 2;
        if (phase == 4)
          edges--;
        drop_core_reset(edges);
        @(posedge clk);
        if (phase == 1)
          l2_ready_percent = 100;
        @(negedge clk);
        edge_a = cycle;

        // The L2 answers nothing until walks after the reset wait for their IDs
        l2_hold = 1'b1;
        repeat (4)
          @(posedge clk);
        for (int port = 0; port < PORTS; port++) begin
          client_queue[port].delete();
          offered[port] = 1'b0;
        end
        @(negedge clk);
        #(period_ns * 0.3 * 1ns);
        rst_n = 1'b1;
        l2_ready_percent = 100;

        // The handshake completed at the edge it was offered for
        case (phase)
          0: if (!taken_at(id, address, edge_a))
               fail($sformatf("review_reset_race: request of walker %0d at %h offered with ready, not taken at A",
                              id, address));
          1: if (!taken_at(id, address, edge_a + 1))
               fail($sformatf("review_reset_race: request of walker %0d at %h offered before A, not taken at A + 1",
                              id, address));
          default: ;
        endcase
        while (!core_sync[1])
          @(posedge clk);
        foreach (memory_busy_at_reset[walker])
          cut_off[walker] = memory_busy_at_reset[walker];
        note($sformatf("review_reset_race: walkers %b outstanding at the L2 through the reset", cut_off));

        // Each register transfer is answered
        start = cycle;
        if (phase >= 3) begin
          while (!finished.exists(ticket) && cycle < start + 400)
            @(posedge clk);
          if (!finished.exists(ticket)) begin
            fail($sformatf("review_reset_race: register transfer of phase %0d never answered", phase));
            break;
          end
          finish_transfer(ticket, transfer);
          response_name = transfer.response == RESPONSE_OKAY ? "OKAY" : "SLVERR";
          if (!transfer.completed)
            fail($sformatf("review_reset_race: register transfer of phase %0d not completed", phase));
          else if (transfer.response != RESPONSE_OKAY && transfer.response != RESPONSE_SLVERR)
            fail($sformatf("review_reset_race: register transfer answered %0d", transfer.response));
          else if (phase == 4 && transfer.response != RESPONSE_SLVERR)
            fail("review_reset_race: write whose data was taken in the core reset answered OKAY");
          else
            note($sformatf("review_reset_race: register transfer answered %s", response_name));
          if ((phase == 5 ? ar_taken_cycle : aw_taken_cycle) != edge_a + (phase == 4 ? 1 : 0))
            fail($sformatf("review_reset_race: register address taken at cycle %0d, edge A is %0d",
                           phase == 5 ? ar_taken_cycle : aw_taken_cycle, edge_a));
        end

        // Walks after the reset wait while their IDs are outstanding, then every walker issues again
        memory_ids_seen = '0;
        for (int i = 0; i < 16; i++)
          submit(i % PORTS, asid, burst[phase][i] | 48'h100, 1'b0, 1'b0);
        wait_cycles(400);
        l2_hold = 1'b0;
        wait_quiet(5000, "review_reset_race");
        wait_cycles(10);
        foreach (memory_busy[walker])
          if (memory_busy[walker])
            fail($sformatf("review_reset_race: response to walker %0d never taken after the reset", walker));
        if (memory_ids_seen != '1)
          fail($sformatf("review_reset_race: walker IDs %b issued no request after the reset", ~memory_ids_seen));
      end
      l2_hold = 1'b0;
      l2_ready_percent = 100;
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // BOTH RESETS
    // rst_n falls lead edges before rst_axi_n, both are sampled low at overlap edges, and rst_axi_n rises
    // lag edges after rst_n. The call returns when rst_n rises. With axi_edge_first clear the overlap
    // starts on a core edge that is not an axi_clk edge. That is the worse phase, since the register-port
    // synchronizer then takes the pins a core cycle later and overlaps the core reset for one edge less.
    static task both_resets_pulse(int lead, int overlap, int lag, bit axi_edge_first);
      do
        @(negedge clk);
      while (clk_axi_en !== (axi_edge_first ^ lead[0]));
      #(period_ns * 0.2 * 1ns);
      rst_n = 1'b0;
      if (lead > 0) begin
        repeat (lead)
          @(posedge clk);
        @(negedge clk);
        #(period_ns * 0.2 * 1ns);
      end
      rst_axi_n = 1'b0;
      repeat (overlap)
        @(posedge clk);
      @(negedge clk);
      #(period_ns * 0.2 * 1ns);
      rst_n = 1'b1;
      if (lag == 0)
        rst_axi_n = 1'b1;
      else
        fork
          begin
            repeat (lag)
              @(posedge clk);
            @(negedge clk);
            #(period_ns * 0.2 * 1ns);
            rst_axi_n = 1'b1;
          end
        join_none
    endtask

    // The L2 side is reset with the slice and loses the responses it owes
    static task reset_l2_with_core();
      while (core_sync[1])
        @(negedge clk);
      l2_flush = 1'b1;
      memory_busy = '{default: 1'b0};
      while (!core_sync[1])
        @(negedge clk);
      l2_flush = 1'b0;
    endtask

    // Walkers 0 to 5 wait on held L2 responses when both resets come. Where the overlap clears the ID
    // flags, the L2 side is reset too and every walker must issue at once after release. Where it keeps
    // them, the held responses come late and are dropped, and their walkers wait for them.
    static task both_resets_case();
      bit [15:0] asid = 16'h0520;
      bit [7:0] held = 8'h3F;
      string phases [3] = '{"8 edges, both pins together, L2 reset with the slice",
                            "3 edges, rst_n first and rst_axi_n last, L2 reset with the slice",
                            "2 edges, rst_n first and rst_axi_n last, L2 answers late"};
      int lead [3] = '{0, 3, 3};
      int overlap [3] = '{8, 3, 2};
      int lag [3] = '{0, 6, 6};
      bit cleared [3] = '{1'b1, 1'b1, 1'b0};
      bit [47:0] burst [3][16];
      bit [7:0] waiting;
      longint since;
      longint release_cycle;
      flight item;

      begin_case("review_both_resets");
      foreach (burst[phase, i]) begin
        burst[phase][i] = make_va(12, 20 + phase, 40 + i / 4, 60 + i, 0);
        void'(tables.map_small(asid, burst[phase][i], data_ppn(), FLAG_WRITABLE | FLAG_USER));
      end
      tables.mirror_contexts(MIRROR_CONTEXT_BASE);

      for (int phase = 0; phase < 3; phase++) begin
        note($sformatf("review_both_resets: %s", phases[phase]));

        // Traffic until the held walkers are outstanding
        l2_latency_min = 20;
        l2_latency_max = 60;
        l2_ready_percent = 50;
        start_traffic();
        wait_cycles(100);
        l2_hold_ids = held;
        since = cycle;
        do begin
          @(posedge clk);
          foreach (memory_busy[id])
            waiting[id] = memory_busy[id];
        end while ((waiting & held) != held && cycle < since + 600);

        if (cleared[phase])
          fork
            reset_l2_with_core();
          join_none
        both_resets_pulse(lead[phase], overlap[phase], lag[phase], 1'b0);
        stop_traffic();
        release_cycle = cycle;
        l2_ready_percent = 100;
        for (int port = 0; port < PORTS; port++) begin
          client_queue[port].delete();
          offered[port] = 1'b0;
        end
        memory_ids_seen = '0;
        for (int i = 0; i < 16; i++)
          submit(i % PORTS, asid, burst[phase][i], 1'b0, 1'b0);

        // Walkers with flagged IDs wait while their old responses are held
        if (cleared[phase]) begin
          l2_hold_ids = 8'h0;
        end else begin
          wait_cycles(400);
          if ((memory_ids_seen & held) != 0)
            fail($sformatf("review_both_resets: walkers %b issued while their old requests were outstanding",
                           memory_ids_seen & held));
          if (memory_ids_seen == 0 || in_flight() == 0)
            fail("review_both_resets: no walk was started or none waited on a flagged walker");
          l2_hold_ids = 8'h0;
        end

        // Each port's first request is taken when it first accepts, and every walker walks again
        wait_quiet(4000, "review_both_resets");
        foreach (memory_busy_at_reset[id])
          waiting[id] = memory_busy_at_reset[id];
        note($sformatf("review_both_resets: walkers %b were outstanding at the L2 when the core reset came", waiting));
        if ((waiting & held) != held)
          fail($sformatf("review_both_resets: walkers %b were not outstanding at the reset", held & ~waiting));
        for (int port = 0; port < PORTS; port++) begin
          item = answer_for(port, burst[phase][port], 1'b0, release_cycle);
          expect_translated(item, $sformatf("review_both_resets: first request of port %0d", port));
          if (item != null && item.taken_cycle > core_release_edge + 8)
            fail($sformatf("review_both_resets: first request of port %0d taken at cycle %0d, edge B is %0d", port,
                           item.taken_cycle, core_release_edge));
        end
        if (memory_ids_seen != '1)
          fail($sformatf("review_both_resets: walkers %b issued no request after the reset", ~memory_ids_seen));
        foreach (memory_busy[id])
          if (memory_busy[id])
            fail($sformatf("review_both_resets: response to walker %0d never taken", id));
        wait_cycles(50);
      end
      l2_ready_percent = 100;
      l2_latency_min = 2;
      l2_latency_max = 12;
      end_case();
    endtask

    // SHORTEST CORE RESET
    // A part expected in the reset must be taken at the first axi_clk edge after the internal reset
    // asserts, and a delayed part only after release, else the round missed its window.
    static function void check_taken(string where, string part, longint taken, bit in_reset, longint first_edge);
      if (in_reset && taken != first_edge)
        fail($sformatf("%s: %s taken at cycle %0d, not at the first axi_clk edge of the core reset (%0d)", where,
                       part, taken, first_edge));
      if (!in_reset && taken <= core_release_edge + 1)
        fail($sformatf("%s: %s taken at cycle %0d, not after the core reset released (after %0d)", where, part,
                       taken, core_release_edge + 1));
    endfunction

    // Kind 0 delays the data past the reset, kind 1 the address, and kind 2 adds a read. The transfers are
    // queued just after a master edge E, so they are first offered for edge E + 4. rst_n is then sampled low
    // at exactly three core edges from A = E + 1, or from A = E + 2 with axi_edge_a2 set, which makes E + 4
    // the first axi_clk edge after the internal reset asserts on either phase.
    static task shortest_reset_round(bit axi_edge_a2, int kind);
      string kinds [3] = '{"address in the reset and data after release",
                           "data in the reset and address after release",
                           "address, data and a read in the reset"};
      bit [11:0] addresses [3] = '{REG_INV_ASID, REG_INV_VA_LO, REG_CONTEXT_BASE_LO};
      bit [31:0] values [3] = '{32'h0000_515F, 32'hA5A5_A000, 32'h1234_5000};
      bit [11:0] address = addresses[kind];
      bit [31:0] data = values[kind];
      int address_delay = kind == 1 ? 1 : 0;
      int data_delay = kind == 0 ? 1 : 0;
      bit with_read = kind == 2;
      string phases [2] = '{"between axi_clk edges", "an axi_clk edge"};
      string where = $sformatf("%s, A + 2 %s, %s", case_names, phases[axi_edge_a2], kinds[kind]);
      string response_name;
      int write_ticket;
      int read_ticket;
      longint start;
      longint first_edge;
      longint edge_a;
      longint address_taken;
      longint data_taken;
      longint read_taken;
      transfer_t written;
      transfer_t fetched;

      wait_master_edge();
      write_ticket = next_ticket++;
      write_commands.push_back('{ticket: write_ticket, address: address, data: data, strobe: 4'hF,
                                 address_delay: address_delay, data_delay: data_delay});
      if (with_read) begin
        read_ticket = next_ticket++;
        read_commands.push_back('{ticket: read_ticket, address: REG_VERSION, data: 32'h0, strobe: 4'h0,
                                  address_delay: 0, data_delay: -1});
      end

      // Pin low for the shortest legal time
      if (axi_edge_a2)
        @(posedge clk);
      #(period_ns * 0.3 * 1ns);
      rst_n = 1'b0;
      repeat (3)
        @(posedge clk);
      #(period_ns * 0.3 * 1ns);
      rst_n = 1'b1;

      // Responses
      start = cycle;
      while (!(finished.exists(write_ticket) && (!with_read || finished.exists(read_ticket))) && cycle < start + 200)
        @(posedge clk);
      if (!finished.exists(write_ticket) || (with_read && !finished.exists(read_ticket))) begin
        fail($sformatf("%s: transfer not answered within 200 cycles of the core reset", where));
        return;
      end
      address_taken = aw_taken_cycle;
      data_taken = w_taken_cycle;
      read_taken = ar_taken_cycle;
      finish_transfer(write_ticket, written);
      if (with_read)
        finish_transfer(read_ticket, fetched);

      // Reset length, phase and the edges that took each part
      edge_a = core_reset_edge - 1;
      first_edge = core_reset_edge + 1 + ((core_reset_edge + 1 - last_master_cycle) & 1);
      if (core_release_edge != edge_a + 3)
        fail($sformatf("%s: rst_n sampled low at %0d core edges, expected 3", where, core_release_edge - edge_a));
      if ((first_edge == edge_a + 2) != axi_edge_a2)
        fail($sformatf("%s: first axi_clk edge after the core reset asserts is A + %0d", where, first_edge - edge_a));
      check_taken(where, "address", address_taken, address_delay == 0, first_edge);
      check_taken(where, "data", data_taken, data_delay == 0, first_edge);
      if (with_read)
        check_taken(where, "read address", read_taken, 1'b1, first_edge);
      note($sformatf("%s: address taken at A + %0d, data at A + %0d, B at A + %0d", where, address_taken - edge_a,
                     data_taken - edge_a, core_release_edge - edge_a));

      // SLVERR, read data 0, and the write lost with the reset
      response_name = !written.completed ? "nothing" : written.response == RESPONSE_OKAY ? "OKAY" : "SLVERR";
      if (!written.completed || written.response != RESPONSE_SLVERR)
        fail($sformatf("%s: write of %h to %h answered %s, expected SLVERR", where, data, address, response_name));
      if (with_read && (!fetched.completed || fetched.response != RESPONSE_SLVERR || fetched.data != 32'h0))
        fail($sformatf("%s: read of VERSION answered %0d with data %h, expected SLVERR and 0", where,
                       fetched.response, fetched.data));
      expect_register(address, 32'h0, $sformatf("%s, after the lost write", where));
    endtask

    // Each part taken at the first axi_clk edge of the shortest core reset is lost with the reset, including
    // a write whose other part is taken only after release, on both phases of clk_axi_en.
    static task shortest_core_reset_case();
      longint start = cycle;
      int saved_delay = axi_delay_max;
      int saved_bready = bready_percent;
      int saved_rready = rready_percent;

      begin_case("shortest_core_reset_register_port");
      axi_delay_max = 0;
      bready_percent = 100;
      rready_percent = 100;
      for (int phase = 0; phase < 2; phase++)
        for (int kind = 0; kind < 3; kind++)
          shortest_reset_round(phase[0], kind);
      note($sformatf("%s: %0d cycles", case_names, cycle - start));
      axi_delay_max = saved_delay;
      bready_percent = saved_bready;
      rready_percent = saved_rready;
      end_case();
    endtask

    // REGISTER-PORT RESET
    static task axi_reset_pulse(int master_cycles);
      wait_master_edge();
      #(period_ns * (0.1 + 1.8 * real'(random_below(100)) / 100.0) * 1ns);
      rst_axi_n = 1'b0;
      repeat (master_cycles)
        wait_master_edge();
      #(period_ns * (0.1 + 1.8 * real'(random_below(100)) / 100.0) * 1ns);
      rst_axi_n = 1'b1;
    endtask

    static task test_reset_axi();
      transfer_t transfer;
      int ticket;
      bit [31:0] data;
      int taken_before;
      bit held;
      longint release_edge;

      configure(CONTEXT_BASE);
      build_pages(16'h0600, 24, 20, 70, 70, 10, 1'b0);
      write_register(REG_CONTROL, 32'h1);
      traffic_write_percent = 40;
      traffic_user_percent = 50;
      l2_latency_min = 10;
      l2_latency_max = 40;
      start_traffic();

      for (int round = 0; round < 3; round++) begin
        wait_cycles(200);
        case (round)
          0: begin
            fork
              invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
            join_none
            wait_cycles(12);
          end
          1: begin
            data_delay_override = 40;
            fork
              register_write(REG_CONTROL, 32'h0, 4'hF, transfer);
            join_none
            wait_cycles(12);
          end
          default: begin
            rready_percent = 0;
            fork
              register_read(REG_VERSION, transfer);
            join_none
            wait_cycles(16);
          end
        endcase
        taken_before = taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3];
        axi_reset_pulse(4);
        held = taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3] < taken_before + 4;
        if (held && round != 0)
          fail("requests not taken during a register-port reset");
        data_delay_override = -1;
        rready_percent = 100;
        release_edge = cycle;
        ticket = start_read(REG_VERSION);

        // The pin is sampled within two core cycles, and release and the interrupt take three
        // master cycles more.
        wait_cycles(10);
        if (records_in_buffer > 0 && irq_fault !== 1'b1)
          fail("irq_fault low after a register-port reset with faults held");
        finish_transfer(ticket, transfer);
        if (transfer.data != VERSION_VALUE)
          fail($sformatf("first read after a register-port reset gave %h", transfer.data));

        // A command whose write was taken before the reset still takes effect, and its sweep
        // holds misses in their ports while the miss queue is short. Only that may stop them.
        if (held && round == 0) begin
          read_register(REG_STATUS, data);
          if (!data[0])
            fail("requests not taken during a register-port reset, with no invalidation under way");
        end
        if (transfer.taken_cycle > release_edge + 14)
          fail($sformatf("first register read after a register-port reset taken %0d cycles after the pin rose",
                         transfer.taken_cycle - release_edge));
        expect_register(REG_CONTROL, 32'h1, "CONTROL kept through a register-port reset");
        expect_register(REG_CONTEXT_BASE_LO, {CONTEXT_BASE[31:12], 12'h0}, "CONTEXT_BASE_LO kept");
        expect_register(REG_CONTEXT_BASE_HI, {20'h0, CONTEXT_BASE[43:32]}, "CONTEXT_BASE_HI kept");
        wait_not_busy(5000);
        invalidate(INVALIDATE_ALL, 16'h0, 48'h0);
      end
      stop_traffic();
      wait_quiet(10000, "register-port reset");
      drain_records(40000);
      wait_cycles(4);
      if (irq_fault !== 1'b0)
        fail("irq_fault high with the fault buffer empty");
      retried_axi_reset_case();
    endtask

    static task retried_axi_reset_case();
      flight item;

      begin_case("fault_retried_register_port_reset");
      fill_fault_buffer();
      full_buffer_retry(1, make_va(141, 1, 2, 3, 0), item);
      expect_fault_retried(1'b1, "before a register-port reset");
      axi_reset_pulse(4);
      while (!axi_sync[1])
        @(posedge clk);
      expect_fault_retried(1'b1, "after a register-port reset alone");
      clear_fault_retried();
      expect_fault_retried(1'b0, "cleared after a register-port reset");
      drain_records(40000);
      end_case();
      retry_interrupt_register_port_reset_case();
      write_after_register_port_reset_case();
    endtask

    // An INV_COMMAND whose address and data were taken is cut off by a register-port reset 2 to 40 cycles
    // later. Its invalidation goes on with STATUS[0] set, and the first write after release, to CONTROL,
    // FAULT_POP or INV_ASID in turn, is answered as soon as a write without a reset. In every seventh
    // round a command that acts follows at once, and it must start only when the earlier one completes.
    // Each command then holds the core for at least its time alone less a write's answer time.
    static task write_after_register_port_reset_case();
      bit [11:0] targets [3] = '{REG_CONTROL, REG_FAULT_POP, REG_INV_ASID};
      bit [31:0] values [3] = '{32'h0000_0002, 32'h0000_0001, 32'h0000_0602};
      transfer_t command;
      transfer_t written;
      transfer_t second;
      transfer_t status;
      transfer_t polls [$];
      longint answer_limit = 0;
      longint sweep;
      longint start;
      longint taken;
      longint release_edge;
      bit second_done;
      int kind;

      begin_case("write_after_register_port_reset");
      wait_not_busy(5000);
      write_register(REG_INV_ASID, values[2]);
      for (int k = 0; k < 4; k++) begin
        register_write(REG_CONTROL, values[0], 4'hF, written);
        if (written.presented_cycle - written.taken_cycle > answer_limit)
          answer_limit = written.presented_cycle - written.taken_cycle;
      end
      register_write(REG_INV_COMMAND, 32'h2, 4'hF, command);
      sweep = command.presented_cycle - command.taken_cycle;
      note($sformatf("%s: a write is answered %0d cycles after it is taken, INV_COMMAND 2 alone %0d", case_names,
                     answer_limit, sweep));

      for (int delay = 2; delay <= 40; delay++) begin
        kind = (delay - 2) % 3;
        start = cycle;
        fork
          register_write(REG_INV_COMMAND, 32'h2, 4'hF, command);
        join_none
        while (aw_taken_cycle <= start || w_taken_cycle <= start)
          @(posedge clk);
        taken = aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;

        // Low for three axi_clk edges, at a random point of the core cycle
        while (cycle < taken + delay)
          @(posedge clk);
        #(period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0) * 1ns);
        rst_axi_n = 1'b0;
        repeat (3)
          wait_master_edge();
        #(period_ns * (0.1 + 1.8 * real'(random_below(100)) / 100.0) * 1ns);
        rst_axi_n = 1'b1;
        release_edge = cycle;

        register_write(targets[kind], values[kind], 4'hF, written);
        if (command.completed)
          fail($sformatf("%s: INV_COMMAND answered before a register-port reset %0d cycles after it was taken",
                         case_names, delay));
        if (!written.completed || written.response != RESPONSE_OKAY)
          fail($sformatf("%s: write to %h after a reset %0d cycles into INV_COMMAND answered %0d, completed %b",
                         case_names, targets[kind], delay, written.response, written.completed));
        else if (written.taken_cycle > release_edge + 14)
          fail($sformatf("%s: write to %h taken %0d cycles after the pin rose", case_names, targets[kind],
                         written.taken_cycle - release_edge));
        else if (written.presented_cycle - written.taken_cycle > answer_limit)
          fail($sformatf("%s: write to %h after a reset %0d cycles into INV_COMMAND answered in %0d cycles, not %0d",
                         case_names, targets[kind], delay, written.presented_cycle - written.taken_cycle,
                         answer_limit));

        // The dropped command's invalidation is still in progress
        if (delay % 7 != 2) begin
          register_read(REG_STATUS, status);
          if (status.response_cycle < taken + sweep - 8 && !status.data[0])
            fail($sformatf("%s: STATUS %h %0d cycles after an INV_COMMAND cut off by a register-port reset",
                           case_names, status.data, status.response_cycle - taken));
          wait_not_busy(3000);
          continue;
        end

        // A command written now waits for the dropped one, and STATUS[0] stays set until its answer
        polls.delete();
        second_done = 1'b0;
        fork
          begin
            register_write(REG_INV_COMMAND, 32'h2, 4'hF, second);
            second_done = 1'b1;
          end
          while (!second_done) begin
            register_read(REG_STATUS, status);
            polls.push_back(status);
            wait_cycles(20);
          end
        join
        if (!second.completed || second.response != RESPONSE_OKAY)
          fail($sformatf("%s: INV_COMMAND after a register-port reset answered %0d, completed %b", case_names,
                         second.response, second.completed));
        else if (second.presented_cycle < taken + 2 * (sweep - answer_limit))
          fail($sformatf("%s: INV_COMMAND after a register-port reset answered %0d cycles after the dropped %s %0d",
                         case_names, second.presented_cycle - taken, "one, two commands take at least",
                         2 * (sweep - answer_limit)));
        note($sformatf("%s: reset %0d cycles into INV_COMMAND, the next one answered %0d cycles after the first",
                       case_names, delay, second.presented_cycle - taken));
        foreach (polls[i])
          if (polls[i].first_taken_cycle > second.taken_cycle && polls[i].response_cycle < second.presented_cycle &&
              !polls[i].data[0])
            fail($sformatf("%s: STATUS %h %0d cycles after the dropped INV_COMMAND, with another waiting",
                           case_names, polls[i].data, polls[i].response_cycle - taken));
      end
      end_case();
    endtask

    // A register-port reset alone, in traffic, with FAULT_RETRIED set and the fault buffer full, under both
    // enables and then twice under RETRY_IRQ_ENABLE alone. It keeps both enables and the bit, and holds
    // irq_fault low only while it lasts. As soon as it ends, CONTROL is read while STATUS is cleared, CONTROL is
    // written to drop RETRY_IRQ_ENABLE while STATUS is read, and CONTROL is read while STATUS is written
    // with every bit but the clear.
    static task retry_interrupt_register_port_reset_case();
      bit [15:0] asid = 16'h0620;
      bit [1:0] enables [3] = '{2'b11, 2'b10, 2'b10};
      transfer_t read;
      transfer_t written;
      longint release_edge;
      flight item;

      begin_case("retry_interrupt_register_port_reset");
      make_clean_pages(asid);
      axi_delay_max = 0;
      fill_fault_buffer();
      for (int round = 0; round < 3; round++) begin

        // The retry comes before the traffic, which could fill the miss queue and be retried for that
        write_control(enables[round]);
        full_buffer_retry(round, make_va(195 + round, 1, 2, 3, 0), item);
        wait_cycles(IRQ_RISE_CYCLES + 2);
        if (irq_fault !== 1'b1)
          fail($sformatf("%s: irq_fault low before a register-port reset, with FAULT_RETRIED set", case_names));
        start_traffic();
        wait_cycles(150);
        axi_reset_pulse(4);
        release_edge = cycle;
        fork
          case (round)
            0: register_pair(REG_CONTROL, REG_STATUS, 32'h0000_0008, 4'b0001, read, written);
            1: register_pair(REG_STATUS, REG_CONTROL, 32'h0000_0000, 4'b1111, read, written);
            default: register_pair(REG_CONTROL, REG_STATUS, 32'hFFFF_FFF7, 4'b1111, read, written);
          endcase

          // Round 1 may drop the retry term before the pin shows it again
          if (round != 1) begin
            while (!axi_sync[1])
              @(posedge clk);
            wait_cycles(5);
            if (irq_fault !== 1'b1)
              fail($sformatf("%s: irq_fault low 2 axi_clk cycles after a register-port reset ended", case_names));
          end
        join
        note($sformatf("%s: first transfers taken %0d and %0d cycles after the pin rose", case_names,
                       read.taken_cycle - release_edge, written.taken_cycle - release_edge));
        if (read.taken_cycle > release_edge + 14 || written.taken_cycle > release_edge + 14)
          fail($sformatf("%s: first transfers after a register-port reset taken too late", case_names));
        case (round)
          0: begin
            if (read.data != 32'h3)
              fail($sformatf("%s: CONTROL reads %h after a register-port reset, expected 3", case_names, read.data));
            expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b0), "cleared after a register-port reset");
          end
          1: begin
            if ((read.data & ~32'h4) != status_value(FAULT_ENTRIES, 1'b0, 1'b1))
              fail($sformatf("%s: STATUS reads %h after a register-port reset", case_names, read.data));
            expect_irq_fall(written_edge(), "RETRY_IRQ_ENABLE cleared just after a register-port reset");
            expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b0, 1'b1), "RETRY_IRQ_ENABLE cleared");
          end
          default: begin
            if (read.data != 32'h2)
              fail($sformatf("%s: CONTROL reads %h after a register-port reset, expected 2", case_names, read.data));
            expect_register(REG_STATUS, status_value(FAULT_ENTRIES, 1'b1, 1'b1), "STATUS written without the clear");
            clear_fault_retried();
            expect_irq_fall(written_edge(), "FAULT_RETRIED cleared after a register-port reset");
          end
        endcase
        stop_traffic();
        wait_quiet(5000, case_names);
      end
      forget_clean_pages();
      drain_records(40000);
      axi_delay_max = 1;
      end_case();
    endtask

    // BACK-PRESSURE
    static task test_backpressure();
      configure(CONTEXT_BASE);
      build_pages(16'h0700, 40, 20, 80, 80, 5, 1'b1);
      for (int i = 0; i < 20; i++)
        port_pool[0].push_back(pages[i]);
      for (int i = 20; i < 34; i++)
        port_pool[1].push_back(pages[i]);
      cyclic[0] = 1'b1;
      cyclic[1] = 1'b1;
      build_pages(16'h0701, 10, 30, 80, 80, 5, 1'b1);
      traffic_write_percent = 40;
      traffic_user_percent = 40;
      l2_ready_percent = 50;
      l2_latency_min = 1;
      l2_latency_max = 30;
      bready_percent = 50;
      rready_percent = 50;
      axi_delay_max = 3;
      for (int port = 0; port < PORTS; port++) begin
        xlt_ready_percent[port] = 30 + 15 * port;
        offer_percent[port] = 85;
      end
      start_handler();
      start_traffic();
      wait_cycles(5000);
      invalidate(INVALIDATE_ASID, 16'h0701, 48'h0);
      wait_cycles(1000);
      stop_traffic();
      wait_quiet(20000, "back-pressure");
      stop_handler();
      drain_records(20000);
      crossing_answers_case();
      walk_answer_in_stream_case();
    endtask

    // A port whose translations are held has room for few more answers. A walk of the port ends while
    // a second-level hit of the same port comes to the lookup, at offsets of -8 to 8 cycles between the
    // two, with four and with five translations held. Both answers must come out once the port is
    // released.
    static task crossing_answers_case();
      bit [15:0] asid = 16'h0760;
      bit [47:0] held_page [2][17][6];
      bit [47:0] walk_page [2][17];
      bit [43:0] leaf;

      begin_case("walk_answer_meets_lookup");
      l2_ready_percent = 100;
      l2_latency_min = 4;
      l2_latency_max = 4;
      foreach (held_page[n, k, i]) begin
        held_page[n][k][i] = make_va(20, 2 + n, k, 102 * n + 6 * k + i, 12'h040);
        void'(tables.map_small(asid, held_page[n][k][i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
        submit(2, asid, held_page[n][k][i], 1'b0, 1'b0);
      end
      foreach (walk_page[n, k]) begin
        walk_page[n][k] = make_va(20, 1, 1, 17 * n + k, 12'h080);
        void'(tables.map_small(asid, walk_page[n][k], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
      end
      leaf = tables.find_entry(asid, walk_page[0][0], 1);
      wait_quiet(5000, case_names);

      for (int n = 0; n < 2; n++)
        for (int k = 0; k < 17; k++) begin
          int offset = k - 8;
          memory_access_t access;
          bit found;

          xlt_ready_percent[1] = 0;
          l2_hold_page = leaf[43:12];
          l2_hold_page_enable = 1'b1;
          submit(1, asid, walk_page[n][k], 1'b0, 1'b0);
          wait_for_access(tables.find_entry(asid, walk_page[n][k], 1), 1'b0, 2000, access, found);
          for (int i = 0; i < 4 + n; i++)
            submit(1, asid, held_page[n][k][i], 1'b0, 1'b0);
          wait_cycles(60);

          if (offset < 0) begin
            submit(1, asid, held_page[n][k][5], 1'b0, 1'b0);
            wait_cycles(-offset);
            l2_hold_page_enable = 1'b0;
          end else begin
            l2_hold_page_enable = 1'b0;
            wait_cycles(offset);
            submit(1, asid, held_page[n][k][5], 1'b0, 1'b0);
          end
          wait_cycles(60);
          xlt_ready_percent[1] = 100;
          wait_quiet(2000, $sformatf("%s with %0d held and offset %0d", case_names, 4 + n, offset));
        end
      end_case();
    endtask

    // A walk answer must not wait for the end of its port's own second-level hits. Port 2 parks 19 reads
    // on a held walk, so that the walk of port 0 takes a deep place in the miss queue. Port 0 then keeps
    // a stream of second-level hits going, and its walk must be answered within the stream. The walk
    // ends in a fault, because a fill of the second-level TLB would pause the stream's lookups.
    static task walk_answer_in_stream_case();
      bit [15:0] asid = 16'h0770;
      bit [47:0] parked = make_va(21, 1, 1, 1, 12'h000);
      bit [47:0] walked = make_va(21, 2, 1, 1, 12'h100);
      bit [47:0] stream [32];
      bit [43:0] walked_leaf;
      bit [43:0] parked_leaf;
      longint since;
      int next;

      begin_case("walk_answer_within_hit_stream");
      foreach (stream[i]) begin
        stream[i] = make_va(21, 3, 1, 100 + i, 12'h200);
        void'(tables.map_small(asid, stream[i], data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED));
        submit(3, asid, stream[i], 1'b0, 1'b0);
      end
      walked_leaf = tables.map_small(asid, walked, data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED);
      tables.write_entry(asid, walked, 1, 64'h0);
      parked_leaf = tables.map_small(asid, parked, data_ppn(), FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED);
      wait_quiet(5000, case_names);

      l2_hold_page = parked_leaf[43:12];
      l2_hold_page_enable = 1'b1;
      for (int k = 0; k < 19; k++)
        submit(2, asid, parked | 48'(8 * k), 1'b0, 1'b0);
      since = cycle;
      while (client_queue[2].size() > 0 && cycle < since + 2000)
        @(posedge clk);
      wait_cycles(40);

      l2_slow_page = walked_leaf[43:12];
      l2_slow_enable = 1'b1;
      l2_slow_swaps_only = 1'b0;
      l2_slow_latency = 150;
      since = cycle;
      submit(0, asid, walked, 1'b0, 1'b0);
      next = 0;
      while (cycle < since + 1200 && answer_for(0, walked, 1'b0, since) == null) begin
        while (client_queue[0].size() < 4) begin
          submit(0, asid, stream[next % 32] | 48'(8 * (next / 32)), 1'b0, 1'b0);
          next++;
        end
        @(posedge clk);
      end
      if (answer_for(0, walked, 1'b0, since) == null)
        fail($sformatf("%s: walk of port 0 unanswered after %0d cycles of its hit stream", case_names,
                       cycle - since));
      else
        expect_fault(answer_for(0, walked, 1'b0, since), CAUSE_NOT_PRESENT, case_names);
      l2_slow_enable = 1'b0;
      l2_hold_page_enable = 1'b0;
      wait_quiet(5000, case_names);
      drain_records(5000);
      end_case();
    endtask

    // REGISTERS
    static task check_rw(bit [11:0] address, bit [31:0] mask);
      bit [31:0] data;
      transfer_t transfer;
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, mask, "all ones");
      write_register(address, 32'h0);
      expect_register(address, 32'h0, "zero");
      register_write(address, 32'hA5A5_A5A5, 4'b0101, transfer);
      expect_register(address, 32'h00A5_00A5 & mask, "strobes 0101");
      register_write(address, 32'h5A5A_5A5A, 4'b1010, transfer);
      expect_register(address, 32'h5AA5_5AA5 & mask, "strobes 1010");
      register_write(address, 32'hFFFF_FFFF, 4'b0000, transfer);
      expect_register(address, 32'h5AA5_5AA5 & mask, "no strobes");
      write_register(address, 32'h0);
    endtask

    static task write_keeping_status(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [31:0] status,
                                     string what);
      transfer_t transfer;
      register_write(address, data, strobe, transfer);
      if (!transfer.completed || transfer.response != RESPONSE_OKAY)
        fail($sformatf("%s: answered %0d, completed %b", what, transfer.response, transfer.completed));
      expect_register(REG_STATUS, status, what);
    endtask

    // Only a write to STATUS with wstrb[0] set and wdata[3] = 1 clears FAULT_RETRIED. The other offsets
    // are those one address bit away from STATUS.
    static task write_one_to_clear_case();
      bit [31:0] held = {17'h0, 7'(FAULT_ENTRIES), 8'b0000_1010};
      bit [11:0] neighbours [$] = '{12'h024, 12'h028, 12'h030, 12'h000, 12'h060, 12'h0A0, 12'h120, 12'h220,
                                    12'h420, 12'h820};
      flight item;

      begin_case("fault_retried_write_one_to_clear");
      fill_fault_buffer();
      full_buffer_retry(0, make_va(150, 1, 2, 3, 0), item);
      expect_register(REG_STATUS, held, "retry for a full fault buffer");
      write_keeping_status(REG_STATUS, 32'h0000_0008, 4'b0000, held, "STATUS written with wdata[3] and no strobes");
      write_keeping_status(REG_STATUS, 32'hFFFF_FFFF, 4'b1110, held, "STATUS written with the strobes of bytes 1 to 3");
      write_keeping_status(REG_STATUS, 32'hFFFF_FFF7, 4'b1111, held, "STATUS written with every bit but wdata[3]");
      foreach (neighbours[i])
        write_keeping_status(neighbours[i], 32'hFFFF_FFFF, 4'b1111, held,
                             $sformatf("write of all ones to %h", neighbours[i]));
      expect_register(REG_VERSION, VERSION_VALUE, "after writes of all ones");
      write_keeping_status(REG_STATUS, 32'h0000_0008, 4'b0001, held & ~32'h8, "write of 1 to STATUS[3]");
      drain_records(40000);
      expect_register(REG_STATUS, 32'h0, "fault buffer drained after a clear");
      end_case();
    endtask

    // INV_COMMAND acts only with wstrb[0] set. Commands 1 to 3 are written with the other strobes after a
    // page was translated on port 0, each byte carrying the command. They must be answered as soon as a
    // write to INV_ASID, leave STATUS[0] clear while a read runs beside them, and leave the page in the
    // micro-TLB. The command registers point at the page, so that any command would drop it.
    static task inv_command_strobes_case();
      bit [15:0] asid = 16'h0801;
      bit [47:0] page = make_va(9, 9, 11, 12, 12'h000);
      bit [3:0] strobes [3] = '{4'h0, 4'h2, 4'hE};
      transfer_t plain;
      transfer_t command;
      transfer_t status;
      longint answer_limit = 0;
      int latency;
      int probe = 0;

      begin_case("inv_command_without_wstrb0");
      void'(tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      write_register(REG_INV_VA_LO, {page[31:12], 12'h0});
      write_register(REG_INV_VA_HI, {16'h0, page[47:32]});
      for (int k = 0; k < 4; k++) begin
        register_write(REG_INV_ASID, {16'h0, asid}, 4'hF, plain);
        if (plain.presented_cycle - plain.taken_cycle > answer_limit)
          answer_limit = plain.presented_cycle - plain.taken_cycle;
      end
      note($sformatf("%s: writes to INV_ASID answered %0d cycles after they were taken", case_names, answer_limit));
      submit(0, asid, page, 1'b0, 1'b0);
      wait_quiet(3000, case_names);
      wait_cycles(10);

      for (int code = 1; code <= 3; code++)
        foreach (strobes[k]) begin
          string what = $sformatf("INV_COMMAND %0d with wstrb %h", code, strobes[k]);
          fork
            register_write(REG_INV_COMMAND, {4{6'h0, 2'(code)}}, strobes[k], command);
            begin
              wait_cycles(6);
              register_read(REG_STATUS, status);
            end
          join
          if (!command.completed || command.response != RESPONSE_OKAY)
            fail($sformatf("%s: %s answered %0d, completed %b", case_names, what, command.response, command.completed));
          else if (command.presented_cycle - command.taken_cycle > answer_limit)
            fail($sformatf("%s: %s answered %0d cycles after it was taken, a plain write %0d", case_names, what,
                           command.presented_cycle - command.taken_cycle, answer_limit));
          if (status.data[0])
            fail($sformatf("%s: STATUS %h beside %s shows an invalidation", case_names, status.data, what));
          probe++;
          latency_of(0, asid, page | 48'(8 * probe), 1'b0, 1'b0, latency);
          if (latency != MICRO_TLB_HIT_LATENCY)
            fail($sformatf("%s: the page took %0d edges after %s, a micro-TLB hit takes %0d", case_names, latency,
                           what, MICRO_TLB_HIT_LATENCY));
        end
      end_case();
    endtask

    // Each command runs alone, with a page of another ASID in port 0's micro-TLB and the second level. Its
    // response must be loaded at the specified edge, with STATUS[0] set while it runs and clear from then on.
    // The page must then miss the micro-TLB, and after commands 2 and 3, which keep it in the second
    // level, hit there in 9 edges, which a sweep still in progress would not allow.
    static task command_lengths_case();
      bit [15:0] asid = 16'h0802;
      bit [15:0] other_asid = 16'h0803;
      bit [47:0] page = make_va(9, 9, 12, 13, 12'h000);
      int expected [4] = '{0, COMMAND_ALL_RESPONSE, COMMAND_ASID_RESPONSE, COMMAND_ASID_RESPONSE};
      transfer_t command;
      transfer_t during;
      bit [31:0] status;
      bit answered;
      bit read_done;
      longint start;
      int loaded;
      int latency;
      int probe = 0;

      begin_case("command_lengths");
      void'(tables.map_small(asid, page, data_ppn(), FLAG_WRITABLE | FLAG_USER));
      write_register(REG_INV_ASID, {16'h0, other_asid});
      write_register(REG_INV_VA_LO, {page[31:12], 12'h0});
      write_register(REG_INV_VA_HI, {16'h0, page[47:32]});
      submit(0, asid, page, 1'b0, 1'b0);
      wait_quiet(3000, case_names);
      wait_cycles(10);

      for (int code = 1; code <= 3; code++) begin
        probe++;
        latency_of(0, asid, page | 48'(8 * probe), 1'b0, 1'b0, latency);
        if (latency != MICRO_TLB_HIT_LATENCY)
          fail($sformatf("%s: the page took %0d edges before command %0d, a micro-TLB hit takes %0d", case_names,
                         latency, code, MICRO_TLB_HIT_LATENCY));
        wait_cycles(10);

        // Command with a read of STATUS while it runs
        answered = 1'b0;
        read_done = 1'b0;
        start = cycle;
        fork
          begin
            register_write(REG_INV_COMMAND, {30'h0, 2'(code)}, 4'hF, command);
            answered = 1'b1;
          end
          begin
            wait_cycles(100);
            register_read(REG_STATUS, during);
            read_done = 1'b1;
          end
        join_none
        while (!(answered && read_done) && cycle < start + 2 * COMMAND_ASID_RESPONSE)
          @(posedge clk);
        if (!answered) begin
          fail($sformatf("%s: command %0d not answered within %0d cycles", case_names, code,
                         2 * COMMAND_ASID_RESPONSE));
          return;
        end
        read_register(REG_STATUS, status);

        // The master first sees bvalid at the axi_clk edge after the one that loads it
        loaded = int'(command.presented_cycle - command.taken_cycle) - 2;
        note($sformatf("%s: command %0d response loaded %0d cycles after its write was taken", case_names, code,
                       loaded));
        if (!command.completed || command.response != RESPONSE_OKAY)
          fail($sformatf("%s: command %0d answered %0d, completed %b", case_names, code, command.response,
                         command.completed));
        else if (loaded != expected[code])
          fail($sformatf("%s: command %0d response loaded %0d cycles after its write was taken, specified %0d",
                         case_names, code, loaded, expected[code]));
        if (!during.data[0])
          fail($sformatf("%s: STATUS %h 100 cycles into command %0d", case_names, during.data, code));
        if (status[0])
          fail($sformatf("%s: STATUS %h right after the response to command %0d", case_names, status, code));

        // The page after the command
        probe++;
        latency_of(0, asid, page | 48'(8 * probe), 1'b0, 1'b0, latency);
        if (code == INVALIDATE_ALL && latency >= 0 && latency <= MICRO_TLB_HIT_LIMIT)
          fail($sformatf("%s: the page hit in %0d edges after command 1", case_names, latency));
        if (code != INVALIDATE_ALL && latency != L2_HIT_LATENCY)
          fail($sformatf("%s: the page took %0d edges after command %0d of another ASID, %s %0d", case_names,
                         latency, code, "a second-level hit takes", L2_HIT_LATENCY));
        read_register(REG_STATUS, status);
        if (status[0])
          fail($sformatf("%s: STATUS %h after a request that followed command %0d", case_names, status, code));
      end
      end_case();
    endtask

    static task write_control_expecting(bit [31:0] data, bit [3:0] strobe, bit [1:0] expected, string what);
      transfer_t transfer;
      register_write(REG_CONTROL, data, strobe, transfer);
      if (!transfer.completed || transfer.response != RESPONSE_OKAY)
        fail($sformatf("%s: answered %0d, completed %b", what, transfer.response, transfer.completed));
      expect_register(REG_CONTROL, {30'h0, expected}, what);
    endtask

    // RETRY_IRQ_ENABLE takes wstrb[0] as IRQ_ENABLE does, each field apart from the other, and a write without
    // wstrb[0] leaves both whatever its data
    static task control_strobes_case();
      begin_case("retry_irq_enable_strobes");
      write_control_expecting(32'h0000_0000, 4'b1111, 2'b00, "zeros");
      write_control_expecting(32'h0000_0002, 4'b0001, 2'b10, "RETRY_IRQ_ENABLE written alone");
      write_control_expecting(32'h0000_0000, 4'b1110, 2'b10, "zeros without wstrb[0]");
      write_control_expecting(32'hFFFF_FFFD, 4'b1110, 2'b10, "ones but bit 1 without wstrb[0]");
      write_control_expecting(32'h0000_0001, 4'b0001, 2'b01, "IRQ_ENABLE set and RETRY_IRQ_ENABLE cleared at once");
      write_control_expecting(32'hFFFF_FFFF, 4'b1110, 2'b01, "ones without wstrb[0]");
      write_control_expecting(32'hFFFF_FFFF, 4'b0000, 2'b01, "ones without strobes");
      write_control_expecting(32'h0000_0003, 4'b0001, 2'b11, "both set");
      write_control_expecting(32'hFFFF_FFFD, 4'b0001, 2'b01, "RETRY_IRQ_ENABLE cleared with ones elsewhere");
      write_control_expecting(32'h0000_0002, 4'b1111, 2'b10, "IRQ_ENABLE cleared and RETRY_IRQ_ENABLE set at once");
      write_control_expecting(32'h0000_0000, 4'b0001, 2'b00, "zeros in byte 0");
      expect_register(REG_VERSION, VERSION_VALUE, "after writes to CONTROL");
      end_case();
    endtask

    static task test_registers();
      bit command_done;
      int ticket;
      bit [31:0] data;
      bit [31:0] first;
      bit [31:0] second;
      transfer_t transfer;
      transfer_t other;
      longint since;
      bit [11:0] unmapped [$] = '{12'h024, 12'h028, 12'h02C, 12'h054, 12'h058, 12'h100, 12'h800, 12'hFFC};
      bit [11:0] read_only [$] = '{REG_VERSION, REG_STATUS, REG_FAULT_VA_LO, REG_FAULT_VA_HI, REG_FAULT_INFO,
                                   REG_COUNT_L2_LOOKUPS, REG_COUNT_WALKS, REG_COUNT_WALKERS_BUSY};

      // Reset values
      expect_register(REG_VERSION, VERSION_VALUE, "reset value");
      expect_register(REG_CONTROL, 32'h0, "reset value");
      expect_register(REG_CONTEXT_BASE_LO, 32'h0, "reset value");
      expect_register(REG_CONTEXT_BASE_HI, 32'h0, "reset value");
      expect_register(REG_INV_ASID, 32'h0, "reset value");
      expect_register(REG_INV_VA_LO, 32'h0, "reset value");
      expect_register(REG_INV_VA_HI, 32'h0, "reset value");
      expect_register(REG_INV_COMMAND, 32'h0, "reset value");
      expect_register(REG_FAULT_VA_LO, 32'h0, "reset value");
      expect_register(REG_FAULT_VA_HI, 32'h0, "reset value");
      expect_register(REG_FAULT_INFO, 32'h0, "reset value");
      expect_register(REG_FAULT_POP, 32'h0, "reset value");
      expect_register(REG_COUNT_L2_LOOKUPS, 32'h0, "reset value");
      expect_register(REG_COUNT_WALKS, 32'h0, "reset value");
      expect_register(REG_COUNT_WALKERS_BUSY, 32'h0, "reset value");
      expect_register(REG_COUNT_CLEAR, 32'h0, "reset value");
      read_register(REG_STATUS, data);
      if (data[31:1] != 0)
        fail($sformatf("STATUS after reset %h", data));
      read_register(REG_COUNT_CYCLES, data);
      if (data == 0 || data > cycle - core_release_edge + 4)
        fail($sformatf("COUNT_CYCLES %0d at %0d cycles after release", data, cycle - core_release_edge));
      wait_not_busy(2000);
      expect_register(REG_STATUS, 32'h0, "after the reset sweep");

      // Read-write registers with byte strobes
      check_rw(REG_CONTROL, CONTROL_FIELDS);
      check_rw(REG_CONTEXT_BASE_LO, 32'hFFFF_F000);
      check_rw(REG_CONTEXT_BASE_HI, 32'h0000_0FFF);
      check_rw(REG_INV_ASID, 32'h0000_FFFF);
      check_rw(REG_INV_VA_LO, 32'hFFFF_F000);
      check_rw(REG_INV_VA_HI, 32'h0000_FFFF);

      // Read-only, write-only and unmapped offsets
      foreach (read_only[i]) begin
        register_write(read_only[i], 32'hFFFF_FFFF, 4'hF, transfer);
        if (!transfer.completed)
          fail($sformatf("write to read-only %h got no response", read_only[i]));
      end
      expect_register(REG_VERSION, VERSION_VALUE, "after a write");
      expect_register(REG_COUNT_L2_LOOKUPS, 32'h0, "after a write");
      expect_register(REG_FAULT_INFO, 32'h0, "after a write");
      expect_register(REG_STATUS, 32'h0, "after a write");
      foreach (unmapped[i]) begin
        register_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, transfer);
        if (!transfer.completed)
          fail($sformatf("write to unmapped %h got no response", unmapped[i]));
        expect_register(unmapped[i], 32'h0, "unmapped offset");
      end
      expect_register(12'h001, VERSION_VALUE, "address bits 1:0");
      expect_register(12'h002, VERSION_VALUE, "address bits 1:0");
      expect_register(12'h003, VERSION_VALUE, "address bits 1:0");
      write_register(12'h007, 32'h1);
      expect_register(REG_CONTROL, 32'h1, "write with address bits 1:0 set");
      write_register(REG_CONTROL, 32'h0);

      // A read and a write in progress together
      fork
        register_write(REG_INV_ASID, 32'h0000_1234, 4'hF, transfer);
        register_read(REG_VERSION, other);
      join
      if (other.data != VERSION_VALUE)
        fail("VERSION read beside a write");
      expect_register(REG_INV_ASID, 32'h0000_1234, "write beside a read");

      // Counters
      configure(CONTEXT_BASE);
      void'(tables.map_small(16'h0800, make_va(9, 9, 9, 9, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER));
      write_register(REG_COUNT_CLEAR, 32'h0);
      read_register(REG_COUNT_CYCLES, data);
      if (data > 40)
        fail($sformatf("COUNT_CYCLES %0d just after COUNT_CLEAR", data));
      expect_register(REG_COUNT_L2_LOOKUPS, 32'h0, "after COUNT_CLEAR");
      submit(0, 16'h0800, make_va(9, 9, 9, 9, 12'h10), 1'b0, 1'b0);
      wait_quiet(3000, "counted walk");
      wait_cycles(10);
      submit(0, 16'h0800, make_va(9, 9, 9, 9, 12'h20), 1'b0, 1'b0);
      wait_quiet(3000, "counted micro-TLB hit");
      wait_cycles(10);
      submit(1, 16'h0800, make_va(9, 9, 9, 9, 12'h30), 1'b0, 1'b0);
      wait_quiet(3000, "counted second-level hit");
      wait_cycles(10);
      expect_register(REG_COUNT_WALKS, 32'h1, "one walk");
      expect_register(REG_COUNT_L2_LOOKUPS, 32'h2, "two second-level lookups");
      expect_register(REG_COUNT_WALKERS_BUSY, 32'h0, "never eight walks");
      register_read(REG_COUNT_CYCLES, transfer);
      first = transfer.data;
      since = transfer.taken_cycle;
      register_read(REG_COUNT_CYCLES, transfer);
      second = transfer.data;
      if (int'(second - first) < int'(transfer.taken_cycle - since) - 2 ||
          int'(second - first) > int'(transfer.taken_cycle - since) + 2)
        fail($sformatf("COUNT_CYCLES advanced %0d in %0d core cycles", second - first, transfer.taken_cycle - since));

      // Commands that do nothing
      register_write(REG_INV_COMMAND, 32'h1, 4'b1110, transfer);
      expect_register(REG_STATUS, 32'h0, "INV_COMMAND without wstrb[0]");
      write_register(REG_INV_COMMAND, 32'h0);
      expect_register(REG_STATUS, 32'h0, "INV_COMMAND 0");
      write_register(REG_FAULT_POP, 32'h1);
      expect_register(REG_STATUS, 32'h0, "FAULT_POP on an empty buffer");
      write_one_to_clear_case();
      control_strobes_case();
      inv_command_strobes_case();
      command_lengths_case();

      // SLVERR for a transfer taken before a core reset
      void'(tables.map_small(16'h0800, make_va(9, 9, 9, 10, 0), data_ppn(), FLAG_WRITABLE | FLAG_USER));
      l2_hold = 1'b1;
      submit(2, 16'h0800, make_va(9, 9, 9, 10, 12'h40), 1'b0, 1'b0);
      wait_cycles(60);
      write_register(REG_CONTROL, 32'h1);
      command_done = 1'b0;
      fork
        begin
          register_write(REG_INV_COMMAND, 32'h1, 4'hF, transfer);
          command_done = 1'b1;
        end
      join_none
      wait_cycles(40);
      read_register(REG_STATUS, data);
      if (!data[0])
        fail("STATUS shows no invalidation in progress while a walk waits");
      core_reset_pulse(4);
      l2_hold = 1'b0;
      client_queue[2].delete();
      offered[2] = 1'b0;
      while (!command_done)
        @(posedge clk);
      if (!transfer.completed || transfer.response != RESPONSE_SLVERR)
        fail($sformatf("INV_COMMAND across a core reset answered %0d, completed %b", transfer.response,
                       transfer.completed));

      // A read offered while the core is in reset
      configure(CONTEXT_BASE);
      @(negedge clk);
      rst_n = 1'b0;
      while (core_sync[1])
        @(posedge clk);
      wait_cycles(2);
      ticket = start_read(REG_CONTEXT_BASE_LO);
      wait_cycles(12);
      @(negedge clk);
      rst_n = 1'b1;
      finish_transfer(ticket, other);
      if (!other.completed || other.response != RESPONSE_OKAY || other.data != 32'h0)
        fail($sformatf("read offered in a core reset answered %0d with %h", other.response, other.data));
      if (other.taken_cycle <= core_release_edge + 2)
        fail($sformatf("read offered in a core reset taken at cycle %0d, release edge B is %0d", other.taken_cycle,
                       core_release_edge));
      expect_register(REG_CONTROL, 32'h0, "after a core reset");
      expect_register(REG_CONTEXT_BASE_LO, 32'h0, "after a core reset");
      expect_register(REG_CONTEXT_BASE_HI, 32'h0, "after a core reset");
      wait_not_busy(2000);
      configure(CONTEXT_BASE);
      submit(3, 16'h0800, make_va(9, 9, 9, 10, 12'h48), 1'b1, 1'b1);
      wait_quiet(3000, "after SLVERR");
    endtask

    // POWER VIRUS
    static task test_virus();
      bit [15:0] asid_a = 16'h5555;
      bit [15:0] asid_b = 16'hAAAA;
      bit [47:0] page_a = 48'h5555_5555_5555;
      bit [47:0] page_b = 48'hAAAA_AAAA_AAAA;
      bit [47:0] supervisor [SUPERVISOR_PAGES];
      int stream = 11000;
      bit [31:0] cycles_first;
      bit [31:0] cycles_last;
      bit [31:0] lookups;
      bit [31:0] busy;
      bit [31:0] walks;
      real cycles_read;
      int taken_before;
      int taken_in_stream;

      records_must_drain = 1'b0;
      configure(CONTEXT_BASE);
      void'(tables.map_small(asid_a, page_a, 32'h5555_5555, FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED | FLAG_DIRTY));
      void'(tables.map_small(asid_b, page_b, 32'hAAAA_AAAA, FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED | FLAG_DIRTY));
      for (int k = 0; k < SUPERVISOR_PAGES; k++) begin
        supervisor[k] = make_va(170, 85 + k, 170, 85 + 3 * k, 12'hAAA);
        void'(tables.map_small(asid_a, supervisor[k], data_ppn(), FLAG_WRITABLE | FLAG_ACCESSED | FLAG_DIRTY));
      end
      l2_latency_min = 8;
      l2_latency_max = 16;

      for (int port = 0; port < PORTS; port++) begin
        submit(port, asid_a, page_a, 1'b1, 1'b0);
        submit(port, asid_b, page_b, 1'b0, 1'b1);
        for (int k = port % 2; k < SUPERVISOR_PAGES; k += 2)
          submit(port, asid_a, supervisor[k], 1'b0, 1'b0);
      end
      wait_quiet(5000, "virus warm-up");
      wait_cycles(10);
      write_register(REG_COUNT_CLEAR, 32'h0);
      taken_before = taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3];

      for (int n = 0; n < stream; n++)
        for (int port = 0; port < PORTS; port++) begin
          int index = n * PORTS + port;
          if (n % PORTS == port)
            submit(port, asid_a, supervisor[index % SUPERVISOR_PAGES], 1'b0, 1'b1);
          else if (n % 2 == 0)
            submit(port, asid_a, page_a, 1'b1, 1'b0);
          else
            submit(port, asid_b, page_b, 1'b0, 1'b1);
        end
      while (client_queue[0].size() > 300)
        @(posedge clk);
      taken_in_stream = taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3] - taken_before;
      read_register(REG_COUNT_CYCLES, cycles_first);
      read_register(REG_COUNT_L2_LOOKUPS, lookups);
      read_register(REG_COUNT_WALKERS_BUSY, busy);
      read_register(REG_COUNT_WALKS, walks);
      read_register(REG_COUNT_CYCLES, cycles_last);
      wait_quiet(20000, "virus");

      cycles_read = (real'(cycles_first) + real'(cycles_last)) / 2.0;
      note($sformatf("virus: %0d cycles, %0d second-level lookups, %0d walks, %0d cycles with every walker busy",
                     cycles_first, lookups, walks, busy));
      note($sformatf("virus: the ports took %0.3f requests per port and cycle", real'(taken_in_stream) /
                     (real'(PORTS) * real'(cycles_first))));
      $display("FIGURE virus_l2_lookup_share %0.3f", real'(lookups) / cycles_read);
      $display("FIGURE virus_walkers_busy_share %0.3f", real'(busy) / cycles_read);
      if (real'(lookups) / cycles_read < 0.9)
        fail("the virus reads the second-level TLB in fewer than 90% of cycles");
      if (real'(busy) / cycles_read < 0.9)
        fail("the virus keeps every walker busy in fewer than 90% of cycles");
    endtask

    // RANDOM MIX
    static task test_random();
      configure(CONTEXT_BASE);
      build_pages(16'h0900, 30, 25, 75, 75, 10, 1'b1);
      build_pages(16'h0901, 20, 25, 75, 75, 10, 1'b1);
      build_pages(16'h0902, 10, 25, 75, 75, 10, 1'b1);
      for (int i = 0; i < 22; i++)
        port_pool[0].push_back(pages[i]);
      cyclic[0] = 1'b1;
      traffic_write_percent = random_range(10, 60);
      traffic_user_percent = random_range(10, 90);
      l2_ready_percent = random_range(40, 100);
      l2_latency_min = random_range(1, 5);
      l2_latency_max = random_range(6, 40);
      bready_percent = random_range(50, 100);
      rready_percent = random_range(50, 100);
      axi_delay_max = random_range(0, 3);
      for (int port = 0; port < PORTS; port++) begin
        xlt_ready_percent[port] = random_range(40, 100);
        offer_percent[port] = random_range(60, 100);
      end
      start_handler();
      start_traffic();
      for (int round = 0; round < 10; round++) begin
        wait_cycles(random_range(200, 600));
        change_page(int'(random_below(6)));
      end
      stop_traffic();
      wait_quiet(20000, "random");
      stop_handler();
      drain_records(20000);
    endtask

    // RUN CONTROL
    static function void initialise();
      cycle = 0;
      error_count = 0;
      first_error = "";
      judging = 1'b0;
      rst_n = 1'b0;
      rst_axi_n = 1'b0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = 16'h0;
      for (int port = 0; port < PORTS; port++) begin
        req_valid[port] = 1'b0;
        req_va[port] = 48'h0;
        req_asid[port] = 16'h0;
        req_tag[port] = 12'h0;
        req_write[port] = 1'b0;
        req_user[port] = 1'b0;
        xlt_ready[port] = 1'b1;
        offered[port] = 1'b0;
        taken_now[port] = 1'b0;
        offer_percent[port] = 100;
        xlt_ready_percent[port] = 100;
        next_tag[port] = 0;
        taken_count[port] = 0;
        translated_count[port] = 0;
        fault_count[port] = 0;
        retry_count[port] = 0;
        last_fault_serial[port] = 0;
        ready_seen[port] = 1'b0;
        cyclic[port] = 1'b0;
        cyclic_position[port] = 0;
      end
      axi_awvalid = 1'b0;
      axi_awaddr = 12'h0;
      axi_wvalid = 1'b0;
      axi_wdata = 32'h0;
      axi_wstrb = 4'h0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_araddr = 12'h0;
      axi_rready = 1'b0;

      l2_ready_percent = 100;
      l2_latency_min = 2;
      l2_latency_max = 12;
      l2_reorder = 1'b1;
      l2_hold = 1'b0;
      l2_slow_enable = 1'b0;
      l2_slow_page = 32'h0;
      l2_slow_latency = 0;
      l2_slow_swaps_only = 1'b0;
      l2_hold_page_enable = 1'b0;
      l2_hold_page = 32'h0;
      l2_hold_ids = 8'h0;
      l2_flush = 1'b1;
      interfere_valid = 1'b0;
      interfere_address = 44'h0;
      interfere_value = 64'h0;

      core_sync = 2'b00;
      axi_sync = 2'b00;
      core_running_edges = 0;
      core_reset_edge = 0;
      core_release_edge = 0;
      core_release_watch = 1'b0;
      core_reset_at_master = 1'b0;
      next_serial = 1;
      retry_forbidden = 1'b0;
      resend_retries = 1'b0;
      records_must_drain = 1'b1;
      records_in_buffer = 0;
      window_open = 1'b0;
      window_close_pending = 1'b0;
      window_close_cycle = 0;
      completion_count = 0;
      for (int id = 0; id < WALKERS; id++) begin
        memory_busy[id] = 1'b0;
        memory_serial[id] = 0;
        memory_response_cycle[id] = 0;
        memory_busy_at_reset[id] = 1'b0;
      end
      memory_ids_seen = '0;
      memory_logging = 1'b0;
      case_names = "";
      case_errors = 0;
      memory_request_count = 0;
      memory_swap_count = 0;
      previous_mem_stall = 1'b0;
      previous_mem_addr = 44'h0;
      previous_mem_cas = 1'b0;
      previous_mem_id = 3'd0;
      previous_mem_compare = 64'h0;
      previous_mem_swap = 64'h0;
      last_master_cycle = 0;
      irq_free_until = 0;
      retry_term_since = -1;
      irq_rise_edge = 0;
      irq_fall_edge = 0;
      bvalid_edge = 0;
      irq_before = 1'b0;
      bvalid_before = 1'b0;
      workload_phase = 1'b0;
      workload_first_cycle = -1;
      workload_window_count = 0;
      next_ticket = 1;
      bready_percent = 100;
      rready_percent = 100;
      axi_delay_max = 1;
      data_delay_override = -1;
      handler_enabled = 1'b0;
      handler_running = 1'b0;
      previous_b_stall = 1'b0;
      previous_bresp = 2'd0;
      previous_r_stall = 1'b0;
      previous_r = 34'h0;
      axi_previous_known = 1'b0;
      aw_taken_cycle = 0;
      w_taken_cycle = 0;
      ar_taken_cycle = 0;
      axi_previous_outputs = 40'h0;
      axi_previous_readies = 3'h0;
      traffic_on = 1'b0;
      traffic_write_percent = 30;
      traffic_user_percent = 50;
      traffic_fault_percent = 10;
      context_base_register = 44'h0;
    endfunction

    static task power_on();
      wait_cycles(6);
      judging = 1'b1;
      wait_cycles(14);
      l2_flush = 1'b0;
      @(negedge clk);
      #(period_ns * 0.2 * 1ns);
      rst_n = 1'b1;
      rst_axi_n = 1'b1;
      wait_cycles(12);
    endtask

    static task finish_run();
      int total_taken = 0;
      wait_cycles(20);
      if (in_flight() > 0)
        fail($sformatf("%0d requests unanswered at the end", in_flight()));
      for (int port = 0; port < PORTS; port++) begin
        total_taken += taken_count[port];
        if (records_read[port].size() > 0)
          fail($sformatf("port %0d: %0d fault records read with no fault return", port, records_read[port].size()));
        if (records_must_drain && fault_returned[port].size() > 0)
          fail($sformatf("port %0d: %0d fault returns with no record read", port, fault_returned[port].size()));
        note($sformatf("port %0d: %0d taken, %0d translated, %0d faults, %0d retries", port, taken_count[port],
                       translated_count[port], fault_count[port], retry_count[port]));
      end
      note($sformatf("memory port: %0d requests, %0d compare-and-swaps", memory_request_count, memory_swap_count));
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in +test=%s, first: %s", error_count, test_name, first_error);
      $finish;
    endtask
  endclass

  // CLOCK
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // CLOCK CONTROLLER AND MASTER CLOCK
  // clk_axi_en is high in the core cycle before each rising edge of the master's 425 MHz
  // clock, so a core edge is a master edge exactly when clk_axi_en was high before it.
  initial begin
    clk_axi_en = 1'b0;
    master_clk = 1'b0;
    previous_enable = 1'b1;
  end

  always @(posedge clk) begin
    master_clk <= clk_axi_en;
    clk_axi_en <= ~clk_axi_en;
  end

  always @(posedge clk) begin
    assert (clk_axi_en !== previous_enable)
    else procedures::fail("clk_axi_en did not alternate");
    previous_enable <= clk_axi_en;
  end

  // MONITOR
  // Locals of an always block are static, so they are assigned rather than initialised.
  always @(posedge clk) begin
    bit master_edge;
    bit core_asserting;
    bit core_in_reset;
    bit axi_in_reset;

    master_edge = clk_axi_en;
    core_asserting = core_sync[1] && !core_sync[0];
    core_in_reset = !core_sync[1];
    axi_in_reset = !axi_sync[1];
    cycle++;
    if (master_edge)
      last_master_cycle = cycle;
    if (window_close_pending && cycle > window_close_cycle) begin
      window_images.delete();
      window_open = 1'b0;
      window_close_pending = 1'b0;
      tables.forget_retired();
    end

    for (int port = 0; port < PORTS; port++)
      taken_now[port] = req_valid[port] === 1'b1 && req_ready[port] === 1'b1;

    if (judging) begin
      procedures::check_known();
      if (core_in_reset)
        procedures::check_core_gating();
      if (axi_in_reset)
        procedures::check_axi_gating();
      if (master_edge && core_reset_at_master && {axi_awready, axi_wready, axi_arready} !== 3'b000)
        procedures::fail("register port ready not low in core reset");
      if (core_sync[1] && core_running_edges >= 3 && mem_rsp_ready !== 1'b1)
        procedures::fail("mem_rsp_ready low while the core runs");
      if (core_release_watch) begin
        for (int port = 0; port < PORTS; port++)
          if (req_ready[port] === 1'b1)
            ready_seen[port] = 1'b1;
        if (cycle == core_release_edge + 9) begin
          core_release_watch = 1'b0;
          for (int port = 0; port < PORTS; port++)
            if (!ready_seen[port])
              procedures::fail($sformatf("req%0d_ready did not rise within 8 edges of the core reset release", port));
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (xlt_valid[port] && xlt_ready[port]) begin
          procedures::note_translation(port);
          if (workload_phase) begin
            if (workload_first_cycle < 0)
              workload_first_cycle = cycle;
            else if (cycle > workload_first_cycle + WORKLOAD_WARM_UP &&
                     cycle <= workload_first_cycle + WORKLOAD_WARM_UP + WORKLOAD_WINDOW)
              workload_window_count++;
          end
        end
        if (ret_valid[port])
          procedures::note_return(port);
        if (taken_now[port])
          procedures::note_taken(port);
      end
      procedures::watch_memory_port();
      procedures::watch_fault_retried();
      if (master_edge && axi_awvalid === 1'b1 && axi_awready === 1'b1)
        aw_taken_cycle = cycle;
      if (master_edge && axi_wvalid === 1'b1 && axi_wready === 1'b1)
        w_taken_cycle = cycle;
      if (master_edge && axi_arvalid === 1'b1 && axi_arready === 1'b1)
        ar_taken_cycle = cycle;
      if (core_asserting) begin
        procedures::trace("core reset asserts after this edge");
        core_reset_edge = cycle;
        procedures::forget_on_core_reset();
      end

      // INTERRUPT
      if (irq_may_be_high(control_model, retried_rule.possibly_set()))
        irq_free_until = cycle + IRQ_FALL_CYCLES + 1;
      if (irq_fault === 1'b1 && cycle > irq_free_until && !axi_in_reset)
        procedures::fail("irq_fault high with neither enable able to hold it");
      if (axi_in_reset || !retry_term_certain(control_model, retried_rule)) begin
        retry_term_since = -1;
      end else if (retry_term_since < 0) begin
        retry_term_since = cycle;
      end else if (cycle > retry_term_since + IRQ_RISE_CYCLES && irq_fault !== 1'b1) begin
        procedures::fail($sformatf("irq_fault low with RETRY_IRQ_ENABLE and FAULT_RETRIED set since cycle %0d",
                                   retry_term_since));
        retry_term_since = cycle;
      end
    end

    if (irq_fault === 1'b1 && !irq_before)
      irq_rise_edge = cycle;
    if (irq_fault !== 1'b1 && irq_before)
      irq_fall_edge = cycle;
    irq_before = irq_fault === 1'b1;
    if (master_edge) begin
      if (axi_bvalid === 1'b1 && !bvalid_before)
        bvalid_edge = cycle;
      bvalid_before = axi_bvalid === 1'b1;
    end

    if (!core_sync[1] && core_sync[0]) begin
      procedures::trace("core reset releases after this edge");
      core_release_edge = cycle - 1;
      core_release_watch = 1'b1;
      for (int port = 0; port < PORTS; port++)
        ready_seen[port] = 1'b0;
    end
    core_running_edges = core_sync[1] ? core_running_edges + 1 : 0;
    core_sync = {core_sync[0], rst_n === 1'b1};

    if (master_edge) begin
      core_reset_at_master = core_in_reset;
      axi_sync = {axi_sync[0], rst_axi_n === 1'b1};
    end
  end

  // REGISTER PORT TIMING CHECK
  // The slave's outputs may change only at master edges, which shows that axi_clk rises with the
  // master's clock. At a falling core edge master_clk tells whether the rising edge before was one.
  always @(negedge clk) begin
    logic [39:0] outputs;
    logic [2:0] readies;

    outputs = {axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rvalid ? axi_rdata : 32'h0, irq_fault};
    readies = {axi_awready, axi_wready, axi_arready};
    if (judging && axi_previous_known && !master_clk) begin
      if (outputs !== axi_previous_outputs)
        procedures::fail("register port output changed at a core edge that is not a master edge");
      if (readies !== axi_previous_readies)
        procedures::fail("register port ready changed at a core edge that is not a master edge");
    end
    axi_previous_outputs = outputs;
    axi_previous_readies = readies;
    axi_previous_known = 1'b1;
  end

  // AXI4-LITE MASTER
  // The master shares rst_axi_n, and it drives only just after its own edges and samples only at them.
  initial begin
    command_t command;
    transfer_t transfer;
    wait (cycle > 0);
    forever begin
      while (write_commands.size() == 0)
        @(negedge clk);
      command = write_commands.pop_front();
      procedures::perform_write(command, transfer);
      finished[command.ticket] = transfer;
      ->transfer_done;
    end
  end

  initial begin
    command_t command;
    transfer_t transfer;
    wait (cycle > 0);
    forever begin
      while (read_commands.size() == 0)
        @(negedge clk);
      command = read_commands.pop_front();
      procedures::perform_read(command, transfer);
      finished[command.ticket] = transfer;
      ->transfer_done;
    end
  end

  // AXI4-LITE RESPONSE HOLD
  // AXI4-Lite asks the slave to hold a response until it is taken.
  always @(posedge clk) begin
    if (clk_axi_en && judging) begin
      if (previous_b_stall && axi_sync[1] && (axi_bvalid !== 1'b1 || axi_bresp !== previous_bresp))
        procedures::fail("write response withdrawn or changed before it was taken");
      if (previous_r_stall && axi_sync[1] && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== previous_r))
        procedures::fail("read response withdrawn or changed before it was taken");
      previous_b_stall = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      previous_bresp = axi_bresp;
      previous_r_stall = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
      previous_r = {axi_rresp, axi_rdata};
    end
  end

  // CLIENTS
  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (taken_now[port]) begin
        void'(client_queue[port].pop_front());
        offered[port] = 1'b0;
        taken_now[port] = 1'b0;
      end
      if (!offered[port] && client_queue[port].size() > 0 && random_chance(offer_percent[port])) begin
        client_request_t request;
        request = client_queue[port][0];
        req_va[port] <= request.va;
        req_asid[port] <= request.asid;
        req_write[port] <= request.write;
        req_user[port] <= request.user;
        req_tag[port] <= procedures::free_tag(port);
        offered[port] = 1'b1;
      end
      req_valid[port] <= offered[port];
      xlt_ready[port] <= random_chance(xlt_ready_percent[port]);
    end
  end

  // TEST
  initial begin
    memory_image image;
    procedures::initialise();
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    tracing = $test$plusargs("trace");
    random_seed(seed);
    // The image is passed through a variable, because release 5.046 of Verilator hands a
    // constructor a null handle when the argument is a function call.
    image = live_memory();
    tables = new(image, CONTEXT_BASE, FIRST_TABLE_PPN);
    retried_rule = new();
    control_model = new();
    watchdog_limit = test_name == "virus" ? 19900 : 60000;
    procedures::note($sformatf("+test=%s +seed=%0d, core clock %0.3f ns", test_name, seed, period_ns));

    procedures::power_on();
    case (test_name)
      "workload": procedures::test_workload();
      "virus": procedures::test_virus();
      "latency": procedures::test_latency();
      "faults": procedures::test_faults();
      "merge": procedures::test_merge();
      "invalidate": procedures::test_invalidate();
      "reset_core": procedures::test_reset_core();
      "reset_axi": procedures::test_reset_axi();
      "backpressure": procedures::test_backpressure();
      "registers": procedures::test_registers();
      "random": procedures::test_random();
      default: procedures::fail($sformatf("no test named %s", test_name));
    endcase
    procedures::finish_run();
  end

  // WATCHDOG
  initial begin
    wait (cycle > 0);
    forever begin
      @(posedge clk);
      if (cycle > watchdog_limit) begin
        if (error_count > 0)
          $display("BENCH FAIL watchdog: run still going at cycle %0d after %0d errors, first: %s", cycle, error_count,
                   first_error);
        else
          $display("BENCH FAIL watchdog: run still going at cycle %0d", cycle);
        $finish;
      end
    end
  end

endmodule
