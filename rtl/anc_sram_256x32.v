// 256x32 single-port SRAM with its scan bypass.
module anc_sram_256x32 (
  input  wire        clock,
  input  wire        test_mode,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  wire [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (chip_enable)
  );

  // SCAN BYPASS
  // In test_mode the read data comes from a register on the macro inputs, so
  // scan never sees the macro output.
  reg [31:0] bypass;

  always @(posedge clock) begin
    bypass <= write_data ^ {22'h000000, chip_enable, write_enable, address};
  end

  assign read_data = test_mode ? bypass : macro_data;

endmodule
