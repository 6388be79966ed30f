package mmu_reference;

  // CODES
  localparam bit [1:0] CAUSE_NOT_PRESENT = 2'd0;
  localparam bit [1:0] CAUSE_READ_ONLY = 2'd1;
  localparam bit [1:0] CAUSE_PRIVILEGE = 2'd2;

  localparam bit [1:0] INVALIDATE_ALL = 2'd1;
  localparam bit [1:0] INVALIDATE_ASID = 2'd2;
  localparam bit [1:0] INVALIDATE_PAGE = 2'd3;

  // ENTRY BITS
  localparam int BIT_PRESENT = 0;
  localparam int BIT_WRITABLE = 1;
  localparam int BIT_USER = 2;
  localparam int BIT_ACCESSED = 5;
  localparam int BIT_DIRTY = 6;
  localparam int BIT_LARGE = 7;

  localparam bit [63:0] FLAG_PRESENT = 64'h01;
  localparam bit [63:0] FLAG_WRITABLE = 64'h02;
  localparam bit [63:0] FLAG_USER = 64'h04;
  localparam bit [63:0] FLAG_ACCESSED = 64'h20;
  localparam bit [63:0] FLAG_DIRTY = 64'h40;
  localparam bit [63:0] FLAG_LARGE = 64'h80;
  localparam bit [63:0] FLAGS_POINTER = FLAG_PRESENT | FLAG_WRITABLE | FLAG_USER;

  localparam bit [43:0] CONTEXT_TABLE_BYTES = 44'h80000;   // 65,536 ASIDs of 8 bytes

  // REGISTER INTERFACE
  localparam bit [31:0] REGISTER_VERSION = 32'h0001_0005;
  localparam bit [31:0] CONTROL_FIELDS = 32'h0000_0003;       // IRQ_ENABLE, RETRY_IRQ_ENABLE
  localparam int IRQ_RISE_CYCLES = 8;
  localparam int IRQ_FALL_CYCLES = 4;

  // One answer that the reference allows for a request
  typedef struct {
    bit fault;
    bit [1:0] cause;
    int level;                                 // where the walk stopped
    bit [43:0] pa;
    bit has_leaf;
    bit [43:0] leaf_address;
  } outcome_t;

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable in both simulators.
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h5DEECE66, seed};
    if (random_state == 0)
      random_state = 64'h1;
    repeat (4) void'(random_next());
  endfunction

  function automatic bit [63:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    if (bound <= 1)
      return 0;
    return int'(random_next() % bound);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // PHYSICAL MEMORY
  class memory_image;
    bit [63:0] words [bit [40:0]];

    function bit [63:0] read(bit [43:0] address);
      if (words.exists(address[43:3]))
        return words[address[43:3]];
      return 64'h0;
    endfunction

    function void write(bit [43:0] address, bit [63:0] value);
      words[address[43:3]] = value;
    endfunction

    function bit [255:0] read_block(bit [43:0] address);
      bit [255:0] block;
      for (int lane = 0; lane < 4; lane++)
        block[64 * lane +: 64] = read({address[43:5], lane[1:0], 3'b000});
      return block;
    endfunction

    // The returned block is the one before the swap, so success shows as lane == compare.
    function bit [255:0] compare_and_swap(bit [43:0] address, bit [63:0] compare, bit [63:0] swap);
      bit [255:0] block = read_block(address);
      if (read(address) == compare)
        write(address, swap);
      return block;
    endfunction

    function memory_image copy();
      memory_image result = new();
      result.words = words;
      return result;
    endfunction
  endclass

  memory_image memory;

  function automatic memory_image live_memory();
    if (memory == null)
      memory = new();
    return memory;
  endfunction

  // TRANSLATION
  function automatic bit [43:0] context_address(bit [43:0] context_base, bit [15:0] asid);
    return context_base + {25'h0, asid, 3'b000};
  endfunction

  function automatic bit [43:0] entry_address(bit [31:0] table_ppn, bit [47:0] va, int level);
    bit [8:0] index = va[12 + 9 * (level - 1) +: 9];
    return {table_ppn, 12'h000} + {32'h0, index, 3'b000};
  endfunction

  function automatic outcome_t translate(memory_image image, bit [43:0] context_base, bit [15:0] asid,
                                         bit [47:0] va, bit write, bit user);
    outcome_t result;
    bit [63:0] entry;
    bit [31:0] table_ppn;
    bit writable = 1'b1;
    bit user_allowed = 1'b1;

    result = '{fault: 1'b0, cause: 2'd0, level: 0, pa: 44'h0, has_leaf: 1'b0, leaf_address: 44'h0};
    entry = image.read(context_address(context_base, asid));
    if (!entry[BIT_PRESENT]) begin
      result.fault = 1'b1;
      result.cause = CAUSE_NOT_PRESENT;
      result.level = 0;
      return result;
    end
    table_ppn = entry[43:12];

    for (int level = 4; level >= 1; level--) begin
      bit [43:0] address = entry_address(table_ppn, va, level);
      entry = image.read(address);
      if (!entry[BIT_PRESENT]) begin
        result.fault = 1'b1;
        result.cause = CAUSE_NOT_PRESENT;
        result.level = level;
        return result;
      end
      writable &= entry[BIT_WRITABLE];
      user_allowed &= entry[BIT_USER];
      if (level == 1 || (level == 2 && entry[BIT_LARGE])) begin
        result.level = level;
        result.has_leaf = 1'b1;
        result.leaf_address = address;
        if (user && !user_allowed) begin
          result.fault = 1'b1;
          result.cause = CAUSE_PRIVILEGE;
        end else if (write && !writable) begin
          result.fault = 1'b1;
          result.cause = CAUSE_READ_ONLY;
        end else if (level == 2) begin
          result.pa = {entry[43:21], va[20:0]};
        end else begin
          result.pa = {entry[43:12], va[11:0]};
        end
        return result;
      end
      table_ppn = entry[43:12];
    end
    return result;
  endfunction

  // PA that a leaf entry gives for an address, as the walk would form it.
  function automatic bit [43:0] leaf_pa(bit [63:0] entry, int level, bit [47:0] va);
    if (level == 2)
      return {entry[43:21], va[20:0]};
    return {entry[43:12], va[11:0]};
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    if (!outcome.fault)
      return $sformatf("pa %h (level %0d)", outcome.pa, outcome.level);
    return $sformatf("fault cause %0d level %0d", outcome.cause, outcome.level);
  endfunction

  // FAULT-RETRY STATUS
  // STATUS[3] as the pins show it. A retry for a full fault buffer sets it at some edge between its
  // request being taken and its return, and a clear acts at some edge between its write being taken
  // and its response, so the bit is known only outside those windows. Edges are core cycle numbers.
  class fault_retried_rule;
    longint cleared_taken = 0;                 // last clear taken, or the last core reset
    longint cleared_answered = 0;
    longint certain_request = -1;              // latest request whose retry certainly set the bit
    longint possible_edge = -1;                // last edge at which some retry could have set it
    int clears_open = 0;
    int clear_events = 0;

    function void could_set(longint when);
      possible_edge = when;
    endfunction

    function void retried(longint taken);
      if (taken > certain_request)
        certain_request = taken;
    endfunction

    function void clear_begins();
      clears_open++;
      clear_events++;
    endfunction

    // A clear cut off by a register-port reset may or may not have acted.
    function void clear_ends(bit answered, longint taken, longint response);
      clears_open--;
      clear_events++;
      if (answered) begin
        cleared_taken = taken;
        cleared_answered = response;
      end else begin
        certain_request = -1;
      end
    endfunction

    function void core_reset(longint when);
      cleared_taken = when;
      cleared_answered = when;
      certain_request = -1;
      possible_edge = -1;
    endfunction

    // For a read that starts now
    function bit certainly_set();
      return clears_open == 0 && certain_request > cleared_answered;
    endfunction

    // For a read that started with cleared_then in force. The two edges of margin cover the master's
    // own count of the edge that took the clear.
    function bit certainly_clear(longint cleared_then);
      return possible_edge + 2 < cleared_then;
    endfunction

    // For the interrupt, which follows the bit at every edge
    function bit possibly_set();
      return possible_edge >= 0 && possible_edge + 2 >= cleared_taken;
    endfunction
  endclass

  // INTERRUPT ENABLES
  // CONTROL[1:0] as the bench's writes leave them. Each field is unknown while a write to CONTROL is open
  // and after a write that a core reset met, until CONTROL is read again.
  class control_rule;
    bit [1:0] enables = 2'b00;
    bit [1:0] known = 2'b11;
    int writes_open = 0;
    int write_events = 0;

    // Both fields are in byte 0, so wstrb[0] alone decides whether a write reaches them.
    static function bit [1:0] written(bit [1:0] old, bit [31:0] data, bit [3:0] strobe);
      return strobe[0] ? data[1:0] : old;
    endfunction

    function void write_begins();
      writes_open++;
      write_events++;
    endfunction

    function void write_ends(bit performed, bit certain, bit [31:0] data, bit [3:0] strobe);
      writes_open--;
      write_events++;
      if (!certain)
        known = 2'b00;
      else if (performed)
        enables = written(enables, data, strobe);
    endfunction

    function void core_reset();
      enables = 2'b00;
      known = 2'b11;
    endfunction

    // For a read with no write open or ended during it. The value read is kept either way.
    function bit read_agrees(bit [1:0] value);
      bit agrees = ((value ^ enables) & known) == 2'b00;
      enables = value;
      known = 2'b11;
      return agrees;
    endfunction

    function bit may_be_set(int field);
      return writes_open > 0 || !known[field] || enables[field];
    endfunction

    function bit surely_set(int field);
      return writes_open == 0 && known[field] && enables[field];
    endfunction
  endclass

  // INTERRUPT
  // irq_fault is (IRQ_ENABLE and a record held) or (RETRY_IRQ_ENABLE and FAULT_RETRIED), from one axi_clk
  // flop, so STATUS[2] reads the same flop. A record is taken as possible whenever IRQ_ENABLE may be set.
  function automatic bit irq_may_be_high(control_rule control, bit retried_possible);
    return control.may_be_set(0) || (control.may_be_set(1) && retried_possible);
  endfunction

  function automatic bit retry_term_certain(control_rule control, fault_retried_rule retried);
    return control.surely_set(1) && retried.certainly_set();
  endfunction

  // PAGE TABLES
  // Tables are taken from their own region of physical memory, above the context table,
  // so that a walker read outside a live table is recognised as an error.
  class page_tables;
    memory_image image;
    bit [43:0] context_base;
    bit [31:0] next_table_ppn;
    bit live_table [bit [31:0]];
    bit retired_table [bit [31:0]];
    bit asid_used [bit [15:0]];

    function new(memory_image target, bit [43:0] base, bit [31:0] first_table_ppn);
      image = target;
      context_base = base;
      next_table_ppn = first_table_ppn;
    endfunction

    // Bits that a walk must ignore in a pointer entry: A, D, the free bits and bit 7 above level 2.
    function bit [63:0] ignored_bits(int level);
      bit [63:0] bits = random_next() & 64'hFFFF_F000_0000_0F78;
      if (level == 2)
        bits[BIT_LARGE] = 1'b0;
      return bits;
    endfunction

    function bit [31:0] new_table();
      bit [31:0] ppn = next_table_ppn;
      next_table_ppn++;
      live_table[ppn] = 1'b1;
      return ppn;
    endfunction

    function void set_context(bit [15:0] asid);
      bit [63:0] entry = image.read(context_address(context_base, asid));
      asid_used[asid] = 1'b1;
      if (entry[BIT_PRESENT])
        return;
      image.write(context_address(context_base, asid), {20'(random_next()), new_table(), 11'(random_next()), 1'b1});
    endfunction

    function void clear_context(bit [15:0] asid);
      image.write(context_address(context_base, asid), 64'h0);
    endfunction

    // Address of the entry at one level, or 0 when a level above is missing or a leaf.
    function bit [43:0] find_entry(bit [15:0] asid, bit [47:0] va, int level);
      bit [63:0] entry = image.read(context_address(context_base, asid));
      if (!entry[BIT_PRESENT])
        return 44'h0;
      for (int above = 4; above > level; above--) begin
        entry = image.read(entry_address(entry[43:12], va, above));
        if (!entry[BIT_PRESENT] || (above == 2 && entry[BIT_LARGE]))
          return 44'h0;
      end
      return entry_address(entry[43:12], va, level);
    endfunction

    // Make the tables down to the one that holds the entry of the given level.
    function bit [43:0] make_path(bit [15:0] asid, bit [47:0] va, int level);
      bit [63:0] entry;
      set_context(asid);
      entry = image.read(context_address(context_base, asid));
      for (int above = 4; above > level; above--) begin
        bit [43:0] address = entry_address(entry[43:12], va, above);
        bit [63:0] next = image.read(address);
        if (!next[BIT_PRESENT] || (above == 2 && next[BIT_LARGE])) begin
          next = {20'h0, new_table(), 12'h000} | FLAGS_POINTER | ignored_bits(above);
          image.write(address, next);
        end
        entry = next;
      end
      return entry_address(entry[43:12], va, level);
    endfunction

    function bit [43:0] map_small(bit [15:0] asid, bit [47:0] va, bit [31:0] ppn, bit [63:0] flags);
      bit [43:0] address = make_path(asid, va, 1);
      image.write(address, {20'h0, ppn, 12'h000} | flags | FLAG_PRESENT);
      return address;
    endfunction

    function bit [43:0] map_large(bit [15:0] asid, bit [47:0] va, bit [31:0] ppn, bit [63:0] flags);
      bit [43:0] address = make_path(asid, va, 2);
      image.write(address, {20'h0, ppn[31:9], 21'h0} | flags | FLAG_PRESENT | FLAG_LARGE);
      return address;
    endfunction

    function bit [63:0] read_entry(bit [15:0] asid, bit [47:0] va, int level);
      bit [43:0] address = find_entry(asid, va, level);
      if (address == 0)
        return 64'h0;
      return image.read(address);
    endfunction

    function void write_entry(bit [15:0] asid, bit [47:0] va, int level, bit [63:0] value);
      bit [43:0] address = find_entry(asid, va, level);
      if (address != 0)
        image.write(address, value);
    endfunction

    function void retire_table(bit [31:0] ppn);
      if (live_table.exists(ppn)) begin
        live_table.delete(ppn);
        retired_table[ppn] = 1'b1;
      end
    endfunction

    function void forget_retired();
      retired_table.delete();
    endfunction

    function void mirror_contexts(bit [43:0] base);
      foreach (asid_used[asid])
        image.write(context_address(base, asid), image.read(context_address(context_base, asid)));
    endfunction

    function bit is_live(bit [43:0] address);
      return live_table.exists(address[43:12]);
    endfunction

    function bit is_table(bit [43:0] address);
      return live_table.exists(address[43:12]) || retired_table.exists(address[43:12]);
    endfunction
  endclass

endpackage
