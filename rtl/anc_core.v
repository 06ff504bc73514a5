// Nueces-ANC annealing core: four partitions and the top level around them.
module anc_core (
  input  wire         clk,
  input  wire         reg_clk,
  input  wire         scan_clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [31:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire [127:0] stream_in_data,
  input  wire         stream_in_valid,
  input  wire         stream_in_last,
  output wire [127:0] stream_out_data,
  output wire         stream_out_valid,
  output wire         stream_out_last
);

  // CLOCKS
  wire       core_clock;
  wire       register_clock_root;
  wire [4:0] group_enable;
  wire [3:0] partition_clock;
  wire       top_clock;
  wire       register_clock;

  anc_clock_mux u_core_clock_mux (
    .functional_clock (clk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .selected_clock   (core_clock)
  );

  anc_clock_mux u_register_clock_mux (
    .functional_clock (reg_clk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .selected_clock   (register_clock_root)
  );

  anc_shift_rotation u_shift_rotation (
    .clock        (core_clock),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .group_enable (group_enable)
  );

  // The group gates take no test enable, because in shift they must follow
  // the rotation.
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : partition_gates
      anc_clock_gate u_gate (
        .clock       (core_clock),
        .enable      (group_enable[p]),
        .test_enable (1'b0),
        .gated_clock (partition_clock[p])
      );
    end
  endgenerate

  anc_clock_gate u_top_gate (
    .clock       (core_clock),
    .enable      (group_enable[4]),
    .test_enable (1'b0),
    .gated_clock (top_clock)
  );

  anc_clock_gate u_register_gate (
    .clock       (register_clock_root),
    .enable      (group_enable[4]),
    .test_enable (1'b0),
    .gated_clock (register_clock)
  );

  // RESETS
  wire core_reset_n;
  wire register_reset_n;
  wire register_reset_core_n;

  anc_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  anc_reset_sync u_register_reset_sync (
    .clock       (register_clock_root),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (register_reset_n)
  );

  anc_reset_sync u_register_reset_core_sync (
    .clock       (core_clock),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (register_reset_core_n)
  );

  reg       core_reset;
  reg [3:0] partition_reset;

  always @(posedge top_clock) begin
    core_reset <= !core_reset_n;
    partition_reset <= {4{!core_reset_n}};
  end

  wire register_reset = !register_reset_n;
  wire register_reset_core = !register_reset_core_n;

  // STREAM
  wire [127:0] stage2_data;
  wire         stage2_valid;
  wire         stage2_last;
  wire [127:0] stage3_data;

  anc_stream_pipeline u_stream (
    .clock        (top_clock),
    .in_data      (stream_in_data),
    .in_valid     (stream_in_valid),
    .in_last      (stream_in_last),
    .stage2_data  (stage2_data),
    .stage2_valid (stage2_valid),
    .stage2_last  (stage2_last),
    .stage3_data  (stage3_data),
    .out_data     (stream_out_data),
    .out_valid    (stream_out_valid),
    .out_last     (stream_out_last)
  );

  // LOAD ENGINE
  wire [3:0]  core_number;
  wire        core_valid;
  wire        busy;
  wire        coupling_write;
  wire [12:0] coupling_address;
  wire        narrow_write;
  wire        narrow_schedule;
  wire [7:0]  narrow_address;
  wire [31:0] narrow_data;
  wire        write_pending;
  wire        stream_drop;

  // Either reset stops the engine taking words for this core.
  anc_load_engine u_load_engine (
    .clock            (top_clock),
    .reset            (core_reset | register_reset_core),
    .word_valid       (stage2_valid),
    .word_last        (stage2_last),
    .word_data        (stage2_data),
    .core_number      (core_number),
    .core_valid       (core_valid),
    .run_busy         (busy),
    .coupling_write   (coupling_write),
    .coupling_address (coupling_address),
    .narrow_write     (narrow_write),
    .narrow_schedule  (narrow_schedule),
    .narrow_address   (narrow_address),
    .narrow_data      (narrow_data),
    .write_pending    (write_pending),
    .stream_drop      (stream_drop)
  );

  // REGISTER PORT
  wire        request;
  wire        request_write;
  wire [6:0]  request_address;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] read_hold;

  anc_register_port u_register_port (
    .clock           (register_clock),
    .reset           (register_reset),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_address     (reg_addr[8:2]),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_hold       (read_hold)
  );

  wire        access_valid;
  wire        access_write;
  wire [6:0]  access_address;
  wire [31:0] access_wdata;
  wire        access_done;
  wire        access_busy;
  wire [31:0] access_rdata;

  anc_register_crossing u_register_crossing (
    .clock           (top_clock),
    .core_reset      (core_reset),
    .register_reset  (register_reset_core),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_busy     (access_busy),
    .access_rdata    (access_rdata),
    .acknowledge     (acknowledge),
    .read_hold       (read_hold)
  );

  // REGISTER FILE
  wire         start;
  wire         stop;
  wire         done_set;
  wire [31:0]  seed;
  wire [8:0]   steps;
  wire [15:0]  iterations;
  wire [511:0] init_state;
  wire [3:0]   init_select;
  wire [31:0]  init_word;
  wire         init_word_ready;
  wire [127:0] stage;
  wire         request_valid;
  wire         memory_request_write;
  wire [1:0]   request_target;
  wire [12:0]  memory_request_address;
  wire         request_done;
  wire [23:0]  energy;
  wire [23:0]  best_energy;
  wire [23:0]  iteration_count;
  wire [23:0]  flip_count;
  wire [127:0] read_data;
  wire [511:0] state;
  wire [511:0] best_state;

  anc_register_file u_register_file (
    .clock           (top_clock),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_busy     (access_busy),
    .busy            (busy),
    .done_set        (done_set),
    .stream_drop_set (stream_drop),
    .start           (start),
    .stop            (stop),
    .core_number     (core_number),
    .core_valid      (core_valid),
    .seed            (seed),
    .steps           (steps),
    .iterations      (iterations),
    .init_state      (init_state),
    .init_select     (init_select),
    .init_word       (init_word),
    .init_word_ready (init_word_ready),
    .stage           (stage),
    .request_valid   (request_valid),
    .request_write   (memory_request_write),
    .request_target  (request_target),
    .request_address (memory_request_address),
    .request_done    (request_done),
    .energy          (energy),
    .best_energy     (best_energy),
    .iteration_count (iteration_count),
    .flip_count      (flip_count),
    .read_data       (read_data),
    .state           (state),
    .best_state      (best_state)
  );

  // PARTITION CANDIDATES
  wire [3:0]   cand_run;
  wire [3:0]   cand_valid;
  wire [27:0]  cand_index;
  wire [31:0]  cand_priority;
  wire [63:0]  cand_delta;
  wire [3:0]   cand_value;
  wire [511:0] load_rdata;

  // RUN SEQUENCER
  wire        run_start;
  wire        forced_ready;
  wire [8:0]  forced_index;
  wire        forced_take;
  wire        field_read;
  wire [7:0]  field_word;
  wire        field_end;
  wire        schedule_read;
  wire [7:0]  schedule_read_address;
  wire [31:0] schedule_read_data;
  wire        candidate_arrived;
  wire        ctl_run;
  wire [7:0]  ctl_temperature;
  wire        ctl_force;
  wire [3:0]  ctl_force_own;
  wire [6:0]  ctl_force_index;
  wire        ctl_seed_load;
  wire        evaluation_forced;
  wire [7:0]  offset_step;
  wire        applied_ordinary;
  wire        applied_forced_last;

  anc_run_sequencer u_run_sequencer (
    .clock               (top_clock),
    .reset               (core_reset),
    .start               (start),
    .stop                (stop),
    .steps               (steps),
    .iterations          (iterations),
    .write_pending       (write_pending),
    .candidate_arrived   (candidate_arrived),
    .forced_ready        (forced_ready),
    .forced_index        (forced_index),
    .schedule_data       (schedule_read_data[15:0]),
    .busy                (busy),
    .run_start           (run_start),
    .done_set            (done_set),
    .forced_take         (forced_take),
    .field_read          (field_read),
    .field_word          (field_word),
    .field_end           (field_end),
    .schedule_read       (schedule_read),
    .schedule_address    (schedule_read_address),
    .ctl_run             (ctl_run),
    .ctl_temperature     (ctl_temperature),
    .ctl_force           (ctl_force),
    .ctl_force_own       (ctl_force_own),
    .ctl_force_index     (ctl_force_index),
    .ctl_seed_load       (ctl_seed_load),
    .evaluation_forced   (evaluation_forced),
    .offset_step         (offset_step),
    .applied_ordinary    (applied_ordinary),
    .applied_forced_last (applied_forced_last)
  );

  anc_forced_scan u_forced_scan (
    .clock       (top_clock),
    .reset       (core_reset),
    .start       (run_start),
    .init_state  (init_state),
    .word_select (init_select),
    .word_data   (init_word),
    .word_ready  (init_word_ready),
    .take        (forced_take),
    .ready       (forced_ready),
    .index       (forced_index)
  );

  // PICK AND FLIP
  wire        flip_valid;
  wire [8:0]  flip_index;
  wire        flip_value;
  wire [3:0]  flip_own;
  wire [15:0] flip_delta;
  wire [11:0] ctl_offset;

  anc_flip_pick u_flip_pick (
    .clock             (top_clock),
    .reset             (core_reset),
    .cand_run          (cand_run),
    .cand_valid        (cand_valid),
    .cand_index        (cand_index),
    .cand_priority     (cand_priority),
    .cand_delta        (cand_delta),
    .cand_value        (cand_value),
    .evaluation_forced (evaluation_forced),
    .offset_step       (offset_step),
    .offset_clear      (field_end),
    .candidate_arrived (candidate_arrived),
    .flip_valid        (flip_valid),
    .flip_index        (flip_index),
    .flip_value        (flip_value),
    .flip_own          (flip_own),
    .flip_delta        (flip_delta),
    .offset            (ctl_offset)
  );

  // ENERGY AND COUNTERS
  anc_energy u_energy (
    .clock       (top_clock),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .clear       (field_end),
    .flip_valid  (flip_valid),
    .flip_index  (flip_index),
    .flip_value  (flip_value),
    .flip_delta  (flip_delta),
    .best_check  (applied_ordinary),
    .best_force  (applied_forced_last),
    .energy      (energy),
    .best_energy (best_energy),
    .state       (state),
    .best_state  (best_state)
  );

  anc_run_counters u_run_counters (
    .clock           (top_clock),
    .reset           (core_reset),
    .clear           (run_start),
    .evaluation      (applied_ordinary),
    .flip            (applied_ordinary & flip_valid),
    .iteration_count (iteration_count),
    .flip_count      (flip_count)
  );

  // MEMORY ACCESS
  wire [3:0]   load_we;
  wire [3:0]   load_re;
  wire [3:0]   load_field;
  wire [10:0]  load_addr;
  wire [127:0] load_data;
  wire         bias_enable;
  wire         bias_write;
  wire [7:0]   bias_address;
  wire [31:0]  bias_read_data;
  wire         schedule_enable;
  wire         schedule_write;
  wire [7:0]   schedule_address;
  wire [31:0]  memory_write_data;

  anc_memory_access u_memory_access (
    .clock                 (top_clock),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .candidate_arrived     (candidate_arrived),
    .coupling_write        (coupling_write),
    .coupling_address      (coupling_address),
    .coupling_data         (stage3_data),
    .narrow_write          (narrow_write),
    .narrow_schedule       (narrow_schedule),
    .narrow_address        (narrow_address),
    .narrow_data           (narrow_data),
    .request_valid         (request_valid),
    .request_write         (memory_request_write),
    .request_target        (request_target),
    .request_address       (memory_request_address),
    .stage                 (stage),
    .request_done          (request_done),
    .read_data             (read_data),
    .field_read            (field_read),
    .field_word            (field_word),
    .schedule_read         (schedule_read),
    .schedule_read_address (schedule_read_address),
    .load_we               (load_we),
    .load_re               (load_re),
    .load_field            (load_field),
    .load_addr             (load_addr),
    .load_data             (load_data),
    .load_rdata            (load_rdata),
    .bias_enable           (bias_enable),
    .bias_write            (bias_write),
    .bias_address          (bias_address),
    .bias_read_data        (bias_read_data),
    .schedule_enable       (schedule_enable),
    .schedule_write        (schedule_write),
    .schedule_address      (schedule_address),
    .schedule_read_data    (schedule_read_data),
    .memory_write_data     (memory_write_data)
  );

  anc_sram_256x32 u_bias_memory (
    .clock        (top_clock),
    .test_mode    (test_mode),
    .chip_enable  (bias_enable),
    .write_enable (bias_write),
    .address      (bias_address),
    .write_data   (memory_write_data),
    .read_data    (bias_read_data)
  );

  anc_sram_256x32 u_schedule_memory (
    .clock        (top_clock),
    .test_mode    (test_mode),
    .chip_enable  (schedule_enable),
    .write_enable (schedule_write),
    .address      (schedule_address),
    .write_data   (memory_write_data),
    .read_data    (schedule_read_data)
  );

  // SCAN OUTPUTS
  // Chain ends are registers without a reset, so the outputs are held low outside
  // test mode, where nothing observes them.
  wire [31:0] chain_end;

  assign scan_out = chain_end & {32{test_mode}};

  // PARTITIONS
  // Seed word SEED xor C(p) for partition p
  anc_partition u_part0 (
    .clk             (partition_clock[0]),
    .rst             (partition_reset[0]),
    .flip_valid      (flip_valid),
    .flip_index      (flip_index),
    .flip_value      (flip_value),
    .flip_own        (flip_own[0]),
    .ctl_run         (ctl_run),
    .ctl_temperature (ctl_temperature),
    .ctl_offset      (ctl_offset),
    .ctl_force       (ctl_force),
    .ctl_force_own   (ctl_force_own[0]),
    .ctl_force_index (ctl_force_index),
    .ctl_seed_load   (ctl_seed_load),
    .ctl_seed        (seed ^ 32'h9E3779B9),
    .load_we         (load_we[0]),
    .load_re         (load_re[0]),
    .load_field      (load_field[0]),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_rdata      (load_rdata[127:0]),
    .cand_run        (cand_run[0]),
    .cand_valid      (cand_valid[0]),
    .cand_index      (cand_index[6:0]),
    .cand_priority   (cand_priority[7:0]),
    .cand_delta      (cand_delta[15:0]),
    .cand_value      (cand_value[0]),
    .scan_in         (scan_in[7:0]),
    .scan_out        (chain_end[7:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  anc_partition u_part1 (
    .clk             (partition_clock[1]),
    .rst             (partition_reset[1]),
    .flip_valid      (flip_valid),
    .flip_index      (flip_index),
    .flip_value      (flip_value),
    .flip_own        (flip_own[1]),
    .ctl_run         (ctl_run),
    .ctl_temperature (ctl_temperature),
    .ctl_offset      (ctl_offset),
    .ctl_force       (ctl_force),
    .ctl_force_own   (ctl_force_own[1]),
    .ctl_force_index (ctl_force_index),
    .ctl_seed_load   (ctl_seed_load),
    .ctl_seed        (seed ^ 32'h3C6EF372),
    .load_we         (load_we[1]),
    .load_re         (load_re[1]),
    .load_field      (load_field[1]),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_rdata      (load_rdata[255:128]),
    .cand_run        (cand_run[1]),
    .cand_valid      (cand_valid[1]),
    .cand_index      (cand_index[13:7]),
    .cand_priority   (cand_priority[15:8]),
    .cand_delta      (cand_delta[31:16]),
    .cand_value      (cand_value[1]),
    .scan_in         (scan_in[15:8]),
    .scan_out        (chain_end[15:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  anc_partition u_part2 (
    .clk             (partition_clock[2]),
    .rst             (partition_reset[2]),
    .flip_valid      (flip_valid),
    .flip_index      (flip_index),
    .flip_value      (flip_value),
    .flip_own        (flip_own[2]),
    .ctl_run         (ctl_run),
    .ctl_temperature (ctl_temperature),
    .ctl_offset      (ctl_offset),
    .ctl_force       (ctl_force),
    .ctl_force_own   (ctl_force_own[2]),
    .ctl_force_index (ctl_force_index),
    .ctl_seed_load   (ctl_seed_load),
    .ctl_seed        (seed ^ 32'hDAA66D2B),
    .load_we         (load_we[2]),
    .load_re         (load_re[2]),
    .load_field      (load_field[2]),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_rdata      (load_rdata[383:256]),
    .cand_run        (cand_run[2]),
    .cand_valid      (cand_valid[2]),
    .cand_index      (cand_index[20:14]),
    .cand_priority   (cand_priority[23:16]),
    .cand_delta      (cand_delta[47:32]),
    .cand_value      (cand_value[2]),
    .scan_in         (scan_in[23:16]),
    .scan_out        (chain_end[23:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  anc_partition u_part3 (
    .clk             (partition_clock[3]),
    .rst             (partition_reset[3]),
    .flip_valid      (flip_valid),
    .flip_index      (flip_index),
    .flip_value      (flip_value),
    .flip_own        (flip_own[3]),
    .ctl_run         (ctl_run),
    .ctl_temperature (ctl_temperature),
    .ctl_offset      (ctl_offset),
    .ctl_force       (ctl_force),
    .ctl_force_own   (ctl_force_own[3]),
    .ctl_force_index (ctl_force_index),
    .ctl_seed_load   (ctl_seed_load),
    .ctl_seed        (seed ^ 32'h78DDE6E4),
    .load_we         (load_we[3]),
    .load_re         (load_re[3]),
    .load_field      (load_field[3]),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_rdata      (load_rdata[511:384]),
    .cand_run        (cand_run[3]),
    .cand_valid      (cand_valid[3]),
    .cand_index      (cand_index[27:21]),
    .cand_priority   (cand_priority[31:24]),
    .cand_delta      (cand_delta[63:48]),
    .cand_value      (cand_value[3]),
    .scan_in         (scan_in[31:24]),
    .scan_out        (chain_end[31:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

endmodule
