// Flip-energy compare of one lane against its noise threshold.
module anc_acceptance_unit (
  input  wire [14:0] field,
  input  wire        state,
  input  wire [3:0]  coupling,
  input  wire        subtract,
  input  wire [3:0]  noise,
  input  wire [95:0] magnitudes,
  input  wire [15:0] offset_term,
  output wire        accept
);

  // The noise table is odd about its middle, so entry n is O + T*m (n >= 8)
  // or O - T*m (n < 8) with m one of eight magnitudes. The lane is accepted
  // when dE - O -/+ T*m is negative, dE being (1 - 2x)(f + delta). The sum is
  // carry-saved in 16 bits, and the sign-extension constants of the coupling
  // and magnitude terms (-8 and -4096) are folded into offset_term, -O - 4104.
  // The coupling arrives late and only enters bits 3:0, so the upper carry
  // terms are formed without it.

  // MAGNITUDE SELECT
  wire       upper_half      = noise[3];
  wire [2:0] magnitude_index = noise[2:0] ^ {3{~upper_half}};

  reg [11:0] magnitude;
  integer m;
  always @* begin
    magnitude = 12'd0;
    for (m = 0; m < 8; m = m + 1)
      magnitude = magnitude | (magnitudes[12*m +: 12] & {12{magnitude_index == m[2:0]}});
  end

  // TERMS
  wire        coupling_negate = subtract ^ state;
  wire [15:0] field_term      = {field[14], field} ^ {16{state}};
  wire [15:0] magnitude_term  = {3'd0, ~upper_half, magnitude ^ {12{upper_half}}};
  wire [3:0]  coupling_term   = {~(coupling[3] ^ coupling_negate), coupling[2:0] ^ {3{coupling_negate}}};

  // CARRY-SAVE SUM WITHOUT THE COUPLING
  wire [15:0] first_sum   = field_term ^ offset_term ^ magnitude_term;
  wire [15:0] first_carry = {(field_term[14:0] & offset_term[14:0])
                           | (field_term[14:0] & magnitude_term[14:0])
                           | (offset_term[14:0] & magnitude_term[14:0]), upper_half};

  // LOW BITS WITH THE COUPLING
  wire [3:0] low_sum   = first_sum[3:0] ^ first_carry[3:0] ^ coupling_term;
  wire [4:0] low_carry = {(first_sum[3:0] & first_carry[3:0])
                        | (first_sum[3:0] & coupling_term)
                        | (first_carry[3:0] & coupling_term), state};
  wire [5:0] low_total = {1'b0, first_sum[4] ^ first_carry[4], low_sum}
                       + {1'b0, low_carry}
                       + {5'd0, coupling_negate};

  // UPPER BITS
  // Bits 14:5 of the two vectors give a group generate and propagate, in two
  // groups of five to keep the chain short.
  wire [15:5] upper_sum   = first_sum[15:5] ^ first_carry[15:5];
  wire [15:5] upper_carry = {first_sum[14:4] & first_carry[14:4]};
  wire [14:5] bit_generate  = upper_sum[14:5] & upper_carry[14:5];
  wire [14:5] bit_propagate = upper_sum[14:5] | upper_carry[14:5];

  wire [1:0] group_generate;
  wire [1:0] group_propagate;

  genvar j;
  generate
    for (j = 0; j < 2; j = j + 1) begin : g_group
      wire [4:0] chain;
      wire [4:0] span;
      assign chain[0] = bit_generate[5 + 5*j];
      assign span[0]  = bit_propagate[5 + 5*j];
      genvar i;
      for (i = 1; i < 5; i = i + 1) begin : g_bit
        assign chain[i] = bit_generate[5 + 5*j + i] | (bit_propagate[5 + 5*j + i] & chain[i - 1]);
        assign span[i]  = bit_propagate[5 + 5*j + i] & span[i - 1];
      end
      assign group_generate[j]  = chain[4];
      assign group_propagate[j] = span[4];
    end
  endgenerate

  wire carry_into_sign = group_generate[1]
                       | (group_propagate[1] & group_generate[0])
                       | (group_propagate[1] & group_propagate[0] & low_total[5]);

  assign accept = upper_sum[15] ^ upper_carry[15] ^ carry_into_sign;

endmodule
