`timescale 1ns/1ps

// Transaction-level reference model of Smiltene-TLB for the testbench

package tlb_ref_pkg;

  // fault codes
  localparam logic [3:0] FAULT_NONE        = 4'd0;
  localparam logic [3:0] FAULT_TRANSLATION = 4'd1;
  localparam logic [3:0] FAULT_PERMISSION  = 4'd2;
  localparam logic [3:0] FAULT_WALK_ABORT  = 4'd3;
  localparam logic [3:0] FAULT_GRANULE     = 4'd4;
  localparam logic [3:0] FAULT_GPT_ABORT   = 4'd5;
  localparam logic [3:0] FAULT_DISABLED    = 4'd6;
  localparam logic [3:0] FAULT_CONFLICT    = 4'd7;

  // security states
  localparam logic [1:0] SEC_SECURE    = 2'd0;
  localparam logic [1:0] SEC_NONSECURE = 2'd1;
  localparam logic [1:0] SEC_ROOT      = 2'd2;
  localparam logic [1:0] SEC_REALM     = 2'd3;

  // purge kinds
  localparam logic [2:0] PURGE_TLB_ALL    = 3'd0;
  localparam logic [2:0] PURGE_TLB_VA     = 3'd1;
  localparam logic [2:0] PURGE_TLB_ASID   = 3'd2;
  localparam logic [2:0] PURGE_TLB_VMID   = 3'd3;
  localparam logic [2:0] PURGE_GPC_ALL    = 3'd4;
  localparam logic [2:0] PURGE_GRANULE    = 3'd5;

  // register offsets
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h04;
  localparam logic [7:0] REG_GPT_BASE_LO = 8'h08;
  localparam logic [7:0] REG_GPT_BASE_HI = 8'h0C;
  localparam logic [7:0] REG_SYNDROME    = 8'h10;
  localparam logic [7:0] REG_SYND_VA     = 8'h14;

  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [35:0] va;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [1:0]  sec;
    logic [2:0]  access;
  } lookup_t;

  typedef struct packed {
    logic [35:0] pa;
    logic [15:0] attr;
    logic [3:0]  fault;
  } result_t;

  // Page-table entry as the walker sees it, with the page base in pa
  typedef struct packed {
    logic [1:0]  fault;
    logic [35:0] pa;
    logic [15:0] attr;
    logic [3:0]  perm;
    logic [1:0]  size;
    logic        global_page;
  } walk_t;

  typedef struct packed {
    logic        error;
    logic [63:0] data;
  } descriptor_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [35:0] addr;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [1:0]  sec;
  } purge_t;

  // Page-table layout, one kind for each VA[47:40]
  typedef enum logic [3:0] {
    REGION_UNMAPPED,
    REGION_4K,
    REGION_4K_GLOBAL,
    REGION_2M,
    REGION_2M_GLOBAL,
    REGION_1G,
    REGION_ABORT,
    REGION_SIZE3,
    REGION_MIXED
  } region_kind_e;

  // Descriptor contents, one kind for each PA[47:40]
  typedef enum logic [2:0] {
    POOL_ALLOW,
    POOL_MOSTLY,
    POOL_MIXED,
    POOL_ENUM,
    POOL_ERROR,
    POOL_FLAKY
  } pool_kind_e;

  region_kind_e region_kind [256];
  logic [7:0]   region_pool [256];
  logic [3:0]   region_perm [256];
  logic [23:0]  pool_span_mask [256];
  pool_kind_e   pool_kind [256];

  // Table versions, raised by every purge that covers an entry
  int unsigned epoch_all;
  int unsigned epoch_vmid [longint unsigned];
  int unsigned epoch_asid [longint unsigned];
  int unsigned epoch_page [longint unsigned];
  int unsigned gpc_epoch_all;
  int unsigned gpc_epoch [longint unsigned];

  // Purges accepted and not yet acknowledged, oldest first
  purge_t pending_purges [$];

  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  // random numbers
  function automatic void rng_seed(longint unsigned seed);
    rng_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (rng_state == 0) rng_state = 64'h1;
  endfunction

  function automatic longint unsigned rand64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    longint unsigned value;
    if (limit == 0) return 0;
    value = rand64();
    return int'(value % longint'(limit));
  endfunction

  function automatic int unsigned rand_range(int unsigned low, int unsigned high);
    int unsigned step;
    if (high <= low) return low;
    step = rand_below(high - low + 1);
    return low + step;
  endfunction

  function automatic bit chance(int unsigned percent);
    return rand_below(100) < percent;
  endfunction

  function automatic longint unsigned mix(longint unsigned value);
    value ^= value >> 33;
    value *= 64'hff51_afd7_ed55_8ccd;
    value ^= value >> 33;
    value *= 64'hc4ce_b9fe_1a85_ec53;
    value ^= value >> 33;
    return value;
  endfunction

  // layout
  function automatic void set_region(logic [7:0] region, region_kind_e kind, logic [7:0] pool, logic [3:0] perm);
    region_kind[region] = kind;
    region_pool[region] = pool;
    region_perm[region] = perm;
  endfunction

  function automatic void set_pool(logic [7:0] pool, pool_kind_e kind, int unsigned span_log2);
    pool_kind[pool] = kind;
    pool_span_mask[pool] = 24'((64'd1 << span_log2) - 1);
  endfunction

  function automatic void model_init();
    for (int i = 0; i < 256; i++) begin
      region_kind[i] = REGION_UNMAPPED;
      region_pool[i] = 8'h00;
      region_perm[i] = 4'hf;
      pool_kind[i] = POOL_ALLOW;
      pool_span_mask[i] = 24'hff;
    end

    set_region(8'h01, REGION_4K,        8'h11, 4'hf);
    set_region(8'h02, REGION_4K_GLOBAL, 8'h11, 4'hf);
    set_region(8'h03, REGION_MIXED,     8'h11, 4'h0);
    set_region(8'h04, REGION_2M,        8'h14, 4'hf);
    set_region(8'h05, REGION_2M_GLOBAL, 8'h14, 4'hf);
    set_region(8'h06, REGION_1G,        8'h16, 4'hf);
    set_region(8'h07, REGION_UNMAPPED,  8'h00, 4'hf);
    set_region(8'h08, REGION_ABORT,     8'h00, 4'hf);
    set_region(8'h09, REGION_SIZE3,     8'h11, 4'hf);
    set_region(8'h0a, REGION_2M,        8'h1a, 4'hf);
    set_region(8'h0b, REGION_4K,        8'h1b, 4'hf);
    set_region(8'h0c, REGION_4K,        8'h1c, 4'hf);
    set_region(8'h0d, REGION_4K,        8'h13, 4'h0);
    set_region(8'h0e, REGION_1G,        8'h16, 4'h0);
    set_region(8'h10, REGION_4K,        8'h20, 4'hf);

    set_pool(8'h11, POOL_MOSTLY, 8);
    set_pool(8'h13, POOL_MIXED,  8);
    set_pool(8'h14, POOL_MOSTLY, 12);
    set_pool(8'h16, POOL_MOSTLY, 24);
    set_pool(8'h1a, POOL_ENUM,   10);
    set_pool(8'h1b, POOL_ERROR,  4);
    set_pool(8'h1c, POOL_FLAKY,  6);
    set_pool(8'h20, POOL_ALLOW,  8);

    epoch_all = 0;
    epoch_vmid.delete();
    epoch_asid.delete();
    epoch_page.delete();
    gpc_epoch_all = 0;
    gpc_epoch.delete();
    pending_purges.delete();
  endfunction

  // page geometry
  function automatic logic [1:0] page_size(logic [35:0] va);
    case (region_kind[va[35:28]])
      REGION_2M, REGION_2M_GLOBAL: return 2'd1;
      REGION_1G: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [35:0] size_mask(logic [1:0] size);
    case (size)
      2'd1: return 36'h0_0000_01ff;
      2'd2: return 36'h0_0003_ffff;
      default: return 36'h0;
    endcase
  endfunction

  function automatic logic [35:0] page_base(logic [35:0] va);
    return va & ~size_mask(page_size(va));
  endfunction

  function automatic bit is_global(logic [35:0] va, logic [15:0] vmid, logic [1:0] sec);
    case (region_kind[va[35:28]])
      REGION_4K_GLOBAL, REGION_2M_GLOBAL: return 1'b1;
      REGION_MIXED: return mix({page_base(va), vmid, sec, 10'h2c7}) [5:4] == 2'b00;
      default: return 1'b0;
    endcase
  endfunction

  // Identity of one translation, from the page at its own size, VMID, state and ASID unless global
  function automatic longint unsigned translation_key(logic [35:0] va, logic [15:0] asid, logic [15:0] vmid, logic [1:0] sec);
    longint unsigned context_part;
    context_part = is_global(va, vmid, sec) ? 64'h1_0000 : {48'h0, asid};
    return mix({page_base(va), vmid, sec, 10'h155}) ^ mix(context_part + 64'h7f4a_7c15);
  endfunction

  function automatic longint unsigned vmid_key(logic [15:0] vmid, logic [1:0] sec);
    return {46'h0, vmid, sec};
  endfunction

  function automatic longint unsigned asid_key(logic [15:0] asid, logic [15:0] vmid, logic [1:0] sec);
    return {30'h0, asid, vmid, sec};
  endfunction

  function automatic int unsigned count_of(ref int unsigned table_in [longint unsigned], input longint unsigned key);
    return table_in.exists(key) ? table_in[key] : 0;
  endfunction

  function automatic int unsigned translation_epoch(logic [35:0] va, logic [15:0] asid, logic [15:0] vmid, logic [1:0] sec);
    int unsigned epoch;
    epoch = epoch_all;
    epoch += count_of(epoch_vmid, vmid_key(vmid, sec));
    if (!is_global(va, vmid, sec)) epoch += count_of(epoch_asid, asid_key(asid, vmid, sec));
    epoch += count_of(epoch_page, translation_key(va, asid, vmid, sec));
    return epoch;
  endfunction

  function automatic int unsigned descriptor_epoch(logic [31:0] index);
    return gpc_epoch_all + count_of(gpc_epoch, {32'h0, index});
  endfunction

  // page tables
  function automatic walk_t walk(logic [35:0] va, logic [15:0] asid, logic [15:0] vmid, logic [1:0] sec, int unsigned epoch);
    walk_t entry;
    longint unsigned hash;
    logic [7:0] region;
    logic [7:0] pool;
    logic [23:0] offset;
    logic [35:0] pa;

    region = va[35:28];
    hash = mix(translation_key(va, asid, vmid, sec) ^ (longint'(epoch) * 64'h9e37_79b9_7f4a_7c15));
    entry = '0;
    entry.size = page_size(va);
    entry.global_page = is_global(va, vmid, sec);
    entry.attr = hash[15:0];
    entry.perm = region_perm[region];
    if (entry.perm == 4'h0) entry.perm = hash[19:16] | {3'b000, hash[20] | hash[21]};

    pool = region_pool[region];
    offset = hash[47:24] & pool_span_mask[pool];
    pa = {pool, offset, hash[23:20]};
    entry.pa = pa & ~size_mask(entry.size);

    case (region_kind[region])
      REGION_UNMAPPED: entry.fault = 2'd1;
      REGION_ABORT: entry.fault = 2'd2;
      REGION_SIZE3: entry.size = 2'd3;
      REGION_MIXED: if (hash[63:61] == 3'b000) entry.fault = 2'd1;
      default: ;
    endcase
    return entry;
  endfunction

  function automatic walk_t walk_now(lookup_t request);
    return walk(request.va, request.asid, request.vmid, request.sec,
                translation_epoch(request.va, request.asid, request.vmid, request.sec));
  endfunction

  // granule protection table
  function automatic descriptor_t descriptor(logic [31:0] index, int unsigned epoch);
    descriptor_t result;
    longint unsigned select_bits;
    longint unsigned value_bits;
    logic [3:0] field;
    logic [3:0] select;
    logic [3:0] allow_below;
    logic [3:0] state_below;

    select_bits = mix({index, 32'h6a09_e667} ^ (longint'(epoch) * 64'hbb67_ae85_84ca_a73b));
    value_bits = mix(select_bits ^ 64'h3c6e_f372_fe94_f82b);
    result = '0;
    case (pool_kind[index[31:24]])
      POOL_ALLOW: result.data = '1;
      POOL_ERROR: begin
        result.error = 1'b1;
        result.data = value_bits;
      end
      POOL_ENUM: begin
        for (int i = 0; i < 16; i++) result.data[4*i +: 4] = 4'(i + epoch);
      end
      default: begin
        if (pool_kind[index[31:24]] == POOL_FLAKY && select_bits[63:62] == 2'b00) begin
          result.error = 1'b1;
          result.data = value_bits;
        end else begin
          // thresholds for 1111, then 10ss, then any other value
          if (pool_kind[index[31:24]] == POOL_MIXED) begin
            allow_below = 4'd5;
            state_below = 4'd10;
          end else begin
            allow_below = 4'd12;
            state_below = 4'd14;
          end
          for (int i = 0; i < 16; i++) begin
            select = select_bits[4*i +: 4];
            if (select < allow_below) field = 4'hf;
            else if (select < state_below) field = {2'b10, value_bits[4*i +: 2]};
            else field = value_bits[4*i +: 4];
            result.data[4*i +: 4] = field;
          end
        end
      end
    endcase
    return result;
  endfunction

  // checks
  function automatic bit permission_allows(logic [3:0] perm, logic [2:0] access);
    if (access[0] && !perm[1]) return 1'b0;
    if (access[1] && !perm[2]) return 1'b0;
    if (access[2] && !perm[3]) return 1'b0;
    if (!access[0] && !access[1] && !perm[0]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit granule_allows(logic [3:0] field, logic [1:0] sec);
    return field == 4'hf || field == {2'b10, sec};
  endfunction

  function automatic logic [35:0] compose_pa(logic [35:0] page_pa, logic [35:0] va, logic [1:0] size);
    logic [35:0] mask;
    mask = size_mask(size);
    return (page_pa & ~mask) | (va & mask);
  endfunction

  function automatic result_t fault_result(logic [3:0] fault);
    result_t result;
    result = '0;
    result.fault = fault;
    return result;
  endfunction

  // Result of a translation before the granule check, with done set when no descriptor is needed
  function automatic result_t translate(lookup_t request, walk_t entry, output bit done);
    result_t result;
    done = 1'b1;
    if (entry.fault == 2'd1) return fault_result(FAULT_TRANSLATION);
    if (entry.fault != 2'd0 || entry.size == 2'd3) return fault_result(FAULT_WALK_ABORT);
    if (!permission_allows(entry.perm, request.access)) return fault_result(FAULT_PERMISSION);
    done = 1'b0;
    result.pa = compose_pa(entry.pa, request.va, entry.size);
    result.attr = entry.attr;
    result.fault = FAULT_NONE;
    return result;
  endfunction

  function automatic result_t protect(lookup_t request, result_t translated, descriptor_t entry);
    if (entry.error) return fault_result(FAULT_GPT_ABORT);
    if (!granule_allows(entry.data[4*translated.pa[3:0] +: 4], request.sec)) return fault_result(FAULT_GRANULE);
    return translated;
  endfunction

  function automatic result_t expected_now(lookup_t request);
    result_t translated;
    bit done;
    translated = translate(request, walk_now(request), done);
    if (done) return translated;
    return protect(request, translated, descriptor(translated.pa[35:4], descriptor_epoch(translated.pa[35:4])));
  endfunction

  // purges
  function automatic bit purge_covers_translation(purge_t purge, lookup_t request);
    case (purge.kind)
      PURGE_TLB_ALL: return 1'b1;
      PURGE_TLB_VA: return purge.vmid == request.vmid && purge.sec == request.sec &&
                           translation_key(purge.addr, purge.asid, purge.vmid, purge.sec) ==
                           translation_key(request.va, request.asid, request.vmid, request.sec);
      PURGE_TLB_ASID: return !is_global(request.va, request.vmid, request.sec) && purge.asid == request.asid &&
                             purge.vmid == request.vmid && purge.sec == request.sec;
      PURGE_TLB_VMID: return purge.vmid == request.vmid && purge.sec == request.sec;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit purge_covers_descriptor(purge_t purge, logic [31:0] index);
    case (purge.kind)
      PURGE_GPC_ALL: return 1'b1;
      PURGE_GRANULE: return purge.addr[35:4] == index;
      default: return 1'b0;
    endcase
  endfunction

  // The tables change as the purge is accepted, so the old state lasts until then
  function automatic void purge_accept(purge_t purge);
    longint unsigned key;
    case (purge.kind)
      PURGE_TLB_ALL: epoch_all++;
      PURGE_TLB_VA: begin
        key = translation_key(purge.addr, purge.asid, purge.vmid, purge.sec);
        epoch_page[key] = count_of(epoch_page, key) + 1;
      end
      PURGE_TLB_ASID: begin
        key = asid_key(purge.asid, purge.vmid, purge.sec);
        epoch_asid[key] = count_of(epoch_asid, key) + 1;
      end
      PURGE_TLB_VMID: begin
        key = vmid_key(purge.vmid, purge.sec);
        epoch_vmid[key] = count_of(epoch_vmid, key) + 1;
      end
      PURGE_GPC_ALL: gpc_epoch_all++;
      PURGE_GRANULE: begin
        key = {32'h0, purge.addr[35:4]};
        gpc_epoch[key] = count_of(gpc_epoch, key) + 1;
      end
      default: ;
    endcase
    pending_purges.push_back(purge);
  endfunction

  function automatic bit purge_acknowledge();
    if (pending_purges.size() == 0) return 1'b0;
    void'(pending_purges.pop_front());
    return 1'b1;
  endfunction

  function automatic int unsigned pending_translation_purges(lookup_t request);
    int unsigned count;
    count = 0;
    foreach (pending_purges[i]) if (purge_covers_translation(pending_purges[i], request)) count++;
    return count;
  endfunction

  function automatic int unsigned pending_descriptor_purges(logic [31:0] index);
    int unsigned count;
    count = 0;
    foreach (pending_purges[i]) if (purge_covers_descriptor(pending_purges[i], index)) count++;
    return count;
  endfunction

  // A core reset abandons the purges in flight, and the tables keep their contents
  function automatic void core_reset();
    pending_purges.delete();
  endfunction

  // A response may carry the result of any table version between the oldest unacknowledged
  // purge that covers it and now, with either enable value in range.
  function automatic bit response_allowed(lookup_t request, bit may_be_disabled, bit may_be_enabled,
                                          result_t seen, output result_t expected);
    int unsigned epoch_now;
    int unsigned epoch_oldest;
    int unsigned index_now;
    int unsigned index_oldest;
    result_t translated;
    result_t result;
    logic [31:0] index;
    bit done;

    expected = may_be_enabled ? expected_now(request) : fault_result(FAULT_DISABLED);
    if (may_be_disabled && seen == fault_result(FAULT_DISABLED)) return 1'b1;
    if (!may_be_enabled) return 1'b0;

    epoch_now = translation_epoch(request.va, request.asid, request.vmid, request.sec);
    epoch_oldest = epoch_now - pending_translation_purges(request);
    for (int unsigned epoch = epoch_oldest; epoch <= epoch_now; epoch++) begin
      translated = translate(request, walk(request.va, request.asid, request.vmid, request.sec, epoch), done);
      if (done) begin
        if (seen == translated) return 1'b1;
        continue;
      end
      index = translated.pa[35:4];
      index_now = descriptor_epoch(index);
      index_oldest = index_now - pending_descriptor_purges(index);
      for (int unsigned version = index_oldest; version <= index_now; version++) begin
        result = protect(request, translated, descriptor(index, version));
        if (seen == result) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Descriptor indexes that a lookup in flight may fetch, allowing a few older table versions
  function automatic bit descriptor_wanted(lookup_t request, logic [31:0] index, int unsigned slack);
    int unsigned epoch_now;
    int unsigned epoch_oldest;
    int unsigned back;
    walk_t entry;
    epoch_now = translation_epoch(request.va, request.asid, request.vmid, request.sec);
    back = pending_translation_purges(request) + slack;
    epoch_oldest = epoch_now > back ? epoch_now - back : 0;
    for (int unsigned epoch = epoch_oldest; epoch <= epoch_now; epoch++) begin
      entry = walk(request.va, request.asid, request.vmid, request.sec, epoch);
      if (entry.fault != 2'd0 || entry.size == 2'd3) continue;
      if (compose_pa(entry.pa, request.va, entry.size) [35:4] == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string lookup_text(lookup_t request);
    return $sformatf("va %h asid %h vmid %h sec %0d access %0d", request.va, request.asid, request.vmid,
                     request.sec, request.access);
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("pa %h attr %h fault %0d", result.pa, result.attr, result.fault);
  endfunction

endpackage
