// TU slots of the candidates sent to one lane, oldest first
module rdo_slot_queue
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [2:0]  push_slot,
  input  logic        pop,
  output logic [2:0]  head_slot,
  output logic        room
);

  // A lane holds at most 16 candidates without a reported cost: 8 blocks in
  // its transform queue and 8 uncosted records in its level buffer. Dispatch
  // still checks room, so a deeper lane would only be held back, never lost.
  localparam int DEPTH = 16;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [2:0]             entry [DEPTH];
  logic [INDEX_WIDTH:0]   write_pointer;
  logic [INDEX_WIDTH:0]   read_pointer;
  logic [INDEX_WIDTH:0]   count_next;

  assign count_next = write_pointer + (INDEX_WIDTH + 1)'(push) - read_pointer - (INDEX_WIDTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (INDEX_WIDTH + 1)'(push);
      read_pointer <= read_pointer + (INDEX_WIDTH + 1)'(pop);
      room <= count_next < (INDEX_WIDTH + 1)'(DEPTH);
    end
  end

  // The head is a register and trails a push or a pop by one cycle. A cost
  // comes back long after its candidate was sent, and a lane's costs arrive
  // at least three cycles apart, so the head is always current when read.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[INDEX_WIDTH-1:0]] <= push_slot;
    end
    head_slot <= entry[read_pointer[INDEX_WIDTH-1:0]];
  end

endmodule
