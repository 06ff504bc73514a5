// Clock select between the functional clock and the scan clock.
module anc_clock_mux (
  input  wire functional_clock,
  input  wire test_clock,
  input  wire test_mode,
  output wire selected_clock
);

  assign selected_clock = test_mode ? test_clock : functional_clock;

endmodule
