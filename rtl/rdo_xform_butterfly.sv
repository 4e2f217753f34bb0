// One butterfly level over the first 4 << range_code positions, lower 16 outputs
module rdo_xform_butterfly #(
  parameter int WIDTH = 20
) (
  input  logic [31:0][WIDTH-1:0] values,
  input  logic             [1:0] range_code,
  output logic [15:0][WIDTH-1:0] result
);

  // With R = 4 << range_code, position p below R/2 takes v[p] + v[R-1-p] and
  // its mirror takes v[p] - v[R-1-p]. Positions from R up are kept. The upper
  // half of the 32-point level is left to the engine.
  for (genvar q = 0; q < 16; q++) begin : g_position
    logic [WIDTH-1:0] partner;
    logic [WIDTH-1:0] operand;
    logic             low;
    logic             active;

    always_comb begin
      partner = values[q];
      low = 1'b0;
      active = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (range_code == 2'(c) && q < (4 << c)) begin
          partner = values[((4 << c) - 1 - q) & 31];
          low = (q < (2 << c));
          active = 1'b1;
        end
      end
      operand = low ? values[q] : ~values[q];
      result[q] = active ? partner + operand + WIDTH'(!low) : values[q];
    end
  end

endmodule
