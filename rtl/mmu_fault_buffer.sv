// Fault buffer: 64 records of 128 bits in two register files, read in arrival order.
module mmu_fault_buffer
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic write,
  input  fault_record_t record,
  output logic full,
  output logic [6:0] count,
  output fault_record_t head,
  input  logic pop
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic taken;
  logic [5:0] read_next;
  logic [127:0] record_bits;
  logic [63:0] low_word;
  logic [63:0] high_word;

  assign taken = pop && stored != 7'd0;
  assign read_next = taken ? read_pointer + 6'd1 : read_pointer;
  assign record_bits = record;

  // STORAGE
  // The head is read again every cycle, so a record written into an empty
  // buffer shows at the head one cycle after its write.
  mmu_regfile_64x64 u_low (
    .clk(clk),
    .read_enable(1'b1),
    .read_address(read_next),
    .read_data(low_word),
    .write_enable(write),
    .write_address(write_pointer),
    .write_data(record_bits[63:0]),
    .write_mask({64{1'b1}})
  );

  mmu_regfile_64x64 u_high (
    .clk(clk),
    .read_enable(1'b1),
    .read_address(read_next),
    .read_data(high_word),
    .write_enable(write),
    .write_address(write_pointer),
    .write_data(record_bits[127:64]),
    .write_mask({64{1'b1}})
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      read_pointer <= read_next;
      stored <= stored + 7'(write) - 7'(taken);
      count <= stored - 7'(taken);
    end
  end

  assign full = stored == 7'd64;
  assign head = {high_word, low_word};

endmodule
