// Two-flop synchronizer for a level signal.
module anc_sync2 (
  input  wire clock,
  input  wire data_in,
  output wire data_out
);

  reg first;
  reg second;

  always @(posedge clock) begin
    first <= data_in;
    second <= first;
  end

  assign data_out = second;

endmodule
