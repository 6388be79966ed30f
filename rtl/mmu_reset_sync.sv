// Two-flop reset synchronizer, bypassed in test mode.
module mmu_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first;
  logic second;

  // Assertion is synchronized as well as release, because no scan flop of
  // the kit has an asynchronous reset pin.
  always_ff @(posedge clk) begin
    first <= reset_pin_n;
    second <= first;
  end

  assign reset_n = test_mode ? reset_pin_n : second;

endmodule
