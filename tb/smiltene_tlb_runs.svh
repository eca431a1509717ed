// Runs of the smiltene_tlb testbench, included in the bench module

  localparam logic [47:0] GPT_BASE_A = 48'h5a00_1234_5000;
  localparam logic [47:0] GPT_BASE_B = 48'h3c00_8765_4000;
  localparam logic [47:0] GPT_BASE_TOP = 48'hffff_f800_0000;

  // address spaces used by the runs
  function automatic logic [33:0] context_of(int index);
    case (index)
      0: return {16'h0011, 16'h0101, SEC_NONSECURE};
      1: return {16'h0022, 16'h0101, SEC_NONSECURE};
      2: return {16'h0005, 16'h0202, SEC_REALM};
      3: return {16'h0007, 16'h0000, SEC_SECURE};
      4: return {16'h0009, 16'h0000, SEC_ROOT};
      5: return {16'h0011, 16'h0303, SEC_NONSECURE};
      6: return {16'h0033, 16'h0404, SEC_REALM};
      default: return {16'h0044, 16'h0101, SEC_NONSECURE};
    endcase
  endfunction

  function automatic lookup_t make_lookup(logic [7:0] region, logic [19:0] upper, logic [7:0] low, int context_index,
                                         logic [2:0] access = 3'b000);
    lookup_t request;
    request.va = {region, upper, low};
    {request.asid, request.vmid, request.sec} = context_of(context_index);
    request.access = access;
    return request;
  endfunction

  function automatic logic [31:0] descriptor_index_of(lookup_t request);
    walk_t entry;
    entry = walk_now(request);
    return compose_pa(entry.pa, request.va, entry.size) [35:4];
  endfunction

  // waiting, always between clock edges
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit ports_idle();
    return directed[0].size() == 0 && directed[1].size() == 0 && !lookup_valid[0] && !lookup_valid[1] &&
           inflight_count[0] == 0 && inflight_count[1] == 0;
  endfunction

  function automatic bit block_quiet();
    bit busy;
    busy = 1'b0;
    for (int id = 0; id < IDS; id++) busy |= id_busy[id];
    return ports_idle() && !busy && inv_queue.size() == 0 && !inv_req_valid && pending_purges.size() == 0;
  endfunction

  task automatic stop_traffic();
    lookup_rate[0] = 0;
    lookup_rate[1] = 0;
  endtask

  task automatic wait_quiet(string where, int limit = 20000);
    int start;
    start = cycle;
    stop_traffic();
    @(negedge clk);
    while (!block_quiet()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: block not quiet after %0d cycles (in flight %0d/%0d, purges %0d)", where, limit,
                       inflight_count[0], inflight_count[1], pending_purges.size()));
        return;
      end
    end
  endtask

  task automatic lookup_on(int port, lookup_t request);
    directed[port].push_back(request);
  endtask

  task automatic lookup_and_wait(int port, lookup_t request);
    int target;
    target = answered_total[port] + inflight_count[port] + directed[port].size() + (lookup_valid[port] ? 1 : 0) + 1;
    directed[port].push_back(request);
    while (answered_total[port] < target) @(negedge clk);
  endtask

  task automatic wait_walks(lookup_t request, int count, int limit = 400);
    int start;
    start = cycle;
    while (walks_of(request) < count && cycle - start < limit) @(negedge clk);
  endtask

  task automatic wait_acks(int count, int limit = 4000);
    int start;
    start = cycle;
    while (acks_taken < count && cycle - start < limit) @(negedge clk);
  endtask

  task automatic purge(logic [2:0] kind, logic [35:0] addr = '0, logic [15:0] asid = '0, logic [15:0] vmid = '0,
                       logic [1:0] sec = '0);
    inv_queue.push_back({kind, addr, asid, vmid, sec});
  endtask

  task automatic purge_and_wait(logic [2:0] kind, logic [35:0] addr = '0, logic [15:0] asid = '0,
                                logic [15:0] vmid = '0, logic [1:0] sec = '0);
    int target;
    target = acks_taken + pending_purges.size() + inv_queue.size() + (inv_req_valid ? 1 : 0) + 1;
    purge(kind, addr, asid, vmid, sec);
    wait_acks(target);
    if (acks_taken < target) fail($sformatf("purge kind %0d not acknowledged", kind));
  endtask

  // register port
  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, int hold, output logic [31:0] rdata,
                            output bit aborted);
    reg_command_t command;
    int ticket;
    command.write = write;
    command.addr = addr;
    command.wdata = wdata;
    command.hold = hold;
    ticket = reg_requested++;
    reg_queue.push_back(command);
    while (reg_result.size() <= ticket) @(negedge clk);
    rdata = reg_result[ticket];
    aborted = reg_aborted[ticket];
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    reg_access(1'b1, addr, data, 0, unused, aborted);
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, addr, '0, 0, data, aborted);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h read %h, expected %h", what, addr, data, expected));
  endtask

  task automatic syndrome_expect(bit valid, bit overflow, logic [3:0] fault, bit port, string what);
    logic [31:0] data;
    reg_read_word(REG_SYNDROME, data);
    if (data[31] !== valid || data[30] !== overflow || data[11:8] !== fault || data[0] !== port ||
        data[29:12] !== 18'h0 || data[7:1] !== 7'h0)
      fail($sformatf("%s: SYNDROME reads %h, expected valid %0d overflow %0d fault %0d port %0d", what, data, valid,
                     overflow, fault, port));
  endtask

  task automatic read_walk_depth();
    logic [31:0] id;
    reg_read_word(REG_ID, id);
    if (id[31:16] !== 16'd1 || id[15:8] !== 8'd16 || id[7:0] == 8'd0 || int'(id[7:0]) > IDS)
      fail($sformatf("ID register reads %h", id));
    else begin
      walk_depth = int'(id[7:0]);
      port_share = (3 * walk_depth + 3) / 4;
    end
  endtask

  task automatic enable_block(logic [47:0] base = GPT_BASE_A);
    reg_write_word(REG_GPT_BASE_LO, base[31:0]);
    reg_write_word(REG_GPT_BASE_HI, {16'h0, base[47:32]});
    reg_write_word(REG_CTRL, 32'h1);
  endtask

  task automatic set_responders(int walk_min, int walk_max, int fetch_min, int fetch_max, int ptw_ready = 100,
                                int gpt_ready = 100);
    walk_latency_min = walk_min;
    walk_latency_max = walk_max;
    fetch_latency_min = fetch_min;
    fetch_latency_max = fetch_max;
    ptw_ready_percent = ptw_ready;
    gpt_ready_percent = gpt_ready;
  endtask

  // working sets
  function automatic void working_clear();
    working_size = 0;
  endfunction

  function automatic int working_add(lookup_t request);
    working_set[working_size] = request;
    working_size++;
    return working_size - 1;
  endfunction

  // Two pages a TLB set, one on an allow-all pool and one on the common pool, so that
  // every translation and descriptor of the set stays cached.
  function automatic void build_resident_set(int sets);
    lookup_t request;
    logic [7:0] regions [3] = '{8'h01, 8'h02, 8'h03};
    working_clear();
    for (int set = 0; set < sets; set++) begin
      void'(working_add(make_lookup(8'h10, 20'(mix(64'(set)) >> 7), 8'(set), rand_below(7))));
      request = make_lookup(regions[rand_below(3)], 20'(mix(64'(set + 4096)) >> 9), 8'(set), rand_below(7));
      if (walk_now(request).fault != 2'd0) request.va[35:28] = 8'h01;
      void'(working_add(request));
    end
  endfunction

  function automatic void build_mixed_set(int count, int kinds);
    logic [7:0] regions [12] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h0d, 8'h0c, 8'h0a, 8'h07, 8'h08, 8'h09};
    lookup_t request;
    working_clear();
    for (int i = 0; i < count; i++) begin
      request = make_lookup(regions[rand_below(kinds)], 20'(rand_below(64) * 977), 8'(rand64()), rand_below(8));
      void'(working_add(request));
    end
  endfunction

  // Offer every working-set entry once, split over the ports, and wait for all answers. The
  // access is one that the page allows where there is one, so that its descriptor is fetched too.
  task automatic warm(int low, int high);
    lookup_t request;
    logic [3:0] perm;
    for (int i = low; i < high; i++) begin
      request = working_set[i];
      perm = walk_now(request).perm;
      request.access = perm[0] ? 3'b000 : perm[1] ? 3'b001 : perm[2] ? 3'b010 : 3'b000;
      lookup_on(i % 2, request);
    end
    wait_quiet("warm-up");
  endtask

  task automatic traffic(int rate0, int rate1, int low, int high, bit access_random = 1'b1);
    pick_low[0] = low;
    pick_high[0] = high;
    pick_low[1] = low;
    pick_high[1] = high;
    random_access[0] = access_random;
    random_access[1] = access_random;
    lookup_rate[0] = rate0;
    lookup_rate[1] = rate1;
  endtask

  task automatic start_run(int limit);
    cycle_limit = limit;
    read_walk_depth();
    enable_block();
  endtask

  // sustained hits on both ports, then each port alone
  task automatic run_workload();
    int answered_start;
    int port_start;
    real share;
    int start;
    int walks_start;
    int fetches_start;
    real rate;
    start_run(20000);
    build_resident_set(256);
    set_responders(2, 10, 2, 10);
    warm(0, working_size);
    warm(0, working_size);

    traffic(100, 100, 0, working_size);
    idle(200);
    answered_start = answered_total[0] + answered_total[1];
    port_start = answered_total[0];
    walks_start = walks_total;
    fetches_start = fetches_total;
    start = cycle;
    idle(4000);
    rate = real'(answered_total[0] + answered_total[1] - answered_start) / real'(cycle - start);
    $display("FIGURE hit_lookups_per_cycle %0.4f", rate);
    check(walks_total == walks_start && fetches_total == fetches_start, "workload-all-hits",
          $sformatf("%0d walks and %0d fetches in the window", walks_total - walks_start, fetches_total - fetches_start));
    check(rate >= 0.99, "workload-throughput", $sformatf("%0.4f hit lookups per cycle over %0d cycles", rate, cycle - start));
    share = real'(answered_total[0] - port_start) / real'(answered_total[0] + answered_total[1] - answered_start);
    check(share >= 0.49 && share <= 0.51, "round-robin", $sformatf("instruction port took %0.4f of the lookups", share));

    for (int port = 0; port < 2; port++) begin
      stop_traffic();
      wait_quiet("single-port phase");
      no_repeat[port] = 1'b1;
      pick_low[port] = 0;
      pick_high[port] = working_size;
      lookup_rate[port] = 100;
      idle(100);
      answered_start = answered_total[port];
      start = cycle;
      idle(600);
      check(answered_total[port] - answered_start == cycle - start, "DR-9",
            $sformatf("port %0d alone: %0d responses in %0d cycles, none repeated", port,
                      answered_total[port] - answered_start, cycle - start));
      no_repeat[port] = 1'b0;
    end

    traffic(100, 100, 0, working_size);
    idle(1000);
  endtask

  // isolated hits, then one port streaming
  task automatic run_latency();
    int worst;
    int walks_start;
    int fetches_start;
    start_run(12000);
    build_resident_set(48);
    warm(0, working_size);
    walks_start = walks_total;
    fetches_start = fetches_total;

    clear_statistics();
    for (int i = 0; i < 60; i++) begin
      lookup_and_wait(i % 2, working_set[rand_below(working_size)]);
      idle(rand_below(6));
    end
    check(latency_min[0] == 8 && latency_max[0] == 8 && latency_min[1] == 8 && latency_max[1] == 8, "DR-10",
          $sformatf("idle hit latency %0d..%0d on port 0 and %0d..%0d on port 1, exactly 8 required", latency_min[0],
                    latency_max[0], latency_min[1], latency_max[1]));
    worst = latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1];

    for (int port = 0; port < 2; port++) begin
      clear_statistics();
      pick_low[port] = 0;
      pick_high[port] = working_size;
      random_access[port] = 1'b1;
      lookup_rate[port] = 100;
      idle(500);
      wait_quiet("streaming phase");
      if (latency_max[port] > worst) worst = latency_max[port];
      check(latency_max[port] <= 8, "streaming-latency",
            $sformatf("port %0d streaming alone: worst hit latency %0d", port, latency_max[port]));
    end

    clear_statistics();
    traffic(100, 100, 0, working_size);
    idle(500);
    wait_quiet("two-port phase");
    $display("two ports streaming: worst hit latency %0d and %0d", latency_max[0], latency_max[1]);

    check(walks_total == walks_start && fetches_total == fetches_start, "latency-all-hits",
          $sformatf("%0d walks and %0d fetches while measuring", walks_total - walks_start, fetches_total - fetches_start));
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // DR-1, one port fills its share of the table while the other streams hits
  task automatic check_miss_share();
    int hits_low;
    int hits_high;
    int misses_low;
    int own_walks;
    int answered_start;
    int start;
    real rate;
    lookup_t stray;

    hits_low = working_size;
    for (int i = 0; i < 48; i++) void'(working_add(make_lookup(8'h10, 20'h0_0c00 + 20'(i), 8'(i * 5), 0)));
    hits_high = working_size;
    warm(hits_low, hits_high);
    misses_low = working_size;
    for (int i = 0; i < 24; i++) void'(working_add(make_lookup(8'h01, 20'h4_2000 + 20'(i), 8'(i * 11), 1)));

    walk_hold = 1'b1;
    pick_low[0] = hits_low;
    pick_high[0] = hits_high;
    random_access[0] = 1'b1;
    lookup_rate[0] = 100;
    for (int i = misses_low; i < working_size; i++) lookup_on(1, working_set[i]);
    idle(150);
    own_walks = 0;
    for (int id = 0; id < IDS; id++) if (walk_pending[id] && walk_request_of[id].va[35:28] == 8'h01) own_walks++;

    answered_start = answered_total[0];
    start = cycle;
    idle(400);
    rate = real'(answered_total[0] - answered_start) / real'(cycle - start);

    stray = make_lookup(8'h01, 20'h7_7777, 8'h21, 2);
    lookup_on(0, stray);
    wait_walks(stray, 1, 100);
    check(own_walks >= 1 && own_walks <= port_share && rate >= 0.97 && walks_of(stray) == 1 &&
          inflight_count[1] == QUEUE_DEPTH, "DR-1",
          $sformatf("data port holds %0d lookups and %0d walks (share %0d of %0d), instruction hits %0.3f per cycle, other port's miss walked %0d",
                    inflight_count[1], own_walks, port_share, walk_depth, rate, walks_of(stray)));
    walk_hold = 1'b0;
    wait_quiet("table-share phase");
  endtask

  // DR-12, two walks to one full set answered in consecutive cycles
  task automatic check_same_set_fills(logic [7:0] set, int context_index);
    lookup_t page [6];
    int walks_before [6];
    for (int i = 0; i < 6; i++) page[i] = make_lookup(8'h01, 20'h5_1000 + 20'(i * 3), set, context_index);
    purge_and_wait(PURGE_TLB_ALL);
    for (int i = 0; i < 4; i++) lookup_and_wait(i % 2, page[i]);
    walk_hold = 1'b1;
    lookup_on(0, page[4]);
    lookup_on(1, page[5]);
    wait_walks(page[4], 1);
    wait_walks(page[5], 1);
    idle(4);
    walk_hold = 1'b0;
    wait_quiet("same-set fills");
    for (int i = 0; i < 6; i++) walks_before[i] = walks_of(page[i]);
    lookup_and_wait(0, page[4]);
    lookup_and_wait(1, page[5]);
    check(walks_before[4] == 1 && walks_before[5] == 1 && walks_of(page[4]) == 1 && walks_of(page[5]) == 1, "DR-12",
          $sformatf("set %h: both answers kept, walks %0d and %0d", set, walks_of(page[4]), walks_of(page[5])));
  endtask

  // A lookup that reads the set around the cycle a walk answer is written waits for that walk
  task automatic check_fill_race();
    lookup_t request;
    int first_answer;
    bit fine;
    fine = 1'b1;
    for (int offset = -4; offset <= 12; offset++) begin
      request = make_lookup(8'h01, 20'h2_7000 + 20'(offset + 8), 8'(offset * 13 + 101), offset & 3);
      walk_hold = 1'b1;
      lookup_on(0, request);
      wait_walks(request, 1);
      first_answer = walk_answers_total;
      walk_hold = 1'b0;
      while (walk_answers_total == first_answer) @(negedge clk);
      if (offset > 0) idle(offset);
      lookup_on(1, request);
      wait_quiet("fill race");
      if (walks_of(request) != 1) begin
        fine = 1'b0;
        $display("fill race: lookup %0d cycles after the walk answer took walk %0d", offset, walks_of(request));
      end
    end
    for (int offset = 1; offset <= 4; offset++) begin
      request = make_lookup(8'h01, 20'h2_8000 + 20'(offset), 8'(offset * 29 + 7), offset & 3);
      walk_hold = 1'b1;
      lookup_on(0, request);
      wait_walks(request, 1);
      walk_hold = 1'b0;
      idle(offset);
      lookup_on(1, request);
      wait_quiet("fill race");
      if (walks_of(request) != 1) fine = 1'b0;
    end
    check(fine, "fill-race", "lookups around the cycle of the walk answer and its fill took no second walk");
  endtask

  task automatic check_fault_rewalk(logic [7:0] region, string name);
    lookup_t request;
    request = make_lookup(region, 20'h0_3300 + 20'(rand_below(256)), 8'(rand64()), 1);
    lookup_and_wait(0, request);
    lookup_and_wait(1, request);
    walk_hold = 1'b1;
    lookup_on(0, request);
    lookup_on(1, request);
    wait_walks(request, 3);
    idle(30);
    walk_hold = 1'b0;
    wait_quiet("fault walks");
    check(walks_of(request) == 4, name, $sformatf("region %h: 4 lookups took %0d walks", region, walks_of(request)));
  endtask

  // id of the outstanding walk for a lookup's page, -1 if there is none
  function automatic int walk_id_of(lookup_t request);
    for (int id = 0; id < IDS; id++)
      if (walk_pending[id] && walk_request_of[id].va == request.va && walk_request_of[id].vmid == request.vmid &&
          walk_request_of[id].sec == request.sec)
        return id;
    return -1;
  endfunction

  // Fill candidates are taken round-robin from the entry after the one loaded last. The first
  // answer comes in while a purge by VMID of an unused space holds the pipeline, so its entry
  // waits as the candidate while the other answers come in. That first page answers with a
  // translation fault and the rest with walk aborts, so the syndrome records the fill that
  // follows it, which must be the next done entry after it.
  task automatic check_fill_order(int first_position, int trial);
    lookup_t page [6];
    int id [6];
    int next_position;
    int errors_start;
    bit ids_fine;
    logic [31:0] syndrome;
    logic [31:0] recorded_va;
    errors_start = errors;
    for (int i = 0; i < 6; i++)
      page[i] = make_lookup(i == first_position ? 8'h07 : 8'h08, 20'h0_6100 + 20'(trial * 16 + i), 8'(i * 37 + 11),
                            i % 3);
    reg_write_word(REG_SYNDROME, 32'h8000_0000);

    // one walk at a time, so that the ids follow the order of the lookups
    walk_hold = 1'b1;
    for (int i = 0; i < 6; i++) begin
      lookup_on(i % 2, page[i]);
      wait_walks(page[i], 1);
    end
    ids_fine = 1'b1;
    for (int i = 0; i < 6; i++) begin
      id[i] = walk_id_of(page[i]);
      if (id[i] < 0) ids_fine = 1'b0;
      else walk_due[id[i]] = cycle + 100000;
    end
    walk_hold = 1'b0;

    purge(PURGE_TLB_VMID, '0, 16'h0, 16'h0606, SEC_REALM);
    while (pending_purges.size() == 0) @(negedge clk);
    idle(12);
    if (ids_fine) begin
      walk_due[id[first_position]] = cycle;
      while (walk_pending[id[first_position]]) @(negedge clk);
      idle(6);
      for (int i = 0; i < 6; i++) walk_due[id[i]] = cycle;
    end
    wait_quiet("fill order");

    next_position = -1;
    for (int step = 1; step <= walk_depth && next_position < 0 && ids_fine; step++)
      for (int i = 0; i < 6; i++)
        if (i != first_position && id[i] == (id[first_position] + step) % walk_depth) next_position = i;
    reg_read_word(REG_SYNDROME, syndrome);
    reg_read_word(REG_SYND_VA, recorded_va);
    if (next_position >= 0 &&
        (syndrome !== {2'b11, 18'h0, FAULT_WALK_ABORT, 7'h0, 1'(next_position % 2)} ||
         recorded_va !== page[next_position].va[31:0]))
      fail($sformatf("fill order: after entry %0d the syndrome holds %h with VA %h, expected the abort of entry %0d, VA %h",
                     id[first_position], syndrome, recorded_va, id[next_position], page[next_position].va[31:0]));
    check(ids_fine && next_position >= 0 && errors == errors_start, "fill-order",
          $sformatf("entry %0d waited through a purge as the fill candidate, then entry %0d filled next of ids %0d %0d %0d %0d %0d %0d",
                    id[first_position], next_position >= 0 ? id[next_position] : -1, id[0], id[1], id[2], id[3], id[4],
                    id[5]));
  endtask

  // A TLB fill whose own GPC lookup misses turns its entry into the descriptor fetch, and the
  // entry keeps the translation that the walk answered. A purge by VA of another 4 KB page of
  // the same 1 GB region, ASID and space must leave that entry alone, so the descriptor is
  // fetched once. Walks held in another space take the other ids first, so the lookup gets
  // entry 0.
  task automatic check_answered_entry_purge();
    lookup_t request;
    logic [31:0] index;
    int fetches_before;
    int fetches_after;
    int entry;
    int start;
    purge_and_wait(PURGE_GPC_ALL);
    walk_hold = 1'b1;
    fetch_hold = 1'b1;
    for (int i = 0; i < walk_depth - 1; i++) lookup_on(i % 2, make_lookup(8'h10, 20'h0_6300 + 20'(i), 8'(i * 13 + 9), 2));
    start = cycle;
    while (outstanding_now < walk_depth - 1 && cycle - start < 400) @(negedge clk);

    request = make_lookup(8'h01, 20'h0_6400, 8'h5a, 0);
    index = descriptor_index_of(request);
    fetches_before = fetches_of(index);
    lookup_on(1, request);
    wait_walks(request, 1);
    entry = walk_id_of(request);
    for (int id = 0; id < IDS; id++) if (walk_pending[id] && id != entry) walk_due[id] = cycle + 100000;
    walk_hold = 1'b0;
    start = cycle;
    while (fetches_of(index) == fetches_before && cycle - start < 400) @(negedge clk);
    idle(5);

    purge_and_wait(PURGE_TLB_VA, request.va ^ 36'h1, request.asid, request.vmid, request.sec);
    fetch_hold = 1'b0;
    idle(150);
    fetches_after = fetches_of(index);
    for (int id = 0; id < IDS; id++) if (walk_pending[id]) walk_due[id] = cycle;
    wait_quiet("purge of an answered entry");
    check(entry == 0 && fetches_after - fetches_before == 1 && walks_of(request) == 1, "purge-answered-entry",
          $sformatf("entry %0d turned into a fetch and was left by a purge of the next 4 KB page: %0d walks, %0d fetches",
                    entry, walks_of(request), fetches_after - fetches_before));
  endtask

  // The instruction port fills its share of the table with walks held, all of pages under one
  // cached descriptor. One walk is answered, so its fill hits the GPC and retires the entry,
  // and a further lookup is accepted a swept number of cycles later. It misses the TLB, or it
  // hits the TLB and misses the GPC, and must be walked or fetched within 50 cycles either way.
  // For the GPC miss the lookup's page is walked beforehand and its descriptor purged.
  task automatic check_wake_after_retire();
    lookup_t anchor;
    lookup_t page [24];
    lookup_t extra;
    logic [31:0] shared_index;
    logic [31:0] extra_index;
    int walk_ids [24];
    int fetches_shared;
    int requests_before;
    int answer_cycle;
    int accept_cycle;
    int accepted_before;
    int held;
    int waited;
    int start;
    int trial;
    int errors_start;
    bit set_up;
    string what;
    string request_kind;
    errors_start = errors;
    if (port_share > 14) fail($sformatf("bench: a share of %0d walks does not fit in one descriptor", port_share));
    for (int gpc_miss = 0; gpc_miss < 2; gpc_miss++)
      for (int delay = 2; delay <= 10; delay++) begin
        // pages of the trial, and the descriptor cached
        trial = gpc_miss * 16 + delay;
        request_kind = gpc_miss ? "fetch" : "walk";
        what = $sformatf("%s lookup accepted %0d cycles after the walk answer", gpc_miss ? "GPC-miss" : "TLB-miss", delay);
        anchor = make_lookup(8'h04, 20'h1_7000 + 20'(trial * 2), 8'h50, 0);
        for (int i = 0; i < port_share; i++) page[i] = make_lookup(8'h04, anchor.va[27:8], {4'h5, 4'(i + 1)}, 0);
        shared_index = descriptor_index_of(anchor);
        if (gpc_miss) begin
          extra = make_lookup(8'h04, 20'h1_9000 + 20'(trial * 2), 8'hc3, 0);
          extra_index = descriptor_index_of(extra);
          lookup_and_wait(0, extra);
          purge_and_wait(PURGE_GRANULE, compose_pa(walk_now(extra).pa, extra.va, 2'd1));
        end else begin
          extra = make_lookup(8'h04, anchor.va[27:8], 8'h5f, 0);
          extra_index = shared_index;
        end
        lookup_and_wait(0, anchor);
        fetches_shared = fetches_of(shared_index);

        // the port's share of walks, held
        walk_hold = 1'b1;
        for (int i = 0; i < port_share; i++) lookup_on(0, page[i]);
        start = cycle;
        while (outstanding_now < port_share && cycle - start < 300) @(negedge clk);
        set_up = outstanding_now == port_share && (gpc_miss == 0 || extra_index != shared_index);
        for (int i = 0; i < port_share; i++) begin
          walk_ids[i] = walk_id_of(page[i]);
          if (walk_ids[i] < 0) set_up = 1'b0;
          else walk_due[walk_ids[i]] = cycle + 100000;
        end
        walk_hold = 1'b0;

        // one answer, then the extra lookup
        if (set_up) begin
          walk_due[walk_ids[0]] = cycle;
          start = cycle;
          while (walk_pending[walk_ids[0]] && cycle - start < 100) @(negedge clk);
          answer_cycle = cycle;
          idle(delay - 2);
          requests_before = gpc_miss ? fetches_of(extra_index) : walks_of(extra);
          accepted_before = accepted_total[0];
          lookup_on(0, extra);
          while (accepted_total[0] == accepted_before && cycle - answer_cycle < 100) @(negedge clk);
          accept_cycle = cycle;
          held = outstanding_now;
          while ((gpc_miss ? fetches_of(extra_index) : walks_of(extra)) == requests_before && cycle - accept_cycle < 50)
            @(negedge clk);
          waited = cycle - accept_cycle;
          if (held != port_share - 1 || accept_cycle - answer_cycle != delay)
            fail($sformatf("bench: %s not set up, %0d walks held, accepted after %0d cycles", what, held,
                           accept_cycle - answer_cycle));
          else if ((gpc_miss ? fetches_of(extra_index) : walks_of(extra)) == requests_before)
            fail($sformatf("%s: no %s for it in %0d cycles while the port holds %0d of %0d entries", what,
                           request_kind, waited, held, port_share));
        end else begin
          fail($sformatf("bench: %s not set up, %0d of %0d walks held", what, outstanding_now, port_share));
        end

        for (int id = 0; id < IDS; id++) if (walk_pending[id]) walk_due[id] = cycle;
        wait_quiet("wake after retire");
        if (fetches_of(shared_index) != fetches_shared)
          fail($sformatf("bench: %s, the shared descriptor was fetched again", what));
      end
    check(errors == errors_start, "wake-after-retire",
          $sformatf("TLB and GPC misses accepted 2 to 10 cycles after a walk answer whose fill retired, at a share of %0d, walked or fetched at once",
                    port_share));
  endtask

  // reordered answers, merging, table share, same-set fills, large pages, faults
  task automatic run_misses();
    lookup_t first;
    lookup_t second;
    int answered_start;
    start_run(30000);

    // reordered walk answers
    build_mixed_set(200, 12);
    set_responders(1, 120, 1, 40, 70, 80);
    rsp_ready_percent = '{90, 90};
    traffic(40, 40, 0, working_size);
    idle(2500);
    wait_quiet("reordered walks");
    rsp_ready_percent = '{100, 100};
    check(walk_answers_reordered > 0, "walk-reorder",
          $sformatf("%0d of %0d walk answers overtook an older walk", walk_answers_reordered, walk_answers_total));
    set_responders(2, 12, 2, 12);

    // two misses to one page
    first = make_lookup(8'h01, 20'h6_0001, 8'h44, 0);
    walk_hold = 1'b1;
    lookup_on(0, first);
    lookup_on(1, first);
    lookup_on(1, first);
    idle(60);
    walk_hold = 1'b0;
    wait_quiet("merge");
    check(walks_of(first) == 1, "merge-same-page", $sformatf("three misses to one page took %0d walks", walks_of(first)));

    first = make_lookup(8'h01, 20'h6_0002, 8'h45, 0);
    second = make_lookup(8'h01, 20'h6_0002, 8'h45, 1);
    walk_hold = 1'b1;
    lookup_on(0, first);
    lookup_on(1, second);
    idle(60);
    walk_hold = 1'b0;
    wait_quiet("merge other ASID");
    check(walks_of(first) == 1 && walks_of(second) == 1, "merge-other-asid",
          $sformatf("ASIDs %h and %h on one non-global page took %0d and %0d walks", first.asid, second.asid,
                    walks_of(first), walks_of(second)));

    first = make_lookup(8'h02, 20'h6_0003, 8'h46, 0);
    second = make_lookup(8'h02, 20'h6_0003, 8'h46, 1);
    walk_hold = 1'b1;
    lookup_on(0, first);
    lookup_on(1, second);
    idle(60);
    walk_hold = 1'b0;
    wait_quiet("merge global");
    lookup_and_wait(1, second);
    check(walks_of_page(first.va, first.vmid, first.sec) == 1, "merge-global",
          $sformatf("two ASIDs on one global page took %0d walks", walks_of_page(first.va, first.vmid, first.sec)));

    // table share and same-set fills
    check_miss_share();
    check_same_set_fills(8'h5c, 3);
    check_same_set_fills(8'ha7, 4);

    check_fill_race();

    // large pages answered with the base, the requested page and another page inside
    for (int mode = 0; mode < 3; mode++) begin
      walk_pa_mode = mode;
      purge_and_wait(PURGE_TLB_ALL);
      answered_start = answered_total[0] + answered_total[1];
      for (int i = 0; i < 12; i++) begin
        lookup_on(i % 2, make_lookup(8'h04, 20'h0_0100 + 20'(i % 3), 8'(rand64()), i % 4));
        lookup_on(i % 2, make_lookup(8'h05, 20'h0_0200 + 20'(i % 2), 8'(rand64()), i % 5));
        lookup_on(i % 2, make_lookup(8'h06, 20'(rand64()) & 20'h0_03ff, 8'(rand64()), i % 3));
      end
      wait_quiet("large pages");
      check(answered_total[0] + answered_total[1] - answered_start == 36, "large-pages",
            $sformatf("walker answer mode %0d: 36 lookups in 2 MB and 1 GB pages checked", mode));
    end
    walk_pa_mode = 3;

    // faults, aborts and size 3 are never cached
    check_fault_rewalk(8'h07, "translation-fault-not-cached");
    check_fault_rewalk(8'h08, "walk-abort-not-cached");
    check_fault_rewalk(8'h09, "size3-not-cached");

    // fill order and purges of answered entries
    check_fill_order(5, 0);
    check_fill_order(0, 1);
    check_answered_entry_purge();
    check_wake_after_retire();
  endtask

  // DR-4, two lookups in one descriptor miss the GPC back to back
  task automatic check_fetch_merge();
    lookup_t first;
    lookup_t second;
    logic [31:0] index;
    int fetches_before;
    bit fine;
    fine = 1'b1;
    first = make_lookup(8'h04, 20'h1_2341, 8'h53, 0);
    second = make_lookup(8'h04, 20'h1_2341, 8'h57, 0);
    index = descriptor_index_of(first);
    if (descriptor_index_of(second) != index) fail("bench: DR-4 pages are not in one descriptor");
    lookup_and_wait(0, first);
    lookup_and_wait(1, second);
    for (int trial = 0; trial < 6; trial++) begin
      if (trial % 2 == 0) purge_and_wait(PURGE_GPC_ALL);
      else purge_and_wait(PURGE_GRANULE, compose_pa(walk_now(first).pa, first.va, 2'd1));
      fetches_before = fetches_of(index);
      case (trial % 3)
        0: begin
          lookup_on(0, first);
          lookup_on(1, second);
        end
        1: begin
          lookup_on(0, first);
          lookup_on(0, second);
        end
        default: begin
          lookup_on(1, second);
          idle(1);
          lookup_on(0, first);
        end
      endcase
      wait_quiet("fetch merge");
      if (fetches_of(index) - fetches_before != 1) fine = 1'b0;
      fetches_before = fetches_of(index);
      lookup_and_wait(0, second);
      lookup_and_wait(1, first);
      if (fetches_of(index) != fetches_before) fine = 1'b0;
    end
    for (int offset = -2; offset <= 10; offset++) begin
      purge_and_wait(PURGE_GRANULE, compose_pa(walk_now(first).pa, first.va, 2'd1));
      fetches_before = fetches_of(index);
      fetch_hold = 1'b1;
      lookup_on(0, first);
      while (fetches_of(index) == fetches_before) @(negedge clk);
      idle(3);
      fetch_hold = 1'b0;
      if (offset < 0) idle(1);
      else begin
        while (gpt_rsp_valid !== 1'b1) @(negedge clk);
        idle(offset);
      end
      lookup_on(1, second);
      wait_quiet("fetch race");
      if (fetches_of(index) - fetches_before != 1) begin
        fine = 1'b0;
        $display("fetch race: second lookup %0d cycles after the descriptor answer took fetch %0d", offset,
                 fetches_of(index) - fetches_before);
      end
    end
    fetch_hold = 1'b1;
    purge_and_wait(PURGE_GPC_ALL);
    fetches_before = fetches_of(index);
    for (int i = 0; i < 8; i++) lookup_on(i % 2, make_lookup(8'h04, 20'h1_2341, {4'h5, 4'(i * 3)}, 0));
    idle(80);
    fetch_hold = 1'b0;
    wait_quiet("fetch merge");
    if (fetches_of(index) - fetches_before != 1) fine = 1'b0;
    check(fine, "DR-4", $sformatf("one fetch for each cold descriptor, no second copy, %0d fetches of %h in all",
                                  fetches_of(index), index));
  endtask

  // Lookups that hit the translation cache and miss the GPC while every id is held by a walk
  // wait for a free entry. Each then takes one fetch and no second walk.
  task automatic check_fetch_table_full();
    lookup_t cached [8];
    int fetches_start;
    int fetches_held;
    int ids_held;
    int start;
    bit fine;
    for (int i = 0; i < 8; i++) begin
      cached[i] = make_lookup(8'h10, 20'h0_5500 + 20'(i * 3), 8'(i * 19 + 3), i % 4);
      lookup_on(i % 2, cached[i]);
    end
    wait_quiet("table full of walks");
    purge_and_wait(PURGE_GPC_ALL);
    walk_hold = 1'b1;
    for (int i = 0; i < walk_depth; i++) lookup_on(i % 2, make_lookup(8'h01, 20'h0_5600 + 20'(i), 8'(i * 23 + 5), 2));
    start = cycle;
    while (outstanding_now < walk_depth && cycle - start < 400) @(negedge clk);
    ids_held = outstanding_now;
    fetches_start = fetches_total;
    for (int i = 0; i < 8; i++) lookup_on(i % 2, cached[i]);
    idle(100);
    fetches_held = fetches_total - fetches_start;
    walk_hold = 1'b0;
    wait_quiet("table full of walks");
    fine = ids_held == walk_depth && fetches_held == 0 && fetches_total > fetches_start;
    for (int i = 0; i < 8; i++) if (walks_of(cached[i]) != 1) fine = 1'b0;
    check(fine, "fetch-table-full",
          $sformatf("8 GPC misses while %0d walks held every id: %0d fetches while held, %0d after, no second walk",
                    walk_depth, fetches_held, fetches_total - fetches_start));
  endtask

  // descriptor misses, merged fetches, table full with a cold GPC, errors, granule fields
  task automatic run_gpc();
    lookup_t request;
    logic [31:0] index;
    int fetches_before;
    int allowed;
    int refused;
    start_run(30000);

    // random descriptor misses
    working_clear();
    for (int i = 0; i < 160; i++) begin
      void'(working_add(make_lookup(8'h04, 20'(rand_below(16)), 8'(rand64()), rand_below(4))));
      void'(working_add(make_lookup(i % 2 == 1 ? 8'h0c : 8'h0d, 20'(rand_below(32)), 8'(rand64()), rand_below(6))));
    end
    set_responders(2, 30, 1, 90, 90, 70);
    traffic(50, 50, 0, working_size);
    idle(2500);
    wait_quiet("descriptor misses");
    set_responders(2, 12, 2, 12);

    check_fetch_merge();

    // DR-2, full table while the GPC is cold
    purge_and_wait(PURGE_GPC_ALL);
    purge_and_wait(PURGE_TLB_ALL);
    outstanding_max = 0;
    set_responders(20, 40, 80, 150);
    for (int i = 0; i < 40; i++) begin
      lookup_on(0, make_lookup(8'h04, 20'h2_0000 + 20'(i), 8'(i * 37), 1));
      lookup_on(1, make_lookup(8'h04, 20'h3_0000 + 20'(i), 8'(i * 41), 2));
    end
    wait_quiet("full table");
    check(outstanding_max == walk_depth, "DR-2",
          $sformatf("80 lookups answered with %0d of %0d ids outstanding at the peak", outstanding_max, walk_depth));
    set_responders(2, 12, 2, 12);
    check_fetch_table_full();

    // descriptor errors are answered and never cached
    request = make_lookup(8'h0b, 20'h0_0042, 8'h18, 0);
    index = descriptor_index_of(request);
    lookup_and_wait(0, request);
    lookup_and_wait(1, request);
    fetch_hold = 1'b1;
    fetches_before = fetches_of(index);
    lookup_on(0, request);
    lookup_on(1, request);
    idle(60);
    fetch_hold = 1'b0;
    wait_quiet("descriptor error");
    check(fetches_of(index) == 4 && fetches_before == 2, "gpt-abort-not-cached",
          $sformatf("4 lookups on a failing descriptor took %0d fetches", fetches_of(index)));

    // every granule field against every security state
    clear_statistics();
    for (int state = 0; state < 4; state++) begin
      int context_index;
      context_index = state == 0 ? 3 : state == 1 ? 0 : state == 2 ? 4 : 2;
      for (int granule = 0; granule < 16; granule++)
        lookup_on(granule % 2, make_lookup(8'h0a, 20'h0_0040, {4'h2, 4'(granule)}, context_index));
    end
    wait_quiet("granule fields");
    allowed = fault_count[0][FAULT_NONE] + fault_count[1][FAULT_NONE];
    refused = fault_count[0][FAULT_GRANULE] + fault_count[1][FAULT_GRANULE];
    check(allowed == 8 && refused == 56, "granule-fields",
          $sformatf("16 field values in 4 states: %0d allowed, %0d refused", allowed, refused));
  endtask

  // Purge aimed at a working-set entry, of a random kind when kind is below 0
  function automatic purge_t random_purge(int kind = -1);
    lookup_t entry;
    purge_t result;
    walk_t walked;
    int roll;
    entry = working_set[rand_below(working_size)];
    walked = walk_now(entry);
    result = '0;
    result.asid = entry.asid;
    result.vmid = entry.vmid;
    result.sec = entry.sec;
    roll = rand_below(100);
    case (kind)
      0: roll = 50;
      1: roll = 0;
      2: roll = 35;
      3: roll = 45;
      4: roll = 60;
      5: roll = 70;
      6, 7: roll = 95;
      default: ;
    endcase
    if (roll < 30) begin
      result.kind = PURGE_TLB_VA;
      result.addr = entry.va ^ (36'(rand64()) & size_mask(page_size(entry.va)));
      if (walked.global_page && chance(50)) result.asid = 16'(rand64());
    end else if (roll < 40) result.kind = PURGE_TLB_ASID;
    else if (roll < 48) result.kind = PURGE_TLB_VMID;
    else if (roll < 54) result.kind = PURGE_TLB_ALL;
    else if (roll < 64) result.kind = PURGE_GPC_ALL;
    else if (roll < 92) begin
      result.kind = PURGE_GRANULE;
      result.addr = compose_pa(walked.pa, entry.va, walked.size);
    end else begin
      result.kind = kind >= 6 ? 3'(kind) : 3'(6 + rand_below(2));
      result.addr = 36'(rand64());
    end
    return result;
  endfunction

  // DR-3, purge by VA while the walk for a 2 MB page or a global page is outstanding
  task automatic check_purge_in_flight_walk(lookup_t request, logic [35:0] addr, logic [15:0] asid, string what);
    int acks_start;
    walk_hold = 1'b1;
    lookup_on(0, request);
    wait_walks(request, 1);
    idle(5);
    acks_start = acks_taken;
    purge(PURGE_TLB_VA, addr, asid, request.vmid, request.sec);
    wait_acks(acks_start + 1, 3000);
    if (acks_taken == acks_start) $display("note: purge by VA was acknowledged only after the walker answered");
    walk_hold = 1'b0;
    wait_quiet("purge against a walk");
    check(walks_of_page(request.va, request.vmid, request.sec) == 2, "DR-3",
          $sformatf("%s: the old walk answer was dropped and the page walked again (%0d walks)", what,
                    walks_of_page(request.va, request.vmid, request.sec)));
  endtask

  // A walk or fetch answer that arrives after a matching purge was accepted is never cached,
  // so the page is walked or the descriptor fetched again. The answer is let go a swept
  // number of cycles after the purge is accepted.
  task automatic check_purge_window();
    lookup_t request;
    logic [31:0] index;
    logic [35:0] pa;
    logic [2:0] kind;
    bit fine;
    int found;
    int errors_start;
    fine = 1'b1;
    errors_start = errors;
    found = 0;
    for (int trial = 0; trial < 32; trial++) begin
      kind = trial % 4 == 0 ? PURGE_GPC_ALL : trial % 4 == 1 ? PURGE_GRANULE : trial % 4 == 2 ? PURGE_TLB_ALL : PURGE_TLB_VA;
      if (kind >= PURGE_GPC_ALL) begin
        request = make_lookup(8'h0a, 20'h0_0a00 + 20'(trial * 2), {4'h3, 4'(trial)}, trial % 4);
        index = descriptor_index_of(request);
        pa = compose_pa(walk_now(request).pa, request.va, 2'd1);
        lookup_and_wait(0, request);
        purge_and_wait(PURGE_GRANULE, pa);
        fetch_hold = 1'b1;
        lookup_on(0, request);
        while (fetches_of(index) == found) @(negedge clk);
        found = fetches_of(index);
        purge(kind, pa);
        while (pending_purges.size() == 0) @(negedge clk);
        idle(trial / 4);
        fetch_hold = 1'b0;
        wait_quiet("purge window");
        lookup_and_wait(1, request);
        wait_quiet("purge window");
        if (fetches_of(index) < found + 1) fine = 1'b0;
        if (fetches_of(index) < found + 1)
          $display("purge window: descriptor answer %0d cycles after a kind %0d purge was cached", trial / 4, kind);
        found = 0;
      end else begin
        request = make_lookup(8'h01, 20'h0_0b00 + 20'(trial), 8'(trial * 5 + 3), trial % 4);
        walk_hold = 1'b1;
        lookup_on(0, request);
        wait_walks(request, 1);
        purge(kind, request.va, request.asid, request.vmid, request.sec);
        while (pending_purges.size() == 0) @(negedge clk);
        idle(trial / 4);
        walk_hold = 1'b0;
        wait_quiet("purge window");
        lookup_and_wait(1, request);
        wait_quiet("purge window");
        if (walks_of(request) < 2) fine = 1'b0;
        if (walks_of(request) < 2)
          $display("purge window: walk answer %0d cycles after a kind %0d purge was cached", trial / 4, kind);
      end
    end
    check(fine && errors == errors_start, "purge-window",
          "walk and descriptor answers arriving 0 to 7 cycles after a matching purge were not cached");
  endtask

  // DR-6, a finished response waits in its queue behind an older lookup whose walk is held,
  // while a purge that changes the finished one is accepted. The held walk is let go after
  // 400 cycles, so an acknowledge that waits for the queue comes after that.
  task automatic check_queued_behind_miss(bit faulting, logic [2:0] kind);
    lookup_t head;
    lookup_t queued;
    int acks_start;
    int answered_start;
    int candidate;
    int acks_early;
    string what;
    head = make_lookup(8'h01, 20'h0_0c00 + 20'(rand_below(4096)), 8'(rand64()), 3);
    candidate = 0;
    do begin
      queued = make_lookup(faulting ? 8'h03 : 8'h01, 20'h0_0d00 + 20'(candidate), 8'(candidate * 3 + 1), 1);
      candidate++;
    end while (faulting && !(walk_now(queued).fault == 2'd1 &&
                             walk(queued.va, queued.asid, queued.vmid, queued.sec,
                                  translation_epoch(queued.va, queued.asid, queued.vmid, queued.sec) + 1).fault == 2'd0));
    if (!faulting) lookup_and_wait(1, queued);
    page_hold_va = head.va;
    page_hold = 1'b1;
    lookup_on(0, head);
    wait_walks(head, 1);
    lookup_on(0, queued);
    idle(60);
    answered_start = answered_total[0];
    acks_start = acks_taken;
    if (kind == PURGE_TLB_VA) purge(kind, queued.va, queued.asid, queued.vmid, queued.sec);
    else purge(kind, '0, queued.asid, queued.vmid, queued.sec);
    idle(400);
    acks_early = acks_taken - acks_start;
    page_hold = 1'b0;
    wait_quiet("queued behind a miss");
    what = faulting ? "faulting" : "hit";
    check(answered_total[0] - answered_start == 2, "DR-6",
          $sformatf("%s response queued behind a held miss across a kind %0d purge, %0d acknowledged before the miss was let go",
                    what, kind, acks_early));
  endtask

  // The walk answer of a lookup arrives while a long purge holds the pipeline, and a second
  // purge that covers the lookup is queued behind the first. The answer must not be used once
  // the second purge is acknowledged. An older lookup whose walk is held keeps the response
  // in its queue until after that acknowledge.
  task automatic check_answer_between_purges(bit faulting);
    lookup_t head;
    lookup_t queued;
    int acks_start;
    int candidate;
    int errors_start;
    string what;
    errors_start = errors;
    head = make_lookup(8'h01, 20'h0_0e00 + 20'(rand_below(4096)), 8'(rand64()), 3);
    candidate = 0;
    do begin
      queued = make_lookup(faulting ? 8'h03 : 8'h01, 20'h0_0f00 + 20'(candidate), 8'(candidate * 7 + 2), 1);
      candidate++;
    end while (faulting && !(walk_now(queued).fault == 2'd1 &&
                             walk(queued.va, queued.asid, queued.vmid, queued.sec,
                                  translation_epoch(queued.va, queued.asid, queued.vmid, queued.sec) + 1).fault == 2'd0));
    page_hold_va = head.va;
    page_hold = 1'b1;
    lookup_on(0, head);
    wait_walks(head, 1);
    walk_hold = 1'b1;
    lookup_on(0, queued);
    wait_walks(queued, 1);
    acks_start = acks_taken;
    purge(PURGE_TLB_VMID, '0, 16'h0, 16'h0404, SEC_REALM);
    while (pending_purges.size() == 0) @(negedge clk);
    idle(20);
    walk_hold = 1'b0;
    purge(PURGE_TLB_ASID, '0, queued.asid, queued.vmid, queued.sec);
    wait_acks(acks_start + 2, 3000);
    idle(20);
    page_hold = 1'b0;
    wait_quiet("answer between purges");
    what = faulting ? "faulting" : "hit";
    check(errors == errors_start, "DR-6",
          $sformatf("%s walk answer that waited through one purge, then a purge covering it, %0d walks, none stale after the acknowledge",
                    what, walks_of(queued)));
  endtask

  // DR-6, responses held behind rsp_ready low while the purge that changes them is acknowledged
  task automatic check_held_responses(logic [2:0] kind, int count);
    lookup_t entry;
    int acks_start;
    int answered_start;
    int held_start;
    int acks_while_held;
    int found;
    found = 0;
    working_clear();
    for (int i = 0; i < 400 && found < count; i++) begin
      entry = make_lookup(kind == PURGE_GRANULE ? 8'h0a : 8'h01, 20'h0_0700 + 20'(i / 16), 8'(i * 7), i % 4);
      if (expected_now(entry).fault == FAULT_NONE) begin
        void'(working_add(entry));
        found++;
      end
    end
    warm(0, working_size);
    rsp_ready_percent[1] = 0;
    for (int i = 0; i < working_size; i++) lookup_on(1, working_set[i]);
    idle(40);
    held_start = inflight_count[1];
    answered_start = answered_total[1];
    acks_start = acks_taken;
    if (kind == PURGE_GRANULE) begin
      for (int i = 0; i < working_size; i++) purge(PURGE_GRANULE, compose_pa(walk_now(working_set[i]).pa, working_set[i].va, 2'd1));
    end else begin
      purge(kind, '0, working_set[0].asid, working_set[0].vmid, working_set[0].sec);
    end
    idle(300);
    acks_while_held = acks_taken - acks_start;
    rsp_ready_percent[1] = 100;
    wait_quiet("held responses");
    check(answered_total[1] - answered_start == held_start && held_start > 0, "DR-6",
          $sformatf("purge kind %0d: %0d responses held across it (%0d acknowledged while held), none stale after the acknowledge",
                    kind, held_start, acks_while_held));
  endtask

  // A purge that visits every set holds the pipeline for about 260 cycles. A streaming port
  // fills its two-entry input buffer in the first cycles and then accepts nothing more until
  // admission reopens, which is before the acknowledge.
  task automatic check_purge_admission();
    int accepted_start;
    int acks_start;
    int accepted_early;
    int accepted_held;
    int accepted_during;
    build_resident_set(32);
    warm(0, working_size);
    pick_low[0] = 0;
    pick_high[0] = working_size;
    lookup_rate[0] = 100;
    idle(50);
    acks_start = acks_taken;
    purge(PURGE_TLB_VMID, '0, 16'h0, 16'h0505, SEC_REALM);
    while (pending_purges.size() == 0) @(negedge clk);
    accepted_start = accepted_total[0];
    idle(20);
    accepted_early = accepted_total[0] - accepted_start;
    idle(180);
    accepted_held = accepted_total[0] - accepted_start - accepted_early;
    while (acks_taken == acks_start) @(negedge clk);
    accepted_during = accepted_total[0] - accepted_start;
    check(accepted_early >= 2 && accepted_early <= 4 && accepted_held == 0 && accepted_during > accepted_early,
          "purge-admission",
          $sformatf("streaming port during a purge by VMID: %0d accepted in the first 20 cycles, %0d in the next 180, %0d before the acknowledge",
                    accepted_early, accepted_held, accepted_during));
    wait_quiet("purge admission");
  endtask

  task automatic check_ack_backpressure();
    int acks_start;
    int answered_start;
    int start;
    real rate;
    build_resident_set(32);
    warm(0, working_size);
    pick_low[0] = 0;
    pick_high[0] = working_size;
    lookup_rate[0] = 100;
    ack_ready_percent = 0;
    acks_start = acks_taken;
    purge(3'd6, 36'h0_1234_5678);
    purge(PURGE_TLB_ASID, '0, working_set[1].asid, working_set[1].vmid, working_set[1].sec);
    idle(300);
    answered_start = answered_total[0];
    start = cycle;
    idle(300);
    rate = real'(answered_total[0] - answered_start) / real'(cycle - start);
    ack_ready_percent = 100;
    wait_acks(acks_start + 2);
    check(rate >= 0.95 && acks_taken == acks_start + 2, "ack-backpressure",
          $sformatf("%0.3f lookups per cycle while the acknowledge was held, both purges acknowledged in order", rate));
    wait_quiet("acknowledge back-pressure");
  endtask

  // every purge kind against traffic with walks and fetches in flight
  task automatic run_purge();
    int next_purge;
    int purges_sent;
    bit all_kinds;
    start_run(40000);
    set_responders(2, 12, 2, 12);

    check_purge_in_flight_walk(make_lookup(8'h04, 20'h4_0001, 8'h05, 0), {8'h04, 20'h4_0000, 8'h00},
                               16'(context_of(0) >> 18), "2 MB page");
    check_purge_in_flight_walk(make_lookup(8'h02, 20'h4_0002, 8'h33, 0), {8'h02, 20'h4_0002, 8'h33},
                               16'(context_of(1) >> 18), "global page, purge under another ASID");

    // random purges against random traffic
    build_mixed_set(160, 9);
    set_responders(2, 60, 2, 40, 80, 80);
    rsp_ready_percent = '{80, 85};
    ack_ready_percent = 60;
    traffic(50, 50, 0, working_size);
    next_purge = cycle + 50;
    purges_sent = 0;
    repeat (5000) begin
      @(negedge clk);
      if (cycle >= next_purge) begin
        inv_queue.push_back(random_purge(purges_sent < 8 ? 7 - purges_sent : -1));
        purges_sent++;
        next_purge = cycle + rand_range(40, 200);
      end
    end
    wait_quiet("random purges");
    rsp_ready_percent = '{100, 100};
    ack_ready_percent = 100;
    set_responders(2, 12, 2, 12);
    all_kinds = 1'b1;
    for (int kind = 0; kind < 8; kind++) if (purge_kind_count[kind] == 0) all_kinds = 1'b0;
    check(all_kinds, "purge-kinds", $sformatf("purges by kind %0d %0d %0d %0d %0d %0d %0d %0d", purge_kind_count[0],
                                                purge_kind_count[1], purge_kind_count[2], purge_kind_count[3],
                                                purge_kind_count[4], purge_kind_count[5], purge_kind_count[6],
                                                purge_kind_count[7]));

    check_purge_window();
    check_queued_behind_miss(1'b0, PURGE_TLB_ASID);
    check_queued_behind_miss(1'b1, PURGE_TLB_ASID);
    check_queued_behind_miss(1'b0, PURGE_TLB_VA);
    check_queued_behind_miss(1'b1, PURGE_TLB_ALL);
    check_answer_between_purges(1'b0);
    check_answer_between_purges(1'b1);
    check_held_responses(PURGE_GRANULE, 10);
    check_held_responses(PURGE_TLB_ASID, 12);
    check_held_responses(PURGE_TLB_ALL, 12);
    check_purge_admission();
    check_ack_backpressure();
  endtask

  // reset values, access rules, syndrome, enable and base during traffic
  task automatic run_regs();
    lookup_t request;
    logic [31:0] data;
    logic [31:0] kept_va;
    int walks_start;
    int fetches_start;
    cycle_limit = 30000;
    errors_mark = errors;

    reg_expect(REG_CTRL, 32'h0, "reset value");
    reg_expect(REG_GPT_BASE_LO, 32'h0, "reset value");
    reg_expect(REG_GPT_BASE_HI, 32'h0, "reset value");
    reg_expect(REG_SYNDROME, 32'h0, "reset value");
    reg_expect(REG_SYND_VA, 32'h0, "reset value");
    read_walk_depth();
    reg_expect(8'h18, 32'h0, "unmapped offset");
    reg_expect(8'h7c, 32'h0, "unmapped offset");
    reg_expect(8'hfc, 32'h0, "unmapped offset");

    // write masks, read-only registers and ignored address bits
    reg_write_word(REG_CTRL, 32'hffff_fffe);
    reg_expect(REG_CTRL, 32'h0, "CTRL bit 0 only");
    reg_write_word(REG_GPT_BASE_LO, 32'hffff_ffff);
    reg_expect(REG_GPT_BASE_LO, 32'hffff_f000, "GPT_BASE_LO mask");
    reg_write_word(REG_GPT_BASE_HI, 32'hffff_ffff);
    reg_expect(REG_GPT_BASE_HI, 32'h0000_ffff, "GPT_BASE_HI mask");
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, {16'd1, 8'd16, 8'(walk_depth)}, "ID is read-only");
    reg_write_word(REG_SYND_VA, 32'hffff_ffff);
    reg_expect(REG_SYND_VA, 32'h0, "SYND_VA is read-only");
    reg_write_word(REG_SYNDROME, 32'h7fff_ffff);
    reg_expect(REG_SYNDROME, 32'h0, "SYNDROME not writable");
    reg_write_word(8'h20, 32'hffff_ffff);
    reg_write_word(8'hfc, 32'hffff_ffff);
    reg_expect(8'h20, 32'h0, "unmapped offset after a write");
    reg_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    reg_expect(REG_GPT_BASE_LO, 32'hffff_f000, "GPT_BASE_LO after unmapped writes");
    reg_write_word(REG_GPT_BASE_LO | 8'h3, GPT_BASE_A[31:0]);
    reg_expect(REG_GPT_BASE_LO | 8'h1, GPT_BASE_A[31:0] & 32'hffff_f000, "address bits [1:0] ignored");
    reg_write_word(REG_GPT_BASE_HI | 8'h2, {16'h0, GPT_BASE_A[47:32]});
    reg_expect(REG_GPT_BASE_HI, {16'h0, GPT_BASE_A[47:32]}, "address bits [1:0] ignored");
    check(errors == errors_mark, "register-access", "reset values, masks, read-only and unmapped offsets");

    // disabled, fault 6 with no walk or fetch and nothing cached
    clear_statistics();
    build_mixed_set(48, 9);
    walks_start = walks_total;
    fetches_start = fetches_total;
    warm(0, working_size);
    check(walks_total == walks_start && fetches_total == fetches_start && fault_count[0][FAULT_DISABLED] +
          fault_count[1][FAULT_DISABLED] == working_size, "gpc-disabled",
          $sformatf("%0d lookups with gpc_en 0: fault 6, %0d walks, %0d fetches", working_size, walks_total - walks_start,
                    fetches_total - fetches_start));
    reg_write_word(REG_CTRL | 8'h1, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL set");
    walks_start = walks_total;
    warm(0, working_size);
    check(walks_total - walks_start >= working_size / 2, "disabled-not-cached",
          $sformatf("after enabling, %0d walks for %0d earlier lookups", walks_total - walks_start, working_size));

    // syndrome
    errors_mark = errors;
    reg_read_word(REG_SYNDROME, data);
    reg_read_word(REG_SYND_VA, kept_va);
    reg_write_word(REG_SYNDROME, 32'h8000_0000);
    syndrome_expect(0, 0, data[11:8], data[0], "syndrome clear");
    reg_expect(REG_SYND_VA, kept_va, "SYND_VA kept by a clear");
    request = make_lookup(8'h08, 20'h9_a5c3, 8'h7e, 2);
    lookup_and_wait(1, request);
    idle(20);
    syndrome_expect(1, 0, FAULT_WALK_ABORT, 1, "walk abort on the data port");
    reg_expect(REG_SYND_VA, request.va[31:0], "syndrome VA");
    lookup_and_wait(0, make_lookup(8'h0b, 20'h0_1111, 8'h22, 0));
    idle(20);
    syndrome_expect(1, 1, FAULT_WALK_ABORT, 1, "overflow after a GPT abort");
    reg_expect(REG_SYND_VA, request.va[31:0], "syndrome VA kept");
    reg_write_word(REG_SYNDROME, 32'h0000_0000);
    syndrome_expect(1, 1, FAULT_WALK_ABORT, 1, "writing 0 changes nothing");
    reg_write_word(REG_SYNDROME, 32'h8000_0000);
    syndrome_expect(0, 0, FAULT_WALK_ABORT, 1, "syndrome cleared, code and port kept");
    reg_expect(REG_SYND_VA, request.va[31:0], "SYND_VA kept by a clear");
    lookup_and_wait(0, make_lookup(8'h07, 20'h0_1234, 8'h01, 0));
    lookup_and_wait(1, make_lookup(8'h0d, 20'h0_0001, 8'h02, 0, 3'b111));
    lookup_and_wait(0, make_lookup(8'h0a, 20'h0_0040, 8'h20, 0));
    idle(20);
    syndrome_expect(0, 0, FAULT_WALK_ABORT, 1, "faults 1, 2 and 4 not recorded");
    request = make_lookup(8'h0b, 20'h0_2222, 8'h9d, 1);
    lookup_and_wait(0, request);
    idle(20);
    syndrome_expect(1, 0, FAULT_GPT_ABORT, 0, "GPT abort on the instruction port");
    reg_expect(REG_SYND_VA, request.va[31:0], "syndrome VA");
    reg_write_word(REG_SYNDROME, 32'h8000_0000);
    reg_write_word(REG_CTRL, 32'h0);
    lookup_and_wait(0, make_lookup(8'h08, 20'h0_3333, 8'h01, 0));
    idle(20);
    syndrome_expect(0, 0, FAULT_GPT_ABORT, 0, "fault 6 not recorded");
    reg_expect(REG_SYND_VA, request.va[31:0], "SYND_VA kept");
    reg_write_word(REG_CTRL, 32'h1);
    check(errors == errors_mark, "syndrome",
          "first fault 3 or 5 recorded with port and VA, overflow, RW1C clear keeping code, port and VA");

    // Both ports transfer an abort at the same edge. The block may record the answers in the
    // order it made them, which the ports do not show, so with the data port's lookup accepted
    // first either record is taken. With the instruction port's first, it must be recorded.
    errors_mark = errors;
    for (int round = 0; round < 2; round++) begin
      lookup_t instruction_lookup;
      lookup_t data_lookup;
      instruction_lookup = make_lookup(8'h0b, 20'h0_2300 + 20'(round), 8'h31, 1);
      data_lookup = make_lookup(8'h08, 20'h0_2400 + 20'(round), 8'h45, 2);
      reg_write_word(REG_SYNDROME, 32'h8000_0000);
      rsp_ready_percent = '{0, 0};
      if (round == 0) lookup_on(1, data_lookup);
      else lookup_on(0, instruction_lookup);
      idle(40);
      if (round == 0) lookup_on(0, instruction_lookup);
      else lookup_on(1, data_lookup);
      while (!(itlb_rsp_valid && dtlb_rsp_valid)) @(negedge clk);
      idle(2);
      rsp_ready_percent = '{100, 100};
      wait_quiet("same-cycle syndrome");
      idle(20);
      reg_read_word(REG_SYNDROME, data);
      reg_read_word(REG_SYND_VA, kept_va);
      if (data !== {2'b11, 18'h0, data[0] ? FAULT_WALK_ABORT : FAULT_GPT_ABORT, 7'h0, data[0]} ||
          kept_va !== (data[0] ? data_lookup.va[31:0] : instruction_lookup.va[31:0]) || (round == 1 && data[0]))
        fail($sformatf("same-cycle records, %s port's lookup first: SYNDROME %h, SYND_VA %h", round == 0 ? "data" :
                       "instruction", data, kept_va));
    end
    check(errors == errors_mark, "syndrome-same-cycle",
          "aborts transferred on both ports at one edge: one recorded with its own code and VA, the instruction port's when accepted first, and overflow");

    // enable and base written during traffic
    errors_mark = errors;
    build_mixed_set(200, 9);
    set_responders(2, 30, 2, 30, 90, 90);
    traffic(60, 60, 0, working_size);
    idle(400);
    reg_write_word(REG_CTRL, 32'h0);
    idle(200);
    reg_write_word(REG_CTRL, 32'h1);
    idle(200);
    for (int round = 0; round < 3; round++) begin
      inv_queue.push_back({PURGE_GPC_ALL, 36'h0, 16'h0, 16'h0, 2'd0});
      reg_write_word(REG_GPT_BASE_HI, {16'h0, GPT_BASE_B[47:32]});
      reg_write_word(REG_GPT_BASE_LO, GPT_BASE_B[31:0]);
      idle(150);
      inv_queue.push_back({PURGE_GPC_ALL, 36'h0, 16'h0, 16'h0, 2'd0});
      reg_write_word(REG_GPT_BASE_LO, GPT_BASE_A[31:0]);
      reg_write_word(REG_GPT_BASE_HI, {16'h0, GPT_BASE_A[47:32]});
      idle(150);
    end
    inv_queue.push_back({PURGE_GPC_ALL, 36'h0, 16'h0, 16'h0, 2'd0});
    reg_write_word(REG_GPT_BASE_HI, {16'h0, GPT_BASE_TOP[47:32]});
    reg_write_word(REG_GPT_BASE_LO, GPT_BASE_TOP[31:0]);
    idle(300);
    reg_write_word(REG_CTRL, 32'h0);
    inv_queue.push_back({PURGE_GPC_ALL, 36'h0, 16'h0, 16'h0, 2'd0});
    idle(100);
    reg_write_word(REG_CTRL, 32'h1);
    idle(300);
    wait_quiet("enable and base during traffic");
    check(errors == errors_mark, "enable-and-base-in-traffic",
          $sformatf("%0d lookups and %0d fetches across CTRL and GPT base writes", answered_total[0] + answered_total[1],
                    fetches_total));
  endtask

  // Core reset at a fractional time inside the current clk cycle. The lookups queued in
  // reset_lookups are offered from the first edge after the reset ends.
  task automatic pulse_core_reset(real low_ns);
    #(0.23);
    rst_n = 1'b0;
    #(low_ns / 2.0);
    for (int port = 0; port < 2; port++)
      while (reset_lookups[port].size() > 0) directed[port].push_front(reset_lookups[port].pop_back());
    #(low_ns / 2.0);
    rst_n = 1'b1;
  endtask

  // ready and valid outputs of the core domain, in the order of the reset messages
  function automatic logic [9:0] core_handshakes();
    return {itlb_req_ready, dtlb_req_ready, itlb_rsp_valid, dtlb_rsp_valid, ptw_req_valid, ptw_rsp_ready, gpt_req_valid,
            gpt_rsp_ready, inv_req_ready, inv_ack_valid};
  endfunction

  function automatic void expect_handshakes_low(string when, string what);
    logic [9:0] seen;
    seen = core_handshakes();
    if (seen !== 10'b0)
      fail($sformatf("%s, %s: ready/valid outputs not low (req_ready %b%b rsp_valid %b%b ptw %b%b gpt %b%b inv %b%b)",
                     what, when, seen[9], seen[8], seen[7], seen[6], seen[5], seen[4], seen[3], seen[2], seen[1], seen[0]));
  endfunction

  // rst_n falls 366 ps before a clk edge E, with a data-port response held by rsp_ready low
  // and every idle ready high. The two pulses rise again before E, and the long reset covers
  // several edges.
  task automatic check_reset_between_edges();
    real widths [3] = '{0.12, 0.31, 5.2};
    lookup_t request;
    string what;
    int errors_start;
    int start;
    bit pulse;
    errors_start = errors;
    for (int trial = 0; trial < 3; trial++) begin
      pulse = widths[trial] < 0.366;
      what = $sformatf("core reset of %0.2f ns from 366 ps before an edge", widths[trial]);
      // response held, idle readies high
      enable_block();
      request = make_lookup(8'h10, 20'h0_4410 + 20'(trial), 8'(trial * 17 + 3), trial);
      rsp_ready_percent[1] = 0;
      lookup_on(1, request);
      start = cycle;
      while (dtlb_rsp_valid !== 1'b1 && cycle - start < 400) @(negedge clk);
      idle(2);
      if (core_handshakes() !== 10'b1101010110)
        fail($sformatf("bench: %s not set up, ready/valid outputs %b with a held data-port response", what,
                       core_handshakes()));

      // fall 366 ps before the edge
      #(clk_half_ns - 0.366);
      rst_n = 1'b0;
      #(0.05);
      expect_handshakes_low("just after rst_n fell", what);
      if (pulse) begin
        #(widths[trial] - 0.05);
        rst_n = 1'b1;
        #(0.03);
        expect_handshakes_low("just after rst_n rose", what);
      end
      @(posedge clk);
      expect_handshakes_low("at the first edge after the fall", what);
      if (!pulse) begin
        #(widths[trial] - 0.366);
        rst_n = 1'b1;
      end
      rsp_ready_percent[1] = 100;
      idle(12);
    end
    check(errors == errors_start, "core-reset-outputs-low",
          "rst_n low 366 ps before an edge for 0.12 ns, 0.31 ns and 5.2 ns: ready and valid outputs low just after the fall and at that edge");
  endtask

  // core reset alone with walks, fetches, a purge and a register access in flight
  task automatic run_reset_core();
    logic [31:0] data;
    bit aborted;
    int walks_start;
    int acks_start;
    int errors_start;
    int wait_start;
    int others;
    bit walk_out;
    bit fetch_out;
    start_run(30000);
    build_mixed_set(200, 9);
    warm(0, 40);

    // traffic until a walk, a fetch and a purge are outstanding
    set_responders(40, 150, 40, 150, 90, 90);
    traffic(60, 60, 0, working_size);
    idle(200);
    ack_ready_percent = 0;
    purge(PURGE_TLB_VMID, '0, working_set[0].asid, working_set[0].vmid, working_set[0].sec);
    wait_start = cycle;
    do begin
      @(negedge clk);
      walk_out = 1'b0;
      fetch_out = 1'b0;
      for (int id = 0; id < IDS; id++) begin
        walk_out |= walk_pending[id];
        fetch_out |= fetch_pending[id];
      end
    end while (!(walk_out && fetch_out && pending_purges.size() > 0) && cycle - wait_start < 2000);

    // a register write waiting for its acknowledge when the reset arrives
    acks_start = acks_taken;
    errors_start = errors;
    fork
      reg_write_word(REG_GPT_BASE_LO, GPT_BASE_B[31:0]);
      begin
        while (!reg_req) @(negedge clk);
        idle(1);
        check(walk_out && fetch_out && pending_purges.size() > 0 && !reg_ack, "reset-in-flight",
              $sformatf("core reset with %0d walks and fetches, %0d purge and a register write outstanding",
                        outstanding_now, pending_purges.size()));
        reset_lookups[0].push_back(working_set[3]);
        reset_lookups[1].push_back(working_set[4]);
        pulse_core_reset(40.6);
        clear_statistics();
      end
    join
    ack_ready_percent = 100;
    idle(100);
    stop_traffic();
    others = 0;
    for (int code = 0; code < 16; code++)
      if (code != int'(FAULT_DISABLED)) others += fault_count[0][code] + fault_count[1][code];
    check(fault_count[0][FAULT_DISABLED] >= 1 && fault_count[1][FAULT_DISABLED] >= 1 && others == 0,
          "first-lookup-after-reset", $sformatf("lookups offered from the first cycle after the reset: %0d and %0d answered with fault 6, %0d otherwise",
                                                fault_count[0][FAULT_DISABLED], fault_count[1][FAULT_DISABLED], others));
    reg_expect(REG_GPT_BASE_LO, GPT_BASE_B[31:0], "write carried out after the core reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL after core reset");
    reg_expect(REG_GPT_BASE_HI, 32'h0, "GPT_BASE_HI after core reset");

    // disabled until CTRL is written again
    walks_start = walks_total;
    traffic(50, 50, 0, working_size);
    idle(200);
    wait_quiet("disabled after reset");
    check(walks_total == walks_start, "disabled-after-reset", "no walk or fetch while gpc_en is 0 after the reset");
    enable_block();

    // DR-5, the same pages for another realm take the old ids and no old answer arrives
    for (int i = 0; i < 60; i++) begin
      lookup_t other;
      other = working_set[i];
      {other.asid, other.vmid, other.sec} = context_of(6);
      lookup_on(i % 2, other);
      lookup_on((i + 1) % 2, working_set[i]);
    end
    wait_quiet("after core reset");
    check(errors == errors_start && acks_taken == acks_start && ids_reused_after_reset > 0, "DR-5",
          $sformatf("%0d ids outstanding before the reset reused with correct answers, old purge never acknowledged",
                    ids_reused_after_reset));

    // a write and a read made while the core is in reset wait for its end
    errors_mark = errors;
    fork
      begin
        #(0.31);
        rst_n = 1'b0;
        #(60.0);
        rst_n = 1'b1;
      end
      begin
        idle(5);
        reg_write_word(REG_GPT_BASE_HI, {16'h0, GPT_BASE_B[47:32]});
        reg_read_word(REG_GPT_BASE_HI, data);
        if (data !== {16'h0, GPT_BASE_B[47:32]}) fail($sformatf("write made during a core reset left %h", data));
      end
    join
    check(errors == errors_mark, "register-access-during-reset",
          "a write and a read made during a core reset acknowledged after it, with the write in place");

    // acknowledge already high when the reset arrives, request lowered late
    errors_start = errors;
    fork
      reg_access(1'b1, REG_CTRL, 32'h1, 8, data, aborted);
      begin
        while (!reg_ack) @(negedge clk);
        pulse_core_reset(14.2);
      end
    join
    idle(50);
    reg_expect(REG_CTRL, 32'h0, "write acknowledged before the core reset is not repeated");
    fork
      begin
        reg_access(1'b0, REG_ID, 32'h0, 10, data, aborted);
        if (data !== {16'd1, 8'd16, 8'(walk_depth)}) fail($sformatf("ID read across a core reset gave %h", data));
      end
      begin
        while (!reg_ack) @(negedge clk);
        pulse_core_reset(9.4);
      end
    join
    check(errors == errors_start, "reg-ack-across-core-reset",
          "reg_ack and reg_rdata held until reg_req fell, write not repeated");

    // A core reset at swept points of a write. A write acknowledged before the reset is
    // cleared by it and not repeated. One not yet acknowledged waits with reg_ack low and is
    // carried out after the reset, so it must be in place.
    errors_start = errors;
    for (int trial = 0; trial < 16; trial++) begin
      logic [31:0] written;
      bit acknowledged;
      int request_cycle;
      int reset_cycle;
      int release_cycle;
      int ack_cycle;
      written = {16'h0, 16'h1357 + 16'(trial * 2731)};
      fork
        reg_access(1'b1, REG_GPT_BASE_HI, written, 0, data, aborted);
        begin
          while (!reg_req) @(negedge clk);
          request_cycle = cycle;
          #(0.13 + 1.9 * trial);
          acknowledged = reg_ack;
          reset_cycle = cycle;
          rst_n = 1'b0;
          #(12.3);
          release_cycle = cycle;
          rst_n = 1'b1;
        end
      join
      ack_cycle = reg_ack_rise_cycle;
      idle(20);
      reg_read_word(REG_GPT_BASE_HI, data);
      if (acknowledged ? data !== 32'h0 : ack_cycle <= release_cycle || data !== written)
        fail($sformatf("core reset from cycle %0d to %0d into a write of %h to GPT_BASE_HI requested at %0d and acknowledged at %0d left %h",
                       reset_cycle, release_cycle, written, request_cycle, ack_cycle, data));
    end
    check(errors == errors_start, "core-reset-cut-write",
          "16 writes cut by a core reset: cleared when acknowledged before it, else acknowledged after it and in place");

    // In test mode rst_n reaches the flops directly
    errors_start = errors;
    clear_statistics();
    test_mode = 1'b1;
    pulse_core_reset(8.6);
    idle(12);
    test_mode = 1'b0;
    reg_expect(REG_GPT_BASE_HI, 32'h0, "GPT_BASE_HI after a core reset in test mode");
    lookup_and_wait(0, working_set[5]);
    lookup_and_wait(1, working_set[6]);
    check(errors == errors_start && fault_count[0][FAULT_DISABLED] == 1 && fault_count[1][FAULT_DISABLED] == 1,
          "test-mode-reset", "core reset with test_mode high, registers cleared and both ports answering");

    check_reset_between_edges();

    // traffic again after enabling
    enable_block();
    set_responders(2, 20, 2, 20);
    traffic(50, 50, 0, working_size);
    idle(1500);
  endtask

  // An ID read is acknowledged and reg_req held high, then rst_reg_n falls 1 ns after a clk_reg
  // edge. The pulses end before the next edge, so the master keeps reg_req high through them
  // and lowers it as rst_reg_n rises. They give clk_reg no edge at all, fewer than the two that
  // the interface asks of a register reset, and reg_ack must still fall and stay low. The long
  // reset covers two edges.
  task automatic check_reset_clears_ack();
    real widths [5] = '{0.002, 0.04, 0.21, 0.48, 12.3};
    logic [31:0] data;
    bit aborted;
    string what;
    int errors_start;
    bit pulse;
    errors_start = errors;
    for (int trial = 0; trial < 5; trial++) begin
      pulse = widths[trial] < 1.5;
      what = $sformatf("register reset of %0.3f ns during an acknowledged ID read", widths[trial]);
      // reset while reg_ack is high
      fork
        reg_access(1'b0, REG_ID, 32'h0, 30, data, aborted);
        begin
          while (reg_ack !== 1'b1) @(negedge clk);
          @(posedge clk_reg);
          @(posedge clk_reg);
          if (!(reg_req && reg_ack && reg_state == REG_HOLD)) fail($sformatf("bench: %s not set up", what));
          #(1.0);
          rst_reg_n = 1'b0;
          if (pulse) begin
            #(widths[trial] / 2.0);
            if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high inside the pulse", what));
            #(widths[trial] / 2.0);
            rst_reg_n = 1'b1;
          end else begin
            #(0.2);
            if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high just after rst_reg_n fell", what));
            @(posedge clk_reg);
            if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high at the first clk_reg edge of the reset", what));
            #(widths[trial] - 4.0);
            rst_reg_n = 1'b1;
          end
        end
      join

      // no acknowledge until a new request
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge clk_reg);
        if (reg_ack !== 1'b0)
          fail($sformatf("%s: reg_ack high at clk_reg edge %0d after the reset, with no new request", what, edge_count));
      end
      if (!aborted) fail($sformatf("bench: %s did not abort the read", what));
      reg_expect(REG_ID, {16'd1, 8'd16, 8'(walk_depth)}, "ID read after a register reset");
    end
    check(errors == errors_start, "register-reset-ack-low",
          "register resets of 2, 40, 210 and 480 ps between clk_reg edges and of 12.3 ns cut acknowledged reads: reg_ack low from the fall until a new request");
  endtask

  // register-domain reset alone while lookups run
  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [7:0]  target;
    bit aborted;
    int answered_start;
    real delay;
    start_run(30000);
    build_mixed_set(120, 9);
    set_responders(2, 30, 2, 30);
    traffic(50, 50, 0, working_size);
    idle(200);

    errors_mark = errors;
    for (int trial = 0; trial < 8; trial++) begin
      target = trial % 2 == 0 ? REG_GPT_BASE_HI : REG_GPT_BASE_LO;
      reg_read_word(target, old_value);
      new_value = target == REG_GPT_BASE_HI ? {16'h0, ~old_value[15:0]} : {~old_value[31:12], 12'h0};
      answered_start = answered_total[0] + answered_total[1];
      fork
        reg_access(1'b1, target, new_value, 0, data, aborted);
        begin
          while (!reg_req) @(negedge clk);
          delay = 0.37 + 1.9 * trial;
          #(delay);
          rst_reg_n = 1'b0;
          #(11.3);
          rst_reg_n = 1'b1;
        end
      join
      reg_read_word(target, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("write cut by the register reset left %h in %h (old %h, new %h)", data, target, old_value, new_value));
      if (target == REG_GPT_BASE_LO) settle_base({base_value[base_committed][35:20], data[31:12]});
      else settle_base({data[15:0], base_value[base_committed][19:0]});
      reg_expect(REG_CTRL, 32'h1, "CTRL untouched by a cut write");
      if (target != REG_GPT_BASE_LO)
        reg_expect(REG_GPT_BASE_LO, {base_value[base_committed][19:0], 12'h0}, "GPT_BASE_LO untouched by a cut write");
      if (target != REG_GPT_BASE_HI)
        reg_expect(REG_GPT_BASE_HI, {16'h0, base_value[base_committed][35:20]}, "GPT_BASE_HI untouched by a cut write");
      if (answered_total[0] + answered_total[1] == answered_start) fail("lookups stopped during the register reset");
      $display("register reset %0d cut a write of %h to %h %0.2f ns after reg_req rose: reads %h", trial, new_value,
               target, delay, data);
    end
    check(errors == errors_mark, "register-reset-cut-write", "8 writes cut at different points took effect whole or not at all");

    // an access in the first clk_reg cycle after the reset
    fork
      begin
        #(3.1);
        rst_reg_n = 1'b0;
        #(10.0);
        reg_queue.push_back('{1'b0, REG_ID, 32'h0, 0});
        reg_requested++;
        rst_reg_n = 1'b1;
      end
    join
    while (reg_result.size() < reg_requested) @(negedge clk);
    check(reg_result[reg_requested - 1] === {16'd1, 8'd16, 8'(walk_depth)} && !reg_aborted[reg_requested - 1],
          "register-access-after-reset", $sformatf("ID read in the first cycle after the reset gave %h",
                                                   reg_result[reg_requested - 1]));
    check_reset_clears_ack();
    enable_block();
    idle(500);
  endtask

  task automatic check_port_independence();
    int accepted_start;
    int answered_start;
    int start;
    real rate;
    build_resident_set(48);
    warm(0, working_size);
    rsp_ready_percent[1] = 0;
    accepted_start = accepted_total[1];
    for (int i = 0; i < 24; i++) lookup_on(1, working_set[i]);
    pick_low[0] = 0;
    pick_high[0] = working_size;
    lookup_rate[0] = 100;
    idle(100);
    answered_start = answered_total[0];
    start = cycle;
    idle(300);
    rate = real'(answered_total[0] - answered_start) / real'(cycle - start);
    check(accepted_total[1] - accepted_start == QUEUE_DEPTH && !dtlb_req_ready && rate >= 0.97, "queue-full",
          $sformatf("data port stalled: %0d accepted, req_ready %b, instruction port %0.3f hits per cycle",
                    accepted_total[1] - accepted_start, dtlb_req_ready, rate));
    rsp_ready_percent[1] = 100;
    wait_quiet("queue full");
  endtask

  task automatic check_request_stall(bit walk_side);
    int answered_start;
    int start;
    real rate;
    lookup_t miss;
    do miss = make_lookup(8'h0d, 20'h8_0000 + 20'(rand_below(4096)), 8'(rand64()), 5);
    while (fetches_of(descriptor_index_of(miss)) != 0 || walks_of(miss) != 0 || !walk_now(miss).perm[0]);
    if (walk_side) ptw_ready_percent = 0;
    else gpt_ready_percent = 0;
    pick_low[0] = 0;
    pick_high[0] = working_size;
    lookup_rate[0] = 100;
    lookup_on(1, miss);
    idle(100);
    answered_start = answered_total[0];
    start = cycle;
    idle(300);
    rate = real'(answered_total[0] - answered_start) / real'(cycle - start);
    check((walk_side ? ptw_req_valid : gpt_req_valid) && rate >= 0.97,
          walk_side ? "ptw-stall" : "gpt-stall",
          $sformatf("request held for 300 cycles, instruction port %0.3f responses per cycle", rate));
    ptw_ready_percent = 100;
    gpt_ready_percent = 100;
    wait_quiet("request stall");
  endtask

  // every response channel stalled, payloads held, no lost or repeated beat
  task automatic run_backpressure();
    start_run(30000);
    check_port_independence();
    check_request_stall(1'b1);
    check_request_stall(1'b0);

    // single-cycle gaps in rsp_ready
    errors_mark = errors;
    build_resident_set(64);
    warm(0, working_size);
    no_repeat = '{1'b1, 1'b1};
    rsp_ready_percent = '{50, 50};
    traffic(100, 100, 0, working_size);
    idle(800);
    rsp_ready_percent = '{20, 95};
    idle(400);
    no_repeat = '{1'b0, 1'b0};
    wait_quiet("ready gaps");
    check(errors == errors_mark, "DR-9", "responses under random rsp_ready gaps: each beat once, payload held while waiting");

    // everything stalled at random, with misses and purges
    errors_mark = errors;
    build_mixed_set(200, 12);
    set_responders(2, 80, 2, 60, 40, 40);
    rsp_ready_percent = '{40, 60};
    ack_ready_percent = 30;
    traffic(60, 60, 0, working_size);
    repeat (12) begin
      idle(200);
      inv_queue.push_back(random_purge());
    end
    wait_quiet("random stalls");
    check(errors == errors_mark, "channel-rules", "all channels stalled at random, payloads held, no beat lost or repeated");
  endtask

  // Replacement model, cache 0 for the translation cache and 1 for the GPC. Each set holds
  // page numbers of its own list in replace_page, -1 for an invalid way.
  int          replace_resident [2][256][4];
  logic [2:0]  replace_state [2][256];
  int          replace_expected [2][256][8];
  int          replace_base [2][256][8];
  lookup_t     replace_page [2][256][8];

  function automatic int replace_misses(int cache, int set, int page);
    return cache == 0 ? walks_of(replace_page[cache][set][page]) :
                        fetches_of(descriptor_index_of(replace_page[cache][set][page]));
  endfunction

  function automatic void replace_clear(int cache);
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++) replace_resident[cache][set][way] = -1;
      replace_state[cache][set] = 3'b000;
    end
  endfunction

  function automatic void replace_reset(int cache, int pages);
    replace_clear(cache);
    for (int set = 0; set < 256; set++) begin
      for (int page = 0; page < pages; page++) begin
        replace_expected[cache][set][page] = 0;
        replace_base[cache][set][page] = replace_misses(cache, set, page);
      end
    end
  endfunction

  function automatic int replace_victim(int cache, int set);
    int ways;
    ways = cache == 0 ? 4 : 2;
    for (int way = 0; way < ways; way++) if (replace_resident[cache][set][way] < 0) return way;
    if (cache == 1) return int'(replace_state[cache][set][0]);
    return replace_state[cache][set][0] ? 2 + int'(replace_state[cache][set][2]) : int'(replace_state[cache][set][1]);
  endfunction

  function automatic void replace_touch(int cache, int set, int way);
    logic [1:0] used;
    used = 2'(way);
    if (cache == 1) replace_state[cache][set][0] = ~used[0];
    else begin
      replace_state[cache][set][0] = ~used[1];
      if (used[1]) replace_state[cache][set][2] = ~used[0];
      else replace_state[cache][set][1] = ~used[0];
    end
  endfunction

  function automatic void replace_model(int cache, int set, int page);
    int way;
    way = -1;
    if (page < 0) return;
    for (int i = 0; i < 4; i++) if (replace_resident[cache][set][i] == page) way = i;
    if (way < 0) begin
      way = replace_victim(cache, set);
      replace_resident[cache][set][way] = page;
      replace_expected[cache][set][page]++;
    end
    replace_touch(cache, set, way);
  endfunction

  // One lookup of a page of a set, predicted in the model. All lookups of a set go to one
  // port, 128 apart, so each is answered before the next one of its set is accepted.
  task automatic replace_access(int cache, int set, int page, bit any_access = 1'b0);
    lookup_t request;
    request = replace_page[cache][set][page];
    request.access = 3'(rand_below(8));
    if (cache == 1 && !any_access)
      while (!permission_allows(walk_now(request).perm, request.access)) request.access = 3'(rand_below(8));
    replace_model(cache, set, cache == 1 && !permission_allows(walk_now(request).perm, request.access) ? -1 : page);
    lookup_on(set % 2, request);
  endtask

  function automatic bit replace_page_resident(int cache, int set, int page);
    for (int way = 0; way < 4; way++) if (replace_resident[cache][set][way] == page) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int replace_absent(int cache, int set);
    for (int page = 0; page < 8; page++) if (!replace_page_resident(cache, set, page)) return page;
    return 0;
  endfunction

  // One granule purge in every GPC set, of the descriptor in way ((set / 2) mod 2) or, when
  // remove is 0, of a descriptor that is not resident, which leaves the set as it is
  task automatic replace_purge_gpc(bit remove);
    int target;
    int page;
    wait_quiet("replacement");
    target = acks_taken;
    for (int set = 0; set < 256; set++) begin
      if (remove) begin
        page = replace_resident[1][set][(set / 2) % 2];
        replace_resident[1][set][(set / 2) % 2] = -1;
      end else page = replace_absent(1, set);
      purge(PURGE_GRANULE, {descriptor_index_of(replace_page[1][set][page]), 4'h0});
      target++;
    end
    wait_acks(target, 20000);
    if (acks_taken < target) fail("replacement: granule purges not acknowledged");
  endtask

  task automatic replace_verdict(int cache, int pages, string name, bit extra_fine, string extra);
    int expected_total;
    int seen_total;
    int seen;
    int wrong;
    string what;
    expected_total = 0;
    seen_total = 0;
    wrong = 0;
    for (int set = 0; set < 256; set++)
      for (int page = 0; page < pages; page++) begin
        seen = replace_misses(cache, set, page) - replace_base[cache][set][page];
        expected_total += replace_expected[cache][set][page];
        seen_total += seen;
        if (seen != replace_expected[cache][set][page]) begin
          wrong++;
          if (wrong <= 4)
            $display("%s: set %0d page %0d (%s) missed %0d times, %0d expected", name, set, page,
                     lookup_text(replace_page[cache][set][page]), seen, replace_expected[cache][set][page]);
        end
      end
    what = cache == 0 ? "walks" : "fetches";
    check(wrong == 0 && extra_fine, name, $sformatf("256 sets: %0d %s, %0d predicted by the replacement order, %0d pages off%s",
                                                    seen_total, what, expected_total, wrong, extra));
  endtask

  // Every TLB set gets four pages, touched in one of the 24 orders, then a fifth page. For
  // each way w, a hit on w and one on the other half point the state at the sibling of w,
  // which a new page must replace, and w must still hit. The page in way (set mod 4) is hit
  // last, so that the state points away from it, and a purge by VMID then removes it. The
  // next new page must fill that way, and the other three stay. The model is run once
  // beforehand to find the purged pages, which alone get the VMID 0404.
  task automatic check_replacement_tlb();
    int plan [256][36];
    int step;
    int order [4];
    int code;
    int purged;
    int kept;
    int remaining [$];
    replace_clear(0);
    for (int set = 0; set < 256; set++) begin
      code = set % 24;
      remaining = '{0, 1, 2, 3};
      for (int i = 0; i < 4; i++) begin
        order[i] = remaining[code % (4 - i)];
        remaining.delete(code % (4 - i));
        code /= 4 - i;
      end
      for (step = 0; step < 25; step++) begin
        if (step < 4) plan[set][step] = step;
        else if (step < 8) plan[set][step] = order[step - 4];
        else if (step == 8) plan[set][step] = 4;
        else case ((step - 9) % 4)
          0, 3: plan[set][step] = replace_resident[0][set][(step - 9) / 4];
          1: plan[set][step] = replace_resident[0][set][((step - 9) / 4) ^ 2];
          default: plan[set][step] = replace_absent(0, set);
        endcase
        replace_model(0, set, plan[set][step]);
      end
      plan[set][25] = replace_resident[0][set][set % 4];
      replace_model(0, set, plan[set][25]);
      replace_resident[0][set][set % 4] = -1;
      plan[set][26] = 6;
      kept = 27;
      for (int way = 0; way < 4; way++) if (way != set % 4) plan[set][kept++] = replace_resident[0][set][way];
      for (step = 30; step < 36; step++) plan[set][step] = rand_below(7);
      for (int page = 0; page < 7; page++)
        replace_page[0][set][page] = make_lookup(page % 2 == 0 ? 8'h10 : 8'h0d, 20'h9_0000 + 20'(page << 12) + 20'(set),
                                                 8'(set), page == plan[set][25] ? 6 : (set + page) % 6);
    end

    purge_and_wait(PURGE_TLB_ALL);
    replace_reset(0, 7);
    for (step = 0; step < 26; step++) for (int set = 0; set < 256; set++) replace_access(0, set, plan[set][step]);
    wait_quiet("replacement");
    purge_and_wait(PURGE_TLB_VMID, '0, 16'h0, 16'h0404, SEC_REALM);
    for (int set = 0; set < 256; set++) replace_resident[0][set][set % 4] = -1;
    for (step = 26; step < 36; step++) for (int set = 0; set < 256; set++) replace_access(0, set, plan[set][step]);
    wait_quiet("replacement");
    replace_verdict(0, 7, "replacement-tlb", 1'b1, "");
  endtask

  // Four 1 GB pages give four descriptors in every GPC set (PA[23:16] equals VA[23:16]). VA[15:12]
  // is chosen so that the 1,024 lookups fill each translation cache set with exactly four pages,
  // and every lookup of the check hits there. The pages have random permissions, and a lookup
  // refused with a permission fault must leave the GPC set as it is.
  task automatic check_replacement_gpc();
    lookup_t request;
    lookup_t gigabyte [4];
    logic [9:0] block;
    int found;
    int walks_start;
    bit distinct;
    purge_and_wait(PURGE_TLB_ALL);
    found = 0;
    for (int candidate = 0; candidate < 1024 && found < 4; candidate++) begin
      request = make_lookup(8'h0e, {10'(candidate), 10'h000}, 8'h00, 0);
      block = walk_now(request).pa[27:18];
      distinct = walk_now(request).perm != 4'hf && walk_now(request).perm[0];
      for (int i = 0; i < found; i++) if (walk_now(gigabyte[i]).pa[27:18] == block) distinct = 1'b0;
      if (distinct) gigabyte[found++] = request;
    end
    if (found < 4) begin
      fail($sformatf("bench: found %0d of 4 pages for the GPC replacement check", found));
      return;
    end
    for (int set = 0; set < 256; set++)
      for (int page_number = 0; page_number < 4; page_number++) begin
        request = gigabyte[page_number];
        request.va[17:0] = {6'h00, 8'(set), 4'(set >> 4)};
        replace_page[1][set][page_number] = request;
      end

    for (int set = 0; set < 256; set++)
      for (int page_number = 0; page_number < 4; page_number++) lookup_on(set % 2, replace_page[1][set][page_number]);
    wait_quiet("replacement");
    purge_and_wait(PURGE_GPC_ALL);
    replace_reset(1, 4);
    walks_start = walks_total;

    // fills, a hit, an eviction and random lookups, some of them refused
    for (int step = 0; step < 11; step++)
      for (int set = 0; set < 256; set++) begin
        if (step < 2) replace_access(1, set, step);
        else if (step == 2) replace_access(1, set, set % 2);
        else if (step == 3) replace_access(1, set, 2);
        else replace_access(1, set, rand_below(4), 1'b1);
      end

    // A purge that removes nothing leaves the LRU bit, tried with the bit at 0 and at 1. The
    // next new descriptor must replace the way not hit last.
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < 256; set++) replace_access(1, set, replace_resident[1][set][(set + round) % 2]);
      replace_purge_gpc(1'b0);
      for (int set = 0; set < 256; set++) replace_access(1, set, replace_absent(1, set));
      for (int set = 0; set < 256; set++) replace_access(1, set, replace_resident[1][set][(set + round) % 2]);
    end

    // The way purged was hit last, so the LRU bit points at the other, but the next new
    // descriptor must take the invalid way
    for (int set = 0; set < 256; set++) replace_access(1, set, replace_resident[1][set][(set / 2) % 2]);
    replace_purge_gpc(1'b1);
    for (int set = 0; set < 256; set++) replace_access(1, set, replace_absent(1, set));
    for (int set = 0; set < 256; set++) replace_access(1, set, replace_resident[1][set][1 - (set / 2) % 2]);
    for (int step = 0; step < 5; step++) for (int set = 0; set < 256; set++) replace_access(1, set, rand_below(4), 1'b1);
    wait_quiet("replacement");
    replace_verdict(1, 4, "replacement-gpc", walks_total == walks_start,
                    $sformatf(", %0d walks", walks_total - walks_start));
  endtask

  // Misses against the model after one step of the plan, which has one lookup in every set.
  // A set is reported once, at its first step off, since its counts stay apart after that.
  task automatic replace_step_verdict(int cache, int pages, int step, string name, ref bit set_off [256]);
    int seen;
    wait_quiet(name);
    for (int set = 0; set < 256; set++)
      for (int page = 0; page < pages && !set_off[set]; page++) begin
        seen = replace_misses(cache, set, page) - replace_base[cache][set][page];
        if (seen != replace_expected[cache][set][page]) begin
          set_off[set] = 1'b1;
          $display("%s: set %0d page %0d (%s) missed %0d times by step %0d, %0d expected", name, set, page,
                   lookup_text(replace_page[cache][set][page]), seen, step, replace_expected[cache][set][page]);
        end
      end
  endtask

  function automatic int replace_sets_off(ref bit set_off [256]);
    int count;
    count = 0;
    for (int set = 0; set < 256; set++) count += set_off[set];
    return count;
  endfunction

  // Every set is filled in way order, which leaves the PLRU state at 0, and then sees a hit
  // in each half followed by a new page. A hit on way 0 must leave p[2], so the next page
  // goes to way 2, and a hit on way 3 must leave p[1], so the one after goes to way 1. The
  // misses are compared after each step, since a wrong victim can even out over a longer plan.
  task automatic check_plru_halves();
    int plan [12] = '{0, 1, 2, 3, 0, 4, 3, 5, 0, 3, 4, 5};
    bit set_off [256];
    for (int set = 0; set < 256; set++) begin
      set_off[set] = 1'b0;
      for (int page = 0; page < 6; page++)
        replace_page[0][set][page] = make_lookup(8'h10, 20'hb_0000 + 20'(page << 12) + 20'(set), 8'(set),
                                                 (set + page) % 7);
    end

    purge_and_wait(PURGE_TLB_ALL);
    replace_reset(0, 6);
    for (int step = 0; step < 12; step++) begin
      for (int set = 0; set < 256; set++) replace_access(0, set, plan[step]);
      replace_step_verdict(0, 6, step, "plru-half-hits", set_off);
    end
    check(replace_sets_off(set_off) == 0, "plru-half-hits",
          $sformatf("256 sets: hits on ways 0 and 3 sent the next pages to ways 2 and 1, %0d sets off",
                    replace_sets_off(set_off)));
  endtask

  // Only a fill into a full set with no hit since the last fill shows the state that fill
  // wrote, because a hit rewrites bit 0. Every set is filled in way order and then takes
  // page 4, which must replace way 0. After hits on ways 1 to 3, page 0 refills way 0 and
  // page 5 follows at once, which must replace way 2, and the remaining ways must still hit.
  task automatic check_plru_after_fill();
    int plan [14] = '{0, 1, 2, 3, 4, 1, 2, 3, 0, 5, 1, 3, 0, 2};
    bit set_off [256];
    for (int set = 0; set < 256; set++) begin
      set_off[set] = 1'b0;
      for (int page = 0; page < 6; page++)
        replace_page[0][set][page] = make_lookup(8'h10, 20'hd_0000 + 20'(page << 12) + 20'(set), 8'(set),
                                                 (set + 3 * page) % 7);
    end

    purge_and_wait(PURGE_TLB_ALL);
    replace_reset(0, 6);
    for (int step = 0; step < 14; step++) begin
      for (int set = 0; set < 256; set++) replace_access(0, set, plan[step]);
      replace_step_verdict(0, 6, step, "plru-after-fill", set_off);
    end
    check(replace_sets_off(set_off) == 0, "plru-after-fill",
          $sformatf("256 sets: fills with no hit between sent pages 4 and 5 to ways 0 and 2, %0d sets off",
                    replace_sets_off(set_off)));
  endtask

  // Runs after the GPC replacement check, whose four descriptors a set are still in
  // replace_page and whose translations all hit. Each set takes two descriptors, a hit on way 0
  // and a new descriptor, which must replace way 1. A granule purge of the descriptor in way 0
  // must then make its next lookup fetch again.
  task automatic check_gpc_hit_and_purge();
    int plan [8] = '{0, 1, 0, 2, 0, -1, 0, 2};
    bit set_off [256];
    int walks_start;
    int target;
    for (int set = 0; set < 256; set++) set_off[set] = 1'b0;
    purge_and_wait(PURGE_GPC_ALL);
    replace_reset(1, 4);
    walks_start = walks_total;

    for (int step = 0; step < 8; step++) begin
      if (plan[step] < 0) begin
        target = acks_taken;
        for (int set = 0; set < 256; set++) begin
          purge(PURGE_GRANULE, {descriptor_index_of(replace_page[1][set][0]), 4'h0});
          for (int way = 0; way < 2; way++) if (replace_resident[1][set][way] == 0) replace_resident[1][set][way] = -1;
          target++;
        end
        wait_acks(target, 20000);
        if (acks_taken < target) fail("gpc-hit-and-purge: granule purges not acknowledged");
      end else begin
        for (int set = 0; set < 256; set++) replace_access(1, set, plan[step]);
      end
      replace_step_verdict(1, 4, step, "gpc-hit-and-purge", set_off);
    end
    check(replace_sets_off(set_off) == 0 && walks_total == walks_start, "gpc-hit-and-purge",
          $sformatf("256 sets: a hit on way 0 kept its descriptor and a granule purge removed it, %0d sets off, %0d walks",
                    replace_sets_off(set_off), walks_total - walks_start));
  endtask

  // Every TLB set filled with four pages and every GPC set with two descriptors, read back
  // as hits, purged, and read again with fresh walks and fetches.
  task automatic run_capacity();
    lookup_t request;
    lookup_t gpc_page [16];
    logic [7:0] region;
    logic [2:0] seen_offsets;
    int found;
    int walks_start;
    int fetches_start;
    bit used [8];
    start_run(100000);
    set_responders(2, 8, 2, 8);
    purge_and_wait(PURGE_TLB_ALL);

    // four pages in each of the 256 TLB sets, one VMID and state, three ASIDs
    working_clear();
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 256; set++)
        void'(working_add(make_lookup(8'h10, 20'h3_0000 + 20'(way * 4099 + set * 7), 8'(set), way == 3 ? 7 : way % 2)));
    walks_start = walks_total;
    warm(0, working_size);
    check(walks_total - walks_start == 1024, "tlb-fill", $sformatf("1,024 pages took %0d walks", walks_total - walks_start));
    walks_start = walks_total;
    warm(0, working_size);
    check(walks_total == walks_start, "tlb-capacity", $sformatf("1,024 resident pages read again with %0d walks",
                                                               walks_total - walks_start));
    purge_and_wait(PURGE_TLB_VMID, '0, 16'h0, working_set[0].vmid, working_set[0].sec);
    walks_start = walks_total;
    warm(0, working_size);
    check(walks_total - walks_start == 1024, "tlb-purge-every-set",
          $sformatf("after a purge by VMID the 1,024 pages took %0d walks", walks_total - walks_start));

    // eight 2 MB pages in each of two regions whose descriptors cover every GPC set once
    purge_and_wait(PURGE_TLB_ALL);
    found = 0;
    for (int pool = 0; pool < 2; pool++) begin
      region = pool == 0 ? 8'h04 : 8'h0a;
      for (int i = 0; i < 8; i++) used[i] = 1'b0;
      for (int candidate = 0; candidate < 4000 && found < 8 * (pool + 1); candidate++) begin
        request = make_lookup(region, 20'h6_0000 + 20'(candidate * 2), 8'h00, 0);
        seen_offsets = walk_now(request).pa[11:9];
        if (!used[seen_offsets]) begin
          used[seen_offsets] = 1'b1;
          gpc_page[found] = request;
          found++;
        end
      end
    end
    if (found != 16) fail($sformatf("bench: found %0d of 16 pages for the GPC sets", found));
    working_clear();
    for (int page = 0; page < 16; page++)
      for (int chunk = 0; chunk < 32; chunk++) begin
        request = gpc_page[page];
        request.va[8:0] = {chunk[4:0], 4'(page)};
        void'(working_add(request));
      end
    purge_and_wait(PURGE_GPC_ALL);
    fetches_start = fetches_total;
    warm(0, working_size);
    check(fetches_total - fetches_start == 512, "gpc-fill", $sformatf("512 descriptors took %0d fetches",
                                                                    fetches_total - fetches_start));
    walks_start = walks_total;
    fetches_start = fetches_total;
    warm(0, working_size);
    check(walks_total == walks_start && fetches_total == fetches_start, "gpc-capacity",
          $sformatf("512 resident descriptors read again with %0d fetches", fetches_total - fetches_start));
    purge_and_wait(PURGE_GPC_ALL);
    fetches_start = fetches_total;
    warm(0, working_size);
    check(fetches_total - fetches_start == 512, "gpc-purge-every-set",
          $sformatf("after a GPC purge the 512 descriptors took %0d fetches", fetches_total - fetches_start));

    check_replacement_tlb();
    check_replacement_gpc();
    check_gpc_hit_and_purge();
    check_plru_halves();
    check_plru_after_fill();
  endtask

  // everything at once
  task automatic run_random();
    int next_purge;
    start_run(30000);
    build_mixed_set(300, 12);
    for (int phase = 0; phase < 4; phase++) begin
      set_responders(1, rand_range(5, 150), 1, rand_range(5, 100), rand_range(40, 100), rand_range(40, 100));
      rsp_ready_percent[0] = rand_range(50, 100);
      rsp_ready_percent[1] = rand_range(50, 100);
      ack_ready_percent = rand_range(30, 100);
      walk_pa_mode = 3;
      traffic(rand_range(20, 100), rand_range(20, 100), 0, working_size);
      next_purge = cycle + rand_range(50, 300);
      repeat (1500) begin
        @(negedge clk);
        if (cycle >= next_purge) begin
          inv_queue.push_back(random_purge());
          next_purge = cycle + rand_range(50, 400);
        end
      end
    end
    wait_quiet("random");
  endtask

  initial begin
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    for (int i = 0; i < test_name.len(); i++) seed = mix(seed ^ 64'(test_name.getc(i)));
    rng_seed(seed);
    model_init();
    ctrl_value.push_back(1'b0);
    base_value.push_back('0);
    for (int port = 0; port < 2; port++) for (int code = 0; code < 16; code++) fault_count[port][code] = 0;
    for (int id = 0; id < IDS; id++) begin
      id_busy[id] = 1'b0;
      walk_pending[id] = 1'b0;
      fetch_pending[id] = 1'b0;
    end

    // both resets at power-up, released apart at fractional times
    #(0.3);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(17.45);
    rst_reg_n = 1'b1;
    #(6.2);
    rst_n = 1'b1;
    @(negedge clk);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "misses": run_misses();
      "gpc": run_gpc();
      "purge": run_purge();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "backpressure": run_backpressure();
      "random": run_random();
      "capacity": run_capacity();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_quiet("end of run");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  end
