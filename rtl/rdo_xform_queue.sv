// Blocks held in a transpose pair, in arrival order
module rdo_xform_queue
  import rdo_pkg::*;
#(
  parameter int PAYLOAD_WIDTH = 1,
  parameter bit HANDOFF = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // allocation with the first write of a block
  input  logic                     alloc,
  input  logic               [1:0] alloc_size,
  input  logic                     alloc_dst,
  input  logic [PAYLOAD_WIDTH-1:0] alloc_payload,
  output logic               [6:0] alloc_base,
  output logic               [3:0] fits,
  output logic               [3:0] room,
  input  logic                     filled,

  // first pass
  output logic                     first_valid,
  output logic               [6:0] first_base,
  output logic               [1:0] first_size,
  output logic                     first_dst,
  input  logic                     first_start,
  input  logic                     first_done,
  output logic                     first_running,
  output logic               [1:0] first_done_size,

  // second pass
  output logic                     second_valid,
  output logic               [6:0] second_base,
  output logic               [1:0] second_size,
  output logic                     second_dst,
  input  logic                     second_start,
  input  logic                     second_done,
  output logic                     second_running,
  output logic               [1:0] second_done_size,

  // handoff of finished blocks
  output logic                     take_valid,
  output logic [PAYLOAD_WIDTH-1:0] take_payload,
  input  logic                     take,
  input  logic                     release_block,
  output logic          [1:0][6:0] held_base,
  output logic          [1:0][1:0] held_size,

  output logic                     empty
);

  localparam int DEPTH = 8;

  // pair addresses taken by a block of each size
  function automatic logic [7:0] need(input logic [1:0] size);
    return 8'd2 << (2 * size);
  endfunction

  logic               [6:0] entry_base    [DEPTH];
  logic               [1:0] entry_size    [DEPTH];
  logic                     entry_dst     [DEPTH];
  logic [PAYLOAD_WIDTH-1:0] entry_payload [DEPTH];

  // pointers carry one wrap bit
  logic [3:0] in_pointer;
  logic [3:0] filled_pointer;
  logic [3:0] first_pointer;
  logic [3:0] first_done_pointer;
  logic [3:0] second_pointer;
  logic [3:0] second_done_pointer;
  logic [3:0] take_pointer;
  logic [3:0] free_pointer;
  logic [6:0] next_base;
  logic [7:0] used;
  logic       freeing;

  if (HANDOFF) begin : g_handoff
    logic [3:0] held_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_pointer <= '0;
        free_pointer <= '0;
      end else begin
        if (take && take_valid) take_pointer <= take_pointer + 4'd1;
        if (freeing) free_pointer <= free_pointer + 4'd1;
      end
    end

    assign freeing = release_block && (free_pointer != take_pointer);
    assign take_valid = (take_pointer != second_done_pointer);
    assign take_payload = entry_payload[take_pointer[2:0]];
    assign held_pointer = free_pointer + 4'd1;
    assign held_base[0] = entry_base[free_pointer[2:0]];
    assign held_size[0] = entry_size[free_pointer[2:0]];
    assign held_base[1] = entry_base[held_pointer[2:0]];
    assign held_size[1] = entry_size[held_pointer[2:0]];
  end else begin : g_release
    assign take_pointer = second_done_pointer;
    assign free_pointer = second_done_pointer;
    assign freeing = second_done;
    assign take_valid = 1'b0;
    assign take_payload = '0;
    assign held_base = '0;
    assign held_size = '0;
  end

  // allocation and release
  logic [7:0] used_next;
  logic [3:0] count_next;

  always_comb begin
    used_next = used;
    if (alloc) used_next = used_next + need(alloc_size);
    if (freeing) used_next = used_next - need(entry_size[free_pointer[2:0]]);
    count_next = in_pointer + 4'(alloc) - free_pointer - 4'(freeing);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pointer <= '0;
      filled_pointer <= '0;
      first_pointer <= '0;
      first_done_pointer <= '0;
      second_pointer <= '0;
      second_done_pointer <= '0;
      next_base <= '0;
      used <= '0;
      room <= '0;
    end else begin
      if (alloc) begin
        in_pointer <= in_pointer + 4'd1;
        next_base <= next_base + 7'(need(alloc_size));
      end
      if (filled) filled_pointer <= filled_pointer + 4'd1;
      if (first_start) first_pointer <= first_pointer + 4'd1;
      if (first_done) first_done_pointer <= first_done_pointer + 4'd1;
      if (second_start) second_pointer <= second_pointer + 4'd1;
      if (second_done) second_done_pointer <= second_done_pointer + 4'd1;
      used <= used_next;
      for (int s = 0; s < 4; s++) begin
        room[s] <= (9'(used_next) + 9'(need(2'(s))) <= 9'd128) && (count_next < 4'(DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_base[in_pointer[2:0]] <= next_base;
      entry_size[in_pointer[2:0]] <= alloc_size;
      entry_dst[in_pointer[2:0]] <= alloc_dst;
      entry_payload[in_pointer[2:0]] <= alloc_payload;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fits[s] = (9'(used) + 9'(need(2'(s))) <= 9'd128) && ((in_pointer - free_pointer) < 4'(DEPTH));
    end
  end

  assign alloc_base = next_base;

  assign first_valid = (first_pointer != filled_pointer);
  assign first_base = entry_base[first_pointer[2:0]];
  assign first_size = entry_size[first_pointer[2:0]];
  assign first_dst = entry_dst[first_pointer[2:0]];
  assign first_running = (first_done_pointer != first_pointer);
  assign first_done_size = entry_size[first_done_pointer[2:0]];

  assign second_valid = (second_pointer != first_done_pointer);
  assign second_base = entry_base[second_pointer[2:0]];
  assign second_size = entry_size[second_pointer[2:0]];
  assign second_dst = entry_dst[second_pointer[2:0]];
  assign second_running = (second_done_pointer != second_pointer);
  assign second_done_size = entry_size[second_done_pointer[2:0]];

  assign empty = (in_pointer == free_pointer);

endmodule
