// Two-entry buffer of miss-path answers toward one port.
module mmu_response_buffer
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic epoch,

  // PUSHES, never both in one cycle
  input  logic lookup_push,
  input  response_t lookup_response,
  input  logic lookup_epoch,
  input  logic drain_push,
  input  response_t drain_response,
  input  logic drain_epoch,

  // PORT SIDE
  output logic response_valid,
  input  logic response_ready,
  output response_t response,
  output logic response_epoch,

  output logic [1:0] count,
  output logic old_held                      // holds an answer of the previous epoch
);

  logic [1:0] valid;                          // slot 0 drives the port
  response_t slot [2];
  logic [1:0] slot_epoch;
  logic push;
  response_t push_response;
  logic push_epoch;
  logic pop;

  assign push = lookup_push || drain_push;
  assign push_response = lookup_push ? lookup_response : drain_response;
  assign push_epoch = lookup_push ? lookup_epoch : drain_epoch;
  assign pop = valid[0] && response_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      case ({push, pop})
        2'b10: valid <= {valid[0], 1'b1};
        2'b01: valid <= {1'b0, valid[1]};
        default: valid <= valid;
      endcase
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (pop) begin
      slot[0] <= valid[1] ? slot[1] : push_response;
      slot_epoch[0] <= valid[1] ? slot_epoch[1] : push_epoch;
    end else if (push && !valid[0]) begin
      slot[0] <= push_response;
      slot_epoch[0] <= push_epoch;
    end
    if (push && (pop ? valid[1] : valid[0])) begin
      slot[1] <= push_response;
      slot_epoch[1] <= push_epoch;
    end
  end

  assign response_valid = valid[0];
  assign response = slot[0];
  assign response_epoch = slot_epoch[0];
  assign count = {valid[1], valid[0] ^ valid[1]};
  assign old_held = (valid[0] && slot_epoch[0] != epoch) || (valid[1] && slot_epoch[1] != epoch);

endmodule
