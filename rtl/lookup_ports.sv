// Input side of one lookup port: a two-entry buffer that registers requests at the boundary and
// holds them until the arbiter takes them. The ready output is a flop that counts every request
// between acceptance and response, so a port never holds more than 16. The head's valid bit and
// set index are flops of their own, loaded from the next state, so that the grant and the macro
// address need no read-pointer mux.
module lookup_ports
  import smiltene_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [35:0] req_va,
  input  logic [15:0] req_asid,
  input  logic [15:0] req_vmid,
  input  logic [1:0]  req_sec,
  input  logic [2:0]  req_access,

  // buffer head
  output logic        head_valid,
  output logic [7:0]  head_index,
  output request_t    head_request,
  input  logic        head_grant,

  // response queue
  input  logic [4:0]  occupied,
  input  logic        released
);

  request_t   entry [2];
  logic [1:0] entry_valid;
  logic       write_pointer;
  logic       read_pointer;
  logic       accept;

  assign accept = req_valid && req_ready;
  assign head_request = entry[read_pointer];

  request_t incoming;

  assign incoming.va = req_va;
  assign incoming.asid = req_asid;
  assign incoming.vmid = req_vmid;
  assign incoming.sec = req_sec;
  assign incoming.access = req_access;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= incoming;
    end
  end

  // next state
  logic [1:0] next_entry_valid;
  logic       next_read_pointer;
  logic       head_written;

  always_comb begin
    next_entry_valid = entry_valid;
    if (accept) begin
      next_entry_valid[write_pointer] = 1'b1;
    end
    if (head_grant) begin
      next_entry_valid[read_pointer] = 1'b0;
    end
  end

  assign next_read_pointer = read_pointer ^ head_grant;
  assign head_written = accept && write_pointer == next_read_pointer;

  // Ready is decided from registered state, taking this cycle's request as if it arrived.
  logic [1:0] buffered;
  logic [5:0] held;

  assign buffered = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign held = 6'(buffered) + 6'(occupied) + 6'(req_ready) - 6'(released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      entry_valid <= next_entry_valid;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      read_pointer <= next_read_pointer;
      head_valid <= next_entry_valid[next_read_pointer];
      req_ready <= 3'(buffered) - 3'(head_grant) + 3'(req_ready) <= 3'd1 && held < 6'(QUEUE_DEPTH);
    end
  end

  // the index is only used while the head is valid
  always_ff @(posedge clk) begin
    head_index <= head_written ? req_va[7:0] : entry[next_read_pointer].va[7:0];
  end

endmodule
