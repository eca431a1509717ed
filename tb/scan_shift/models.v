// Simulation models of the cells that the Liberty files cannot describe

// Clock gates of every drive and threshold that the flow may use: the
// enable is latched while CLK is low
`define clock_gate_model(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA, SE, CLK; \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`clock_gate_model(ICGx1_ASAP7_75t_L)
`clock_gate_model(ICGx1_ASAP7_75t_R)
`clock_gate_model(ICGx1_ASAP7_75t_SL)
`clock_gate_model(ICGx2_ASAP7_75t_L)
`clock_gate_model(ICGx2_ASAP7_75t_R)
`clock_gate_model(ICGx2_ASAP7_75t_SL)
`clock_gate_model(ICGx3_ASAP7_75t_L)
`clock_gate_model(ICGx3_ASAP7_75t_R)
`clock_gate_model(ICGx3_ASAP7_75t_SL)
`clock_gate_model(ICGx4_ASAP7_75t_L)
`clock_gate_model(ICGx4_ASAP7_75t_R)
`clock_gate_model(ICGx4_ASAP7_75t_SL)
`clock_gate_model(ICGx5_ASAP7_75t_L)
`clock_gate_model(ICGx5_ASAP7_75t_R)
`clock_gate_model(ICGx5_ASAP7_75t_SL)

// The SRAM macros are outside the chains, so their read data is held low.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  assign rd_out = 64'd0;
endmodule

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [31:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [31:0] wd_in;
  input         clk;
  input         ce_in;

  assign rd_out = 32'd0;
endmodule
