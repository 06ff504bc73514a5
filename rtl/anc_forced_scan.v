// Ascending search of the forced state for the forced phase.
module anc_forced_scan (
  input  wire         clock,
  input  wire         reset,
  input  wire         start,
  input  wire [511:0] init_state,
  output wire [3:0]   word_select,
  input  wire [31:0]  word_data,       // INIT_STATE word at word_select
  input  wire         word_ready,
  input  wire         take,
  output wire         ready,
  output wire [8:0]   index
);

  localparam SEARCH = 2'd0;
  localparam LOAD = 2'd1;
  localparam HOLD = 2'd2;
  localparam FINISHED = 2'd3;

  reg [1:0]  phase;
  reg [4:0]  search_base;  // first word not yet searched, 0 to 16
  reg [3:0]  word;
  reg [31:0] pending;      // bits of the current word still to force

  // WORD SEARCH
  wire [15:0] occupied;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : occupied_words
      assign occupied[k] = |init_state[32 * k +: 32];
    end
  endgenerate

  wire [15:0] remaining = occupied & ({16{1'b1}} << search_base);

  reg [3:0] next_word;
  integer w;

  always @(*) begin
    next_word = 4'd0;
    for (w = 15; w >= 0; w = w - 1) begin
      if (remaining[w])
        next_word = w[3:0];
    end
  end

  // BIT SEARCH
  reg [4:0] lowest;
  integer b;

  always @(*) begin
    lowest = 5'd0;
    for (b = 31; b >= 0; b = b - 1) begin
      if (pending[b])
        lowest = b[4:0];
    end
  end

  wire [31:0] pending_after = pending & (pending - 32'd1);

  // The next index is ready two cycles after a take, or three when a
  // register access takes the word mux, well inside the seven cycles of an
  // iteration, so the forced phase never stalls the loop.
  always @(posedge clock) begin
    if (reset)
      phase <= FINISHED;
    else if (start)
      phase <= SEARCH;
    else if (phase == SEARCH)
      phase <= (remaining == 16'h0000) ? FINISHED : LOAD;
    else if ((phase == LOAD) & word_ready)
      phase <= HOLD;
    else if ((phase == HOLD) & take & (pending_after == 32'h00000000))
      phase <= SEARCH;
  end

  always @(posedge clock) begin
    if (start)
      search_base <= 5'd0;
    else if ((phase == LOAD) & word_ready)
      search_base <= {1'b0, word} + 5'd1;
  end

  always @(posedge clock) begin
    if (phase == SEARCH)
      word <= next_word;
  end

  always @(posedge clock) begin
    if ((phase == LOAD) & word_ready)
      pending <= word_data;
    else if (take)
      pending <= pending_after;
  end

  assign word_select = word;
  assign ready = phase == HOLD;
  assign index = {word, lowest};

endmodule
