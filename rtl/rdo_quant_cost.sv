// Context-free pricing of one coefficient: level L, the three distortions and escape rates.
// We normalise a*q so that qbits always sits at bit 27, which turns L and every
// e(l) into fixed bit fields. The squares and the products with w are split
// into chunks of at most six rows, one carry-propagate add per stage.
module rdo_quant_cost (
  input  logic               clk,

  input  logic signed [15:0] coef,
  input  logic [14:0]        scale,
  input  logic [3:0]         norm_shift,
  input  logic [15:0]        weight,

  output logic [14:0]        level,
  output logic               level_zero,
  output logic               level_one,
  output logic               level_two,
  output logic               level_many,
  output logic [3:0]         escape_level,
  output logic [3:0]         escape_lower,
  output logic [17:0]        distortion_zero,
  output logic               distortion_big,
  output logic [16:0]        lower_cost,
  output logic [13:0]        level_cost
);

  // fixed part of R(l): 256 for l = 1, else 512 * (1 + floor(log2(l - 1)))
  function automatic logic [12:0] escape_rate(input logic [3:0] code);
    return (code == 4'd0) ? 13'd256 : {code, 9'd0};
  endfunction

  function automatic logic [3:0] top_bit(input logic [14:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (value[i]) index = 4'(i);
    end
    return index;
  endfunction

  // stage 4: |C| * q in three chunks
  logic        negative;
  logic [15:0] magnitude_ones;
  logic        negative_s5;
  logic [14:0] scale_s5;
  logic [20:0] product_low;
  logic [19:0] product_mid;
  logic [19:0] product_high;

  assign negative = coef[15];
  assign magnitude_ones = coef ^ {16{negative}};

  always_ff @(posedge clk) begin
    product_low <= 21'(magnitude_ones[5:0]) * 21'(scale);
    product_mid <= 20'(magnitude_ones[10:6]) * 20'(scale);
    product_high <= 20'(magnitude_ones[15:11]) * 20'(scale);
    negative_s5 <= negative;
    scale_s5 <= scale;
  end

  // stage 5: a * q, with the +1 of the negation as one more q
  logic [30:0] scaled;

  always_ff @(posedge clk) begin
    scaled <= 31'(product_low) + {5'd0, product_mid, 6'd0} + {product_high, 11'd0} + (negative_s5 ? 31'(scale_s5) : 31'd0);
  end

  // stage 6: round to L and take e(0), e(L-1), e(L)
  logic [41:0] normalized;
  logic        round_up;
  logic [6:0]  fraction;
  logic        fraction_exact;
  logic [14:0] level_s7;
  logic [11:0] error_zero;
  logic [7:0]  error_lower;
  logic [6:0]  error_level;

  assign normalized = {11'd0, scaled} << norm_shift;
  assign round_up = normalized[26];
  assign fraction = normalized[26:20];
  assign fraction_exact = normalized[19:0] == 20'd0;

  always_ff @(posedge clk) begin
    level_s7 <= normalized[41:27] + 15'(round_up);
    error_zero <= (normalized[41:32] != 10'd0) ? 12'd4095 : normalized[31:20];
    error_lower <= {~round_up, fraction};
    error_level <= round_up ? (~fraction) + 7'(fraction_exact) : fraction;
  end

  // stage 7: squares, level class and escape codes
  logic [17:0] square_zero_low;
  logic [17:0] square_zero_high;
  logic [15:0] square_lower_s8;
  logic [12:0] square_level_s8;
  logic [14:0] level_s8;
  logic        zero_s8;
  logic        one_s8;
  logic        two_s8;
  logic        many_s8;
  logic [3:0]  escape_level_s8;
  logic [3:0]  escape_lower_s8;

  always_ff @(posedge clk) begin
    square_zero_low <= 18'(error_zero) * 18'(error_zero[5:0]);
    square_zero_high <= 18'(error_zero) * 18'(error_zero[11:6]);
    square_lower_s8 <= 16'(error_lower) * 16'(error_lower);
    square_level_s8 <= 13'(error_level) * 13'(error_level);
    level_s8 <= level_s7;
    zero_s8 <= level_s7 == 15'd0;
    one_s8 <= level_s7 == 15'd1;
    two_s8 <= level_s7 == 15'd2;
    many_s8 <= level_s7 > 15'd2;
    escape_level_s8 <= (level_s7 > 15'd1) ? top_bit(level_s7 - 15'd1) + 4'd1 : 4'd0;
    escape_lower_s8 <= (level_s7 > 15'd2) ? top_bit(level_s7 - 15'd2) + 4'd1 : 4'd0;
  end

  // stage 8: e(0) squared
  logic [23:0] square_zero;
  logic [15:0] square_lower;
  logic [12:0] square_level;
  logic [14:0] level_s9;
  logic        zero_s9;
  logic        one_s9;
  logic        two_s9;
  logic        many_s9;
  logic [3:0]  escape_level_s9;
  logic [3:0]  escape_lower_s9;

  always_ff @(posedge clk) begin
    square_zero <= 24'(square_zero_low) + {square_zero_high, 6'd0};
    square_lower <= square_lower_s8;
    square_level <= square_level_s8;
    level_s9 <= level_s8;
    zero_s9 <= zero_s8;
    one_s9 <= one_s8;
    two_s9 <= two_s8;
    many_s9 <= many_s8;
    escape_level_s9 <= escape_level_s8;
    escape_lower_s9 <= escape_lower_s8;
  end

  // stage 9: times w, in weight chunks of 6, 5 and 5 bits
  logic [29:0] weighted_zero [3];
  logic [21:0] weighted_lower [3];
  logic [18:0] weighted_level [3];
  logic [12:0] escape_level_rate;
  logic [12:0] escape_lower_rate;
  logic [14:0] level_s10;
  logic        zero_s10;
  logic        one_s10;
  logic        two_s10;
  logic        many_s10;
  logic [3:0]  escape_level_s10;
  logic [3:0]  escape_lower_s10;

  always_ff @(posedge clk) begin
    weighted_zero[0] <= 30'(square_zero) * 30'(weight[5:0]);
    weighted_zero[1] <= 30'(square_zero) * 30'(weight[10:6]);
    weighted_zero[2] <= 30'(square_zero) * 30'(weight[15:11]);
    weighted_lower[0] <= 22'(square_lower) * 22'(weight[5:0]);
    weighted_lower[1] <= 22'(square_lower) * 22'(weight[10:6]);
    weighted_lower[2] <= 22'(square_lower) * 22'(weight[15:11]);
    weighted_level[0] <= 19'(square_level) * 19'(weight[5:0]);
    weighted_level[1] <= 19'(square_level) * 19'(weight[10:6]);
    weighted_level[2] <= 19'(square_level) * 19'(weight[15:11]);
    escape_level_rate <= escape_rate(escape_level_s9);
    escape_lower_rate <= escape_rate(escape_lower_s9);
    level_s10 <= level_s9;
    zero_s10 <= zero_s9;
    one_s10 <= one_s9;
    two_s10 <= two_s9;
    many_s10 <= many_s9;
    escape_level_s10 <= escape_level_s9;
    escape_lower_s10 <= escape_lower_s9;
  end

  // stage 10: D(l) = (e * e * w) >> 16, with the escape rate added above bit 16
  logic [39:0] sum_zero;
  logic [32:0] sum_lower;
  logic [29:0] sum_level;

  assign sum_zero = 40'(weighted_zero[0]) + {4'd0, weighted_zero[1], 6'd0} + {weighted_zero[2][28:0], 11'd0};
  assign sum_lower = 33'(weighted_lower[0]) + {5'd0, weighted_lower[1], 6'd0} + {weighted_lower[2], 11'd0} + {4'd0, escape_lower_rate, 16'd0};
  assign sum_level = 30'(weighted_level[0]) + {5'd0, weighted_level[1], 6'd0} + {weighted_level[2], 11'd0} + {1'b0, escape_level_rate, 16'd0};

  // D(0) of 2^18 or more clamps every margin, so only a flag is kept above that.
  always_ff @(posedge clk) begin
    distortion_zero <= 18'(sum_zero >> 16);
    distortion_big <= (sum_zero >> 34) != 40'd0;
    lower_cost <= 17'(sum_lower >> 16);
    level_cost <= 14'(sum_level >> 16);
    level <= level_s10;
    level_zero <= zero_s10;
    level_one <= one_s10;
    level_two <= two_s10;
    level_many <= many_s10;
    escape_level <= escape_level_s10;
    escape_lower <= escape_lower_s10;
  end

endmodule
