// Register map of the register port, in the core clock domain.
module anc_register_file (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         access_valid,
  input  wire         access_write,
  input  wire [6:0]   access_address,   // word address, byte address bits 8:2
  input  wire [31:0]  access_wdata,
  output wire         access_done,
  output reg  [31:0]  access_rdata,
  output wire         access_busy,
  input  wire         busy,
  input  wire         done_set,
  input  wire         stream_drop_set,
  output wire         start,
  output wire         stop,
  output reg  [3:0]   core_number,
  output reg          core_valid,
  output reg  [31:0]  seed,
  output reg  [8:0]   steps,
  output reg  [15:0]  iterations,
  output wire [511:0] init_state,
  input  wire [3:0]   init_select,      // INIT_STATE word for the forced phase
  output wire [31:0]  init_word,
  output wire         init_word_ready,
  output wire [127:0] stage,
  output reg          request_valid,
  output reg          request_write,
  output reg  [1:0]   request_target,
  output reg  [12:0]  request_address,
  input  wire         request_done,
  input  wire [23:0]  energy,
  input  wire [23:0]  best_energy,
  input  wire [23:0]  iteration_count,
  input  wire [23:0]  flip_count,
  input  wire [127:0] read_data,
  input  wire [511:0] state,
  input  wire [511:0] best_state
);

  localparam [31:0] IDENTIFICATION = 32'h414E4301;

  localparam [6:0] WORD_ID = 7'd0;
  localparam [6:0] WORD_CONTROL = 7'd1;
  localparam [6:0] WORD_STATUS = 7'd2;
  localparam [6:0] WORD_CORE = 7'd3;
  localparam [6:0] WORD_SEED = 7'd4;
  localparam [6:0] WORD_STEPS = 7'd5;
  localparam [6:0] WORD_ITERATIONS = 7'd6;
  localparam [6:0] WORD_ENERGY = 7'd7;
  localparam [6:0] WORD_BEST_ENERGY = 7'd8;
  localparam [6:0] WORD_ITER_COUNT = 7'd9;
  localparam [6:0] WORD_FLIP_COUNT = 7'd10;
  localparam [6:0] WORD_MEM_COMMIT = 7'd12;
  localparam [6:0] WORD_MEM_READ = 7'd13;
  localparam [4:0] BLOCK_STAGE = 5'b00100;       // words 16 to 19
  localparam [4:0] BLOCK_READ_DATA = 5'b00101;   // words 20 to 23
  localparam [2:0] BLOCK_INIT_STATE = 3'b100;    // words 64 to 79
  localparam [2:0] BLOCK_STATE = 3'b101;         // words 80 to 95
  localparam [2:0] BLOCK_BEST_STATE = 3'b110;    // words 96 to 111

  reg done;
  reg stream_drop;
  reg write_drop;

  // WRITE DECODE
  wire write = access_valid & access_write;
  wire write_control = write & (access_address == WORD_CONTROL);
  wire write_status = write & (access_address == WORD_STATUS);
  wire write_core = write & (access_address == WORD_CORE);
  wire write_seed = write & (access_address == WORD_SEED);
  wire write_steps = write & (access_address == WORD_STEPS);
  wire write_iterations = write & (access_address == WORD_ITERATIONS);
  wire write_commit = write & (access_address == WORD_MEM_COMMIT);
  wire write_read = write & (access_address == WORD_MEM_READ);
  wire write_stage = write & (access_address[6:2] == BLOCK_STAGE);
  wire write_init = write & (access_address[6:4] == BLOCK_INIT_STATE);

  // Run settings and memories only while idle
  wire run_write = write_seed | write_steps | write_iterations | write_init | write_commit;
  wire write_dropped = run_write & busy;
  wire commit = write_commit & !busy;

  assign start = write_control & access_wdata[0] & !busy;
  assign stop = write_control & access_wdata[1] & busy;

  // MEMORY REQUEST
  always @(posedge clock) begin
    if (reset)
      request_valid <= 1'b0;
    else if (commit | write_read)
      request_valid <= 1'b1;
    else if (request_done)
      request_valid <= 1'b0;
  end

  always @(posedge clock) begin
    if (commit | write_read) begin
      request_write <= commit;
      request_target <= access_wdata[17:16];
      request_address <= access_wdata[12:0];
    end
  end

  assign access_busy = request_valid;
  assign access_done = (access_valid & !commit & !write_read) | (request_valid & request_done);

  // STATUS
  // Set wins over clear
  always @(posedge clock) begin
    if (reset)
      done <= 1'b0;
    else if (done_set)
      done <= 1'b1;
    else if (write_status & access_wdata[1])
      done <= 1'b0;
  end

  always @(posedge clock) begin
    if (reset)
      stream_drop <= 1'b0;
    else if (stream_drop_set)
      stream_drop <= 1'b1;
    else if (write_status & access_wdata[2])
      stream_drop <= 1'b0;
  end

  always @(posedge clock) begin
    if (reset)
      write_drop <= 1'b0;
    else if (write_dropped)
      write_drop <= 1'b1;
    else if (write_status & access_wdata[3])
      write_drop <= 1'b0;
  end

  // CONFIGURATION
  always @(posedge clock) begin
    if (reset) begin
      core_number <= 4'd0;
      core_valid <= 1'b0;
    end
    else if (write_core) begin
      core_number <= access_wdata[3:0];
      core_valid <= access_wdata[8];
    end
  end

  always @(posedge clock) begin
    if (reset)
      seed <= 32'h00000000;
    else if (write_seed & !busy)
      seed <= access_wdata;
  end

  always @(posedge clock) begin
    if (reset)
      steps <= 9'd0;
    else if (write_steps & !busy)
      steps <= access_wdata[8:0];
  end

  always @(posedge clock) begin
    if (reset)
      iterations <= 16'd0;
    else if (write_iterations & !busy)
      iterations <= access_wdata[15:0];
  end

  // INIT_STATE AND STAGE
  wire [31:0] word_in = reset ? 32'h00000000 : access_wdata;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : init_words
      wire init_clock;

      anc_clock_gate u_gate (
        .clock       (clock),
        .enable      (reset | (write_init & !busy & (access_address[3:0] == k))),
        .test_enable (scan_en),
        .gated_clock (init_clock)
      );

      reg [31:0] word;

      always @(posedge init_clock) begin
        word <= word_in;
      end

      assign init_state[32 * k +: 32] = word;
    end

    for (k = 0; k < 4; k = k + 1) begin : stage_words
      wire stage_clock;

      anc_clock_gate u_gate (
        .clock       (clock),
        .enable      (reset | (write_stage & (access_address[1:0] == k))),
        .test_enable (scan_en),
        .gated_clock (stage_clock)
      );

      reg [31:0] word;

      always @(posedge stage_clock) begin
        word <= word_in;
      end

      assign stage[32 * k +: 32] = word;
    end
  endgenerate

  // READ MUX
  // The forced phase shares the INIT_STATE word mux and gives way to an access.
  wire [3:0] init_word_address = access_valid ? access_address[3:0] : init_select;

  assign init_word = init_state[{init_word_address, 5'b00000} +: 32];
  assign init_word_ready = !access_valid;

  always @(*) begin
    case (access_address)
      WORD_ID:          access_rdata = IDENTIFICATION;
      WORD_STATUS:      access_rdata = {28'h0000000, write_drop, stream_drop, done, busy};
      WORD_CORE:        access_rdata = {23'h000000, core_valid, 4'h0, core_number};
      WORD_SEED:        access_rdata = seed;
      WORD_STEPS:       access_rdata = {23'h000000, steps};
      WORD_ITERATIONS:  access_rdata = {16'h0000, iterations};
      WORD_ENERGY:      access_rdata = {{8{energy[23]}}, energy};
      WORD_BEST_ENERGY: access_rdata = {{8{best_energy[23]}}, best_energy};
      WORD_ITER_COUNT:  access_rdata = {8'h00, iteration_count};
      WORD_FLIP_COUNT:  access_rdata = {8'h00, flip_count};
      default:          access_rdata = 32'h00000000;
    endcase
    if (access_address[6:2] == BLOCK_STAGE)
      access_rdata = stage[{access_address[1:0], 5'b00000} +: 32];
    if (access_address[6:2] == BLOCK_READ_DATA)
      access_rdata = read_data[{access_address[1:0], 5'b00000} +: 32];
    if (access_address[6:4] == BLOCK_INIT_STATE)
      access_rdata = init_word;
    if (access_address[6:4] == BLOCK_STATE)
      access_rdata = state[{access_address[3:0], 5'b00000} +: 32];
    if (access_address[6:4] == BLOCK_BEST_STATE)
      access_rdata = best_state[{access_address[3:0], 5'b00000} +: 32];
  end

endmodule
