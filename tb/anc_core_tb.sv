`timescale 1ns/1ps

module anc_core_tb;

  // REGISTER MAP
  localparam logic [31:0] ID_ADDRESS          = 32'h000;
  localparam logic [31:0] CONTROL_ADDRESS     = 32'h004;
  localparam logic [31:0] STATUS_ADDRESS      = 32'h008;
  localparam logic [31:0] CORE_ADDRESS        = 32'h00C;
  localparam logic [31:0] SEED_ADDRESS        = 32'h010;
  localparam logic [31:0] STEPS_ADDRESS       = 32'h014;
  localparam logic [31:0] ITERATIONS_ADDRESS  = 32'h018;
  localparam logic [31:0] ENERGY_ADDRESS      = 32'h01C;
  localparam logic [31:0] BEST_ENERGY_ADDRESS = 32'h020;
  localparam logic [31:0] ITER_COUNT_ADDRESS  = 32'h024;
  localparam logic [31:0] FLIP_COUNT_ADDRESS  = 32'h028;
  localparam logic [31:0] MEM_COMMIT_ADDRESS  = 32'h030;
  localparam logic [31:0] MEM_READ_ADDRESS    = 32'h034;
  localparam logic [31:0] STAGE_ADDRESS       = 32'h040;
  localparam logic [31:0] READ_DATA_ADDRESS   = 32'h050;
  localparam logic [31:0] INIT_STATE_ADDRESS  = 32'h100;
  localparam logic [31:0] STATE_ADDRESS       = 32'h140;
  localparam logic [31:0] BEST_STATE_ADDRESS  = 32'h180;

  localparam logic [31:0] ID_VALUE = 32'h414E4301;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP  = 32'h2;

  localparam logic [31:0] BUSY        = 32'h1;
  localparam logic [31:0] DONE        = 32'h2;
  localparam logic [31:0] STREAM_DROP = 32'h4;
  localparam logic [31:0] WRITE_DROP  = 32'h8;

  localparam int COUPLING = 0;
  localparam int BIAS     = 1;
  localparam int SCHEDULE = 2;
  localparam int NO_TARGET = 3;

  localparam int COUPLING_WORDS = 8192;
  localparam int SMALL_WORDS    = 256;

  // Register-port cycles to wait for an acknowledge before giving up
  localparam int REG_TIMEOUT = 400;

  // The control run loads this case's problem, with words mended through
  // commits, runs the case and then uses the problem for everything else
  localparam string CONTROL_CASE = "greedy";

  // PORTS
  logic         clk;
  logic         reg_clk;
  logic         scan_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;
  logic         reg_req;
  logic         reg_we;
  logic [31:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [127:0] stream_in_data;
  logic         stream_in_valid;
  logic         stream_in_last;
  wire  [127:0] stream_out_data;
  wire          stream_out_valid;
  wire          stream_out_last;

  anc_core dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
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

  // PORT DRIVES
  // Every design input is written at module scope. Verilator 5.046 does not
  // re-evaluate a clock gate's latch after a class method writes one of its
  // inputs, so class code writes these copies and the block below passes
  // them on. The stream and scan data have their own module-scope drivers.
  logic         drive_rst_n = 1'b0;
  logic         drive_reg_rst_n = 1'b0;
  logic         drive_test_mode = 1'b0;
  logic         drive_scan_en = 1'b0;
  logic         drive_reg_req = 1'b0;
  logic         drive_reg_we = 1'b0;
  logic [31:0]  drive_reg_addr = 32'b0;
  logic [31:0]  drive_reg_wdata = 32'b0;

  // A process with a wait, since Verilator treats a plain always block of
  // this form as combinational logic and then misses the class's writes
  initial begin : port_drive
    forever begin
      rst_n = drive_rst_n;
      reg_rst_n = drive_reg_rst_n;
      test_mode = drive_test_mode;
      scan_en = drive_scan_en;
      reg_req = drive_reg_req;
      reg_we = drive_reg_we;
      reg_addr = drive_reg_addr;
      reg_wdata = drive_reg_wdata;
      @(drive_rst_n or drive_reg_rst_n or drive_test_mode or drive_scan_en
        or drive_reg_req or drive_reg_we or drive_reg_addr or drive_reg_wdata);
    end
  end

  // RUN STATE
  string     test_name = "workload";
  real       clk_period_ns = 1.176;
  real       watchdog_ns = 5000.0;
  bit        failed = 1'b0;
  longint    clk_cycles = 0;
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic void fail(string what);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, what);
    end
    $finish;
  endfunction

  function automatic void check_equal(string what, logic [159:0] expected, logic [159:0] seen);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = random_word();
    return int'(value % limit);
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts at an odd phase so that its edges wander against clk
  initial begin
    reg_clk = 1'b0;
    #1.713;
    forever #2.5 reg_clk = ~reg_clk;
  end

  bit scan_clock_on = 1'b0;

  initial begin
    scan_clk = 1'b0;
    wait (scan_clock_on);
    #0.417;
    forever #1.25 scan_clk = ~scan_clk;
  end

  // Scan test stimulus, new chain and stream inputs after every scan_clk edge
  always @(negedge scan_clk) begin
    logic [31:0] coin;
    scan_in = random_word();
    coin = random_word();
    stream_in_data = random_data();
    stream_in_valid = coin[0];
    stream_in_last = coin[1];
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: no end after %0.0f ns", watchdog_ns));
  end

  // STREAM DRIVER AND FORWARDING CHECK
  typedef struct packed {
    logic         last;
    logic         valid;
    logic [127:0] data;
  } stream_word_t;

  stream_word_t stream_queue [$];
  bit           stream_driver_on = 1'b0;
  bit           stream_check_on = 1'b0;
  bit           stream_frame_open = 1'b0;
  logic [127:0] idle_data = '0;
  logic [129:0] stream_history [4];
  int           stream_captures = 0;

  always @(posedge clk) begin
    clk_cycles = clk_cycles + 1;
    if (stream_check_on) begin
      stream_history[3] = stream_history[2];
      stream_history[2] = stream_history[1];
      stream_history[1] = stream_history[0];
      stream_history[0] = {stream_in_last, stream_in_valid, stream_in_data};
      stream_captures = stream_captures + 1;
    end
  end

  // Idle cycles carry changing data with valid low. Between frames last is
  // random too, inside a frame it stays low.
  always @(negedge clk) begin
    stream_word_t word;
    logic [31:0] coin;
    if (stream_check_on && stream_captures >= 4 && {stream_out_last, stream_out_valid, stream_out_data} !== stream_history[3])
      check_equal($sformatf("stream_out {last, valid, data} at clk cycle %0d", clk_cycles),
                  stream_history[3], {stream_out_last, stream_out_valid, stream_out_data});
    if (stream_driver_on) begin
      if (stream_queue.size() != 0) begin
        word = stream_queue.pop_front();
      end else begin
        coin = random_word();
        idle_data = {idle_data[95:0], coin};
        word.data = idle_data;
        word.valid = 1'b0;
        word.last = stream_frame_open ? 1'b0 : coin[7];
      end
      if (word.valid)
        stream_frame_open = !word.last;
      stream_in_data = word.data;
      stream_in_valid = word.valid;
      stream_in_last = word.last;
    end
  end

  // REGISTER PORT
  longint last_request_cycle = 0;
  real    last_request_ns = 0.0;

  // SETTINGS HELD BY THE CORE
  logic [31:0] settings_held [19];
  bit          settings_held_known = 1'b0;
  bit          configuring = 1'b0;

  always @(negedge rst_n)
    settings_held_known = 1'b0;

  // Called at a reg_clk falling edge
  function automatic void request_raise(bit write, logic [31:0] address, logic [31:0] data);
    if (write && !configuring && (address[8:2] == 7'h04 || address[8:2] == 7'h05 || address[8:2] == 7'h06 || address[8:6] == 3'b100))
      settings_held_known = 1'b0;
    drive_reg_we = write;
    drive_reg_addr = address;
    drive_reg_wdata = data;
    drive_reg_req = 1'b1;
    last_request_cycle = clk_cycles;
    last_request_ns = $realtime;
  endfunction

  task automatic request_wait_ack();
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack for %s of 0x%0h within %0d reg_clk cycles", reg_we ? "write" : "read", reg_addr, REG_TIMEOUT));
    end while (!reg_ack);
    if (waited < 4)
      fail($sformatf("reg_ack for 0x%0h: expected 4 reg_clk edges at least after reg_req, seen %0d", reg_addr, waited));
  endtask

  // The falling edge at which reg_ack was last seen low after a transfer. The
  // next request may be raised at that edge.
  real request_free_ns = -1.0;

  // Fields are scrambled once the request drops, since only the held values count
  task automatic request_finish();
    int waited;
    drive_reg_req = 1'b0;
    drive_reg_we = random_word() & 1;
    drive_reg_addr = random_word();
    drive_reg_wdata = random_word();
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("reg_ack did not fall within %0d reg_clk cycles of reg_req", REG_TIMEOUT));
    end
    request_free_ns = $realtime;
  endtask

  // One process drives every ordinary transfer, so that each call of
  // reg_access stays small once Verilator has inlined it.
  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int           reg_requests_made = 0;
  int           reg_requests_done = 0;
  logic [31:0]  reg_response = 32'b0;

  initial begin : register_port_driver
    reg_request_t request;
    forever begin
      wait (reg_requests.size() != 0);
      request = reg_requests.pop_front();
      if ($realtime != request_free_ns)
        @(negedge reg_clk);
      request_raise(request.write, request.address, request.data);
      request_wait_ack();
      reg_response = reg_rdata;
      request_finish();
      reg_requests_done++;
    end
  end

  // REGISTER PORT MONITOR
  bit          reg_monitor_on = 1'b0;
  bit          request_at_edge = 1'b0;
  bit          core_reset_at_edge = 1'b0;
  int          reg_reset_edges = 0;
  logic        previous_ack = 1'b0;
  logic [31:0] previous_rdata = 32'b0;

  always @(posedge reg_clk) begin
    request_at_edge = reg_req;
    core_reset_at_edge = !rst_n;
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  // reg_rst_n reaches reg_ack and reg_rdata on the 2nd or 3rd reg_clk edge
  // after it falls. Until then the port keeps its ordinary behaviour, except
  // that the requester has already dropped reg_req.
  always @(negedge reg_clk) begin
    if (reg_monitor_on) begin
      if (reg_ack && !previous_ack && !request_at_edge && reg_reset_edges == 0)
        fail("reg_ack rose while reg_req was low");
      if (reg_ack && !previous_ack && core_reset_at_edge)
        fail("reg_ack rose while rst_n was asserted");
      if (!reg_ack && previous_ack && request_at_edge && reg_reset_edges < 2)
        fail($sformatf("reg_ack fell while reg_req was high (reg_clk edge %0d of reg_rst_n)", reg_reset_edges));
      if (reg_reset_edges >= 3 && (reg_ack !== 1'b0 || reg_rdata !== 32'b0))
        fail($sformatf("reg_clk edge %0d of reg_rst_n: expected reg_ack 0 and reg_rdata 0, seen %0d and 0x%0h", reg_reset_edges, reg_ack, reg_rdata));
      if (reg_rdata !== previous_rdata && !(reg_ack && !previous_ack) && !(reg_reset_edges >= 2 && reg_rdata === 32'b0))
        fail($sformatf("reg_rdata changed from 0x%0h to 0x%0h without a new acknowledge (reg_clk edge %0d of reg_rst_n)", previous_rdata, reg_rdata, reg_reset_edges));
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // REFERENCE MODEL
  // The specification's run in SystemVerilog, on the bench's copy of the
  // memories. It is held to every case's expected.hex and then predicts the
  // runs that have no case (STOP, other settings). A class keeps Verilator
  // from inlining it at every call.
  class AnnealModel;
    localparam int NOISE [16] = '{-14, -9, -7, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 7, 9, 14};
    localparam logic [31:0] SEED_CONSTANT [4] = '{32'h9E3779B9, 32'h3C6EF372, 32'hDAA66D2B, 32'h78DDE6E4};

    byte         coupling [512][512];  // [row][column]
    int          bias [512];
    logic [31:0] schedule [256];
    logic [31:0] settings [19];
    bit          symmetric;
    int          field [512];
    bit          x [512];
    bit          best_x [512];
    int          energy;
    int          best;
    int          offset;
    int          iterations;
    int          flips;
    logic [63:0] source [4][8];
    logic [31:0] result [36];
    bit          row_known [512];
    bit          row_read [512];
    int          unknown_row;

    function void set_coupling_word(int address, logic [127:0] word);
      for (int c = 0; c < 32; c++)
        coupling[address / 16][(address % 16) * 32 + c] = byte'($signed(word[4 * c +: 4]));
    endfunction

    function void set_bias_word(int address, logic [31:0] word);
      bias[2 * address] = int'($signed(word[11:0]));
      bias[2 * address + 1] = int'($signed(word[27:16]));
    endfunction

    function void check_symmetry();
      symmetric = 1'b1;
      for (int i = 0; i < 512; i++)
        for (int j = 0; j <= i; j++)
          if (row_known[i] && row_known[j] && (coupling[i][j] != coupling[j][i] || (i == j && coupling[i][j] != 0)))
            symmetric = 1'b0;
    endfunction

    function void advance();
      logic [63:0] s;
      for (int p = 0; p < 4; p++)
        for (int g = 0; g < 8; g++) begin
          s = source[p][g];
          s = s ^ (s << 13);
          s = s ^ (s >> 7);
          s = s ^ (s << 17);
          source[p][g] = s;
        end
    endfunction

    function void flip(int j);
      row_read[j] = 1'b1;
      if (!row_known[j])
        unknown_row = j;
      energy += x[j] ? -field[j] : field[j];
      x[j] = !x[j];
      for (int i = 0; i < 512; i++)
        field[i] += x[j] ? int'(coupling[j][i]) : -int'(coupling[j][i]);
    endfunction

    function void take_best();
      best = energy;
      for (int i = 0; i < 512; i++)
        best_x[i] = x[i];
    endfunction

    function void evaluate(int temperature, int offset_step);
      int pick;
      int pick_rank;
      logic [63:0] s;
      int k;
      int noise;
      int rank;
      int delta;
      pick = -1;
      pick_rank = -1;
      for (int i = 0; i < 512; i++) begin
        s = source[i / 128][(i % 128) / 16];
        k = i % 16;
        noise = int'(s[4 * k +: 4]);
        rank = 16 * int'(s[4 * ((k + 8) % 16) +: 4]) + int'(s[4 * ((k + 4) % 16) +: 4]);
        delta = x[i] ? -field[i] : field[i];
        if (delta < temperature * NOISE[noise] + offset && rank > pick_rank) begin
          pick = i;
          pick_rank = rank;
        end
      end
      advance();
      if (pick >= 0) begin
        flip(pick);
        offset = 0;
        flips++;
        if (energy < best)
          take_best();
      end else begin
        offset = offset + offset_step > 4095 ? 4095 : offset + offset_step;
      end
      iterations++;
    endfunction

    // Field load. It stays out of run() because Verilator folded the members
    // that it clears through the later calls that change them.
    function void load_fields();
      logic [31:0] seed_word;
      logic [31:0] mix;
      for (int i = 0; i < 512; i++) begin
        field[i] = bias[i];
        x[i] = 1'b0;
        best_x[i] = 1'b0;
        row_read[i] = 1'b0;
      end
      unknown_row = -1;
      energy = 0;
      best = 0;
      offset = 0;
      iterations = 0;
      flips = 0;
      for (int p = 0; p < 4; p++)
        for (int g = 0; g < 8; g++) begin
          seed_word = settings[0] ^ SEED_CONSTANT[p];
          mix = 32'h85EBCA6B * (g + 1);
          source[p][g] = {seed_word, seed_word ^ mix};
        end
    endfunction

    // stop_after < 0 runs the whole schedule
    function void run(int stop_after);
      int forced;
      int steps;
      int per_step;
      logic [31:0] word;
      load_fields();

      forced = 0;
      for (int i = 0; i < 512; i++) begin
        word = settings[3 + i / 32];
        if (word[i % 32]) begin
          flip(i);
          advance();
          forced++;
        end
      end
      if (forced != 0)
        take_best();

      steps = int'(settings[1] & 32'h1FF);
      per_step = int'(settings[2] & 32'hFFFF);
      for (int step = 0; step < steps; step++) begin
        word = schedule[step];
        for (int n = 0; n < per_step; n++)
          if (stop_after < 0 || iterations < stop_after)
            evaluate(int'(word[7:0]), int'(word[15:8]));
      end

      result[0] = energy;
      result[1] = best;
      result[2] = iterations;
      result[3] = flips;
      for (int k = 0; k < 16; k++)
        for (int b = 0; b < 32; b++) begin
          result[4 + k][b] = x[32 * k + b];
          result[20 + k][b] = best_x[32 * k + b];
        end
    endfunction

    // E(x) of a state given as 16 words from words[first]
    function int energy_of(logic [31:0] words [36], int first);
      int total;
      bit state [512];
      for (int i = 0; i < 512; i++)
        state[i] = words[first + i / 32][i % 32];
      total = 0;
      for (int i = 0; i < 512; i++)
        if (state[i]) begin
          total += bias[i];
          for (int j = i + 1; j < 512; j++)
            if (state[j])
              total += int'(coupling[i][j]);
        end
      return total;
    endfunction
  endclass

  // TESTBENCH
  // Tasks live in a class, because Verilator compiles a class method once
  // where it inlines a module task at every call.
  class Bench;

    // STREAM WORDS
    function void push_word(logic [127:0] data, bit valid, bit last);
      stream_word_t word;
      word.data = data;
      word.valid = valid;
      word.last = last;
      stream_queue.push_back(word);
    endfunction

    function void push_gap(int cycles);
      repeat (cycles) push_word(random_data(), 1'b0, 1'b0);
    endfunction

    task stream_wait_empty();
      while (stream_queue.size() != 0)
        @(negedge clk);
    endtask

    // Covers the four forwarding stages and the top's write pipeline
    task stream_drain();
      stream_wait_empty();
      repeat (12) @(negedge clk);
    endtask

    // FRAMES
    logic [127:0] frame_words [$];
    int           core_number = 0;

    function logic [127:0] frame_header(int core, bit broadcast, int target, int first);
      logic [127:0] header;
      header = '0;
      header[3:0] = core[3:0];
      header[4] = broadcast;
      header[9:8] = target[1:0];
      header[28:16] = first[12:0];
      return header;
    endfunction

    function void push_frame(logic [127:0] header, int gap_percent);
      push_word(header, 1'b1, frame_words.size() == 0);
      foreach (frame_words[i]) begin
        while (gap_percent != 0 && random_below(100) < gap_percent)
          push_word(random_data(), 1'b0, 1'b0);
        push_word(frame_words[i], 1'b1, i == frame_words.size() - 1);
      end
    endfunction

    // MEMORY SHADOW
    logic [127:0] coupling_shadow [COUPLING_WORDS];
    bit           coupling_known [COUPLING_WORDS];
    logic [31:0]  bias_shadow [SMALL_WORDS];
    bit           bias_known [SMALL_WORDS];
    logic [31:0]  schedule_shadow [SMALL_WORDS];
    bit           schedule_known [SMALL_WORDS];

    function void shadow_write(int target, int address, logic [127:0] data);
      case (target)
        COUPLING: begin
          coupling_shadow[address % COUPLING_WORDS] = data;
          coupling_known[address % COUPLING_WORDS] = 1'b1;
        end
        BIAS: begin
          bias_shadow[address % SMALL_WORDS] = data[31:0];
          bias_known[address % SMALL_WORDS] = 1'b1;
        end
        SCHEDULE: begin
          schedule_shadow[address % SMALL_WORDS] = data[31:0];
          schedule_known[address % SMALL_WORDS] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    // Memory words that a frame reaches, whether it is taken or not
    int touched_target [$];
    int touched_address [$];

    function void touch(int target, int address);
      touched_target.push_back(target);
      touched_address.push_back(address);
    endfunction

    function void frame_effect(int target, int first, bit taken);
      foreach (frame_words[i]) begin
        if (target == COUPLING) begin
          if (taken)
            shadow_write(COUPLING, first + i, frame_words[i]);
          touch(COUPLING, (first + i) % COUPLING_WORDS);
        end else if (target == BIAS || target == SCHEDULE) begin
          if (taken)
            shadow_write(target, first + i, frame_words[i]);
          touch(target, (first + i) % SMALL_WORDS);
        end else begin
          touch(COUPLING, (first + i) % COUPLING_WORDS);
          touch(BIAS, (first + i) % SMALL_WORDS);
          touch(SCHEDULE, (first + i) % SMALL_WORDS);
        end
      end
      // the word after a bias or schedule frame stays as it was
      if (target == BIAS || target == SCHEDULE)
        touch(target, (first + frame_words.size()) % SMALL_WORDS);
    endfunction

    // REGISTER ACCESS
    task reg_access(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
      int ticket;
      reg_requests_made++;
      ticket = reg_requests_made;
      reg_requests.push_back({write, address, data});
      wait (reg_requests_done == ticket);
      read_data = reg_response;
    endtask

    task reg_write(logic [31:0] address, logic [31:0] data);
      logic [31:0] unused;
      reg_access(1'b1, address, data, unused);
    endtask

    task reg_read(logic [31:0] address, output logic [31:0] data);
      reg_access(1'b0, address, 32'b0, data);
    endtask

    task reg_expect(logic [31:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] seen;
      reg_read(address, seen);
      check_equal($sformatf("%s (0x%0h)", what, address), expected & mask, seen & mask);
    endtask

    // MEMORY ACCESS BY REGISTERS
    task mem_read(int target, int address, output logic [127:0] data);
      logic [31:0] word;
      data = '0;
      reg_write(MEM_READ_ADDRESS, (target << 16) | (address & 32'h1FFF));
      for (int k = 0; k < 4; k++) begin
        if (k == 0 || target == COUPLING || random_below(8) == 0) begin
          reg_read(READ_DATA_ADDRESS + 4 * k, word);
          data[32 * k +: 32] = word;
        end
      end
    endtask

    task mem_expect(int target, int address, string what);
      logic [127:0] seen;
      logic [127:0] expected;
      bit known;
      case (target)
        COUPLING: begin
          known = coupling_known[address % COUPLING_WORDS];
          expected = coupling_shadow[address % COUPLING_WORDS];
        end
        BIAS: begin
          known = bias_known[address % SMALL_WORDS];
          expected = {96'b0, bias_shadow[address % SMALL_WORDS]};
        end
        SCHEDULE: begin
          known = schedule_known[address % SMALL_WORDS];
          expected = {96'b0, schedule_shadow[address % SMALL_WORDS]};
        end
        default: begin
          known = 1'b1;
          expected = '0;
        end
      endcase
      if (!known)
        fail($sformatf("%s: memory %0d word 0x%0h was never written by the bench", what, target, address));
      mem_read(target, address, seen);
      check_equal($sformatf("%s: MEM_READ of memory %0d word 0x%0h", what, target, address), expected, seen);
    endtask

    task check_touched(string what);
      bit done [int];
      int target;
      int address;
      while (touched_target.size() != 0) begin
        target = touched_target.pop_front();
        address = touched_address.pop_front();
        if (!done.exists(target * 65536 + address)) begin
          done[target * 65536 + address] = 1'b1;
          mem_expect(target, address, what);
        end
      end
    endtask

    task stage_word(logic [127:0] data, int words);
      for (int k = 0; k < words; k++)
        reg_write(STAGE_ADDRESS + 4 * k, data[32 * k +: 32]);
    endtask

    task mem_commit(int target, int address, logic [127:0] data, bit taken);
      stage_word(data, target == COUPLING ? 4 : 1);
      reg_write(MEM_COMMIT_ADDRESS, (target << 16) | (address & 32'h1FFF));
      if (taken)
        shadow_write(target, address, data);
    endtask

    // CASE FILES
    localparam logic [127:0] MISSING = 128'h5A5A_0BAD_C0DE_F11E_5A5A_0BAD_C0DE_F11E;

    logic [127:0] case_couplings [COUPLING_WORDS];
    logic [31:0]  case_bias [SMALL_WORDS];
    logic [31:0]  case_schedule [SMALL_WORDS];
    logic [31:0]  case_config [19];
    logic [31:0]  case_expected [36];
    string        case_name = "";

    function string result_name(int index);
      case (index)
        0: return "ENERGY";
        1: return "BEST_ENERGY";
        2: return "ITER_COUNT";
        3: return "FLIP_COUNT";
        default: return index < 20 ? $sformatf("STATE%0d", index - 4) : $sformatf("BEST_STATE%0d", index - 20);
      endcase
    endfunction

    function logic [31:0] result_address(int index);
      case (index)
        0: return ENERGY_ADDRESS;
        1: return BEST_ENERGY_ADDRESS;
        2: return ITER_COUNT_ADDRESS;
        3: return FLIP_COUNT_ADDRESS;
        default: return index < 20 ? STATE_ADDRESS + 4 * (index - 4) : BEST_STATE_ADDRESS + 4 * (index - 20);
      endcase
    endfunction

    task read_case(string name);
      string folder;
      folder = {"tests/cases/", name, "/"};
      foreach (case_couplings[a]) case_couplings[a] = MISSING;
      foreach (case_bias[a]) case_bias[a] = MISSING[31:0];
      foreach (case_schedule[a]) case_schedule[a] = MISSING[31:0];
      foreach (case_config[a]) case_config[a] = MISSING[31:0];
      foreach (case_expected[a]) case_expected[a] = MISSING[31:0];
      $readmemh({folder, "couplings.hex"}, case_couplings);
      $readmemh({folder, "bias.hex"}, case_bias);
      $readmemh({folder, "schedule.hex"}, case_schedule);
      $readmemh({folder, "config.hex"}, case_config);
      $readmemh({folder, "expected.hex"}, case_expected);
      if (case_couplings[0] === MISSING || case_couplings[COUPLING_WORDS - 1] === MISSING)
        fail({"case ", name, ": couplings.hex missing or short"});
      if (case_bias[0] === MISSING[31:0] || case_bias[SMALL_WORDS - 1] === MISSING[31:0])
        fail({"case ", name, ": bias.hex missing or short"});
      if (case_schedule[0] === MISSING[31:0] || case_schedule[SMALL_WORDS - 1] === MISSING[31:0])
        fail({"case ", name, ": schedule.hex missing or short"});
      if (case_config[0] === MISSING[31:0] || case_config[18] === MISSING[31:0])
        fail({"case ", name, ": config.hex missing or short"});
      if (case_expected[0] === MISSING[31:0] || case_expected[35] === MISSING[31:0])
        fail({"case ", name, ": expected.hex missing or short"});
      case_name = name;
    endtask

    // Word i of the case's bias or schedule in a frame's data word, whose
    // other 96 bits are random and must be ignored
    function logic [127:0] case_small_word(int target, int i);
      logic [127:0] word;
      word = random_data();
      word[31:0] = target == BIAS ? case_bias[i] : case_schedule[i];
      return word;
    endfunction

    function bit small_word_loaded(int target, int i);
      if (target == BIAS)
        return bias_known[i] && bias_shadow[i] === case_bias[i];
      return schedule_known[i] && schedule_shadow[i] === case_schedule[i];
    endfunction

    // The coupling rows that the case's run reads, those of the variables
    // that flip. A model of its own finds them, since the other still holds
    // the previous run's problem until its results have been compared.
    AnnealModel  row_model = new;

    function void case_rows(output bit needed [512]);
      for (int a = 0; a < COUPLING_WORDS; a++)
        row_model.set_coupling_word(a, case_couplings[a]);
      for (int a = 0; a < SMALL_WORDS; a++) begin
        row_model.set_bias_word(a, case_bias[a]);
        row_model.schedule[a] = case_schedule[a];
      end
      foreach (row_model.row_known[r])
        row_model.row_known[r] = 1'b1;
      row_model.settings = case_config;
      row_model.run(-1);
      needed = row_model.row_read;
    endfunction

    // Queues for the stream the words that the bench's copy of the memories
    // does not show equal to the case, one frame for each run of such words.
    // Unless the whole problem is asked for, only the rows that the case's run
    // reads are sent, and the bench forgets the other words that differ from
    // the case.
    task send_case(string name, bit whole);
      int first;
      bit needed [512];
      read_case(name);
      if (whole)
        foreach (needed[r])
          needed[r] = 1'b1;
      else
        case_rows(needed);

      first = -1;
      for (int a = 0; a <= COUPLING_WORDS; a++) begin
        if (a < COUPLING_WORDS && needed[a / 16] && (!coupling_known[a] || coupling_shadow[a] !== case_couplings[a])) begin
          if (first < 0) begin
            first = a;
            frame_words.delete();
          end
          frame_words.push_back(case_couplings[a]);
        end else if (first >= 0) begin
          push_frame(frame_header(core_number, 1'b0, COUPLING, first), 0);
          frame_effect(COUPLING, first, 1'b1);
          first = -1;
        end
      end
      for (int a = 0; a < COUPLING_WORDS; a++)
        if (!needed[a / 16] && coupling_shadow[a] !== case_couplings[a])
          coupling_known[a] = 1'b0;

      for (int target = BIAS; target <= SCHEDULE; target++) begin
        first = -1;
        for (int i = 0; i <= SMALL_WORDS; i++) begin
          if (i < SMALL_WORDS && !small_word_loaded(target, i)) begin
            if (first < 0) begin
              first = i;
              frame_words.delete();
            end
            frame_words.push_back(case_small_word(target, i));
          end else if (first >= 0) begin
            push_frame(frame_header(core_number, 1'b0, target, first), 0);
            frame_effect(target, first, 1'b1);
            first = -1;
          end
        end
      end

      touched_target.delete();
      touched_address.delete();
    endtask

    task load_case(string name);
      send_case(name, 1'b1);
      stream_drain();
    endtask

    AnnealModel  model = new;
    logic [31:0] model_result [36];
    logic [31:0] run_config [19];

    function void model_run(int stop_after);
      foreach (model.row_known[r])
        model.row_known[r] = 1'b1;
      for (int a = 0; a < COUPLING_WORDS; a++) begin
        if (coupling_known[a])
          model.set_coupling_word(a, coupling_shadow[a]);
        else
          model.row_known[a / 16] = 1'b0;
      end
      for (int a = 0; a < SMALL_WORDS; a++) begin
        if (!bias_known[a] || !schedule_known[a])
          fail($sformatf("model: bias or schedule word 0x%0h unknown", a));
        model.set_bias_word(a, bias_shadow[a]);
        model.schedule[a] = schedule_shadow[a];
      end
      model.check_symmetry();
      model.settings = run_config;
      model.run(stop_after);
      if (model.unknown_row >= 0)
        fail($sformatf("model: variable %0d flips, but the bench did not load its coupling row", model.unknown_row));
      for (int k = 0; k < 36; k++)
        model_result[k] = model.result[k];
    endfunction

    // RUNS
    logic [31:0] seen_result [36];
    longint      run_start_cycle;
    longint      run_end_cycle;
    real         run_start_ns;
    real         run_end_ns;

    // Writes only what the core does not hold already
    task configure(logic [31:0] settings [19]);
      logic [31:0] address;
      run_config = settings;
      configuring = 1'b1;
      for (int k = 0; k < 19; k++) begin
        address = k < 3 ? SEED_ADDRESS + 4 * k : INIT_STATE_ADDRESS + 4 * (k - 3);
        if (!settings_held_known || settings_held[k] !== settings[k])
          reg_write(address, settings[k]);
      end
      configuring = 1'b0;
      settings_held = settings;
      settings_held_known = 1'b1;
    endtask

    task run_settings(logic [31:0] settings [19], string what);
      configure(settings);
      model_run(-1);
      start_run();
      wait_done();
      read_results();
      compare_results(what, model_result);
    endtask

    // The case's problem and seed with a shorter schedule
    function void shorter_settings(output logic [31:0] settings [19], input int steps, input int iterations);
      settings = case_config;
      settings[1] = steps;
      settings[2] = iterations;
    endfunction

    task start_run();
      reg_write(STATUS_ADDRESS, DONE);
      reg_write(CONTROL_ADDRESS, START);
      run_start_cycle = last_request_cycle;
      run_start_ns = last_request_ns;
    endtask

    function longint run_cycle_limit();
      longint forced;
      forced = 0;
      for (int k = 0; k < 16; k++)
        forced += $countones(run_config[3 + k]);
      return 10 * (forced + longint'(run_config[1] & 32'h1FF) * longint'(run_config[2] & 32'hFFFF)) + 5000;
    endfunction

    task wait_done();
      logic [31:0] status;
      longint limit;
      limit = run_cycle_limit();
      do begin
        reg_read(STATUS_ADDRESS, status);
        if (clk_cycles - run_start_cycle > limit)
          fail($sformatf("run of %s: DONE not set within %0d clk cycles", case_name, limit));
      end while (!(status & DONE));
      run_end_cycle = last_request_cycle;
      run_end_ns = last_request_ns;
      check_equal("STATUS BUSY after DONE", 32'b0, status & BUSY);
    endtask

    task read_results();
      for (int k = 0; k < 36; k++)
        reg_read(result_address(k), seen_result[k]);
    endtask

    task compare_results(string what, logic [31:0] expected [36]);
      for (int k = 0; k < 36; k++)
        check_equal($sformatf("%s: %s", what, result_name(k)), expected[k], seen_result[k]);
      if (seen_result[3] > seen_result[2])
        fail($sformatf("%s: FLIP_COUNT %0d above ITER_COUNT %0d", what, seen_result[3], seen_result[2]));
      if ($signed(seen_result[1]) > $signed(seen_result[0]))
        fail($sformatf("%s: BEST_ENERGY %0d above ENERGY %0d", what, $signed(seen_result[1]), $signed(seen_result[0])));
      if (model.symmetric) begin
        if (model.energy_of(seen_result, 4) != int'(seen_result[0]))
          fail($sformatf("%s: ENERGY %0d is not E(STATE) %0d", what, int'(seen_result[0]), model.energy_of(seen_result, 4)));
        if (model.energy_of(seen_result, 20) != int'(seen_result[1]))
          fail($sformatf("%s: BEST_ENERGY %0d is not E(BEST_STATE) %0d", what, int'(seen_result[1]), model.energy_of(seen_result, 20)));
      end
    endtask

    // The bench's model must agree with the case before the case judges the core
    task check_model_against_case();
      model_run(-1);
      for (int k = 0; k < 36; k++)
        if (model_result[k] !== case_expected[k])
          fail($sformatf("case %s and the bench's model disagree on %s: case 0x%0h, model 0x%0h",
                         case_name, result_name(k), case_expected[k], model_result[k]));
    endtask

    task check_run(string what);
      read_results();
      compare_results(what, case_expected);
    endtask

    // A case's results are read while the next case's problem loads
    bit          case_pending = 1'b0;
    string       pending_name;
    logic [31:0] pending_expected [36];

    task finish_case();
      if (case_pending) begin
        case_pending = 1'b0;
        read_results();
        compare_results({"case ", pending_name}, pending_expected);
      end
    endtask

    task run_case(string name);
      send_case(name, 1'b0);
      fork
        stream_drain();
        begin
          finish_case();
          configure(case_config);
        end
      join
      check_model_against_case();
      start_run();
      wait_done();
      pending_name = name;
      pending_expected = case_expected;
      case_pending = 1'b1;
    endtask

    task set_core(int number, bit valid);
      reg_write(CORE_ADDRESS, (valid << 8) | number);
      core_number = number;
    endtask

    // POWER-UP
    task power_up();
      foreach (coupling_known[a]) coupling_known[a] = 1'b0;
      foreach (bias_known[a]) bias_known[a] = 1'b0;
      foreach (schedule_known[a]) schedule_known[a] = 1'b0;
      stream_driver_on = 1'b1;
      stream_check_on = 1'b1;
      push_word(random_data(), 1'b1, 1'b1);
      repeat (6) @(negedge reg_clk);
      drive_reg_rst_n = 1'b1;
      @(negedge clk);
      drive_rst_n = 1'b1;
      reg_monitor_on = 1'b1;
      reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID after power-up");
      reg_expect(STATUS_ADDRESS, 32'b0, '1, "STATUS after power-up");
    endtask

    task hold_core_reset(int cycles);
      @(negedge clk);
      drive_rst_n = 1'b0;
      repeat (cycles) @(negedge clk);
      drive_rst_n = 1'b1;
    endtask

    // Every register of the map at its reset value, CORE unless it has been written
    task check_reset_values(string what, bit with_core);
      reg_expect(ID_ADDRESS, ID_VALUE, '1, what);
      reg_expect(CONTROL_ADDRESS, 32'b0, '1, what);
      reg_expect(STATUS_ADDRESS, 32'b0, '1, what);
      if (with_core)
        reg_expect(CORE_ADDRESS, 32'b0, 32'h10F, what);
      reg_expect(SEED_ADDRESS, 32'b0, '1, what);
      reg_expect(STEPS_ADDRESS, 32'b0, 32'h1FF, what);
      reg_expect(ITERATIONS_ADDRESS, 32'b0, 32'hFFFF, what);
      for (int k = 0; k < 4; k++)
        reg_expect(result_address(k), 32'b0, '1, what);
      for (int k = 0; k < 4; k++) begin
        reg_expect(STAGE_ADDRESS + 4 * k, 32'b0, '1, what);
        reg_expect(READ_DATA_ADDRESS + 4 * k, 32'b0, '1, what);
      end
      for (int k = 0; k < 16; k++) begin
        reg_expect(INIT_STATE_ADDRESS + 4 * k, 32'b0, '1, what);
        reg_expect(STATE_ADDRESS + 4 * k, 32'b0, '1, what);
        reg_expect(BEST_STATE_ADDRESS + 4 * k, 32'b0, '1, what);
      end
    endtask

    // TEST: WORKLOAD
    // workload_short and workload differ only in length, so the difference of
    // their run times divided by the difference of their iterations is the
    // iteration time without the run's fixed start and end.
    task test_workload();
      longint short_cycles;
      longint long_cycles;
      longint short_iterations;
      longint long_iterations;
      longint iteration_cycles;
      power_up();
      set_core(3, 1'b1);

      run_case("workload_short");
      finish_case();
      short_cycles = run_end_cycle - run_start_cycle;
      short_iterations = longint'(seen_result[2]);

      run_case("workload");
      finish_case();
      long_cycles = run_end_cycle - run_start_cycle;
      long_iterations = longint'(seen_result[2]);
      $display("FIGURE anneal_start_ns %0d", longint'($floor(run_start_ns)));
      $display("FIGURE anneal_end_ns %0d", longint'($ceil(run_end_ns)));

      check_equal("workload: FLIP_COUNT against ITER_COUNT", 128'(seen_result[2]), 128'(seen_result[3]));
      if (long_iterations <= short_iterations)
        fail($sformatf("workload has %0d iterations, workload_short %0d: no difference to measure", long_iterations, short_iterations));
      iteration_cycles = (long_cycles - short_cycles + (long_iterations - short_iterations) / 2) / (long_iterations - short_iterations);
      $display("workload: %0d cycles for %0d iterations, workload_short: %0d cycles for %0d iterations",
               long_cycles, long_iterations, short_cycles, short_iterations);
      $display("FIGURE iteration_cycles %0d", iteration_cycles);
      if (iteration_cycles > 8)
        fail($sformatf("iteration_cycles: expected 8 at most, seen %0d", iteration_cycles));
    endtask

    // TEST: ANNEALS
    task test_anneal();
      power_up();
      set_core(12, 1'b1);
      run_case("anneal_a");
      run_case("best_reset");
      finish_case();
    endtask

    task test_anneal_other();
      power_up();
      set_core(13, 1'b1);
      run_case("anneal_b");
      run_case("anneal_c");
      finish_case();
    endtask

    task test_forced();
      power_up();
      set_core(0, 1'b1);
      run_case("forced");
      run_case("forced_only");
      run_case("offset_steps");
      boundary_cases();
      finish_case();
    endtask

    // TEST: THRESHOLD BOUNDARIES
    // The cases share one problem, which the chain case loads whole. In the
    // chain every lane is accepted once at dE = -1, and in the others every
    // lane sits on or 1 above its highest threshold of the run.
    task boundary_cases();
      run_case("boundary_chain");
      run_case("boundary_equal");
      run_case("boundary_above");
      run_case("boundary_offset_a");
      run_case("boundary_offset_b");
      run_case("boundary_offset_c");
      run_case("boundary_zero");
    endtask

    // TEST: RUN CONTROL
    task run_control_cases();
      logic [31:0] settings [19];
      logic [31:0] earlier;
      logic [31:0] later;
      logic [31:0] stopped_at;
      set_core(6, 1'b1);
      load_case(CONTROL_CASE);
      shorter_settings(settings, 2, 100);
      configure(settings);
      model_run(-1);

      // STOP while idle
      reg_write(STATUS_ADDRESS, DONE);
      reg_write(CONTROL_ADDRESS, STOP);
      reg_expect(STATUS_ADDRESS, 32'b0, '1, "STATUS after STOP while idle");

      // DONE clear then START
      reg_write(STATUS_ADDRESS, DONE);
      reg_write(CONTROL_ADDRESS, START);
      run_start_cycle = last_request_cycle;
      reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS after DONE clear then START");

      // STOP during a run
      for (int n = 0; n < 200; n++) begin
        reg_read(ITER_COUNT_ADDRESS, earlier);
        if (earlier >= 40)
          break;
      end
      reg_write(CONTROL_ADDRESS, STOP);
      wait_done();
      read_results();
      stopped_at = seen_result[2];
      if (stopped_at >= model_result[2] || stopped_at < 40)
        fail($sformatf("STOP after ITER_COUNT %0d: the run ended at %0d iterations out of %0d", earlier, stopped_at, model_result[2]));
      model_run(int'(stopped_at));
      compare_results($sformatf("run stopped after %0d iterations", stopped_at), model_result);
      model_run(-1);

      // START then DONE clear, a whole run after the stopped one
      reg_write(CONTROL_ADDRESS, START);
      run_start_cycle = last_request_cycle;
      reg_write(STATUS_ADDRESS, DONE);
      reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS after START then DONE clear");

      // START while busy
      for (int n = 0; n < 200; n++) begin
        reg_read(ITER_COUNT_ADDRESS, earlier);
        if (earlier >= 20)
          break;
      end
      reg_write(CONTROL_ADDRESS, START);
      for (int n = 0; n < 20; n++) begin
        reg_read(ITER_COUNT_ADDRESS, later);
        if (later < earlier)
          fail($sformatf("START while busy restarted the run: ITER_COUNT went from %0d to %0d", earlier, later));
        earlier = later;
      end
      reg_expect(STATUS_ADDRESS, BUSY, BUSY, "STATUS BUSY after START while busy");
      wait_done();
      read_results();
      compare_results("whole run after a stopped one, with START while busy", model_result);

      // every schedule word, one iteration each
      settings[0] = random_word();
      settings[1] = 256;
      settings[2] = 1;
      configure(settings);
      model_run(-1);
      start_run();
      wait_done();
      read_results();
      compare_results("256 steps of 1 iteration", model_result);

      // no schedule steps, no iterations with forced flips
      settings[1] = 0;
      settings[2] = 100;
      configure(settings);
      model_run(-1);
      start_run();
      wait_done();
      read_results();
      compare_results("STEPS 0", model_result);
      settings[1] = 3;
      settings[2] = 0;
      for (int k = 0; k < 16; k++)
        settings[3 + k] = random_word() & random_word() & random_word();
      configure(settings);
      model_run(-1);
      start_run();
      wait_done();
      read_results();
      compare_results("ITERATIONS 0 with forced flips", model_result);
      reg_expect(STATUS_ADDRESS, DONE, '1, "STATUS at the end");
    endtask

    // Register map, run control, writes during a run and resets share one
    // problem, since a load takes 8192 clk cycles
    task test_control();
      power_up();
      mended_case();
      core_number_cases();
      run_control_cases();
      drops_during_run();
      core_reset_cases();
      register_reset_cases();
      memory_access_cases();
    endtask

    // TEST: MEMORY WRITES DURING A RUN
    task drops_during_run();
      logic [31:0] settings [19];
      logic [31:0] iterations;
      logic [127:0] staged;
      int coupling_address;
      int bias_address;
      int schedule_address;
      set_core(9, 1'b1);
      load_case(CONTROL_CASE);
      shorter_settings(settings, 2, 200);
      configure(settings);
      model_run(-1);
      coupling_address = random_below(COUPLING_WORDS);
      bias_address = random_below(SMALL_WORDS);
      schedule_address = random_below(SMALL_WORDS);
      staged = random_data();
      reg_write(STATUS_ADDRESS, STREAM_DROP | WRITE_DROP);

      start_run();
      reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS at run start");

      // staging taken, commits dropped
      stage_word(staged, 4);
      for (int k = 0; k < 4; k++)
        reg_expect(STAGE_ADDRESS + 4 * k, staged[32 * k +: 32], '1, "STAGE written during a run");
      reg_write(MEM_COMMIT_ADDRESS, (COUPLING << 16) | coupling_address);
      reg_expect(STATUS_ADDRESS, BUSY | WRITE_DROP, '1, "STATUS after a coupling commit during a run");
      reg_write(STATUS_ADDRESS, WRITE_DROP);
      reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS after WRITE_DROP clear");
      reg_write(MEM_COMMIT_ADDRESS, (BIAS << 16) | bias_address);
      reg_write(MEM_COMMIT_ADDRESS, (SCHEDULE << 16) | schedule_address);
      reg_expect(STATUS_ADDRESS, BUSY | WRITE_DROP, '1, "STATUS after bias and schedule commits during a run");
      reg_write(STATUS_ADDRESS, WRITE_DROP);

      // settings dropped
      reg_write(SEED_ADDRESS, ~settings[0]);
      reg_expect(STATUS_ADDRESS, BUSY | WRITE_DROP, '1, "STATUS after a SEED write during a run");
      reg_write(STATUS_ADDRESS, WRITE_DROP);
      reg_write(STEPS_ADDRESS, settings[1] ^ 32'h5);
      reg_expect(STATUS_ADDRESS, BUSY | WRITE_DROP, '1, "STATUS after a STEPS write during a run");
      reg_write(STATUS_ADDRESS, WRITE_DROP);
      reg_write(ITERATIONS_ADDRESS, settings[2] ^ 32'h3);
      reg_expect(STATUS_ADDRESS, BUSY | WRITE_DROP, '1, "STATUS after an ITERATIONS write during a run");
      reg_write(STATUS_ADDRESS, WRITE_DROP);
      reg_write(INIT_STATE_ADDRESS + 4 * 7, ~settings[3 + 7]);
      reg_expect(STATUS_ADDRESS, BUSY | WRITE_DROP, '1, "STATUS after an INIT_STATE write during a run");
      reg_write(STATUS_ADDRESS, WRITE_DROP);
      reg_expect(SEED_ADDRESS, settings[0], '1, "SEED after a write during a run");
      reg_expect(STEPS_ADDRESS, settings[1], 32'h1FF, "STEPS after a write during a run");
      reg_expect(ITERATIONS_ADDRESS, settings[2], 32'hFFFF, "ITERATIONS after a write during a run");
      reg_expect(INIT_STATE_ADDRESS + 4 * 7, settings[3 + 7], '1, "INIT_STATE7 after a write during a run");

      // reads performed
      mem_expect(COUPLING, coupling_address, "coupling read during a run");
      mem_expect(BIAS, bias_address, "bias read during a run");
      mem_expect(SCHEDULE, schedule_address, "schedule read during a run");
      mem_expect(COUPLING, random_below(COUPLING_WORDS), "coupling read during a run");

      // another core's frame passes, this core's is dropped
      frame_words.delete();
      for (int i = 0; i < 3; i++)
        frame_words.push_back(random_data());
      push_frame(frame_header(core_number ^ 1, 1'b0, COUPLING, coupling_address), 20);
      frame_effect(COUPLING, coupling_address, 1'b0);
      stream_drain();
      reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS after another core's frame during a run");
      frame_words.delete();
      for (int i = 0; i < 3; i++)
        frame_words.push_back(random_data());
      push_frame(frame_header(core_number, 1'b0, COUPLING, coupling_address), 20);
      frame_effect(COUPLING, coupling_address, 1'b0);
      stream_drain();
      reg_expect(STATUS_ADDRESS, BUSY | STREAM_DROP, '1, "STATUS after this core's frame during a run");
      reg_write(STATUS_ADDRESS, STREAM_DROP);
      frame_words.delete();
      frame_words.push_back(random_data());
      push_frame(frame_header(core_number ^ 2, 1'b1, BIAS, bias_address), 0);
      frame_effect(BIAS, bias_address, 1'b0);
      stream_drain();
      reg_expect(STATUS_ADDRESS, BUSY | STREAM_DROP, '1, "STATUS after a broadcast bias frame during a run");
      reg_write(STATUS_ADDRESS, STREAM_DROP);
      reg_read(ITER_COUNT_ADDRESS, iterations);
      if (iterations + 100 > model_result[2])
        fail($sformatf("the run is too short for the writes during it: %0d of %0d iterations done", iterations, model_result[2]));

      // a frame that starts in the run and ends after it
      frame_words.delete();
      for (int i = 0; i < 2; i++)
        frame_words.push_back(random_data());
      push_word(frame_header(core_number, 1'b0, SCHEDULE, schedule_address), 1'b1, 1'b0);
      push_word(frame_words[0], 1'b1, 1'b0);
      push_gap(7);
      push_word(frame_words[1], 1'b1, 1'b0);
      stream_wait_empty();
      wait_done();
      repeat (4) @(negedge clk);
      for (int i = 0; i < 3; i++) begin
        frame_words.push_back(random_data());
        push_word(frame_words[2 + i], 1'b1, i == 2);
        push_gap(3);
      end
      stream_drain();
      frame_effect(SCHEDULE, schedule_address, 1'b0);
      reg_expect(STATUS_ADDRESS, DONE | STREAM_DROP, '1, "STATUS after the frame across the run's end");
      read_results();
      compare_results("run with writes during it", model_result);
      check_touched("memory after writes during a run");
      reg_expect(SEED_ADDRESS, settings[0], '1, "SEED after the run");

      // the next frame decodes, the staging word commits
      frame_words.delete();
      frame_words.push_back(random_data());
      push_frame(frame_header(core_number, 1'b0, SCHEDULE, schedule_address), 0);
      frame_effect(SCHEDULE, schedule_address, 1'b1);
      stream_drain();
      check_touched("schedule frame after the run");
      reg_write(MEM_COMMIT_ADDRESS, (COUPLING << 16) | coupling_address);
      shadow_write(COUPLING, coupling_address, staged);
      mem_expect(COUPLING, coupling_address, "commit after the run of the word staged during it");
      reg_write(STATUS_ADDRESS, STREAM_DROP | WRITE_DROP | DONE);
      reg_expect(STATUS_ADDRESS, 32'b0, '1, "STATUS after clearing every bit");
    endtask

    // TEST: STREAM
    // Random frames of one to three words fall inside what the bench has
    // loaded. Target 3 frames are recorded against all three memories.
    int coupling_window_first = COUPLING_WORDS - 16;

    task random_frame(int core, bit broadcast, int target, bit taken, int gap_percent);
      int words;
      int first;
      words = 1 + random_below(3);
      if (target == COUPLING || target == NO_TARGET)
        first = (coupling_window_first + random_below(60)) % COUPLING_WORDS;
      else
        first = random_below(8192);
      frame_words.delete();
      for (int i = 0; i < words; i++)
        frame_words.push_back(random_data());
      push_frame(frame_header(core, broadcast, target, first), gap_percent);
      frame_effect(target, first, taken && target != NO_TARGET);
    endtask

    function int other_core(int core);
      int other;
      other = random_below(15);
      return other >= core ? other + 1 : other;
    endfunction

    task load_windows();
      int first;
      frame_words.delete();
      for (int i = 0; i < 64; i++)
        frame_words.push_back(random_data());
      push_frame(frame_header(core_number, 1'b0, COUPLING, coupling_window_first), 0);
      frame_effect(COUPLING, coupling_window_first, 1'b1);
      // whole bias and schedule memories from a random first address, which wraps
      for (int target = BIAS; target <= SCHEDULE; target++) begin
        first = random_below(8192);
        frame_words.delete();
        for (int i = 0; i < SMALL_WORDS; i++)
          frame_words.push_back(random_data());
        push_frame(frame_header(core_number, 1'b0, target, first), 0);
        frame_effect(target, first, 1'b1);
      end
      touched_target.delete();
      touched_address.delete();
      stream_drain();
    endtask

    task test_stream();
      power_up();

      // frames before the core number is valid
      random_frame(0, 1'b0, BIAS, 1'b0, 0);
      random_frame(0, 1'b1, COUPLING, 1'b0, 30);
      touched_target.delete();
      touched_address.delete();

      set_core(5, 1'b1);
      load_windows();
      for (int n = 0; n < 6; n++) begin
        mem_expect(BIAS, random_below(SMALL_WORDS), "bias loaded by stream");
        mem_expect(SCHEDULE, random_below(SMALL_WORDS), "schedule loaded by stream");
      end
      mem_expect(COUPLING, COUPLING_WORDS - 1, "coupling loaded by stream");
      mem_expect(COUPLING, 0, "coupling loaded by stream, after the address wrap");
      mem_expect(COUPLING, 47, "coupling loaded by stream");

      // mixed frames, back to back and with gaps
      for (int n = 0; n < 16; n++) begin
        case (random_below(6))
          0: random_frame(other_core(5), 1'b0, random_below(4), 1'b0, random_below(2) * 30);
          1: random_frame(other_core(5), 1'b1, random_below(3), 1'b1, random_below(2) * 30);
          2: random_frame(5, 1'b0, random_below(3), 1'b1, random_below(2) * 30);
          3: random_frame(5, random_below(2), NO_TARGET, 1'b0, 0);
          4: push_word(frame_header(5, 1'b0, BIAS, random_below(256)), 1'b1, 1'b1);
          default: push_gap(random_below(6));
        endcase
      end
      stream_drain();
      check_touched("memory after mixed frames");

      // a number that is not valid takes nothing, broadcast included
      set_core(5, 1'b0);
      for (int n = 0; n < 4; n++)
        random_frame(5, random_below(2), random_below(3), 1'b0, 20);
      stream_drain();
      check_touched("memory after frames to a core number that is not valid");

      set_core(9, 1'b1);
      random_frame(5, 1'b0, BIAS, 1'b0, 0);
      random_frame(9, 1'b0, SCHEDULE, 1'b1, 0);
      random_frame(9, 1'b0, COUPLING, 1'b1, 0);
      stream_drain();
      check_touched("memory after frames to cores 5 and 9");

      // rst_n during a frame, outside the windows: the number is lost, memory kept
      frame_words.delete();
      for (int i = 0; i < 12; i++)
        frame_words.push_back(random_data());
      push_frame(frame_header(9, 1'b0, COUPLING, 4000), 60);
      repeat (5) @(negedge clk);
      hold_core_reset(12);
      stream_drain();
      reg_expect(CORE_ADDRESS, 32'b0, 32'h10F, "CORE after rst_n");
      for (int n = 0; n < 3; n++) begin
        random_frame(0, 1'b0, random_below(3), 1'b0, 10);
        random_frame(9, 1'b1, random_below(3), 1'b0, 10);
      end
      stream_drain();
      check_touched("memory after frames to a core out of reset");
      set_core(9, 1'b1);
      random_frame(9, 1'b0, BIAS, 1'b1, 0);
      random_frame(3, 1'b1, COUPLING, 1'b1, 0);
      stream_drain();
      check_touched("memory after frames once the core number is written again");
    endtask

    // TEST: REGISTERS AND MEMORY ACCESS
    // These touch neither the memories nor CORE, so they run while a problem
    // loads
    task register_file_cases();
      logic [31:0] value;
      logic [31:0] alias_high;
      logic [31:0] unmapped [7];
      int address;

      // read-write registers, through aliases of the address
      for (int n = 0; n < 3; n++) begin
        alias_high = random_word() & 32'hFFFFFE00;
        value = random_word();
        reg_write(SEED_ADDRESS | alias_high, value);
        reg_expect(SEED_ADDRESS | (random_word() & 32'hFFFFFE03), value, '1, "SEED read through an alias");
        value = random_word();
        reg_write(STEPS_ADDRESS, value);
        reg_expect(STEPS_ADDRESS, value, 32'h1FF, "STEPS");
        value = random_word();
        reg_write(ITERATIONS_ADDRESS, value);
        reg_expect(ITERATIONS_ADDRESS, value, 32'hFFFF, "ITERATIONS");
        address = random_below(16);
        value = random_word();
        reg_write(INIT_STATE_ADDRESS + 4 * address, value);
        reg_expect(INIT_STATE_ADDRESS + 4 * address, value, '1, "INIT_STATE");
        address = random_below(4);
        value = random_word();
        reg_write(STAGE_ADDRESS + 4 * address, value);
        reg_expect(STAGE_ADDRESS + 4 * address, value, '1, "STAGE");
      end
      reg_write(STEPS_ADDRESS, 256);
      reg_expect(STEPS_ADDRESS, 256, 32'h1FF, "STEPS at 256");

      // read-only and unmapped addresses
      reg_write(ID_ADDRESS, ~ID_VALUE);
      reg_expect(ID_ADDRESS | 32'h200, ID_VALUE, '1, "ID after a write");
      for (int k = 0; k < 4; k++) begin
        reg_write(result_address(k), random_word());
        reg_expect(result_address(k), 32'b0, '1, "read-only register after a write");
      end
      address = random_below(16);
      reg_write(STATE_ADDRESS + 4 * address, random_word());
      reg_expect(STATE_ADDRESS + 4 * address, 32'b0, '1, "STATE after a write");
      reg_write(BEST_STATE_ADDRESS + 4 * address, random_word());
      reg_expect(BEST_STATE_ADDRESS + 4 * address, 32'b0, '1, "BEST_STATE after a write");
      address = random_below(4);
      reg_write(READ_DATA_ADDRESS + 4 * address, random_word());
      reg_expect(READ_DATA_ADDRESS + 4 * address, 32'b0, '1, "READ_DATA after a write");
      unmapped = '{32'h02C, 32'h038, 32'h03C, 32'h060, 32'h0FC, 32'h1C0, 32'h1FC};
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], random_word());
        reg_expect(unmapped[k], 32'b0, '1, "unmapped address");
      end
      reg_write(STATUS_ADDRESS, 32'hFFFFFFFF);
      reg_expect(STATUS_ADDRESS, 32'b0, '1, "STATUS after writing ones while idle");
    endtask

    task core_number_cases();
      logic [31:0] value;
      for (int n = 0; n < 3; n++) begin
        value = random_word();
        reg_write(CORE_ADDRESS | (random_word() & 32'hFFFFFE03), value);
        reg_expect(CORE_ADDRESS, value, 32'h10F, "CORE written through an alias");
      end
    endtask

    // Commits overwrite words of the loaded problem
    task memory_access_cases();
      int address;

      // commits and reads of all three memories, junk in bits 12:8 of bias and schedule addresses
      for (int n = 0; n < 4; n++) begin
        address = random_below(COUPLING_WORDS);
        mem_commit(COUPLING, address, random_data(), 1'b1);
        mem_expect(COUPLING, address, "coupling word committed");
      end
      for (int n = 0; n < 3; n++) begin
        address = random_below(COUPLING_WORDS);
        mem_commit(BIAS, address, random_data(), 1'b1);
        mem_expect(BIAS, address ^ (random_below(32) << 8), "bias word committed");
        for (int k = 1; k < 4; k++)
          reg_expect(READ_DATA_ADDRESS + 4 * k, 32'b0, '1, "READ_DATA after a bias read");
        address = random_below(COUPLING_WORDS);
        mem_commit(SCHEDULE, address, random_data(), 1'b1);
        mem_expect(SCHEDULE, address ^ (random_below(32) << 8), "schedule word committed");
        for (int k = 1; k < 4; k++)
          reg_expect(READ_DATA_ADDRESS + 4 * k, 32'b0, '1, "READ_DATA after a schedule read");
      end

      // target 3 writes nothing and reads 0
      address = random_below(SMALL_WORDS);
      mem_commit(COUPLING, address, random_data(), 1'b1);
      mem_commit(BIAS, address, random_data(), 1'b1);
      mem_commit(SCHEDULE, address, random_data(), 1'b1);
      stage_word(random_data(), 4);
      reg_write(MEM_COMMIT_ADDRESS, (NO_TARGET << 16) | address);
      mem_expect(NO_TARGET, address, "target 3");
      for (int k = 1; k < 4; k++)
        reg_expect(READ_DATA_ADDRESS + 4 * k, 32'b0, '1, "READ_DATA after a target 3 read");
      mem_expect(COUPLING, address, "coupling after a target 3 commit");
      mem_expect(BIAS, address, "bias after a target 3 commit");
      mem_expect(SCHEDULE, address, "schedule after a target 3 commit");
    endtask

    // A problem loaded by stream with some words wrong and mended through
    // commits, then annealed. The wrong rows belong to variables that end at
    // 1, so the run reads them.
    task mended_case();
      int rows [$];
      reg_expect(CORE_ADDRESS, 32'b0, 32'h10F, "reset value");
      set_core(4, 1'b1);
      read_case(CONTROL_CASE);
      for (int k = 0; k < 16; k++)
        for (int b = 0; b < 32; b++)
          if (case_expected[4 + k][b] && rows.size() < 2)
            rows.push_back(32 * k + b);
      if (rows.size() < 2)
        fail({"case ", CONTROL_CASE, " ends with fewer than two variables at 1"});
      foreach (rows[r])
        for (int w = 0; w < 16; w += 4)
          case_couplings[16 * rows[r] + w + r] = random_data();
      for (int n = 0; n < 8; n++)
        case_bias[random_below(SMALL_WORDS)] = random_word();
      for (int s = 0; s < 2; s++)
        case_schedule[s] = random_word();
      frame_words.delete();
      foreach (case_couplings[a])
        frame_words.push_back(case_couplings[a]);
      push_frame(frame_header(4, 1'b0, COUPLING, 0), 0);
      frame_effect(COUPLING, 0, 1'b1);
      frame_words.delete();
      for (int i = 0; i < SMALL_WORDS; i++)
        frame_words.push_back(case_small_word(BIAS, i));
      push_frame(frame_header(4, 1'b0, BIAS, 0), 0);
      frame_effect(BIAS, 0, 1'b1);
      frame_words.delete();
      for (int i = 0; i < SMALL_WORDS; i++)
        frame_words.push_back(case_small_word(SCHEDULE, i));
      push_frame(frame_header(4, 1'b0, SCHEDULE, 0), 0);
      frame_effect(SCHEDULE, 0, 1'b1);
      touched_target.delete();
      touched_address.delete();
      fork
        stream_drain();
        begin
          check_reset_values("reset value", 1'b0);
          register_file_cases();
        end
      join
      read_case(CONTROL_CASE);
      foreach (rows[r])
        for (int w = 0; w < 16; w += 4)
          mem_commit(COUPLING, 16 * rows[r] + w + r, case_couplings[16 * rows[r] + w + r], 1'b1);
      for (int a = 0; a < SMALL_WORDS; a++)
        if (bias_shadow[a] !== case_bias[a])
          mem_commit(BIAS, a, {96'b0, case_bias[a]}, 1'b1);
      for (int a = 0; a < SMALL_WORDS; a++)
        if (schedule_shadow[a] !== case_schedule[a])
          mem_commit(SCHEDULE, a, {96'b0, case_schedule[a]}, 1'b1);
      mem_expect(COUPLING, 16 * rows[1] + 5, "coupling word mended by commit");
      configure(case_config);
      check_model_against_case();
      start_run();
      wait_done();
      check_run("problem mended through commits");
    endtask

    // TEST: CORE RESET
    task core_reset_cases();
      logic [31:0] settings [19];
      logic [31:0] seen;
      logic [31:0] held;
      int probe;
      set_core(7, 1'b1);
      load_case(CONTROL_CASE);

      // rst_n in mid-frame. The words after the reset look like headers for
      // this core, and the core number is valid again before the last two.
      probe = 8'hC8;
      frame_words.delete();
      for (int i = 0; i < 2; i++)
        frame_words.push_back(random_data());
      push_word(frame_header(7, 1'b0, BIAS, 8'h40), 1'b1, 1'b0);
      foreach (frame_words[i])
        push_word(frame_words[i], 1'b1, 1'b0);
      frame_effect(BIAS, 8'h40, 1'b1);
      push_gap(10);
      stream_wait_empty();
      fork
        hold_core_reset(12);
        begin
          push_gap(3);
          for (int i = 0; i < 3; i++) begin
            push_word(frame_header(7, 1'b0, BIAS, probe) | (random_data() << 32), 1'b1, 1'b0);
            push_gap(2);
          end
        end
      join
      set_core(7, 1'b1);
      for (int i = 0; i < 2; i++)
        push_word(frame_header(7, 1'b0, BIAS, probe) | (random_data() << 32), 1'b1, i == 1);
      for (int a = 8'h42; a < 8'h48; a++)
        touch(BIAS, a);
      for (int a = probe; a < probe + 5; a++)
        touch(BIAS, a);
      frame_words.delete();
      frame_words.push_back(random_data());
      push_frame(frame_header(7, 1'b0, BIAS, 8'hD8), 0);
      frame_effect(BIAS, 8'hD8, 1'b1);
      stream_drain();
      check_touched("bias after rst_n in mid-frame");

      // a read raised with rst_n is held off, then done on reset values
      reg_write(SEED_ADDRESS, 32'h1234_5678);
      @(negedge reg_clk);
      drive_rst_n = 1'b0;
      request_raise(1'b0, SEED_ADDRESS, 32'b0);
      fork
        request_wait_ack();
        begin
          repeat (12) @(negedge clk);
          drive_rst_n = 1'b1;
        end
      join
      seen = reg_rdata;
      request_finish();
      check_equal("SEED read raised with rst_n", 32'b0, seen);

      // and a write
      @(negedge reg_clk);
      drive_rst_n = 1'b0;
      request_raise(1'b1, SEED_ADDRESS, 32'h0BAD_F00D);
      fork
        request_wait_ack();
        begin
          repeat (12) @(negedge clk);
          drive_rst_n = 1'b1;
        end
      join
      request_finish();
      reg_expect(SEED_ADDRESS, 32'h0BAD_F00D, '1, "SEED written by a request raised with rst_n");

      // rst_n after reg_ack: acknowledge and data held until reg_req falls
      for (int variant = 0; variant < 2; variant++) begin
        reg_write(STEPS_ADDRESS, 32'h0A5 + variant);
        @(negedge reg_clk);
        request_raise(1'b0, STEPS_ADDRESS, 32'b0);
        request_wait_ack();
        held = reg_rdata;
        check_equal("STEPS read before rst_n", 32'h0A5 + variant, held & 32'h1FF);
        drive_rst_n = 1'b0;
        for (int n = 0; n < 6; n++) begin
          @(negedge reg_clk);
          if (variant == 1 && n == 2)
            drive_reg_req = 1'b0;
          if (drive_reg_req)
            check_equal("reg_ack held high during rst_n", 1, reg_ack);
          check_equal("reg_rdata held during rst_n", held, reg_rdata);
        end
        @(negedge clk);
        drive_rst_n = 1'b1;
        repeat (3) @(negedge reg_clk);
        if (drive_reg_req)
          check_equal("reg_ack held high after rst_n", 1, reg_ack);
        request_finish();
        check_equal("reg_rdata after a handshake across rst_n", held, reg_rdata);
        reg_expect(STEPS_ADDRESS, 32'b0, 32'h1FF, "STEPS after rst_n");
      end

      // an access in the first reg_clk cycle after rst_n
      hold_core_reset(10);
      reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID read in the first cycle after rst_n");

      // a START raised with rst_n runs on the reset values, with no step and
      // no forced flip, in partitions that have just left reset
      @(negedge reg_clk);
      drive_rst_n = 1'b0;
      request_raise(1'b1, CONTROL_ADDRESS, START);
      fork
        request_wait_ack();
        begin
          repeat (12) @(negedge clk);
          drive_rst_n = 1'b1;
        end
      join
      request_finish();
      for (int n = 0; n <= 40; n++) begin
        reg_read(STATUS_ADDRESS, seen);
        if (seen & DONE)
          break;
        if (n == 40)
          fail("START raised with rst_n: DONE not set within 40 STATUS reads");
      end
      check_equal("STATUS after a START raised with rst_n", DONE, seen);
      for (int k = 0; k < 4; k++)
        reg_expect(result_address(k), 32'b0, '1, "result of the run started by a START raised with rst_n");
      reg_write(STATUS_ADDRESS, DONE);

      // rst_n during a run, a read raised with it
      set_core(7, 1'b1);
      load_case(CONTROL_CASE);
      shorter_settings(settings, 1, 64);
      configure(settings);
      reg_write(STAGE_ADDRESS, 32'h7777);
      start_run();
      reg_expect(STATUS_ADDRESS, BUSY, '1, "STATUS during a run");
      @(negedge reg_clk);
      drive_rst_n = 1'b0;
      request_raise(1'b0, ITER_COUNT_ADDRESS, 32'b0);
      fork
        request_wait_ack();
        begin
          repeat (12) @(negedge clk);
          drive_rst_n = 1'b1;
        end
      join
      seen = reg_rdata;
      request_finish();
      check_equal("ITER_COUNT read raised with rst_n during a run", 32'b0, seen);
      check_reset_values("after rst_n during a run", 1'b1);
      mem_expect(BIAS, 8'hD8, "bias after rst_n during a run");
      mem_expect(COUPLING, random_below(COUPLING_WORDS), "coupling after rst_n during a run");
      mem_expect(SCHEDULE, 0, "schedule after rst_n during a run");

      // the next run is whole again
      set_core(7, 1'b1);
      run_settings(settings, "run after rst_n during a run");
    endtask

    // TEST: REGISTER-PORT RESET
    task hold_reg_reset(int cycles);
      @(negedge reg_clk);
      drive_reg_rst_n = 1'b0;
      repeat (cycles) @(negedge reg_clk);
      drive_reg_rst_n = 1'b1;
    endtask

    task register_reset_cases();
      logic [31:0] settings [19];
      logic [31:0] seen;
      set_core(2, 1'b1);
      load_case(CONTROL_CASE);

      // reg_rst_n after the clk side took a write: performed, never acknowledged
      @(negedge reg_clk);
      request_raise(1'b1, SEED_ADDRESS, 32'hCAFE_0001);
      repeat (2) @(negedge reg_clk);
      if (reg_ack)
        fail("reg_ack within two reg_clk cycles of the request");
      drive_reg_req = 1'b0;
      drive_reg_rst_n = 1'b0;
      repeat (6) @(negedge reg_clk);
      drive_reg_rst_n = 1'b1;
      reg_expect(SEED_ADDRESS, 32'hCAFE_0001, '1, "SEED written by a request cut by reg_rst_n, read in the first cycle after");

      // reg_rst_n after reg_ack: the acknowledge falls with the reset
      @(negedge reg_clk);
      request_raise(1'b1, SEED_ADDRESS, 32'hCAFE_0002);
      request_wait_ack();
      drive_reg_req = 1'b0;
      drive_reg_rst_n = 1'b0;
      repeat (6) @(negedge reg_clk);
      drive_reg_rst_n = 1'b1;
      reg_expect(SEED_ADDRESS, 32'hCAFE_0002, '1, "SEED written before reg_rst_n, read in the first cycle after");
      reg_expect(CORE_ADDRESS, 32'h102, 32'h10F, "CORE after reg_rst_n alone");

      // no stream word is taken for this core during reg_rst_n
      fork
        hold_reg_reset(24);
        begin
          repeat (8) @(negedge reg_clk);
          random_frame(2, 1'b0, BIAS, 1'b0, 0);
          random_frame(2, 1'b1, COUPLING, 1'b0, 0);
          stream_wait_empty();
        end
      join
      stream_drain();
      check_touched("memory after frames during reg_rst_n");
      random_frame(2, 1'b0, BIAS, 1'b1, 0);
      stream_drain();
      check_touched("memory after a frame once reg_rst_n ended");

      // reg_rst_n alone does not stop a run
      load_case(CONTROL_CASE);
      shorter_settings(settings, 1, 64);
      configure(settings);
      model_run(-1);
      start_run();
      hold_reg_reset(6);
      wait_done();
      read_results();
      compare_results("run with reg_rst_n during it", model_result);

      // both resets, reg_rst_n ends first: a request waits for rst_n
      reg_write(SEED_ADDRESS, 32'h5EED_5EED);
      start_run();
      @(negedge clk);
      drive_rst_n = 1'b0;
      drive_reg_rst_n = 1'b0;
      repeat (6) @(negedge reg_clk);
      drive_reg_rst_n = 1'b1;
      @(negedge reg_clk);
      request_raise(1'b0, SEED_ADDRESS, 32'b0);
      fork
        request_wait_ack();
        begin
          repeat (30) @(negedge clk);
          drive_rst_n = 1'b1;
        end
      join
      seen = reg_rdata;
      request_finish();
      check_equal("SEED read raised between the ends of both resets", 32'b0, seen);
      reg_expect(STATUS_ADDRESS, 32'b0, '1, "STATUS after both resets");
      reg_expect(CORE_ADDRESS, 32'b0, 32'h10F, "CORE after both resets");
      reg_expect(ITER_COUNT_ADDRESS, 32'b0, '1, "ITER_COUNT after both resets");
      reg_expect(STATE_ADDRESS + 4 * random_below(16), 32'b0, '1, "STATE after both resets");

      // both resets, rst_n ends first
      @(negedge clk);
      drive_rst_n = 1'b0;
      drive_reg_rst_n = 1'b0;
      repeat (12) @(negedge clk);
      drive_rst_n = 1'b1;
      repeat (8) @(negedge reg_clk);
      drive_reg_rst_n = 1'b1;
      reg_expect(ID_ADDRESS, ID_VALUE, '1, "ID read in the first cycle after both resets");
      reg_expect(STATUS_ADDRESS, 32'b0, '1, "STATUS after both resets");

      set_core(2, 1'b1);
      run_settings(settings, "run after both resets");
    endtask


    // TEST: SCAN
    // In shift the top group, which holds the stream stages, takes every fifth
    // scan_clk edge from the first edge after scan_en rises. Only the timing
    // of stream_out is checked there, because a netlist shifts chain data
    // through those stages. In capture every edge moves the stream, which is
    // checked bit for bit.
    logic [129:0] scan_stream_in [$];

    task scan_edges(int edges, bit shift);
      logic [129:0] earlier;
      logic [129:0] later;
      int changes;
      changes = 0;
      for (int e = 1; e <= edges; e++) begin
        earlier = {stream_out_last, stream_out_valid, stream_out_data};
        @(posedge scan_clk);
        scan_stream_in.push_front({stream_in_last, stream_in_valid, stream_in_data});
        @(negedge scan_clk);
        later = {stream_out_last, stream_out_valid, stream_out_data};
        if (shift) begin
          if (e % 5 != 0 && later !== earlier)
            fail($sformatf("shift: stream_out changed on scan_clk edge %0d after scan_en rose, a partition's turn", e));
          if (later !== earlier)
            changes++;
        end else if (scan_stream_in.size() >= 4) begin
          check_equal($sformatf("capture: stream_out on scan_clk edge %0d", e), scan_stream_in[3], later);
        end
      end
      if (shift && changes == 0)
        fail($sformatf("shift: stream_out did not move in %0d scan_clk edges", edges));
    endtask

    task test_scan();
      drive_test_mode = 1'b1;
      drive_scan_en = 1'b0;
      scan_clock_on = 1'b1;
      @(negedge scan_clk);
      scan_stream_in.delete();
      scan_edges(12, 1'b0);
      drive_rst_n = 1'b1;
      drive_reg_rst_n = 1'b1;
      scan_edges(6, 1'b0);

      for (int round = 0; round < 3; round++) begin
        drive_scan_en = 1'b1;
        scan_edges(5 * (4 + round), 1'b1);
        drive_scan_en = 1'b0;
        scan_stream_in.delete();
        scan_edges(7 + round, 1'b0);
      end

      bypass_cases();
    endtask

    // In test_mode the register port and the core both run on scan_clk
    task scan_access(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
      int waited;
      @(negedge scan_clk);
      drive_reg_we = write;
      drive_reg_addr = address;
      drive_reg_wdata = data;
      drive_reg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge scan_clk);
        waited++;
        if (waited > REG_TIMEOUT)
          fail($sformatf("capture: no reg_ack for 0x%0h within %0d scan_clk cycles", address, REG_TIMEOUT));
      end while (!reg_ack);
      read_data = reg_rdata;
      drive_reg_req = 1'b0;
      waited = 0;
      while (reg_ack) begin
        @(negedge scan_clk);
        waited++;
        if (waited > REG_TIMEOUT)
          fail($sformatf("capture: reg_ack did not fall within %0d scan_clk cycles", REG_TIMEOUT));
      end
    endtask

    // TEST: SRAM BYPASS IN CAPTURE
    // In test_mode a memory read returns the bypass register of the wrapper
    // that it reads, loaded in the cycle of the read. The specification only
    // says that the register is loaded from the wrapper's inputs, so the word
    // below is the wrappers' own: the write data, which a read takes from the
    // staging register, XOR {chip enable, write enable, address} in bits 9:0.
    // A coupling wrapper sees the 32 bits of the staging word of its macro
    // within the bank. Each wrapper is read with a pattern and then with its
    // complement, so that every bypass bit is seen at 0 and at 1.
    function logic [31:0] bypass_word(logic [31:0] data, logic [7:0] address);
      return data ^ {22'd0, 1'b1, 1'b0, address};
    endfunction

    task bypass_cases();
      logic [127:0] pattern;
      logic [31:0]  seen;
      logic [31:0]  unused;
      logic [7:0]   rows [4][2][4];
      logic [7:0]   small_address [2];
      int           address;
      int           word;
      foreach (rows[p, b, k])
        rows[p][b][k] = random_word();
      foreach (small_address[t])
        small_address[t] = random_word();
      pattern = random_data();

      for (int polarity = 0; polarity < 2; polarity++) begin
        for (int k = 0; k < 4; k++)
          scan_access(1'b1, STAGE_ADDRESS + 4 * k, pattern[32 * k +: 32], unused);

        // every coupling wrapper: partition p, bank b, macro k of the bank
        for (int p = 0; p < 4; p++)
          for (int b = 0; b < 2; b++)
            for (int k = 0; k < 4; k++) begin
              address = (b << 12) | (rows[p][b][k] << 4) | (p << 2) | k;
              word = (p + b + k + polarity) % 4;
              scan_access(1'b1, MEM_READ_ADDRESS, (COUPLING << 16) | address, unused);
              scan_access(1'b0, READ_DATA_ADDRESS + 4 * word, 32'b0, seen);
              check_equal($sformatf("capture: READ_DATA%0d of coupling word 0x%0h (partition %0d, bank %0d, macro %0d)",
                                    word, address, p, b, k),
                          bypass_word(pattern[32 * k +: 32], rows[p][b][k]), seen);
            end

        // bias and schedule wrappers
        for (int target = BIAS; target <= SCHEDULE; target++) begin
          scan_access(1'b1, MEM_READ_ADDRESS, (target << 16) | small_address[target - BIAS], unused);
          scan_access(1'b0, READ_DATA_ADDRESS, 32'b0, seen);
          check_equal($sformatf("capture: READ_DATA0 of memory %0d word 0x%0h", target, small_address[target - BIAS]),
                      bypass_word(pattern[31:0], small_address[target - BIAS]), seen);
        end
        pattern = ~pattern;
      end
    endtask

  endclass

  // MAIN
  Bench bench;

  initial begin
    bench = new;
    scan_in = '0;
    stream_in_data = random_data();
    stream_in_valid = 1'b0;
    stream_in_last = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    random_state = random_state ^ 64'(test_name.len() * 32'h9E3779B9);

    // about one and a half times each run's length
    case (test_name)
      "workload":     watchdog_ns = 35000.0;
      "anneal":       watchdog_ns = 80000.0;
      "anneal_other": watchdog_ns = 90000.0;
      "forced":       watchdog_ns = 100000.0;
      "control":      watchdog_ns = 110000.0;
      "stream":       watchdog_ns = 20000.0;
      "scan":         watchdog_ns = 12000.0;
      default:        watchdog_ns = 5000.0;
    endcase

    case (test_name)
      "workload":       bench.test_workload();
      "anneal":         bench.test_anneal();
      "anneal_other":   bench.test_anneal_other();
      "forced":         bench.test_forced();
      "control":        bench.test_control();
      "stream":         bench.test_stream();
      "scan":           bench.test_scan();
      default:          fail({"unknown test ", test_name});
    endcase
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
