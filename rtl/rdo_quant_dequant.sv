// Dequantized coefficient C' of the chosen level and the error clip16(C - C').
// We work on the magnitude |level| * DQSCALE and apply the sign at the end.
// Rounding a negative value towards minus infinity is the same as rounding
// its magnitude with one less than half a step, so both signs share one path.
module rdo_quant_dequant (
  input  logic               clk,

  // stage 12, with shift = qp / 6 - n + 1 from -4 to 7
  input  logic [14:0]        level,
  input  logic [6:0]         scale,
  input  logic               negative,
  input  logic signed [4:0]  shift,

  // stage 14
  input  logic               pick_level,
  input  logic               pick_lower,

  // stage 16
  input  logic signed [15:0] coef,
  output logic signed [15:0] error
);

  // stage 12: L * DQSCALE in two chunks, and the rounding term
  logic [2:0]  up;
  logic [2:0]  down;
  logic [18:0] product_low;
  logic [17:0] product_high;
  logic [6:0]  scale_s13;
  logic [4:0]  round;
  logic        negative_s13;
  logic [2:0]  up_s13;
  logic [2:0]  down_s13;

  assign up = shift[4] ? 3'd0 : shift[2:0];
  assign down = shift[4] ? 3'(-shift) : 3'd0;

  always_ff @(posedge clk) begin
    product_low <= 19'(level) * 19'(scale[3:0]);
    product_high <= 18'(level) * 18'(scale[6:4]);
    scale_s13 <= scale;
    round <= (down == 3'd0) ? 5'd0 : (5'd1 << (down - 3'd1)) - 5'(negative);
    negative_s13 <= negative;
    up_s13 <= up;
    down_s13 <= down;
  end

  // stage 13: |C'| before the shift, for L and L - 1
  logic [21:0] level_rounded;
  logic [21:0] lower_rounded;
  logic        negative_s14;
  logic [2:0]  up_s14;
  logic [2:0]  down_s14;

  always_ff @(posedge clk) begin
    level_rounded <= 22'(product_low) + {product_high, 4'd0} + 22'(round);
    lower_rounded <= 22'(product_low) + {product_high, 4'd0} + 22'(round) - 22'(scale_s13);
    negative_s14 <= negative_s13;
    up_s14 <= up_s13;
    down_s14 <= down_s13;
  end

  // stage 14: the chosen level
  logic [21:0] chosen;
  logic        negative_s15;
  logic [2:0]  up_s15;
  logic [2:0]  down_s15;

  always_ff @(posedge clk) begin
    if (pick_level) begin
      chosen <= level_rounded;
    end else if (pick_lower) begin
      chosen <= lower_rounded;
    end else begin
      chosen <= 22'd0;
    end
    negative_s15 <= negative_s14;
    up_s15 <= up_s14;
    down_s15 <= down_s14;
  end

  // stage 15: shift, then saturate to 32768 for C' < 0 and 32767 for C' > 0
  logic [28:0] shifted;
  logic [15:0] magnitude;
  logic        negative_s16;

  assign shifted = (down_s15 == 3'd0) ? 29'(chosen) << up_s15 : 29'(chosen >> down_s15);

  always_ff @(posedge clk) begin
    if (shifted[28:15] == 14'd0) begin
      magnitude <= {1'b0, shifted[14:0]};
    end else begin
      magnitude <= negative_s15 ? 16'd32768 : 16'd32767;
    end
    negative_s16 <= negative_s15;
  end

  // stage 16: C - C'
  logic signed [17:0] difference;
  logic               above;
  logic               below;

  assign difference = negative_s16 ? 18'(coef) + 18'(magnitude) : 18'(coef) - 18'(magnitude);
  assign above = !difference[17] && difference[16:15] != 2'd0;
  assign below = difference[17] && difference[16:15] != 2'b11;
  assign error = above ? 16'sd32767 : below ? -16'sd32768 : difference[15:0];

endmodule
