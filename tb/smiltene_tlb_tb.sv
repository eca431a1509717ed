`timescale 1ns/1ps

// Self-checking top-level testbench of smiltene_tlb
module smiltene_tlb_tb;
  import tlb_ref_pkg::*;

  // clocks and resets
  real  clk_half_ns = 0.5;
  real  clk_reg_half_ns = 2.5;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // scan held in functional mode
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // lookup ports
  logic        itlb_req_valid;
  logic        itlb_req_ready;
  logic [35:0] itlb_req_va;
  logic [15:0] itlb_req_asid;
  logic [15:0] itlb_req_vmid;
  logic [1:0]  itlb_req_sec;
  logic [2:0]  itlb_req_access;
  logic        itlb_rsp_valid;
  logic        itlb_rsp_ready;
  logic [35:0] itlb_rsp_pa;
  logic [15:0] itlb_rsp_attr;
  logic [3:0]  itlb_rsp_fault;

  logic        dtlb_req_valid;
  logic        dtlb_req_ready;
  logic [35:0] dtlb_req_va;
  logic [15:0] dtlb_req_asid;
  logic [15:0] dtlb_req_vmid;
  logic [1:0]  dtlb_req_sec;
  logic [2:0]  dtlb_req_access;
  logic        dtlb_rsp_valid;
  logic        dtlb_rsp_ready;
  logic [35:0] dtlb_rsp_pa;
  logic [15:0] dtlb_rsp_attr;
  logic [3:0]  dtlb_rsp_fault;

  // page-table walk port
  logic        ptw_req_valid;
  logic        ptw_req_ready = 1'b0;
  logic [4:0]  ptw_req_id;
  logic [35:0] ptw_req_va;
  logic [15:0] ptw_req_asid;
  logic [15:0] ptw_req_vmid;
  logic [1:0]  ptw_req_sec;
  logic        ptw_rsp_valid = 1'b0;
  logic        ptw_rsp_ready;
  logic [4:0]  ptw_rsp_id = '0;
  logic [35:0] ptw_rsp_pa = '0;
  logic [15:0] ptw_rsp_attr = '0;
  logic [3:0]  ptw_rsp_perm = '0;
  logic [1:0]  ptw_rsp_size = '0;
  logic        ptw_rsp_global = 1'b0;
  logic [1:0]  ptw_rsp_fault = '0;

  // descriptor fetch port
  logic        gpt_req_valid;
  logic        gpt_req_ready = 1'b0;
  logic [4:0]  gpt_req_id;
  logic [44:0] gpt_req_addr;
  logic        gpt_rsp_valid = 1'b0;
  logic        gpt_rsp_ready;
  logic [4:0]  gpt_rsp_id = '0;
  logic [63:0] gpt_rsp_data = '0;
  logic        gpt_rsp_error = 1'b0;

  // invalidation port
  logic        inv_req_valid = 1'b0;
  logic        inv_req_ready;
  logic [2:0]  inv_req_kind = '0;
  logic [35:0] inv_req_addr = '0;
  logic [15:0] inv_req_asid = '0;
  logic [15:0] inv_req_vmid = '0;
  logic [1:0]  inv_req_sec = '0;
  logic        inv_ack_valid;
  logic        inv_ack_ready = 1'b0;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  smiltene_tlb dut (.*);

  // lookup sources, index 0 for the instruction port and 1 for the data port
  logic    lookup_valid [2] = '{1'b0, 1'b0};
  lookup_t lookup_request [2] = '{'0, '0};
  logic    lookup_rsp_ready [2] = '{1'b0, 1'b0};

  assign itlb_req_valid  = lookup_valid[0];
  assign itlb_req_va     = lookup_request[0].va;
  assign itlb_req_asid   = lookup_request[0].asid;
  assign itlb_req_vmid   = lookup_request[0].vmid;
  assign itlb_req_sec    = lookup_request[0].sec;
  assign itlb_req_access = lookup_request[0].access;
  assign itlb_rsp_ready  = lookup_rsp_ready[0];
  assign dtlb_req_valid  = lookup_valid[1];
  assign dtlb_req_va     = lookup_request[1].va;
  assign dtlb_req_asid   = lookup_request[1].asid;
  assign dtlb_req_vmid   = lookup_request[1].vmid;
  assign dtlb_req_sec    = lookup_request[1].sec;
  assign dtlb_req_access = lookup_request[1].access;
  assign dtlb_rsp_ready  = lookup_rsp_ready[1];

  localparam int SLOTS = 32;
  localparam int IDS = 32;

  // run control
  string test_name = "workload";
  int    cycle = 0;
  int    cycle_limit = 60000;
  int    errors = 0;
  int    errors_mark = 0;
  bit    trace = 1'b0;
  int    walk_depth = 16;
  int    port_share = 12;

  // knobs, changed by the runs between edges
  int  lookup_rate [2] = '{0, 0};
  int  pick_low [2] = '{0, 0};
  int  pick_high [2] = '{0, 0};
  bit  random_access [2] = '{1'b0, 1'b0};
  bit  no_repeat [2] = '{1'b0, 1'b0};
  int  rsp_ready_percent [2] = '{100, 100};
  int  ptw_ready_percent = 100;
  int  gpt_ready_percent = 100;
  int  ack_ready_percent = 100;
  int  walk_latency_min = 2;
  int  walk_latency_max = 12;
  int  fetch_latency_min = 2;
  int  fetch_latency_max = 12;
  bit  walk_hold = 1'b0;
  bit  page_hold = 1'b0;
  logic [35:0] page_hold_va = '0;
  bit  fetch_hold = 1'b0;
  int  walk_pa_mode = 3;

  // working set and directed lookups
  lookup_t working_set [4096];
  int      working_size = 0;
  lookup_t directed [2][$];
  lookup_t reset_lookups [2][$];
  int      last_pick [2] = '{-1, -1};

  // lookups in flight, oldest at head
  lookup_t inflight_request [2][SLOTS];
  int      inflight_accepted [2][SLOTS];
  int      inflight_ctrl [2][SLOTS];
  int      inflight_head [2] = '{0, 0};
  int      inflight_count [2] = '{0, 0};

  // statistics
  int accepted_total [2] = '{0, 0};
  int answered_total [2] = '{0, 0};
  int last_progress [2] = '{0, 0};
  int latency_max [2] = '{0, 0};
  int latency_min [2] = '{1000000, 1000000};
  int fault_count [2][16];
  int walks_total = 0;
  int fetches_total = 0;
  int walk_answers_total = 0;
  int walk_answers_reordered = 0;
  int outstanding_now = 0;
  int outstanding_max = 0;
  int purges_accepted = 0;
  int acks_taken = 0;
  int last_ack_progress = 0;
  int purge_kind_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int walk_count_page [longint unsigned];
  int walk_count_full [longint unsigned];
  int fetch_count_index [longint unsigned];

  // walker and descriptor memory, sharing one id space
  bit          id_busy [IDS];
  bit          walk_pending [IDS];
  lookup_t     walk_request_of [IDS];
  walk_t       walk_answer_of [IDS];
  int          walk_due [IDS];
  int          walk_serial_of [IDS];
  int          walk_serial = 0;
  int          walk_presenting = -1;
  bit          fetch_pending [IDS];
  logic [44:0] fetch_addr_of [IDS];
  descriptor_t fetch_answer_of [IDS];
  int          fetch_due [IDS];
  int          fetch_presenting = -1;
  logic [31:0] fetch_index_current = '0;
  bit          fetch_waiting = 1'b0;

  // register values as the core domain may see them
  bit          ctrl_value [$];
  int          ctrl_committed = 0;
  int          ctrl_pending = -1;
  logic [35:0] base_value [$];
  int          base_committed = 0;
  int          base_pending = -1;
  logic        reg_req_seen = 1'b0;
  logic        reg_ack_seen = 1'b0;
  int          reg_ack_rise_cycle = 0;

  // purge source
  purge_t inv_queue [$];
  purge_t inv_current = '0;

  // core reset tracking
  int reset_edges = 0;
  int since_reset = 0;
  bit reset_seen = 1'b0;
  bit reset_fell = 1'b0;
  bit reset_outputs_reported = 1'b0;
  bit rsp_ready_reported = 1'b0;
  int reset_accepted [2] = '{0, 0};
  int reset_purges = 0;
  bit id_before_reset [IDS];
  int ids_reused_after_reset = 0;

  // previous edge, for the channel rules
  bit          rsp_waiting [2] = '{1'b0, 1'b0};
  result_t     rsp_previous [2];
  bit          ptw_waiting = 1'b0;
  logic [74:0] ptw_previous = '0;
  bit          gpt_waiting = 1'b0;
  logic [49:0] gpt_previous = '0;
  bit          ack_waiting = 1'b0;

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string name, string detail);
    if (condition) $display("CHECK %s pass %s", name, detail);
    else fail($sformatf("CHECK %s: %s", name, detail));
  endfunction

  // port views
  function automatic logic req_ready_of(int port);
    return port == 0 ? itlb_req_ready : dtlb_req_ready;
  endfunction

  function automatic logic rsp_valid_of(int port);
    return port == 0 ? itlb_rsp_valid : dtlb_rsp_valid;
  endfunction

  function automatic result_t rsp_of(int port);
    return port == 0 ? {itlb_rsp_pa, itlb_rsp_attr, itlb_rsp_fault} : {dtlb_rsp_pa, dtlb_rsp_attr, dtlb_rsp_fault};
  endfunction

  // keys for the walk and fetch counters
  function automatic longint unsigned page_key(logic [35:0] va, logic [15:0] vmid, logic [1:0] sec);
    return mix({va, vmid, sec, 10'h3a1});
  endfunction

  function automatic longint unsigned full_key(lookup_t request);
    return mix({request.va, request.vmid, request.sec, 10'h0f3}) ^ {48'h0, request.asid};
  endfunction

  function automatic int walks_of_page(logic [35:0] va, logic [15:0] vmid, logic [1:0] sec);
    longint unsigned key;
    key = page_key(va, vmid, sec);
    return walk_count_page.exists(key) ? walk_count_page[key] : 0;
  endfunction

  function automatic int walks_of(lookup_t request);
    longint unsigned key;
    key = full_key(request);
    return walk_count_full.exists(key) ? walk_count_full[key] : 0;
  endfunction

  function automatic int fetches_of(logic [31:0] index);
    return fetch_count_index.exists({32'h0, index}) ? fetch_count_index[{32'h0, index}] : 0;
  endfunction

  // CTRL.gpc_en values that a lookup accepted at version first may still see
  function automatic bit enable_possible(int first, bit value);
    for (int i = first; i < ctrl_value.size(); i++) if (ctrl_value[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit walk_wanted(lookup_t request);
    int slot;
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < inflight_count[port]; i++) begin
        slot = (inflight_head[port] + i) % SLOTS;
        if (inflight_request[port][slot].va == request.va && inflight_request[port][slot].asid == request.asid &&
            inflight_request[port][slot].vmid == request.vmid && inflight_request[port][slot].sec == request.sec &&
            enable_possible(inflight_ctrl[port][slot], 1'b1))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fetch_wanted(logic [31:0] index);
    int slot;
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < inflight_count[port]; i++) begin
        slot = (inflight_head[port] + i) % SLOTS;
        if (enable_possible(inflight_ctrl[port][slot], 1'b1) &&
            descriptor_wanted(inflight_request[port][slot], index, 3))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // register tracking in the core domain
  function automatic void track_registers();
    if (reg_req && !reg_req_seen && reg_write) begin
      case (reg_addr[7:2])
        6'd1: begin
          ctrl_value.push_back(reg_wdata[0]);
          ctrl_pending = ctrl_value.size() - 1;
        end
        6'd2: begin
          base_value.push_back({base_value[base_committed][35:20], reg_wdata[31:12]});
          base_pending = base_value.size() - 1;
        end
        6'd3: begin
          base_value.push_back({reg_wdata[15:0], base_value[base_committed][19:0]});
          base_pending = base_value.size() - 1;
        end
        default: ;
      endcase
    end
    if (reg_ack && !reg_ack_seen && !rst_n && reset_edges >= 16) fail("reg_ack rose during a core reset");
    if (reg_ack && !reg_ack_seen) begin
      reg_ack_rise_cycle = cycle;
      if (ctrl_pending >= 0) ctrl_committed = ctrl_pending;
      if (base_pending >= 0) base_committed = base_pending;
      ctrl_pending = -1;
      base_pending = -1;
    end
    // A write cut by the register reset stays possible until a read settles it
    if (!rst_reg_n) begin
      ctrl_pending = -1;
      base_pending = -1;
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
  endfunction

  // A register read after a cut-off write settles which value the core holds
  function automatic void settle_ctrl(bit value);
    ctrl_value.push_back(value);
    ctrl_committed = ctrl_value.size() - 1;
    ctrl_pending = -1;
  endfunction

  function automatic void settle_base(logic [35:0] value);
    base_value.push_back(value);
    base_committed = base_value.size() - 1;
    base_pending = -1;
  endfunction

  function automatic void clear_statistics();
    for (int port = 0; port < 2; port++) begin
      latency_max[port] = 0;
      latency_min[port] = 1000000;
      for (int code = 0; code < 16; code++) fault_count[port][code] = 0;
    end
  endfunction

  // A core reset drops all work in the block, the walker, the descriptor memory and the purge source
  task automatic abandon_core();
    for (int port = 0; port < 2; port++) begin
      inflight_head[port] = 0;
      inflight_count[port] = 0;
      rsp_waiting[port] = 1'b0;
    end
    for (int id = 0; id < IDS; id++) begin
      id_before_reset[id] = id_busy[id];
      id_busy[id] = 1'b0;
      walk_pending[id] = 1'b0;
      fetch_pending[id] = 1'b0;
    end
    ids_reused_after_reset = 0;
    walk_presenting = -1;
    fetch_presenting = -1;
    fetch_waiting = 1'b0;
    ptw_waiting = 1'b0;
    gpt_waiting = 1'b0;
    ack_waiting = 1'b0;
    outstanding_now = 0;
    ptw_rsp_valid <= 1'b0;
    gpt_rsp_valid <= 1'b0;
    inv_req_valid <= 1'b0;
    inv_queue.delete();
    core_reset();

    ctrl_value.push_back(1'b0);
    ctrl_committed = ctrl_value.size() - 1;
    base_value.push_back('0);
    base_committed = base_value.size() - 1;
    if (reg_req && !reg_ack && reg_write && ctrl_pending >= 0) begin
      ctrl_value.push_back(ctrl_value[ctrl_pending]);
      ctrl_pending = ctrl_value.size() - 1;
    end else begin
      ctrl_pending = -1;
    end
    if (reg_req && !reg_ack && reg_write && base_pending >= 0) begin
      if (reg_addr[7:2] == 6'd2) base_value.push_back({16'h0, reg_wdata[31:12]});
      else base_value.push_back({reg_wdata[15:0], 20'h0});
      base_pending = base_value.size() - 1;
    end else begin
      base_pending = -1;
    end
  endtask

  // Called at the first edge of a core reset, or at the edge after a pulse that no edge saw
  task automatic begin_core_reset();
    abandon_core();
    reset_outputs_reported = 1'b0;
    rsp_ready_reported = 1'b0;
    reset_accepted = accepted_total;
    reset_purges = purges_accepted;
  endtask

  // Reported once for each reset, to keep a stuck output from flooding the log
  function automatic void check_outputs_idle(string when);
    if (reset_outputs_reported) return;
    if (itlb_req_ready || dtlb_req_ready || itlb_rsp_valid || dtlb_rsp_valid || ptw_req_valid || ptw_rsp_ready ||
        gpt_req_valid || gpt_rsp_ready || inv_req_ready || inv_ack_valid)
      fail($sformatf("%s: ready/valid outputs not low (req_ready %b%b rsp_valid %b%b ptw %b%b gpt %b%b inv %b%b)",
                     when, itlb_req_ready, dtlb_req_ready, itlb_rsp_valid, dtlb_rsp_valid, ptw_req_valid,
                     ptw_rsp_ready, gpt_req_valid, gpt_rsp_ready, inv_req_ready, inv_ack_valid));
    reset_outputs_reported = errors > 0 && (itlb_req_ready || dtlb_req_ready || itlb_rsp_valid || dtlb_rsp_valid ||
                                            ptw_req_valid || ptw_rsp_ready || gpt_req_valid || gpt_rsp_ready ||
                                            inv_req_ready || inv_ack_valid);
  endfunction

  // valid held with its payload until the transfer
  function automatic void check_channels();
    for (int port = 0; port < 2; port++) begin
      if (rsp_waiting[port]) begin
        if (!rsp_valid_of(port)) fail($sformatf("port %0d rsp_valid fell before the transfer", port));
        else if (rsp_of(port) != rsp_previous[port])
          fail($sformatf("port %0d response changed while waiting: %s then %s", port,
                         result_text(rsp_previous[port]), result_text(rsp_of(port))));
      end
    end
    if (ptw_waiting) begin
      if (!ptw_req_valid) fail("ptw_req_valid fell before the transfer");
      else if ({ptw_req_id, ptw_req_va, ptw_req_asid, ptw_req_vmid, ptw_req_sec} != ptw_previous)
        fail("walk request changed while waiting");
    end
    if (gpt_waiting) begin
      if (!gpt_req_valid) fail("gpt_req_valid fell before the transfer");
      else if ({gpt_req_id, gpt_req_addr} != gpt_previous) fail("fetch request changed while waiting");
    end
    if (ack_waiting && !inv_ack_valid) fail("inv_ack_valid fell before the transfer");
    if (since_reset >= 8 && (!ptw_rsp_ready || !gpt_rsp_ready) && !rsp_ready_reported) begin
      fail($sformatf("ptw_rsp_ready %b gpt_rsp_ready %b out of reset", ptw_rsp_ready, gpt_rsp_ready));
      rsp_ready_reported = 1'b1;
    end
    if (since_reset == 8) begin
      for (int port = 0; port < 2; port++)
        if (accepted_total[port] == reset_accepted[port] && !req_ready_of(port))
          fail($sformatf("port %0d req_ready still low 8 cycles after the core reset", port));
      if (purges_accepted == reset_purges && !inv_req_ready) fail("inv_req_ready still low 8 cycles after the core reset");
    end
  endfunction

  function automatic void remember_channels();
    for (int port = 0; port < 2; port++) begin
      rsp_waiting[port] = rsp_valid_of(port) && !lookup_rsp_ready[port];
      rsp_previous[port] = rsp_of(port);
    end
    ptw_waiting = ptw_req_valid && !ptw_req_ready;
    ptw_previous = {ptw_req_id, ptw_req_va, ptw_req_asid, ptw_req_vmid, ptw_req_sec};
    gpt_waiting = gpt_req_valid && !gpt_req_ready;
    gpt_previous = {gpt_req_id, gpt_req_addr};
    ack_waiting = inv_ack_valid && !inv_ack_ready;
  endfunction

  // walker
  function automatic walk_t walker_answer(lookup_t request);
    walk_t entry;
    walk_t answer;
    logic [35:0] mask;
    int mode;
    entry = walk_now(request);
    answer = entry;
    // the rest of a faulting answer is ignored, so it is random
    if (entry.fault != 2'd0) begin
      answer = walk_t'({rand64(), rand64()});
      answer.fault = entry.fault == 2'd1 ? 2'd1 : 2'(2 + rand_below(2));
      return answer;
    end
    if (entry.size == 2'd3) begin
      answer.pa = 36'(rand64());
      return answer;
    end
    mask = size_mask(entry.size);
    mode = walk_pa_mode == 3 ? rand_below(3) : walk_pa_mode;
    case (mode)
      1: answer.pa = entry.pa | (request.va & mask);
      2: answer.pa = entry.pa | (36'(rand64()) & mask);
      default: answer.pa = entry.pa;
    endcase
    return answer;
  endfunction

  function automatic void take_walk_request();
    lookup_t request;
    int id;
    if (!(ptw_req_valid && ptw_req_ready)) return;
    request = {ptw_req_va, ptw_req_asid, ptw_req_vmid, ptw_req_sec, 3'b000};
    id = int'(ptw_req_id);
    if (id >= walk_depth) fail($sformatf("walk id %0d not below WALK_DEPTH %0d", id, walk_depth));
    if (id_busy[id]) fail($sformatf("walk id %0d reused while outstanding", id));
    for (int other = 0; other < IDS; other++)
      if (walk_pending[other] && walk_request_of[other].va == request.va &&
          walk_request_of[other].vmid == request.vmid && walk_request_of[other].sec == request.sec)
        fail($sformatf("second walk for va %h vmid %h sec %0d while id %0d is outstanding", request.va,
                       request.vmid, request.sec, other));
    if (!walk_wanted(request)) fail($sformatf("walk for no enabled lookup in flight: %s", lookup_text(request)));
    if (id_before_reset[id]) begin
      id_before_reset[id] = 1'b0;
      ids_reused_after_reset++;
    end
    if (trace) $display("TRACE %0d walk id %0d %s", cycle, id, lookup_text(request));
    id_busy[id] = 1'b1;
    walk_pending[id] = 1'b1;
    walk_request_of[id] = request;
    walk_answer_of[id] = walker_answer(request);
    walk_due[id] = cycle + rand_range(walk_latency_min, walk_latency_max);
    walk_serial_of[id] = walk_serial++;
    walks_total++;
    walk_count_page[page_key(request.va, request.vmid, request.sec)] = walks_of_page(request.va, request.vmid, request.sec) + 1;
    walk_count_full[full_key(request)] = walks_of(request) + 1;
  endfunction

  function automatic void take_fetch_request();
    logic [44:0] offset;
    int id;
    bit found;
    if (gpt_req_valid && !gpt_waiting) begin
      found = 1'b0;
      for (int version = base_committed; version < base_value.size() && !found; version++) begin
        offset = gpt_req_addr - {base_value[version], 9'h000};
        if (offset[44:32] == 13'h0 && fetch_wanted(offset[31:0])) begin
          found = 1'b1;
          fetch_index_current = offset[31:0];
        end
      end
      if (!found) begin
        fail($sformatf("fetch address %h is GPT base %h plus no descriptor index of a lookup in flight",
                       gpt_req_addr, {base_value[base_committed], 12'h000}));
        fetch_index_current = gpt_req_addr[31:0] - {base_value[base_committed][22:0], 9'h000};
      end
    end
    if (!(gpt_req_valid && gpt_req_ready)) return;
    id = int'(gpt_req_id);
    if (id >= walk_depth) fail($sformatf("fetch id %0d not below WALK_DEPTH %0d", id, walk_depth));
    if (id_busy[id]) fail($sformatf("fetch id %0d reused while outstanding", id));
    for (int other = 0; other < IDS; other++)
      if (fetch_pending[other] && fetch_addr_of[other] == gpt_req_addr)
        fail($sformatf("second fetch of address %h while id %0d is outstanding", gpt_req_addr, other));
    if (id_before_reset[id]) begin
      id_before_reset[id] = 1'b0;
      ids_reused_after_reset++;
    end
    if (trace) $display("TRACE %0d fetch id %0d addr %h index %h", cycle, id, gpt_req_addr, fetch_index_current);
    id_busy[id] = 1'b1;
    fetch_pending[id] = 1'b1;
    fetch_addr_of[id] = gpt_req_addr;
    fetch_answer_of[id] = descriptor(fetch_index_current, descriptor_epoch(fetch_index_current));
    if (fetch_answer_of[id].error) fetch_answer_of[id].data = rand64();
    fetch_due[id] = cycle + rand_range(fetch_latency_min, fetch_latency_max);
    fetches_total++;
    fetch_count_index[{32'h0, fetch_index_current}] = fetches_of(fetch_index_current) + 1;
  endfunction

  function automatic void take_purge();
    if (!(inv_req_valid && inv_req_ready)) return;
    if (trace) $display("TRACE %0d purge kind %0d addr %h asid %h vmid %h sec %0d", cycle, inv_current.kind,
                        inv_current.addr, inv_current.asid, inv_current.vmid, inv_current.sec);
    purge_accept(inv_current);
    purges_accepted++;
    purge_kind_count[inv_current.kind]++;
    if (pending_purges.size() == 1) last_ack_progress = cycle;
  endfunction

  function automatic void take_walk_response();
    if (!(ptw_rsp_valid && ptw_rsp_ready)) return;
    if (trace) $display("TRACE %0d walk answer id %0d fault %0d pa %h size %0d global %b", cycle, walk_presenting,
                        ptw_rsp_fault, ptw_rsp_pa, ptw_rsp_size, ptw_rsp_global);
    id_busy[walk_presenting] = 1'b0;
    walk_pending[walk_presenting] = 1'b0;
    walk_answers_total++;
    for (int id = 0; id < IDS; id++)
      if (walk_pending[id] && walk_serial_of[id] < walk_serial_of[walk_presenting]) begin
        walk_answers_reordered++;
        break;
      end
    walk_presenting = -1;
  endfunction

  function automatic void take_fetch_response();
    if (!(gpt_rsp_valid && gpt_rsp_ready)) return;
    if (trace) $display("TRACE %0d fetch answer id %0d error %b", cycle, fetch_presenting, gpt_rsp_error);
    id_busy[fetch_presenting] = 1'b0;
    fetch_pending[fetch_presenting] = 1'b0;
    fetch_presenting = -1;
  endfunction

  // lookup scoreboard
  function automatic void take_lookup_response(int port);
    lookup_t request;
    result_t seen;
    result_t expected;
    int slot;
    int latency;
    bit may_be_disabled;
    bit may_be_enabled;
    if (!(rsp_valid_of(port) && lookup_rsp_ready[port])) begin
      if (inflight_count[port] == 0) last_progress[port] = cycle;
      return;
    end
    seen = rsp_of(port);
    last_progress[port] = cycle;
    if (inflight_count[port] == 0) begin
      fail($sformatf("port %0d response with no request outstanding: %s", port, result_text(seen)));
      return;
    end
    slot = inflight_head[port];
    request = inflight_request[port][slot];
    latency = cycle - inflight_accepted[port][slot];
    may_be_disabled = enable_possible(inflight_ctrl[port][slot], 1'b0);
    may_be_enabled = enable_possible(inflight_ctrl[port][slot], 1'b1);
    if (trace) $display("TRACE %0d port %0d answer %s for %s", cycle, port, result_text(seen), lookup_text(request));
    inflight_head[port] = (slot + 1) % SLOTS;
    inflight_count[port]--;
    answered_total[port]++;
    fault_count[port][seen.fault]++;
    if (latency < 8) fail($sformatf("port %0d answered %0d cycles after acceptance, never fewer than 8", port, latency));
    if (latency > latency_max[port]) latency_max[port] = latency;
    if (latency < latency_min[port]) latency_min[port] = latency;
    if (!response_allowed(request, may_be_disabled, may_be_enabled, seen, expected))
      fail($sformatf("port %0d lookup %s accepted at %0d: got %s, expected %s", port, lookup_text(request),
                     inflight_accepted[port][slot], result_text(seen), result_text(expected)));
  endfunction

  task automatic next_lookup(int port);
    int pick;
    lookup_t request;
    if (directed[port].size() > 0) begin
      lookup_valid[port] <= 1'b1;
      lookup_request[port] <= directed[port].pop_front();
      return;
    end
    if (lookup_rate[port] == 0 || pick_high[port] <= pick_low[port] || !chance(lookup_rate[port])) begin
      lookup_valid[port] <= 1'b0;
      return;
    end
    pick = rand_range(pick_low[port], pick_high[port] - 1);
    if (no_repeat[port] && pick == last_pick[port] && pick_high[port] - pick_low[port] > 1)
      pick = pick + 1 < pick_high[port] ? pick + 1 : pick_low[port];
    last_pick[port] = pick;
    request = working_set[pick];
    if (random_access[port]) request.access = 3'(rand_below(8));
    lookup_valid[port] <= 1'b1;
    lookup_request[port] <= request;
  endtask

  task automatic take_lookup_request(int port, int held);
    int slot;
    if (held >= QUEUE_DEPTH && req_ready_of(port))
      fail($sformatf("port %0d req_ready high while it holds %0d requests", port, held));
    if (lookup_valid[port] && req_ready_of(port)) begin
      if (inflight_count[port] >= QUEUE_DEPTH) fail($sformatf("port %0d accepted a request beyond %0d", port, QUEUE_DEPTH));
      slot = (inflight_head[port] + inflight_count[port]) % SLOTS;
      if (trace) $display("TRACE %0d port %0d accept %s", cycle, port, lookup_text(lookup_request[port]));
      inflight_request[port][slot] = lookup_request[port];
      inflight_accepted[port][slot] = cycle;
      inflight_ctrl[port][slot] = ctrl_committed;
      inflight_count[port]++;
      accepted_total[port]++;
      next_lookup(port);
    end else if (!lookup_valid[port]) begin
      next_lookup(port);
    end
  endtask

  function automatic void take_acknowledge();
    if (!(inv_ack_valid && inv_ack_ready)) begin
      if (pending_purges.size() == 0) last_ack_progress = cycle;
      return;
    end
    last_ack_progress = cycle;
    if (trace) $display("TRACE %0d purge acknowledge", cycle);
    if (!purge_acknowledge()) fail("purge acknowledge with no purge outstanding");
    else acks_taken++;
  endfunction

  // responders and sources for the next cycle
  task automatic drive_walker();
    int candidates [IDS];
    int count;
    int id;
    if (walk_presenting >= 0) return;
    count = 0;
    if (!walk_hold)
      for (int i = 0; i < IDS; i++)
        if (walk_pending[i] && walk_due[i] <= cycle && !(page_hold && walk_request_of[i].va == page_hold_va))
          candidates[count++] = i;
    if (count == 0) begin
      ptw_rsp_valid <= 1'b0;
      return;
    end
    id = candidates[rand_below(count)];
    walk_presenting = id;
    ptw_rsp_valid <= 1'b1;
    ptw_rsp_id <= 5'(id);
    ptw_rsp_pa <= walk_answer_of[id].pa;
    ptw_rsp_attr <= walk_answer_of[id].attr;
    ptw_rsp_perm <= walk_answer_of[id].perm;
    ptw_rsp_size <= walk_answer_of[id].size;
    ptw_rsp_global <= walk_answer_of[id].global_page;
    ptw_rsp_fault <= walk_answer_of[id].fault;
  endtask

  task automatic drive_fetcher();
    int candidates [IDS];
    int count;
    int id;
    if (fetch_presenting >= 0) return;
    count = 0;
    if (!fetch_hold)
      for (int i = 0; i < IDS; i++) if (fetch_pending[i] && fetch_due[i] <= cycle) candidates[count++] = i;
    if (count == 0) begin
      gpt_rsp_valid <= 1'b0;
      return;
    end
    id = candidates[rand_below(count)];
    fetch_presenting = id;
    gpt_rsp_valid <= 1'b1;
    gpt_rsp_id <= 5'(id);
    gpt_rsp_data <= fetch_answer_of[id].data;
    gpt_rsp_error <= fetch_answer_of[id].error;
  endtask

  task automatic drive_purges();
    if (inv_req_valid && !inv_req_ready) return;
    if (inv_queue.size() == 0) begin
      inv_req_valid <= 1'b0;
      return;
    end
    inv_current = inv_queue.pop_front();
    inv_req_valid <= 1'b1;
    inv_req_kind <= inv_current.kind;
    inv_req_addr <= inv_current.addr;
    inv_req_asid <= inv_current.asid;
    inv_req_vmid <= inv_current.vmid;
    inv_req_sec <= inv_current.sec;
  endtask

  task automatic drive_readies();
    lookup_rsp_ready[0] <= chance(rsp_ready_percent[0]);
    lookup_rsp_ready[1] <= chance(rsp_ready_percent[1]);
    ptw_req_ready <= chance(ptw_ready_percent);
    gpt_req_ready <= chance(gpt_ready_percent);
    inv_ack_ready <= chance(ack_ready_percent);
  endtask

  task automatic core_edge();
    int held [2];
    check_channels();
    take_walk_request();
    take_fetch_request();
    take_purge();
    take_walk_response();
    take_fetch_response();
    held[0] = inflight_count[0];
    held[1] = inflight_count[1];
    take_lookup_response(0);
    take_lookup_response(1);
    take_lookup_request(0, held[0]);
    take_lookup_request(1, held[1]);
    take_acknowledge();
    outstanding_now = 0;
    for (int id = 0; id < IDS; id++) if (id_busy[id]) outstanding_now++;
    if (outstanding_now > outstanding_max) outstanding_max = outstanding_now;
    drive_walker();
    drive_fetcher();
    drive_purges();
    drive_readies();
    remember_channels();
  endtask

  function automatic void watchdog();
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: run %s passed %0d cycles", test_name, cycle_limit);
      $finish;
    end
    for (int port = 0; port < 2; port++)
      if (inflight_count[port] > 0 && cycle - last_progress[port] > 6000) begin
        $display("BENCH FAIL watchdog: port %0d has %0d lookups and no response for 6000 cycles", port,
                 inflight_count[port]);
        $finish;
      end
    if (pending_purges.size() > 0 && cycle - last_ack_progress > 8000) begin
      $display("BENCH FAIL watchdog: purge not acknowledged for 8000 cycles");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    track_registers();
    if (!rst_n) begin
      reset_edges++;
      reset_seen = 1'b1;
      since_reset = 0;
      reset_fell = 1'b0;
      if (reset_edges == 1) begin_core_reset();
      if (reset_edges >= 2) check_outputs_idle("core reset low");
      lookup_valid[0] <= 1'b0;
      lookup_valid[1] <= 1'b0;
      for (int port = 0; port < 2; port++) last_progress[port] = cycle;
      last_ack_progress = cycle;
    end else begin
      // a pulse that fell and rose between two edges
      if (reset_fell) begin
        begin_core_reset();
        reset_fell = 1'b0;
        reset_seen = 1'b1;
        since_reset = 0;
      end
      reset_edges = 0;
      if (reset_seen && since_reset < 2 && !test_mode) check_outputs_idle("first cycles after core reset");
      core_edge();
      since_reset++;
    end
    watchdog();
  end

  // every fall of rst_n, for pulses that no edge sees
  always @(negedge rst_n) reset_fell = 1'b1;

  // register master, four-phase on clk_reg
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int          hold;
  } reg_command_t;

  typedef enum int {REG_IDLE, REG_WAIT_ACK, REG_HOLD, REG_WAIT_LOW} reg_state_e;

  reg_command_t reg_queue [$];
  reg_command_t reg_current;
  logic [31:0]  reg_result [$];
  bit           reg_aborted [$];
  int           reg_requested = 0;
  reg_state_e   reg_state = REG_IDLE;
  int           reg_hold_left = 0;
  logic [31:0]  reg_rdata_seen = '0;
  int           reg_reset_edges = 0;
  bit           reg_reset_done = 1'b0;
  bit           reg_ack_expected_low = 1'b0;

  task automatic reg_start();
    if (reg_queue.size() == 0) return;
    reg_current = reg_queue.pop_front();
    reg_req <= 1'b1;
    reg_write <= reg_current.write;
    reg_addr <= reg_current.addr;
    reg_wdata <= reg_current.wdata;
    reg_state = REG_WAIT_ACK;
  endtask

  // Called at each clk_reg edge of a register reset, or at the end of a pulse that no edge saw
  task automatic reset_reg_master();
    if (reg_state != REG_IDLE) begin
      reg_result.push_back('0);
      reg_aborted.push_back(1'b1);
    end
    reg_state = REG_IDLE;
    reg_req <= 1'b0;
  endtask

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2) begin
        reg_reset_done = 1'b1;
        if (reg_ack) fail("reg_ack high during register-domain reset");
      end
      reset_reg_master();
    end else begin
      reg_reset_edges = 0;
      case (reg_state)
        REG_IDLE: begin
          if (reg_reset_done && reg_ack) fail("reg_ack high with no request");
          reg_start();
        end
        REG_WAIT_ACK: begin
          if (reg_ack) begin
            reg_rdata_seen = reg_rdata;
            reg_hold_left = reg_current.hold;
            if (reg_hold_left == 0) begin
              reg_req <= 1'b0;
              reg_state = REG_WAIT_LOW;
            end else begin
              reg_state = REG_HOLD;
            end
          end
        end
        REG_HOLD: begin
          if (!reg_ack) fail("reg_ack fell while reg_req was high");
          else if (!reg_current.write && reg_rdata != reg_rdata_seen) fail("reg_rdata changed while reg_ack was high");
          reg_hold_left--;
          if (reg_hold_left <= 0) begin
            reg_req <= 1'b0;
            reg_state = REG_WAIT_LOW;
          end
        end
        REG_WAIT_LOW: begin
          if (reg_ack) begin
            if (!reg_current.write && reg_rdata != reg_rdata_seen) fail("reg_rdata changed while reg_ack was high");
          end else begin
            reg_result.push_back(reg_rdata_seen);
            reg_aborted.push_back(1'b0);
            reg_state = REG_IDLE;
            reg_start();
          end
        end
        default: ;
      endcase
    end
  end

  // register reset between two clk_reg edges
  always @(posedge rst_reg_n) if (reg_reset_edges == 0) reset_reg_master();

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // clk_reg starts at a fractional offset so that no edge meets a clk edge
  initial begin
    #(1.37);
    forever #(clk_reg_half_ns) clk_reg = ~clk_reg;
  end

  `include "smiltene_tlb_runs.svh"

endmodule
