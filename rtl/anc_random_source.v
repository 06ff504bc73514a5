// 64-bit xorshift source for one group of sixteen lanes.
module anc_random_source #(
  parameter [31:0] SEED_KEY = 32'h85EBCA6B
) (
  input  wire        clock,
  input  wire        test_enable,
  input  wire        advance,
  input  wire        seed_load,
  input  wire [31:0] seed,
  output reg  [63:0] state
);

  wire        source_clock;
  wire [63:0] first_step  = state ^ (state << 13);
  wire [63:0] second_step = first_step ^ (first_step >> 7);
  wire [63:0] next_state  = second_step ^ (second_step << 17);

  anc_clock_gate u_gate (
    .clock       (clock),
    .enable      (advance | seed_load),
    .test_enable (test_enable),
    .gated_clock (source_clock)
  );

  always @(posedge source_clock)
    if (seed_load)
      state <= {seed, seed ^ SEED_KEY};
    else
      state <= next_state;

endmodule
