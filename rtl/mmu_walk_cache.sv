// Page-walk cache of upper-level table entries: two ways of 128 sets, tags and data in separate SRAMs.
module mmu_walk_cache
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // WALKER REQUESTS
  input  logic [WALKERS-1:0] request,
  input  logic [WALKERS-1:0] request_fill,
  input  logic [2:0] request_level [WALKERS],
  input  logic [VPN_BITS-1:0] request_vpn [WALKERS],
  input  logic [ASID_BITS-1:0] request_asid [WALKERS],
  input  logic [PPN_BITS-1:0] request_ppn [WALKERS],
  input  logic [WALKERS-1:0] request_writable,
  input  logic [WALKERS-1:0] request_user,
  output logic [WALKERS-1:0] grant,
  output logic [WALKERS-1:0] done,

  // DEEPEST HIT, valid with done
  output logic hit,
  output logic [2:0] hit_level,
  output logic [PPN_BITS-1:0] hit_ppn,
  output logic hit_writable,
  output logic hit_user,

  // SWEEP
  input  logic sweep_start,
  output logic sweep_done
);

  localparam int WAYS = 2;
  localparam int TAG_BITS_USED = 46;          // valid, level, ASID, VA[47:21]

  // SRAM CONTROL
  logic [WAYS-1:0] tag_enable;
  logic [WAYS-1:0] data_enable;
  logic sram_write;
  logic [6:0] sram_address;
  logic [63:0] tag_write_data;
  logic [63:0] data_write_data;
  logic [63:0] tag_read [WAYS];
  logic [63:0] data_read [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    mmu_sram_128x64 u_tag (
      .clk(clk),
      .enable(tag_enable[w]),
      .write(sram_write),
      .address(sram_address),
      .write_data(tag_write_data),
      .read_data(tag_read[w])
    );
    mmu_sram_128x64 u_data (
      .clk(clk),
      .enable(data_enable[w]),
      .write(sram_write),
      .address(sram_address),
      .write_data(data_write_data),
      .read_data(data_read[w])
    );
  end

  // OPERATION
  logic busy;
  logic [2:0] step;
  logic [2:0] walker;
  logic [2:0] pointer;
  logic fill;
  logic [2:0] level;
  logic [26:0] key;                           // VA[47:21]
  logic [ASID_BITS-1:0] asid;
  logic [PPN_BITS-1:0] ppn;
  logic writable;
  logic user;
  logic victim;
  logic sweep_pending;
  logic sweep_active;
  logic [6:0] sweep_set;

  // KEYS
  // Each cached entry is keyed by its level and the VA bits above it; the set
  // index mixes in the ASID so that address spaces with one layout spread out.
  function automatic logic [TAG_BITS_USED-1:0] tag_of(input logic [2:0] key_level, input logic [26:0] key_prefix, input logic [ASID_BITS-1:0] key_asid);
    logic [26:0] prefix;
    case (key_level)
      3'd4: prefix = {key_prefix[26:18], 18'd0};
      3'd3: prefix = {key_prefix[26:9], 9'd0};
      default: prefix = key_prefix;
    endcase
    return {1'b1, key_level[1:0], key_asid, prefix};
  endfunction

  // REQUEST SELECTION
  logic [2:0] choice;
  logic accept;

  // Walkers from the pointer upward come first, then those below it.
  always_comb begin
    logic upper_any;
    logic [2:0] upper_choice;
    logic [2:0] lower_choice;
    upper_any = 1'b0;
    upper_choice = '0;
    lower_choice = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (request[w] && w[2:0] >= pointer) begin
        upper_any = 1'b1;
        upper_choice = w[2:0];
      end
      if (request[w]) begin
        lower_choice = w[2:0];
      end
    end
    choice = upper_any ? upper_choice : lower_choice;
  end

  assign accept = (|request) && !busy && !sweep_pending && !sweep_active;

  always_comb begin
    grant = '0;
    grant[choice] = accept;
  end

  // PROBES
  // A lookup reads the level 2, 3 and 4 keys on three edges in a row and keeps
  // the first hit, which is the deepest.
  logic [2:0] probe_level;
  logic [2:0] compare_level;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_empty;
  logic [WAYS-1:0] fill_way;

  logic [6:0] probe_bits;
  logic [6:0] probe_set;

  assign probe_level = fill ? level : 3'(step + 3'd2);

  always_comb begin
    case (probe_level)
      3'd4: probe_bits = key[24:18];
      3'd3: probe_bits = key[15:9];
      default: probe_bits = key[6:0];
    endcase
    probe_set = probe_bits ^ asid[6:0];
  end
  assign compare_level = fill ? level : 3'(step);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = tag_read[w][TAG_BITS_USED-1:0] == tag_of(compare_level, key, asid);
      way_empty[w] = !tag_read[w][TAG_BITS_USED-1];
    end
    if (|way_hit) begin
      fill_way = way_hit[0] ? 2'b01 : 2'b10;
    end else if (|way_empty) begin
      fill_way = way_empty[0] ? 2'b01 : 2'b10;
    end else begin
      fill_way = victim ? 2'b10 : 2'b01;
    end
  end

  // SRAM CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_enable <= '0;
      data_enable <= '0;
    end else if (sweep_active) begin
      tag_enable <= '1;
      data_enable <= '0;
    end else if (busy && !fill && step <= 3'd2) begin
      tag_enable <= '1;
      data_enable <= '1;
    end else if (busy && fill && step == 3'd0) begin
      tag_enable <= '1;
      data_enable <= '0;
    end else if (busy && fill && step == 3'd2) begin
      tag_enable <= fill_way;
      data_enable <= fill_way;
    end else begin
      tag_enable <= '0;
      data_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= sweep_active || (fill && step == 3'd2);
    sram_address <= sweep_active ? sweep_set : probe_set;
    tag_write_data <= sweep_active ? 64'd0 : 64'(tag_of(level, key, asid));
    data_write_data <= {30'd0, writable, user, ppn};
  end

  // OPERATION STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
      pointer <= '0;
      victim <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      step <= '0;
      pointer <= choice + 3'd1;
    end else if (busy) begin
      step <= step + 3'd1;
      if ((fill && step == 3'd2) || (!fill && step == 3'd4)) begin
        busy <= 1'b0;
      end
      if (fill && step == 3'd2) begin
        victim <= !victim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      walker <= choice;
      fill <= request_fill[choice];
      level <= request_level[choice];
      key <= request_vpn[choice][35:9];
      asid <= request_asid[choice];
      ppn <= request_ppn[choice];
      writable <= request_writable[choice];
      user <= request_user[choice];
    end
  end

  // DEEPEST HIT
  // Steps 2, 3 and 4 see the data of the level 2, 3 and 4 probes.
  always_ff @(posedge clk) begin
    if (accept) begin
      hit <= 1'b0;
    end else if (busy && !fill && step >= 3'd2 && !hit && (|way_hit)) begin
      hit <= 1'b1;
      hit_level <= step;
      hit_ppn <= way_hit[0] ? data_read[0][PPN_BITS-1:0] : data_read[1][PPN_BITS-1:0];
      hit_user <= way_hit[0] ? data_read[0][PPN_BITS] : data_read[1][PPN_BITS];
      hit_writable <= way_hit[0] ? data_read[0][PPN_BITS+1] : data_read[1][PPN_BITS+1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= '0;
    end else begin
      done <= '0;
      if (busy && ((fill && step == 3'd2) || (!fill && step == 3'd4))) begin
        done[walker] <= 1'b1;
      end
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b0;
      sweep_set <= '0;
    end else if (sweep_start) begin
      sweep_pending <= 1'b1;
    end else if (sweep_pending && !busy) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 7'd1;
      if (sweep_set == 7'h7F) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = sweep_active && sweep_set == 7'h7F;

endmodule
