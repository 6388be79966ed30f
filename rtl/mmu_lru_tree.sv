// Tree pseudo-LRU over any number of entries, with a balanced split at every node.
module mmu_lru_tree #(
  parameter int ENTRIES = 16
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [ENTRIES-1:0] hit_touch,       // one-hot or zero
  input  logic [ENTRIES-1:0] fill_touch,      // one-hot or zero, wins over hit_touch
  output logic [ENTRIES-1:0] victim
);

  // Node k splits its range at entry k, so nodes are numbered 1 to ENTRIES-1.
  // Its bit is set when the right side, entries k and up, holds the victim.
  function automatic logic [ENTRIES-1:0] side_mask(int split, bit right);
    int low;
    int high;
    int middle;
    logic [ENTRIES-1:0] mask;
    low = 0;
    high = ENTRIES;
    middle = ENTRIES / 2;
    for (int level = 0; level < 8; level++) begin
      if (split < middle) begin
        high = middle;
      end else if (split > middle) begin
        low = middle;
      end
      middle = split == middle ? middle : low + (high - low) / 2;
    end
    mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (right) begin
        mask[i] = i >= split && i < high;
      end else begin
        mask[i] = i >= low && i < split;
      end
    end
    return mask;
  endfunction

  logic [ENTRIES-1:1] node;
  logic [ENTRIES-1:0] on_path [ENTRIES];

  // NODE UPDATE
  for (genvar k = 1; k < ENTRIES; k++) begin : g_node
    localparam logic [ENTRIES-1:0] LEFT = side_mask(k, 1'b0);
    localparam logic [ENTRIES-1:0] RIGHT = side_mask(k, 1'b1);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        node[k] <= 1'b0;
      end else if (|(fill_touch & LEFT)) begin
        node[k] <= 1'b1;
      end else if (|(fill_touch & RIGHT)) begin
        node[k] <= 1'b0;
      end else if (|(hit_touch & LEFT)) begin
        node[k] <= 1'b1;
      end else if (|(hit_touch & RIGHT)) begin
        node[k] <= 1'b0;
      end
    end

    // VICTIM PATH
    for (genvar i = 0; i < ENTRIES; i++) begin : g_leaf
      if (LEFT[i]) begin : g_left
        assign on_path[i][k] = ~node[k];
      end else if (RIGHT[i]) begin : g_right
        assign on_path[i][k] = node[k];
      end else begin : g_off
        assign on_path[i][k] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_victim
    assign on_path[i][0] = 1'b1;
    assign victim[i] = &on_path[i];
  end

endmodule
