// Evaluation and flip counters of a run.
module anc_run_counters (
  input  wire        clock,
  input  wire        reset,
  input  wire        clear,
  input  wire        evaluation,
  input  wire        flip,
  output reg  [23:0] iteration_count,
  output reg  [23:0] flip_count
);

  // 24 bits hold the largest run, 256 steps of 65,535 iterations.
  always @(posedge clock) begin
    if (reset | clear)
      iteration_count <= 24'h000000;
    else if (evaluation)
      iteration_count <= iteration_count + 24'h000001;
  end

  always @(posedge clock) begin
    if (reset | clear)
      flip_count <= 24'h000000;
    else if (flip)
      flip_count <= flip_count + 24'h000001;
  end

endmodule
