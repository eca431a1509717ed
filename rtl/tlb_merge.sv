// Centre of the TLB stages. The op record moves from S1 through S2 and S3 beside the way channels,
// and at S4 the four masked ways are ORed into one translation together with the hit count and the
// permission check. A fill op brings its own translation instead, so it leaves S4 as a hit. The
// S3 results also drive the PLRU update of a hit and the valid clears of a purge op.
module tlb_merge
  import smiltene_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  op_t                s1,
  input  logic [3:0]         way_hit,
  input  logic [3:0]         way_purge_hit,
  input  translation_t [3:0] way_data,

  // PLRU of a single hit and valid clears of a purge op, S4 edge
  output logic               touch,
  output logic [1:0]         touch_way,
  output logic               clear,
  output logic [3:0]         clear_ways,

  // GPC set of the op in S3, for the GPC fill victim
  output logic [7:0]         gpc_victim_index,

  output logic               s2_valid,
  output logic               s3_valid,
  output merged_t            s4
);

  // the set index of S3 is decoded in the flag unit, not here
  op_t s2;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t s3;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    s2 <= s1;
    s3 <= s2;
    if (!rst_n) begin
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
    end
  end

  assign s2_valid = s2.valid;
  assign s3_valid = s3.valid;

  // merge
  translation_t merged;
  logic         any_hit;
  logic         conflict;
  logic [1:0]   hit_way;
  logic         fill;

  always_comb begin
    merged = way_data[0] | way_data[1] | way_data[2] | way_data[3];
    any_hit = |way_hit;
    conflict = (way_hit & (way_hit - 4'd1)) != 4'd0;
    hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};
    fill = s3.kind == OP_FILL_TLB || s3.kind == OP_FILL_GPC;
  end

  assign touch = s3.valid && s3.kind == OP_LOOKUP && any_hit && !conflict;
  assign touch_way = hit_way;
  assign clear = s3.valid && s3.kind == OP_PURGE_TLB;
  assign clear_ways = way_purge_hit;
  assign gpc_victim_index = s3.translation.pa[11:4];

  // S4
  merged_t next;

  always_comb begin
    next.valid = s3.valid && s3.kind != OP_PURGE_TLB;
    next.kind = s3.kind;
    next.port = s3.port;
    next.slot = s3.slot;
    next.entry = s3.entry;
    next.request = s3.request;
    next.fault = s3.fault;
    next.descriptor = s3.descriptor;
    if (fill) begin
      next.translation = s3.translation;
      next.hit = 1'b1;
      next.conflict = 1'b0;
    end else if (s3.kind == OP_PURGE_GPC) begin
      next.translation = '0;
      next.translation.pa = s3.request.va;
      next.hit = 1'b0;
      next.conflict = 1'b0;
    end else begin
      next.translation = merged;
      next.hit = any_hit;
      next.conflict = conflict;
    end
    next.permitted = permitted(next.translation.perm, s3.request.access);

    // A lookup reads the GPC only while it is enabled, which S5 checks. A TLB fill reads it
    // and a GPC fill writes it when fault-free and permitted.
    next.reads_gpc = next.valid && (s3.kind == OP_PURGE_GPC ||
                                    (s3.kind == OP_FILL_TLB && s3.fault == FAULT_NONE && next.permitted));
    next.reads_gpc_if_enabled = next.valid && s3.kind == OP_LOOKUP && any_hit && !conflict && next.permitted;
    next.writes_gpc = next.valid && s3.kind == OP_FILL_GPC && s3.fault == FAULT_NONE && next.permitted;
  end

  always_ff @(posedge clk) begin
    s4 <= next;
    if (!rst_n) begin
      s4.valid <= 1'b0;
      s4.reads_gpc <= 1'b0;
      s4.reads_gpc_if_enabled <= 1'b0;
      s4.writes_gpc <= 1'b0;
    end
  end

endmodule
