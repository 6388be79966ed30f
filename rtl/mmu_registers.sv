// AXI4-Lite register port: handshakes on axi_clk, registers and counters in the core domain.
module mmu_registers
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic core_reset_n,
  input  logic axi_reset_n,

  // AXI4-LITE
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

  // MISS PATH
  output logic [31:0] context_base,
  output logic invalidate_valid,
  input  logic invalidate_ready,
  output logic [1:0] invalidate_command,
  output logic [ASID_BITS-1:0] invalidate_asid,
  output logic [VPN_BITS-1:0] invalidate_vpn,
  input  logic invalidate_done,
  input  logic invalidate_busy,
  input  logic [6:0] fault_count,
  input  logic fault_retried,
  input  fault_record_t fault_head,
  output logic fault_pop,
  input  logic event_l2_lookup,
  input  logic [3:0] event_walks,
  input  logic event_walkers_busy
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [9:0] OFFSET_VERSION = 10'h000;
  localparam logic [9:0] OFFSET_CONTROL = 10'h001;
  localparam logic [9:0] OFFSET_CONTEXT_BASE_LO = 10'h002;
  localparam logic [9:0] OFFSET_CONTEXT_BASE_HI = 10'h003;
  localparam logic [9:0] OFFSET_INV_ASID = 10'h004;
  localparam logic [9:0] OFFSET_INV_VA_LO = 10'h005;
  localparam logic [9:0] OFFSET_INV_VA_HI = 10'h006;
  localparam logic [9:0] OFFSET_INV_COMMAND = 10'h007;
  localparam logic [9:0] OFFSET_STATUS = 10'h008;
  localparam logic [9:0] OFFSET_FAULT_VA_LO = 10'h00C;
  localparam logic [9:0] OFFSET_FAULT_VA_HI = 10'h00D;
  localparam logic [9:0] OFFSET_FAULT_INFO = 10'h00E;
  localparam logic [9:0] OFFSET_FAULT_POP = 10'h00F;
  localparam logic [9:0] OFFSET_COUNT_L2_LOOKUPS = 10'h010;
  localparam logic [9:0] OFFSET_COUNT_WALKS = 10'h011;
  localparam logic [9:0] OFFSET_COUNT_WALKERS_BUSY = 10'h012;
  localparam logic [9:0] OFFSET_COUNT_CYCLES = 10'h013;
  localparam logic [9:0] OFFSET_COUNT_CLEAR = 10'h014;

  localparam logic [31:0] VERSION = 32'h0001_0005;

  // Both sides talk through a four-phase request and acknowledge pair per
  // direction. The core side acts on a level, once, because it raises its
  // acknowledge at the edge where it acts, and axi_clk flops are read only at
  // the core edges that they were launched for.

  // AXI SIDE, WRITE
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic aw_held;
  logic w_held;
  logic write_request;
  logic write_lost;                           // core reset seen while the write was open
  logic [9:0] write_offset;
  logic [31:0] write_data;
  logic [3:0] write_strobe;

  logic write_acknowledge;
  logic write_reset_answer;

  logic aw_handshake;
  logic w_handshake;
  logic write_answered;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign axi_awready = awready_q & axi_reset_n;
  assign axi_wready = wready_q & axi_reset_n;
  assign axi_bvalid = bvalid_q & axi_reset_n;

  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake = axi_wvalid & axi_wready;
  assign write_answered = write_request & write_acknowledge;
  assign aw_held_next = (aw_held | aw_handshake) & ~write_answered;
  assign w_held_next = (w_held | w_handshake) & ~write_answered;
  assign bvalid_next = write_answered | (bvalid_q & ~axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_request <= 1'b0;
      write_lost <= 1'b0;
    end else begin
      // The core reset reaches these flops in one core cycle, so the readies fall at the first
      // axi_clk edge after it asserts; a transfer taken at that edge is answered with SLVERR.
      awready_q <= ~aw_held_next & ~bvalid_next & core_reset_n;
      wready_q <= ~w_held_next & ~bvalid_next & core_reset_n;
      bvalid_q <= bvalid_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      write_request <= write_request ? ~write_acknowledge : aw_held_next & w_held_next & ~write_acknowledge;
      // A part taken at this edge counts as open: at the one axi_clk edge inside the shortest
      // core reset it is not held yet, and the core is out of reset at the next edge.
      write_lost <= (write_lost | (~core_reset_n & (aw_held_next | w_held_next))) & ~write_answered;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_offset <= axi_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (write_answered) begin
      axi_bresp <= write_lost | write_reset_answer ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // AXI SIDE, READ
  logic arready_q;
  logic rvalid_q;
  logic ar_held;
  logic read_request;
  logic read_lost;
  logic [9:0] read_offset;

  logic read_acknowledge;
  logic read_reset_answer;
  logic [31:0] read_data;

  logic ar_handshake;
  logic read_answered;
  logic ar_held_next;
  logic rvalid_next;

  assign axi_arready = arready_q & axi_reset_n;
  assign axi_rvalid = rvalid_q & axi_reset_n;

  assign ar_handshake = axi_arvalid & axi_arready;
  assign read_answered = read_request & read_acknowledge;
  assign ar_held_next = (ar_held | ar_handshake) & ~read_answered;
  assign rvalid_next = read_answered | (rvalid_q & ~axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      ar_held <= 1'b0;
      read_request <= 1'b0;
      read_lost <= 1'b0;
    end else begin
      arready_q <= ~ar_held_next & ~rvalid_next & core_reset_n;
      rvalid_q <= rvalid_next;
      ar_held <= ar_held_next;
      read_request <= read_request ? ~read_acknowledge : ar_held_next & ~read_acknowledge;
      read_lost <= (read_lost | (~core_reset_n & ar_held_next)) & ~read_answered;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_handshake) begin
      read_offset <= axi_araddr[11:2];
    end
    if (read_answered) begin
      axi_rdata <= read_lost | read_reset_answer ? '0 : read_data;
      axi_rresp <= read_lost | read_reset_answer ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // INTERRUPT
  // Raised by a pending fault record under IRQ_ENABLE, or by FAULT_RETRIED under RETRY_IRQ_ENABLE.
  logic irq_enable;
  logic retry_irq_enable;
  logic status_fault_retried;
  logic irq_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (irq_enable & (fault_count != '0)) | (retry_irq_enable & status_fault_retried);
    end
  end

  assign irq_fault = irq_q & axi_reset_n;

  // CORE SIDE, WRITE
  logic [31:12] context_base_low;
  logic [11:0] context_base_high;
  logic [15:0] inv_asid;
  logic [31:12] inv_va_low;
  logic [15:0] inv_va_high;
  logic [31:0] count_l2_lookups;
  logic [31:0] count_walks;
  logic [31:0] count_walkers_busy;
  logic [31:0] count_cycles;

  logic write_start;
  logic write_effect;
  logic write_command;                        // the write is an INV_COMMAND that acts
  logic command_busy;                         // an invalidation is started and not complete
  logic write_waiting;                        // the write's response waits for its invalidation
  logic count_clear;
  logic [1:0] command;

  // A write starts at once unless it is a command that acts while an earlier one is still in
  // progress, whose request a register-port reset may have dropped.
  assign command = write_data[1:0];
  assign write_command = ~write_lost & (write_offset == OFFSET_INV_COMMAND) & write_strobe[0]
                       & (command != INVALIDATE_NONE);
  assign write_start = write_request & ~write_acknowledge & ~write_waiting & ~(write_command & command_busy);
  assign write_effect = write_start & ~write_lost;
  assign count_clear = write_effect & (write_offset == OFFSET_COUNT_CLEAR);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_acknowledge <= write_request;
      write_reset_answer <= 1'b1;
      command_busy <= 1'b0;
      write_waiting <= 1'b0;
      invalidate_valid <= 1'b0;
      fault_pop <= 1'b0;
    end else begin
      fault_pop <= write_effect & (write_offset == OFFSET_FAULT_POP) & (fault_count != '0);

      if (invalidate_ready) begin
        invalidate_valid <= 1'b0;
      end

      if (invalidate_done) begin
        command_busy <= 1'b0;
      end

      // A register-port reset drops the request of a waiting command, whose response is then
      // never given; the invalidation goes on, and the next write is taken at once.
      if (write_start) begin
        write_reset_answer <= 1'b0;
        if (write_command) begin
          invalidate_valid <= 1'b1;
          command_busy <= 1'b1;
          write_waiting <= 1'b1;
        end else begin
          write_acknowledge <= 1'b1;
        end
      end else if (write_waiting) begin
        if (!write_request) begin
          write_waiting <= 1'b0;
        end else if (invalidate_done) begin
          write_waiting <= 1'b0;
          write_acknowledge <= 1'b1;
        end
      end else if (!write_request) begin
        write_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start && write_command) begin
      invalidate_command <= command;
    end
  end

  // REGISTERS
  logic [31:0] write_bits;

  assign write_bits = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      irq_enable <= 1'b0;
      retry_irq_enable <= 1'b0;
      context_base_low <= '0;
      context_base_high <= '0;
      inv_asid <= '0;
      inv_va_low <= '0;
      inv_va_high <= '0;
    end else if (write_effect) begin
      case (write_offset)
        OFFSET_CONTROL: begin
          irq_enable <= (irq_enable & ~write_bits[0]) | (write_data[0] & write_bits[0]);
          retry_irq_enable <= (retry_irq_enable & ~write_bits[1]) | (write_data[1] & write_bits[1]);
        end
        OFFSET_CONTEXT_BASE_LO: context_base_low <= (context_base_low & ~write_bits[31:12]) | (write_data[31:12] & write_bits[31:12]);
        OFFSET_CONTEXT_BASE_HI: context_base_high <= (context_base_high & ~write_bits[11:0]) | (write_data[11:0] & write_bits[11:0]);
        OFFSET_INV_ASID: inv_asid <= (inv_asid & ~write_bits[15:0]) | (write_data[15:0] & write_bits[15:0]);
        OFFSET_INV_VA_LO: inv_va_low <= (inv_va_low & ~write_bits[31:12]) | (write_data[31:12] & write_bits[31:12]);
        OFFSET_INV_VA_HI: inv_va_high <= (inv_va_high & ~write_bits[15:0]) | (write_data[15:0] & write_bits[15:0]);
        default: ;
      endcase
    end
  end

  assign context_base = {context_base_high, context_base_low};
  assign invalidate_asid = inv_asid;
  assign invalidate_vpn = {inv_va_high, inv_va_low};

  // FAULT-RETRY STATUS
  // STATUS[3] is set when the miss queue answers a fault with retry and no record because the
  // fault buffer is full, and cleared by a write of 1 to it in byte 0. A set and a clear at one
  // edge leave it set. Only the core reset clears it.
  logic status_clear;

  assign status_clear = write_effect & (write_offset == OFFSET_STATUS) & write_strobe[0] & write_data[3];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_fault_retried <= 1'b0;
    end else begin
      status_fault_retried <= fault_retried | (status_fault_retried & ~status_clear);
    end
  end

  // PERFORMANCE COUNTERS
  always_ff @(posedge clk) begin
    if (!core_reset_n || count_clear) begin
      count_l2_lookups <= '0;
      count_walks <= '0;
      count_walkers_busy <= '0;
      count_cycles <= '0;
    end else begin
      count_l2_lookups <= count_l2_lookups + 32'(event_l2_lookup);
      count_walks <= count_walks + 32'(event_walks);
      count_walkers_busy <= count_walkers_busy + 32'(event_walkers_busy);
      count_cycles <= count_cycles + 32'd1;
    end
  end

  // CORE SIDE, READ
  logic fault_pending;
  logic [31:0] read_value;

  assign fault_pending = fault_count != '0;

  always_comb begin
    read_value = '0;
    case (read_offset)
      OFFSET_VERSION: read_value = VERSION;
      OFFSET_CONTROL: read_value = {30'd0, retry_irq_enable, irq_enable};
      OFFSET_CONTEXT_BASE_LO: read_value = {context_base_low, 12'd0};
      OFFSET_CONTEXT_BASE_HI: read_value = {20'd0, context_base_high};
      OFFSET_INV_ASID: read_value = {16'd0, inv_asid};
      OFFSET_INV_VA_LO: read_value = {inv_va_low, 12'd0};
      OFFSET_INV_VA_HI: read_value = {16'd0, inv_va_high};
      OFFSET_STATUS: read_value = {17'd0, fault_count, 4'd0, status_fault_retried, irq_q, fault_pending,
                                    invalidate_busy | command_busy};
      OFFSET_FAULT_VA_LO: read_value = fault_pending ? fault_head.va[31:0] : '0;
      OFFSET_FAULT_VA_HI: read_value = fault_pending ? {fault_head.asid, fault_head.va[47:32]} : '0;
      OFFSET_FAULT_INFO: read_value = fault_pending ? {11'd0, fault_head.level, fault_head.cause, fault_head.user,
                                                       fault_head.write, fault_head.port, fault_head.tag} : '0;
      OFFSET_COUNT_L2_LOOKUPS: read_value = count_l2_lookups;
      OFFSET_COUNT_WALKS: read_value = count_walks;
      OFFSET_COUNT_WALKERS_BUSY: read_value = count_walkers_busy;
      OFFSET_COUNT_CYCLES: read_value = count_cycles;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_acknowledge <= read_request;
      read_reset_answer <= 1'b1;
    end else if (read_request && !read_acknowledge) begin
      read_acknowledge <= 1'b1;
      read_reset_answer <= 1'b0;
    end else if (!read_request) begin
      read_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && !read_acknowledge) begin
      read_data <= read_value;
    end
  end

endmodule
