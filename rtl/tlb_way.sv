// One TLB way: its tag and data macros, the channel registers that catch their output, and the
// compare. Only a hit leaves the channel, as the data word ANDed with the hit, so the centre ORs
// 64 bits a way instead of 128. Purge ops are compared here too, at the page size stored in the
// data word.
module tlb_way
  import smiltene_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // macro access, sampled at the S1 edge
  input  logic [7:0]     address,
  input  logic           read,
  input  logic           write,
  input  tlb_tag_word_t  tag_word,
  input  tlb_data_word_t data_word,

  // op in S1, copied into the channel at the S2 edge
  input  logic           op_purge,
  input  logic [35:0]    op_va,
  input  logic [15:0]    op_asid,
  input  logic [15:0]    op_vmid,
  input  logic [1:0]     op_sec,
  input  logic [7:0]     op_index,

  // valid bit of this way in the S2 set, and the kind of the purge being swept
  input  logic           entry_valid,
  input  logic [2:0]     purge_kind,

  // S3
  output logic           hit,
  output logic           purge_hit,
  output translation_t   hit_data
);

  logic [63:0] tag_out;
  logic [63:0] data_out;

  sram_256x64 tag_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read || write),
    .write      (write),
    .address    (address),
    .write_data (tag_word),
    .read_data  (tag_out)
  );

  sram_256x64 data_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read || write),
    .write      (write),
    .address    (address),
    .write_data (data_word),
    .read_data  (data_out)
  );

  // the macro output is only defined in the cycle after a read
  logic read_s1;
  logic read_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s1 <= 1'b0;
      read_s2 <= 1'b0;
    end else begin
      read_s1 <= read;
      read_s2 <= read_s1;
    end
  end

  // channel registers
  logic           channel_clk;
  // spare bits of the words are never read
  /* verilator lint_off UNUSEDSIGNAL */
  tlb_tag_word_t  tag;
  tlb_data_word_t data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           purge;
  logic [35:8]    va;
  logic [15:0]    asid;
  logic [15:0]    vmid;
  logic [1:0]     sec;
  logic           same_set;

  clock_gate channel_gate (
    .clk       (clk),
    .enable    (read_s1),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    tag <= tag_out;
    data <= data_out;
    purge <= op_purge;
    va <= op_va[35:8];
    asid <= op_asid;
    vmid <= op_vmid;
    sec <= op_sec;
    same_set <= op_index == op_va[7:0];
  end

  // compare
  logic same_tag;
  logic same_space;
  logic same_asid;
  logic same_page;
  logic lookup_match;
  logic purge_match;

  assign same_tag = tag.va_tag == va[35:8];
  assign same_space = tag.vmid == vmid && tag.sec == sec;
  assign same_asid = tag.asid == asid;

  always_comb begin
    case (data.size)
      SIZE_4K: same_page = same_tag && same_set;
      SIZE_2M: same_page = tag.va_tag[27:1] == va[35:9];
      default: same_page = tag.va_tag[27:10] == va[35:18];
    endcase
    case (purge_kind)
      PURGE_TLB_VA:   purge_match = same_page && same_space && (same_asid || tag.global_page);
      PURGE_TLB_ASID: purge_match = same_asid && same_space && !tag.global_page;
      PURGE_TLB_VMID: purge_match = same_space;
      default:        purge_match = 1'b0;
    endcase
  end

  assign lookup_match = read_s2 && entry_valid && !purge && same_tag && same_space && (same_asid || tag.global_page);

  // S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
      purge_hit <= 1'b0;
    end else begin
      hit <= lookup_match;
      purge_hit <= read_s2 && entry_valid && purge && purge_match;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_match) begin
      hit_data.pa <= data.pa;
      hit_data.attr <= data.attr;
      hit_data.perm <= data.perm;
      hit_data.size <= data.size;
      hit_data.global_page <= tag.global_page;
    end else begin
      hit_data <= '0;
    end
  end

endmodule
