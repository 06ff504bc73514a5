// Hardened partition: 128 lanes of fields, acceptance and random-priority pick.
module anc_partition #(
  parameter VARS_PER_PART = 128
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         flip_valid,
  input  wire [8:0]   flip_index,
  input  wire         flip_value,
  input  wire         flip_own,
  input  wire         ctl_run,
  input  wire [7:0]   ctl_temperature,
  input  wire [11:0]  ctl_offset,
  input  wire         ctl_force,
  input  wire         ctl_force_own,
  input  wire [6:0]   ctl_force_index,
  input  wire         ctl_seed_load,
  input  wire [31:0]  ctl_seed,
  input  wire         load_we,
  input  wire         load_re,
  input  wire         load_field,
  input  wire [10:0]  load_addr,
  input  wire [127:0] load_data,
  output reg  [127:0] load_rdata,
  output reg          cand_run,
  output reg          cand_valid,
  output reg  [6:0]   cand_index,
  output reg  [7:0]   cand_priority,
  output reg  [15:0]  cand_delta,
  output reg          cand_value,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  localparam GROUPS = VARS_PER_PART / 16;

  function [7:0] one_hot;
    input [2:0] value;
    one_hot = 8'd1 << value;
  endfunction

  // ISSUE (CYCLE 1)
  // Every input is registered here. Memory address and chip enables are
  // decoded ahead of the register, so it drives the macros directly.
  reg         issue_flip;
  reg         issue_value;
  reg         issue_own;
  reg         issue_odd;
  reg  [5:0]  issue_pair;
  reg         issue_bank;
  reg  [7:0]  issue_address;
  reg  [7:0]  issue_enable;
  reg         issue_write;
  reg         issue_read;
  reg  [1:0]  issue_macro;
  reg         issue_field_load;
  reg  [127:0] issue_data;
  reg         issue_run;
  reg  [7:0]  issue_temperature;
  reg  [11:0] issue_offset;
  reg         issue_force;
  reg         issue_force_own;
  reg  [6:0]  issue_force_index;
  reg         issue_seed_load;
  reg  [31:0] issue_seed;

  wire [2:0] load_macro  = {load_addr[10], load_addr[1:0]};
  wire [7:0] flip_banks  = flip_index[8] ? 8'hF0 : 8'h0F;
  wire [7:0] load_banks  = (load_we | load_re) ? (8'd1 << load_macro) : 8'd0;

  always @(posedge clk) begin
    if (rst) begin
      issue_flip       <= 1'b0;
      issue_enable     <= 8'd0;
      issue_write      <= 1'b0;
      issue_read       <= 1'b0;
      issue_field_load <= 1'b0;
      issue_run        <= 1'b0;
      issue_seed_load  <= 1'b0;
    end else begin
      issue_flip       <= flip_valid;
      issue_enable     <= flip_valid ? flip_banks : load_banks;
      issue_write      <= load_we & ~flip_valid;
      issue_read       <= load_re & ~flip_valid;
      issue_field_load <= load_field;
      issue_run        <= ctl_run;
      issue_seed_load  <= ctl_seed_load;
    end
  end

  always @(posedge clk) begin
    issue_value       <= flip_value;
    issue_own         <= flip_own;
    issue_odd         <= flip_index[0];
    issue_pair        <= flip_valid ? flip_index[6:1] : load_addr[5:0];
    issue_bank        <= flip_valid ? flip_index[8] : load_addr[10];
    issue_address     <= flip_valid ? flip_index[7:0] : load_addr[9:2];
    issue_macro       <= load_addr[1:0];
    issue_data        <= load_data;
    issue_temperature <= ctl_temperature;
    issue_offset      <= ctl_offset;
    issue_force       <= ctl_force;
    issue_force_own   <= ctl_force_own;
    issue_force_index <= ctl_force_index;
    issue_seed        <= ctl_seed;
  end

  // COUPLING MEMORIES (CYCLE 2)
  wire [1023:0] memory_data;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_memory
      anc_sram_256x128 #(
        .OBSERVED_SLICE (m % 4)
      ) u_memory (
        .clock        (clk),
        .test_mode    (test_mode),
        .chip_enable  (issue_enable[m]),
        .write_enable (issue_write),
        .address      (issue_address),
        .write_data   (issue_data),
        .read_data    (memory_data[128*m +: 128])
      );
    end
  endgenerate

  // READ STAGE (CYCLE 2)
  reg         read_flip;
  reg         read_value;
  reg         read_bank;
  reg         read_read;
  reg  [1:0]  read_macro;
  reg         read_field_load;
  reg  [5:0]  read_pair;
  reg  [11:0] read_even_bias;
  reg  [11:0] read_odd_bias;
  reg         read_run;

  always @(posedge clk) begin
    if (rst) begin
      read_flip       <= 1'b0;
      read_read       <= 1'b0;
      read_field_load <= 1'b0;
      read_run        <= 1'b0;
    end else begin
      read_flip       <= issue_flip;
      read_read       <= issue_read;
      read_field_load <= issue_field_load;
      read_run        <= issue_run;
    end
  end

  always @(posedge clk) begin
    read_value     <= issue_value;
    read_bank      <= issue_bank;
    read_macro     <= issue_macro;
    read_pair      <= issue_pair;
    read_even_bias <= issue_data[11:0];
    read_odd_bias  <= issue_data[27:16];
  end

  // ITERATION REGISTERS
  // Loaded with the token at the end of cycle 2 and held until the next one,
  // for the compares in cycles 3 and 4.
  wire        iteration_clock;
  wire [95:0] magnitudes;
  wire [15:0] offset_term;
  reg         iteration_force;
  reg         iteration_force_own;
  reg  [6:0]  iteration_force_index;

  anc_clock_gate u_iteration_gate (
    .clock       (clk),
    .enable      (issue_run),
    .test_enable (scan_en),
    .gated_clock (iteration_clock)
  );

  anc_threshold_table u_thresholds (
    .clock       (iteration_clock),
    .temperature (issue_temperature),
    .offset      (issue_offset),
    .magnitudes  (magnitudes),
    .offset_term (offset_term)
  );

  always @(posedge iteration_clock) begin
    iteration_force       <= issue_force;
    iteration_force_own   <= issue_force_own;
    iteration_force_index <= issue_force_index;
  end

  // BANK SELECT (CYCLE 3)
  wire [511:0] coupling;

  generate
    for (m = 0; m < 4; m = m + 1) begin : g_bank
      assign coupling[128*m +: 128] = read_bank ? memory_data[128*(m + 4) +: 128]
                                                : memory_data[128*m +: 128];
    end
  endgenerate

  // UPDATE STAGE (CYCLE 3)
  // Even lanes work in cycle 3 and odd lanes in cycle 4, selected by
  // odd_phase. The flip sign is registered for the cycle it is used in.
  reg update_flip;
  reg update_run;
  reg odd_phase;
  reg subtract;

  always @(posedge clk) begin
    if (rst) begin
      update_flip <= 1'b0;
      update_run  <= 1'b0;
      odd_phase   <= 1'b0;
    end else begin
      update_flip <= read_flip;
      update_run  <= read_run;
      odd_phase   <= read_flip | read_run;
    end
  end

  always @(posedge clk)
    subtract <= (read_flip | read_run) ? ~read_value : ~issue_value;

  // LANE CONTROL
  wire [7:0] state_groups   = one_hot(issue_pair[5:3]);
  wire [7:0] state_pairs    = one_hot(issue_pair[2:0]);
  wire       even_state_write = issue_field_load | (issue_flip & issue_own & ~issue_odd);
  wire       odd_state_write  = issue_field_load | (issue_flip & issue_own & issue_odd);
  wire       state_value    = issue_flip & issue_value;
  wire [7:0] load_groups    = one_hot(read_pair[5:3]) & {8{read_field_load}};
  wire [7:0] load_pairs     = one_hot(read_pair[2:0]);
  wire [7:0] force_groups   = one_hot(iteration_force_index[6:4]) & {8{iteration_force_own}};
  wire [7:0] force_pairs    = one_hot(iteration_force_index[3:1]);
  wire       force_odd      = iteration_force_index[0];

  // LANE GROUPS AND RANDOM SOURCES
  reg                          accept_run;
  wire [64*GROUPS-1:0]         source_state;
  wire [VARS_PER_PART-1:0]     lane_accept;
  wire [VARS_PER_PART-1:0]     lane_state;
  wire [15*VARS_PER_PART-1:0]  lane_field;
  wire [8*VARS_PER_PART-1:0]   lane_priority;

  genvar g;
  genvar k;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      wire [63:0] noise_state = source_state[64*g +: 64];

      anc_random_source #(
        .SEED_KEY (32'h85EBCA6B * (g + 1))
      ) u_source (
        .clock       (clk),
        .test_enable (scan_en),
        .advance     (accept_run),
        .seed_load   (issue_seed_load),
        .seed        (issue_seed),
        .state       (source_state[64*g +: 64])
      );

      anc_lane_group u_lanes (
        .clock               (clk),
        .test_enable         (scan_en),
        .noise_state         (noise_state),
        .coupling            (coupling[64*g +: 64]),
        .odd_phase           (odd_phase),
        .subtract            (subtract),
        .even_update         (read_flip),
        .odd_update          (update_flip),
        .even_accept_load    (read_run),
        .odd_accept_load     (update_run),
        .state_group         (state_groups[g]),
        .state_pairs         (state_pairs),
        .even_state_write    (even_state_write),
        .odd_state_write     (odd_state_write),
        .state_value         (state_value),
        .load_group          (load_groups[g]),
        .load_pairs          (load_pairs),
        .even_bias           (read_even_bias),
        .odd_bias            (read_odd_bias),
        .magnitudes          (magnitudes),
        .offset_term         (offset_term),
        .forced              (iteration_force),
        .even_force_group    (force_groups[g] & ~force_odd),
        .odd_force_group     (force_groups[g] & force_odd),
        .force_pairs         (force_pairs),
        .accept              (lane_accept[16*g +: 16]),
        .states              (lane_state[16*g +: 16]),
        .fields              (lane_field[240*g +: 240])
      );

      // Lane k of a group takes its priority from nibbles k+8 and k+4.
      for (k = 0; k < 16; k = k + 1) begin : g_priority
        assign lane_priority[8*(16*g + k) +: 8] = {noise_state[4*((k + 8) % 16) +: 4],
                                                   noise_state[4*((k + 4) % 16) +: 4]};
      end
    end
  endgenerate

  // ACCEPT STAGE (CYCLE 4)
  reg tree_run;

  always @(posedge clk) begin
    if (rst) begin
      accept_run <= 1'b0;
      tree_run   <= 1'b0;
    end else begin
      accept_run <= update_run;
      tree_run   <= accept_run;
    end
  end

  // PRIORITY TREE (CYCLES 5 AND 6)
  wire        winner_valid;
  wire [6:0]  winner_index;
  wire [7:0]  winner_priority;
  wire        winner_state;
  wire [15:0] winner_delta;

  anc_priority_tree #(
    .VARS_PER_PART (VARS_PER_PART)
  ) u_tree (
    .clock           (clk),
    .test_enable     (scan_en),
    .load            (accept_run),
    .accept          (lane_accept),
    .lane_priority   (lane_priority),
    .lane_state      (lane_state),
    .lane_field      (lane_field),
    .winner_valid    (winner_valid),
    .winner_index    (winner_index),
    .winner_priority (winner_priority),
    .winner_state    (winner_state),
    .winner_delta    (winner_delta)
  );

  // CANDIDATE REGISTER
  wire candidate_clock;

  anc_clock_gate u_candidate_gate (
    .clock       (clk),
    .enable      (tree_run),
    .test_enable (scan_en),
    .gated_clock (candidate_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      cand_run   <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      cand_run   <= tree_run;
      cand_valid <= tree_run & winner_valid;
    end
  end

  always @(posedge candidate_clock) begin
    cand_index    <= winner_index;
    cand_priority <= winner_priority;
    cand_delta    <= winner_delta;
    cand_value    <= ~winner_state;
  end

  // LOAD READ DATA (CYCLE 3)
  wire         read_data_clock;
  reg  [127:0] read_word;
  integer      word;

  always @* begin
    read_word = 128'd0;
    for (word = 0; word < 4; word = word + 1)
      read_word = read_word | (coupling[128*word +: 128] & {128{read_macro == word[1:0]}});
  end

  anc_clock_gate u_read_data_gate (
    .clock       (clk),
    .enable      (read_read),
    .test_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always @(posedge read_data_clock)
    load_rdata <= read_word;

  // SCAN
  // Chains are stitched after placement, so the chain ends stand here unused.
  assign scan_out = 8'd0;

endmodule
