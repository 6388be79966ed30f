// Miss path behind the four ports: second-level TLB, miss queue, walkers, memory port, faults and invalidation.
module mmu_miss_path
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,                         // core reset, synchronized
  input  logic reset_all,                     // core and register-port resets together

  // PORTS
  input  logic [PORTS-1:0] miss_valid,
  output logic [PORTS-1:0] miss_ready,
  input  request_t miss_request [PORTS],
  output logic [PORTS-1:0] response_valid,
  input  logic [PORTS-1:0] response_ready,
  output response_t response [PORTS],
  output logic [PORTS-1:0] response_epoch,
  output logic [PORTS-1:0] fill_valid,
  output entry_t fill_entry [PORTS],
  output logic [PORTS-1:0] fill_epoch,
  output logic epoch,
  output logic micro_tlb_clear,
  output logic accept_enable,
  input  logic [PORTS-1:0] port_old_pending,

  // REGISTERS
  input  logic [31:0] context_base,
  input  logic invalidate_valid,
  output logic invalidate_ready,
  input  logic [1:0] invalidate_command,
  input  logic [ASID_BITS-1:0] invalidate_asid,
  input  logic [VPN_BITS-1:0] invalidate_vpn,
  output logic invalidate_done,
  output logic invalidate_busy,
  output logic [6:0] fault_count,
  output logic fault_retried,
  output fault_record_t fault_head,
  input  logic fault_pop,
  output logic event_l2_lookup,
  output logic [3:0] event_walks,              // walks started or repeated in this cycle
  output logic event_walkers_busy,

  // MEMORY PORT
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [PA_BITS-1:0] mem_req_addr,
  output logic mem_req_cas,
  output logic [2:0] mem_req_id,
  output logic [63:0] mem_req_compare,
  output logic [63:0] mem_req_swap,
  input  logic mem_rsp_valid,
  output logic mem_rsp_ready,
  input  logic [2:0] mem_rsp_id,
  input  logic [255:0] mem_rsp_data
);

  // INVALIDATION
  logic sweeping;
  logic sweep_start;
  logic [1:0] sweep_command;
  logic [ASID_BITS-1:0] sweep_asid;
  logic [VPN_BITS-1:0] sweep_vpn;
  logic l2_sweep_done;
  logic walk_cache_sweep_done;
  logic older_work;

  mmu_invalidate u_invalidate (
    .clk(clk),
    .reset(reset),
    .command_valid(invalidate_valid),
    .command_ready(invalidate_ready),
    .command(invalidate_command),
    .command_asid(invalidate_asid),
    .command_vpn(invalidate_vpn),
    .command_done(invalidate_done),
    .busy(invalidate_busy),
    .epoch(epoch),
    .micro_tlb_clear(micro_tlb_clear),
    .accept_enable(accept_enable),
    .sweep_start(sweep_start),
    .sweep_command(sweep_command),
    .sweep_asid(sweep_asid),
    .sweep_vpn(sweep_vpn),
    .sweeping(sweeping),
    .l2_sweep_done(l2_sweep_done),
    .walk_cache_sweep_done(walk_cache_sweep_done),
    .older_work(older_work)
  );

  // ARBITRATION
  logic lookup_enable;
  logic [PORTS-1:0] sweep_room;
  logic replay_valid;
  request_t replay_request;
  logic [1:0] replay_port;
  logic [4:0] replay_index;
  logic grant_replay;
  logic [PORTS-1:0] grant_port;
  logic [1:0] buffer_count [PORTS];
  logic [PORTS-1:0] stage2_ports;
  logic [PORTS-1:0] stage3_ports;
  logic [PORTS-1:0] stage4_ports;
  logic [PORTS-1:0] drain_pending;
  logic [PORTS-1:0] drain_wants;
  logic [PORTS-1:0] drain_credit;

  mmu_miss_arbiter u_arbiter (
    .clk(clk),
    .reset(reset),
    .miss_valid(miss_valid),
    .replay_valid(replay_valid),
    .replay_port(replay_port),
    .lookup_enable(lookup_enable),
    .sweep_room(sweep_room),
    .grant_port(grant_port),
    .grant_replay(grant_replay),
    .buffer_count(buffer_count),
    .stage2_ports(stage2_ports),
    .stage3_ports(stage3_ports),
    .stage4_ports(stage4_ports),
    .drain_pending(drain_pending),
    .drain_wants(drain_wants),
    .drain_credit(drain_credit)
  );

  assign miss_ready = grant_port;

  logic lookup_valid;
  request_t lookup_request;
  logic [1:0] lookup_port;

  always_comb begin
    lookup_valid = grant_replay;
    lookup_request = replay_request;
    lookup_port = replay_port;
    for (int p = 0; p < PORTS; p++) begin
      if (grant_port[p]) begin
        lookup_valid = 1'b1;
        lookup_request = miss_request[p];
        lookup_port = 2'(p);
      end
    end
  end

  // WALKER SIGNALS
  logic [WALKERS-1:0] walker_start;
  logic [VPN_BITS-1:0] start_vpn;
  logic [ASID_BITS-1:0] start_asid;
  logic [WALKERS-1:0] walker_busy;
  logic [WALKERS-1:0] walker_repeat;
  logic walk_start;
  logic [WALKERS-1:0] walker_free;
  logic [WALKERS-1:0] walker_walking;
  logic [VPN_BITS-1:0] walker_vpn [WALKERS];
  logic [ASID_BITS-1:0] walker_asid [WALKERS];
  logic [WALKERS-1:0] walker_epoch;
  logic [WALKERS-1:0] need_read_supervisor;
  logic [WALKERS-1:0] need_read_user;
  logic [WALKERS-1:0] need_write_supervisor;
  logic [WALKERS-1:0] need_write_user;
  logic [WALKERS-1:0] walker_release;
  logic [WALKERS-1:0] cache_request;
  logic [WALKERS-1:0] cache_fill;
  logic [2:0] cache_level [WALKERS];
  logic [PPN_BITS-1:0] cache_ppn [WALKERS];
  logic [WALKERS-1:0] cache_writable;
  logic [WALKERS-1:0] cache_user;
  logic [WALKERS-1:0] cache_grant;
  logic [WALKERS-1:0] cache_done;
  logic cache_hit;
  logic [2:0] cache_hit_level;
  logic [PPN_BITS-1:0] cache_hit_ppn;
  logic cache_hit_writable;
  logic cache_hit_user;
  logic [WALKERS-1:0] memory_request;
  logic [PA_BITS-1:0] memory_address [WALKERS];
  logic [WALKERS-1:0] memory_cas;
  logic [63:0] memory_compare [WALKERS];
  logic [63:0] memory_swap [WALKERS];
  logic [WALKERS-1:0] memory_grant;
  logic [WALKERS-1:0] memory_response;
  logic [63:0] memory_data;
  logic [WALKERS-1:0] l2_fill_request;
  logic [WALKERS-1:0] l2_fill_done;
  logic [WALKERS-1:0] walker_done;
  logic [WALKERS-1:0] walker_retry;
  logic [WALKERS-1:0] walker_fault;
  logic [2:0] walker_level [WALKERS];
  logic [PPN_BITS-1:0] walker_ppn [WALKERS];
  logic [WALKERS-1:0] walker_large;
  logic [WALKERS-1:0] walker_writable;
  logic [WALKERS-1:0] walker_user;
  logic [WALKERS-1:0] walker_accessed;
  logic [WALKERS-1:0] walker_dirty;
  logic [WALKERS-1:0] walker_from_cache;

  // SECOND-LEVEL TLB
  logic result_valid;
  logic result_deferred;
  logic result_replay;
  logic [4:0] result_index;
  request_t result_request;
  logic [1:0] result_port;
  logic result_epoch;
  logic result_hit;
  logic [PA_BITS-1:0] result_pa;
  entry_t result_entry;
  logic old_lookups;

  mmu_l2_tlb u_l2_tlb (
    .clk(clk),
    .reset(reset),
    .epoch(epoch),
    .sweeping(sweeping),
    .lookup_valid(lookup_valid),
    .lookup_request(lookup_request),
    .lookup_port(lookup_port),
    .lookup_replay(grant_replay),
    .lookup_index(replay_index),
    .lookup_enable(lookup_enable),
    .fill_request(l2_fill_request),
    .fill_vpn(walker_vpn),
    .fill_asid(walker_asid),
    .fill_ppn(walker_ppn),
    .fill_large(walker_large),
    .fill_writable(walker_writable),
    .fill_user(walker_user),
    .fill_dirty(walker_dirty),
    .fill_epoch(walker_epoch),
    .fill_done(l2_fill_done),
    .sweep_start(sweep_start),
    .sweep_command(sweep_command),
    .sweep_asid(sweep_asid),
    .sweep_vpn(sweep_vpn),
    .sweep_done(l2_sweep_done),
    .result_valid(result_valid),
    .result_deferred(result_deferred),
    .result_replay(result_replay),
    .result_index(result_index),
    .result_request(result_request),
    .result_port(result_port),
    .result_epoch(result_epoch),
    .result_hit(result_hit),
    .result_pa(result_pa),
    .result_entry(result_entry),
    .stage2_ports(stage2_ports),
    .stage3_ports(stage3_ports),
    .stage4_ports(stage4_ports),
    .old_lookups(old_lookups),
    .event_lookup(event_l2_lookup)
  );

  // MISS QUEUE
  logic [PORTS-1:0] lookup_push;
  response_t lookup_response;
  logic lookup_epoch;
  logic [PORTS-1:0] drain_push;
  response_t drain_response;
  logic drain_epoch;
  entry_t fill_entry_shared;
  logic fill_epoch_shared;
  logic fault_write;
  fault_record_t fault_record;
  logic fault_full;
  logic older_entries;

  mmu_miss_queue u_miss_queue (
    .clk(clk),
    .reset(reset),
    .epoch(epoch),
    .sweeping(sweeping),
    .result_valid(result_valid),
    .result_deferred(result_deferred),
    .result_replay(result_replay),
    .result_index(result_index),
    .result_request(result_request),
    .result_port(result_port),
    .result_epoch(result_epoch),
    .result_hit(result_hit),
    .result_pa(result_pa),
    .result_entry(result_entry),
    .walker_free(walker_free),
    .walker_walking(walker_walking),
    .walker_epoch(walker_epoch),
    .walker_vpn(walker_vpn),
    .walker_asid(walker_asid),
    .walker_done(walker_done),
    .walker_retry(walker_retry),
    .walker_fault(walker_fault),
    .walker_level(walker_level),
    .walker_ppn(walker_ppn),
    .walker_large(walker_large),
    .walker_writable(walker_writable),
    .walker_user(walker_user),
    .walker_accessed(walker_accessed),
    .walker_dirty(walker_dirty),
    .walker_from_cache(walker_from_cache),
    .walker_start(walker_start),
    .start_vpn(start_vpn),
    .start_asid(start_asid),
    .walker_release(walker_release),
    .need_read_supervisor(need_read_supervisor),
    .need_read_user(need_read_user),
    .need_write_supervisor(need_write_supervisor),
    .need_write_user(need_write_user),
    .replay_valid(replay_valid),
    .replay_request(replay_request),
    .replay_port(replay_port),
    .replay_index(replay_index),
    .replay_grant(grant_replay),
    .drain_credit(drain_credit),
    .drain_wants(drain_wants),
    .drain_pending(drain_pending),
    .sweep_room(sweep_room),
    .lookup_push(lookup_push),
    .lookup_response(lookup_response),
    .lookup_epoch(lookup_epoch),
    .drain_push(drain_push),
    .drain_response(drain_response),
    .drain_epoch(drain_epoch),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry_shared),
    .fill_epoch(fill_epoch_shared),
    .fault_write(fault_write),
    .fault_retried(fault_retried),
    .fault_record(fault_record),
    .fault_full(fault_full),
    .older_entries(older_entries),
    .event_walk_start(walk_start)
  );

  // One fill register serves all four ports; only the addressed port sees its valid.
  for (genvar p = 0; p < PORTS; p++) begin : g_fill
    assign fill_entry[p] = fill_entry_shared;
    assign fill_epoch[p] = fill_epoch_shared;
  end

  // RESPONSE BUFFERS
  logic [PORTS-1:0] old_held;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    mmu_response_buffer u_response_buffer (
      .clk(clk),
      .reset(reset),
      .epoch(epoch),
      .lookup_push(lookup_push[p]),
      .lookup_response(lookup_response),
      .lookup_epoch(lookup_epoch),
      .drain_push(drain_push[p]),
      .drain_response(drain_response),
      .drain_epoch(drain_epoch),
      .response_valid(response_valid[p]),
      .response_ready(response_ready[p]),
      .response(response[p]),
      .response_epoch(response_epoch[p]),
      .count(buffer_count[p]),
      .old_held(old_held[p])
    );
  end

  // WALKERS
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    mmu_walker u_walker (
      .clk(clk),
      .reset(reset),
      .epoch(epoch),
      .context_base(context_base),
      .start(walker_start[w]),
      .start_vpn(start_vpn),
      .start_asid(start_asid),
      .busy(walker_busy[w]),
      .free(walker_free[w]),
      .walking(walker_walking[w]),
      .vpn(walker_vpn[w]),
      .asid(walker_asid[w]),
      .walk_epoch(walker_epoch[w]),
      .need_read_supervisor(need_read_supervisor[w]),
      .need_read_user(need_read_user[w]),
      .need_write_supervisor(need_write_supervisor[w]),
      .need_write_user(need_write_user[w]),
      .release_walk(walker_release[w]),
      .cache_request(cache_request[w]),
      .cache_fill(cache_fill[w]),
      .cache_level(cache_level[w]),
      .cache_ppn(cache_ppn[w]),
      .cache_writable(cache_writable[w]),
      .cache_user(cache_user[w]),
      .cache_grant(cache_grant[w]),
      .cache_done(cache_done[w]),
      .cache_hit(cache_hit),
      .cache_hit_level(cache_hit_level),
      .cache_hit_ppn(cache_hit_ppn),
      .cache_hit_writable(cache_hit_writable),
      .cache_hit_user(cache_hit_user),
      .memory_request(memory_request[w]),
      .memory_address(memory_address[w]),
      .memory_cas(memory_cas[w]),
      .memory_compare(memory_compare[w]),
      .memory_swap(memory_swap[w]),
      .memory_grant(memory_grant[w]),
      .memory_response(memory_response[w]),
      .memory_data(memory_data),
      .fill_request(l2_fill_request[w]),
      .fill_done(l2_fill_done[w]),
      .done(walker_done[w]),
      .result_retry(walker_retry[w]),
      .result_fault(walker_fault[w]),
      .result_level(walker_level[w]),
      .result_ppn(walker_ppn[w]),
      .result_large(walker_large[w]),
      .result_writable(walker_writable[w]),
      .result_user(walker_user[w]),
      .result_accessed(walker_accessed[w]),
      .result_dirty(walker_dirty[w]),
      .result_from_cache(walker_from_cache[w]),
      .repeat_walk(walker_repeat[w])
    );
  end

  // COUNT_WALKS adds the walk started and every walk repeated from the context entry in a cycle.
  always_comb begin
    event_walks = 4'(walk_start);
    for (int w = 0; w < WALKERS; w++) begin
      event_walks += 4'(walker_repeat[w]);
    end
  end

  // PAGE-WALK CACHE
  mmu_walk_cache u_walk_cache (
    .clk(clk),
    .reset(reset),
    .request(cache_request),
    .request_fill(cache_fill),
    .request_level(cache_level),
    .request_vpn(walker_vpn),
    .request_asid(walker_asid),
    .request_ppn(cache_ppn),
    .request_writable(cache_writable),
    .request_user(cache_user),
    .grant(cache_grant),
    .done(cache_done),
    .hit(cache_hit),
    .hit_level(cache_hit_level),
    .hit_ppn(cache_hit_ppn),
    .hit_writable(cache_hit_writable),
    .hit_user(cache_hit_user),
    .sweep_start(sweep_start),
    .sweep_done(walk_cache_sweep_done)
  );

  // MEMORY PORT
  mmu_memory_port u_memory_port (
    .clk(clk),
    .reset(reset),
    .reset_all(reset_all),
    .request(memory_request),
    .request_address(memory_address),
    .request_cas(memory_cas),
    .request_compare(memory_compare),
    .request_swap(memory_swap),
    .grant(memory_grant),
    .response(memory_response),
    .response_data(memory_data),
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
    .mem_rsp_data(mem_rsp_data)
  );

  // FAULT BUFFER
  mmu_fault_buffer u_fault_buffer (
    .clk(clk),
    .reset(reset),
    .write(fault_write),
    .record(fault_record),
    .full(fault_full),
    .count(fault_count),
    .head(fault_head),
    .pop(fault_pop)
  );

  // DRAIN AND EVENTS
  logic older_walks;

  always_comb begin
    older_walks = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (walker_busy[w] && walker_epoch[w] != epoch) begin
        older_walks = 1'b1;
      end
    end
  end

  assign older_work = older_walks || old_lookups || older_entries || (|old_held) || (|port_old_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_walkers_busy <= 1'b0;
    end else begin
      event_walkers_busy <= &walker_busy;
    end
  end

endmodule
