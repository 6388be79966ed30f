// One client port: input register, micro-TLB lookup, miss buffer and the output stage.
module mmu_port
  import mmu_pkg::*;
#(
  parameter int MICRO_TLB_ENTRIES = 12
) (
  input  logic clk,
  input  logic reset_n,

  // REQUESTS
  input  logic req_valid,
  output logic req_ready,
  input  logic [VA_BITS-1:0] req_va,
  input  logic [ASID_BITS-1:0] req_asid,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic req_write,
  input  logic req_user,

  // FAULT AND RETRY RETURNS
  output logic ret_valid,
  output logic [TAG_BITS-1:0] ret_tag,
  output logic ret_retry,
  output logic [1:0] ret_cause,

  // TRANSLATIONS
  output logic xlt_valid,
  input  logic xlt_ready,
  output logic [PA_BITS-1:0] xlt_pa,
  output logic [TAG_BITS-1:0] xlt_tag,
  output logic xlt_write,

  // MISS PATH
  output logic miss_valid,
  input  logic miss_ready,
  output request_t miss_request,
  input  logic response_valid,
  output logic response_ready,
  input  response_t response,
  input  logic response_epoch,
  input  logic fill_valid,
  input  entry_t fill_entry,
  input  logic fill_epoch,
  input  logic epoch,
  input  logic micro_tlb_clear,
  input  logic accept_enable,
  output logic old_epoch_pending              // an item of the previous epoch has not left yet
);

  // Output queue and miss buffer sizes follow from the registered request
  // ready: with every stage full, they must still take all that is in flight.
  // The miss buffer holds one entry more, so that hits keep flowing while a
  // miss waits for its turn at the arbiter.
  localparam int OUTPUT_QUEUE_ENTRIES = 5;
  localparam int MISS_BUFFER_ENTRIES = 5;
  localparam int OUTPUT_CREDITS = OUTPUT_QUEUE_ENTRIES + 2;

  typedef struct packed {
    logic [PA_BITS-1:0] pa;
    logic [TAG_BITS-1:0] tag;
    logic write;
    logic epoch;
  } translation_t;

  typedef struct packed {
    response_t response;
    logic epoch;
  } answer_t;

  logic req_ready_q;
  logic accept;

  logic lookup_valid;                         // edge 0
  request_t lookup_request;
  logic lookup_epoch;
  logic [MICRO_TLB_ENTRIES-1:0] lookup_hit;

  logic check_valid;                          // edge 1
  request_t check_request;
  logic check_epoch;
  logic [MICRO_TLB_ENTRIES-1:0] check_hit;
  logic [PPN_BITS-1:0] entry_ppn;
  logic entry_large;
  logic entry_writable;
  logic entry_user;
  logic entry_dirty;
  logic check_pass;
  logic [PPN_BITS-1:0] check_ppn;
  logic check_miss;

  logic result_valid;                         // edge 2
  logic result_hit;
  request_t result_request;
  logic result_epoch;
  logic [PPN_BITS-1:0] result_ppn;
  logic result_miss;

  logic [OUTPUT_QUEUE_ENTRIES-1:0] queue_occupied;
  translation_t queue_head;
  translation_t queue_slot [OUTPUT_QUEUE_ENTRIES];
  logic [MISS_BUFFER_ENTRIES-1:0] miss_occupied;
  // Only the head of the miss buffer is read.
  /* verilator lint_off UNUSEDSIGNAL */
  request_t miss_slot [MISS_BUFFER_ENTRIES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] pin_occupied;
  translation_t pin_head;
  translation_t pin_slot [2];
  logic [1:0] response_occupied;
  answer_t answer_head;
  answer_t answer_slot [2];
  response_t response_head;

  logic response_translated;
  logic response_returned;
  logic response_turn;
  logic response_credit;
  logic grant_response;
  logic grant_queue;
  logic pin_push;
  translation_t pin_data;

  logic [3:0] output_load;
  logic [3:0] output_estimate;
  logic [3:0] miss_estimate;

  // INPUT REGISTER
  assign req_ready = req_ready_q & reset_n;
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_request.va <= req_va;
      lookup_request.asid <= req_asid;
      lookup_request.tag <= req_tag;
      lookup_request.write <= req_write;
      lookup_request.user <= req_user;
      lookup_epoch <= epoch ^ micro_tlb_clear;
    end
  end

  // MICRO-TLB
  mmu_micro_tlb #(
    .ENTRIES(MICRO_TLB_ENTRIES)
  ) u_micro_tlb (
    .clk(clk),
    .reset_n(reset_n),
    .lookup_asid(lookup_request.asid),
    .lookup_vpn(lookup_request.va[VA_BITS-1:12]),
    .lookup_hit(lookup_hit),
    .read_valid(check_valid),
    .read_hit(check_hit),
    .read_ppn(entry_ppn),
    .read_large(entry_large),
    .read_writable(entry_writable),
    .read_user(entry_user),
    .read_dirty(entry_dirty),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_epoch(fill_epoch),
    .epoch(epoch),
    .clear(micro_tlb_clear)
  );

  // HIT VECTOR
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      check_request <= lookup_request;
      check_epoch <= lookup_epoch;
      check_hit <= lookup_hit;
    end
  end

  // PERMISSION AND DIRTY CHECK
  // A hit that fails the check goes to the miss path, so that a fault always
  // comes from a fresh page-table read.
  assign check_pass = (|check_hit)
                    & (~check_request.user | entry_user)
                    & (~check_request.write | (entry_writable & entry_dirty));

  assign check_miss = check_valid & ~check_pass;
  assign check_ppn = entry_large ? {entry_ppn[PPN_BITS-1:9], check_request.va[20:12]} : entry_ppn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      result_hit <= check_pass;
      result_request <= check_request;
      result_epoch <= check_epoch;
      result_ppn <= check_ppn;
    end
  end

  // MISS BUFFER
  assign result_miss = result_valid & ~result_hit;

  mmu_fifo #(
    .WIDTH($bits(request_t)),
    .DEPTH(MISS_BUFFER_ENTRIES)
  ) u_miss_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .push(result_miss),
    .push_data(result_request),
    .pop(miss_valid & miss_ready),
    .occupied(miss_occupied),
    .slot(miss_slot)
  );

  assign miss_request = miss_slot[0];
  assign miss_valid = miss_occupied[0];

  // OUTPUT QUEUE
  mmu_fifo #(
    .WIDTH($bits(translation_t)),
    .DEPTH(OUTPUT_QUEUE_ENTRIES)
  ) u_output_queue (
    .clk(clk),
    .reset_n(reset_n),
    .push(result_valid & result_hit),
    .push_data({result_ppn, result_request.va[11:0], result_request.tag, result_request.write, result_epoch}),
    .pop(grant_queue),
    .occupied(queue_occupied),
    .slot(queue_slot)
  );

  assign queue_head = queue_slot[0];

  // RESPONSE BUFFER
  mmu_fifo #(
    .WIDTH($bits(answer_t)),
    .DEPTH(2)
  ) u_response_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .push(response_valid & response_ready),
    .push_data({response, response_epoch}),
    .pop(grant_response | response_returned),
    .occupied(response_occupied),
    .slot(answer_slot)
  );

  assign answer_head = answer_slot[0];
  assign response_head = answer_head.response;

  assign response_ready = ~response_occupied[1];
  assign response_translated = response_occupied[0] & (response_head.outcome == OUTCOME_TRANSLATED);
  assign response_returned = response_occupied[0] & (response_head.outcome != OUTCOME_TRANSLATED);

  // OUTPUT CREDITS
  // Every request between the input register and the output queue, and every
  // translation queued or at the pins, holds one credit. A response takes a
  // pin slot only while a credit is left over. It counts an empty pin buffer
  // as holding one, so that the queue still has room for the hits behind it.
  assign output_load = 4'(ones(8'(queue_occupied)))
                     + 4'(lookup_valid)
                     + 4'(check_valid)
                     + 4'(result_valid & result_hit);

  assign response_credit = output_load + 4'd1 + 4'(pin_occupied[1]) + 4'(req_ready_q) < 4'(OUTPUT_CREDITS);

  // OUTPUT ARBITER
  // Hits and translated responses take turns for the pin buffer when both wait.
  assign grant_response = ~pin_occupied[1]
                        & response_translated
                        & response_credit
                        & (response_turn | ~queue_occupied[0]);

  assign grant_queue = ~pin_occupied[1] & queue_occupied[0] & ~grant_response;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_turn <= 1'b0;
    end else if (grant_response) begin
      response_turn <= 1'b0;
    end else if (response_translated) begin
      response_turn <= 1'b1;
    end
  end

  assign pin_push = grant_response | grant_queue;
  assign pin_data = grant_response ? {response_head.pa, response_head.tag, response_head.write, answer_head.epoch} : queue_head;

  // TRANSLATION PINS
  mmu_fifo #(
    .WIDTH($bits(translation_t)),
    .DEPTH(2)
  ) u_pin_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .push(pin_push),
    .push_data(pin_data),
    .pop(xlt_valid & xlt_ready),
    .occupied(pin_occupied),
    .slot(pin_slot)
  );

  assign pin_head = pin_slot[0];

  assign xlt_valid = pin_occupied[0] & reset_n;
  assign xlt_pa = pin_head.pa;
  assign xlt_tag = pin_head.tag;
  assign xlt_write = pin_head.write;

  // RETURN PINS
  logic ret_valid_q;
  logic ret_epoch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= response_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (response_returned) begin
      ret_tag <= response_head.tag;
      ret_retry <= response_head.outcome == OUTCOME_RETRY;
      ret_cause <= response_head.cause;
      ret_epoch <= answer_head.epoch;
    end
  end

  assign ret_valid = ret_valid_q & reset_n;

  // INVALIDATION DRAIN
  // The flag is registered, so it also counts an old response taken at the
  // coming edge. Otherwise the cycle after the handover would show the item
  // neither in the miss path nor here.
  logic old_item;

  always_comb begin
    old_item = (lookup_valid & (lookup_epoch != epoch))
             | (check_valid & (check_epoch != epoch))
             | (result_valid & result_hit & (result_epoch != epoch))
             | (ret_valid_q & (ret_epoch != epoch))
             | (response_valid & response_ready & (response_epoch != epoch));
    for (int i = 0; i < OUTPUT_QUEUE_ENTRIES; i++) begin
      old_item |= queue_occupied[i] & (queue_slot[i].epoch != epoch);
    end
    old_item |= response_occupied[0] & (answer_slot[0].epoch != epoch);
    old_item |= response_occupied[1] & (answer_slot[1].epoch != epoch);
    old_item |= pin_occupied[0] & (pin_head.epoch != epoch);
    old_item |= pin_occupied[1] & (pin_slot[1].epoch != epoch);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      old_epoch_pending <= 1'b0;
    end else begin
      old_epoch_pending <= old_item;
    end
  end

  // REQUEST READY
  // The estimates count every request that may still arrive, including one
  // accepted at the coming edge, and leave out pops that depend on readies.
  assign output_estimate = output_load
                         + 4'(pin_occupied[0])
                         + 4'(pin_occupied[1])
                         + 4'(req_ready_q)
                         + 4'(response_translated);

  assign miss_estimate = 4'(ones(8'(miss_occupied)))
                       + 4'(result_miss)
                       + 4'(check_miss)
                       + 4'(lookup_valid)
                       + 4'(req_ready_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= accept_enable
                   & (output_estimate < 4'(OUTPUT_CREDITS))
                   & (miss_estimate < 4'(MISS_BUFFER_ENTRIES));
    end
  end

  function automatic int ones(logic [7:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

endmodule
