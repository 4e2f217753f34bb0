// Inverse transform of the quantization error held in it0/it1. RDOQ writes
// one error a cycle into a column-major block, the column pass writes its
// results back in place, and the row pass sends the residual errors to the
// cost unit four at a time.
module rdo_inv_xform
  import rdo_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // errors from RDOQ
  input  logic            err_valid,
  input  logic            err_first,
  input  logic      [1:0] err_size,
  input  logic            err_dst,
  input  logic      [9:0] err_pos,
  input  logic     [15:0] err_data,
  input  logic            err_last,
  output logic      [3:0] err_room,

  // residual errors to the cost unit
  output logic      [3:0] eps_valid,
  output logic [3:0][15:0] eps_data,
  output logic            eps_end,

  output logic            idle
);

  // queue of blocks
  logic [6:0] alloc_base;
  logic       filled;
  logic       first_valid;
  logic [6:0] first_base;
  logic [1:0] first_size;
  logic       first_dst;
  logic       first_start;
  logic       first_done;
  logic       first_running;
  logic [1:0] first_done_size;
  logic       second_valid;
  logic [6:0] second_base;
  logic [1:0] second_size;
  logic       second_dst;
  logic       second_start;
  logic       second_done;
  logic       second_running;
  logic [1:0] second_done_size;
  logic       empty;
  logic       alloc;

  assign alloc = err_valid && err_first;

  rdo_xform_queue #(
    .PAYLOAD_WIDTH (1),
    .HANDOFF       (1'b0)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc            (alloc),
    .alloc_size       (err_size),
    .alloc_dst        (err_dst),
    .alloc_payload    (1'b0),
    .alloc_base       (alloc_base),
    .fits             (),
    .room             (err_room),
    .filled           (filled),
    .first_valid      (first_valid),
    .first_base       (first_base),
    .first_size       (first_size),
    .first_dst        (first_dst),
    .first_start      (first_start),
    .first_done       (first_done),
    .first_running    (first_running),
    .first_done_size  (first_done_size),
    .second_valid     (second_valid),
    .second_base      (second_base),
    .second_size      (second_size),
    .second_dst       (second_dst),
    .second_start     (second_start),
    .second_done      (second_done),
    .second_running   (second_running),
    .second_done_size (second_done_size),
    .take_valid       (),
    .take_payload     (),
    .take             (1'b0),
    .release_block    (1'b0),
    .held_base        (),
    .held_size        (),
    .empty            (empty)
  );

  // Error C[k][x] goes to lane k % 4 of word (x, k / 4), so that a column is
  // N/4 whole words. The write is registered and goes out the next cycle.
  logic       [1:0] block_size;
  logic       [6:0] block_base;
  logic             write_valid;
  logic             write_macro;
  logic       [6:0] write_addr;
  logic       [1:0] write_lane;
  logic      [15:0] write_value;
  logic             write_last;

  always_ff @(posedge clk) begin
    logic [1:0] size;
    logic [6:0] base;
    logic [4:0] x;
    logic [4:0] k;
    logic [2:0] column;
    logic [7:0] index;
    size = err_first ? err_size : block_size;
    base = err_first ? alloc_base : block_base;
    x = 5'(err_pos & ((10'd4 << size) - 10'd1));
    k = 5'(err_pos >> (4'(size) + 4'd2));
    column = k[4:2];
    index = (8'(x) << size) + 8'(column);
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= err_valid;
    end
    if (err_valid && err_first) begin
      block_size <= err_size;
      block_base <= alloc_base;
    end
    write_macro <= x[0] ^ column[0] ^ ((size != 2'd0) && x[3'(size)]);
    write_addr <= base + index[7:1];
    write_lane <= k[1:0];
    write_value <= err_data;
    write_last <= err_last;
  end

  assign filled = write_valid && write_last;

  // engine
  logic      [1:0] read_en;
  logic [1:0][6:0] read_addr;
  logic [1:0][63:0] read_data;
  logic      [1:0] core_write_en;
  logic [1:0][6:0] core_write_addr;
  logic [1:0][63:0] core_write_data;
  logic      [1:0] error_write;
  logic            result_valid;
  logic     [63:0] result_data;

  assign error_write[0] = write_valid && !write_macro;
  assign error_write[1] = write_valid && write_macro;

  rdo_xform_core #(
    .INVERSE (1'b1)
  ) u_core (
    .clk              (clk),
    .rst_n            (rst_n),
    .first_valid      (first_valid),
    .first_base       (first_base),
    .first_size       (first_size),
    .first_dst        (first_dst),
    .first_start      (first_start),
    .first_done       (first_done),
    .first_running    (first_running),
    .first_done_size  (first_done_size),
    .second_valid     (second_valid),
    .second_base      (second_base),
    .second_size      (second_size),
    .second_dst       (second_dst),
    .second_start     (second_start),
    .second_done      (second_done),
    .second_running   (second_running),
    .second_done_size (second_done_size),
    .read_blocked     (2'b00),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .write_blocked    (error_write),
    .write_en         (core_write_en),
    .write_addr       (core_write_addr),
    .write_data       (core_write_data),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_end       (eps_end)
  );

  // transpose pair, error writes first
  logic      [1:0] ram_wr_en;
  logic [1:0][6:0] ram_wr_addr;
  logic [1:0][63:0] ram_wr_data;
  logic [1:0][63:0] ram_wr_mask;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_wr_en[m] = error_write[m] || core_write_en[m];
      ram_wr_addr[m] = error_write[m] ? write_addr : core_write_addr[m];
      ram_wr_data[m] = error_write[m] ? {4{write_value}} : core_write_data[m];
      ram_wr_mask[m] = error_write[m] ? (64'hffff << (16 * write_lane)) : {64{1'b1}};
    end
  end

  rdo_sram_2p128x64 u_it0 (
    .clk     (clk),
    .rd_en   (read_en[0]),
    .rd_addr (read_addr[0]),
    .rd_data (read_data[0]),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .wr_mask (ram_wr_mask[0])
  );

  rdo_sram_2p128x64 u_it1 (
    .clk     (clk),
    .rd_en   (read_en[1]),
    .rd_addr (read_addr[1]),
    .rd_data (read_data[1]),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .wr_mask (ram_wr_mask[1])
  );

  assign eps_valid = {4{result_valid}};
  assign eps_data = result_data;
  assign idle = empty && !write_valid && !result_valid;

endmodule
