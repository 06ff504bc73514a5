// Reset synchronizer with a test-mode bypass.
module anc_reset_sync (
  input  wire clock,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg first;
  reg second;

  always @(posedge clock) begin
    first <= reset_in_n;
    second <= first;
  end

  assign reset_out_n = test_mode ? reset_in_n : second;

endmodule
