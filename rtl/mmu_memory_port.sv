// Memory port toward the L2: round-robin over the walkers, two-entry output buffer, response capture.
module mmu_memory_port
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_all,                     // core and register-port resets together

  // WALKERS
  input  logic [WALKERS-1:0] request,
  input  logic [PA_BITS-1:0] request_address [WALKERS],
  input  logic [WALKERS-1:0] request_cas,
  input  logic [63:0] request_compare [WALKERS],
  input  logic [63:0] request_swap [WALKERS],
  output logic [WALKERS-1:0] grant,
  output logic [WALKERS-1:0] response,
  output logic [63:0] response_data,

  // PINS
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

  typedef struct packed {
    logic [PA_BITS-1:0] address;
    logic cas;
    logic [2:0] id;
    logic [63:0] compare;
    logic [63:0] swap;
  } memory_request_t;

  // OUTSTANDING FLAGS
  // These survive a core reset alone, because the L2 is not reset with the
  // slice and may still answer a request issued before it.
  logic [WALKERS-1:0] outstanding;
  logic [1:0] lane [WALKERS];

  // OUTPUT BUFFER
  logic [1:0] valid;                          // slot 0 drives the pins
  memory_request_t slot [2];
  logic pop;
  logic push;
  memory_request_t incoming;
  logic [2:0] pointer;
  logic [2:0] choice;
  logic [WALKERS-1:0] eligible;

  assign eligible = request & ~outstanding;

  // Walkers from the pointer upward come first, then those below it.
  always_comb begin
    logic upper_any;
    logic [2:0] upper_choice;
    logic [2:0] lower_choice;
    upper_any = 1'b0;
    upper_choice = '0;
    lower_choice = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (eligible[w] && w[2:0] >= pointer) begin
        upper_any = 1'b1;
        upper_choice = w[2:0];
      end
      if (eligible[w]) begin
        lower_choice = w[2:0];
      end
    end
    choice = upper_any ? upper_choice : lower_choice;
  end

  assign push = (|eligible) && !valid[1];
  assign pop = mem_req_valid && mem_req_ready;

  always_comb begin
    grant = '0;
    grant[choice] = push;
    incoming.address = request_address[choice];
    incoming.cas = request_cas[choice];
    incoming.id = choice;
    incoming.compare = request_compare[choice];
    incoming.swap = request_swap[choice];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      pointer <= '0;
    end else begin
      case ({push, pop})
        2'b10: valid <= {valid[0], 1'b1};
        2'b01: valid <= {1'b0, valid[1]};
        default: valid <= valid;
      endcase
      if (push) begin
        pointer <= choice + 3'd1;
      end
    end
  end

  // The ready pin steers slot 0 directly; registering it first would lose or
  // repeat a request when ready falls.
  always_ff @(posedge clk) begin
    if (pop) begin
      slot[0] <= valid[1] ? slot[1] : incoming;
    end else if (push && !valid[0]) begin
      slot[0] <= incoming;
    end
    if (push && (pop ? valid[1] : valid[0])) begin
      slot[1] <= incoming;
    end
  end

  assign mem_req_valid = valid[0] && !reset;
  assign mem_req_addr = slot[0].address;
  assign mem_req_cas = slot[0].cas;
  assign mem_req_id = slot[0].id;
  assign mem_req_compare = slot[0].compare;
  assign mem_req_swap = slot[0].swap;

  // RESPONSE CAPTURE
  logic ready;
  logic response_valid;
  logic [2:0] response_id;
  logic [255:0] response_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      response_valid <= mem_rsp_valid && mem_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= mem_rsp_id;
    response_block <= mem_rsp_data;
  end

  assign mem_rsp_ready = ready && !reset;

  always_ff @(posedge clk) begin
    if (reset_all) begin
      outstanding <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        if (pop && slot[0].id == 3'(w)) begin
          outstanding[w] <= 1'b1;
        end else if (response_valid && response_id == 3'(w)) begin
          outstanding[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      lane[slot[0].id] <= slot[0].address[4:3];
    end
  end

  // A walker takes a response only while it waits for one, so a response for a
  // request from before a core reset reaches an idle walker and is dropped.
  always_comb begin
    response = '0;
    response[response_id] = response_valid;
  end

  assign response_data = response_block[64 * lane[response_id] +: 64];

endmodule
