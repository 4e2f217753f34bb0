// Cheapest of 0, L-1 and L for one gt1 entry, ties to the smaller level
module rdo_quant_pick (
  input  logic [27:0]        gt1_entry,
  input  logic [14:0]        lower_margin,
  input  logic [14:0]        level_margin,
  input  logic signed [15:0] pair_margin,
  input  logic               level_zero,
  input  logic               level_one,
  input  logic               level_two,
  input  logic               level_many,
  input  logic               rdoq_en,
  output logic               pick_level,
  output logic               pick_lower,
  output logic               above_one,
  output logic               equal_one,
  output logic [13:0]        lower_bin,
  output logic [13:0]        level_bin
);

  logic [13:0]        bin_zero;
  logic [13:0]        bin_one;
  logic signed [17:0] step_excess;
  logic               lower_beats_zero;
  logic               level_beats_zero;
  logic               level_beats_lower;

  assign bin_zero = gt1_entry[13:0];
  assign bin_one = gt1_entry[27:14];
  assign lower_bin = level_many ? bin_one : bin_zero;
  assign level_bin = (level_two || level_many) ? bin_one : bin_zero;
  assign step_excess = 18'(bin_one) - 18'(bin_zero) - 18'(pair_margin);

  assign lower_beats_zero = {1'b0, lower_bin} < lower_margin;
  assign level_beats_zero = {1'b0, level_bin} < level_margin;
  assign level_beats_lower = level_many ? (pair_margin > 16'sd0) : (step_excess < 18'sd0);

  always_comb begin
    if (!rdoq_en) begin
      pick_level = !level_zero;
      pick_lower = 1'b0;
    end else begin
      pick_level = !level_zero && level_beats_zero && (level_one || level_beats_lower);
      pick_lower = (level_two || level_many) && lower_beats_zero && !level_beats_lower;
    end
  end

  assign above_one = (pick_level && !level_one) || (pick_lower && level_many);
  assign equal_one = (pick_level && level_one) || (pick_lower && level_two);

endmodule
