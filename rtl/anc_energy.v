// Energy, state mirror and best-state capture.
module anc_energy (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         clear,
  input  wire         flip_valid,
  input  wire [8:0]   flip_index,
  input  wire         flip_value,
  input  wire [15:0]  flip_delta,
  input  wire         best_check,      // the flip came from an ordinary evaluation
  input  wire         best_force,      // the flip was the last forced one
  output reg  [23:0]  energy,
  output reg  [23:0]  best_energy,
  output wire [511:0] state,
  output reg  [511:0] best_state
);

  wire zero = reset | clear;

  // ENERGY AND MIRROR
  always @(posedge clock) begin
    if (zero)
      energy <= 24'h000000;
    else if (flip_valid)
      energy <= energy + {{8{flip_delta[15]}}, flip_delta};
  end

  // Mirror words, one clock gate each
  wire [31:0] bit_select = 32'h00000001 << flip_index[4:0];

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : mirror_words
      wire mirror_clock;

      anc_clock_gate u_gate (
        .clock       (clock),
        .enable      (zero | (flip_valid & (flip_index[8:5] == k))),
        .test_enable (scan_en),
        .gated_clock (mirror_clock)
      );

      reg [31:0] word;

      always @(posedge mirror_clock) begin
        word <= zero ? 32'h00000000 : ((word & ~bit_select) | (bit_select & {32{flip_value}}));
      end

      assign state[32 * k +: 32] = word;
    end
  endgenerate

  // BEST
  // After a reset or a clear, E and the mirror are zero for at least one
  // cycle, and the best values are loaded from them then.
  reg check;
  reg force_best;
  reg zero_follow;

  always @(posedge clock) begin
    if (zero)
      check <= 1'b0;
    else
      check <= flip_valid & best_check;
  end

  always @(posedge clock) begin
    if (zero)
      force_best <= 1'b0;
    else
      force_best <= best_force;
  end

  always @(posedge clock) begin
    zero_follow <= zero;
  end

  wire lower = $signed(energy) < $signed(best_energy);
  wire capture = zero_follow | force_best | (check & lower);

  always @(posedge clock) begin
    if (capture)
      best_energy <= energy;
  end

  wire best_clock;

  anc_clock_gate u_best_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (best_clock)
  );

  always @(posedge best_clock) begin
    best_state <= state;
  end

endmodule
