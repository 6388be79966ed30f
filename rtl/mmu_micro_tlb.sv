// Fully associative micro-TLB of one port, held in flops.
module mmu_micro_tlb
  import mmu_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic clk,
  input  logic reset_n,

  // LOOKUP
  input  logic [ASID_BITS-1:0] lookup_asid,
  input  logic [VPN_BITS-1:0] lookup_vpn,
  output logic [ENTRIES-1:0] lookup_hit,

  // READ OF THE REGISTERED HIT
  input  logic read_valid,
  input  logic [ENTRIES-1:0] read_hit,
  output logic [PPN_BITS-1:0] read_ppn,
  output logic read_large,
  output logic read_writable,
  output logic read_user,
  output logic read_dirty,

  // FILL AND CLEAR
  input  logic fill_valid,
  input  entry_t fill_entry,
  input  logic fill_epoch,
  input  logic epoch,
  input  logic clear
);

  entry_t entry [ENTRIES];
  logic [ENTRIES-1:0] valid;

  entry_t fill_data;
  logic fill_pending;
  logic fill_write;
  logic [ENTRIES-1:0] overlap;
  logic [ENTRIES-1:0] holds;
  logic fill_held;
  logic [ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] lru_victim;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] write_select;

  // FILL REGISTER
  // A fill is dropped when it belongs to an older epoch or meets a clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= fill_valid & (fill_epoch == epoch) & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_data <= fill_entry;
    end
  end

  // A fill is not written when an entry of its page size already maps its
  // address with the same W, U and D, so that entry stays in the compare and
  // keeps its frame. For a 2 MB page every 4 KB piece counts.
  assign fill_held = |holds;
  assign fill_write = fill_pending & ~fill_held & ~clear;

  // VICTIM CHOICE
  // Entries that the fill clears count as free.
  assign kept = valid & ~overlap;
  assign first_free = ~kept & (kept + 1'b1);
  assign victim = |first_free ? first_free : lru_victim;
  assign write_select = fill_pending & ~fill_held ? victim : '0;

  // A dropped fill still touches its victim, which is then the held entry or
  // an invalid one, to keep the held-entry compare out of the tree's update.
  mmu_lru_tree #(
    .ENTRIES(ENTRIES)
  ) u_lru (
    .clk(clk),
    .reset_n(reset_n),
    .hit_touch(read_valid ? read_hit : '0),
    .fill_touch(fill_pending & ~clear ? victim : '0),
    .victim(lru_victim)
  );

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign overlap[i] = valid[i]
                      & (entry[i].asid == fill_data.asid)
                      & (entry[i].vpn[VPN_BITS-1:9] == fill_data.vpn[VPN_BITS-1:9])
                      & (entry[i].large_page | fill_data.large_page | (entry[i].vpn[8:0] == fill_data.vpn[8:0]));

    assign holds[i] = overlap[i]
                    & (entry[i].large_page == fill_data.large_page)
                    & (entry[i].writable == fill_data.writable)
                    & (entry[i].user == fill_data.user)
                    & (entry[i].dirty == fill_data.dirty);

    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        valid[i] <= 1'b0;
      end else if (fill_write) begin
        valid[i] <= write_select[i] | (valid[i] & ~overlap[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (fill_write && write_select[i]) begin
        entry[i] <= fill_data;
      end
    end

    // An entry that is written at this edge is left out of the hit, because
    // the request would read the new contents in the next cycle.
    assign lookup_hit[i] = valid[i]
                         & ~write_select[i]
                         & (entry[i].asid == lookup_asid)
                         & (entry[i].vpn[VPN_BITS-1:9] == lookup_vpn[VPN_BITS-1:9])
                         & (entry[i].large_page | (entry[i].vpn[8:0] == lookup_vpn[8:0]));
  end

  // HIT READ
  always_comb begin
    read_ppn = '0;
    read_large = 1'b0;
    read_writable = 1'b0;
    read_user = 1'b0;
    read_dirty = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_ppn |= read_hit[i] ? entry[i].ppn : '0;
      read_large |= read_hit[i] & entry[i].large_page;
      read_writable |= read_hit[i] & entry[i].writable;
      read_user |= read_hit[i] & entry[i].user;
      read_dirty |= read_hit[i] & entry[i].dirty;
    end
  end

endmodule
