// Head of the pipeline. Each cycle one op is granted from registered requests only: a purge op,
// else a fill, else a replay, else a new lookup, with the two ports taken in turn for replays and
// for lookups, and only purge ops while a purge holds admission closed. The picks are one-hot terms
// of registered valid bits and the set index is an AND-OR of registered indices, so the index
// reaches the eight TLB macros a few gates after the clock. The granted op is registered as S1.
module op_arbiter
  import smiltene_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            admission_open,

  // purge ops
  input  logic            purge_op_valid,
  input  logic            purge_op_tlb,
  input  logic            purge_op_gpc,
  input  logic [7:0]      purge_op_index,
  input  request_t        purge_request,

  // fills, with the victim way chosen a cycle ahead
  input  logic            fill_valid,
  input  logic            fill_writes_tlb,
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
  input  logic [1:0][7:0] lookup_index,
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

  logic       lookup_turn;
  logic       replay_turn;
  logic       open;
  logic       pick_purge;
  logic       pick_fill;
  logic [1:0] pick_replay;
  logic [1:0] pick_lookup;

  // grant
  assign pick_purge = purge_op_tlb || purge_op_gpc;
  assign open = admission_open && !pick_purge;
  assign pick_fill = open && fill_valid;
  assign pick_replay[0] = open && !fill_valid && replay_valid[0] && !(replay_valid[1] && replay_turn);
  assign pick_replay[1] = open && !fill_valid && replay_valid[1] && !(replay_valid[0] && !replay_turn);
  assign pick_lookup[0] = open && !fill_valid && replay_valid == 2'b00 && lookup_valid[0] &&
                          !(lookup_valid[1] && lookup_turn);
  assign pick_lookup[1] = open && !fill_valid && replay_valid == 2'b00 && lookup_valid[1] &&
                          !(lookup_valid[0] && !lookup_turn);

  assign fill_grant = pick_fill;
  assign replay_grant = pick_replay;
  assign lookup_grant = pick_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_turn <= 1'b0;
      replay_turn <= 1'b0;
    end else begin
      if (|pick_lookup) begin
        lookup_turn <= pick_lookup[0];
      end
      if (|pick_replay) begin
        replay_turn <= pick_replay[0];
      end
    end
  end

  assign fill_write = open && fill_writes_tlb;

  // The macro selects repeat the picks with purge_op_valid in place of pick_purge. It is the same
  // flag from a flop of its own, so synthesis keeps the selects apart from the wide op mux.
  logic       macro_open;
  logic       select_fill;
  logic [1:0] select_replay;
  logic [1:0] select_lookup;

  assign macro_open = admission_open && !purge_op_valid;
  assign select_fill = macro_open && fill_valid;
  assign select_replay[0] = macro_open && !fill_valid && replay_valid[0] && !(replay_valid[1] && replay_turn);
  assign select_replay[1] = macro_open && !fill_valid && replay_valid[1] && !(replay_valid[0] && !replay_turn);
  assign select_lookup[0] = macro_open && !fill_valid && replay_valid == 2'b00 && lookup_valid[0] &&
                            !(lookup_valid[1] && lookup_turn);
  assign select_lookup[1] = macro_open && !fill_valid && replay_valid == 2'b00 && lookup_valid[1] &&
                            !(lookup_valid[0] && !lookup_turn);

  // TLB macros: lookups and purge ops read every way, a fill writes its victim
  always_comb begin
    tlb_address = ({8{purge_op_valid}} & purge_op_index) | ({8{select_fill}} & fill.request.va[7:0]);
    for (int port = 0; port < 2; port++) begin
      tlb_address = tlb_address | ({8{select_replay[port]}} & replay_request[port].va[7:0]);
      tlb_address = tlb_address | ({8{select_lookup[port]}} & lookup_index[port]);
    end
  end

  assign tlb_read = {4{purge_op_tlb || (macro_open && !fill_valid && (|replay_valid || |lookup_valid))}};
  assign tlb_write = macro_open && fill_writes_tlb ? 4'b0001 << fill_victim : 4'b0000;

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

  // granted op
  op_t op;

  always_comb begin
    op = '0;
    if (pick_purge) begin
      op.valid = 1'b1;
      op.kind = purge_op_tlb ? OP_PURGE_TLB : OP_PURGE_GPC;
      op.request = purge_request;
    end else if (pick_fill) begin
      op.valid = 1'b1;
      op.kind = fill.gpc ? OP_FILL_GPC : OP_FILL_TLB;
      op.port = fill.port;
      op.slot = fill.slot;
      op.entry = fill.entry;
      op.request = fill.request;
      op.translation = fill.translation;
      op.fault = fill.fault;
      op.descriptor = fill.descriptor;
    end else if (|pick_replay) begin
      op.valid = 1'b1;
      op.kind = OP_LOOKUP;
      op.port = pick_replay[1];
      op.slot = replay_slot[pick_replay[1]];
      op.request = replay_request[pick_replay[1]];
    end else if (|pick_lookup) begin
      op.valid = 1'b1;
      op.kind = OP_LOOKUP;
      op.port = pick_lookup[1];
      op.slot = lookup_slot[pick_lookup[1]];
      op.request = lookup_request[pick_lookup[1]];
    end
    op.index = tlb_address;
  end

  // S1
  always_ff @(posedge clk) begin
    s1 <= op;
    if (!rst_n) begin
      s1.valid <= 1'b0;
    end
  end

endmodule
