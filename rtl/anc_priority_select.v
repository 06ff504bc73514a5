// Picks the valid input of highest priority, the lowest index on a tie.
module anc_priority_select #(
  parameter INPUTS        = 8,
  parameter INDEX_WIDTH   = 3,
  parameter PAYLOAD_WIDTH = 1
) (
  input  wire [INPUTS-1:0]               valid,
  input  wire [8*INPUTS-1:0]             priorities,
  input  wire [PAYLOAD_WIDTH*INPUTS-1:0] payload,
  output wire                            winner_valid,
  output wire [7:0]                      winner_priority,
  output wire [INDEX_WIDTH-1:0]          winner_index,
  output wire [PAYLOAD_WIDTH-1:0]        winner_payload
);

  // Nodes form a heap: node n has children 2n (lower indices) and 2n+1, and
  // input i sits at leaf SLOTS+i. Unused leaves are never valid.
  localparam SLOTS = 1 << INDEX_WIDTH;

  wire [2*SLOTS-1:1]                           node_valid;
  wire [8*2*SLOTS-1:8]                         node_priority;
  wire [INDEX_WIDTH*2*SLOTS-1:INDEX_WIDTH]     node_index;
  wire [PAYLOAD_WIDTH*2*SLOTS-1:PAYLOAD_WIDTH] node_payload;

  genvar n;
  generate
    // LEAVES
    for (n = 0; n < SLOTS; n = n + 1) begin : g_leaf
      if (n < INPUTS) begin : g_input
        assign node_valid[SLOTS + n]                                    = valid[n];
        assign node_priority[8*(SLOTS + n) +: 8]                        = priorities[8*n +: 8];
        assign node_payload[PAYLOAD_WIDTH*(SLOTS + n) +: PAYLOAD_WIDTH] = payload[PAYLOAD_WIDTH*n +: PAYLOAD_WIDTH];
      end else begin : g_empty
        assign node_valid[SLOTS + n]                                    = 1'b0;
        assign node_priority[8*(SLOTS + n) +: 8]                        = 8'd0;
        assign node_payload[PAYLOAD_WIDTH*(SLOTS + n) +: PAYLOAD_WIDTH] = {PAYLOAD_WIDTH{1'b0}};
      end
      localparam [INDEX_WIDTH-1:0] POSITION = n;
      assign node_index[INDEX_WIDTH*(SLOTS + n) +: INDEX_WIDTH] = POSITION;
    end

    // NODES
    for (n = 1; n < SLOTS; n = n + 1) begin : g_node
      wire       low_valid     = node_valid[2*n];
      wire       high_valid    = node_valid[2*n + 1];
      wire [7:0] low_priority  = node_priority[8*(2*n) +: 8];
      wire [7:0] high_priority = node_priority[8*(2*n + 1) +: 8];
      wire       take_high     = high_valid & (~low_valid | (high_priority > low_priority));

      assign node_valid[n]                                  = low_valid | high_valid;
      assign node_priority[8*n +: 8]                        = take_high ? high_priority : low_priority;
      assign node_index[INDEX_WIDTH*n +: INDEX_WIDTH]       = take_high ? node_index[INDEX_WIDTH*(2*n + 1) +: INDEX_WIDTH]
                                                                        : node_index[INDEX_WIDTH*(2*n) +: INDEX_WIDTH];
      assign node_payload[PAYLOAD_WIDTH*n +: PAYLOAD_WIDTH] = take_high ? node_payload[PAYLOAD_WIDTH*(2*n + 1) +: PAYLOAD_WIDTH]
                                                                        : node_payload[PAYLOAD_WIDTH*(2*n) +: PAYLOAD_WIDTH];
    end
  endgenerate

  assign winner_valid    = node_valid[1];
  assign winner_priority = node_priority[15:8];
  assign winner_index    = node_index[INDEX_WIDTH +: INDEX_WIDTH];
  assign winner_payload  = node_payload[PAYLOAD_WIDTH +: PAYLOAD_WIDTH];

endmodule
