// Valid and tree-PLRU flops of the TLB, 256 sets of four ways in sixteen clock-gated groups. Reads
// go in two steps, first the member within every group and then the group, so that no single
// cycle spans all 256 sets. The S1 set gives the valid bits for the compare in the S2 cycle, and
// the fill candidate's set, from the cycle it is loaded, gives the next fill's victim a cycle after
// the load. A fill sets valid and PLRU at its own S1 edge, while hits and purge ops update the set
// at S4.
module tlb_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // set of the op in S1, valid bits in the S2 cycle
  input  logic [7:0] read_index,
  output logic [3:0] read_valid,

  // set of the fill candidate, or of the entry loaded into it, and the victim a cycle later
  input  logic [7:0] victim_index,
  output logic [1:0] victim,

  // fill at the S1 edge, to the candidate's set and victim
  input  logic       fill_write,

  // hit and purge op at the S4 edge, to the set of the op in S3
  input  logic       touch,
  input  logic [1:0] touch_way,
  input  logic       clear,
  input  logic [3:0] clear_ways,

  input  logic       flash_clear
);

  import smiltene_pkg::plru_touch;
  import smiltene_pkg::plru_victim;

  logic [3:0] valid [16][16];
  logic [2:0] plru  [16][16];

  // read of the S1 set
  logic [3:0]  read_member [16];
  logic [3:0]  read_group;
  logic [7:0]  s2_index;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      read_member[group] <= valid[group][read_index[3:0]];
    end
    read_group <= read_index[7:4];
    s2_index <= read_index;
  end

  assign read_valid = read_member[read_group];

  // set of the op in S3, decoded a cycle ahead
  logic [15:0] touch_group;
  logic [15:0] touch_member;

  always_ff @(posedge clk) begin
    touch_group <= 16'd1 << s2_index[7:4];
    touch_member <= 16'd1 << s2_index[3:0];
  end

  // victim: the lowest invalid way, else the PLRU way
  logic [3:0]  victim_valid_member [16];
  logic [2:0]  victim_plru_member  [16];
  logic [3:0]  victim_group;
  logic [3:0]  candidate_valid;
  logic [2:0]  candidate_plru;
  logic [1:0]  next_victim;
  logic [2:0]  filled_plru;
  logic [15:0] fill_group;
  logic [15:0] fill_member;
  logic [3:0]  fill_way;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      victim_valid_member[group] <= valid[group][victim_index[3:0]];
      victim_plru_member[group] <= plru[group][victim_index[3:0]];
    end
    victim_group <= victim_index[7:4];
    fill_group <= 16'd1 << victim_index[7:4];
    fill_member <= 16'd1 << victim_index[3:0];
  end

  assign candidate_valid = victim_valid_member[victim_group];
  assign candidate_plru = victim_plru_member[victim_group];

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
    fill_way <= 4'd1 << next_victim;
    filled_plru <= plru_touch(candidate_plru, next_victim);
  end

  // updates
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = !rst_n || flash_clear ||
                          (fill_write && fill_group[group]) ||
                          ((touch || clear) && touch_group[group]);

    clock_gate gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar member = 0; member < 16; member++) begin : g_set
      logic       fill_here;
      logic       touch_here;
      logic       clear_here;
      logic [3:0] next_valid;
      logic [3:0] set_valid;
      logic [2:0] set_plru;

      assign fill_here = fill_write && fill_group[group] && fill_member[member];
      assign touch_here = touch && touch_group[group] && touch_member[member];
      assign clear_here = clear && touch_group[group] && touch_member[member];

      always_comb begin
        next_valid = set_valid;
        if (clear_here) begin
          next_valid = next_valid & ~clear_ways;
        end
        if (fill_here) begin
          next_valid = next_valid | fill_way;
        end
      end

      // A hit writes only the PLRU bits on its path, so the old bits are never read.
      always_ff @(posedge group_clk) begin
        if (!rst_n || flash_clear) begin
          set_valid <= '0;
        end else begin
          set_valid <= next_valid;
        end
        if (fill_here) begin
          set_plru <= filled_plru;
        end else if (touch_here) begin
          set_plru[0] <= !touch_way[1];
          if (touch_way[1]) begin
            set_plru[2] <= !touch_way[0];
          end else begin
            set_plru[1] <= !touch_way[0];
          end
        end
      end

      assign valid[group][member] = set_valid;
      assign plru[group][member] = set_plru;
    end
  end

endmodule
