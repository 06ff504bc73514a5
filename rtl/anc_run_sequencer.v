// Run sequencer: field load, forced phase, schedule and iteration token.
module anc_run_sequencer (
  input  wire        clock,
  input  wire        reset,
  input  wire        start,
  input  wire        stop,
  input  wire [8:0]  steps,
  input  wire [15:0] iterations,
  input  wire        write_pending,
  input  wire        candidate_arrived,
  input  wire        forced_ready,
  input  wire [8:0]  forced_index,
  input  wire [15:0] schedule_data,
  output wire        busy,
  output wire        run_start,
  output wire        done_set,
  output wire        forced_take,
  output wire        field_read,
  output wire [7:0]  field_word,
  output wire        field_end,
  output wire        schedule_read,
  output reg  [7:0]  schedule_address,
  output reg         ctl_run,
  output reg  [7:0]  ctl_temperature,
  output reg         ctl_force,
  output reg  [3:0]  ctl_force_own,
  output reg  [6:0]  ctl_force_index,
  output reg         ctl_seed_load,
  output reg         evaluation_forced,
  output reg  [7:0]  offset_step,
  output reg         applied_ordinary,
  output reg         applied_forced_last
);

  localparam IDLE = 3'd0;
  localparam DRAIN = 3'd1;
  localparam FIELD = 3'd2;
  localparam SETTLE = 3'd3;
  localparam LOOP = 3'd4;
  localparam FINISH = 3'd5;

  reg [2:0] state;
  reg [7:0] count;
  reg       stop_pending;

  // RUN STATE
  // The pause after the field load lets the last bias words reach the field
  // registers before the first evaluation reads them. The pause at the end
  // lets the last flip reach E, the best values and the partitions' fields.
  wire drain_done = (state == DRAIN) & !write_pending;
  wire field_last = (state == FIELD) & (count == 8'd255);
  wire settle_last = (state == SETTLE) & (count == 8'd3);
  wire finish_last = (state == FINISH) & (count == 8'd3);

  wire decide = settle_last | ((state == LOOP) & candidate_arrived);

  reg ordinary_left;

  wire issue_forced = decide & !stop_pending & forced_ready;
  wire issue_ordinary = decide & !stop_pending & !forced_ready & ordinary_left;
  wire issue = issue_forced | issue_ordinary;

  assign run_start = (state == IDLE) & start;
  assign busy = state != IDLE;
  assign done_set = finish_last;
  assign forced_take = issue_forced;
  assign field_read = state == FIELD;
  assign field_word = count;
  assign field_end = settle_last;

  always @(posedge clock) begin
    if (reset)
      state <= IDLE;
    else if (run_start)
      state <= DRAIN;
    else if (drain_done)
      state <= FIELD;
    else if (field_last)
      state <= SETTLE;
    else if (decide)
      state <= issue ? LOOP : FINISH;
    else if (finish_last)
      state <= IDLE;
  end

  always @(posedge clock) begin
    if (drain_done | field_last | decide)
      count <= 8'd0;
    else if (busy)
      count <= count + 8'd1;
  end

  always @(posedge clock) begin
    if (reset | (state == IDLE))
      stop_pending <= 1'b0;
    else if (stop)
      stop_pending <= 1'b1;
  end

  always @(posedge clock) begin
    if (reset)
      ctl_seed_load <= 1'b0;
    else
      ctl_seed_load <= drain_done;
  end

  // SCHEDULE
  // Word of the next step fetched ahead
  reg        fetch_flight;
  reg [15:0] next_word;
  reg        next_valid;
  reg [15:0] current_word;
  reg        current_valid;

  reg [15:0] iteration_index;
  reg [8:0]  step_index;

  wire last_iteration = (iteration_index + 16'd1) == iterations;
  wire last_step = (step_index + 9'd1) == steps;
  wire step_change = issue_ordinary & last_iteration;
  wire promote = next_valid & (!current_valid | step_change);

  // No fetch while the writes from before START drain, since the fetch would
  // take the macro from a schedule write.
  assign schedule_read = busy & (state != DRAIN) & !next_valid & !fetch_flight;

  always @(posedge clock) begin
    if (reset | run_start)
      fetch_flight <= 1'b0;
    else
      fetch_flight <= schedule_read;
  end

  always @(posedge clock) begin
    if (run_start)
      schedule_address <= 8'd0;
    else if (fetch_flight)
      schedule_address <= schedule_address + 8'd1;
  end

  always @(posedge clock) begin
    if (fetch_flight)
      next_word <= schedule_data;
  end

  always @(posedge clock) begin
    if (reset | run_start)
      next_valid <= 1'b0;
    else if (fetch_flight)
      next_valid <= 1'b1;
    else if (promote)
      next_valid <= 1'b0;
  end

  always @(posedge clock) begin
    if (promote)
      current_word <= next_word;
  end

  always @(posedge clock) begin
    if (reset | run_start)
      current_valid <= 1'b0;
    else if (promote)
      current_valid <= 1'b1;
  end

  // ORDINARY EVALUATIONS
  always @(posedge clock) begin
    if (run_start)
      ordinary_left <= (steps != 9'd0) & (iterations != 16'd0);
    else if (step_change & last_step)
      ordinary_left <= 1'b0;
  end

  always @(posedge clock) begin
    if (run_start | step_change)
      iteration_index <= 16'd0;
    else if (issue_ordinary)
      iteration_index <= iteration_index + 16'd1;
  end

  always @(posedge clock) begin
    if (run_start)
      step_index <= 9'd0;
    else if (step_change)
      step_index <= step_index + 9'd1;
  end

  // ITERATION TOKEN
  always @(posedge clock) begin
    if (reset)
      ctl_run <= 1'b0;
    else
      ctl_run <= issue;
  end

  always @(posedge clock) begin
    if (reset)
      ctl_force <= 1'b0;
    else if (issue)
      ctl_force <= issue_forced;
  end

  always @(posedge clock) begin
    if (reset)
      ctl_force_own <= 4'b0000;
    else if (issue)
      ctl_force_own <= {4{issue_forced}} & (4'b0001 << forced_index[8:7]);
  end

  always @(posedge clock) begin
    if (issue_forced)
      ctl_force_index <= forced_index[6:0];
  end

  always @(posedge clock) begin
    if (issue)
      ctl_temperature <= current_word[7:0];
  end

  always @(posedge clock) begin
    if (issue)
      offset_step <= current_word[15:8];
  end

  always @(posedge clock) begin
    if (reset)
      evaluation_forced <= 1'b0;
    else if (issue)
      evaluation_forced <= issue_forced;
  end

  // APPLIED CANDIDATE
  // A forced flip counts as the last one when no forced evaluation follows it,
  // also when STOP ends the run in the forced phase.
  wire applied = (state == LOOP) & candidate_arrived;

  always @(posedge clock) begin
    if (reset)
      applied_ordinary <= 1'b0;
    else
      applied_ordinary <= applied & !evaluation_forced;
  end

  always @(posedge clock) begin
    if (reset)
      applied_forced_last <= 1'b0;
    else
      applied_forced_last <= applied & evaluation_forced & !issue_forced;
  end

endmodule
