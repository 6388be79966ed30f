// Applies and releases the resets with idle inputs and checks that no control output is unknown.
`timescale 1ns / 1ps
module reset_unknown_tb;

  localparam realtime PERIOD = 1.176;
  localparam int RESET_EDGES = 8;         // pin low for this many edges of its own clock
  localparam int RUN_CYCLES = 400;        // past the sweep that follows a core reset

  // PINS
  // Every input is idle. The ready inputs are held low as well, so that an output valid that was
  // never reset stays unknown instead of being cleared by a handshake.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic clk_axi_en = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic req0_valid = 1'b0, req1_valid = 1'b0, req2_valid = 1'b0, req3_valid = 1'b0;
  wire req0_ready, req1_ready, req2_ready, req3_ready;
  logic [47:0] req0_va = '0, req1_va = '0, req2_va = '0, req3_va = '0;
  logic [15:0] req0_asid = '0, req1_asid = '0, req2_asid = '0, req3_asid = '0;
  logic [11:0] req0_tag = '0, req1_tag = '0, req2_tag = '0, req3_tag = '0;
  logic req0_write = 1'b0, req1_write = 1'b0, req2_write = 1'b0, req3_write = 1'b0;
  logic req0_user = 1'b0, req1_user = 1'b0, req2_user = 1'b0, req3_user = 1'b0;

  wire ret0_valid, ret1_valid, ret2_valid, ret3_valid;
  wire [11:0] ret0_tag, ret1_tag, ret2_tag, ret3_tag;
  wire ret0_retry, ret1_retry, ret2_retry, ret3_retry;
  wire [1:0] ret0_cause, ret1_cause, ret2_cause, ret3_cause;

  wire xlt0_valid, xlt1_valid, xlt2_valid, xlt3_valid;
  logic xlt0_ready = 1'b0, xlt1_ready = 1'b0, xlt2_ready = 1'b0, xlt3_ready = 1'b0;
  wire [43:0] xlt0_pa, xlt1_pa, xlt2_pa, xlt3_pa;
  wire [11:0] xlt0_tag, xlt1_tag, xlt2_tag, xlt3_tag;
  wire xlt0_write, xlt1_write, xlt2_write, xlt3_write;

  wire mem_req_valid;
  logic mem_req_ready = 1'b0;
  wire [43:0] mem_req_addr;
  wire mem_req_cas;
  wire [2:0] mem_req_id;
  wire [63:0] mem_req_compare;
  wire [63:0] mem_req_swap;
  logic mem_rsp_valid = 1'b0;
  wire mem_rsp_ready;
  logic [2:0] mem_rsp_id = '0;
  logic [255:0] mem_rsp_data = '0;

  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq_fault;

  spindletree_mmu dut (.*);

  // CONTROL OUTPUTS
  wire [13:0] core_gated = {req3_ready, req2_ready, req1_ready, req0_ready,
                            ret3_valid, ret2_valid, ret1_valid, ret0_valid,
                            xlt3_valid, xlt2_valid, xlt1_valid, xlt0_valid,
                            mem_req_valid, mem_rsp_ready};
  wire [5:0] axi_gated = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq_fault};
  wire [19:0] control = {core_gated, axi_gated};
  wire [3:0] request_ready = core_gated[13:10];
  string names [20] = '{"irq_fault", "axi_rvalid", "axi_bvalid", "axi_arready", "axi_wready",
                        "axi_awready", "mem_rsp_ready", "mem_req_valid", "xlt0_valid", "xlt1_valid",
                        "xlt2_valid", "xlt3_valid", "ret0_valid", "ret1_valid", "ret2_valid",
                        "ret3_valid", "req0_ready", "req1_ready", "req2_ready", "req3_ready"};

  // CLOCKS
  // clk_axi_en alternates, so axi_clk rises on every other core edge. The bench changes every input
  // at the falling edge, away from the capturing edges.
  always #(PERIOD / 2) clk = ~clk;

  always @(negedge clk) clk_axi_en <= ~clk_axi_en;

  // RESET WINDOWS
  // A is the first edge of a domain that samples its pin low and B the first that samples it high
  // again. The gated outputs must be low from just after A + 1 until just after B + 1.
  int core_edges = 0;
  int core_low = 0;
  int axi_low = 0;
  bit core_gating = 1'b0;
  bit axi_gating = 1'b0;

  always @(posedge clk) begin
    core_edges++;
    core_gating = core_low + !rst_n >= 2;
    core_low = rst_n ? 0 : core_low + 1;
    if (clk_axi_en) begin
      axi_gating = axi_low + !rst_axi_n >= 2;
      axi_low = rst_axi_n ? 0 : axi_low + 1;
    end
  end

  // MONITOR
  bit checking = 1'b0;
  int samples = 0;
  int core_gated_samples = 0;
  int axi_gated_samples = 0;
  int unknowns = 0;
  int gating_failures = 0;

  always @(negedge clk) begin
    if (core_gating && axi_gating) checking = 1'b1;
    if (checking) begin
      samples++;
      for (int b = 0; b < 20; b++) begin
        if ($isunknown(control[b])) begin
          if (unknowns < 8) $display("%s is %b after core edge %0d", names[b], control[b], core_edges);
          unknowns++;
        end
      end
      if (core_gating) begin
        core_gated_samples++;
        if (core_gated !== '0) begin
          if (gating_failures < 8) $display("core in reset after core edge %0d, outputs %b", core_edges, core_gated);
          gating_failures++;
        end
      end
      if (axi_gating) begin
        axi_gated_samples++;
        if (axi_gated !== '0) begin
          if (gating_failures < 8) $display("register port in reset after core edge %0d, outputs %b", core_edges, axi_gated);
          gating_failures++;
        end
      end
    end
  end

  // SEQUENCE
  int faults = 0;

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic expect_running(string phase);
    if (request_ready !== 4'hf || mem_rsp_ready !== 1'b1) begin
      $display("%s: after %0d cycles reqP_ready is %b and mem_rsp_ready %b", phase, RUN_CYCLES,
               request_ready, mem_rsp_ready);
      faults++;
    end
  endtask

  string subject = "rtl";

  initial begin
    void'($value$plusargs("subject=%s", subject));

    // Both resets from power-up, the pins low for RESET_EDGES edges of the slower clock.
    core_cycles(2 * RESET_EDGES + 2);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    core_cycles(RUN_CYCLES);
    expect_running("both resets");

    // Core reset alone
    rst_n = 1'b0;
    core_cycles(RESET_EDGES);
    rst_n = 1'b1;
    core_cycles(RUN_CYCLES);
    expect_running("core reset");

    // Register-port reset alone
    rst_axi_n = 1'b0;
    core_cycles(2 * RESET_EDGES);
    rst_axi_n = 1'b1;
    core_cycles(RUN_CYCLES / 4);

    if (core_gated_samples == 0 || axi_gated_samples == 0) begin
      $display("a reset window was never seen: core %0d, register port %0d samples", core_gated_samples,
               axi_gated_samples);
      faults++;
    end
    faults += unknowns + gating_failures;
    $display("reset-unknown: %s, %0d control outputs over %0d cycles (%0d core and %0d register-port cycles in reset), %0d unknown, %0d not low in reset: %s",
             subject, 20, samples, core_gated_samples, axi_gated_samples, unknowns, gating_failures,
             faults == 0 ? "PASS" : "FAIL");
    if (faults != 0) $error("control outputs unknown or not gated in reset");
    $finish;
  end

endmodule
