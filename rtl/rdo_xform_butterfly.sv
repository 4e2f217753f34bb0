// One butterfly level over the first 4 << c positions for level[c], lower 16 outputs
module rdo_xform_butterfly #(
  parameter int WIDTH = 20
) (
  input  logic [31:0][WIDTH-1:0] values,
  input  logic             [3:0] level,
  output logic [15:0][WIDTH-1:0] result
);

  // With R = 4 << c for the one bit set in level, position p below R/2 takes
  // v[p] + v[R-1-p] and its mirror takes v[p] - v[R-1-p]. Positions from R up
  // are kept, and so is every position when no bit is set. The upper half of
  // the 32-point level is left to the engine.
  for (genvar q = 0; q < 16; q++) begin : g_position
    logic [WIDTH-1:0] partner;
    logic [WIDTH-1:0] operand;
    logic             subtract;

    // A kept position adds a zero partner, so no multiplexer follows the adder.
    always_comb begin
      partner = '0;
      subtract = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (q < (4 << c)) begin
          partner = partner | ({WIDTH{level[c]}} & values[((4 << c) - 1 - q) & 31]);
          subtract = subtract | (level[c] && q >= (2 << c));
        end
      end
      operand = subtract ? ~values[q] : values[q];
      result[q] = partner + operand + WIDTH'(subtract);
    end
  end

endmodule
