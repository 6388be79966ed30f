// Second-level TLB of the large-TLB derivative: four ways of 512 sets in two banks of SRAM, with
// its lookup, fill and sweep pipeline. VA[20] is the bank, VA[19:12] the set within the bank and
// VA[47:21] the tag. Lookups and fills enable only their bank; sweeps read and write both banks at
// each set address together, so that a sweep takes as long as in the 1,024-entry unit.
module mmu_l2_tlb
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic epoch,
  input  logic sweeping,                      // lookups pass without reading the SRAM

  // LOOKUPS
  input  logic lookup_valid,
  input  request_t lookup_request,
  input  logic [1:0] lookup_port,
  input  logic lookup_replay,
  input  logic [4:0] lookup_index,
  output logic lookup_enable,

  // FILLS FROM WALKERS
  input  logic [WALKERS-1:0] fill_request,
  input  logic [VPN_BITS-1:0] fill_vpn [WALKERS],
  input  logic [ASID_BITS-1:0] fill_asid [WALKERS],
  input  logic [PPN_BITS-1:0] fill_ppn [WALKERS],
  input  logic [WALKERS-1:0] fill_large,
  input  logic [WALKERS-1:0] fill_writable,
  input  logic [WALKERS-1:0] fill_user,
  input  logic [WALKERS-1:0] fill_dirty,
  input  logic [WALKERS-1:0] fill_epoch,
  output logic [WALKERS-1:0] fill_done,

  // SWEEP
  input  logic sweep_start,
  input  logic [1:0] sweep_command,
  input  logic [ASID_BITS-1:0] sweep_asid,
  input  logic [VPN_BITS-1:0] sweep_vpn,
  output logic sweep_done,

  // RESULT STAGE
  output logic result_valid,
  output logic result_deferred,
  output logic result_replay,
  output logic [4:0] result_index,
  output request_t result_request,
  output logic [1:0] result_port,
  output logic result_epoch,
  output logic result_hit,                    // hit that passes the request's own check
  output logic [PA_BITS-1:0] result_pa,
  output entry_t result_entry,

  // IN FLIGHT
  output logic [PORTS-1:0] stage2_ports,
  output logic [PORTS-1:0] stage3_ports,
  output logic [PORTS-1:0] stage4_ports,
  output logic old_lookups,
  output logic event_lookup
);

  localparam int WAYS = 4;
  localparam int BANKS = 2;
  localparam int MACROS = WAYS * BANKS;   // way w of bank b is macro b * WAYS + w

  // Word layout of one way
  localparam int BIT_VALID = 0;
  localparam int BIT_LARGE = 1;
  localparam int ASID_LOW = 2;
  localparam int TAG_LOW = 18;                // VA[47:21]; bit 45 stays 0
  localparam int TAG_BITS = 27;
  localparam int PPN_LOW = 46;
  localparam int BIT_WRITABLE = 78;
  localparam int BIT_USER = 79;
  localparam int BIT_DIRTY = 80;

  typedef struct packed {
    logic valid;
    logic fill;
    logic deferred;
    logic replay;
    logic [4:0] index;
    request_t request;
    logic [1:0] port;
    logic epoch;
    logic bank;
  } operation_t;

  // SRAM CONTROL
  logic [MACROS-1:0] sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] read_data [MACROS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      mmu_sram_256x128 u_sram (
        .clk(clk),
        .enable(sram_enable[b * WAYS + w]),
        .write(sram_write),
        .address(sram_address),
        .write_data(sram_write_data),
        .read_data(read_data[b * WAYS + w])
      );
    end
  end

  typedef struct packed {
    logic valid;
    logic deferred;
    logic replay;
    logic [4:0] index;
    request_t request;
    logic [1:0] port;
    logic epoch;
  } lookup_t;

  // PIPELINE REGISTERS
  operation_t stage2;
  operation_t stage3;
  lookup_t stage4;
  logic stage4_hit;
  logic stage4_large;
  logic [PPN_BITS-1:0] stage4_ppn;
  logic stage4_writable;
  logic stage4_user;
  logic stage4_dirty;

  // FILL AND SWEEP STATE
  logic fill_active;
  logic [2:0] fill_walker;
  logic [2:0] fill_pointer;
  logic [1:0] victim;
  logic sweep_pending;
  logic sweep_active;
  logic sweep_all;
  logic sweep_by_page;
  logic [1:0] sweep_phase;
  logic [7:0] sweep_set;
  logic [ASID_BITS-1:0] sweep_asid_held;
  logic [VPN_BITS-1:0] sweep_vpn_held;

  // Each way's word in the bank of the operation in stage 3
  logic [127:0] way_data [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_data[w] = stage3.bank ? read_data[WAYS + w] : read_data[w];
    end
  end

  // Enables of one bank's four macros
  function automatic logic [MACROS-1:0] bank_enables(input logic bank);
    return bank ? {{WAYS{1'b1}}, {WAYS{1'b0}}} : {{WAYS{1'b0}}, {WAYS{1'b1}}};
  endfunction

  // FILL SELECTION
  logic fill_issue;
  logic [2:0] fill_choice;

  // Walkers from the pointer upward come first, then those below it.
  always_comb begin
    logic upper_any;
    logic [2:0] upper_choice;
    logic [2:0] lower_choice;
    upper_any = 1'b0;
    upper_choice = '0;
    lower_choice = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (fill_request[w] && w[2:0] >= fill_pointer) begin
        upper_any = 1'b1;
        upper_choice = w[2:0];
      end
      if (fill_request[w]) begin
        lower_choice = w[2:0];
      end
    end
    fill_choice = upper_any ? upper_choice : lower_choice;
  end

  assign fill_issue = (|fill_request) && !fill_active && !sweeping && !sweep_pending && !sweep_active;

  // FILL WORD AND WAY
  logic [127:0] fill_word;
  logic [TAG_BITS-1:0] held_tag;              // VA[47:21]
  logic [ASID_BITS-1:0] held_asid;
  logic fill_write_now;
  logic fill_current;
  logic [WAYS-1:0] fill_way;

  assign held_tag = fill_vpn[fill_walker][35:9];
  assign held_asid = fill_asid[fill_walker];

  always_comb begin
    fill_word = '0;
    fill_word[BIT_VALID] = 1'b1;
    fill_word[BIT_LARGE] = fill_large[fill_walker];
    fill_word[ASID_LOW +: ASID_BITS] = held_asid;
    fill_word[TAG_LOW +: TAG_BITS] = held_tag;
    fill_word[PPN_LOW +: PPN_BITS] = fill_ppn[fill_walker];
    fill_word[BIT_WRITABLE] = fill_writable[fill_walker];
    fill_word[BIT_USER] = fill_user[fill_walker];
    fill_word[BIT_DIRTY] = fill_dirty[fill_walker];
  end

  // A way that already holds the page is rewritten, else an empty way, else the rotating victim.
  always_comb begin
    logic [WAYS-1:0] same;
    logic [WAYS-1:0] empty;
    for (int w = 0; w < WAYS; w++) begin
      same[w] = way_data[w][BIT_VALID] && way_data[w][ASID_LOW +: ASID_BITS] == held_asid && way_data[w][TAG_LOW +: TAG_BITS] == held_tag;
      empty[w] = !way_data[w][BIT_VALID];
    end
    fill_way = '0;
    if (|same) begin
      fill_way = same & ~(same - 4'd1);
    end else if (|empty) begin
      fill_way = empty & ~(empty - 4'd1);
    end else begin
      fill_way[victim] = 1'b1;
    end
  end

  assign fill_write_now = stage3.valid && stage3.fill;
  assign fill_current = fill_epoch[fill_walker] == epoch && !sweeping;

  // SWEEP MATCH
  // Both banks at once: a 2 MB piece matches in either bank, a 4 KB entry only in the page's bank
  // and set.
  logic [MACROS-1:0] sweep_match;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic page;
      logic bank;
      bank = m >= WAYS;
      page = read_data[m][TAG_LOW +: TAG_BITS] == sweep_vpn_held[35:9]
          && (read_data[m][BIT_LARGE] || (sweep_set == sweep_vpn_held[7:0] && bank == sweep_vpn_held[8]));
      sweep_match[m] = read_data[m][BIT_VALID] && read_data[m][ASID_LOW +: ASID_BITS] == sweep_asid_held && (!sweep_by_page || page);
    end
  end

  // ADMISSION
  logic stage_reads;

  assign stage_reads = (stage2.valid && !stage2.deferred) || (stage3.valid && !stage3.deferred);
  assign lookup_enable = !fill_write_now && !fill_issue;

  // SRAM CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= '0;
    end else if (sweep_active) begin
      sram_enable <= '0;
      if (sweep_all || sweep_phase == 2'd0) begin
        sram_enable <= '1;
      end else if (sweep_phase == 2'd2) begin
        sram_enable <= sweep_match;
      end
    end else if (fill_write_now) begin
      sram_enable <= fill_current ? (stage3.bank ? {fill_way, {WAYS{1'b0}}} : {{WAYS{1'b0}}, fill_way}) : '0;
    end else if (fill_issue) begin
      sram_enable <= bank_enables(fill_vpn[fill_choice][8]);
    end else begin
      sram_enable <= (lookup_valid && !sweeping) ? bank_enables(lookup_request.va[20]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      sram_write <= sweep_all || sweep_phase == 2'd2;
      sram_address <= sweep_set;
      sram_write_data <= '0;
    end else if (fill_write_now) begin
      sram_write <= 1'b1;
      sram_address <= fill_vpn[fill_walker][7:0];
      sram_write_data <= fill_word;
    end else if (fill_issue) begin
      sram_write <= 1'b0;
      sram_address <= fill_vpn[fill_choice][7:0];
    end else begin
      sram_write <= 1'b0;
      sram_address <= lookup_request.va[19:12];
    end
  end

  // OPERATION PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
    end else begin
      stage2.valid <= (lookup_valid && lookup_enable) || fill_issue;
      stage3.valid <= stage2.valid;
      stage4.valid <= stage3.valid && !stage3.fill;
    end
  end

  always_ff @(posedge clk) begin
    stage2.fill <= fill_issue;
    stage2.deferred <= sweeping;
    stage2.replay <= lookup_replay;
    stage2.index <= lookup_index;
    stage2.request <= lookup_request;
    stage2.port <= lookup_port;
    stage2.epoch <= epoch;
    stage2.bank <= fill_issue ? fill_vpn[fill_choice][8] : lookup_request.va[20];
    stage3.fill <= stage2.fill;
    stage3.deferred <= stage2.deferred;
    stage3.replay <= stage2.replay;
    stage3.index <= stage2.index;
    stage3.request <= stage2.request;
    stage3.port <= stage2.port;
    stage3.epoch <= stage2.epoch;
    stage3.bank <= stage2.bank;
    stage4.deferred <= stage3.deferred;
    stage4.replay <= stage3.replay;
    stage4.index <= stage3.index;
    stage4.request <= stage3.request;
    stage4.port <= stage3.port;
    stage4.epoch <= stage3.epoch;
  end

  // WAY COMPARE
  always_ff @(posedge clk) begin
    logic [WAYS-1:0] hit;
    for (int w = 0; w < WAYS; w++) begin
      hit[w] = way_data[w][BIT_VALID]
            && way_data[w][ASID_LOW +: ASID_BITS] == stage3.request.asid
            && way_data[w][TAG_LOW +: TAG_BITS] == stage3.request.va[47:21];
    end
    stage4_hit <= (|hit) && !stage3.deferred;
    stage4_large <= 1'b0;
    stage4_ppn <= '0;
    stage4_writable <= 1'b0;
    stage4_user <= 1'b0;
    stage4_dirty <= 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit[w]) begin
        stage4_large <= way_data[w][BIT_LARGE];
        stage4_ppn <= way_data[w][PPN_LOW +: PPN_BITS];
        stage4_writable <= way_data[w][BIT_WRITABLE];
        stage4_user <= way_data[w][BIT_USER];
        stage4_dirty <= way_data[w][BIT_DIRTY];
      end
    end
  end

  // FILL STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_active <= 1'b0;
      fill_pointer <= '0;
      victim <= '0;
    end else begin
      if (fill_issue) begin
        fill_active <= 1'b1;
        fill_pointer <= fill_choice + 3'd1;
      end else if (fill_write_now) begin
        fill_active <= 1'b0;
      end
      if (fill_write_now) begin
        victim <= victim + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      fill_walker <= fill_choice;
    end
  end

  always_comb begin
    fill_done = '0;
    fill_done[fill_walker] = fill_write_now;
  end

  // SWEEP STATE
  // The sweep waits until no lookup or fill still reads the SRAM, because its
  // writes share the address register with them.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b0;
      sweep_phase <= '0;
      sweep_set <= '0;
    end else if (sweep_start) begin
      sweep_pending <= 1'b1;
    end else if (sweep_pending && !stage_reads && !fill_active) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b1;
      sweep_phase <= '0;
      sweep_set <= '0;
    end else if (sweep_active) begin
      if (sweep_all || sweep_phase == 2'd2) begin
        sweep_phase <= '0;
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'hFF) begin
          sweep_active <= 1'b0;
        end
      end else begin
        sweep_phase <= sweep_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_all <= sweep_command == INVALIDATE_ALL;
      sweep_by_page <= sweep_command == INVALIDATE_PAGE;
      sweep_asid_held <= sweep_asid;
      sweep_vpn_held <= sweep_vpn;
    end
  end

  assign sweep_done = sweep_active && (sweep_all || sweep_phase == 2'd2) && sweep_set == 8'hFF;

  // RESULT STAGE
  assign result_valid = stage4.valid;
  assign result_deferred = stage4.deferred;
  assign result_replay = stage4.replay;
  assign result_index = stage4.index;
  assign result_request = stage4.request;
  assign result_port = stage4.port;
  assign result_epoch = stage4.epoch;
  assign result_hit = stage4_hit
                   && (!stage4.request.user || stage4_user)
                   && (!stage4.request.write || (stage4_writable && stage4_dirty));
  assign result_pa = {stage4_ppn, stage4.request.va[11:0]};

  assign result_entry = {stage4.request.asid, stage4.request.va[47:12], stage4_large, stage4_ppn, stage4_writable, stage4_user, stage4_dirty};

  // IN FLIGHT
  always_comb begin
    stage2_ports = '0;
    stage3_ports = '0;
    stage4_ports = '0;
    stage2_ports[stage2.port] = stage2.valid && !stage2.fill;
    stage3_ports[stage3.port] = stage3.valid && !stage3.fill;
    stage4_ports[stage4.port] = stage4.valid;
  end

  assign old_lookups = (stage2.valid && !stage2.fill && stage2.epoch != epoch)
                    || (stage3.valid && !stage3.fill && stage3.epoch != epoch)
                    || (stage4.valid && stage4.epoch != epoch);
  assign event_lookup = stage2.valid && !stage2.fill && !stage2.deferred;

endmodule
