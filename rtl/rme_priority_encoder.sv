// First matching rule of the combined bitmap
//
// The first stage finds the lowest set bit of every group of 16 rules and
// whether the group holds any, and the second stage takes the first group
// that does. A bitmap with no bit set gives the miss entry.
module rme_priority_encoder
  import rme_pkg::*;
(
  input  logic             clk,
  input  logic [RULES-1:0] bitmap,
  output logic [7:0]       entry
);

  localparam int GROUPS = (RULES + 15) / 16;

  logic [GROUPS*16-1:0] padded;
  logic [GROUPS-1:0]    group_any;
  logic [3:0]           group_lowest [GROUPS];
  logic [GROUPS-1:0]    group_any_q;
  // packed, to keep synthesis from inferring a memory
  logic [GROUPS-1:0][3:0] group_lowest_q;
  logic [7:0]           first;

  assign padded = {{(GROUPS*16-RULES){1'b0}}, bitmap};

  // stage 1, lowest bit per group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*16 +: 16];
      group_lowest[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (padded[g*16+b])
          group_lowest[g] = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    for (int g = 0; g < GROUPS; g++)
      group_lowest_q[g] <= group_lowest[g];
  end

  // stage 2, first non-empty group
  always_comb begin
    first = ENTRY_MISS;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g])
        first = {4'(g), group_lowest_q[g]};
    end
  end

  always_ff @(posedge clk) begin
    entry <= first;
  end

endmodule
