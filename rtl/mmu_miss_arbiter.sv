// Round-robin choice of one second-level lookup per cycle among the port misses and the replay slot.
module mmu_miss_arbiter
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // REQUESTERS
  input  logic [PORTS-1:0] miss_valid,
  input  logic replay_valid,
  input  logic [1:0] replay_port,
  input  logic lookup_enable,
  output logic [PORTS-1:0] grant_port,
  output logic grant_replay,

  // RESPONSE BUFFER CREDITS
  input  logic [1:0] buffer_count [PORTS],
  input  logic [PORTS-1:0] stage2_ports,
  input  logic [PORTS-1:0] stage3_ports,
  input  logic [PORTS-1:0] stage4_ports,
  input  logic [PORTS-1:0] drain_pending,
  input  logic [PORTS-1:0] drain_wants,
  output logic [PORTS-1:0] drain_credit
);

  localparam int REQUESTERS = PORTS + 1;

  logic [2:0] pointer;                        // requester with the highest priority
  logic [PORTS-1:0] admit_credit;
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;

  // CREDITS
  // Every lookup in flight and every selected drain holds one place in its port's
  // two-entry response buffer. With one place left, the side that asked first
  // (a waiting drain) takes it, so neither can starve the other.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [2:0] used;
      used = 3'(buffer_count[p]) + 3'(stage2_ports[p]) + 3'(stage3_ports[p]) + 3'(stage4_ports[p]) + 3'(drain_pending[p]);
      admit_credit[p] = (used == 3'd0) || (used == 3'd1 && !drain_wants[p]);
      drain_credit[p] = ((used == 3'd0) || (used == 3'd1 && drain_wants[p])) && !stage3_ports[p];
    end
  end

  // REQUESTS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request[p] = miss_valid[p] && admit_credit[p];
    end
    request[PORTS] = replay_valid && admit_credit[replay_port];
  end

  // ROUND ROBIN
  always_comb begin
    grant = '0;
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      logic [2:0] candidate;
      candidate = 3'((int'(pointer) + offset) % REQUESTERS);
      if (grant == '0 && request[candidate] && lookup_enable) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  assign grant_port = grant[PORTS-1:0];
  assign grant_replay = grant[PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (grant[r]) begin
          pointer <= (r == REQUESTERS - 1) ? 3'd0 : 3'(r + 1);
        end
      end
    end
  end

endmodule
