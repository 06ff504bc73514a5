// One-hot pick of the valid input of highest priority among four, the lowest index on a tie.
module anc_priority_match (
  input  wire [3:0]  valid,
  input  wire [31:0] priorities,
  output wire [3:0]  winner,
  output wire [7:0]  winner_priority
);

  // Every pair is compared at once, which keeps the pick two gates behind
  // the comparators. Bit 4a+b of beats is set when input a is not beaten by b.
  wire [15:0] beats;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < 4; a = a + 1) begin : g_row
      assign beats[5*a] = valid[a];
      for (b = a + 1; b < 4; b = b + 1) begin : g_pair
        wire lower_wins = priorities[8*a +: 8] >= priorities[8*b +: 8];
        assign beats[4*a + b] = ~valid[b] | lower_wins;
        assign beats[4*b + a] = ~valid[a] | ~lower_wins;
      end
      assign winner[a] = &beats[4*a +: 4];
    end
  endgenerate

  assign winner_priority = (priorities[7:0]   & {8{winner[0]}})
                         | (priorities[15:8]  & {8{winner[1]}})
                         | (priorities[23:16] & {8{winner[2]}})
                         | (priorities[31:24] & {8{winner[3]}});

endmodule
