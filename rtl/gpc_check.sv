// GPC stages S5 to S7. At S5 the TLB result of an op is sorted out: a lookup's TLB miss is matched
// in the outstanding table, a fault or a disabled GPC is carried on to S7, and otherwise PA[23:16]
// reads both GPC ways. A GPC fill writes its victim way at S5 and sets valid and LRU there. At S7
// the descriptor of the hit way gives the granule field, which is checked against the security
// state, and every op updates its response queue slot from here: with its answer, or with the
// request kept for a replay after a TLB or GPC miss.
module gpc_check
  import smiltene_pkg::*;
#(
  parameter int WALK_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            gpc_enable,
  input  logic            flash_clear,

  input  merged_t         s4,
  input  logic [7:0]      victim_index,

  // TLB misses, and what the outstanding table made of them
  output logic            walk_miss_valid,
  output logic            walk_miss_port,
  output logic [3:0]      walk_miss_slot,
  output request_t        walk_miss_request,
  input  miss_outcome_t   walk_miss_outcome,

  // GPC macros, sampled at the S5 edge
  output logic [7:0]      gpc_address,
  output logic            gpc_read,
  output logic [1:0]      gpc_write,
  output logic [23:0]     gpc_write_tag,
  output logic [63:0]     gpc_write_descriptor,

  // GPC channels
  output logic [23:0]     s5_tag,
  output logic [1:0]      s6_entry_valid,
  input  logic [1:0]      way_match,
  input  logic [1:0][63:0] way_descriptor,

  // S7
  output logic            answer_valid,
  output logic            answer_port,
  output logic [3:0]      answer_fault,
  output logic [31:0]     answer_va,
  output slot_update_t    update,
  output logic            fetch_miss_valid,
  output logic            fetch_miss_fill,
  output logic [4:0]      fetch_miss_entry,
  output logic            fetch_miss_port,
  output logic [3:0]      fetch_miss_slot,
  output request_t        fetch_miss_request,
  output translation_t    fetch_miss_translation,
  input  miss_outcome_t   fetch_miss_outcome,
  output logic            fetch_alloc_possible,
  output logic            fetch_alloc_port,
  output logic            fill_done,
  output logic [4:0]      fill_done_entry,
  input  logic [WALK_DEPTH-1:0] retired,

  output logic            s5_valid,
  output logic            s6_valid
);

  import smiltene_pkg::granule_allows;

  logic [1:0] valid [256];
  logic       lru   [256];

  // S5: sort out the TLB result
  logic       lookup;
  logic       fill;
  logic       walk_miss;
  logic [3:0] fault;
  checked_t   next;
  logic       victim;
  logic       any_retired;

  assign any_retired = |retired;

  assign lookup = s4.kind == OP_LOOKUP;
  assign fill = s4.kind == OP_FILL_TLB || s4.kind == OP_FILL_GPC;
  assign walk_miss = s4.valid && lookup && gpc_enable && !s4.hit;

  always_comb begin
    if (lookup && !gpc_enable) begin
      fault = FAULT_DISABLED;
    end else if (lookup && s4.conflict) begin
      fault = FAULT_CONFLICT;
    end else if (fill && s4.fault != FAULT_NONE) begin
      fault = s4.fault;
    end else if (!s4.permitted) begin
      fault = FAULT_PERMISSION;
    end else begin
      fault = FAULT_NONE;
    end
  end

  always_comb begin
    next.valid = s4.valid;
    next.kind = s4.kind;
    next.port = s4.port;
    next.slot = s4.slot;
    next.entry = s4.entry;
    next.request = s4.request;
    next.translation = s4.translation;
    next.fault = fault;
    next.gpc_read = s4.reads_gpc || (s4.reads_gpc_if_enabled && gpc_enable);
    next.granule = granule_field(s4.descriptor, s4.translation.pa[3:0]);
    next.walk_missed = walk_miss;
    next.parked = walk_miss_outcome.park;
    // The miss table counts a port's entries a cycle late, so a park decided in the cycle an entry
    // retired may be due to that entry alone. It is woken now, since retired shows it only here.
    next.woken = walk_miss && walk_miss_outcome.park && any_retired;
    next.wait_entry = walk_miss_outcome.entry;
  end

  assign walk_miss_valid = walk_miss;
  assign walk_miss_port = s4.port;
  assign walk_miss_slot = s4.slot;
  assign walk_miss_request = s4.request;

  // GPC macros
  assign gpc_address = s4.translation.pa[11:4];
  assign gpc_read = next.gpc_read;
  assign gpc_write = s4.writes_gpc ? (victim ? 2'b10 : 2'b01) : 2'b00;
  assign gpc_write_tag = s4.translation.pa[35:12];
  assign gpc_write_descriptor = s4.descriptor;

  // The valid and LRU updates decode the fill from the record, the same condition as the
  // writes_gpc flop, so that flop drives the macros alone. The condition matches a fault of 0
  // for a fill but leaves the enable out of the path.
  logic fill_write;

  assign fill_write = s4.valid && s4.kind == OP_FILL_GPC && s4.fault == FAULT_NONE && s4.permitted;

  // S5 and S6. A lookup that missed the TLB waits for its entry from S7 on, so an entry that retires
  // while the lookup is still in S5 or S6 wakes it here.
  checked_t    s5;
  checked_t    s6;
  logic [31:0] retired_entries;
  logic        s5_woken;
  logic        s6_woken;

  assign retired_entries = 32'(retired);
  assign s5_woken = s5.woken || (s5.walk_missed && (s5.parked ? any_retired : retired_entries[s5.wait_entry]));
  assign s6_woken = s6.woken || (s6.walk_missed && (s6.parked ? any_retired : retired_entries[s6.wait_entry]));

  always_ff @(posedge clk) begin
    s5 <= next;
    s6 <= s5;
    s6.woken <= s5_woken;
    if (!rst_n) begin
      s5.valid <= 1'b0;
      s6.valid <= 1'b0;
    end
  end

  assign s5_valid = s5.valid;
  assign s6_valid = s6.valid;
  assign s5_tag = s5.translation.pa[35:12];

  // valid and LRU reads, victim an invalid way or else the LRU way
  logic [255:0] read_select;
  logic [255:0] victim_select;
  logic [1:0]   read_word;
  logic [1:0]   candidate_valid;
  logic         candidate_lru;

  assign read_select = 256'd1 << s5.translation.pa[11:4];
  assign victim_select = 256'd1 << victim_index;

  always_comb begin
    read_word = '0;
    candidate_valid = '0;
    candidate_lru = 1'b0;
    for (int set = 0; set < 256; set++) begin
      read_word = read_word | (read_select[set] ? valid[set] : 2'd0);
      candidate_valid = candidate_valid | (victim_select[set] ? valid[set] : 2'd0);
      candidate_lru = candidate_lru | (victim_select[set] && lru[set]);
    end
  end

  always_ff @(posedge clk) begin
    s6_entry_valid <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid[0]) begin
      victim <= 1'b0;
    end else if (!candidate_valid[1]) begin
      victim <= 1'b1;
    end else begin
      victim <= candidate_lru;
    end
  end

  // S7
  logic        gpc_hit;
  logic        gpc_conflict;
  logic        gpc_miss;
  logic [3:0]  result;
  logic        fill_s6;

  // The granule field of each way is checked beside the tag compare, and the match only picks
  // the result.
  logic [1:0] way_allows;
  logic       allowed;

  for (genvar way = 0; way < 2; way++) begin : g_granule
    assign way_allows[way] = granule_allows(granule_field(way_descriptor[way], s6.translation.pa[3:0]),
                                            s6.request.sec);
  end

  assign gpc_hit = |way_match;
  assign gpc_conflict = &way_match;
  assign allowed = s6.gpc_read ? |(way_match & way_allows) : granule_allows(s6.granule, s6.request.sec);
  assign gpc_miss = s6.gpc_read && !gpc_hit && s6.kind != OP_PURGE_GPC;
  assign fill_s6 = s6.kind == OP_FILL_TLB || s6.kind == OP_FILL_GPC;

  always_comb begin
    if (s6.fault != FAULT_NONE) begin
      result = s6.fault;
    end else if (s6.gpc_read && gpc_conflict) begin
      result = FAULT_CONFLICT;
    end else if (!allowed) begin
      result = FAULT_GRANULE;
    end else begin
      result = FAULT_NONE;
    end
  end

  response_t response;

  always_comb begin
    answer_valid = s6.valid && s6.kind != OP_PURGE_GPC && !gpc_miss && !s6.walk_missed;
    response.fault = result;
    response.pa = result == FAULT_NONE ? s6.translation.pa : 36'd0;
    response.attr = result == FAULT_NONE ? s6.translation.attr : 16'd0;
  end

  assign answer_port = s6.port;
  assign answer_fault = result;
  assign answer_va = s6.request.va[31:0];

  // slot update
  always_comb begin
    // every op but a GPC purge writes its slot, whatever the compare gives
    update.valid = s6.valid && s6.kind != OP_PURGE_GPC;
    update.port = s6.port;
    update.slot = s6.slot;
    update.entry = s6.wait_entry;
    update.word = s6.request;
    if (answer_valid) begin
      update.state = SLOT_DONE;
      update.word = 73'(response);
    end else if (gpc_miss) begin
      // a park decided in a retire cycle is woken at once, as at S5
      if (fetch_miss_outcome.park) begin
        update.state = any_retired ? SLOT_REPLAY : SLOT_PARK;
      end else begin
        update.state = SLOT_WAIT;
      end
      update.entry = fetch_miss_outcome.entry;
    end else if (s6_woken) begin
      update.state = SLOT_REPLAY;
    end else begin
      update.state = s6.parked ? SLOT_PARK : SLOT_WAIT;
    end
  end

  assign fetch_miss_valid = s6.valid && gpc_miss;
  assign fetch_miss_fill = s6.kind == OP_FILL_TLB;
  assign fetch_miss_entry = s6.entry;
  assign fetch_miss_port = s6.port;
  assign fetch_miss_slot = s6.slot;
  assign fetch_miss_request = s6.request;
  assign fetch_miss_translation = s6.translation;
  assign fetch_alloc_possible = s6.valid && s6.kind == OP_LOOKUP && s6.gpc_read;
  assign fetch_alloc_port = s6.port;
  assign fill_done = s6.valid && fill_s6 && !gpc_miss;
  assign fill_done_entry = s6.entry;

  // valid and LRU updates: a fill at S5, a hit or a purge op at S7
  logic [15:0] fill_group;
  logic [15:0] fill_member;
  logic [15:0] check_group;
  logic [15:0] check_member;
  logic        touch;
  logic        clear;

  // set decodes a cycle ahead, from the S3 and S5 records
  always_ff @(posedge clk) begin
    fill_group <= 16'd1 << victim_index[7:4];
    fill_member <= 16'd1 << victim_index[3:0];
    check_group <= 16'd1 << s5.translation.pa[11:8];
    check_member <= 16'd1 << s5.translation.pa[7:4];
  end

  assign touch = s6.valid && s6.gpc_read && gpc_hit && !gpc_conflict && s6.kind != OP_PURGE_GPC;
  assign clear = s6.valid && s6.kind == OP_PURGE_GPC;

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = !rst_n || flash_clear ||
                          (fill_write && fill_group[group]) ||
                          ((touch || clear) && check_group[group]);

    clock_gate gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 16; member++) begin : g_set
      localparam logic [7:0] SET = 8'(group * 16 + member);

      logic fill_here;
      logic check_here;
      logic [1:0] next_valid;

      assign fill_here = fill_write && fill_group[group] && fill_member[member];
      assign check_here = check_group[group] && check_member[member];

      always_comb begin
        next_valid = valid[SET];
        if (clear && check_here) begin
          next_valid = next_valid & ~way_match;
        end
        if (fill_here) begin
          next_valid[victim] = 1'b1;
        end
      end

      logic [1:0] set_valid;
      logic       set_lru;

      always_ff @(posedge group_clk) begin
        if (!rst_n || flash_clear) begin
          set_valid <= '0;
        end else begin
          set_valid <= next_valid;
        end
        if (fill_here) begin
          set_lru <= !victim;
        end else if (touch && check_here) begin
          set_lru <= !way_match[1];
        end
      end

      assign valid[SET] = set_valid;
      assign lru[SET] = set_lru;
    end
  end

endmodule
