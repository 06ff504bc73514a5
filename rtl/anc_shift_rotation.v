// Rotation of the shift clock over the five clock groups.
module anc_shift_rotation (
  input  wire       clock,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire [4:0] group_enable
);

  wire shift = test_mode & scan_en;

  reg [4:0] rotation;  // one-hot: partitions 0 to 3, then top

  // Outside shift the counter rests on partition 0, so every shift starts there.
  always @(posedge clock) begin
    if (!shift)
      rotation <= 5'b00001;
    else
      rotation <= {rotation[3:0], rotation[4]};
  end

  assign group_enable = rotation | {5{!shift}};

endmodule
