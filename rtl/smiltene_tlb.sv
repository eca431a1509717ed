// Smiltene-TLB: level-2 translation cache with granule protection check
module smiltene_tlb
  import smiltene_pkg::*;
#(
  parameter int WALK_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // instruction lookup port
  input  logic        itlb_req_valid,
  output logic        itlb_req_ready,
  input  logic [35:0] itlb_req_va,
  input  logic [15:0] itlb_req_asid,
  input  logic [15:0] itlb_req_vmid,
  input  logic [1:0]  itlb_req_sec,
  input  logic [2:0]  itlb_req_access,
  output logic        itlb_rsp_valid,
  input  logic        itlb_rsp_ready,
  output logic [35:0] itlb_rsp_pa,
  output logic [15:0] itlb_rsp_attr,
  output logic [3:0]  itlb_rsp_fault,

  // data lookup port
  input  logic        dtlb_req_valid,
  output logic        dtlb_req_ready,
  input  logic [35:0] dtlb_req_va,
  input  logic [15:0] dtlb_req_asid,
  input  logic [15:0] dtlb_req_vmid,
  input  logic [1:0]  dtlb_req_sec,
  input  logic [2:0]  dtlb_req_access,
  output logic        dtlb_rsp_valid,
  input  logic        dtlb_rsp_ready,
  output logic [35:0] dtlb_rsp_pa,
  output logic [15:0] dtlb_rsp_attr,
  output logic [3:0]  dtlb_rsp_fault,

  // page-table walk port
  output logic        ptw_req_valid,
  input  logic        ptw_req_ready,
  output logic [4:0]  ptw_req_id,
  output logic [35:0] ptw_req_va,
  output logic [15:0] ptw_req_asid,
  output logic [15:0] ptw_req_vmid,
  output logic [1:0]  ptw_req_sec,
  input  logic        ptw_rsp_valid,
  output logic        ptw_rsp_ready,
  input  logic [4:0]  ptw_rsp_id,
  input  logic [35:0] ptw_rsp_pa,
  input  logic [15:0] ptw_rsp_attr,
  input  logic [3:0]  ptw_rsp_perm,
  input  logic [1:0]  ptw_rsp_size,
  input  logic        ptw_rsp_global,
  input  logic [1:0]  ptw_rsp_fault,

  // descriptor fetch port
  output logic        gpt_req_valid,
  input  logic        gpt_req_ready,
  output logic [4:0]  gpt_req_id,
  output logic [44:0] gpt_req_addr,
  input  logic        gpt_rsp_valid,
  output logic        gpt_rsp_ready,
  input  logic [4:0]  gpt_rsp_id,
  input  logic [63:0] gpt_rsp_data,
  input  logic        gpt_rsp_error,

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

  // register port, clk_reg domain
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // port handshakes
  logic instruction_req_ready;
  logic data_req_ready;
  logic instruction_rsp_valid;
  logic data_rsp_valid;
  logic purge_req_ready;
  logic purge_ack_valid;
  logic walk_req_valid;
  logic walk_rsp_ready;
  logic fetch_req_valid;
  logic fetch_rsp_ready;

  // The flops behind these outputs reset only at the next clk edge, while core_rst_n falls at once
  // with rst_n. Gating them here keeps every handshake low from the fall of rst_n.
  assign itlb_req_ready = instruction_req_ready && core_rst_n;
  assign dtlb_req_ready = data_req_ready && core_rst_n;
  assign itlb_rsp_valid = instruction_rsp_valid && core_rst_n;
  assign dtlb_rsp_valid = data_rsp_valid && core_rst_n;
  assign inv_req_ready = purge_req_ready && core_rst_n;
  assign inv_ack_valid = purge_ack_valid && core_rst_n;
  assign ptw_req_valid = walk_req_valid && core_rst_n;
  assign ptw_rsp_ready = walk_rsp_ready && core_rst_n;
  assign gpt_req_valid = fetch_req_valid && core_rst_n;
  assign gpt_rsp_ready = fetch_rsp_ready && core_rst_n;

  // lookup ports
  logic [1:0]            lookup_valid;
  logic [1:0][7:0]       lookup_index;
  request_t [1:0]        lookup_request;
  logic [1:0]            lookup_grant;
  logic [1:0][3:0]       lookup_slot;
  logic [1:0][4:0]       occupied;
  logic [1:0]            released;
  logic [1:0]            replay_valid;
  request_t [1:0]        replay_request;
  logic [1:0][3:0]       replay_slot;
  logic [1:0]            replay_grant;
  logic [1:0]            marked;

  miss_outcome_t         walk_miss_outcome;
  miss_outcome_t         fetch_miss_outcome;
  slot_update_t          slot_update;
  logic                  answer_valid;
  logic                  answer_port;
  logic [3:0]            answer_fault;
  logic [31:0]           answer_va;
  logic [WALK_DEPTH-1:0] retired;
  logic                  purge_mark;

  lookup_ports instruction_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_valid    (itlb_req_valid),
    .req_ready    (instruction_req_ready),
    .req_va       (itlb_req_va),
    .req_asid     (itlb_req_asid),
    .req_vmid     (itlb_req_vmid),
    .req_sec      (itlb_req_sec),
    .req_access   (itlb_req_access),
    .head_valid   (lookup_valid[0]),
    .head_index   (lookup_index[0]),
    .head_request (lookup_request[0]),
    .head_grant   (lookup_grant[0]),
    .occupied     (occupied[0]),
    .released     (released[0])
  );

  lookup_ports data_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_valid    (dtlb_req_valid),
    .req_ready    (data_req_ready),
    .req_va       (dtlb_req_va),
    .req_asid     (dtlb_req_asid),
    .req_vmid     (dtlb_req_vmid),
    .req_sec      (dtlb_req_sec),
    .req_access   (dtlb_req_access),
    .head_valid   (lookup_valid[1]),
    .head_index   (lookup_index[1]),
    .head_request (lookup_request[1]),
    .head_grant   (lookup_grant[1]),
    .occupied     (occupied[1]),
    .released     (released[1])
  );

  response_queue #(
    .PORT       (1'b0),
    .WALK_DEPTH (WALK_DEPTH)
  ) instruction_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .issue          (lookup_grant[0]),
    .issue_slot     (lookup_slot[0]),
    .occupied       (occupied[0]),
    .replay_valid   (replay_valid[0]),
    .replay_request (replay_request[0]),
    .replay_slot    (replay_slot[0]),
    .replay_grant   (replay_grant[0]),
    .update         (slot_update),
    .retired        (retired),
    .purge_mark     (purge_mark),
    .marked         (marked[0]),
    .rsp_valid      (instruction_rsp_valid),
    .rsp_ready      (itlb_rsp_ready),
    .rsp_pa         (itlb_rsp_pa),
    .rsp_attr       (itlb_rsp_attr),
    .rsp_fault      (itlb_rsp_fault),
    .released       (released[0])
  );

  response_queue #(
    .PORT       (1'b1),
    .WALK_DEPTH (WALK_DEPTH)
  ) data_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .issue          (lookup_grant[1]),
    .issue_slot     (lookup_slot[1]),
    .occupied       (occupied[1]),
    .replay_valid   (replay_valid[1]),
    .replay_request (replay_request[1]),
    .replay_slot    (replay_slot[1]),
    .replay_grant   (replay_grant[1]),
    .update         (slot_update),
    .retired        (retired),
    .purge_mark     (purge_mark),
    .marked         (marked[1]),
    .rsp_valid      (data_rsp_valid),
    .rsp_ready      (dtlb_rsp_ready),
    .rsp_pa         (dtlb_rsp_pa),
    .rsp_attr       (dtlb_rsp_attr),
    .rsp_fault      (dtlb_rsp_fault),
    .released       (released[1])
  );

  // purges
  logic       pipeline_empty;
  logic       admission_open;
  purge_t     purge;
  request_t   purge_request;
  logic       tlb_flash_clear;
  logic       gpc_flash_clear;
  logic       purge_op_valid;
  logic       purge_op_tlb;
  logic       purge_op_gpc;
  logic [7:0] purge_op_index;

  invalidation_engine purge_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .inv_req_valid    (inv_req_valid),
    .inv_req_ready    (purge_req_ready),
    .inv_req_kind     (inv_req_kind),
    .inv_req_addr     (inv_req_addr),
    .inv_req_asid     (inv_req_asid),
    .inv_req_vmid     (inv_req_vmid),
    .inv_req_sec      (inv_req_sec),
    .inv_ack_valid    (purge_ack_valid),
    .inv_ack_ready    (inv_ack_ready),
    .pipeline_empty   (pipeline_empty),
    .responses_marked (|marked),
    .admission_open   (admission_open),
    .purge            (purge),
    .purge_request    (purge_request),
    .purge_mark       (purge_mark),
    .tlb_flash_clear  (tlb_flash_clear),
    .gpc_flash_clear  (gpc_flash_clear),
    .purge_op_valid   (purge_op_valid),
    .purge_op_tlb     (purge_op_tlb),
    .purge_op_gpc     (purge_op_gpc),
    .purge_op_index   (purge_op_index)
  );

  // S1
  logic           fill_valid;
  logic           fill_writes_tlb;
  fill_t          fill;
  logic [7:0]     fill_set;
  logic [1:0]     fill_victim;
  logic           fill_grant;
  logic [7:0]     tlb_address;
  logic [3:0]     tlb_read;
  logic [3:0]     tlb_write;
  tlb_tag_word_t  tlb_tag_word;
  tlb_data_word_t tlb_data_word;
  logic           fill_write;
  op_t            s1;

  op_arbiter arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .admission_open  (admission_open),
    .purge_op_valid  (purge_op_valid),
    .purge_op_tlb    (purge_op_tlb),
    .purge_op_gpc    (purge_op_gpc),
    .purge_op_index  (purge_op_index),
    .purge_request   (purge_request),
    .fill_valid      (fill_valid),
    .fill_writes_tlb (fill_writes_tlb),
    .fill            (fill),
    .fill_victim     (fill_victim),
    .fill_grant      (fill_grant),
    .replay_valid    (replay_valid),
    .replay_request  (replay_request),
    .replay_slot     (replay_slot),
    .replay_grant    (replay_grant),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_request  (lookup_request),
    .lookup_slot     (lookup_slot),
    .lookup_grant    (lookup_grant),
    .tlb_address     (tlb_address),
    .tlb_read        (tlb_read),
    .tlb_write       (tlb_write),
    .tlb_tag_word    (tlb_tag_word),
    .tlb_data_word   (tlb_data_word),
    .fill_write      (fill_write),
    .s1              (s1)
  );

  // S2 to S4
  logic [3:0]         way_valid;
  logic [3:0]         way_hit;
  logic [3:0]         way_purge_hit;
  translation_t [3:0] way_data;
  logic               touch;
  logic [1:0]         touch_way;
  logic               clear;
  logic [3:0]         clear_ways;
  logic [7:0]         gpc_victim_index;
  logic               s2_valid;
  logic               s3_valid;
  merged_t            s4;

  tlb_state tlb_flags (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_index   (s1.index),
    .read_valid   (way_valid),
    .victim_index (fill_set),
    .victim       (fill_victim),
    .fill_write   (fill_write),
    .touch        (touch),
    .touch_way    (touch_way),
    .clear        (clear),
    .clear_ways   (clear_ways),
    .flash_clear  (tlb_flash_clear)
  );

  for (genvar way = 0; way < 4; way++) begin : g_tlb_way
    tlb_way channel (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .address       (tlb_address),
      .read          (tlb_read[way]),
      .write         (tlb_write[way]),
      .tag_word      (tlb_tag_word),
      .data_word     (tlb_data_word),
      .op_purge      (s1.kind == OP_PURGE_TLB),
      .op_va         (s1.request.va),
      .op_asid       (s1.request.asid),
      .op_vmid       (s1.request.vmid),
      .op_sec        (s1.request.sec),
      .op_index      (s1.index),
      .entry_valid   (way_valid[way]),
      .purge_kind    (purge.kind),
      .hit           (way_hit[way]),
      .purge_hit     (way_purge_hit[way]),
      .hit_data      (way_data[way])
    );
  end

  tlb_merge merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s1               (s1),
    .way_hit          (way_hit),
    .way_purge_hit    (way_purge_hit),
    .way_data         (way_data),
    .touch            (touch),
    .touch_way        (touch_way),
    .clear            (clear),
    .clear_ways       (clear_ways),
    .gpc_victim_index (gpc_victim_index),
    .s2_valid         (s2_valid),
    .s3_valid         (s3_valid),
    .s4               (s4)
  );

  // S5 to S7
  logic             gpc_enable;
  logic [35:0]      gpt_base;
  logic             walk_miss_valid;
  logic             walk_miss_port;
  logic [3:0]       walk_miss_slot;
  request_t         walk_miss_request;
  logic [7:0]       gpc_address;
  logic             gpc_read;
  logic [1:0]       gpc_write;
  logic [23:0]      gpc_write_tag;
  logic [63:0]      gpc_write_descriptor;
  logic [23:0]      s5_tag;
  logic [1:0]       gpc_way_valid;
  logic [1:0]       gpc_match;
  logic [1:0][63:0] gpc_descriptor;
  logic             fetch_miss_valid;
  logic             fetch_miss_fill;
  logic [4:0]       fetch_miss_entry;
  logic             fetch_miss_port;
  logic [3:0]       fetch_miss_slot;
  request_t         fetch_miss_request;
  translation_t     fetch_miss_translation;
  logic             fetch_alloc_possible;
  logic             fetch_alloc_port;
  logic             fill_done;
  logic [4:0]       fill_done_entry;
  logic             s5_valid;
  logic             s6_valid;

  gpc_check #(
    .WALK_DEPTH (WALK_DEPTH)
  ) check (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .gpc_enable             (gpc_enable),
    .flash_clear            (gpc_flash_clear),
    .s4                     (s4),
    .victim_index           (gpc_victim_index),
    .walk_miss_valid        (walk_miss_valid),
    .walk_miss_port         (walk_miss_port),
    .walk_miss_slot         (walk_miss_slot),
    .walk_miss_request      (walk_miss_request),
    .walk_miss_outcome       (walk_miss_outcome),
    .gpc_address            (gpc_address),
    .gpc_read               (gpc_read),
    .gpc_write              (gpc_write),
    .gpc_write_tag          (gpc_write_tag),
    .gpc_write_descriptor   (gpc_write_descriptor),
    .s5_tag                 (s5_tag),
    .s6_entry_valid         (gpc_way_valid),
    .way_match              (gpc_match),
    .way_descriptor         (gpc_descriptor),
    .answer_valid           (answer_valid),
    .answer_port            (answer_port),
    .answer_fault           (answer_fault),
    .answer_va              (answer_va),
    .update                 (slot_update),
    .fetch_miss_valid       (fetch_miss_valid),
    .fetch_miss_fill        (fetch_miss_fill),
    .fetch_miss_entry       (fetch_miss_entry),
    .fetch_miss_port        (fetch_miss_port),
    .fetch_miss_slot        (fetch_miss_slot),
    .fetch_miss_request     (fetch_miss_request),
    .fetch_miss_translation (fetch_miss_translation),
    .fetch_miss_outcome      (fetch_miss_outcome),
    .fetch_alloc_possible   (fetch_alloc_possible),
    .fetch_alloc_port       (fetch_alloc_port),
    .fill_done              (fill_done),
    .fill_done_entry        (fill_done_entry),
    .retired                (retired),
    .s5_valid               (s5_valid),
    .s6_valid               (s6_valid)
  );

  for (genvar way = 0; way < 2; way++) begin : g_gpc_way
    gpc_way channel (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .address          (gpc_address),
      .read             (gpc_read),
      .write            (gpc_write[way]),
      .write_tag        (gpc_write_tag),
      .write_descriptor (gpc_write_descriptor),
      .op_tag           (s5_tag),
      .entry_valid      (gpc_way_valid[way]),
      .match            (gpc_match[way]),
      .way_descriptor   (gpc_descriptor[way])
    );
  end

  assign pipeline_empty = !(s1.valid || s2_valid || s3_valid || s4.valid || s5_valid || s6_valid);

  // outstanding walks and fetches
  miss_table #(
    .WALK_DEPTH (WALK_DEPTH)
  ) outstanding (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .walk_miss_valid        (walk_miss_valid),
    .walk_miss_port         (walk_miss_port),
    .walk_miss_slot         (walk_miss_slot),
    .walk_miss_request      (walk_miss_request),
    .walk_miss_outcome       (walk_miss_outcome),
    .fetch_miss_valid       (fetch_miss_valid),
    .fetch_miss_fill        (fetch_miss_fill),
    .fetch_miss_entry       (fetch_miss_entry),
    .fetch_miss_port        (fetch_miss_port),
    .fetch_miss_slot        (fetch_miss_slot),
    .fetch_miss_request     (fetch_miss_request),
    .fetch_miss_translation (fetch_miss_translation),
    .fetch_miss_outcome      (fetch_miss_outcome),
    .fetch_alloc_possible   (fetch_alloc_possible),
    .fetch_alloc_port       (fetch_alloc_port),
    .fill_valid             (fill_valid),
    .fill_writes_tlb        (fill_writes_tlb),
    .fill                   (fill),
    .fill_set               (fill_set),
    .fill_grant             (fill_grant),
    .fill_done              (fill_done),
    .fill_done_entry        (fill_done_entry),
    .retired                (retired),
    .purge_mark             (purge_mark),
    .purge                  (purge),
    .gpt_base               (gpt_base),
    .ptw_req_valid          (walk_req_valid),
    .ptw_req_ready          (ptw_req_ready),
    .ptw_req_id             (ptw_req_id),
    .ptw_req_va             (ptw_req_va),
    .ptw_req_asid           (ptw_req_asid),
    .ptw_req_vmid           (ptw_req_vmid),
    .ptw_req_sec            (ptw_req_sec),
    .ptw_rsp_valid          (ptw_rsp_valid),
    .ptw_rsp_ready          (walk_rsp_ready),
    .ptw_rsp_id             (ptw_rsp_id),
    .ptw_rsp_pa             (ptw_rsp_pa),
    .ptw_rsp_attr           (ptw_rsp_attr),
    .ptw_rsp_perm           (ptw_rsp_perm),
    .ptw_rsp_size           (ptw_rsp_size),
    .ptw_rsp_global         (ptw_rsp_global),
    .ptw_rsp_fault          (ptw_rsp_fault),
    .gpt_req_valid          (fetch_req_valid),
    .gpt_req_ready          (gpt_req_ready),
    .gpt_req_id             (gpt_req_id),
    .gpt_req_addr           (gpt_req_addr),
    .gpt_rsp_valid          (gpt_rsp_valid),
    .gpt_rsp_ready          (fetch_rsp_ready),
    .gpt_rsp_id             (gpt_rsp_id),
    .gpt_rsp_data           (gpt_rsp_data),
    .gpt_rsp_error          (gpt_rsp_error)
  );

  // registers
  logic        register_access;
  logic        register_write;
  logic [5:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  register_bridge bridge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .core_reset_pin_n (rst_n),
    .reg_reset_pin_n  (rst_reg_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .access           (register_access),
    .write            (register_write),
    .word_address     (register_address),
    .write_data       (register_write_data),
    .read_data        (register_read_data)
  );

  config_regs #(
    .WALK_DEPTH (WALK_DEPTH)
  ) registers (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access       (register_access),
    .write        (register_write),
    .word_address (register_address),
    .write_data   (register_write_data),
    .read_data    (register_read_data),
    .answer_valid (answer_valid),
    .answer_port  (answer_port),
    .answer_fault (answer_fault),
    .answer_va    (answer_va),
    .gpc_enable   (gpc_enable),
    .gpt_base     (gpt_base)
  );

endmodule
