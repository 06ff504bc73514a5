// Adds or subtracts one 4-bit coupling to a 15-bit field.
module anc_field_adder (
  input  wire [14:0] field,
  input  wire [3:0]  coupling,
  input  wire        subtract,
  output wire [14:0] sum
);

  wire [3:0]  term = coupling ^ {4{subtract}};
  wire [4:0]  low  = {1'b0, field[3:0]} + {1'b0, term} + {4'd0, subtract};
  wire        step_up   = low[4] & ~term[3];
  wire        step_down = term[3] & ~low[4];
  wire [10:0] all_ones;
  wire [10:0] all_zeros;

  // UPPER BITS MOVE BY ONE AT MOST
  // Both carry chains come from the old field alone, so the coupling, which
  // arrives late from the memory, only picks one of them.
  assign all_ones[0]  = 1'b1;
  assign all_zeros[0] = 1'b1;

  genvar i;
  generate
    for (i = 0; i < 10; i = i + 1) begin : g_upper
      assign all_ones[i + 1]  = all_ones[i] & field[4 + i];
      assign all_zeros[i + 1] = all_zeros[i] & ~field[4 + i];
    end
  endgenerate

  wire [10:0] toggle = (all_ones & {11{step_up}}) | (all_zeros & {11{step_down}});

  assign sum = {field[14:4] ^ toggle, low[3:0]};

endmodule
