// Valid and tree-PLRU flops of the TLB, 256 sets of four ways. The set of the op in S1 is read for
// the compare, and the fill candidate's set gives the next fill's victim a cycle ahead. A fill sets
// valid and PLRU at its own S1 edge, while hits and purge ops update the set at S4. The flops are
// clock gated in groups of sixteen sets.
module tlb_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // set of the op in S1, registered for S2
  input  logic [7:0] read_index,
  output logic [3:0] read_valid,

  // victim for the fill candidate, registered
  input  logic [7:0] victim_index,
  output logic [1:0] victim,

  // fill at the S1 edge
  input  logic       fill_write,
  input  logic [7:0] fill_index,
  input  logic [1:0] fill_way,

  // hit at the S4 edge
  input  logic       touch,
  input  logic [7:0] touch_index,
  input  logic [1:0] touch_way,

  // purge op at the S4 edge
  input  logic       clear,
  input  logic [7:0] clear_index,
  input  logic [3:0] clear_ways,

  input  logic       flash_clear
);

  import smiltene_pkg::plru_touch;
  import smiltene_pkg::plru_victim;

  logic [3:0] valid [256];
  logic [2:0] plru  [256];

  // read selects
  logic [255:0] read_select;
  logic [255:0] victim_select;
  logic [255:0] touch_select;

  assign read_select = 256'd1 << read_index;
  assign victim_select = 256'd1 << victim_index;
  assign touch_select = 256'd1 << touch_index;

  // reads
  logic [3:0] read_word;
  logic [3:0] candidate_valid;
  logic [2:0] candidate_plru;
  logic [2:0] touch_plru;

  always_comb begin
    read_word = '0;
    candidate_valid = '0;
    candidate_plru = '0;
    touch_plru = '0;
    for (int set = 0; set < 256; set++) begin
      read_word = read_word | (read_select[set] ? valid[set] : 4'd0);
      candidate_valid = candidate_valid | (victim_select[set] ? valid[set] : 4'd0);
      candidate_plru = candidate_plru | (victim_select[set] ? plru[set] : 3'd0);
      touch_plru = touch_plru | (touch_select[set] ? plru[set] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_valid <= read_word;
  end

  // victim: the lowest invalid way, else the PLRU way
  logic [1:0] next_victim;
  logic [2:0] filled_plru;
  logic [2:0] touched_plru;

  always_comb begin
    if (!candidate_valid[0]) begin
      next_victim = 2'd0;
    end else if (!candidate_valid[1]) begin
      next_victim = 2'd1;
    end else if (!candidate_valid[2]) begin
      next_victim = 2'd2;
    end else if (!candidate_valid[3]) begin
      next_victim = 2'd3;
    end else begin
      next_victim = plru_victim(candidate_plru);
    end
  end

  // the PLRU that the fill will write is prepared with the victim
  always_ff @(posedge clk) begin
    victim <= next_victim;
    filled_plru <= plru_touch(candidate_plru, next_victim);
  end

  assign touched_plru = plru_touch(touch_plru, touch_way);

  // updates
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = !rst_n || flash_clear ||
                          (fill_write && fill_index[7:4] == 4'(group)) ||
                          (touch && touch_index[7:4] == 4'(group)) ||
                          (clear && clear_index[7:4] == 4'(group));

    clock_gate gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 16; member++) begin : g_set
      localparam logic [7:0] SET = 8'(group * 16 + member);

      logic       fill_here;
      logic [3:0] next_valid;
      logic [3:0] set_valid;
      logic [2:0] set_plru;

      assign fill_here = fill_write && fill_index == SET;

      always_comb begin
        next_valid = valid[SET];
        if (clear && clear_index == SET) begin
          next_valid = next_valid & ~clear_ways;
        end
        if (fill_here) begin
          next_valid[fill_way] = 1'b1;
        end
      end

      always_ff @(posedge group_clk) begin
        if (!rst_n || flash_clear) begin
          set_valid <= '0;
        end else begin
          set_valid <= next_valid;
        end
        if (fill_here) begin
          set_plru <= filled_plru;
        end else if (touch && touch_index == SET) begin
          set_plru <= touched_plru;
        end
      end

      assign valid[SET] = set_valid;
      assign plru[SET] = set_plru;
    end
  end

endmodule
