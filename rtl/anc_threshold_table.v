// Temperature products and offset term of one iteration.
module anc_threshold_table (
  input  wire        clock,
  input  wire [7:0]  temperature,
  input  wire [11:0] offset,
  output wire [95:0] magnitudes,
  output reg  [15:0] offset_term
);

  // Magnitude m is T times 1, 2, 3, 4, 5, 7, 9 and 14, the upper half of the
  // noise table. The lane compare folds -4104 into the offset term.

  reg [7:0]  times_one;
  reg [9:0]  times_three;
  reg [10:0] times_five;
  reg [10:0] times_seven;
  reg [11:0] times_nine;

  always @(posedge clock) begin
    times_one   <= temperature;
    times_three <= {1'b0, temperature, 1'b0} + {2'd0, temperature};
    times_five  <= {1'b0, temperature, 2'd0} + {3'd0, temperature};
    times_seven <= {temperature, 3'd0} - {3'd0, temperature};
    times_nine  <= {1'b0, temperature, 3'd0} + {4'd0, temperature};
    offset_term <= 16'd0 - ({4'd0, offset} + 16'd4104);
  end

  assign magnitudes = {times_seven, 1'b0,
                       times_nine,
                       1'b0, times_seven,
                       1'b0, times_five,
                       2'd0, times_one, 2'd0,
                       2'd0, times_three,
                       3'd0, times_one, 1'b0,
                       4'd0, times_one};

endmodule
