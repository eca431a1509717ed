// Outstanding walk and descriptor-fetch table. A lookup that misses the TLB at S5 or the GPC at
// S7 waits on the entry that already works on its page or descriptor, takes a free entry, or
// parks in its response slot. Each entry sends its request, keeps the answer and offers it to the
// pipeline as a fill op. It is freed when that op leaves S7, or, once a purge has made it stale,
// as soon as its answer is in, and lookups waiting on it are then replayed.
module miss_table
  import smiltene_pkg::*;
#(
  parameter int WALK_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // TLB misses at S5
  input  logic                  walk_miss_valid,
  input  logic                  walk_miss_port,
  input  logic [3:0]            walk_miss_slot,
  input  request_t              walk_miss_request,
  output miss_outcome_t         walk_miss_outcome,

  // GPC misses at S7
  input  logic                  fetch_miss_valid,
  input  logic                  fetch_miss_fill,
  input  logic [4:0]            fetch_miss_entry,
  input  logic                  fetch_miss_port,
  input  logic [3:0]            fetch_miss_slot,
  input  request_t              fetch_miss_request,
  input  translation_t          fetch_miss_translation,
  output miss_outcome_t         fetch_miss_outcome,
  input  logic                  fetch_alloc_possible,
  input  logic                  fetch_alloc_port,

  // fill ops
  output logic                  fill_valid,
  output logic                  fill_writes_tlb,
  output fill_t                 fill,
  output logic [7:0]            fill_set,
  input  logic                  fill_grant,
  input  logic                  fill_done,
  input  logic [4:0]            fill_done_entry,
  output logic [WALK_DEPTH-1:0] retired,

  // purges
  input  logic                  purge_mark,
  input  purge_t                purge,

  input  logic [35:0]           gpt_base,

  // page-table walk port
  output logic                  ptw_req_valid,
  input  logic                  ptw_req_ready,
  output logic [4:0]            ptw_req_id,
  output logic [35:0]           ptw_req_va,
  output logic [15:0]           ptw_req_asid,
  output logic [15:0]           ptw_req_vmid,
  output logic [1:0]            ptw_req_sec,
  input  logic                  ptw_rsp_valid,
  output logic                  ptw_rsp_ready,
  input  logic [4:0]            ptw_rsp_id,
  input  logic [35:0]           ptw_rsp_pa,
  input  logic [15:0]           ptw_rsp_attr,
  input  logic [3:0]            ptw_rsp_perm,
  input  logic [1:0]            ptw_rsp_size,
  input  logic                  ptw_rsp_global,
  input  logic [1:0]            ptw_rsp_fault,

  // descriptor fetch port
  output logic                  gpt_req_valid,
  input  logic                  gpt_req_ready,
  output logic [4:0]            gpt_req_id,
  output logic [44:0]           gpt_req_addr,
  input  logic                  gpt_rsp_valid,
  output logic                  gpt_rsp_ready,
  input  logic [4:0]            gpt_rsp_id,
  input  logic [63:0]           gpt_rsp_data,
  input  logic                  gpt_rsp_error
);

  localparam int QUOTA = WALK_DEPTH * 3 / 4;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_WALK_SEND,
    ENTRY_WALK_WAIT,
    ENTRY_WALK_DONE,
    ENTRY_FETCH_SEND,
    ENTRY_FETCH_WAIT,
    ENTRY_FETCH_DONE,
    ENTRY_FILLING
  } entry_state_t;

  // entries
  entry_state_t          state       [WALK_DEPTH];
  logic [WALK_DEPTH-1:0] walk;
  logic [WALK_DEPTH-1:0] fetch;
  logic [WALK_DEPTH-1:0] answered;
  logic [WALK_DEPTH-1:0] stale;
  logic [WALK_DEPTH-1:0] owner_port;
  logic [3:0]            owner_slot  [WALK_DEPTH];
  request_t              request     [WALK_DEPTH];
  translation_t          translation [WALK_DEPTH];
  logic [3:0]            fault       [WALK_DEPTH];
  logic [63:0]           descriptor  [WALK_DEPTH];

  // registered answers
  logic         walk_answer_valid;
  logic [4:0]   walk_answer_id;
  logic [35:0]  walk_answer_pa;
  logic [15:0]  walk_answer_attr;
  logic [3:0]   walk_answer_perm;
  logic [1:0]   walk_answer_size;
  logic         walk_answer_global;
  logic [1:0]   walk_answer_fault;
  logic         fetch_answer_valid;
  logic [4:0]   fetch_answer_id;
  logic [63:0]  fetch_answer_data;
  logic         fetch_answer_error;

  // request and fill pointers
  logic [4:0]   walk_pointer;
  logic [4:0]   fetch_pointer;
  logic         fetch_staged;
  logic [4:0]            fill_pointer;
  logic [WALK_DEPTH-1:0] fill_next;
  logic                  fill_loaded;
  logic                  fill_armed;

  // answer capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_answer_valid <= 1'b0;
      fetch_answer_valid <= 1'b0;
      ptw_rsp_ready <= 1'b0;
      gpt_rsp_ready <= 1'b0;
    end else begin
      walk_answer_valid <= ptw_rsp_valid;
      fetch_answer_valid <= gpt_rsp_valid;
      ptw_rsp_ready <= 1'b1;
      gpt_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ptw_rsp_valid) begin
      walk_answer_id <= ptw_rsp_id;
      walk_answer_pa <= ptw_rsp_pa;
      walk_answer_attr <= ptw_rsp_attr;
      walk_answer_perm <= ptw_rsp_perm;
      walk_answer_size <= ptw_rsp_size;
      walk_answer_global <= ptw_rsp_global;
      walk_answer_fault <= ptw_rsp_fault;
    end
    if (gpt_rsp_valid) begin
      fetch_answer_id <= gpt_rsp_id;
      fetch_answer_data <= gpt_rsp_data;
      fetch_answer_error <= gpt_rsp_error;
    end
  end

  // answers by entry
  logic [WALK_DEPTH-1:0] walk_answer_here;
  logic [WALK_DEPTH-1:0] fetch_answer_here;

  always_comb begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      walk_answer_here[i] = walk_answer_valid && walk_answer_id == 5'(i) && state[i] == ENTRY_WALK_WAIT;
      fetch_answer_here[i] = fetch_answer_valid && fetch_answer_id == 5'(i) && state[i] == ENTRY_FETCH_WAIT;
    end
  end

  // walk answer as stored: the 4 KB fragment that holds the requested VA
  logic [17:0]  low_va [WALK_DEPTH];
  logic [17:0]  answer_va;
  translation_t walk_result;
  logic [3:0]   walk_result_fault;

  always_comb begin
    answer_va = '0;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      answer_va = answer_va | (walk_answer_here[i] ? low_va[i] : 18'd0);
    end
    walk_result.attr = walk_answer_attr;
    walk_result.perm = walk_answer_perm;
    walk_result.size = walk_answer_size;
    walk_result.global_page = walk_answer_global;
    case (walk_answer_size)
      SIZE_4K: walk_result.pa = walk_answer_pa;
      SIZE_2M: walk_result.pa = {walk_answer_pa[35:9], answer_va[8:0]};
      default: walk_result.pa = {walk_answer_pa[35:18], answer_va[17:0]};
    endcase
    if (walk_answer_fault == 2'd1) begin
      walk_result_fault = FAULT_TRANSLATION;
    end else if (walk_answer_fault != 2'd0 || walk_answer_size == 2'd3) begin
      walk_result_fault = FAULT_WALK_ABORT;
    end else begin
      walk_result_fault = FAULT_NONE;
    end
  end

  // matches
  logic [WALK_DEPTH-1:0] busy;
  logic [WALK_DEPTH-1:0] walk_match;
  logic [WALK_DEPTH-1:0] fetch_match;
  logic [WALK_DEPTH-1:0] purge_match;
  logic [31:0]           descriptor_key [WALK_DEPTH];

  always_comb begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      busy[i] = state[i] != ENTRY_FREE;
    end
  end

  // Entries held by each port, counted from registers a cycle late. The allocations of the last
  // cycle are added and the retires left out, so the count is never too low.
  logic [WALK_DEPTH-1:0] port_busy [2];
  logic [5:0]            port_held [2];
  logic [1:0]            port_taken [2];
  logic [6:0]            port_count [2];

  assign port_busy[0] = busy & ~owner_port;
  assign port_busy[1] = busy & owner_port;

  assign port_count[0] = 7'(port_held[0]) + 7'(port_taken[0]);
  assign port_count[1] = 7'(port_held[1]) + 7'(port_taken[1]);

  // allocation: S7 takes the lowest free entry, S5 the highest
  logic [WALK_DEPTH-1:0] free;
  logic                  free_any;
  logic                  free_pair;
  logic [31:0]           lowest_free;
  logic [31:0]           highest_free;

  assign free = ~busy;
  assign free_any = |free;
  assign free_pair = |(free & (free - 1'b1));
  assign lowest_free = lowest_one(32'(free));
  assign highest_free = highest_one(32'(free));

  // GPC miss
  logic       fetch_hit;
  logic [4:0] fetch_hit_entry;
  logic [4:0] walk_hit_entry;
  logic       fetch_alloc;
  logic       walk_alloc;
  logic       convert;
  logic       convert_retire;

  assign fetch_hit = |fetch_match;
  assign fetch_hit_entry = index_of(lowest_one(32'(fetch_match)));
  assign fetch_alloc = fetch_miss_valid && !fetch_miss_fill && !fetch_hit && free_any &&
                       port_count[fetch_miss_port] < 7'(QUOTA);
  assign convert = fetch_miss_valid && fetch_miss_fill && !fetch_hit;
  assign convert_retire = fetch_miss_valid && fetch_miss_fill && fetch_hit;

  always_comb begin
    fetch_miss_outcome.park = !fetch_hit && !fetch_alloc && !fetch_miss_fill;
    if (fetch_hit) begin
      fetch_miss_outcome.entry = fetch_hit_entry;
    end else if (fetch_miss_fill) begin
      fetch_miss_outcome.entry = fetch_miss_entry;
    end else begin
      fetch_miss_outcome.entry = index_of(lowest_free);
    end
  end

  // TLB miss. The lookup now in S6 may still take an entry at S7 in this cycle.
  logic       walk_hit;
  logic       walk_room;
  logic [6:0] walk_port_load;

  assign walk_hit = |walk_match;
  assign walk_hit_entry = index_of(lowest_one(32'(walk_match)));
  assign walk_room = free_pair || (free_any && !fetch_alloc_possible);
  assign walk_port_load = port_count[walk_miss_port] +
                          7'(fetch_alloc_possible && fetch_alloc_port == walk_miss_port);
  assign walk_alloc = walk_miss_valid && !walk_hit && walk_room && walk_port_load < 7'(QUOTA);

  always_comb begin
    walk_miss_outcome.park = !walk_hit && !walk_alloc;
    walk_miss_outcome.entry = walk_hit ? walk_hit_entry : index_of(highest_free);
  end

  always_ff @(posedge clk) begin
    port_held[0] <= count_ones(32'(port_busy[0]));
    port_held[1] <= count_ones(32'(port_busy[1]));
    if (!rst_n) begin
      port_taken[0] <= '0;
      port_taken[1] <= '0;
    end else begin
      port_taken[0] <= 2'(walk_alloc && !walk_miss_port) + 2'(fetch_alloc && !fetch_miss_port);
      port_taken[1] <= 2'(walk_alloc && walk_miss_port) + 2'(fetch_alloc && fetch_miss_port);
    end
  end

  // request picks
  logic [WALK_DEPTH-1:0] walk_waiting;
  logic [WALK_DEPTH-1:0] fetch_waiting;
  logic [WALK_DEPTH-1:0] fill_waiting;
  logic [31:0]           walk_choice;
  logic [31:0]           fetch_choice;
  // only the entries' bits of the fill choice are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           fill_choice;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WALK_DEPTH-1:0] walk_pick;
  logic [WALK_DEPTH-1:0] fetch_pick;
  logic [WALK_DEPTH-1:0] fill_pick;
  logic                  walk_issue;
  logic                  fetch_issue;
  logic                  fill_load;

  always_comb begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      walk_waiting[i] = state[i] == ENTRY_WALK_SEND && !stale[i];
      fetch_waiting[i] = state[i] == ENTRY_FETCH_SEND && !stale[i];
      fill_waiting[i] = (state[i] == ENTRY_WALK_DONE || state[i] == ENTRY_FETCH_DONE) && !stale[i];
    end
  end

  assign walk_choice = first_one_from(32'(walk_waiting), walk_pointer);
  assign fetch_choice = first_one_from(32'(fetch_waiting), fetch_pointer);
  assign fill_choice = first_one_from(32'(fill_waiting), fill_pointer);
  assign walk_pick = walk_choice[WALK_DEPTH-1:0];
  assign fetch_pick = fetch_choice[WALK_DEPTH-1:0];
  assign fill_pick = fill_next & fill_waiting;
  assign walk_issue = !ptw_req_valid && |walk_waiting;
  assign fetch_issue = !gpt_req_valid && !fetch_staged && |fetch_waiting;
  // Hold the fill candidate in the marking cycle. An entry picked there could be marked stale
  // at the same edge and retire while the candidate still holds its answer.
  assign fill_load = !fill_loaded && |fill_pick && !purge_mark;

  // retire
  logic [WALK_DEPTH-1:0] retire_now;

  always_comb begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      logic holds_work;
      holds_work = state[i] == ENTRY_WALK_SEND || state[i] == ENTRY_FETCH_SEND ||
                   state[i] == ENTRY_WALK_DONE || state[i] == ENTRY_FETCH_DONE ||
                   state[i] == ENTRY_FILLING;
      retire_now[i] = (fill_done && fill_done_entry == 5'(i)) ||
                      (convert_retire && fetch_miss_entry == 5'(i)) ||
                      (stale[i] && holds_work);
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < WALK_DEPTH; i++) begin
        state[i] <= ENTRY_FREE;
      end
      stale <= '0;
      retired <= '0;
    end else begin
      retired <= retire_now;
      for (int i = 0; i < WALK_DEPTH; i++) begin
        if (retire_now[i]) begin
          state[i] <= ENTRY_FREE;
        end else if (walk_alloc && highest_free[i]) begin
          state[i] <= ENTRY_WALK_SEND;
        end else if (fetch_alloc && lowest_free[i]) begin
          state[i] <= ENTRY_FETCH_SEND;
        end else if (convert && fetch_miss_entry == 5'(i)) begin
          state[i] <= ENTRY_FETCH_SEND;
        end else if (walk_issue && walk_pick[i]) begin
          state[i] <= ENTRY_WALK_WAIT;
        end else if (fetch_issue && fetch_pick[i]) begin
          state[i] <= ENTRY_FETCH_WAIT;
        end else if (walk_answer_here[i]) begin
          state[i] <= ENTRY_WALK_DONE;
        end else if (fetch_answer_here[i]) begin
          state[i] <= ENTRY_FETCH_DONE;
        end else if (fill_load && fill_pick[i]) begin
          state[i] <= ENTRY_FILLING;
        end

        if (!busy[i]) begin
          stale[i] <= 1'b0;
        end else if (purge_mark && purge_match[i] && busy[i]) begin
          stale[i] <= 1'b1;
        end
      end
    end
  end

  // Free entries that a miss could take. Their flags and payload are written before the match
  // decides whether the miss takes one, so the wide writes do not wait for the match. Nothing
  // reads a free entry, so the writes only matter once it is taken. With one free entry and a
  // possible S7 allocation, S5 may not allocate, so the S7 offer wins.
  logic [WALK_DEPTH-1:0] walk_offer;
  logic [WALK_DEPTH-1:0] fetch_offer;

  always_comb begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      fetch_offer[i] = fetch_alloc_possible && lowest_free[i];
      walk_offer[i] = walk_miss_valid && highest_free[i] && !fetch_offer[i];
    end
  end

  // entry kind flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (walk_offer[i]) begin
        walk[i] <= 1'b1;
        fetch[i] <= 1'b0;
        answered[i] <= 1'b0;
      end else if (fetch_offer[i]) begin
        walk[i] <= 1'b0;
        fetch[i] <= 1'b1;
        answered[i] <= 1'b1;
      end else if (convert && fetch_miss_entry == 5'(i)) begin
        fetch[i] <= 1'b1;
      end else if (walk_answer_here[i]) begin
        answered[i] <= walk_result_fault == FAULT_NONE;
      end

      if (walk_answer_here[i]) begin
        fault[i] <= walk_result_fault;
      end else if (fetch_answer_here[i]) begin
        fault[i] <= fetch_answer_error ? FAULT_GPT_ABORT : FAULT_NONE;
      end else if (fetch_offer[i]) begin
        fault[i] <= FAULT_NONE;
      end
    end
  end

  // entry payload, one clock gate per field group
  for (genvar i = 0; i < WALK_DEPTH; i++) begin : g_entry
    logic walk_offer_here;
    logic fetch_offer_here;
    logic request_clk;
    logic translation_clk;
    logic descriptor_clk;

    assign walk_offer_here = walk_offer[i];
    assign fetch_offer_here = fetch_offer[i];

    clock_gate request_gate (
      .clk       (clk),
      .enable    (walk_offer_here || fetch_offer_here),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    clock_gate translation_gate (
      .clk       (clk),
      .enable    (walk_answer_here[i] || fetch_offer_here),
      .scan_en   (scan_en),
      .gated_clk (translation_clk)
    );

    clock_gate descriptor_gate (
      .clk       (clk),
      .enable    (fetch_answer_here[i]),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    request_t     stored_request;
    logic         stored_port;
    logic [3:0]   stored_slot;
    translation_t stored_translation;
    logic [63:0]  stored_descriptor;

    always_ff @(posedge request_clk) begin
      stored_request <= fetch_offer_here ? fetch_miss_request : walk_miss_request;
      stored_port <= fetch_offer_here ? fetch_miss_port : walk_miss_port;
      stored_slot <= fetch_offer_here ? fetch_miss_slot : walk_miss_slot;
    end

    always_ff @(posedge translation_clk) begin
      stored_translation <= walk_answer_here[i] ? walk_result : fetch_miss_translation;
    end

    always_ff @(posedge descriptor_clk) begin
      stored_descriptor <= fetch_answer_data;
    end

    assign request[i] = stored_request;
    assign owner_port[i] = stored_port;
    assign owner_slot[i] = stored_slot;
    assign translation[i] = stored_translation;
    assign descriptor[i] = stored_descriptor;
    assign low_va[i] = stored_request.va[17:0];
    assign descriptor_key[i] = stored_translation.pa[35:4];

    // matches of TLB misses on the page, of GPC misses on the descriptor
    assign walk_match[i] = busy[i] && walk[i] &&
                           stored_request.va == walk_miss_request.va &&
                           stored_request.vmid == walk_miss_request.vmid &&
                           stored_request.sec == walk_miss_request.sec;
    assign fetch_match[i] = busy[i] && fetch[i] && descriptor_key[i] == fetch_miss_translation.pa[35:4];

    // purge match, with the widest page before the walk answer
    logic same_space;
    logic same_asid;
    logic known_global;
    logic same_page;

    assign same_space = stored_request.vmid == purge.vmid && stored_request.sec == purge.sec;
    assign same_asid = stored_request.asid == purge.asid;
    assign known_global = answered[i] && stored_translation.global_page;

    always_comb begin
      if (!answered[i]) begin
        same_page = stored_request.va[35:18] == purge.addr[35:18];
      end else begin
        case (stored_translation.size)
          SIZE_4K: same_page = stored_request.va == purge.addr;
          SIZE_2M: same_page = stored_request.va[35:9] == purge.addr[35:9];
          default: same_page = stored_request.va[35:18] == purge.addr[35:18];
        endcase
      end
      case (purge.kind)
        PURGE_TLB_ALL:  purge_match[i] = 1'b1;
        PURGE_TLB_VA:   purge_match[i] = same_page && same_space && (same_asid || known_global || !answered[i]);
        PURGE_TLB_ASID: purge_match[i] = same_asid && same_space && !known_global;
        PURGE_TLB_VMID: purge_match[i] = same_space;
        PURGE_GPC_ALL:  purge_match[i] = fetch[i];
        PURGE_GRANULE:  purge_match[i] = fetch[i] && descriptor_key[i] == purge.addr[35:4];
        default:        purge_match[i] = 1'b0;
      endcase
    end
  end

  // reads of the picked entries
  request_t     walk_word;
  logic [31:0]  fetch_word;
  fill_t        fill_word;

  always_comb begin
    walk_word = '0;
    fetch_word = '0;
    fill_word = '0;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      walk_word = walk_word | (walk_pick[i] ? request[i] : '0);
      fetch_word = fetch_word | (fetch_pick[i] ? descriptor_key[i] : 32'd0);
      if (fill_next[i]) begin
        fill_word.gpc = fill_word.gpc | (state[i] == ENTRY_FETCH_DONE);
        fill_word.port = fill_word.port | owner_port[i];
        fill_word.slot = fill_word.slot | owner_slot[i];
        fill_word.request = fill_word.request | request[i];
        fill_word.translation = fill_word.translation | translation[i];
        fill_word.fault = fill_word.fault | fault[i];
        fill_word.descriptor = fill_word.descriptor | descriptor[i];
      end
    end
    fill_word.entry = index_of(32'(fill_next));
  end

  // walk requests, one every other cycle at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptw_req_valid <= 1'b0;
      walk_pointer <= '0;
    end else if (ptw_req_valid) begin
      ptw_req_valid <= !ptw_req_ready;
    end else begin
      ptw_req_valid <= walk_issue;
      if (walk_issue) begin
        walk_pointer <= index_of(walk_choice) + 5'd1;
      end
    end
  end

  // walk request word
  logic walk_clk;

  clock_gate walk_gate (
    .clk       (clk),
    .enable    (walk_issue),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    ptw_req_id <= index_of(walk_choice);
    ptw_req_va <= walk_word.va;
    ptw_req_asid <= walk_word.asid;
    ptw_req_vmid <= walk_word.vmid;
    ptw_req_sec <= walk_word.sec;
  end

  // Descriptor fetches. The address, GPT base + 8 * PA[47:16], is added in the cycle after the
  // entry is picked, to keep the wide add apart from the pick.
  logic [31:0] fetch_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gpt_req_valid <= 1'b0;
      fetch_staged <= 1'b0;
      fetch_pointer <= '0;
    end else if (gpt_req_valid) begin
      gpt_req_valid <= !gpt_req_ready;
    end else if (fetch_staged) begin
      gpt_req_valid <= 1'b1;
      fetch_staged <= 1'b0;
    end else begin
      fetch_staged <= fetch_issue;
      if (fetch_issue) begin
        fetch_pointer <= index_of(fetch_choice) + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      gpt_req_id <= index_of(fetch_choice);
      fetch_key <= fetch_word;
    end
  end

  // fetch address
  logic fetch_clk;

  clock_gate fetch_gate (
    .clk       (clk),
    .enable    (fetch_staged),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    gpt_req_addr <= {gpt_base + 36'(fetch_key[31:9]), fetch_key[8:0]};
  end

  // Fill candidate. The next entry is chosen a cycle before it is loaded, and the candidate is
  // armed one cycle after loading, when the victim for its set has been registered, so fills are
  // at least three cycles apart. The victim read starts with the set of the entry being loaded.
  // A purge marks entries only while the pipeline is empty and admission is closed, so a
  // candidate whose entry was marked is dropped in the next cycle, before it can be granted.
  // A flop of its own marks an armed candidate that writes the TLB, so the macro write enable
  // needs no decode of the candidate.
  logic [WALK_DEPTH-1:0] filling;

  always_comb begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      filling[i] = state[i] == ENTRY_FILLING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_next <= '0;
    end else begin
      fill_next <= fill_choice[WALK_DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_loaded <= 1'b0;
      fill_armed <= 1'b0;
      fill_writes_tlb <= 1'b0;
      fill_pointer <= '0;
    end else if (fill_load) begin
      fill_loaded <= 1'b1;
      fill_armed <= 1'b0;
      fill_writes_tlb <= 1'b0;
      fill_pointer <= fill_word.entry + 5'd1;
    end else if (fill_grant || |(stale & filling)) begin
      fill_loaded <= 1'b0;
      fill_armed <= 1'b0;
      fill_writes_tlb <= 1'b0;
    end else begin
      fill_armed <= fill_loaded;
      fill_writes_tlb <= fill_loaded && !fill.gpc && fill.fault == FAULT_NONE;
    end
  end

  // candidate word
  logic fill_clk;

  clock_gate fill_gate (
    .clk       (clk),
    .enable    (fill_load),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill <= fill_word;
  end

  assign fill_valid = fill_armed;
  assign fill_set = fill_load ? fill_word.request.va[7:0] : fill.request.va[7:0];

endmodule
