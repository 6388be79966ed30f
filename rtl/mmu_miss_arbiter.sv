// Choice of one second-level lookup per cycle: the replay slot first, then the port misses in turn.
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
  input  logic [PORTS-1:0] sweep_room,        // a miss admitted now finds a miss-queue entry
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

  logic [1:0] pointer;                        // port with the highest priority
  logic [PORTS-1:0] admit_credit;
  logic [PORTS:0] request;                    // replay slot on top
  logic [PORTS:0] grant;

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
      request[p] = miss_valid[p] && admit_credit[p] && sweep_room[p];
    end
    request[PORTS] = replay_valid && admit_credit[replay_port];
  end

  // CHOICE
  // The replay slot holds an older request and wins. Under round robin, new
  // misses of its own port could take the port's credit at each of its turns,
  // and the fetches of all other waiting entries stop behind it.
  always_comb begin
    logic [PORTS-1:0] first;
    for (int p = 0; p < PORTS; p++) begin
      first[p] = request[p] && p[1:0] >= pointer;
    end
    if (first == '0) begin
      first = request[PORTS-1:0];
    end
    grant = '0;
    if (request[PORTS]) begin
      grant[PORTS] = lookup_enable;
    end else begin
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (first[p] && lookup_enable) begin
          grant = '0;
          grant[p] = 1'b1;
        end
      end
    end
  end

  assign grant_port = grant[PORTS-1:0];
  assign grant_replay = grant[PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          pointer <= 2'(p + 1);
        end
      end
    end
  end

endmodule
