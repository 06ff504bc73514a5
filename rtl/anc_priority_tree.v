// Random-priority pick over the lanes, 8 to 1 in cycle 5 and the rest in cycle 6.
module anc_priority_tree #(
  parameter VARS_PER_PART = 128
) (
  input  wire                        clock,
  input  wire                        test_enable,
  input  wire                        load,
  input  wire [VARS_PER_PART-1:0]    accept,
  input  wire [8*VARS_PER_PART-1:0]  lane_priority,
  input  wire [VARS_PER_PART-1:0]    lane_state,
  input  wire [15*VARS_PER_PART-1:0] lane_field,
  output wire                        winner_valid,
  output wire [6:0]                  winner_index,
  output wire [7:0]                  winner_priority,
  output wire                        winner_state,
  output wire [15:0]                 winner_delta
);

  localparam BLOCKS = VARS_PER_PART / 8;

  wire                block_clock;
  wire [BLOCKS-1:0]   select_valid;
  wire [8*BLOCKS-1:0] select_priority;
  wire [3*BLOCKS-1:0] select_index;
  wire [BLOCKS-1:0]   select_state;

  reg  [BLOCKS-1:0]   block_valid;
  reg  [8*BLOCKS-1:0] block_priority;
  reg  [3*BLOCKS-1:0] block_index;
  reg  [BLOCKS-1:0]   block_state;

  // Cycle 6 works on sixteen block slots, unused ones never valid.
  wire [15:0]  slot_valid;
  wire [127:0] slot_priority;
  wire [47:0]  slot_index;
  wire [15:0]  slot_state;
  wire [239:0] slot_field;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_block
      if (b < BLOCKS) begin : g_used
        // CYCLE 5: EIGHT LANES TO ONE
        anc_priority_select #(
          .INPUTS        (8),
          .INDEX_WIDTH   (3),
          .PAYLOAD_WIDTH (1)
        ) u_select (
          .valid           (accept[8*b +: 8]),
          .priorities      (lane_priority[64*b +: 64]),
          .payload         (lane_state[8*b +: 8]),
          .winner_valid    (select_valid[b]),
          .winner_priority (select_priority[8*b +: 8]),
          .winner_index    (select_index[3*b +: 3]),
          .winner_payload  (select_state[b])
        );

        // CYCLE 6: FIELD OF THE BLOCK WINNER
        // Fields do not change before the next flip, so the winner's field
        // is read here by its registered index instead of being carried.
        wire [7:0]  winner_lane = 8'd1 << block_index[3*b +: 3];
        reg  [14:0] field;
        integer k;
        always @* begin
          field = 15'd0;
          for (k = 0; k < 8; k = k + 1)
            field = field | (lane_field[15*(8*b + k) +: 15] & {15{winner_lane[k]}});
        end

        assign slot_valid[b]              = block_valid[b];
        assign slot_priority[8*b +: 8]    = block_priority[8*b +: 8];
        assign slot_index[3*b +: 3]       = block_index[3*b +: 3];
        assign slot_state[b]              = block_state[b];
        assign slot_field[15*b +: 15]     = field;
      end else begin : g_unused
        assign slot_valid[b]              = 1'b0;
        assign slot_priority[8*b +: 8]    = 8'd0;
        assign slot_index[3*b +: 3]       = 3'd0;
        assign slot_state[b]              = 1'b0;
        assign slot_field[15*b +: 15]     = 15'd0;
      end
    end
  endgenerate

  // TREE REGISTERS
  anc_clock_gate u_gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (block_clock)
  );

  always @(posedge block_clock) begin
    block_valid    <= select_valid;
    block_priority <= select_priority;
    block_index    <= select_index;
    block_state    <= select_state;
  end

  // CYCLE 6: SIXTEEN BLOCKS TO FOUR
  // Each quad's winner has its flip energy formed while the quads are
  // compared, which keeps the negation off the longest path.
  wire [3:0]  quad_valid;
  wire [31:0] quad_priority;
  wire [7:0]  quad_block;
  wire [11:0] quad_index;
  wire [3:0]  quad_state;
  wire [63:0] quad_delta;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quad
      wire [3:0] winner;
      reg  [2:0] index;
      reg        state;
      reg [14:0] field;
      integer    s;

      anc_priority_match u_match (
        .valid           (slot_valid[4*q +: 4]),
        .priorities      (slot_priority[32*q +: 32]),
        .winner          (winner),
        .winner_priority (quad_priority[8*q +: 8])
      );

      always @* begin
        index = 3'd0;
        state = 1'b0;
        field = 15'd0;
        for (s = 0; s < 4; s = s + 1) begin
          index = index | (slot_index[3*(4*q + s) +: 3] & {3{winner[s]}});
          state = state | (slot_state[4*q + s] & winner[s]);
          field = field | (slot_field[15*(4*q + s) +: 15] & {15{winner[s]}});
        end
      end

      assign quad_valid[q]           = |slot_valid[4*q +: 4];
      assign quad_block[2*q +: 2]    = {winner[3] | winner[2], winner[3] | winner[1]};
      assign quad_index[3*q +: 3]    = index;
      assign quad_state[q]           = state;
      assign quad_delta[16*q +: 16]  = ({16{state}} ^ {field[14], field}) + {15'd0, state};
    end
  endgenerate

  // CYCLE 6: FOUR QUADS TO ONE
  wire [3:0] final_winner;
  reg  [1:0] final_block;
  reg  [2:0] final_index;
  reg        final_state;
  reg [15:0] final_delta;
  integer    t;

  anc_priority_match u_final (
    .valid           (quad_valid),
    .priorities      (quad_priority),
    .winner          (final_winner),
    .winner_priority (winner_priority)
  );

  always @* begin
    final_block = 2'd0;
    final_index = 3'd0;
    final_state = 1'b0;
    final_delta = 16'd0;
    for (t = 0; t < 4; t = t + 1) begin
      final_block = final_block | (quad_block[2*t +: 2] & {2{final_winner[t]}});
      final_index = final_index | (quad_index[3*t +: 3] & {3{final_winner[t]}});
      final_state = final_state | (quad_state[t] & final_winner[t]);
      final_delta = final_delta | (quad_delta[16*t +: 16] & {16{final_winner[t]}});
    end
  end

  assign winner_valid = |quad_valid;
  assign winner_index = {final_winner[3] | final_winner[2], final_winner[3] | final_winner[1], final_block, final_index};
  assign winner_state = final_state;
  assign winner_delta = final_delta;

endmodule
