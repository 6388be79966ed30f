// Small first-in first-out buffer whose head is always slot 0.
module mmu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [DEPTH-1:0] occupied,          // thermometer code, bit 0 is the head
  output logic [WIDTH-1:0] slot [DEPTH]
);

  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] write_slot;

  // OCCUPANCY
  assign remaining = pop ? occupied >> 1 : occupied;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
    end else if (push) begin
      occupied <= {remaining[DEPTH-2:0], 1'b1};
    end else begin
      occupied <= remaining;
    end
  end

  // SLOTS
  assign write_slot[0] = push & ~remaining[0];

  for (genvar i = 1; i < DEPTH; i++) begin : g_write_slot
    assign write_slot[i] = push & remaining[i-1] & ~remaining[i];
  end

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_shift
    always_ff @(posedge clk) begin
      if (write_slot[i]) begin
        slot[i] <= push_data;
      end else if (pop & occupied[i+1]) begin
        slot[i] <= slot[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot[DEPTH-1]) begin
      slot[DEPTH-1] <= push_data;
    end
  end

endmodule
