// Page-table walker: one walk from the context entry or the deepest page-walk cache hit to the leaf.
module mmu_walker
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic epoch,
  input  logic [PPN_BITS-1:0] context_base,

  // START
  input  logic start,
  input  logic [VPN_BITS-1:0] start_vpn,
  input  logic [ASID_BITS-1:0] start_asid,
  output logic busy,
  output logic free,                          // may take a start in this cycle
  output logic walking,
  output logic [VPN_BITS-1:0] vpn,
  output logic [ASID_BITS-1:0] asid,
  output logic walk_epoch,

  // WAITING REQUESTS
  input  logic need_read_supervisor,
  input  logic need_read_user,
  input  logic need_write_supervisor,
  input  logic need_write_user,
  input  logic release_walk,                  // no request waited on this walk in the last cycle

  // PAGE-WALK CACHE
  output logic cache_request,
  output logic cache_fill,
  output logic [2:0] cache_level,
  output logic [PPN_BITS-1:0] cache_ppn,
  output logic cache_writable,
  output logic cache_user,
  input  logic cache_grant,
  input  logic cache_done,
  input  logic cache_hit,
  input  logic [2:0] cache_hit_level,
  input  logic [PPN_BITS-1:0] cache_hit_ppn,
  input  logic cache_hit_writable,
  input  logic cache_hit_user,

  // MEMORY
  output logic memory_request,
  output logic [PA_BITS-1:0] memory_address,
  output logic memory_cas,
  output logic [63:0] memory_compare,
  output logic [63:0] memory_swap,
  input  logic memory_grant,
  input  logic memory_response,
  input  logic [63:0] memory_data,

  // SECOND-LEVEL FILL
  output logic fill_request,
  input  logic fill_done,

  // RESULT, held while done
  output logic done,
  output logic result_retry,
  output logic result_fault,
  output logic [2:0] result_level,
  output logic [PPN_BITS-1:0] result_ppn,
  output logic result_large,
  output logic result_writable,
  output logic result_user,
  output logic result_accessed,
  output logic result_dirty,
  output logic result_from_cache,
  output logic repeat_walk                     // the walk starts again from the context entry
);

  // Entry bits
  localparam int BIT_PRESENT = 0;
  localparam int BIT_WRITABLE = 1;
  localparam int BIT_USER = 2;
  localparam int BIT_ACCESSED = 5;
  localparam int BIT_DIRTY = 6;
  localparam int BIT_LARGE = 7;

  typedef enum logic [3:0] {
    IDLE,
    PROBE,
    PROBE_WAIT,
    READ,
    READ_WAIT,
    STORE,
    STORE_WAIT,
    CHECK,
    SWAP,
    SWAP_WAIT,
    DONE
  } state_t;

  state_t state;
  logic [2:0] level;                          // 0 is the context entry
  logic [PPN_BITS-1:0] table_ppn;
  logic upper_writable;                       // AND over the levels above
  logic upper_user;
  logic [63:0] entry;
  logic [63:0] swap;
  logic from_cache;
  logic fill_pending;
  logic stale;

  assign stale = walk_epoch != epoch;

  // ADDRESS OF THE NEXT READ
  logic [8:0] index;

  always_comb begin
    case (level)
      3'd4: index = vpn[35:27];
      3'd3: index = vpn[26:18];
      3'd2: index = vpn[17:9];
      default: index = vpn[8:0];
    endcase
    if (level == 3'd0) begin
      memory_address = {context_base, 12'd0} + PA_BITS'({asid, 3'd0});
    end else begin
      memory_address = {table_ppn, index, 3'd0};
    end
  end

  // RESPONSE DECODE
  logic present;
  logic leaf;
  logic next_writable;
  logic next_user;

  assign present = memory_data[BIT_PRESENT];
  assign leaf = level == 3'd1 || (level == 3'd2 && memory_data[BIT_LARGE]);
  assign next_writable = upper_writable && memory_data[BIT_WRITABLE];
  assign next_user = upper_user && memory_data[BIT_USER];

  // LEAF CHECK
  // One compare-and-swap sets all that the waiting requests need. A fault seen
  // through cached upper levels is not trusted: the walk is repeated from the
  // context entry, because those levels may have changed since they were cached.
  logic leaf_writable;
  logic leaf_user;
  logic would_fault;
  logic passes;
  logic need_dirty;
  logic swap_needed;

  assign leaf_writable = upper_writable && entry[BIT_WRITABLE];
  assign leaf_user = upper_user && entry[BIT_USER];
  assign would_fault = ((need_read_user || need_write_user) && !leaf_user)
                    || ((need_write_supervisor || need_write_user) && !leaf_writable);
  assign need_dirty = leaf_writable && (need_write_supervisor || (need_write_user && leaf_user));
  assign passes = need_read_supervisor || (need_read_user && leaf_user) || need_dirty;
  assign swap_needed = passes && (!entry[BIT_ACCESSED] || (need_dirty && !entry[BIT_DIRTY]));

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      fill_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PROBE;
          end
        end
        PROBE: begin
          if (cache_grant) begin
            state <= PROBE_WAIT;
          end else if (stale) begin
            state <= DONE;
          end
        end
        PROBE_WAIT: begin
          if (cache_done) begin
            state <= stale ? DONE : READ;
          end
        end
        READ: begin
          if (memory_grant) begin
            state <= READ_WAIT;
          end else if (stale) begin
            state <= DONE;
          end
        end
        READ_WAIT: begin
          if (memory_response) begin
            if (stale || (!present && !(from_cache && level != 3'd0))) begin
              state <= DONE;
            end else if (!present || level == 3'd0) begin
              state <= READ;
            end else if (leaf) begin
              state <= CHECK;
            end else begin
              state <= STORE;
            end
          end
        end
        STORE: begin
          if (cache_grant) begin
            state <= STORE_WAIT;
          end else if (stale) begin
            state <= DONE;
          end
        end
        STORE_WAIT: begin
          if (cache_done) begin
            state <= READ;
          end
        end
        CHECK: begin
          if (stale) begin
            state <= DONE;
          end else if (would_fault && from_cache) begin
            state <= READ;
          end else if (swap_needed) begin
            state <= SWAP;
          end else begin
            state <= DONE;
            fill_pending <= entry[BIT_ACCESSED];
          end
        end
        SWAP: begin
          if (memory_grant) begin
            state <= SWAP_WAIT;
          end else if (stale) begin
            state <= DONE;
          end
        end
        SWAP_WAIT: begin
          if (memory_response) begin
            if (stale) begin
              state <= DONE;
            end else if (memory_data == entry) begin
              state <= DONE;
              fill_pending <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end
        DONE: begin
          if (fill_done) begin
            fill_pending <= 1'b0;
          end
          if (release_walk && !fill_pending) begin
            state <= start ? PROBE : IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // WALK DATA
  always_ff @(posedge clk) begin
    case (state)
      IDLE, DONE: begin
        if (start) begin
          vpn <= start_vpn;
          asid <= start_asid;
          walk_epoch <= epoch;
          from_cache <= 1'b0;
          result_retry <= 1'b0;
          result_fault <= 1'b0;
        end
      end
      PROBE: begin
        result_retry <= stale;
      end
      PROBE_WAIT: begin
        result_retry <= stale;
        if (cache_done) begin
          from_cache <= cache_hit;
          upper_writable <= !cache_hit || cache_hit_writable;
          upper_user <= !cache_hit || cache_hit_user;
          level <= cache_hit ? cache_hit_level - 3'd1 : 3'd0;
          table_ppn <= cache_hit_ppn;
        end
      end
      READ, STORE, SWAP: begin
        result_retry <= stale;
        if (state == STORE && cache_grant) begin
          level <= level - 3'd1;
        end
      end
      READ_WAIT: begin
        result_retry <= stale;
        if (memory_response) begin
          result_level <= level;
          entry <= memory_data;
          if (!present && from_cache && level != 3'd0) begin
            from_cache <= 1'b0;
            level <= 3'd0;
          end else if (!present) begin
            result_fault <= 1'b1;
          end else if (level == 3'd0) begin
            level <= 3'd4;
            table_ppn <= memory_data[43:12];
            upper_writable <= 1'b1;
            upper_user <= 1'b1;
          end else if (!leaf) begin
            table_ppn <= memory_data[43:12];
            upper_writable <= next_writable;
            upper_user <= next_user;
          end
        end
      end
      CHECK: begin
        result_retry <= stale;
        swap <= entry | 64'(1 << BIT_ACCESSED) | (64'(need_dirty) << BIT_DIRTY);
        if (would_fault && from_cache) begin
          from_cache <= 1'b0;
          level <= 3'd0;
        end
      end
      SWAP_WAIT: begin
        result_retry <= stale;
        if (memory_response && memory_data == entry) begin
          entry <= swap;
        end
      end
      default: begin
      end
    endcase
  end

  // OUTPUTS
  // A released walk hands its walker straight to the next start, so a walker
  // that is needed again never spends a cycle idle.
  assign busy = state != IDLE;
  assign free = state == IDLE || (state == DONE && release_walk && !fill_pending);
  assign walking = state != IDLE && state != DONE;
  assign done = state == DONE;

  // An old walk asks for nothing once the epoch has moved on, so no read,
  // swap or walk-cache fill of it starts after T. The next step answers retry.
  assign cache_request = (state == PROBE || state == STORE) && !stale;
  assign cache_fill = state == STORE;
  assign cache_level = level;
  assign cache_ppn = table_ppn;
  assign cache_writable = upper_writable;
  assign cache_user = upper_user;

  assign memory_request = (state == READ || state == SWAP) && !stale;
  assign memory_cas = state == SWAP;
  assign memory_compare = entry;
  assign memory_swap = swap;

  assign fill_request = state == DONE && fill_pending;

  assign result_large = result_level == 3'd2;
  assign result_ppn = result_large ? {entry[43:21], vpn[8:0]} : entry[43:12];
  assign result_writable = upper_writable && entry[BIT_WRITABLE];
  assign result_user = upper_user && entry[BIT_USER];
  assign result_accessed = entry[BIT_ACCESSED];
  assign result_dirty = entry[BIT_DIRTY];
  assign result_from_cache = from_cache;

  // A walk through cached levels is repeated in full when the entry that it read is not present
  // or its leaf would fault.
  assign repeat_walk = (state == READ_WAIT && memory_response && !stale && !present && from_cache && level != 3'd0)
                     || (state == CHECK && !stale && would_fault && from_cache);

endmodule
