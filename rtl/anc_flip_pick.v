// Four-way pick among the partition candidates, flip register and escape offset.
module anc_flip_pick (
  input  wire        clock,
  input  wire        reset,
  input  wire [3:0]  cand_run,
  input  wire [3:0]  cand_valid,
  input  wire [27:0] cand_index,        // partition p in bits 7p+6:7p
  input  wire [31:0] cand_priority,     // partition p in bits 8p+7:8p
  input  wire [63:0] cand_delta,        // partition p in bits 16p+15:16p
  input  wire [3:0]  cand_value,
  input  wire        evaluation_forced,
  input  wire [7:0]  offset_step,
  input  wire        offset_clear,
  output wire        candidate_arrived,
  output reg         flip_valid,
  output reg  [8:0]  flip_index,
  output reg         flip_value,
  output reg  [3:0]  flip_own,
  output reg  [15:0] flip_delta,
  output reg  [11:0] offset
);

  // PICK
  // Highest priority, lower partition on a tie
  wire [7:0] priority0 = cand_priority[7:0];
  wire [7:0] priority1 = cand_priority[15:8];
  wire [7:0] priority2 = cand_priority[23:16];
  wire [7:0] priority3 = cand_priority[31:24];

  wire at_least01 = priority0 >= priority1;
  wire at_least02 = priority0 >= priority2;
  wire at_least03 = priority0 >= priority3;
  wire at_least12 = priority1 >= priority2;
  wire at_least13 = priority1 >= priority3;
  wire at_least23 = priority2 >= priority3;

  wire [3:0] win;

  assign win[0] = cand_valid[0] & (!cand_valid[1] | at_least01) & (!cand_valid[2] | at_least02) & (!cand_valid[3] | at_least03);
  assign win[1] = cand_valid[1] & (!cand_valid[0] | !at_least01) & (!cand_valid[2] | at_least12) & (!cand_valid[3] | at_least13);
  assign win[2] = cand_valid[2] & (!cand_valid[0] | !at_least02) & (!cand_valid[1] | !at_least12) & (!cand_valid[3] | at_least23);
  assign win[3] = cand_valid[3] & (!cand_valid[0] | !at_least03) & (!cand_valid[1] | !at_least13) & (!cand_valid[2] | !at_least23);

  wire any_valid = |cand_valid;

  assign candidate_arrived = &cand_run;

  wire [6:0] picked_lane = ({7{win[0]}} & cand_index[6:0])
                         | ({7{win[1]}} & cand_index[13:7])
                         | ({7{win[2]}} & cand_index[20:14])
                         | ({7{win[3]}} & cand_index[27:21]);

  wire [15:0] picked_delta = ({16{win[0]}} & cand_delta[15:0])
                           | ({16{win[1]}} & cand_delta[31:16])
                           | ({16{win[2]}} & cand_delta[47:32])
                           | ({16{win[3]}} & cand_delta[63:48]);

  wire picked_value = |(win & cand_value);

  // FLIP REGISTER
  always @(posedge clock) begin
    if (reset)
      flip_valid <= 1'b0;
    else
      flip_valid <= candidate_arrived & any_valid;
  end

  always @(posedge clock) begin
    if (reset)
      flip_own <= 4'b0000;
    else
      flip_own <= {4{candidate_arrived}} & win;
  end

  always @(posedge clock) begin
    flip_index <= {win[2] | win[3], win[1] | win[3], picked_lane};
    flip_value <= picked_value;
    flip_delta <= picked_delta;
  end

  // ESCAPE OFFSET
  wire [12:0] grown = {1'b0, offset} + {5'b00000, offset_step};
  wire [11:0] limited = grown[12] ? 12'hFFF : grown[11:0];

  always @(posedge clock) begin
    if (reset | offset_clear)
      offset <= 12'h000;
    else if (candidate_arrived & !evaluation_forced)
      offset <= any_valid ? 12'h000 : limited;
  end

endmodule
