// Frame decoder and memory writer for stream words addressed to this core.
module anc_load_engine (
  input  wire         clock,
  input  wire         reset,
  input  wire         word_valid,
  input  wire         word_last,
  input  wire [127:0] word_data,
  input  wire [3:0]   core_number,
  input  wire         core_valid,
  input  wire         run_busy,
  output reg          coupling_write,    // data follows on stream stage 3
  output reg  [12:0]  coupling_address,
  output wire         narrow_write,
  output reg          narrow_schedule,
  output reg  [7:0]   narrow_address,
  output wire [31:0]  narrow_data,
  output wire         write_pending,
  output reg          stream_drop
);

  localparam TARGET_COUPLING = 2'd0;
  localparam TARGET_NONE = 2'd3;

  // FRAME POSITION
  // The flag has no reset, like the forwarding stages, so that a reset ending
  // mid-frame never takes a data word for a header.
  reg expect_header;

  always @(posedge clock) begin
    if (word_valid)
      expect_header <= word_last;
  end

  wire header = word_valid & expect_header;
  wire data_word = word_valid & !expect_header;

  wire [1:0] header_target = word_data[9:8];
  wire header_match = core_valid & ((word_data[3:0] == core_number) | word_data[4]);

  // FRAME STATE
  reg        frame_active;
  reg [1:0]  frame_target;
  reg [12:0] frame_address;
  reg        dropping;

  wire frame_coupling = frame_target == TARGET_COUPLING;
  wire frame_word = data_word & frame_active;
  wire drop_word = frame_word & (run_busy | dropping);
  wire take_word = frame_word & !drop_word;
  wire narrow_word = take_word & !frame_coupling;

  always @(posedge clock) begin
    if (reset)
      frame_active <= 1'b0;
    else if (header)
      frame_active <= header_match & !word_last & (header_target != TARGET_NONE);
    else if (data_word & word_last)
      frame_active <= 1'b0;
  end

  always @(posedge clock) begin
    if (header)
      frame_target <= header_target;
  end

  always @(posedge clock) begin
    if (header)
      frame_address <= word_data[28:16];
    else if (frame_word)
      frame_address <= frame_address + 13'd1;
  end

  // Drop to the end of the frame
  always @(posedge clock) begin
    if (reset)
      dropping <= 1'b0;
    else if (drop_word)
      dropping <= !word_last;
  end

  always @(posedge clock) begin
    if (reset)
      stream_drop <= 1'b0;
    else
      stream_drop <= drop_word;
  end

  // COUPLING WRITE
  always @(posedge clock) begin
    if (reset)
      coupling_write <= 1'b0;
    else
      coupling_write <= take_word & frame_coupling;
  end

  always @(posedge clock) begin
    coupling_address <= frame_address;
  end

  // BIAS AND SCHEDULE WRITES
  reg        narrow_write_stage;
  reg [31:0] narrow_word_data;

  always @(posedge clock) begin
    if (reset)
      narrow_write_stage <= 1'b0;
    else
      narrow_write_stage <= narrow_word;
  end

  always @(posedge clock) begin
    narrow_address <= frame_address[7:0];
    narrow_schedule <= frame_target[1];
    narrow_word_data <= word_data[31:0];
  end

  assign narrow_write = narrow_write_stage;
  assign narrow_data = narrow_word_data;

  assign write_pending = coupling_write | narrow_write_stage;

endmodule
