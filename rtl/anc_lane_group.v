// Sixteen lanes served by one random source.
module anc_lane_group (
  input  wire          clock,
  input  wire          test_enable,
  input  wire [63:0]   noise_state,
  input  wire [63:0]   coupling,
  input  wire          odd_phase,
  input  wire          subtract,
  input  wire          even_update,
  input  wire          odd_update,
  input  wire          even_accept_load,
  input  wire          odd_accept_load,
  input  wire          state_group,
  input  wire [7:0]    state_pairs,
  input  wire          even_state_write,
  input  wire          odd_state_write,
  input  wire          state_value,
  input  wire          load_group,
  input  wire [7:0]    load_pairs,
  input  wire [11:0]   even_bias,
  input  wire [11:0]   odd_bias,
  input  wire [95:0]   magnitudes,
  input  wire [15:0]   offset_term,
  input  wire          forced,
  input  wire          even_force_group,
  input  wire          odd_force_group,
  input  wire [7:0]    force_pairs,
  output wire [15:0]   accept,
  output wire [15:0]   states,
  output wire [239:0]  fields
);

  wire       even_accept_clock;
  wire       odd_accept_clock;
  wire [7:0] pair_accept;
  reg  [7:0] even_accept;
  reg  [7:0] odd_accept;

  // LANE PAIRS
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_pair
      wire state_select = state_group & state_pairs[p];

      anc_lane_pair u_pair (
        .clock               (clock),
        .test_enable         (test_enable),
        .odd_phase           (odd_phase),
        .even_update         (even_update),
        .odd_update          (odd_update),
        .subtract            (subtract),
        .even_coupling       (coupling[8*p +: 4]),
        .odd_coupling        (coupling[8*p + 4 +: 4]),
        .even_state_write    (state_select & even_state_write),
        .odd_state_write     (state_select & odd_state_write),
        .state_value         (state_value),
        .load_select         (load_group & load_pairs[p]),
        .even_bias           (even_bias),
        .odd_bias            (odd_bias),
        .even_noise          (noise_state[8*p +: 4]),
        .odd_noise           (noise_state[8*p + 4 +: 4]),
        .magnitudes          (magnitudes),
        .offset_term         (offset_term),
        .forced              (forced),
        .even_force_select   (even_force_group & force_pairs[p]),
        .odd_force_select    (odd_force_group & force_pairs[p]),
        .accept              (pair_accept[p]),
        .even_field          (fields[30*p +: 15]),
        .odd_field           (fields[30*p + 15 +: 15]),
        .even_state          (states[2*p]),
        .odd_state           (states[2*p + 1])
      );

      assign accept[2*p]     = even_accept[p];
      assign accept[2*p + 1] = odd_accept[p];
    end
  endgenerate

  // ACCEPT REGISTERS
  // Even lanes are decided at the end of cycle 3 and odd lanes at the end of
  // cycle 4. Both hold until the next token.
  anc_clock_gate u_even_accept_gate (
    .clock       (clock),
    .enable      (even_accept_load),
    .test_enable (test_enable),
    .gated_clock (even_accept_clock)
  );

  anc_clock_gate u_odd_accept_gate (
    .clock       (clock),
    .enable      (odd_accept_load),
    .test_enable (test_enable),
    .gated_clock (odd_accept_clock)
  );

  always @(posedge even_accept_clock)
    even_accept <= pair_accept;

  always @(posedge odd_accept_clock)
    odd_accept <= pair_accept;

endmodule
