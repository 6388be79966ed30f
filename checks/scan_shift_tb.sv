// Shifts a flush and a marked pattern through every scan chain of the netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;      // 100 MHz shift clock
  localparam int PATTERN_BITS = 64;
  localparam int MAX_LENGTH = 100000;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  spindletree_mmu dut (
    .clk(clk),
    .rst_n(1'b1),
    .rst_axi_n(1'b1),
    .clk_axi_en(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int shortest;
  int longest;
  int scan_flops;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int invert;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH || seen[chain])
        $fatal(1, "bad chain line: %0d %0d %0d", chain, flops, invert);
      seen[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = invert[0];
    end
    $fclose(file);
    shortest = MAX_LENGTH;
    longest = 0;
    scan_flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) $fatal(1, "chain %0d missing from %s", c, path);
      shortest = length[c] < shortest ? length[c] : shortest;
      longest = length[c] > longest ? length[c] : longest;
      scan_flops += length[c];
    end
  endtask

  // STIMULUS
  // Edge n loads stimulus[c][n] into chain c. Edges up to flush load 0 and the next one loads a 1,
  // so that 1 reaches scan_out after edge flush + length[c], and a chain of any other length or
  // polarity shows a different sequence.
  int flush;
  int last_edge;
  bit stimulus [CHAINS][];

  task automatic build_stimulus();
    logic [31:0] state;
    flush = longest + 8;
    last_edge = flush + longest + PATTERN_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      stimulus[c] = new[last_edge + 1];
      state = 32'hACE1_0000 ^ (c * 32'h9E37_79B9) | 32'd1;
      for (int n = 0; n <= last_edge; n++) begin
        if (n <= flush) begin
          stimulus[c][n] = 1'b0;
        end else if (n == flush + 1) begin
          stimulus[c][n] = 1'b1;
        end else begin
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
          stimulus[c][n] = state[0];
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  int errors [CHAINS];
  logic observed [CHAINS][];
  int failed;

  // Length and polarity that explain what a failing chain shifted out, or 0 when none does
  function automatic int apparent_length(int chain, output bit invert);
    for (int candidate = 1; candidate <= flush; candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int n = flush + 1; n <= last_edge && fits; n++)
          fits = observed[chain][n] === (stimulus[chain][n - candidate + 1] ^ polarity[0]);
        if (fits) begin
          invert = polarity[0];
          return candidate;
        end
      end
    end
    return 0;
  endfunction

  initial begin
    read_chains();
    build_stimulus();
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      observed[c] = new[last_edge + 1];
    end

    // Inputs change at the falling edge, half a period away from the capturing edge.
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus[c][1];
    for (int n = 1; n <= last_edge; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        observed[c][n] = scan_out[c];
        expected = stimulus[c][n - length[c] + 1];
        if (n > flush && (scan_out[c] ^ inverted[c]) !== expected) begin
          if (errors[c] < 4)
            $display("chain %0d: after edge %0d scan_out is %b, expected %b", c, n,
                     scan_out[c], expected ^ inverted[c]);
          errors[c]++;
        end
      end
      if (n < last_edge)
        for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus[c][n + 1];
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        int apparent;
        bit invert;
        failed++;
        apparent = apparent_length(c, invert);
        if (apparent == 0)
          $error("chain %0d: %0d flops with output inverted %0d, %0d mismatches, and no length explains its output",
                 c, length[c], inverted[c], errors[c]);
        else
          $error("chain %0d: %0d flops with output inverted %0d, but it shifts as %0d flops with output inverted %0d",
                 c, length[c], inverted[c], apparent, invert);
      end
    end
    $display("scan-shift: %0d chains, %0d to %0d flops, %0d scan flops, %0d bits each, %0d failing: %s",
             CHAINS, shortest, longest, scan_flops, PATTERN_BITS, failed, failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
