// Invalidation control: command, epoch, micro-TLB clear, sweeps and drain of older work.
module mmu_invalidate
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // COMMAND
  input  logic command_valid,
  output logic command_ready,
  input  logic [1:0] command,
  input  logic [ASID_BITS-1:0] command_asid,
  input  logic [VPN_BITS-1:0] command_vpn,
  output logic command_done,
  output logic busy,

  // TOWARD THE PORTS
  output logic epoch,
  output logic micro_tlb_clear,
  output logic accept_enable,

  // SWEEPS
  output logic sweep_start,
  output logic [1:0] sweep_command,
  output logic [ASID_BITS-1:0] sweep_asid,
  output logic [VPN_BITS-1:0] sweep_vpn,
  output logic sweeping,
  input  logic l2_sweep_done,
  input  logic walk_cache_sweep_done,
  input  logic older_work                     // a lookup, walk or answer of the previous epoch is still inside
);

  typedef enum logic [1:0] {
    START,
    IDLE,
    SWEEP,
    DRAIN
  } state_t;

  state_t state;
  logic l2_swept;
  logic walk_cache_swept;
  logic answer;                               // a register command waits for completion
  logic take;

  assign command_ready = state == IDLE;
  assign take = command_valid && command_ready;

  // The clear is the command's acceptance itself, so the micro-TLBs empty at
  // the same edge T at which the epoch flips.
  assign micro_tlb_clear = take && command != INVALIDATE_NONE;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= START;
      epoch <= 1'b0;
      accept_enable <= 1'b0;
      answer <= 1'b0;
      sweep_start <= 1'b0;
      command_done <= 1'b0;
      l2_swept <= 1'b0;
      walk_cache_swept <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      command_done <= 1'b0;
      if (l2_sweep_done) begin
        l2_swept <= 1'b1;
      end
      if (walk_cache_sweep_done) begin
        walk_cache_swept <= 1'b1;
      end
      case (state)
        START: begin
          state <= SWEEP;
          accept_enable <= 1'b1;
          sweep_start <= 1'b1;
          l2_swept <= 1'b0;
          walk_cache_swept <= 1'b0;
        end
        IDLE: begin
          if (take) begin
            answer <= 1'b1;
            if (command == INVALIDATE_NONE) begin
              state <= DRAIN;
            end else begin
              state <= SWEEP;
              epoch <= !epoch;
              sweep_start <= 1'b1;
              l2_swept <= 1'b0;
              walk_cache_swept <= 1'b0;
            end
          end
        end
        SWEEP: begin
          if (l2_swept && walk_cache_swept) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!older_work) begin
            state <= IDLE;
            command_done <= answer;
            answer <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      sweep_command <= INVALIDATE_ALL;
    end else if (take) begin
      sweep_command <= command;
      sweep_asid <= command_asid;
      sweep_vpn <= command_vpn;
    end
  end

  assign sweeping = state == SWEEP;
  assign busy = state != IDLE;

endmodule
