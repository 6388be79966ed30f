module mmu_l2_memory (
  input  logic clk,

  // MEMORY PORT
  input  logic mem_req_valid,
  output logic mem_req_ready,
  input  logic [43:0] mem_req_addr,
  input  logic mem_req_cas,
  input  logic [2:0] mem_req_id,
  input  logic [63:0] mem_req_compare,
  input  logic [63:0] mem_req_swap,
  output logic mem_rsp_valid,
  input  logic mem_rsp_ready,
  output logic [2:0] mem_rsp_id,
  output logic [255:0] mem_rsp_data,

  // SETTINGS
  input  int ready_percent,
  input  int latency_min,
  input  int latency_max,
  input  logic reorder,
  input  logic hold,                      // present no response while high
  input  logic slow_enable,
  input  logic [31:0] slow_page,          // requests to this frame take slow_latency
  input  int slow_latency,
  input  logic slow_swaps_only,
  input  logic hold_page_enable,
  input  logic [31:0] hold_page,          // responses to this frame wait while hold_page_enable is high
  input  logic [7:0] hold_ids,            // responses to these IDs wait
  input  logic flush,                     // L2 side idle: forget every pending response

  // LOST COMPARE-AND-SWAP
  input  logic interfere_valid,
  input  logic [43:0] interfere_address,
  input  logic [63:0] interfere_value,
  output logic interfere_taken
);
  import mmu_reference::*;

  typedef struct {
    bit [2:0] id;
    bit [255:0] data;
    bit [31:0] page;
    longint due;
  } response_t;

  response_t pending [$];
  response_t current;
  bit presenting;
  longint cycle;

  initial begin
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_id = 3'd0;
    mem_rsp_data = 256'h0;
    interfere_taken = 1'b0;
    presenting = 1'b0;
    cycle = 0;
  end

  // REQUESTS AND RESPONSES TAKEN
  // Reads and swaps act on the memory at the edge that takes them, which orders them
  // against the bench's own table writes.
  always @(posedge clk) begin
    memory_image image;
    response_t response;
    int latency;

    image = live_memory();
    cycle++;
    interfere_taken <= 1'b0;

    if (flush) begin
      pending.delete();
      presenting = 1'b0;
    end else begin
      if (mem_rsp_valid && mem_rsp_ready)
        presenting = 1'b0;

      if (mem_req_valid && mem_req_ready) begin
        latency = random_range(latency_min, latency_max);
        if (slow_enable && mem_req_addr[43:12] == slow_page && (mem_req_cas || !slow_swaps_only))
          latency = slow_latency;
        if (mem_req_cas) begin
          if (interfere_valid && mem_req_addr == interfere_address) begin
            image.write(interfere_address, interfere_value);
            interfere_taken <= 1'b1;
          end
          response.data = image.compare_and_swap(mem_req_addr, mem_req_compare, mem_req_swap);
        end else begin
          response.data = image.read_block(mem_req_addr);
        end
        response.id = mem_req_id;
        response.page = mem_req_addr[43:12];
        response.due = cycle + longint'(latency);
        pending.push_back(response);
      end
    end
  end

  // OUTPUTS
  always @(negedge clk) begin
    int eligible [$];
    int pick;

    mem_req_ready <= random_chance(ready_percent);
    if (!presenting && !hold) begin
      eligible.delete();
      foreach (pending[i])
        if (pending[i].due <= cycle && !(hold_page_enable && pending[i].page == hold_page) &&
            !hold_ids[pending[i].id])
          eligible.push_back(i);
      if (eligible.size() > 0) begin
        pick = reorder ? eligible[random_below(eligible.size())] : eligible[0];
        current = pending[pick];
        pending.delete(pick);
        presenting = 1'b1;
      end
    end

    mem_rsp_valid <= presenting;
    mem_rsp_id <= presenting ? current.id : 3'd0;
    mem_rsp_data <= presenting ? current.data : 256'h0;
  end

endmodule
