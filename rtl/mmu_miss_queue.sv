// Miss queue: 32 requests that wait on walks, with walk merge, per-port fault order and replay.
module mmu_miss_queue
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic epoch,
  input  logic sweeping,

  // SECOND-LEVEL RESULT STAGE
  input  logic result_valid,
  input  logic result_deferred,
  input  logic result_replay,
  input  logic [4:0] result_index,
  input  request_t result_request,
  input  logic [1:0] result_port,
  input  logic result_epoch,
  input  logic result_hit,
  input  logic [PA_BITS-1:0] result_pa,
  input  entry_t result_entry,

  // WALKERS
  input  logic [WALKERS-1:0] walker_free,
  input  logic [WALKERS-1:0] walker_walking,
  input  logic [WALKERS-1:0] walker_epoch,
  input  logic [VPN_BITS-1:0] walker_vpn [WALKERS],
  input  logic [ASID_BITS-1:0] walker_asid [WALKERS],
  input  logic [WALKERS-1:0] walker_done,
  input  logic [WALKERS-1:0] walker_retry,
  input  logic [WALKERS-1:0] walker_fault,
  input  logic [2:0] walker_level [WALKERS],
  input  logic [PPN_BITS-1:0] walker_ppn [WALKERS],
  input  logic [WALKERS-1:0] walker_large,
  input  logic [WALKERS-1:0] walker_writable,
  input  logic [WALKERS-1:0] walker_user,
  input  logic [WALKERS-1:0] walker_accessed,
  input  logic [WALKERS-1:0] walker_dirty,
  input  logic [WALKERS-1:0] walker_from_cache,
  output logic [WALKERS-1:0] walker_start,
  output logic [VPN_BITS-1:0] start_vpn,
  output logic [ASID_BITS-1:0] start_asid,
  output logic [WALKERS-1:0] walker_release,
  output logic [WALKERS-1:0] need_read_supervisor,
  output logic [WALKERS-1:0] need_read_user,
  output logic [WALKERS-1:0] need_write_supervisor,
  output logic [WALKERS-1:0] need_write_user,

  // REPLAY SLOT
  output logic replay_valid,
  output request_t replay_request,
  output logic [1:0] replay_port,
  output logic [4:0] replay_index,
  input  logic replay_grant,

  // ANSWERS
  input  logic [PORTS-1:0] drain_credit,
  output logic [PORTS-1:0] drain_wants,
  output logic [PORTS-1:0] drain_pending,
  output logic [PORTS-1:0] sweep_room,
  output logic [PORTS-1:0] lookup_push,
  output response_t lookup_response,
  output logic lookup_epoch,
  output logic [PORTS-1:0] drain_push,
  output response_t drain_response,
  output logic drain_epoch,

  // MICRO-TLB FILL
  output logic [PORTS-1:0] fill_valid,
  output entry_t fill_entry,
  output logic fill_epoch,

  // FAULTS
  output logic fault_write,
  output logic fault_retried,
  output fault_record_t fault_record,
  input  logic fault_full,

  output logic older_entries,
  output logic event_walk_start
);

  localparam int ENTRIES = MISS_QUEUE_ENTRIES;
  localparam int PAYLOAD_BITS = 80;

  typedef enum logic [2:0] {
    FREE,
    REPLAY,                                   // needs a lookup, and a walk if it misses
    LOOKUP,                                   // in the replay slot or the lookup pipeline
    PENDING,                                  // missed in this epoch, needs only a walker
    STARTING,                                 // in the start slot
    WAIT,                                     // waits on its walker
    READY,                                    // answer known
    DRAINING                                  // answer being sent
  } state_t;

  typedef struct packed {
    logic [VA_BITS-1:0] va;
    logic [ASID_BITS-1:0] asid;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] port;
    logic write;
    logic user;
  } payload_t;

  // ENTRY STATE
  state_t state [ENTRIES];
  logic [2:0] walker [ENTRIES];
  logic [1:0] outcome [ENTRIES];
  logic [1:0] cause [ENTRIES];
  logic [2:0] level [ENTRIES];
  logic [ENTRIES-1:0] answer_epoch;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] user;
  logic [1:0] port [ENTRIES];
  logic [5:0] sequence_number [ENTRIES];

  // Fault order is kept by a sequence number per port: only the entry that
  // carries its port's oldest live number may write a fault record.
  logic [5:0] head [PORTS];
  logic [5:0] tail [PORTS];
  logic [PORTS-1:0] window_full;

  // PAYLOAD STORAGE
  logic payload_write;
  logic [4:0] payload_write_index;
  payload_t payload_in;
  logic [91:0] payload_in_bits;
  logic payload_read;
  logic [4:0] payload_read_index;
  // The top twelve bits of the second word are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [91:0] payload_out_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  payload_t payload_out;

  assign payload_in_bits = {12'd0, payload_in};
  assign payload_out = payload_out_bits[PAYLOAD_BITS-1:0];

  mmu_regfile_32x46 u_payload_low (
    .clk(clk),
    .read_enable(payload_read),
    .read_address(payload_read_index),
    .read_data(payload_out_bits[45:0]),
    .write_enable(payload_write),
    .write_address(payload_write_index),
    .write_data(payload_in_bits[45:0]),
    .write_mask({46{1'b1}})
  );

  mmu_regfile_32x46 u_payload_high (
    .clk(clk),
    .read_enable(payload_read),
    .read_address(payload_read_index),
    .read_data(payload_out_bits[91:46]),
    .write_enable(payload_write),
    .write_address(payload_write_index),
    .write_data(payload_in_bits[91:46]),
    .write_mask({46{1'b1}})
  );

  // FREE ENTRY AND FREE WALKER
  logic free_any;
  logic [4:0] free_index;
  logic walker_free_any;
  logic [2:0] free_walker;

  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (state[i] == FREE) begin
        free_any = 1'b1;
        free_index = 5'(i);
      end
    end
    walker_free_any = 1'b0;
    free_walker = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (walker_free[w]) begin
        walker_free_any = 1'b1;
        free_walker = 3'(w);
      end
    end
  end

  // START SLOT
  // A pending entry waits here with its page until it joins a walk or a walker
  // frees, so its walk starts without a second lookup.
  logic slot_valid;
  logic [4:0] slot_index;
  logic [VPN_BITS-1:0] slot_vpn;
  logic [ASID_BITS-1:0] slot_asid;

  // WALK MERGE
  // The slot and the result stage share one start a cycle. The walker registers
  // are written at the start edge, so later checks see the new walk, and a
  // result in the same cycle as a slot start compares with the slot itself.
  logic [WALKERS-1:0] merge;
  logic merge_any;
  logic [2:0] merge_walker;
  logic [WALKERS-1:0] slot_merge;
  logic slot_merge_any;
  logic [2:0] slot_merge_walker;
  logic slot_same_page;

  always_comb begin
    merge_any = 1'b0;
    merge_walker = '0;
    slot_merge_any = 1'b0;
    slot_merge_walker = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      merge[w] = walker_walking[w]
              && walker_epoch[w] == epoch
              && walker_vpn[w] == result_request.va[47:12]
              && walker_asid[w] == result_request.asid;
      slot_merge[w] = walker_walking[w]
                   && walker_epoch[w] == epoch
                   && walker_vpn[w] == slot_vpn
                   && walker_asid[w] == slot_asid;
      if (merge[w]) begin
        merge_any = 1'b1;
        merge_walker = 3'(w);
      end
      if (slot_merge[w]) begin
        slot_merge_any = 1'b1;
        slot_merge_walker = 3'(w);
      end
    end
  end

  assign slot_same_page = slot_vpn == result_request.va[47:12] && slot_asid == result_request.asid;

  // SLOT START
  logic slot_join;
  logic slot_start;

  assign slot_join = slot_valid && !sweeping && slot_merge_any;
  assign slot_start = slot_valid && !sweeping && !slot_merge_any && walker_free_any;

  // RESULT STAGE DECISION
  logic translate;
  logic place;
  logic refuse;
  logic allocate;
  logic [4:0] place_index;
  state_t place_state;
  logic [2:0] place_walker;
  logic start_walk;

  assign translate = result_valid && result_hit;
  assign place = result_valid && !result_hit && (result_replay || (free_any && !window_full[result_port]));
  assign refuse = result_valid && !result_hit && !result_replay && (!free_any || window_full[result_port]);
  assign allocate = place && !result_replay;
  assign place_index = result_replay ? result_index : free_index;

  // A miss that finds no walker is pending. The start bus belongs to the slot
  // whenever it holds an entry, so the bus select comes from a register.
  always_comb begin
    place_state = REPLAY;
    place_walker = free_walker;
    start_walk = 1'b0;
    if (!result_deferred && !sweeping) begin
      place_state = PENDING;
      if (merge_any) begin
        place_state = WAIT;
        place_walker = merge_walker;
      end else if (slot_start && slot_same_page) begin
        place_state = WAIT;
      end else if (walker_free_any && !slot_valid) begin
        place_state = WAIT;
        start_walk = place;
      end
    end
  end

  always_comb begin
    walker_start = '0;
    walker_start[free_walker] = start_walk || slot_start;
  end

  assign start_vpn = slot_valid ? slot_vpn : result_request.va[47:12];
  assign start_asid = slot_valid ? slot_asid : result_request.asid;
  assign event_walk_start = start_walk || slot_start;

  assign payload_write = allocate;
  assign payload_write_index = free_index;
  assign payload_in.va = result_request.va;
  assign payload_in.asid = result_request.asid;
  assign payload_in.tag = result_request.tag;
  assign payload_in.port = result_port;
  assign payload_in.write = result_request.write;
  assign payload_in.user = result_request.user;

  always_comb begin
    lookup_push = '0;
    lookup_push[result_port] = translate || refuse;
    lookup_response.outcome = translate ? OUTCOME_TRANSLATED : OUTCOME_RETRY;
    lookup_response.cause = CAUSE_NOT_PRESENT;
    lookup_response.tag = result_request.tag;
    lookup_response.write = result_request.write;
    lookup_response.pa = translate ? result_pa : '0;
  end

  assign lookup_epoch = result_epoch;

  // WALK RESULTS
  // Each waiting entry checks the walk's result with its own access type. One
  // that still fails keeps its place and age and needs another walk; so does a
  // fault seen through cached upper levels.
  state_t checked_state [ENTRIES];
  logic [1:0] checked_outcome [ENTRIES];
  logic [1:0] checked_cause [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [2:0] w;
      logic privilege;
      logic read_only;
      w = walker[i];
      privilege = user[i] && !walker_user[w];
      read_only = write[i] && !walker_writable[w];
      checked_state[i] = READY;
      checked_outcome[i] = OUTCOME_FAULT;
      checked_cause[i] = CAUSE_NOT_PRESENT;
      if (walker_retry[w]) begin
        checked_outcome[i] = OUTCOME_RETRY;
      end else if (walker_fault[w] || privilege || read_only) begin
        checked_state[i] = walker_from_cache[w] ? REPLAY : READY;
        checked_cause[i] = walker_fault[w] ? CAUSE_NOT_PRESENT : privilege ? CAUSE_PRIVILEGE : CAUSE_READ_ONLY;
      end else if (!walker_accessed[w] || (write[i] && !walker_dirty[w])) begin
        checked_state[i] = REPLAY;
      end else begin
        checked_outcome[i] = OUTCOME_TRANSLATED;
      end
    end
  end

  // DRAIN SELECTION
  // While the fault buffer is full a fault leaves as a retry and writes no
  // record, so it need not wait for the older entries of its port. The drain
  // stage checks the order again and records only a fault that is in order.
  logic [ENTRIES-1:0] answerable;
  logic [ENTRIES-1:0] eligible;
  logic drain_select;
  logic [4:0] drain_choice;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      answerable[i] = state[i] == READY && (outcome[i] != OUTCOME_FAULT || sequence_number[i] == head[port[i]] || fault_full);
      eligible[i] = answerable[i] && drain_credit[port[i]];
    end
    drain_select = 1'b0;
    drain_choice = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        drain_select = 1'b1;
        drain_choice = 5'(i);
      end
    end
  end

  // FETCH
  // One pick a cycle reads the payload of a replaying entry into the replay
  // slot or of a pending entry into the start slot. The fetch takes the
  // register-file read port before a drain does, at most every other cycle.
  logic fetch_select;
  logic [4:0] fetch_choice;
  logic fetching;
  logic fetch_to_slot;
  logic [4:0] fetch_index;
  logic fetch_any;
  logic drain_take;

  // Entries above the last one fetched come first, so that no entry waits
  // behind lower entries that keep coming back to replay.
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] fetch_wanted;
  logic [ENTRIES-1:0] fetch_after;            // entries above the last fetch
  logic [ENTRIES-1:0] wanted_after;
  logic [4:0] after_choice;
  logic [4:0] any_choice;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending[i] = state[i] == PENDING;
      fetch_wanted[i] = (state[i] == REPLAY && !replay_valid) || (pending[i] && !slot_valid);
    end
    wanted_after = fetch_wanted & fetch_after;
    after_choice = '0;
    any_choice = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (wanted_after[i]) begin
        after_choice = 5'(i);
      end
      if (fetch_wanted[i]) begin
        any_choice = 5'(i);
      end
    end
    fetch_any = |fetch_wanted;
    fetch_choice = |wanted_after ? after_choice : any_choice;
  end

  assign fetch_select = fetch_any && !fetching && !sweeping;
  assign drain_take = drain_select && !fetch_select;
  assign payload_read = fetch_select || drain_take;
  assign payload_read_index = fetch_select ? fetch_choice : drain_choice;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetching <= 1'b0;
      replay_valid <= 1'b0;
      slot_valid <= 1'b0;
      fetch_after <= '0;
    end else begin
      fetching <= fetch_select;
      if (fetch_select) begin
        for (int i = 0; i < ENTRIES; i++) begin
          fetch_after[i] <= 5'(i) > fetch_choice;
        end
      end
      if (fetching && !fetch_to_slot) begin
        replay_valid <= 1'b1;
      end else if (replay_grant) begin
        replay_valid <= 1'b0;
      end
      if (fetching && fetch_to_slot && !sweeping) begin
        slot_valid <= 1'b1;
      end else if (slot_join || slot_start || sweeping) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_select) begin
      fetch_index <= fetch_choice;
      fetch_to_slot <= pending[fetch_choice];
    end
    if (fetching && fetch_to_slot) begin
      slot_index <= fetch_index;
      slot_vpn <= payload_out.va[47:12];
      slot_asid <= payload_out.asid;
    end
    if (fetching && !fetch_to_slot) begin
      replay_index <= fetch_index;
      replay_request.va <= payload_out.va;
      replay_request.asid <= payload_out.asid;
      replay_request.tag <= payload_out.tag;
      replay_request.write <= payload_out.write;
      replay_request.user <= payload_out.user;
      replay_port <= payload_out.port;
    end
  end

  // DRAIN STAGE
  logic drain_valid;
  logic [4:0] drain_index;
  logic [1:0] drain_outcome;
  logic [1:0] drain_cause;
  logic [2:0] drain_level;
  logic [2:0] drain_walker;
  logic drain_fault;
  logic drain_in_order;
  logic [1:0] drain_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_take;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      drain_index <= drain_choice;
      drain_outcome <= outcome[drain_choice];
      drain_cause <= cause[drain_choice];
      drain_level <= level[drain_choice];
      drain_walker <= walker[drain_choice];
      drain_epoch <= answer_epoch[drain_choice];
      drain_port <= port[drain_choice];
    end
  end

  always_comb begin
    drain_pending = '0;
    drain_pending[drain_port] = drain_valid;
    drain_push = '0;
    drain_push[drain_port] = drain_valid;
  end

  // A fault that finds the fault buffer full is answered with retry and leaves no record.
  assign drain_in_order = sequence_number[drain_index] == head[drain_port];
  assign drain_fault = drain_outcome == OUTCOME_FAULT && drain_in_order && !fault_full;
  assign fault_write = drain_valid && drain_fault;
  // A fault answered with retry and no record: it was drained because the fault buffer was full.
  assign fault_retried = drain_valid && drain_outcome == OUTCOME_FAULT && !drain_fault;

  always_comb begin
    drain_response.outcome = drain_outcome == OUTCOME_FAULT && !drain_fault ? OUTCOME_RETRY : drain_outcome;
    drain_response.cause = drain_fault ? drain_cause : CAUSE_NOT_PRESENT;
    drain_response.tag = payload_out.tag;
    drain_response.write = payload_out.write;
    drain_response.pa = drain_outcome == OUTCOME_TRANSLATED ? {walker_ppn[drain_walker], payload_out.va[11:0]} : '0;
  end

  always_comb begin
    fault_record = '0;
    fault_record.va = payload_out.va;
    fault_record.asid = payload_out.asid;
    fault_record.level = drain_level;
    fault_record.cause = drain_cause;
    fault_record.user = payload_out.user;
    fault_record.write = payload_out.write;
    fault_record.port = payload_out.port;
    fault_record.tag = payload_out.tag;
  end

  // MICRO-TLB FILL
  // A drained walk result and a lookup hit may both fill in one cycle. The walk
  // wins because its entry may carry a dirty bit it has just set. The lookup's
  // fill is dropped, which costs only a later miss.
  logic drain_translated;

  assign drain_translated = drain_valid && drain_outcome == OUTCOME_TRANSLATED;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= '0;
      if (drain_translated) begin
        fill_valid[drain_port] <= 1'b1;
      end else if (translate) begin
        fill_valid[result_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_translated) begin
      fill_entry <= {payload_out.asid, payload_out.va[47:12], walker_large[drain_walker], walker_ppn[drain_walker],
                     walker_writable[drain_walker], walker_user[drain_walker], walker_dirty[drain_walker]};
      fill_epoch <= drain_epoch;
    end else begin
      fill_entry <= result_entry;
      fill_epoch <= result_epoch;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i] <= FREE;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (place && place_index == 5'(i)) begin
          state[i] <= place_state;
        end else if (translate && result_replay && result_index == 5'(i)) begin
          state[i] <= FREE;
        end else if (state[i] == WAIT && walker_done[walker[i]]) begin
          state[i] <= checked_state[i];
        end else if (drain_valid && drain_index == 5'(i)) begin
          state[i] <= FREE;
        end else if ((state[i] == PENDING || state[i] == STARTING) && sweeping) begin
          state[i] <= REPLAY;
        end else if ((slot_join || slot_start) && slot_index == 5'(i)) begin
          state[i] <= WAIT;
        end else if (fetch_select && fetch_choice == 5'(i)) begin
          state[i] <= pending[i] ? STARTING : LOOKUP;
        end else if (drain_take && drain_choice == 5'(i)) begin
          state[i] <= DRAINING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (place && place_index == 5'(i)) begin
        walker[i] <= place_walker;
      end
      if ((slot_join || slot_start) && slot_index == 5'(i)) begin
        walker[i] <= slot_join ? slot_merge_walker : free_walker;
      end
      if (state[i] == WAIT && walker_done[walker[i]]) begin
        outcome[i] <= checked_outcome[i];
        cause[i] <= checked_cause[i];
        level[i] <= walker_level[walker[i]];
        answer_epoch[i] <= walker_epoch[walker[i]];
      end
      if (allocate && free_index == 5'(i)) begin
        write[i] <= result_request.write;
        user[i] <= result_request.user;
        port[i] <= result_port;
        sequence_number[i] <= tail[result_port];
      end
    end
  end

  // PORT ORDER
  // A port keeps at most 32 numbers between its head and tail, so that no
  // number is reused while an entry that carries it still waits. A new miss
  // beyond that is answered with retry, like one that finds the queue full.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      window_full[p] = tail[p] - head[p] >= 6'd32;
    end
  end

  // SWEEP ADMISSION
  // A lookup admitted during a sweep reads nothing, so it must find an entry
  // and a number when its result comes. Up to three lookups ahead of it in the
  // pipeline may take theirs first. A port is therefore admitted only while
  // four entries are free and its window has room for four numbers, and
  // otherwise its misses wait in the port.
  logic [5:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + 6'(state[i] == FREE);
    end
    for (int p = 0; p < PORTS; p++) begin
      sweep_room[p] = !sweeping || (free_count >= 6'd4 && 6'(tail[p] - head[p]) <= 6'd28);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        head[p] <= '0;
        tail[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic live;
        live = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
          if (state[i] != FREE && port[i] == 2'(p) && sequence_number[i] == head[p]) begin
            live = 1'b1;
          end
        end
        if (head[p] != tail[p] && !live) begin
          head[p] <= head[p] + 6'd1;
        end
        if (allocate && result_port == 2'(p)) begin
          tail[p] <= tail[p] + 6'd1;
        end
      end
    end
  end

  // WALKER BOOKKEEPING
  // The release is registered to keep the entry scan out of the start path.
  // No request attaches to a walk once it is done, so the late copy is safe.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      logic attached;
      attached = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (walker[i] == 3'(w)
            && (state[i] == WAIT || ((state[i] == READY || state[i] == DRAINING) && outcome[i] == OUTCOME_TRANSLATED))) begin
          attached = 1'b1;
        end
      end
      walker_release[w] <= !attached;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      logic read_supervisor;
      logic read_user;
      logic write_supervisor;
      logic write_user;
      read_supervisor = 1'b0;
      read_user = 1'b0;
      write_supervisor = 1'b0;
      write_user = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (state[i] == WAIT && walker[i] == 3'(w)) begin
          read_supervisor = read_supervisor || (!write[i] && !user[i]);
          read_user = read_user || (!write[i] && user[i]);
          write_supervisor = write_supervisor || (write[i] && !user[i]);
          write_user = write_user || (write[i] && user[i]);
        end
      end
      need_read_supervisor[w] <= read_supervisor;
      need_read_user[w] <= read_user;
      need_write_supervisor[w] <= write_supervisor;
      need_write_user[w] <= write_user;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_wants <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic wanted;
        wanted = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
          if (answerable[i] && port[i] == 2'(p)) begin
            wanted = 1'b1;
          end
        end
        drain_wants[p] <= wanted;
      end
    end
  end

  always_comb begin
    older_entries = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if ((state[i] == READY || state[i] == DRAINING) && answer_epoch[i] != epoch) begin
        older_entries = 1'b1;
      end
    end
  end

endmodule
