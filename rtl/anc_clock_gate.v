// Clock gate built on the kit's integrated clock gating cell.
module anc_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clock)
  );

endmodule
