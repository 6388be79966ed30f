module large_tlb_tb;
  import mmu_reference::*;

  localparam int PORTS = 4;
  localparam int L2_HIT_LATENCY = 9;
  localparam int ANSWER_LIMIT = 3000;                // core cycles for one request
  localparam int SETTLE_CYCLES = 12;                 // quiet cycles after each answer
  localparam int REGISTER_LIMIT = 6000;
  localparam longint WATCHDOG_CYCLES = 40000;

  // PHYSICAL LAYOUT OF THE BENCH TABLES
  localparam bit [43:0] CONTEXT_BASE = 44'h9_8760_0000;
  localparam bit [31:0] FIRST_TABLE_PPN = 32'h0020_0000;
  localparam bit [31:0] SMALL_FRAME_BASE = 32'h8000_0000;
  localparam bit [31:0] LARGE_FRAME_BASE = 32'hA000_0000;
  localparam bit [63:0] LEAF_FLAGS = FLAG_WRITABLE | FLAG_USER | FLAG_ACCESSED | FLAG_DIRTY;
  localparam bit [47:0] ACCESS_OFFSET = 48'h0000_0000_0A58;

  // An ASID with no context entry, whose invalidation only clears the micro-TLBs
  localparam bit [15:0] IDLE_ASID = 16'h7FFE;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_CONTEXT_BASE_LO = 12'h008;
  localparam bit [11:0] REG_CONTEXT_BASE_HI = 12'h00C;
  localparam bit [11:0] REG_INV_ASID = 12'h010;
  localparam bit [11:0] REG_INV_VA_LO = 12'h014;
  localparam bit [11:0] REG_INV_VA_HI = 12'h018;
  localparam bit [11:0] REG_INV_COMMAND = 12'h01C;
  localparam bit [11:0] REG_STATUS = 12'h020;
  localparam bit [11:0] REG_COUNT_L2_LOOKUPS = 12'h040;
  localparam bit [11:0] REG_COUNT_WALKS = 12'h044;
  localparam bit [1:0] RESPONSE_OKAY = 2'd0;

  // PINS
  logic clk;
  logic rst_n;
  logic rst_axi_n;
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

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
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
  logic l2_flush;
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
    .ready_percent(100),
    .latency_min(3),
    .latency_max(7),
    .reorder(1'b0),
    .hold(1'b0),
    .slow_enable(1'b0),
    .slow_page(32'h0),
    .slow_latency(0),
    .slow_swaps_only(1'b0),
    .hold_page_enable(1'b0),
    .hold_page(32'h0),
    .hold_ids(8'h0),
    .flush(l2_flush),
    .interfere_valid(1'b0),
    .interfere_address(44'h0),
    .interfere_value(64'h0),
    .interfere_taken(interfere_taken)
  );

  // RUN STATE
  string test_name;
  real period_ns;
  longint cycle;
  bit running;
  bit tracing;
  int error_count;
  int walks_checked;
  int hits_checked;
  int others_checked;
  string first_error;
  page_tables tables;
  bit [31:0] next_small_frame;
  bit [31:0] next_large_frame;

  // A mapped page, or one used 4 KB piece of a 2 MB page
  typedef struct {
    string name;
    bit [15:0] asid;
    bit [47:0] va;
    bit two_megabyte;
    bit [43:0] leaf;
  } page_t;

  // Ports whose micro-TLB may hold a page, keyed by port and page
  bit micro_held [bit [54:0]];

  // One request and what the pins showed of it
  typedef struct {
    int port;
    bit [11:0] tag;
    bit write;
    bit user;
    bit answered;
    bit [43:0] pa;
    int latency;
    int requests;                 // memory requests from the edge after it was taken to the end of the settle
    int swaps;
    bit leaf_read;
  } access_t;

  // MONITOR STATE
  // Requests in flight and answered, keyed by port and tag
  typedef struct {
    longint taken;
    bit write;
    bit answered;
    longint answered_at;
    bit [43:0] pa;
  } flight_t;

  flight_t flights [bit [13:0]];
  bit [11:0] next_tag [PORTS];

  typedef struct {
    bit [43:0] address;
    bit cas;
    longint cycle;
  } memory_access_t;

  memory_access_t memory_log [$];

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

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

  // REGISTER-PORT CLOCK ENABLE
  // High in every second core cycle, so that axi_clk rises at every second core edge.
  initial
    clk_axi_en = 1'b0;

  always @(posedge clk)
    clk_axi_en <= ~clk_axi_en;

  // MONITOR
  // Locals of an always block are static, so the key is assigned rather than initialised.
  always @(posedge clk) begin
    bit [13:0] key;

    cycle++;
    if (running) begin
      for (int port = 0; port < PORTS; port++) begin
        if (xlt_valid[port] && xlt_ready[port]) begin
          key = {port[1:0], xlt_tag[port]};
          if (flights.exists(key) && !flights[key].answered) begin
            flights[key].answered = 1'b1;
            flights[key].answered_at = cycle;
            flights[key].pa = xlt_pa[port];
            if (xlt_write[port] !== flights[key].write)
              fail($sformatf("xlt%0d_write is %b for tag %h", port, xlt_write[port], xlt_tag[port]));
          end else begin
            fail($sformatf("translation on port %0d with tag %h and pa %h that is not in flight", port,
                           xlt_tag[port], xlt_pa[port]));
          end
        end

        if (req_valid[port] && req_ready[port])
          flights[{port[1:0], req_tag[port]}] = '{taken: cycle, write: req_write[port], answered: 1'b0,
                                                  answered_at: 0, pa: 44'h0};

        if (ret_valid[port])
          fail($sformatf("return on port %0d, tag %h retry %b cause %0d, where only translations are expected",
                         port, ret_tag[port], ret_retry[port], ret_cause[port]));
      end

      if (mem_req_valid && mem_req_ready) begin
        memory_log.push_back('{address: mem_req_addr, cas: mem_req_cas, cycle: cycle});
        if (!tables.is_table(mem_req_addr) &&
            !(mem_req_addr >= CONTEXT_BASE && mem_req_addr < CONTEXT_BASE + CONTEXT_TABLE_BYTES))
          fail($sformatf("memory request at %h outside the page tables", mem_req_addr));
      end
    end
  end

  // REGISTER PORT
  task automatic master_edge();
    do
      @(posedge clk);
    while (!clk_axi_en);
  endtask

  task automatic register_write(input bit [11:0] address, input bit [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    longint start = cycle;

    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      master_edge();
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      @(negedge clk);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      if (cycle > start + REGISTER_LIMIT) begin
        fail($sformatf("write of %h to %h not taken", data, address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end

    forever begin
      master_edge();
      if (axi_bvalid) begin
        if (axi_bresp != RESPONSE_OKAY)
          fail($sformatf("write of %h to %h answered %0d", data, address, axi_bresp));
        break;
      end
      if (cycle > start + REGISTER_LIMIT) begin
        fail($sformatf("write of %h to %h got no response", data, address));
        break;
      end
    end
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic register_read(input bit [11:0] address, output bit [31:0] data);
    longint start = cycle;

    data = 32'h0;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    forever begin
      master_edge();
      if (axi_arvalid && axi_arready)
        break;
      if (cycle > start + REGISTER_LIMIT) begin
        fail($sformatf("read of %h not taken", address));
        @(negedge clk);
        axi_arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    axi_arvalid = 1'b0;

    forever begin
      master_edge();
      if (axi_rvalid) begin
        data = axi_rdata;
        if (axi_rresp != RESPONSE_OKAY)
          fail($sformatf("read of %h answered %0d", address, axi_rresp));
        break;
      end
      if (cycle > start + REGISTER_LIMIT) begin
        fail($sformatf("read of %h got no response", address));
        break;
      end
    end
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic wait_not_busy(string what);
    bit [31:0] status;
    longint start = cycle;
    do begin
      register_read(REG_STATUS, status);
      if (cycle > start + REGISTER_LIMIT) begin
        fail($sformatf("%s: STATUS stays busy", what));
        return;
      end
    end while (status[0]);
  endtask

  // Every command clears all four micro-TLBs whole.
  task automatic invalidate(bit [1:0] command, bit [15:0] asid, bit [47:0] va);
    register_write(REG_INV_ASID, {16'h0, asid});
    register_write(REG_INV_VA_LO, {va[31:12], 12'h0});
    register_write(REG_INV_VA_HI, {16'h0, va[47:32]});
    register_write(REG_INV_COMMAND, {30'h0, command});
    micro_held.delete();
  endtask

  // PAGE TABLES
  function automatic page_t map_small(string name, bit [15:0] asid, bit [47:0] va, bit [63:0] flags = LEAF_FLAGS);
    page_t page = '{name: name, asid: asid, va: va, two_megabyte: 1'b0, leaf: 44'h0};
    page.leaf = tables.map_small(asid, va, next_small_frame, flags);
    next_small_frame += 32'h0000_1013;
    return page;
  endfunction

  function automatic page_t map_large(string name, bit [15:0] asid, bit [47:0] va);
    page_t page = '{name: name, asid: asid, va: va, two_megabyte: 1'b1, leaf: 44'h0};
    page.leaf = tables.map_large(asid, va, next_large_frame, LEAF_FLAGS);
    next_large_frame += 32'h0000_0A00;
    return page;
  endfunction

  // Another 4 KB piece of a mapped 2 MB page
  function automatic page_t piece_of(string name, page_t page, bit [8:0] piece);
    page_t result = page;
    result.name = name;
    result.va[20:12] = piece;
    return result;
  endfunction

  function automatic bit [54:0] held_key(int port, page_t page);
    bit [47:0] va = page.va;
    if (page.two_megabyte)
      va[20:0] = 21'h0;
    return {port[1:0], page.asid, va[47:12], page.two_megabyte};
  endfunction

  // A port whose micro-TLB cannot hold the page, so that the second-level TLB answers it. When every
  // port may hold it, a command 2 for an ASID with no entries empties the micro-TLBs and nothing else.
  task automatic clean_port(page_t page, output int port);
    for (port = 0; port < PORTS; port++)
      if (!micro_held.exists(held_key(port, page)))
        return;
    invalidate(INVALIDATE_ASID, IDLE_ASID, 48'h0);
    port = 0;
  endtask

  // ACCESSES
  // A request is presented until it is taken and then collected from its answer. One at a time,
  // every second-level hit runs without contention.
  task automatic issue(input int port, input page_t page, input bit write, input bit user, output access_t result);
    bit [11:0] tag = next_tag[port];
    bit [13:0] key = {port[1:0], tag};
    longint start;

    next_tag[port]++;
    result = '{port: port, tag: tag, write: write, user: user, answered: 1'b0, pa: 44'h0, latency: -1, requests: 0,
               swaps: 0, leaf_read: 1'b0};
    flights.delete(key);
    @(negedge clk);
    req_va[port] = page.va | ACCESS_OFFSET;
    req_asid[port] = page.asid;
    req_tag[port] = tag;
    req_write[port] = write;
    req_user[port] = user;
    req_valid[port] = 1'b1;
    start = cycle;
    while (!flights.exists(key) && cycle < start + ANSWER_LIMIT)
      @(negedge clk);
    req_valid[port] = 1'b0;
    if (!flights.exists(key))
      fail($sformatf("%s: port %0d asid %h va %h not taken", page.name, port, page.asid, page.va));
  endtask

  task automatic collect(input page_t page, inout access_t result);
    bit [13:0] key = {result.port[1:0], result.tag};
    flight_t flight;
    longint start = cycle;

    if (!flights.exists(key))
      return;
    while (!flights[key].answered && cycle < start + ANSWER_LIMIT)
      @(negedge clk);
    micro_held[held_key(result.port, page)] = 1'b1;
    flight = flights[key];
    flights.delete(key);
    if (!flight.answered) begin
      fail($sformatf("%s: port %0d asid %h va %h not answered", page.name, result.port, page.asid, page.va));
      return;
    end

    repeat (SETTLE_CYCLES) @(negedge clk);
    result.answered = 1'b1;
    result.pa = flight.pa;
    result.latency = int'(flight.answered_at - flight.taken - 1);
    foreach (memory_log[i])
      if (memory_log[i].cycle > flight.taken && memory_log[i].cycle <= flight.answered_at + SETTLE_CYCLES) begin
        result.requests++;
        if (memory_log[i].cas)
          result.swaps++;
        else if (memory_log[i].address == page.leaf)
          result.leaf_read = 1'b1;
      end
    if (tracing) begin
      string kind = result.user ? "user" : "supervisor";
      string access_type = result.write ? "write" : "read";
      note($sformatf("%s: port %0d %s %s va %h pa %h in %0d edges, %0d memory requests", page.name, result.port,
                     kind, access_type, page.va | ACCESS_OFFSET, result.pa, result.latency, result.requests));
    end
  endtask

  task automatic access(input int port, input page_t page, input bit write, input bit user, output access_t result);
    issue(port, page, write, user, result);
    collect(page, result);
  endtask

  function automatic void check_pa(page_t page, access_t result);
    bit [47:0] va = page.va | ACCESS_OFFSET;
    outcome_t expected = translate(live_memory(), CONTEXT_BASE, page.asid, va, result.write, result.user);
    if (expected.fault)
      fail($sformatf("%s: bench tables fault at asid %h va %h", page.name, page.asid, va));
    else if (result.pa != expected.pa)
      fail($sformatf("%s: port %0d asid %h va %h translated to %h, expected %h", page.name, result.port, page.asid,
                     va, result.pa, expected.pa));
  endfunction

  // A miss in the micro-TLB and the second-level TLB, answered by a walk that reads the leaf
  function automatic void check_walk(page_t page, access_t result);
    if (!result.answered)
      return;
    check_pa(page, result);
    walks_checked++;
    if (result.requests == 0)
      fail($sformatf("%s: port %0d answered in %0d edges with no walk, where the entry must be absent", page.name,
                     result.port, result.latency));
    else if (!result.leaf_read)
      fail($sformatf("%s: port %0d walked without reading its leaf at %h", page.name, result.port, page.leaf));
  endfunction

  task automatic expect_walk(page_t page, bit write = 1'b0, bit user = 1'b0);
    access_t result;
    int port;
    clean_port(page, port);
    access(port, page, write, user, result);
    check_walk(page, result);
  endtask

  // A second-level hit: no memory request and the specification's latency
  task automatic expect_hit(page_t page, bit write = 1'b0, bit user = 1'b0);
    access_t result;
    int port;
    clean_port(page, port);
    access(port, page, write, user, result);
    if (!result.answered)
      return;
    check_pa(page, result);
    hits_checked++;
    if (result.requests != 0)
      fail($sformatf("%s: port %0d made %0d memory requests, where the entry must be resident", page.name, port,
                     result.requests));
    else if (result.latency != L2_HIT_LATENCY)
      fail($sformatf("%s: second-level hit on port %0d took %0d edges, specified %0d", page.name, port,
                     result.latency, L2_HIT_LATENCY));
  endtask

  // A walk or a hit, either being allowed
  task automatic expect_translated(page_t page);
    access_t result;
    int port;
    clean_port(page, port);
    access(port, page, 1'b0, 1'b0, result);
    if (result.answered) begin
      check_pa(page, result);
      others_checked++;
    end
  endtask

  task automatic read_counters(output bit [31:0] walks, output bit [31:0] lookups);
    register_read(REG_COUNT_WALKS, walks);
    register_read(REG_COUNT_L2_LOOKUPS, lookups);
  endtask

  task automatic expect_counts(bit [31:0] walks_before, bit [31:0] lookups_before, int walks, int lookups,
                               string what);
    bit [31:0] walks_after;
    bit [31:0] lookups_after;
    read_counters(walks_after, lookups_after);
    if (walks_after - walks_before != walks)
      fail($sformatf("%s: COUNT_WALKS rose by %0d, expected %0d", what, walks_after - walks_before, walks));
    if (lookups_after - lookups_before != lookups)
      fail($sformatf("%s: COUNT_L2_LOOKUPS rose by %0d, expected %0d", what, lookups_after - lookups_before,
                     lookups));
  endtask

  // RESIDENCY
  // Eight pieces of one VA[19:12], four in each bank. In a bank they form two pairs that differ only
  // in VA[21], and the pairs differ in every other tag bit from VA[22] to VA[47].
  task automatic test_residency();
    bit [15:0] asid = 16'h5A3C;
    bit [8:0] set = 9'h05A;
    bit [47:0] first = {9'h1A5, 9'h0C3, 9'h15C, 9'h000, 12'h000};
    bit [47:0] second = {9'h05A, 9'h13C, 9'h0A2, 9'h000, 12'h000};
    page_t piece [8];
    int order [3][8] = '{'{0, 1, 2, 3, 4, 5, 6, 7}, '{7, 6, 5, 4, 3, 2, 1, 0}, '{5, 0, 7, 2, 4, 1, 6, 3}};
    bit [31:0] walks;
    bit [31:0] lookups;

    for (int i = 0; i < 8; i++) begin
      bit [47:0] va = i[1] ? second : first;
      va[21] = i[0];
      va[20] = i[2];
      va[19:12] = set[7:0];
      piece[i] = map_small($sformatf("residency piece %0d", i), asid, va);
    end

    // Fill from all four ports together, each with a piece of both banks in flight, so that
    // several walkers fill the set at once
    read_counters(walks, lookups);
    fork
      fill_pair(0, piece[0], piece[4]);
      fill_pair(1, piece[1], piece[5]);
      fill_pair(2, piece[2], piece[6]);
      fill_pair(3, piece[3], piece[7]);
    join
    expect_counts(walks, lookups, 8, 8, "eight fills");

    // Supervisor reads, user reads and user writes, each piece from a port that never held it
    read_counters(walks, lookups);
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 8; i++)
        expect_hit(piece[order[round][i]], round == 2, round > 0);
    expect_counts(walks, lookups, 0, 24, "24 second-level hits");
  endtask

  task automatic fill_pair(int port, page_t first, page_t second);
    access_t first_result;
    access_t second_result;
    issue(port, first, 1'b0, 1'b0, first_result);
    issue(port, second, 1'b0, 1'b0, second_result);
    collect(first, first_result);
    collect(second, second_result);
    check_walk(first, first_result);
    check_walk(second, second_result);
  endtask

  // BANKS
  // Pages that differ only in VA[20] hold their own translations, and a full set in one bank
  // replaces nothing in the other.
  task automatic test_bank_alias();
    bit [15:0] asid = 16'h0A5C;
    bit [47:0] base = {9'h0F1, 9'h12E, 9'h0D4, 9'h000, 12'h000};
    page_t low [6];
    page_t high [6];
    page_t crowd [4];
    access_t result;
    int port;

    // Pair 4 has a clean low page and pair 5 a clean high page
    for (int pair = 0; pair < 6; pair++) begin
      bit [47:0] va = base;
      va[29:21] = base[29:21] ^ 9'(pair * 9'h06B);
      va[19:12] = 8'h11 + 8'(pair * 8'h35);
      va[20] = 1'b0;
      low[pair] = map_small($sformatf("pair %0d low", pair), asid, va,
                            pair == 4 ? LEAF_FLAGS & ~FLAG_DIRTY : LEAF_FLAGS);
      va[20] = 1'b1;
      high[pair] = map_small($sformatf("pair %0d high", pair), asid, va,
                             pair == 5 ? LEAF_FLAGS & ~FLAG_DIRTY : LEAF_FLAGS);
    end

    // Low page first, then its twin
    expect_walk(low[0]);
    expect_hit(low[0]);
    expect_walk(high[0]);
    expect_hit(high[0]);
    expect_hit(low[0]);

    // High page first
    expect_walk(high[1]);
    expect_walk(low[1]);
    expect_hit(low[1]);
    expect_hit(high[1]);

    // Five pages in bank 0 of one set leave bank 1 alone
    expect_walk(low[2]);
    expect_walk(high[2]);
    for (int i = 0; i < 4; i++) begin
      bit [47:0] va = low[2].va;
      va[38:21] = va[38:21] ^ 18'(18'h0_2A41 * (i + 1));
      crowd[i] = map_small($sformatf("bank 0 crowd %0d", i), asid, va);
      expect_walk(crowd[i]);
    end
    expect_hit(high[2]);
    expect_translated(low[2]);
    foreach (crowd[i])
      expect_translated(crowd[i]);

    // And five in bank 1 leave bank 0 alone
    expect_walk(high[3]);
    expect_walk(low[3]);
    for (int i = 0; i < 4; i++) begin
      bit [47:0] va = high[3].va;
      va[38:21] = va[38:21] ^ 18'(18'h1_1D53 * (i + 1));
      crowd[i] = map_small($sformatf("bank 1 crowd %0d", i), asid, va);
      expect_walk(crowd[i]);
    end
    expect_hit(low[3]);
    expect_translated(high[3]);
    foreach (crowd[i])
      expect_translated(crowd[i]);

    // Every twin once more
    for (int pair = 0; pair < 2; pair++) begin
      expect_hit(high[pair]);
      expect_hit(low[pair]);
    end

    // A write must not hit the clean twin, whose walk sets D and rewrites its way, while the
    // dirty twin takes writes as hits
    for (int pair = 4; pair < 6; pair++) begin
      page_t clean = pair == 4 ? low[pair] : high[pair];
      page_t dirty = pair == 4 ? high[pair] : low[pair];
      expect_walk(clean);
      expect_walk(dirty);
      expect_hit(clean, 1'b0, 1'b1);
      expect_hit(dirty, 1'b1, 1'b1);
      clean_port(clean, port);
      access(port, clean, 1'b1, 1'b0, result);
      check_walk(clean, result);
      if (result.answered && result.swaps == 0)
        fail($sformatf("%s: write walked without a compare-and-swap to set D", clean.name));
      expect_hit(clean, 1'b1, 1'b1);
    end
  endtask

  // INVALIDATE BY PAGE
  task automatic test_invalidate_page();
    bit [15:0] asid = 16'h2C71;
    bit [15:0] other_asid = 16'h2C61;
    bit [47:0] small_va = {9'h0B7, 9'h04D, 9'h1E2, 9'h03C, 12'h000};
    bit [47:0] large_va = {9'h0B7, 9'h04D, 9'h0A4, 9'h000, 12'h000};
    bit [47:0] next_large_va = large_va ^ 48'h0000_0020_0000;
    bit [47:0] far_large_va = {9'h16A, 9'h1B0, 9'h05B, 9'h000, 12'h000};
    page_t kept [$];
    page_t small_low;
    page_t small_high;
    page_t small_other;
    page_t small_neighbour;
    page_t region [3];
    page_t large_other;
    page_t neighbour [2];
    page_t far [3];

    // 4 KB pages: a bank 1 target, its bank 0 twin, the same page of another ASID and a page
    // of the same set whose tag differs in VA[21]
    small_low = map_small("4 KB low twin", asid, small_va);
    small_high = map_small("4 KB bank 1 target", asid, small_va | 48'h0_0010_0000);
    small_other = map_small("4 KB target of the other ASID", other_asid, small_va | 48'h0_0010_0000);
    small_neighbour = map_small("4 KB VA[21] neighbour", asid, small_va ^ 48'h0_0030_0000);

    // 2 MB pages, each with pieces in both banks
    region[0] = map_large("2 MB piece low", asid, large_va | 48'h0_0007_1000);
    region[1] = piece_of("2 MB piece high", region[0], 9'h171);
    region[2] = piece_of("2 MB piece high second", region[0], 9'h10F);
    large_other = map_large("2 MB piece of the other ASID", other_asid, large_va | 48'h0_0007_1000);
    neighbour[0] = map_large("next 2 MB piece low", asid, next_large_va | 48'h0_0007_1000);
    neighbour[1] = piece_of("next 2 MB piece high", neighbour[0], 9'h171);
    far[0] = map_large("far 2 MB piece low", asid, far_large_va | 48'h0_0002_2000);
    far[1] = piece_of("far 2 MB piece high", far[0], 9'h122);
    far[2] = piece_of("far 2 MB piece low second", far[0], 9'h090);

    // Fill
    expect_walk(small_low);
    expect_walk(small_high);
    expect_walk(small_other);
    expect_walk(small_neighbour);
    foreach (region[i])
      expect_walk(region[i]);
    expect_walk(large_other);
    foreach (neighbour[i])
      expect_walk(neighbour[i]);
    foreach (far[i])
      expect_walk(far[i]);

    // A 4 KB entry in bank 1
    invalidate(INVALIDATE_PAGE, asid, small_high.va);
    kept = '{small_low, small_other, small_neighbour, region[0], region[1], region[2], large_other, neighbour[0],
             neighbour[1], far[0], far[1], far[2]};
    foreach (kept[i])
      expect_hit(kept[i]);
    expect_walk(small_high);

    // Every piece of a 2 MB page, named by a piece in bank 0
    invalidate(INVALIDATE_PAGE, asid, region[0].va);
    kept = '{small_low, small_high, small_other, small_neighbour, large_other, neighbour[0], neighbour[1], far[0],
             far[1], far[2]};
    foreach (kept[i])
      expect_hit(kept[i]);
    foreach (region[i])
      expect_walk(region[i]);

    // And by a piece in bank 1 that was never used
    invalidate(INVALIDATE_PAGE, asid, far_large_va | 48'h0_001E_4000);
    kept = '{small_low, small_high, small_other, small_neighbour, region[0], region[1], region[2], large_other,
             neighbour[0], neighbour[1]};
    foreach (kept[i])
      expect_hit(kept[i]);
    foreach (far[i])
      expect_walk(far[i]);

    // The same 4 KB page in the other ASID
    invalidate(INVALIDATE_PAGE, other_asid, small_other.va);
    kept = '{small_low, small_high, small_neighbour, region[0], region[1], large_other};
    foreach (kept[i])
      expect_hit(kept[i]);
    expect_walk(small_other);
  endtask

  // RUN CONTROL
  task automatic power_on();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    l2_flush = 1'b1;
    repeat (20) @(posedge clk);
    l2_flush = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (12) @(posedge clk);
    running = 1'b1;
    wait_not_busy("sweep after reset");
    register_write(REG_CONTEXT_BASE_LO, {CONTEXT_BASE[31:12], 12'h0});
    register_write(REG_CONTEXT_BASE_HI, {20'h0, CONTEXT_BASE[43:32]});
  endtask

  task automatic finish_run();
    repeat (20) @(posedge clk);
    note($sformatf("%0d walks, %0d second-level hits and %0d other translations checked", walks_checked,
                   hits_checked, others_checked));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in +test=%s, first: %s", error_count, test_name, first_error);
    $finish;
  endtask

  initial begin
    memory_image image;

    cycle = 0;
    running = 1'b0;
    tracing = $test$plusargs("trace");
    error_count = 0;
    walks_checked = 0;
    hits_checked = 0;
    others_checked = 0;
    first_error = "";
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
      next_tag[port] = 12'(port * 12'h100);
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
    next_small_frame = SMALL_FRAME_BASE | 32'h0003_4567;
    next_large_frame = LARGE_FRAME_BASE | 32'h0012_3400;

    test_name = "residency";
    void'($value$plusargs("test=%s", test_name));
    random_seed(1);
    // Passed through a variable, since release 5.046 of Verilator hands a constructor a null handle
    // when the argument is a function call.
    image = live_memory();
    tables = new(image, CONTEXT_BASE, FIRST_TABLE_PPN);
    note($sformatf("+test=%s, core clock %0.3f ns", test_name, period_ns));

    power_on();
    case (test_name)
      "residency": test_residency();
      "bank_alias": test_bank_alias();
      "invalidate_page": test_invalidate_page();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (cycle > 0);
    forever begin
      @(posedge clk);
      if (cycle > WATCHDOG_CYCLES) begin
        if (error_count > 0)
          $display("BENCH FAIL watchdog: run still going at cycle %0d after %0d errors, first: %s", cycle,
                   error_count, first_error);
        else
          $display("BENCH FAIL watchdog: run still going at cycle %0d", cycle);
        $finish;
      end
    end
  end

endmodule
