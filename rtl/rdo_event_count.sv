// 32-bit event counter with a synchronous clear
module rdo_event_count
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_in,
  output logic [31:0] count
);

  // The low half keeps a registered all-ones flag, so the carry into the high
  // half comes from a register and neither half has a 32-bit carry chain.
  logic low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
      low_full <= 1'b0;
    end else if (clear) begin
      // an event in the cycle of a clear counts after it
      count <= 32'(event_in);
      low_full <= 1'b0;
    end else begin
      count[15:0] <= count[15:0] + 16'(event_in);
      count[31:16] <= count[31:16] + 16'(event_in && low_full);
      if (event_in) begin
        low_full <= (count[15:0] == 16'hFFFE);
      end
    end
  end

endmodule
