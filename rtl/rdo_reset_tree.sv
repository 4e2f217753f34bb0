// Registered reset fan-out for the clk and aclk domains
module rdo_reset_tree
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  output logic [3:0]  lane_rst_n,
  output logic        unit_rst_n,
  output logic        axi_rst_n
);

  logic                     rst_pin_q;
  logic [RESET_STAGES-2:0]  unit_stages;
  logic                     arst_pin_q;

  // rst_n at the pin
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
  end

  // One branch register per lane. They are logically equal, so synthesis must
  // be told to keep them apart or the lanes lose their own branches.
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{rst_pin_q}};
  end

  // The top's own units wait for the lanes' internal stages as well, so
  // dispatch and the loader leave reset in the same cycle as the lane units.
  always_ff @(posedge clk) begin
    unit_stages <= {unit_stages[RESET_STAGES-3:0], rst_pin_q};
  end

  assign unit_rst_n = unit_stages[RESET_STAGES-2];

  // aresetn, two aclk stages
  always_ff @(posedge aclk) begin
    arst_pin_q <= aresetn;
    axi_rst_n <= arst_pin_q;
  end

endmodule
