// Reorder queue of one lookup port, 16 slots in order of acceptance. Every slot is updated from
// S7 only: with its answer, or, for a lookup that must wait on an outstanding entry or park, with
// its request, from which it is replayed when woken. Answers leave in order through the output
// register, which S7 loads directly when the port has nothing older to send.
module response_queue
  import smiltene_pkg::*;
#(
  parameter logic PORT       = 1'b0,
  parameter int   WALK_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // new lookups leaving the port buffer
  input  logic                  issue,
  output logic [3:0]            issue_slot,
  output logic [4:0]            occupied,

  // replays
  output logic                  replay_valid,
  output request_t              replay_request,
  output logic [3:0]            replay_slot,
  input  logic                  replay_grant,

  // slot updates
  input  slot_update_t          update,
  input  logic [WALK_DEPTH-1:0] retired,

  // responses finished before a purge drained the pipeline
  input  logic                  purge_mark,
  output logic                  marked,

  // response port
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [35:0]           rsp_pa,
  output logic [15:0]           rsp_attr,
  output logic [3:0]            rsp_fault,
  output logic                  released
);

  logic [2:0]  state      [QUEUE_DEPTH];
  logic [4:0]  wait_entry [QUEUE_DEPTH];
  logic [72:0] word       [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] mark;

  // pointers carry a wrap bit
  logic [4:0] alloc_pointer;
  logic [4:0] release_pointer;
  logic [3:0] output_pointer;

  assign issue_slot = alloc_pointer[3:0];
  assign occupied = alloc_pointer - release_pointer;
  assign marked = |mark;

  // updates for this port
  logic        update_here;
  logic        any_retired;
  logic [31:0] retired_entries;

  assign update_here = update.valid && update.port == PORT;
  assign any_retired = |retired;
  assign retired_entries = 32'(retired);

  // release one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= rsp_valid && rsp_ready;
    end
  end

  // replay offer, oldest first
  logic [QUEUE_DEPTH-1:0] replay_waiting;
  logic [31:0]            replay_choice;
  logic [QUEUE_DEPTH-1:0] replay_pick;
  logic                   replay_load;
  request_t               replay_word;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      replay_waiting[i] = state[i] == SLOT_REPLAY;
    end
  end

  assign replay_choice = first_one_from(32'(replay_waiting), {1'b0, release_pointer[3:0]});
  assign replay_pick = replay_choice[QUEUE_DEPTH-1:0];
  assign replay_load = (!replay_valid || replay_grant) && |replay_waiting;

  always_comb begin
    replay_word = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      replay_word = replay_word | (replay_pick[i] ? word[i] : 73'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
    end else if (replay_grant) begin
      replay_valid <= 1'b0;
    end
  end

  // offered request and slot
  logic replay_clk;

  clock_gate replay_gate (
    .clk       (clk),
    .enable    (replay_load),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_slot <= 4'(index_of(replay_choice));
    replay_request <= replay_word;
  end

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        state[i] <= SLOT_FREE;
      end
      mark <= '0;
      alloc_pointer <= '0;
      release_pointer <= '0;
    end else begin
      if (issue) begin
        alloc_pointer <= alloc_pointer + 5'd1;
      end
      if (released) begin
        release_pointer <= release_pointer + 5'd1;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic release_here;
        release_here = released && release_pointer[3:0] == 4'(i);
        if (release_here) begin
          state[i] <= SLOT_FREE;
        end else if (update_here && update.slot == 4'(i)) begin
          state[i] <= update.state;
        end else if (state[i] == SLOT_WAIT && retired_entries[wait_entry[i]]) begin
          state[i] <= SLOT_REPLAY;
        end else if (state[i] == SLOT_PARK && any_retired) begin
          state[i] <= SLOT_REPLAY;
        end else if (replay_load && replay_pick[i]) begin
          state[i] <= SLOT_ISSUED;
        end else if (issue && alloc_pointer[3:0] == 4'(i)) begin
          state[i] <= SLOT_ISSUED;
        end

        if (purge_mark) begin
          mark[i] <= state[i] == SLOT_DONE && !release_here;
        end else if (release_here) begin
          mark[i] <= 1'b0;
        end
      end
    end
  end

  // slot words and the entry waited on
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [72:0] stored_word;
    logic [4:0]  stored_entry;

    clock_gate gate (
      .clk       (clk),
      .enable    (update_here && update.slot == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_word <= update.word;
      stored_entry <= update.entry;
    end

    assign word[i] = stored_word;
    assign wait_entry[i] = stored_entry;
  end

  // output register
  logic [QUEUE_DEPTH-1:0] output_select;
  logic                   output_done;
  response_t              output_word;
  logic                   next_ready;
  response_t              next_response;

  assign output_select = 16'd1 << output_pointer;

  always_comb begin
    output_done = 1'b0;
    output_word = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      output_done = output_done || (output_select[i] && state[i] == SLOT_DONE);
      output_word = output_word | (output_select[i] ? word[i][55:0] : 56'd0);
    end
    if (output_done) begin
      next_ready = 1'b1;
      next_response = output_word;
    end else begin
      next_ready = update_here && update.slot == output_pointer && update.state == SLOT_DONE;
      next_response = update.word[55:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      output_pointer <= '0;
    end else if (!rsp_valid || rsp_ready) begin
      rsp_valid <= next_ready;
      if (next_ready) begin
        output_pointer <= output_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!rsp_valid || rsp_ready) && next_ready) begin
      rsp_pa <= next_response.pa;
      rsp_attr <= next_response.attr;
      rsp_fault <= next_response.fault;
    end
  end

endmodule
