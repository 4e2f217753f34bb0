// RDOQ decision: rate-dependent margins, four priced variants and the c1 loop.
// Each coefficient is priced one cycle ahead for four variants, one per value
// of c1, or for a group's first coefficient one per outcome of the ctxSet
// increment and of the coded flag of the group just finished. The loop cycle
// only selects a variant and updates c1 and the coded flag.
module rdo_quant_decide (
  input  logic               clk,
  input  logic               rst_n,

  // stage 11
  input  logic               valid,
  input  logic               first,
  input  logic               second,
  input  logic               first_group,
  input  logic               alternate,
  input  logic [17:0]        distortion_zero,
  input  logic               distortion_big,
  input  logic [16:0]        lower_cost,
  input  logic [13:0]        level_cost,
  input  logic signed [14:0] sig_delta,
  input  logic signed [14:0] pattern_delta,
  input  logic               level_zero,
  input  logic               level_one,
  input  logic               level_two,
  input  logic               level_many,
  input  logic               rdoq_en,

  // gt1 entries of the next group: sets base and base + 1, c1 = 0..3 each
  input  logic               prefetch_valid,
  input  logic [2:0]         prefetch_index,
  input  logic [27:0]        prefetch_entry,

  input  logic               below_coded,

  // stage 14
  output logic               pick_level,
  output logic               pick_lower,
  output logic               use_pattern,
  output logic [13:0]        gt1_lower,
  output logic [13:0]        gt1_level,
  output logic               coded
);

  // Margins only matter against a 14-bit gt1 bin, so we clamp them to 0..16384.
  function automatic logic [14:0] clamp_margin(input logic signed [19:0] value, input logic big);
    if (big) begin
      return 15'd16384;
    end else if (value[19]) begin
      return 15'd0;
    end else if (value[18:14] != 5'd0) begin
      return 15'd16384;
    end else begin
      return {1'b0, value[13:0]};
    end
  endfunction

  // stage 11: J(l) < J(0) when the gt1 bin is below D(0) - D(l) - escape(l) + sig bin0 - sig bin1
  logic signed [19:0] lower_read;
  logic signed [19:0] lower_pattern;
  logic signed [19:0] level_read;
  logic signed [19:0] level_pattern;
  logic signed [17:0] pair_full;
  logic               valid_s12;
  logic               first_s12;
  logic               second_s12;
  logic               first_group_s12;
  logic               alternate_s12;
  logic [14:0]        lower_read_s12;
  logic [14:0]        lower_pattern_s12;
  logic [14:0]        level_read_s12;
  logic [14:0]        level_pattern_s12;
  logic signed [15:0] pair_s12;
  logic               zero_s12;
  logic               one_s12;
  logic               two_s12;
  logic               many_s12;
  logic               rdoq_s12;

  assign lower_read = 20'(distortion_zero) + 20'(sig_delta) - 20'(lower_cost);
  assign lower_pattern = 20'(distortion_zero) + 20'(pattern_delta) - 20'(lower_cost);
  assign level_read = 20'(distortion_zero) + 20'(sig_delta) - 20'(level_cost);
  assign level_pattern = 20'(distortion_zero) + 20'(pattern_delta) - 20'(level_cost);

  // J(L) < J(L-1) when the step between the two gt1 bins is below the pair
  // margin, which can exceed 16 bits only upwards.
  assign pair_full = 18'(lower_cost) - 18'(level_cost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s12 <= 1'b0;
    end else begin
      valid_s12 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    first_s12 <= first;
    second_s12 <= second;
    first_group_s12 <= first_group;
    alternate_s12 <= alternate;
    lower_read_s12 <= clamp_margin(lower_read, distortion_big);
    lower_pattern_s12 <= clamp_margin(lower_pattern, distortion_big);
    level_read_s12 <= clamp_margin(level_read, distortion_big);
    level_pattern_s12 <= clamp_margin(level_pattern, distortion_big);
    pair_s12 <= (!pair_full[17] && pair_full[16:15] != 2'd0) ? 16'sd32767 : pair_full[15:0];
    zero_s12 <= level_zero;
    one_s12 <= level_one;
    two_s12 <= level_two;
    many_s12 <= level_many;
    rdoq_s12 <= rdoq_en;
  end

  // gt1 entries
  logic [27:0] next_set [8];
  logic [27:0] compare_set [4];
  logic        c1_zero;
  logic        increment;

  always_ff @(posedge clk) begin
    if (prefetch_valid) begin
      next_set[prefetch_index] <= prefetch_entry;
    end
  end

  // The ctxSet increment of the group now starting is the c1 left by the
  // group just finished, which the loop holds while this group's second
  // coefficient is being compared.
  assign increment = c1_zero && !first_group_s12;

  // Entries for the slot entering the compare stage: c1 = 1 of either set for
  // a group's first slot, set base for its second slot (set base + 1 is priced
  // separately below), then the set that the increment picked.
  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (valid && first) begin
        compare_set[v] <= (v >= 2 && !first_group) ? next_set[5] : next_set[1];
      end else if (valid && second) begin
        compare_set[v] <= next_set[v];
      end else if (valid_s12 && second_s12) begin
        compare_set[v] <= increment ? next_set[4 + v] : next_set[v];
      end
    end
  end

  // stage 12: price the four variants
  logic [14:0] variant_lower [4];
  logic [14:0] variant_level [4];
  logic [3:0]  base_pick_level;
  logic [3:0]  base_pick_lower;
  logic [3:0]  base_above_one;
  logic [3:0]  base_equal_one;
  logic [13:0] base_lower_bin [4];
  logic [13:0] base_level_bin [4];
  logic [3:0]  raised_pick_level;
  logic [3:0]  raised_pick_lower;
  logic [3:0]  raised_above_one;
  logic [3:0]  raised_equal_one;
  logic [13:0] raised_lower_bin [4];
  logic [13:0] raised_level_bin [4];
  logic        raised;
  logic [3:0]  variant_pick_level;
  logic [3:0]  variant_pick_lower;
  logic [3:0]  variant_above_one;
  logic [3:0]  variant_equal_one;
  logic [13:0] variant_lower_bin [4];
  logic [13:0] variant_level_bin [4];
  logic        valid_s13;
  logic        first_s13;
  logic        alternate_s13;
  logic        pattern_s13;

  // variant {increment, coded} for a first slot, else c1
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      if (first_s12) begin
        variant_lower[v] = (alternate_s12 && v % 2 == 1) ? lower_pattern_s12 : lower_read_s12;
        variant_level[v] = (alternate_s12 && v % 2 == 1) ? level_pattern_s12 : level_read_s12;
      end else begin
        variant_lower[v] = (alternate_s12 && below_coded) ? lower_pattern_s12 : lower_read_s12;
        variant_level[v] = (alternate_s12 && below_coded) ? level_pattern_s12 : level_read_s12;
      end
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_variant
    rdo_quant_pick u_base (
      .gt1_entry    (compare_set[v]),
      .lower_margin (variant_lower[v]),
      .level_margin (variant_level[v]),
      .pair_margin  (pair_s12),
      .level_zero   (zero_s12),
      .level_one    (one_s12),
      .level_two    (two_s12),
      .level_many   (many_s12),
      .rdoq_en      (rdoq_s12),
      .pick_level   (base_pick_level[v]),
      .pick_lower   (base_pick_lower[v]),
      .above_one    (base_above_one[v]),
      .equal_one    (base_equal_one[v]),
      .lower_bin    (base_lower_bin[v]),
      .level_bin    (base_level_bin[v])
    );

    rdo_quant_pick u_raised (
      .gt1_entry    (next_set[4 + v]),
      .lower_margin (variant_lower[v]),
      .level_margin (variant_level[v]),
      .pair_margin  (pair_s12),
      .level_zero   (zero_s12),
      .level_one    (one_s12),
      .level_two    (two_s12),
      .level_many   (many_s12),
      .rdoq_en      (rdoq_s12),
      .pick_level   (raised_pick_level[v]),
      .pick_lower   (raised_pick_lower[v]),
      .above_one    (raised_above_one[v]),
      .equal_one    (raised_equal_one[v]),
      .lower_bin    (raised_lower_bin[v]),
      .level_bin    (raised_level_bin[v])
    );
  end

  assign raised = second_s12 && increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s13 <= 1'b0;
    end else begin
      valid_s13 <= valid_s12;
    end
  end

  always_ff @(posedge clk) begin
    variant_pick_level <= raised ? raised_pick_level : base_pick_level;
    variant_pick_lower <= raised ? raised_pick_lower : base_pick_lower;
    variant_above_one <= raised ? raised_above_one : base_above_one;
    variant_equal_one <= raised ? raised_equal_one : base_equal_one;
    for (int v = 0; v < 4; v++) begin
      variant_lower_bin[v] <= raised ? raised_lower_bin[v] : base_lower_bin[v];
      variant_level_bin[v] <= raised ? raised_level_bin[v] : base_level_bin[v];
    end
    first_s13 <= first_s12;
    alternate_s13 <= alternate_s12;
    pattern_s13 <= alternate_s12 && below_coded;
  end

  // stage 13: the loop
  logic [1:0] c1_state;
  logic [1:0] select;
  logic [1:0] c1_start;
  logic       c1_can_rise;
  logic       chosen_above_one;
  logic       chosen_equal_one;
  logic       chosen_nonzero;

  assign select = first_s13 ? {c1_zero, coded} : c1_state;
  assign c1_start = first_s13 ? 2'd1 : c1_state;
  assign c1_can_rise = c1_start == 2'd1 || c1_start == 2'd2;
  assign chosen_above_one = variant_above_one[select];
  assign chosen_equal_one = variant_equal_one[select];
  assign chosen_nonzero = variant_pick_level[select] || variant_pick_lower[select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_state <= 2'd1;
      c1_zero <= 1'b0;
      coded <= 1'b0;
    end else if (valid_s13) begin
      if (chosen_above_one) begin
        c1_state <= 2'd0;
      end else if (chosen_equal_one && c1_can_rise) begin
        c1_state <= c1_start + 2'd1;
      end else begin
        c1_state <= c1_start;
      end
      c1_zero <= chosen_above_one || (c1_zero && !first_s13);
      coded <= (coded && !first_s13) || chosen_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    pick_level <= variant_pick_level[select];
    pick_lower <= variant_pick_lower[select];
    gt1_lower <= variant_lower_bin[select];
    gt1_level <= variant_level_bin[select];
    use_pattern <= first_s13 ? alternate_s13 && coded : pattern_s13;
  end

endmodule
