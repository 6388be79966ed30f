// Address translation slice of one graphics processing cluster.
module spindletree_mmu
  import mmu_pkg::*;
#(
  parameter int MICRO_TLB_ENTRIES = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic clk_axi_en,

  // CLIENT PORTS
  input  logic req0_valid,
  output logic req0_ready,
  input  logic [47:0] req0_va,
  input  logic [15:0] req0_asid,
  input  logic [11:0] req0_tag,
  input  logic req0_write,
  input  logic req0_user,
  output logic ret0_valid,
  output logic [11:0] ret0_tag,
  output logic ret0_retry,
  output logic [1:0] ret0_cause,
  output logic xlt0_valid,
  input  logic xlt0_ready,
  output logic [43:0] xlt0_pa,
  output logic [11:0] xlt0_tag,
  output logic xlt0_write,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [47:0] req1_va,
  input  logic [15:0] req1_asid,
  input  logic [11:0] req1_tag,
  input  logic req1_write,
  input  logic req1_user,
  output logic ret1_valid,
  output logic [11:0] ret1_tag,
  output logic ret1_retry,
  output logic [1:0] ret1_cause,
  output logic xlt1_valid,
  input  logic xlt1_ready,
  output logic [43:0] xlt1_pa,
  output logic [11:0] xlt1_tag,
  output logic xlt1_write,
  input  logic req2_valid,
  output logic req2_ready,
  input  logic [47:0] req2_va,
  input  logic [15:0] req2_asid,
  input  logic [11:0] req2_tag,
  input  logic req2_write,
  input  logic req2_user,
  output logic ret2_valid,
  output logic [11:0] ret2_tag,
  output logic ret2_retry,
  output logic [1:0] ret2_cause,
  output logic xlt2_valid,
  input  logic xlt2_ready,
  output logic [43:0] xlt2_pa,
  output logic [11:0] xlt2_tag,
  output logic xlt2_write,
  input  logic req3_valid,
  output logic req3_ready,
  input  logic [47:0] req3_va,
  input  logic [15:0] req3_asid,
  input  logic [11:0] req3_tag,
  input  logic req3_write,
  input  logic req3_user,
  output logic ret3_valid,
  output logic [11:0] ret3_tag,
  output logic ret3_retry,
  output logic [1:0] ret3_cause,
  output logic xlt3_valid,
  input  logic xlt3_ready,
  output logic [43:0] xlt3_pa,
  output logic [11:0] xlt3_tag,
  output logic xlt3_write,

  // MEMORY PORT
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [43:0] mem_req_addr,
  output logic mem_req_cas,
  output logic [2:0] mem_req_id,
  output logic [63:0] mem_req_compare,
  output logic [63:0] mem_req_swap,
  input  logic mem_rsp_valid,
  output logic mem_rsp_ready,
  input  logic [2:0] mem_rsp_id,
  input  logic [255:0] mem_rsp_data,

  // REGISTER PORT
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic irq_fault,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_reset_n;
  logic axi_reset_n;

  mmu_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(clk_axi_en),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

  mmu_reset_sync u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  mmu_reset_sync u_axi_reset (
    .clk(axi_clk),
    .reset_pin_n(rst_axi_n),
    .test_mode(test_mode),
    .reset_n(axi_reset_n)
  );

  // Scan chains are stitched after placement, so the scan outputs are tied
  // low here and scan_in is left for the stitch to connect.
  assign scan_out = '0;

  // PORTS
  logic [PORTS-1:0] miss_valid;
  logic [PORTS-1:0] miss_ready;
  request_t miss_request [PORTS];
  logic [PORTS-1:0] response_valid;
  logic [PORTS-1:0] response_ready;
  response_t response [PORTS];
  logic [PORTS-1:0] response_epoch;
  logic [PORTS-1:0] fill_valid;
  entry_t fill_entry [PORTS];
  logic [PORTS-1:0] fill_epoch;
  logic epoch;
  logic micro_tlb_clear;
  logic accept_enable;
  logic [PORTS-1:0] old_epoch_pending;
  logic core_reset;
  logic both_resets;

  assign core_reset = ~core_reset_n;
  assign both_resets = ~core_reset_n & ~axi_reset_n;

  mmu_port #(
    .MICRO_TLB_ENTRIES(MICRO_TLB_ENTRIES)
  ) u_port0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_va(req0_va),
    .req_asid(req0_asid),
    .req_tag(req0_tag),
    .req_write(req0_write),
    .req_user(req0_user),
    .ret_valid(ret0_valid),
    .ret_tag(ret0_tag),
    .ret_retry(ret0_retry),
    .ret_cause(ret0_cause),
    .xlt_valid(xlt0_valid),
    .xlt_ready(xlt0_ready),
    .xlt_pa(xlt0_pa),
    .xlt_tag(xlt0_tag),
    .xlt_write(xlt0_write),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_request(miss_request[0]),
    .response_valid(response_valid[0]),
    .response_ready(response_ready[0]),
    .response(response[0]),
    .response_epoch(response_epoch[0]),
    .fill_valid(fill_valid[0]),
    .fill_entry(fill_entry[0]),
    .fill_epoch(fill_epoch[0]),
    .epoch(epoch),
    .micro_tlb_clear(micro_tlb_clear),
    .accept_enable(accept_enable),
    .old_epoch_pending(old_epoch_pending[0])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES(MICRO_TLB_ENTRIES)
  ) u_port1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_va(req1_va),
    .req_asid(req1_asid),
    .req_tag(req1_tag),
    .req_write(req1_write),
    .req_user(req1_user),
    .ret_valid(ret1_valid),
    .ret_tag(ret1_tag),
    .ret_retry(ret1_retry),
    .ret_cause(ret1_cause),
    .xlt_valid(xlt1_valid),
    .xlt_ready(xlt1_ready),
    .xlt_pa(xlt1_pa),
    .xlt_tag(xlt1_tag),
    .xlt_write(xlt1_write),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_request(miss_request[1]),
    .response_valid(response_valid[1]),
    .response_ready(response_ready[1]),
    .response(response[1]),
    .response_epoch(response_epoch[1]),
    .fill_valid(fill_valid[1]),
    .fill_entry(fill_entry[1]),
    .fill_epoch(fill_epoch[1]),
    .epoch(epoch),
    .micro_tlb_clear(micro_tlb_clear),
    .accept_enable(accept_enable),
    .old_epoch_pending(old_epoch_pending[1])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES(MICRO_TLB_ENTRIES)
  ) u_port2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .req_valid(req2_valid),
    .req_ready(req2_ready),
    .req_va(req2_va),
    .req_asid(req2_asid),
    .req_tag(req2_tag),
    .req_write(req2_write),
    .req_user(req2_user),
    .ret_valid(ret2_valid),
    .ret_tag(ret2_tag),
    .ret_retry(ret2_retry),
    .ret_cause(ret2_cause),
    .xlt_valid(xlt2_valid),
    .xlt_ready(xlt2_ready),
    .xlt_pa(xlt2_pa),
    .xlt_tag(xlt2_tag),
    .xlt_write(xlt2_write),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_request(miss_request[2]),
    .response_valid(response_valid[2]),
    .response_ready(response_ready[2]),
    .response(response[2]),
    .response_epoch(response_epoch[2]),
    .fill_valid(fill_valid[2]),
    .fill_entry(fill_entry[2]),
    .fill_epoch(fill_epoch[2]),
    .epoch(epoch),
    .micro_tlb_clear(micro_tlb_clear),
    .accept_enable(accept_enable),
    .old_epoch_pending(old_epoch_pending[2])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES(MICRO_TLB_ENTRIES)
  ) u_port3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .req_valid(req3_valid),
    .req_ready(req3_ready),
    .req_va(req3_va),
    .req_asid(req3_asid),
    .req_tag(req3_tag),
    .req_write(req3_write),
    .req_user(req3_user),
    .ret_valid(ret3_valid),
    .ret_tag(ret3_tag),
    .ret_retry(ret3_retry),
    .ret_cause(ret3_cause),
    .xlt_valid(xlt3_valid),
    .xlt_ready(xlt3_ready),
    .xlt_pa(xlt3_pa),
    .xlt_tag(xlt3_tag),
    .xlt_write(xlt3_write),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_request(miss_request[3]),
    .response_valid(response_valid[3]),
    .response_ready(response_ready[3]),
    .response(response[3]),
    .response_epoch(response_epoch[3]),
    .fill_valid(fill_valid[3]),
    .fill_entry(fill_entry[3]),
    .fill_epoch(fill_epoch[3]),
    .epoch(epoch),
    .micro_tlb_clear(micro_tlb_clear),
    .accept_enable(accept_enable),
    .old_epoch_pending(old_epoch_pending[3])
  );

  // MISS PATH
  logic [31:0] context_base;
  logic invalidate_valid;
  logic invalidate_ready;
  logic [1:0] invalidate_command;
  logic [ASID_BITS-1:0] invalidate_asid;
  logic [VPN_BITS-1:0] invalidate_vpn;
  logic invalidate_done;
  logic invalidate_busy;
  logic [6:0] fault_count;
  logic fault_retried;
  fault_record_t fault_head;
  logic fault_pop;
  logic event_l2_lookup;
  logic [3:0] event_walks;
  logic event_walkers_busy;

  mmu_miss_path u_miss_path (
    .clk(clk),
    .reset(core_reset),
    .reset_all(both_resets),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_request(miss_request),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response(response),
    .response_epoch(response_epoch),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_epoch(fill_epoch),
    .epoch(epoch),
    .micro_tlb_clear(micro_tlb_clear),
    .accept_enable(accept_enable),
    .port_old_pending(old_epoch_pending),
    .context_base(context_base),
    .invalidate_valid(invalidate_valid),
    .invalidate_ready(invalidate_ready),
    .invalidate_command(invalidate_command),
    .invalidate_asid(invalidate_asid),
    .invalidate_vpn(invalidate_vpn),
    .invalidate_done(invalidate_done),
    .invalidate_busy(invalidate_busy),
    .fault_count(fault_count),
    .fault_retried(fault_retried),
    .fault_head(fault_head),
    .fault_pop(fault_pop),
    .event_l2_lookup(event_l2_lookup),
    .event_walks(event_walks),
    .event_walkers_busy(event_walkers_busy),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_cas(mem_req_cas),
    .mem_req_id(mem_req_id),
    .mem_req_compare(mem_req_compare),
    .mem_req_swap(mem_req_swap),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data)
  );

  // REGISTER PORT
  mmu_registers u_registers (
    .clk(clk),
    .axi_clk(axi_clk),
    .core_reset_n(core_reset_n),
    .axi_reset_n(axi_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq_fault(irq_fault),
    .context_base(context_base),
    .invalidate_valid(invalidate_valid),
    .invalidate_ready(invalidate_ready),
    .invalidate_command(invalidate_command),
    .invalidate_asid(invalidate_asid),
    .invalidate_vpn(invalidate_vpn),
    .invalidate_done(invalidate_done),
    .invalidate_busy(invalidate_busy),
    .fault_count(fault_count),
    .fault_retried(fault_retried),
    .fault_head(fault_head),
    .fault_pop(fault_pop),
    .event_l2_lookup(event_l2_lookup),
    .event_walks(event_walks),
    .event_walkers_busy(event_walkers_busy)
  );

endmodule
