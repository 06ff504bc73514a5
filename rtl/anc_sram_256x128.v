// Coupling memory macro with its scan bypass.
module anc_sram_256x128 #(
  parameter OBSERVED_SLICE = 0
) (
  input  wire         clock,
  input  wire         test_mode,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire [127:0] macro_data;
  reg  [31:0]  bypass;

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (chip_enable)
  );

  // BYPASS
  // Every macro shares one write data bus, so each wrapper observes one
  // quarter of it (OBSERVED_SLICE) and the eight bypass registers see it all.
  always @(posedge clock)
    bypass <= write_data[32*OBSERVED_SLICE +: 32] ^ {22'd0, chip_enable, write_enable, address};

  assign read_data = test_mode ? {4{bypass}} : macro_data;

endmodule
