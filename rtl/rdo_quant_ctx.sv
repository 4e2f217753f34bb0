// Significance context (sig table address) of one coefficient
module rdo_quant_ctx (
  input  logic [1:0] size,
  input  logic       chroma,
  input  logic [2:0] gx,
  input  logic [2:0] gy,
  input  logic [1:0] xp,
  input  logic [1:0] yp,
  input  logic       right,
  input  logic       below,
  output logic [5:0] address
);

  logic [3:0] map4;
  logic [1:0] pattern;
  logic [1:0] pattern_sig;
  logic [4:0] offset;
  logic [5:0] sig;

  always_comb begin
    case ({yp, xp})
      4'd0: map4 = 4'd0;
      4'd1: map4 = 4'd1;
      4'd2: map4 = 4'd4;
      4'd3: map4 = 4'd5;
      4'd4: map4 = 4'd2;
      4'd5: map4 = 4'd3;
      4'd6: map4 = 4'd4;
      4'd7: map4 = 4'd5;
      4'd8: map4 = 4'd6;
      4'd9: map4 = 4'd6;
      4'd10: map4 = 4'd8;
      4'd11: map4 = 4'd8;
      4'd12: map4 = 4'd7;
      4'd13: map4 = 4'd7;
      default: map4 = 4'd8;
    endcase
  end

  assign pattern = {below, right};

  always_comb begin
    case (pattern)
      2'd0: pattern_sig = ({1'b0, xp} + {1'b0, yp} == 3'd0) ? 2'd2 : ({1'b0, xp} + {1'b0, yp} < 3'd3) ? 2'd1 : 2'd0;
      2'd1: pattern_sig = (yp == 2'd0) ? 2'd2 : (yp == 2'd1) ? 2'd1 : 2'd0;
      2'd2: pattern_sig = (xp == 2'd0) ? 2'd2 : (xp == 2'd1) ? 2'd1 : 2'd0;
      default: pattern_sig = 2'd2;
    endcase
  end

  always_comb begin
    if (chroma) begin
      offset = (size == 2'd1) ? 5'd9 : 5'd12;
    end else if (gx != 3'd0 || gy != 3'd0) begin
      offset = (size == 2'd1) ? 5'd12 : 5'd24;
    end else begin
      offset = (size == 2'd1) ? 5'd9 : 5'd21;
    end
  end

  always_comb begin
    if (size == 2'd0) begin
      sig = {2'd0, map4};
    end else if (gx == 3'd0 && gy == 3'd0 && xp == 2'd0 && yp == 2'd0) begin
      sig = 6'd0;
    end else begin
      sig = {1'b0, offset} + {4'd0, pattern_sig};
    end
  end

  assign address = chroma ? sig + 6'd27 : sig;

endmodule
