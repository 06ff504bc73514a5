`timescale 1ns/1ps

module best_iter_long_tb;

  // REGISTER MAP
  localparam logic [31:0] CONTROL_ADDRESS     = 32'h004;
  localparam logic [31:0] STATUS_ADDRESS      = 32'h008;
  localparam logic [31:0] CORE_ADDRESS        = 32'h00C;
  localparam logic [31:0] SEED_ADDRESS        = 32'h010;
  localparam logic [31:0] ENERGY_ADDRESS      = 32'h01C;
  localparam logic [31:0] BEST_ENERGY_ADDRESS = 32'h020;
  localparam logic [31:0] ITER_COUNT_ADDRESS  = 32'h024;
  localparam logic [31:0] FLIP_COUNT_ADDRESS  = 32'h028;
  localparam logic [31:0] BEST_ITER_ADDRESS   = 32'h02C;
  localparam logic [31:0] INIT_STATE_ADDRESS  = 32'h100;
  localparam logic [31:0] STATE_ADDRESS       = 32'h140;
  localparam logic [31:0] BEST_STATE_ADDRESS  = 32'h180;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] BUSY  = 32'h1;
  localparam logic [31:0] DONE  = 32'h2;

  localparam int COUPLING = 0;
  localparam int BIAS     = 1;
  localparam int SCHEDULE = 2;
  localparam int CORE_NUMBER = 5;

  localparam int REG_TIMEOUT = 400;  // reg_clk cycles
  localparam int POLL_CYCLES = 2000; // clk cycles between STATUS reads
  localparam logic [127:0] MISSING = 128'h5A5A_0BAD_C0DE_F11E_5A5A_0BAD_C0DE_F11E;

  // PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [31:0]  reg_addr = 32'b0;
  logic [31:0]  reg_wdata = 32'b0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [127:0] stream_in_data = '0;
  logic         stream_in_valid = 1'b0;
  logic         stream_in_last = 1'b0;
  wire  [127:0] stream_out_data;
  wire          stream_out_valid;
  wire          stream_out_last;
  wire  [31:0]  scan_out;

  anc_core dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .scan_clk         (1'b0),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'b0),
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

  // CLOCKS
  // reg_clk starts at an odd phase so that its edges wander against clk
  initial forever #0.588 clk = ~clk;

  initial begin
    #1.713;
    forever #2.5 reg_clk = ~reg_clk;
  end

  longint clk_cycles = 0;

  always @(posedge clk)
    clk_cycles = clk_cycles + 1;

  // CHECKS
  task automatic fail(string what);
    $display("LONG FAIL %s", what);
    $fatal(1);
  endtask

  // REGISTER PORT
  task automatic reg_access(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack for 0x%0h within %0d reg_clk cycles", address, REG_TIMEOUT));
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("reg_ack for 0x%0h did not fall within %0d reg_clk cycles", address, REG_TIMEOUT));
    end
  endtask

  task automatic reg_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [31:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'b0, data);
  endtask

  // CASE FILES
  logic [127:0] couplings [8192];
  logic [31:0]  bias [256];
  logic [31:0]  schedule [256];
  logic [31:0]  config_words [19];
  logic [31:0]  expected [37];
  logic [31:0]  expected_best_iter [1];
  string        folder;

  task automatic read_case();
    foreach (couplings[a]) couplings[a] = MISSING;
    foreach (bias[a]) bias[a] = MISSING[31:0];
    foreach (schedule[a]) schedule[a] = MISSING[31:0];
    foreach (config_words[a]) config_words[a] = MISSING[31:0];
    foreach (expected[a]) expected[a] = MISSING[31:0];
    expected_best_iter[0] = MISSING[31:0];
    $readmemh({folder, "/couplings.hex"}, couplings);
    $readmemh({folder, "/bias.hex"}, bias);
    $readmemh({folder, "/schedule.hex"}, schedule);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/best_iter.hex"}, expected_best_iter);
    if (couplings[0] === MISSING || couplings[8191] === MISSING)
      fail({folder, "/couplings.hex missing or short"});
    if (bias[0] === MISSING[31:0] || bias[255] === MISSING[31:0])
      fail({folder, "/bias.hex missing or short"});
    if (schedule[0] === MISSING[31:0] || schedule[255] === MISSING[31:0])
      fail({folder, "/schedule.hex missing or short"});
    if (config_words[0] === MISSING[31:0] || config_words[18] === MISSING[31:0])
      fail({folder, "/config.hex missing or short"});
    if (expected[0] === MISSING[31:0] || expected[35] === MISSING[31:0] || expected[36] !== MISSING[31:0])
      fail({folder, "/expected.hex is not 36 words"});
    if (expected_best_iter[0] === MISSING[31:0])
      fail({folder, "/best_iter.hex missing"});
  endtask

  // PROBLEM STREAM
  task automatic stream_word(logic [127:0] data, bit last);
    @(negedge clk);
    stream_in_data = data;
    stream_in_valid = 1'b1;
    stream_in_last = last;
  endtask

  task automatic stream_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      stream_in_valid = 1'b0;
      stream_in_last = 1'b0;
    end
  endtask

  function automatic logic [127:0] header(int target, int first);
    logic [127:0] word;
    word = '0;
    word[3:0] = CORE_NUMBER;
    word[9:8] = target[1:0];
    word[28:16] = first[12:0];
    return word;
  endfunction

  // The first word, with last set, makes every core expect a header
  task automatic load_problem();
    stream_word('0, 1'b1);
    stream_word(header(COUPLING, 0), 1'b0);
    for (int a = 0; a < 8192; a++)
      stream_word(couplings[a], a == 8191);
    stream_word(header(BIAS, 0), 1'b0);
    for (int a = 0; a < 256; a++)
      stream_word({96'b0, bias[a]}, a == 255);
    stream_word(header(SCHEDULE, 0), 1'b0);
    for (int a = 0; a < 256; a++)
      stream_word({96'b0, schedule[a]}, a == 255);
    stream_idle(16);
  endtask

  // RUN
  function automatic logic [31:0] result_address(int index);
    case (index)
      0: return ENERGY_ADDRESS;
      1: return BEST_ENERGY_ADDRESS;
      2: return ITER_COUNT_ADDRESS;
      3: return FLIP_COUNT_ADDRESS;
      default: return index < 20 ? STATE_ADDRESS + 4 * (index - 4) : BEST_STATE_ADDRESS + 4 * (index - 20);
    endcase
  endfunction

  function automatic string result_name(int index);
    case (index)
      0: return "ENERGY";
      1: return "BEST_ENERGY";
      2: return "ITER_COUNT";
      3: return "FLIP_COUNT";
      default: return index < 20 ? $sformatf("STATE%0d", index - 4) : $sformatf("BEST_STATE%0d", index - 20);
    endcase
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] seen;
    longint      evaluations;
    longint      start_cycle;
    longint      limit;
    int          mismatches;

    if (!$value$plusargs("case=%s", folder))
      fail("no +case=FOLDER given");
    read_case();

    // Power-up
    repeat (8) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    reg_write(CORE_ADDRESS, 32'h100 | CORE_NUMBER);
    load_problem();

    reg_write(SEED_ADDRESS, config_words[0]);
    reg_write(SEED_ADDRESS + 4, config_words[1]);
    reg_write(SEED_ADDRESS + 8, config_words[2]);
    for (int k = 0; k < 16; k++)
      reg_write(INIT_STATE_ADDRESS + 4 * k, config_words[3 + k]);

    // Watchdog of ten clk cycles an evaluation, as the bench's
    evaluations = longint'(config_words[1] & 32'h1FF) * longint'(config_words[2] & 32'hFFFF);
    for (int k = 0; k < 16; k++)
      evaluations += $countones(config_words[3 + k]);
    limit = 10 * evaluations + 5000;

    reg_write(STATUS_ADDRESS, DONE);
    reg_write(CONTROL_ADDRESS, START);
    start_cycle = clk_cycles;
    $display("LONG START %s: %0d evaluations at clk cycle %0d", folder, evaluations, start_cycle);
    do begin
      repeat (POLL_CYCLES) @(posedge clk);
      reg_read(STATUS_ADDRESS, status);
      if (clk_cycles - start_cycle > limit)
        fail($sformatf("DONE not set within %0d clk cycles", limit));
    end while (!(status & DONE));
    if (status & BUSY)
      fail("BUSY set with DONE");
    $display("LONG RUN %0d clk cycles", clk_cycles - start_cycle);

    mismatches = 0;
    for (int k = 0; k < 36; k++) begin
      reg_read(result_address(k), seen);
      if (seen !== expected[k]) begin
        $display("LONG MISMATCH %s: expected 0x%08h, seen 0x%08h", result_name(k), expected[k], seen);
        mismatches++;
      end
    end
    reg_read(BEST_ITER_ADDRESS, seen);
    $display("LONG BEST_ITER expected 0x%06h, seen 0x%06h", expected_best_iter[0], seen);
    if (seen !== expected_best_iter[0]) begin
      $display("LONG MISMATCH BEST_ITER: expected 0x%08h, seen 0x%08h", expected_best_iter[0], seen);
      mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("%0d registers differ from the model", mismatches));
    $display("LONG PASS");
    $finish;
  end

endmodule
