`timescale 1ns/1ps
module anc_core_xcheck_tb;

  localparam RESET_CYCLES = 40;
  localparam CHECK_CYCLES = 600;
  localparam [31:0] IDENTIFICATION = 32'h414E4301;

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg scan_clk = 1'b0;

  always #0.588 clk = !clk;
  always #2.5 reg_clk = !reg_clk;
  always #1.25 scan_clk = !scan_clk;

  // INPUTS
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [31:0]  reg_addr = 32'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  reg  [127:0] stream_in_data = 128'd0;
  reg          stream_in_valid = 1'b0;
  reg          stream_in_last = 1'b0;

  wire [31:0]  scan_out;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [127:0] stream_out_data;
  wire         stream_out_valid;
  wire         stream_out_last;

  anc_core dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'd0),
    .scan_out         (scan_out),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .stream_in_data   (stream_in_data),
    .stream_in_valid  (stream_in_valid),
    .stream_in_last   (stream_in_last),
    .stream_out_data  (stream_out_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_last  (stream_out_last)
  );

  // CHECK
  reg     checking = 1'b0;
  integer unknown_samples = 0;
  integer checked_cycles = 0;

  task report_unknown;
    begin
      if (unknown_samples < 5)
        $display("XCHECK unknown at %0.3f ns: reg_ack=%b reg_rdata=%h stream_out_valid=%b stream_out_last=%b scan_out=%b",
                 $realtime, reg_ack, reg_rdata, stream_out_valid, stream_out_last, scan_out);
      unknown_samples = unknown_samples + 1;
    end
  endtask

  // Sampled mid-cycle in both domains, away from the edges that change them
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^{stream_out_valid, stream_out_last, scan_out} === 1'bx)
        report_unknown;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && ^{reg_ack, reg_rdata} === 1'bx)
      report_unknown;
  end

  // REGISTER READ
  reg [31:0] read_data;
  reg        read_done;
  integer    waited;

  task read_register;
    input [31:0] address;
    begin
      @(negedge reg_clk);
      reg_addr = address;
      reg_we = 1'b0;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 64) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      read_done = reg_ack === 1'b1;
      read_data = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 64) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      read_done = read_done && reg_ack === 1'b0;
    end
  endtask

  // SEQUENCE
  integer failures = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    repeat (20) @(negedge clk);
    read_register(32'h00000000);
    if (!read_done) begin
      $display("XCHECK FAIL: ID read not acknowledged (reg_ack=%b)", reg_ack);
      failures = failures + 1;
    end else if (read_data !== IDENTIFICATION) begin
      $display("XCHECK FAIL: ID read returned %h, expected %h", read_data, IDENTIFICATION);
      failures = failures + 1;
    end else begin
      $display("XCHECK ID read %h", read_data);
    end

    while (checked_cycles < CHECK_CYCLES)
      @(negedge clk);
    checking = 1'b0;

    if (unknown_samples > 0) begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", unknown_samples);
      failures = failures + 1;
    end
    $display("XCHECK checked %0d clk cycles after reset", checked_cycles);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
