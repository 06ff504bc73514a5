// Core-clock half of the register-port handshake.
module anc_register_crossing (
  input  wire        clock,
  input  wire        core_reset,
  input  wire        register_reset,   // reg_rst_n synchronized into the core clock
  input  wire        scan_en,
  input  wire        request,          // held fields below are stable while it is high
  input  wire        request_write,
  input  wire [6:0]  request_address,
  input  wire [31:0] request_wdata,
  output reg         access_valid,
  output reg         access_write,
  output reg  [6:0]  access_address,
  output reg  [31:0] access_wdata,
  input  wire        access_done,
  input  wire        access_busy,
  input  wire [31:0] access_rdata,
  output reg         acknowledge,
  output reg  [31:0] read_hold
);

  wire request_synced;

  anc_sync2 u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_synced)
  );

  reg taken;

  // An access still finishing after a register-port reset keeps a new request
  // waiting through access_busy.
  wire take = request_synced & !taken & !acknowledge & !access_busy & !core_reset & !register_reset;
  wire finish = taken & access_done & !core_reset;

  // HANDSHAKE
  // rst_n abandons an access that is not yet acknowledged, so that it is taken
  // again after the reset. Only reg_rst_n clears the acknowledge.
  always @(posedge clock) begin
    if (register_reset | core_reset)
      taken <= 1'b0;
    else if (take)
      taken <= 1'b1;
    else if (access_done)
      taken <= 1'b0;
  end

  always @(posedge clock) begin
    if (register_reset)
      acknowledge <= 1'b0;
    else if (finish)
      acknowledge <= 1'b1;
    else if (!request_synced)
      acknowledge <= 1'b0;
  end

  always @(posedge clock) begin
    access_valid <= take;
  end

  // QUALIFIED FIELDS
  wire field_clock;

  anc_clock_gate u_field_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (field_clock)
  );

  always @(posedge field_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_wdata <= request_wdata;
  end

  // READ DATA
  // No reset, so that an acknowledge never carries data cleared by a reset.
  wire hold_clock;

  anc_clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (finish & !access_write),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always @(posedge hold_clock) begin
    read_hold <= access_rdata;
  end

endmodule
