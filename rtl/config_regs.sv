// Core-side registers: GPC enable, GPT base and the error syndrome
module config_regs
  import smiltene_pkg::*;
#(
  parameter int WALK_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the register bridge
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  word_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // answers leaving S7
  input  logic        answer_valid,
  input  logic        answer_port,
  input  logic [3:0]  answer_fault,
  input  logic [31:0] answer_va,

  output logic        gpc_enable,
  output logic [35:0] gpt_base
);

  localparam logic [5:0] ADDRESS_ID          = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL        = 6'h01;
  localparam logic [5:0] ADDRESS_GPT_BASE_LO = 6'h02;
  localparam logic [5:0] ADDRESS_GPT_BASE_HI = 6'h03;
  localparam logic [5:0] ADDRESS_SYNDROME    = 6'h04;
  localparam logic [5:0] ADDRESS_SYND_VA     = 6'h05;

  localparam logic [31:0] ID_VALUE = {16'd1, 8'(QUEUE_DEPTH), 8'(WALK_DEPTH)};

  logic        syndrome_valid;
  logic        syndrome_overflow;
  logic [3:0]  syndrome_fault;
  logic        syndrome_port;
  logic [31:0] syndrome_va;

  // writes
  logic write_ctrl;
  logic write_base_low;
  logic write_base_high;
  logic clear_syndrome;
  logic record;

  assign write_ctrl = access && write && word_address == ADDRESS_CTRL;
  assign write_base_low = access && write && word_address == ADDRESS_GPT_BASE_LO;
  assign write_base_high = access && write && word_address == ADDRESS_GPT_BASE_HI;
  assign clear_syndrome = access && write && word_address == ADDRESS_SYNDROME && write_data[31];
  assign record = answer_valid && (answer_fault == FAULT_WALK_ABORT ||
                                   answer_fault == FAULT_GPT_ABORT ||
                                   answer_fault == FAULT_CONFLICT);

  // control group
  logic control_clk;

  clock_gate control_gate (
    .clk       (clk),
    .enable    (!rst_n || write_ctrl || write_base_low || write_base_high),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      gpc_enable <= 1'b0;
      gpt_base <= '0;
    end else begin
      if (write_ctrl) begin
        gpc_enable <= write_data[0];
      end
      if (write_base_low) begin
        gpt_base[19:0] <= write_data[31:12];
      end
      if (write_base_high) begin
        gpt_base[35:20] <= write_data[15:0];
      end
    end
  end

  // syndrome group: the first recorded answer wins, later ones set overflow
  logic syndrome_clk;

  clock_gate syndrome_gate (
    .clk       (clk),
    .enable    (!rst_n || record || clear_syndrome),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      syndrome_overflow <= 1'b0;
      syndrome_fault <= '0;
      syndrome_port <= 1'b0;
      syndrome_va <= '0;
    end else if (record && syndrome_valid && !clear_syndrome) begin
      syndrome_overflow <= 1'b1;
    end else if (record) begin
      syndrome_valid <= 1'b1;
      syndrome_overflow <= 1'b0;
      syndrome_fault <= answer_fault;
      syndrome_port <= answer_port;
      syndrome_va <= answer_va;
    end else if (clear_syndrome) begin
      syndrome_valid <= 1'b0;
      syndrome_overflow <= 1'b0;
    end
  end

  // reads
  always_comb begin
    case (word_address)
      ADDRESS_ID:          read_data = ID_VALUE;
      ADDRESS_CTRL:        read_data = {31'd0, gpc_enable};
      ADDRESS_GPT_BASE_LO: read_data = {gpt_base[19:0], 12'd0};
      ADDRESS_GPT_BASE_HI: read_data = {16'd0, gpt_base[35:20]};
      ADDRESS_SYNDROME:    read_data = {syndrome_valid, syndrome_overflow, 18'd0, syndrome_fault, 7'd0, syndrome_port};
      ADDRESS_SYND_VA:     read_data = syndrome_va;
      default:             read_data = '0;
    endcase
  end

endmodule
