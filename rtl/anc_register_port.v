// Register-port clock half of the register-port handshake.
module anc_register_port (
  input  wire        clock,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [6:0]  reg_address,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         request,
  output reg         request_write,
  output reg  [6:0]  request_address,
  output reg  [31:0] request_wdata,
  input  wire        acknowledge,      // core clock domain
  input  wire [31:0] read_hold         // core clock domain, stable while acknowledge is high
);

  // REQUEST
  always @(posedge clock) begin
    if (reset)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  // Fields held while a request is open
  wire field_clock;

  anc_clock_gate u_field_gate (
    .clock       (clock),
    .enable      (!request),
    .test_enable (scan_en),
    .gated_clock (field_clock)
  );

  always @(posedge field_clock) begin
    request_write <= reg_we;
    request_address <= reg_address;
    request_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE
  wire acknowledge_synced;

  anc_sync2 u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // The acknowledge rises only while the request is open. A reg_rst_n takes
  // two edges to pass its synchronizer, and an access finishing in that
  // window must not show an acknowledge to a requester that has dropped
  // reg_req for the reset.
  always @(posedge clock) begin
    if (reset)
      reg_ack <= 1'b0;
    else
      reg_ack <= acknowledge_synced & (request | reg_ack);
  end

  // READ DATA
  wire rdata_load = acknowledge_synced & !reg_ack & !request_write;
  wire rdata_clock;

  anc_clock_gate u_rdata_gate (
    .clock       (clock),
    .enable      (rdata_load | reset),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always @(posedge rdata_clock) begin
    reg_rdata <= reset ? 32'h00000000 : read_hold;
  end

endmodule
