`timescale 1ns/1ps
module scan_shift_tb;

  parameter TOP_LEVEL = 1;         // 1: anc_core, 0: anc_partition alone
  parameter CHAINS = 32;
  parameter MAX_LENGTH = 1024;
  parameter RANDOM_STEPS = 1100;
  parameter SEED = 1;

  localparam FLUSH_STEPS = MAX_LENGTH + 8;
  localparam STEPS = 2 * FLUSH_STEPS + RANDOM_STEPS;

  // CLOCKS
  // One shift step is one rotation of five scan_clk cycles: partitions 0 to 3, then the top.
  // A partition alone gets the partition 0 edge of each rotation.
  reg scan_clk = 1'b0;
  reg partition_clock = 1'b0;

  task scan_cycle;
    input partition_edge;
    begin
      #1.25;
      scan_clk = 1'b1;
      partition_clock = partition_edge;
      #1.25;
      scan_clk = 1'b0;
      partition_clock = 1'b0;
    end
  endtask

  task shift_step;
    integer c;
    begin
      for (c = 0; c < 5; c = c + 1)
        scan_cycle(c == 0);
    end
  endtask

  // DEVICE
  reg               scan_en = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  generate
    if (TOP_LEVEL) begin : core
      anc_core dut (
        .clk              (1'b0),
        .reg_clk          (1'b0),
        .scan_clk         (scan_clk),
        .rst_n            (1'b1),
        .reg_rst_n        (1'b1),
        .test_mode        (1'b1),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .reg_req          (1'b0),
        .reg_we           (1'b0),
        .reg_addr         (32'd0),
        .reg_wdata        (32'd0),
        .reg_ack          (),
        .reg_rdata        (),
        .stream_in_data   (128'd0),
        .stream_in_valid  (1'b0),
        .stream_in_last   (1'b0),
        .stream_out_data  (),
        .stream_out_valid (),
        .stream_out_last  ()
      );
    end else begin : partition
      anc_partition dut (
        .clk             (partition_clock),
        .rst             (1'b0),
        .flip_valid      (1'b0),
        .flip_index      (9'd0),
        .flip_value      (1'b0),
        .flip_own        (1'b0),
        .ctl_run         (1'b0),
        .ctl_temperature (8'd0),
        .ctl_offset      (12'd0),
        .ctl_force       (1'b0),
        .ctl_force_own   (1'b0),
        .ctl_force_index (7'd0),
        .ctl_seed_load   (1'b0),
        .ctl_seed        (32'd0),
        .load_we         (1'b0),
        .load_re         (1'b0),
        .load_field      (1'b0),
        .load_addr       (11'd0),
        .load_data       (128'd0),
        .load_rdata      (),
        .cand_run        (),
        .cand_valid      (),
        .cand_index      (),
        .cand_priority   (),
        .cand_delta      (),
        .cand_value      (),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .scan_en         (scan_en),
        .test_mode       (1'b1)
      );
    end
  endgenerate

  // HISTORY
  reg     [CHAINS-1:0] applied [0:STEPS-1];
  integer              step = 0;

  task shift_in;
    input [CHAINS-1:0] bits;
    begin
      scan_in = bits;
      applied[step] = bits;
      shift_step;
      step = step + 1;
    end
  endtask

  // SEQUENCE
  reg     [CHAINS-1:0] polarity;
  reg     [CHAINS-1:0] arrived;
  integer              length [0:CHAINS-1];
  integer              mismatches [0:CHAINS-1];
  integer              ones_start;
  integer              k;
  integer              failures = 0;
  integer              seed = SEED;
  reg     [CHAINS-1:0] pattern;
  reg     [CHAINS-1:0] expected;
  reg     [255:0]      dump_file;
  reg                  dumping = 1'b0;

  initial begin
    // Capture cycles put the rotation on partition 0, so the first shift edge is its own
    scan_cycle(1'b1);
    scan_cycle(1'b1);
    scan_en = 1'b1;

    // FLUSH
    while (step < FLUSH_STEPS)
      shift_in({CHAINS{1'b0}});
    polarity = scan_out;
    for (k = 0; k < CHAINS; k = k + 1) begin
      length[k] = 0;
      mismatches[k] = 0;
      if (polarity[k] !== 1'b0 && polarity[k] !== 1'b1) begin
        $display("SCAN FAIL chain %0d: scan_out is %b after %0d steps of zeros", k, polarity[k], FLUSH_STEPS);
        failures = failures + 1;
      end
    end

    // LENGTH
    ones_start = step;
    arrived = {CHAINS{1'b0}};
    while (step < 2 * FLUSH_STEPS) begin
      shift_in({CHAINS{1'b1}});
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (!arrived[k] && scan_out[k] !== polarity[k]) begin
          arrived[k] = 1'b1;
          length[k] = step - ones_start;
        end
      end
    end
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (!arrived[k]) begin
        $display("SCAN FAIL chain %0d: ones did not arrive within %0d steps", k, FLUSH_STEPS);
        failures = failures + 1;
      end else if (polarity[k]) begin
        $display("SCAN chain %0d length %0d inverting", k, length[k]);
      end else begin
        $display("SCAN chain %0d length %0d non-inverting", k, length[k]);
      end
    end

    // RANDOM PATTERNS
    // Activity of this phase feeds the shift IR analysis
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, scan_shift_tb);
      dumping = 1'b1;
    end
    while (step < STEPS) begin
      for (k = 0; k < CHAINS; k = k + 1)
        pattern[k] = $random(seed);
      shift_in(pattern);
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (arrived[k]) begin
          expected[k] = applied[step - length[k]][k] ^ polarity[k];
          if (scan_out[k] !== expected[k])
            mismatches[k] = mismatches[k] + 1;
        end
      end
    end
    if (dumping)
      $dumpoff;

    for (k = 0; k < CHAINS; k = k + 1) begin
      if (arrived[k] && mismatches[k] > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d random bits wrong at scan_out", k, mismatches[k], RANDOM_STEPS);
        failures = failures + 1;
      end
    end
    $display("SCAN shifted %0d steps of five scan_clk cycles, %0d random bits per chain", step, RANDOM_STEPS);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
