// Purge sequencer. A purge closes admission, waits until S1 to S7 are empty, marks the matching
// outstanding entries stale and the finished responses in both queues, and then either clears
// the valid flops at once or sends one purge op per set. Admission reopens when the last op has
// cleared its valid bits, and the acknowledge follows once both ports have released the marked
// responses. Purges are taken one at a time, in order.
module invalidation_engine
  import smiltene_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // invalidation port
  input  logic        inv_req_valid,
  output logic        inv_req_ready,
  input  logic [2:0]  inv_req_kind,
  input  logic [35:0] inv_req_addr,
  input  logic [15:0] inv_req_asid,
  input  logic [15:0] inv_req_vmid,
  input  logic [1:0]  inv_req_sec,
  output logic        inv_ack_valid,
  input  logic        inv_ack_ready,

  input  logic        pipeline_empty,
  input  logic        responses_marked,
  output logic        admission_open,

  output purge_t      purge,
  output request_t    purge_request,
  output logic        purge_mark,
  output logic        tlb_flash_clear,
  output logic        gpc_flash_clear,

  // purge ops, taken by the arbiter ahead of everything else
  output logic        purge_op_valid,
  output logic        purge_op_tlb,
  output logic        purge_op_gpc,
  output logic [7:0]  purge_op_index
);

  typedef enum logic [2:0] {
    PURGE_IDLE,
    PURGE_DRAIN,
    PURGE_MARK,
    PURGE_SWEEP,
    PURGE_SETTLE,
    PURGE_RELEASE,
    PURGE_ACK
  } purge_state_t;

  purge_state_t state;

  // two-entry purge queue
  purge_t     queue [2];
  logic [1:0] queue_valid;
  logic       write_pointer;
  logic       read_pointer;
  logic       accept;
  logic       pop;
  logic [1:0] queue_count;

  assign accept = inv_req_valid && inv_req_ready;
  assign pop = state == PURGE_RELEASE && !responses_marked;
  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      inv_req_ready <= 1'b0;
    end else begin
      if (accept) begin
        queue_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        queue_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      // taken as if a request arrives in this cycle
      inv_req_ready <= 3'(queue_count) - 3'(pop) + 3'(inv_req_ready) < 3'd2;
    end
  end

  purge_t incoming;

  assign incoming.kind = inv_req_kind;
  assign incoming.addr = inv_req_addr;
  assign incoming.asid = inv_req_asid;
  assign incoming.vmid = inv_req_vmid;
  assign incoming.sec = inv_req_sec;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue[write_pointer] <= incoming;
    end
  end

  assign purge = queue[read_pointer];
  assign purge_request.va = purge.addr;
  assign purge_request.asid = purge.asid;
  assign purge_request.vmid = purge.vmid;
  assign purge_request.sec = purge.sec;
  assign purge_request.access = 3'd0;

  logic tlb_sweep;
  logic gpc_sweep;

  assign tlb_sweep = purge.kind == PURGE_TLB_VA || purge.kind == PURGE_TLB_ASID || purge.kind == PURGE_TLB_VMID;
  assign gpc_sweep = purge.kind == PURGE_GRANULE;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PURGE_IDLE;
      admission_open <= 1'b0;
      inv_ack_valid <= 1'b0;
      purge_op_valid <= 1'b0;
      purge_op_tlb <= 1'b0;
      purge_op_gpc <= 1'b0;
      purge_op_index <= '0;
    end else begin
      case (state)
        PURGE_IDLE: begin
          admission_open <= !queue_valid[read_pointer];
          if (queue_valid[read_pointer]) begin
            state <= PURGE_DRAIN;
          end
        end
        PURGE_DRAIN: begin
          if (pipeline_empty) begin
            state <= PURGE_MARK;
          end
        end
        PURGE_MARK: begin
          // The op flags are flops, high exactly in PURGE_SWEEP, because the grant starts from them.
          purge_op_index <= '0;
          purge_op_valid <= tlb_sweep || gpc_sweep;
          purge_op_tlb <= tlb_sweep;
          purge_op_gpc <= gpc_sweep;
          if (tlb_sweep || gpc_sweep) begin
            state <= PURGE_SWEEP;
          end else begin
            state <= PURGE_SETTLE;
          end
        end
        PURGE_SWEEP: begin
          purge_op_index <= purge_op_index + 8'd1;
          if (gpc_sweep || purge_op_index == 8'hff) begin
            purge_op_valid <= 1'b0;
            purge_op_tlb <= 1'b0;
            purge_op_gpc <= 1'b0;
            state <= PURGE_SETTLE;
          end
        end
        PURGE_SETTLE: begin
          // the last op has cleared its valid bits once the pipeline is empty again
          if (pipeline_empty) begin
            admission_open <= 1'b1;
            state <= PURGE_RELEASE;
          end
        end
        PURGE_RELEASE: begin
          if (!responses_marked) begin
            inv_ack_valid <= 1'b1;
            state <= PURGE_ACK;
          end
        end
        default: begin
          if (!inv_ack_valid) begin
            state <= PURGE_IDLE;
          end
        end
      endcase
      // the acknowledge drops at its transfer and the state follows a cycle later
      if (inv_ack_valid && inv_ack_ready) begin
        inv_ack_valid <= 1'b0;
      end
    end
  end

  // The marking strobes come straight from flops because they fan out to every valid bit and
  // every outstanding entry. They are high exactly while the state is PURGE_MARK.
  logic mark_next;

  assign mark_next = rst_n && state == PURGE_DRAIN && pipeline_empty;

  always_ff @(posedge clk) begin
    purge_mark <= mark_next;
    tlb_flash_clear <= mark_next && purge.kind == PURGE_TLB_ALL;
    gpc_flash_clear <= mark_next && purge.kind == PURGE_GPC_ALL;
  end

endmodule
