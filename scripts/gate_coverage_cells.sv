// Kit clock gate for the RTL run of the gate coverage report
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic        open;
  int unsigned pulses = 0;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && open;

  // The report reads the enable duty from the pulses that actually leave the gate.
  always @(posedge GCLK) pulses++;

endmodule
