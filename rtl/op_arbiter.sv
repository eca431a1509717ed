// Head of the pipeline. Each cycle one op is granted from registered requests only: a purge op,
// else a fill, else a replay, else a new lookup, with the two ports taken in turn for replays and
// for lookups. The granted op's set index, read enables and fill write go straight to the eight
// TLB macros, and the op is registered as S1. While a purge holds admission closed only its own
// ops are granted.
module op_arbiter
  import smiltene_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            admission_open,

  // purge ops
  input  logic            purge_op_valid,
  input  logic            purge_op_gpc,
  input  logic [7:0]      purge_op_index,
  input  request_t        purge_request,

  // fills, with the victim way chosen a cycle ahead
  input  logic            fill_valid,
  input  fill_t           fill,
  input  logic [1:0]      fill_victim,
  output logic            fill_grant,

  // replays from the response queues
  input  logic [1:0]      replay_valid,
  input  request_t [1:0]  replay_request,
  input  logic [1:0][3:0] replay_slot,
  output logic [1:0]      replay_grant,

  // new lookups from the port buffers
  input  logic [1:0]      lookup_valid,
  input  request_t [1:0]  lookup_request,
  input  logic [1:0][3:0] lookup_slot,
  output logic [1:0]      lookup_grant,

  // TLB macros, sampled at the S1 edge
  output logic [7:0]      tlb_address,
  output logic [3:0]      tlb_read,
  output logic [3:0]      tlb_write,
  output tlb_tag_word_t   tlb_tag_word,
  output tlb_data_word_t  tlb_data_word,

  // valid and PLRU of the filled way, S1 edge
  output logic            fill_write,

  output op_t             s1
);

  logic lookup_turn;
  logic replay_turn;
  logic pick_purge;
  logic pick_fill;
  logic pick_replay;
  logic pick_lookup;
  logic replay_port;
  logic lookup_port;

  // grant
  assign pick_purge = purge_op_valid;
  assign pick_fill = !pick_purge && admission_open && fill_valid;
  assign pick_replay = !pick_purge && !pick_fill && admission_open && |replay_valid;
  assign pick_lookup = !pick_purge && !pick_fill && !pick_replay && admission_open && |lookup_valid;
  assign replay_port = &replay_valid ? replay_turn : replay_valid[1];
  assign lookup_port = &lookup_valid ? lookup_turn : lookup_valid[1];

  assign fill_grant = pick_fill;

  always_comb begin
    replay_grant = '0;
    lookup_grant = '0;
    replay_grant[replay_port] = pick_replay;
    lookup_grant[lookup_port] = pick_lookup;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_turn <= 1'b0;
      replay_turn <= 1'b0;
    end else begin
      if (pick_lookup) begin
        lookup_turn <= !lookup_port;
      end
      if (pick_replay) begin
        replay_turn <= !replay_port;
      end
    end
  end

  // granted op
  op_t op;

  always_comb begin
    op = '0;
    if (pick_purge) begin
      op.valid = 1'b1;
      op.kind = purge_op_gpc ? OP_PURGE_GPC : OP_PURGE_TLB;
      op.index = purge_op_index;
      op.request = purge_request;
    end else if (pick_fill) begin
      op.valid = 1'b1;
      op.kind = fill.gpc ? OP_FILL_GPC : OP_FILL_TLB;
      op.port = fill.port;
      op.slot = fill.slot;
      op.entry = fill.entry;
      op.index = fill.request.va[7:0];
      op.request = fill.request;
      op.translation = fill.translation;
      op.fault = fill.fault;
      op.descriptor = fill.descriptor;
    end else if (pick_replay) begin
      op.valid = 1'b1;
      op.kind = OP_LOOKUP;
      op.port = replay_port;
      op.slot = replay_slot[replay_port];
      op.index = replay_request[replay_port].va[7:0];
      op.request = replay_request[replay_port];
    end else if (pick_lookup) begin
      op.valid = 1'b1;
      op.kind = OP_LOOKUP;
      op.port = lookup_port;
      op.slot = lookup_slot[lookup_port];
      op.index = lookup_request[lookup_port].va[7:0];
      op.request = lookup_request[lookup_port];
    end
  end

  // TLB macros: lookups and purge ops read every way, a fill writes its victim
  assign fill_write = pick_fill && !fill.gpc && fill.fault == FAULT_NONE;
  assign tlb_address = op.index;
  assign tlb_read = {4{(pick_purge && !purge_op_gpc) || pick_replay || pick_lookup}};
  assign tlb_write = fill_write ? 4'b0001 << fill_victim : 4'b0000;

  always_comb begin
    tlb_tag_word.va_tag = fill.request.va[35:8];
    tlb_tag_word.asid = fill.request.asid;
    tlb_tag_word.vmid = fill.request.vmid;
    tlb_tag_word.sec = fill.request.sec;
    tlb_tag_word.global_page = fill.translation.global_page;
    tlb_tag_word.spare = 1'b0;
    tlb_data_word.pa = fill.translation.pa;
    tlb_data_word.attr = fill.translation.attr;
    tlb_data_word.perm = fill.translation.perm;
    tlb_data_word.size = fill.translation.size;
    tlb_data_word.spare = '0;
  end

  // S1
  always_ff @(posedge clk) begin
    s1 <= op;
    if (!rst_n) begin
      s1.valid <= 1'b0;
    end
  end

endmodule
