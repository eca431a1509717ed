// Stand-ins for the two SRAM macros in the four-state run

// Writes replace the word and nothing is initialised. A write with an unknown enable, write or
// address spoils the whole array, and the output is unknown after any cycle without a clean
// read. The kit's own model ORs each write into the old word, so an array that starts unknown
// could never be written. Unknowns are found with the reduction XOR because $isunknown of a
// concatenation can return 1 for known values under Icarus 13.
module four_state_ram #(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] memory [256];

  // Inputs are taken at the falling edge. The flops of a gate-level netlist change in the same
  // time step as the rising edge, so sampling there would race with them.
  logic            ce;
  logic            we;
  logic [7:0]      address;
  logic [BITS-1:0] data;

  always @(negedge clk) begin
    ce <= ce_in;
    we <= we_in;
    address <= addr_in;
    data <= wd_in;
  end

  always @(posedge clk) begin
    if (ce !== 1'b0 && we !== 1'b0 && ^{ce, we, address} === 1'bx) begin
      for (int word = 0; word < 256; word++) memory[word] <= 'x;
    end else if (ce && we) begin
      memory[address] <= data;
    end
    rd_out <= ce === 1'b1 && ^address !== 1'bx ? memory[address] : 'x;
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  four_state_ram #(.BITS(64)) ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  four_state_ram #(.BITS(32)) ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
