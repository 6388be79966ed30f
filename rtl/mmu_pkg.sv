// Shared sizes, record layouts and codes of the translation slice.
package mmu_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int WALKERS = 8;
  localparam int VA_BITS = 48;
  localparam int PA_BITS = 44;
  localparam int VPN_BITS = 36;               // VA[47:12]
  localparam int PPN_BITS = 32;               // PA[43:12]
  localparam int ASID_BITS = 16;
  localparam int TAG_BITS = 12;
  localparam int MISS_QUEUE_ENTRIES = 32;
  localparam int FAULT_ENTRIES = 64;

  // FAULT CAUSES
  localparam logic [1:0] CAUSE_NOT_PRESENT = 2'd0;
  localparam logic [1:0] CAUSE_READ_ONLY = 2'd1;
  localparam logic [1:0] CAUSE_PRIVILEGE = 2'd2;

  // RESPONSE KINDS
  localparam logic [1:0] OUTCOME_TRANSLATED = 2'd0;
  localparam logic [1:0] OUTCOME_FAULT = 2'd1;
  localparam logic [1:0] OUTCOME_RETRY = 2'd2;

  // INVALIDATION COMMANDS
  localparam logic [1:0] INVALIDATE_NONE = 2'd0;
  localparam logic [1:0] INVALIDATE_ALL = 2'd1;
  localparam logic [1:0] INVALIDATE_ASID = 2'd2;
  localparam logic [1:0] INVALIDATE_PAGE = 2'd3;

  // Client request after the input register
  typedef struct packed {
    logic [VA_BITS-1:0] va;
    logic [ASID_BITS-1:0] asid;
    logic [TAG_BITS-1:0] tag;
    logic write;
    logic user;
  } request_t;

  // One translation, as held by a micro-TLB and sent in a fill
  typedef struct packed {
    logic [ASID_BITS-1:0] asid;
    logic [VPN_BITS-1:0] vpn;                 // VPN[8:0] not compared when large
    logic large_page;                         // 2 MB page
    logic [PPN_BITS-1:0] ppn;                 // PPN of the 4 KB page that was accessed
    logic writable;
    logic user;
    logic dirty;
  } entry_t;

  // Answer of the miss path to one port
  typedef struct packed {
    logic [1:0] outcome;
    logic [1:0] cause;
    logic [TAG_BITS-1:0] tag;
    logic write;
    logic [PA_BITS-1:0] pa;
  } response_t;

  // Fault record, 128 bits in the fault buffer
  typedef struct packed {
    logic [VA_BITS-1:0] va;
    logic [ASID_BITS-1:0] asid;
    logic [42:0] reserved;
    logic [2:0] level;                        // 0 context entry, 1 to 4 table levels
    logic [1:0] cause;
    logic user;
    logic write;
    logic [1:0] port;
    logic [TAG_BITS-1:0] tag;
  } fault_record_t;

endpackage
