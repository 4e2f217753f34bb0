// One multiply-accumulate unit of a transform engine
module rdo_xform_mac
  import rdo_pkg::*;
#(
  parameter bit INVERSE = 1'b0,
  parameter int MAC_INDEX = 0,
  parameter int TERM_WIDTH = 20,
  parameter int ACC_WIDTH = 28
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // step issued this cycle
  input  logic                               issue,
  input  logic                         [2:0] mode,
  input  logic                         [6:0] step,
  output logic                               next_final,

  // terms of the transform, valid from the cycle after its first step
  input  logic [31:0][TERM_WIDTH-1:0]        terms,

  // rounding offset of the transform in the accumulate stage
  input  logic signed        [ACC_WIDTH-1:0] round_value,

  // finished output
  output logic                               out_valid,
  output logic                         [4:0] out_position,
  output logic signed        [ACC_WIDTH-1:0] out_value
);

  logic                         entry_valid;
  logic                         entry_first;
  logic                         entry_last;
  logic                         entry_round;
  logic                   [4:0] entry_term;
  logic                   [6:0] entry_magnitude;
  logic                         entry_negative;
  logic                   [4:0] entry_position;

  rdo_xform_schedule #(
    .INVERSE   (INVERSE),
    .MAC_INDEX (MAC_INDEX)
  ) u_schedule (
    .mode       (mode),
    .step       (step),
    .valid      (entry_valid),
    .first      (entry_first),
    .last       (entry_last),
    .round      (entry_round),
    .next_final (next_final),
    .term       (entry_term),
    .magnitude  (entry_magnitude),
    .negative   (entry_negative),
    .position   (entry_position)
  );

  // table lookup
  logic                         lookup_valid;
  logic                         lookup_first;
  logic                         lookup_last;
  logic                         lookup_round;
  logic                   [4:0] lookup_term;
  logic                   [6:0] lookup_magnitude;
  logic                         lookup_negative;
  logic                   [4:0] lookup_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue && entry_valid;
    end
    lookup_first <= entry_first;
    lookup_last <= entry_last;
    lookup_round <= entry_round;
    lookup_term <= entry_term;
    lookup_magnitude <= entry_magnitude;
    lookup_negative <= entry_negative;
    lookup_position <= entry_position;
  end

  // term select
  logic                         select_valid;
  logic                         select_first;
  logic                         select_last;
  logic                         select_round;
  logic signed [TERM_WIDTH-1:0] select_term;
  logic                   [6:0] select_magnitude;
  logic                         select_negative;
  logic                   [4:0] select_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= lookup_valid;
    end
    select_first <= lookup_first;
    select_last <= lookup_last;
    select_round <= lookup_round;
    select_term <= terms[lookup_term];
    select_magnitude <= lookup_magnitude;
    select_negative <= lookup_negative;
    select_position <= lookup_position;
  end

  // multiply
  logic                         product_valid;
  logic                         product_first;
  logic                         product_last;
  logic                         product_round;
  logic                         product_negative;
  logic signed  [ACC_WIDTH-1:0] product;
  logic                   [4:0] product_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
    product_first <= select_first;
    product_last <= select_last;
    product_round <= select_round;
    product_negative <= select_negative;
    product <= ACC_WIDTH'(select_term * $signed({1'b0, select_magnitude}));
    product_position <= select_position;
  end

  // accumulate
  logic signed [ACC_WIDTH-1:0] addend;
  logic signed [ACC_WIDTH-1:0] base;

  assign addend = product ^ {ACC_WIDTH{product_negative}};
  assign base = product_first ? (product_round ? round_value : '0) : out_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid && product_last;
    end
    if (product_valid) begin
      out_value <= base + addend + ACC_WIDTH'(product_negative);
    end
    out_position <= product_position;
  end

endmodule
