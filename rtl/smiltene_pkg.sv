// Word layouts, codes and helper functions shared by the Smiltene-TLB units
package smiltene_pkg;

  // fault codes
  localparam logic [3:0] FAULT_NONE        = 4'd0;
  localparam logic [3:0] FAULT_TRANSLATION = 4'd1;
  localparam logic [3:0] FAULT_PERMISSION  = 4'd2;
  localparam logic [3:0] FAULT_WALK_ABORT  = 4'd3;
  localparam logic [3:0] FAULT_GRANULE     = 4'd4;
  localparam logic [3:0] FAULT_GPT_ABORT   = 4'd5;
  localparam logic [3:0] FAULT_DISABLED    = 4'd6;
  localparam logic [3:0] FAULT_CONFLICT    = 4'd7;

  // purge kinds
  localparam logic [2:0] PURGE_TLB_ALL  = 3'd0;
  localparam logic [2:0] PURGE_TLB_VA   = 3'd1;
  localparam logic [2:0] PURGE_TLB_ASID = 3'd2;
  localparam logic [2:0] PURGE_TLB_VMID = 3'd3;
  localparam logic [2:0] PURGE_GPC_ALL  = 3'd4;
  localparam logic [2:0] PURGE_GRANULE  = 3'd5;

  // pipeline op kinds
  localparam logic [2:0] OP_LOOKUP    = 3'd0;
  localparam logic [2:0] OP_FILL_TLB  = 3'd1;
  localparam logic [2:0] OP_FILL_GPC  = 3'd2;
  localparam logic [2:0] OP_PURGE_TLB = 3'd3;
  localparam logic [2:0] OP_PURGE_GPC = 3'd4;

  // page sizes
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;

  // response queue slot states
  localparam logic [2:0] SLOT_FREE   = 3'd0;
  localparam logic [2:0] SLOT_ISSUED = 3'd1;
  localparam logic [2:0] SLOT_WAIT   = 3'd2;
  localparam logic [2:0] SLOT_PARK   = 3'd3;
  localparam logic [2:0] SLOT_REPLAY = 3'd4;
  localparam logic [2:0] SLOT_DONE   = 3'd5;

  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [35:0] va;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [1:0]  sec;
    logic [2:0]  access;
  } request_t;

  typedef struct packed {
    logic [35:0] pa;
    logic [15:0] attr;
    logic [3:0]  perm;
    logic [1:0]  size;
    logic        global_page;
  } translation_t;

  typedef struct packed {
    logic [35:0] pa;
    logic [15:0] attr;
    logic [3:0]  fault;
  } response_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [35:0] addr;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [1:0]  sec;
  } purge_t;

  // macro words
  typedef struct packed {
    logic [27:0] va_tag;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [1:0]  sec;
    logic        global_page;
    logic        spare;
  } tlb_tag_word_t;

  typedef struct packed {
    logic [35:0] pa;
    logic [15:0] attr;
    logic [3:0]  perm;
    logic [1:0]  size;
    logic [5:0]  spare;
  } tlb_data_word_t;

  typedef struct packed {
    logic [23:0] pa_tag;
    logic [7:0]  spare;
  } gpc_tag_word_t;

  // an answer from the outstanding table, offered to the pipeline
  typedef struct packed {
    logic         gpc;
    logic [4:0]   entry;
    logic         port;
    logic [3:0]   slot;
    request_t     request;
    translation_t translation;
    logic [3:0]   fault;
    logic [63:0]  descriptor;
  } fill_t;

  // op record of stages S1 to S3
  typedef struct packed {
    logic         valid;
    logic [2:0]   kind;
    logic         port;
    logic [3:0]   slot;
    logic [4:0]   entry;
    logic [7:0]   index;
    request_t     request;
    translation_t translation;
    logic [3:0]   fault;
    logic [63:0]  descriptor;
  } op_t;

  // op record of stage S4, after the ways are merged
  typedef struct packed {
    logic         valid;
    logic [2:0]   kind;
    logic         port;
    logic [3:0]   slot;
    logic [4:0]   entry;
    request_t     request;
    translation_t translation;
    logic         hit;
    logic         conflict;
    logic         permitted;
    logic [3:0]   fault;
    logic [63:0]  descriptor;
    // GPC macro access of S5, decided at the S4 edge
    logic         reads_gpc;
    logic         reads_gpc_if_enabled;
    logic         writes_gpc;
  } merged_t;

  // op record of stages S5 and S6, where a lookup that missed the TLB rides on with its outcome
  typedef struct packed {
    logic         valid;
    logic [2:0]   kind;
    logic         port;
    logic [3:0]   slot;
    logic [4:0]   entry;
    request_t     request;
    translation_t translation;
    logic [3:0]   fault;
    logic         gpc_read;
    logic [3:0]   granule;
    logic         walk_missed;
    logic         parked;
    logic         woken;
    logic [4:0]   wait_entry;
  } checked_t;

  // a missed lookup waits on an outstanding entry, or parks
  typedef struct packed {
    logic       park;
    logic [4:0] entry;
  } miss_outcome_t;

  // S7 update of a response queue slot: the answer, or the request kept for a replay
  typedef struct packed {
    logic        valid;
    logic        port;
    logic [3:0]  slot;
    logic [2:0]  state;
    logic [4:0]  entry;
    logic [72:0] word;
  } slot_update_t;

  // one-hot of the lowest set bit
  function automatic logic [31:0] lowest_one(input logic [31:0] vector);
    return vector & (~vector + 32'd1);
  endfunction

  // one-hot of the highest set bit
  function automatic logic [31:0] highest_one(input logic [31:0] vector);
    logic [31:0] above;
    above = '0;
    for (int bit_index = 30; bit_index >= 0; bit_index--) begin
      above[bit_index] = above[bit_index + 1] || vector[bit_index + 1];
    end
    return vector & ~above;
  endfunction

  // one-hot of the first set bit at or after start, wrapping round
  function automatic logic [31:0] first_one_from(input logic [31:0] vector, input logic [4:0] start);
    logic [31:0] upper;
    upper = vector & ~((32'd1 << start) - 32'd1);
    return (upper != '0) ? lowest_one(upper) : lowest_one(vector);
  endfunction

  function automatic logic [4:0] index_of(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (one_hot[bit_index]) begin
        index = index | 5'(bit_index);
      end
    end
    return index;
  endfunction

  // number of set bits, added as a tree
  function automatic logic [5:0] count_ones(input logic [31:0] vector);
    logic [1:0] pairs   [16];
    logic [2:0] quads   [8];
    logic [3:0] octets  [4];
    logic [4:0] halves  [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = 2'(vector[2 * i]) + 2'(vector[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = 4'(quads[2 * i]) + 4'(quads[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 5'(octets[2 * i]) + 5'(octets[2 * i + 1]);
    end
    return 6'(halves[0]) + 6'(halves[1]);
  endfunction

  // Tree pseudo-LRU of four ways. Bit 0 points at the older pair, bit 1 at the older of ways 0
  // and 1, bit 2 at the older of ways 2 and 3.
  function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [1:0] way);
    logic [2:0] next;
    next    = plru;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  function automatic logic [1:0] plru_victim(input logic [2:0] plru);
    return plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};
  endfunction

  // access type against walker permissions
  function automatic logic permitted(input logic [3:0] perm, input logic [2:0] access);
    logic write;
    logic execute;
    logic unprivileged;
    write        = access[0];
    execute      = access[1];
    unprivileged = access[2];
    return !(write && !perm[1]) && !(execute && !perm[2]) && !(unprivileged && !perm[3]) &&
           !(!write && !execute && !perm[0]);
  endfunction

  // field of granule PA[15:12] in a descriptor
  function automatic logic [3:0] granule_field(input logic [63:0] descriptor, input logic [3:0] granule);
    return descriptor[{granule, 2'b00} +: 4];
  endfunction

  // granule protection field against the security state
  function automatic logic granule_allows(input logic [3:0] field, input logic [1:0] sec);
    return field == 4'b1111 || field == {2'b10, sec};
  endfunction

endpackage
