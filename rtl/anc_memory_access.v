// Load port to the partitions and access to the bias and schedule memories.
module anc_memory_access (
  input  wire         clock,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         candidate_arrived,
  input  wire         coupling_write,
  input  wire [12:0]  coupling_address,
  input  wire [127:0] coupling_data,
  input  wire         narrow_write,
  input  wire         narrow_schedule,
  input  wire [7:0]   narrow_address,
  input  wire [31:0]  narrow_data,
  input  wire         request_valid,
  input  wire         request_write,
  input  wire [1:0]   request_target,
  input  wire [12:0]  request_address,
  input  wire [127:0] stage,
  output wire         request_done,
  output reg  [127:0] read_data,
  input  wire         field_read,
  input  wire [7:0]   field_word,
  input  wire         schedule_read,
  input  wire [7:0]   schedule_read_address,
  output reg  [3:0]   load_we,
  output reg  [3:0]   load_re,
  output reg  [3:0]   load_field,
  output reg  [10:0]  load_addr,
  output reg  [127:0] load_data,
  input  wire [511:0] load_rdata,        // partition p in bits 128p+127:128p
  output wire         bias_enable,
  output wire         bias_write,
  output wire [7:0]   bias_address,
  input  wire [31:0]  bias_read_data,
  output wire         schedule_enable,
  output wire         schedule_write,
  output wire [7:0]   schedule_address,
  input  wire [31:0]  schedule_read_data,
  output wire [31:0]  memory_write_data
);

  localparam TARGET_COUPLING = 2'd0;
  localparam TARGET_BIAS = 2'd1;
  localparam TARGET_SCHEDULE = 2'd2;
  localparam TARGET_NONE = 2'd3;

  wire request_coupling = request_valid & (request_target == TARGET_COUPLING);
  wire request_bias = request_valid & (request_target == TARGET_BIAS);
  wire request_schedule = request_valid & (request_target == TARGET_SCHEDULE);
  wire request_none = request_valid & (request_target == TARGET_NONE);
  wire [1:0] request_partition = request_address[3:2];

  reg       field_return;        // bias word of the field load on the macro output
  reg [7:0] field_return_word;
  reg [2:0] coupling_flight;     // coupling read, cycles 2 to 4 after the grant
  reg       narrow_return;       // bias or schedule read on the macro output
  reg       narrow_return_schedule;

  wire read_busy = (|load_re) | (|coupling_flight) | narrow_return;

  // PARTITION LOAD PORT
  wire stream_coupling = coupling_write & !field_return;
  wire commit_coupling = request_coupling & request_write & !field_return & !coupling_write;

  // No coupling read leaves in a cycle in which a candidate arrives, because
  // the flip issued then reaches the partitions' macros together with it.
  wire read_coupling = request_coupling & !request_write & !read_busy & !field_return & !coupling_write & !candidate_arrived;

  always @(posedge clock) begin
    if (reset)
      field_return <= 1'b0;
    else
      field_return <= field_read;
  end

  always @(posedge clock) begin
    field_return_word <= field_word;
  end

  always @(posedge clock) begin
    if (reset)
      load_field <= 4'b0000;
    else
      load_field <= {4{field_return}} & (4'b0001 << field_return_word[7:6]);
  end

  always @(posedge clock) begin
    if (reset)
      load_we <= 4'b0000;
    else if (stream_coupling)
      load_we <= 4'b0001 << coupling_address[3:2];
    else if (commit_coupling)
      load_we <= 4'b0001 << request_partition;
    else
      load_we <= 4'b0000;
  end

  always @(posedge clock) begin
    if (reset)
      load_re <= 4'b0000;
    else
      load_re <= {4{read_coupling}} & (4'b0001 << request_partition);
  end

  always @(posedge clock) begin
    if (field_return)
      load_addr <= {5'b00000, field_return_word[5:0]};
    else if (coupling_write)
      load_addr <= {coupling_address[12:4], coupling_address[1:0]};
    else
      load_addr <= {request_address[12:4], request_address[1:0]};
  end

  always @(posedge clock) begin
    if (coupling_write)
      load_data[127:32] <= coupling_data[127:32];
    else
      load_data[127:32] <= stage[127:32];
  end

  always @(posedge clock) begin
    if (field_return)
      load_data[31:0] <= bias_read_data;
    else if (coupling_write)
      load_data[31:0] <= coupling_data[31:0];
    else
      load_data[31:0] <= stage[31:0];
  end

  always @(posedge clock) begin
    if (reset)
      coupling_flight <= 3'b000;
    else
      coupling_flight <= {coupling_flight[1:0], |load_re};
  end

  // BIAS AND SCHEDULE MEMORIES
  // Run first, then stream, then register port
  wire narrow_bias = narrow_write & !narrow_schedule;
  wire narrow_schedule_write = narrow_write & narrow_schedule;
  wire grant_bias = request_bias & !read_busy & !field_read & !narrow_bias;
  wire grant_schedule = request_schedule & !read_busy & !schedule_read & !narrow_schedule_write;

  assign bias_enable = field_read | narrow_bias | grant_bias;
  assign bias_write = !field_read & (narrow_bias | (grant_bias & request_write));
  assign bias_address = field_read ? field_word : (narrow_bias ? narrow_address : request_address[7:0]);

  assign schedule_enable = schedule_read | narrow_schedule_write | grant_schedule;
  assign schedule_write = !schedule_read & (narrow_schedule_write | (grant_schedule & request_write));
  assign schedule_address = schedule_read ? schedule_read_address : (narrow_schedule_write ? narrow_address : request_address[7:0]);

  assign memory_write_data = narrow_write ? narrow_data : stage[31:0];

  always @(posedge clock) begin
    if (reset)
      narrow_return <= 1'b0;
    else
      narrow_return <= (grant_bias | grant_schedule) & !request_write;
  end

  always @(posedge clock) begin
    narrow_return_schedule <= grant_schedule;
  end

  // READ DATA
  wire read_none = request_none & !request_write;
  wire read_capture = coupling_flight[2] | narrow_return | read_none;
  wire [31:0] narrow_read_data = narrow_return_schedule ? schedule_read_data : bias_read_data;

  reg [127:0] read_value;

  always @(*) begin
    read_value = 128'b0;
    if (coupling_flight[2])
      read_value = load_rdata[{request_partition, 7'b0000000} +: 128];
    else if (narrow_return)
      read_value[31:0] = narrow_read_data;
  end

  // In reset no read is in flight, so read_value is zero and clears the register.
  wire read_clock;

  anc_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_capture | reset),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always @(posedge read_clock) begin
    read_data <= read_value;
  end

  // REQUEST DONE
  wire write_done = commit_coupling | ((grant_bias | grant_schedule) & request_write) | (request_none & request_write);

  assign request_done = write_done | read_capture;

endmodule
