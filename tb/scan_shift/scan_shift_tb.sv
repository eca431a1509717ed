`timescale 1ns/1ps

// Shift bench on the gate netlist: one line of scan_in bits per clock in,
// one line of scan_out bits per clock out
module scan_shift_tb;
  logic       clk;
  logic       clk_reg;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // The functional inputs are left open because no flop takes D in shift.
  smiltene_tlb dut (
    .clk       (clk),
    .clk_reg   (clk_reg),
    .rst_n     (1'b1),
    .rst_reg_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    string stimulus_name;
    string response_name;
    int    stimulus;
    int    response;
    int    cycles;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name))
      $fatal(1, "usage: +stimulus=FILE +response=FILE");
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0)
      $fatal(1, "cannot open %s or %s", stimulus_name, response_name);

    // Both clocks low first, so that the clock gates latch scan_en.
    clk = 1'b0;
    clk_reg = 1'b0;
    scan_in = 8'd0;
    #5;

    // The clocks rise 1 ns apart, in turns. A chain that crossed from one
    // clock to the other would then lose a stage in every other cycle.
    cycles = 0;
    while ($fscanf(stimulus, "%b\n", scan_in) == 1) begin
      #5;
      if (cycles % 2) begin
        clk = 1'b1;
        #1 clk_reg = 1'b1;
      end else begin
        clk_reg = 1'b1;
        #1 clk = 1'b1;
      end
      #3;
      $fdisplay(response, "%b", scan_out);
      #1;
      clk = 1'b0;
      clk_reg = 1'b0;
      cycles++;
    end

    $fclose(stimulus);
    $fclose(response);
    $display("scan_shift_tb: %0d cycles", cycles);
    $finish;
  end
endmodule
