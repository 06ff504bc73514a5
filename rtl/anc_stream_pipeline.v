// Stream forwarding registers along the spine.
module anc_stream_pipeline (
  input  wire         clock,
  input  wire [127:0] in_data,
  input  wire         in_valid,
  input  wire         in_last,
  output wire [127:0] stage2_data,
  output wire         stage2_valid,
  output wire         stage2_last,
  output wire [127:0] stage3_data,
  output wire [127:0] out_data,
  output wire         out_valid,
  output wire         out_last
);

  // No reset and no enable, so that a core in reset still forwards.
  reg [129:0] stage1;
  reg [129:0] stage2;
  reg [129:0] stage3;
  reg [129:0] stage4;

  always @(posedge clock) begin
    stage1 <= {in_last, in_valid, in_data};
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign stage2_data = stage2[127:0];
  assign stage2_valid = stage2[128];
  assign stage2_last = stage2[129];
  assign stage3_data = stage3[127:0];

  assign out_data = stage4[127:0];
  assign out_valid = stage4[128];
  assign out_last = stage4[129];

endmodule
