// Two lanes sharing one field adder and one acceptance unit.
module anc_lane_pair (
  input  wire        clock,
  input  wire        test_enable,
  input  wire        odd_phase,
  input  wire        even_update,
  input  wire        odd_update,
  input  wire        subtract,
  input  wire [3:0]  even_coupling,
  input  wire [3:0]  odd_coupling,
  input  wire        even_state_write,
  input  wire        odd_state_write,
  input  wire        state_value,
  input  wire        load_select,
  input  wire [11:0] even_bias,
  input  wire [11:0] odd_bias,
  input  wire [3:0]  even_noise,
  input  wire [3:0]  odd_noise,
  input  wire [95:0] magnitudes,
  input  wire [15:0] offset_term,
  input  wire        forced,
  input  wire        even_force_select,
  input  wire        odd_force_select,
  output wire        accept,
  output reg  [14:0] even_field,
  output reg  [14:0] odd_field,
  output reg         even_state,
  output reg         odd_state
);

  // The even lane is updated and compared in cycle 3, from its old field and
  // the coupling straight from the memory. The odd lane follows in cycle 4
  // with the coupling held here, so one adder and one compare serve both.
  // The memory output is unknown in cycles without a read, so the coupling
  // is masked unless a flip is in the cycle.

  wire        even_clock;
  wire        odd_clock;
  reg  [3:0]  odd_coupling_held;
  wire [14:0] sum;
  wire        compare_accept;

  // CYCLE SELECT
  wire [14:0] field    = odd_phase ? odd_field : even_field;
  wire        state    = odd_phase ? odd_state : even_state;
  wire [3:0]  noise    = odd_phase ? odd_noise : even_noise;
  wire [3:0]  coupling = (even_coupling & {4{even_update}})
                       | (odd_coupling_held & {4{odd_update}});

  always @(posedge clock)
    odd_coupling_held <= odd_coupling;

  // FIELD UPDATE
  anc_field_adder u_adder (
    .field    (field),
    .coupling (coupling),
    .subtract (subtract),
    .sum      (sum)
  );

  anc_clock_gate u_even_gate (
    .clock       (clock),
    .enable      (even_update | load_select),
    .test_enable (test_enable),
    .gated_clock (even_clock)
  );

  anc_clock_gate u_odd_gate (
    .clock       (clock),
    .enable      (odd_update | load_select),
    .test_enable (test_enable),
    .gated_clock (odd_clock)
  );

  always @(posedge even_clock)
    even_field <= load_select ? {{3{even_bias[11]}}, even_bias} : sum;

  always @(posedge odd_clock)
    odd_field <= load_select ? {{3{odd_bias[11]}}, odd_bias} : sum;

  // STATE
  always @(posedge clock)
    if (even_state_write)
      even_state <= state_value;

  always @(posedge clock)
    if (odd_state_write)
      odd_state <= state_value;

  // ACCEPTANCE
  anc_acceptance_unit u_acceptance (
    .field       (field),
    .state       (state),
    .coupling    (coupling),
    .subtract    (subtract),
    .noise       (noise),
    .magnitudes  (magnitudes),
    .offset_term (offset_term),
    .accept      (compare_accept)
  );

  assign accept = forced ? (odd_phase ? odd_force_select : even_force_select) : compare_accept;

endmodule
