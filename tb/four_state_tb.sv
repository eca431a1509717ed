`timescale 1ns/1ps

// Four-state run of smiltene_tlb under Icarus Verilog. Both resets are held and released, then
// every port carries traffic, including a register reset and a core reset in mid-run. Every
// handshake output must be 0 or 1 on every cycle, and the idle ones must be 0 in reset.
// Nothing is initialised in the design or the macro models, so an unknown propagates.
module four_state_tb;

  localparam int LAST_CYCLE = 2000;
  localparam int MIN_ANSWERS = 100;

  // clocks and resets
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk = !clk;
  always #2.5 clk_reg = !clk_reg;

  // scan held in functional mode
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // lookup ports
  logic        itlb_req_valid = 1'b0;
  logic        itlb_req_ready;
  logic [35:0] itlb_req_va = '0;
  logic [15:0] itlb_req_asid = 16'h0002;
  logic [15:0] itlb_req_vmid = 16'h0001;
  logic [1:0]  itlb_req_sec = '0;
  logic [2:0]  itlb_req_access = '0;
  logic        itlb_rsp_valid;
  logic        itlb_rsp_ready = 1'b0;
  logic [35:0] itlb_rsp_pa;
  logic [15:0] itlb_rsp_attr;
  logic [3:0]  itlb_rsp_fault;

  logic        dtlb_req_valid = 1'b0;
  logic        dtlb_req_ready;
  logic [35:0] dtlb_req_va = '0;
  logic [15:0] dtlb_req_asid = 16'h0002;
  logic [15:0] dtlb_req_vmid = 16'h0001;
  logic [1:0]  dtlb_req_sec = '0;
  logic [2:0]  dtlb_req_access = '0;
  logic        dtlb_rsp_valid;
  logic        dtlb_rsp_ready = 1'b0;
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
  logic [15:0] inv_req_asid = 16'h0002;
  logic [15:0] inv_req_vmid = 16'h0001;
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

  // cycle count and reset edges
  int cycle = 0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_reset_edges <= rst_reg_n ? 0 : reg_reset_edges + 1;
  end

  // stimulus noise
  logic [31:0] noise = 32'h1bad_5eed;

  always @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
  end

  // Lookups go to 32 pages in four security states, so both caches hit after the first walks.
  // The access bits are random, which gives permission faults too.
  int answered [2] = '{0, 0};

  always @(posedge clk) begin
    if (!rst_n) begin
      itlb_req_valid <= 1'b0;
    end else if (!itlb_req_valid || itlb_req_ready) begin
      itlb_req_valid <= noise[0] || noise[1];
      itlb_req_va <= {31'h0000_0040, noise[6:2]};
      itlb_req_sec <= noise[8:7];
      itlb_req_access <= noise[11:9];
    end
    itlb_rsp_ready <= noise[12] || noise[13];
    if (itlb_rsp_valid === 1'b1 && itlb_rsp_ready) answered[0] <= answered[0] + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dtlb_req_valid <= 1'b0;
    end else if (!dtlb_req_valid || dtlb_req_ready) begin
      dtlb_req_valid <= noise[14] || noise[15];
      dtlb_req_va <= {31'h0000_0040, noise[20:16]};
      dtlb_req_sec <= noise[22:21];
      dtlb_req_access <= {noise[23], 1'b0, noise[24]};
    end
    dtlb_rsp_ready <= noise[25] || noise[26];
    if (dtlb_rsp_valid === 1'b1 && dtlb_rsp_ready) answered[1] <= answered[1] + 1;
  end

  // Walker: each walk is answered 3 to 18 cycles after it is taken, lowest id first. Each page
  // maps to its own descriptor, and about one answer in eight is a translation fault.
  logic        walk_pending [32];
  logic [35:0] walk_va [32];
  int          walk_due [32];
  int          walks = 0;

  initial begin
    for (int id = 0; id < 32; id++) walk_pending[id] = 1'b0;
  end

  always @(posedge clk) begin
    int chosen;
    ptw_req_ready <= noise[27] || noise[28];
    if (!rst_n) begin
      for (int id = 0; id < 32; id++) walk_pending[id] <= 1'b0;
      ptw_rsp_valid <= 1'b0;
    end else begin
      if (ptw_req_valid === 1'b1 && ptw_req_ready) begin
        walk_pending[ptw_req_id] <= 1'b1;
        walk_va[ptw_req_id] <= ptw_req_va;
        walk_due[ptw_req_id] <= cycle + 3 + noise[3:0];
        walks <= walks + 1;
      end
      if (!ptw_rsp_valid || ptw_rsp_ready) begin
        chosen = -1;
        for (int id = 31; id >= 0; id--) begin
          if (walk_pending[id] && walk_due[id] <= cycle) chosen = id;
        end
        ptw_rsp_valid <= chosen >= 0;
        if (chosen >= 0) begin
          walk_pending[chosen] <= 1'b0;
          ptw_rsp_id <= 5'(chosen);
          ptw_rsp_pa <= walk_va[chosen] ^ {27'h000_0100, walk_va[chosen][4:0], 4'h0};
          ptw_rsp_attr <= walk_va[chosen][15:0];
          ptw_rsp_perm <= 4'hf;
          ptw_rsp_size <= 2'd0;
          ptw_rsp_global <= walk_va[chosen][0];
          ptw_rsp_fault <= walks % 8 == 7 ? 2'd1 : 2'd0;
        end
      end
    end
  end

  // Descriptor source: every descriptor allows every state, and about one fetch in nine fails
  logic fetch_pending [32];
  int   fetch_due [32];
  int   fetches = 0;

  initial begin
    for (int id = 0; id < 32; id++) fetch_pending[id] = 1'b0;
  end

  always @(posedge clk) begin
    int chosen;
    gpt_req_ready <= noise[29] || noise[30];
    if (!rst_n) begin
      for (int id = 0; id < 32; id++) fetch_pending[id] <= 1'b0;
      gpt_rsp_valid <= 1'b0;
    end else begin
      if (gpt_req_valid === 1'b1 && gpt_req_ready) begin
        fetch_pending[gpt_req_id] <= 1'b1;
        fetch_due[gpt_req_id] <= cycle + 2 + noise[7:4];
        fetches <= fetches + 1;
      end
      if (!gpt_rsp_valid || gpt_rsp_ready) begin
        chosen = -1;
        for (int id = 31; id >= 0; id--) begin
          if (fetch_pending[id] && fetch_due[id] <= cycle) chosen = id;
        end
        gpt_rsp_valid <= chosen >= 0;
        if (chosen >= 0) begin
          fetch_pending[chosen] <= 1'b0;
          gpt_rsp_id <= 5'(chosen);
          gpt_rsp_data <= '1;
          gpt_rsp_error <= fetches % 9 == 8;
        end
      end
    end
  end

  // Purges: one every 200 cycles, going through the eight kinds with the short ones first. A
  // purge that sweeps the TLB holds lookups for about 260 cycles.
  logic [2:0] purge_kinds [8] = '{3'd0, 3'd5, 3'd1, 3'd4, 3'd2, 3'd6, 3'd3, 3'd7};
  int purges = 0;
  int acks = 0;
  int abandoned = 0;

  always @(posedge clk) begin
    inv_ack_ready <= noise[31] || noise[2];
    if (inv_ack_valid === 1'b1 && inv_ack_ready) acks <= acks + 1;
    if (!rst_n) begin
      inv_req_valid <= 1'b0;
    end else if (inv_req_valid && inv_req_ready) begin
      inv_req_valid <= 1'b0;
      purges <= purges + 1;
    end else if (!inv_req_valid && cycle % 200 == 150) begin
      inv_req_valid <= 1'b1;
      inv_req_kind <= purge_kinds[purges % 8];
      inv_req_addr <= {31'h0000_0040, noise[4:0]};
      inv_req_sec <= noise[6:5];
    end
  end

  // Four-phase register accesses, split so that a request can wait across a core reset
  int register_accesses = 0;

  task automatic fail_now(input string message);
    $display("FAIL %s at cycle %0d (%0t)", message, cycle, $time);
    $fatal(1, "four-state run failed");
  endtask

  task automatic reg_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic reg_finish();
    int waited;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 100) fail_now("reg_ack did not rise within 100 clk_reg cycles");
    end while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 100) fail_now("reg_ack did not fall within 100 clk_reg cycles");
    end while (reg_ack !== 1'b0);
    register_accesses++;
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_request(write, address, data);
    reg_finish();
  endtask

  // Sequence of resets and register accesses
  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;

    // GPC on, table base, ID
    reg_access(1'b1, 8'h04, 32'h0000_0001);
    reg_access(1'b1, 8'h08, 32'h0004_0000);
    reg_access(1'b0, 8'h00, '0);

    // register reset between requests
    wait (cycle >= 600);
    @(negedge clk);
    rst_reg_n = 1'b0;
    repeat (15) @(posedge clk);
    @(negedge clk);
    rst_reg_n = 1'b1;
    reg_access(1'b0, 8'h10, '0);
    reg_access(1'b1, 8'h10, 32'h8000_0000);

    // core reset under traffic, with a register read waiting across it
    wait (cycle >= 1200);
    reg_request(1'b0, 8'h04, '0);
    @(negedge clk);
    abandoned = purges - acks;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_finish();
    reg_access(1'b1, 8'h04, 32'h0000_0001);

    // A run that stalls on an unknown inside the block can keep its outputs known, so it must
    // also show that traffic kept flowing. Purges cut off by the core reset get no acknowledge,
    // and the last one may still be running.
    wait (cycle >= LAST_CYCLE);
    if (answered[0] < MIN_ANSWERS || answered[1] < MIN_ANSWERS || walks == 0 || fetches == 0 || acks < purges - abandoned - 1) begin
      fail_now($sformatf("too little traffic: %0d and %0d lookups answered, %0d walks, %0d fetches, %0d of %0d purges acknowledged",
               answered[0], answered[1], walks, fetches, acks, purges));
    end
    $display("pass no unknown handshake output in %0d cycles: %0d and %0d lookups answered, %0d walks, %0d fetches, %0d of %0d purges acknowledged, %0d register accesses",
             cycle, answered[0], answered[1], walks, fetches, acks, purges, register_accesses);
    $finish;
  end

  // Checks, between edges. Before the second clock edge of a reset a flop with a synchronous
  // clear cannot be known yet, so a reset is judged from that edge on.
  int unknown_ports;
  int busy_ports;

  // Icarus 13 can return 1 from $isunknown for a known value, so the reduction XOR is used.
  function automatic void known(input string name, input logic [63:0] value, input int width);
    logic [63:0] used;
    used = value & ((64'd1 << width) - 64'd1);
    if (^used === 1'bx) begin
      $display("FAIL %s is %0h at cycle %0d (%0t), rst_n %b, rst_reg_n %b", name, used, cycle, $time, rst_n, rst_reg_n);
      unknown_ports++;
    end
  endfunction

  function automatic void idle(input string name, input logic value);
    if (value !== 1'b0) begin
      $display("FAIL %s is %b in reset at cycle %0d (%0t)", name, value, cycle, $time);
      busy_ports++;
    end
  endfunction

  always @(negedge clk) begin
    unknown_ports = 0;
    busy_ports = 0;

    if (rst_n || core_reset_edges >= 2) begin
      known("itlb_req_ready", itlb_req_ready, 1);
      known("itlb_rsp_valid", itlb_rsp_valid, 1);
      known("dtlb_req_ready", dtlb_req_ready, 1);
      known("dtlb_rsp_valid", dtlb_rsp_valid, 1);
      known("ptw_req_valid", ptw_req_valid, 1);
      known("ptw_rsp_ready", ptw_rsp_ready, 1);
      known("gpt_req_valid", gpt_req_valid, 1);
      known("gpt_rsp_ready", gpt_rsp_ready, 1);
      known("inv_req_ready", inv_req_ready, 1);
      known("inv_ack_valid", inv_ack_valid, 1);
    end
    if (!rst_n && core_reset_edges >= 2) begin
      idle("itlb_req_ready", itlb_req_ready);
      idle("itlb_rsp_valid", itlb_rsp_valid);
      idle("dtlb_req_ready", dtlb_req_ready);
      idle("dtlb_rsp_valid", dtlb_rsp_valid);
      idle("ptw_req_valid", ptw_req_valid);
      idle("ptw_rsp_ready", ptw_rsp_ready);
      idle("gpt_req_valid", gpt_req_valid);
      idle("gpt_rsp_ready", gpt_rsp_ready);
      idle("inv_req_ready", inv_req_ready);
      idle("inv_ack_valid", inv_ack_valid);
    end

    if (rst_reg_n || reg_reset_edges >= 2) known("reg_ack", reg_ack, 1);
    if (!rst_reg_n && reg_reset_edges >= 2) idle("reg_ack", reg_ack);

    // payloads, while their valid is high
    if (itlb_rsp_valid === 1'b1) begin
      known("itlb_rsp_pa", itlb_rsp_pa, 36);
      known("itlb_rsp_attr", itlb_rsp_attr, 16);
      known("itlb_rsp_fault", itlb_rsp_fault, 4);
    end
    if (dtlb_rsp_valid === 1'b1) begin
      known("dtlb_rsp_pa", dtlb_rsp_pa, 36);
      known("dtlb_rsp_attr", dtlb_rsp_attr, 16);
      known("dtlb_rsp_fault", dtlb_rsp_fault, 4);
    end
    if (ptw_req_valid === 1'b1) begin
      known("ptw_req_id", ptw_req_id, 5);
      known("ptw_req_va", ptw_req_va, 36);
      known("ptw_req_asid", ptw_req_asid, 16);
      known("ptw_req_vmid", ptw_req_vmid, 16);
      known("ptw_req_sec", ptw_req_sec, 2);
    end
    if (gpt_req_valid === 1'b1) begin
      known("gpt_req_id", gpt_req_id, 5);
      known("gpt_req_addr", gpt_req_addr, 45);
    end
    if (reg_ack === 1'b1 && reg_req && !reg_write) known("reg_rdata", reg_rdata, 32);

    if (unknown_ports || busy_ports) begin
      $fatal(1, "four-state run failed at cycle %0d: %0d outputs unknown, %0d busy in reset",
             cycle, unknown_ports, busy_ports);
    end
  end

endmodule
