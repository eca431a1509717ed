// One GPC way: its tag and descriptor macros, the channel registers that catch their output, and
// the tag compare. The captured descriptor leaves the channel unmasked, so that its granule field
// can be checked beside the compare.
module gpc_way
  import smiltene_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // macro access, sampled at the S5 edge
  input  logic [7:0]  address,
  input  logic        read,
  input  logic        write,
  input  logic [23:0] write_tag,
  input  logic [63:0] write_descriptor,

  // PA[47:24] of the op in S5, copied at the S6 edge
  input  logic [23:0] op_tag,

  // valid bit of this way in the S6 set
  input  logic        entry_valid,

  // S7
  output logic        match,
  output logic [63:0] way_descriptor
);

  logic [31:0] tag_out;
  logic [63:0] descriptor_out;

  sram_256x32 tag_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read || write),
    .write      (write),
    .address    (address),
    .write_data ({write_tag, 8'd0}),
    .read_data  (tag_out)
  );

  sram_256x64 descriptor_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read || write),
    .write      (write),
    .address    (address),
    .write_data (write_descriptor),
    .read_data  (descriptor_out)
  );

  // the macro output is only defined in the cycle after a read
  logic read_s5;
  logic read_s6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s5 <= 1'b0;
      read_s6 <= 1'b0;
    end else begin
      read_s5 <= read;
      read_s6 <= read_s5;
    end
  end

  // channel registers
  logic          channel_clk;
  // spare bits of the tag word are never read
  /* verilator lint_off UNUSEDSIGNAL */
  gpc_tag_word_t tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]   descriptor;
  logic [23:0]   wanted_tag;

  clock_gate channel_gate (
    .clk       (clk),
    .enable    (read_s5),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    tag <= tag_out;
    descriptor <= descriptor_out;
    wanted_tag <= op_tag;
  end

  // compare
  assign match = read_s6 && entry_valid && tag.pa_tag == wanted_tag;
  assign way_descriptor = descriptor;

endmodule
