// Forward transform: residual intake into ft0/ft1, row and column passes,
// and coefficient reads for RDOQ. Each beat is written raw as one word in
// each macro, the row pass writes its results back in place, and the column
// pass writes the coefficients of each column into the words it has just
// read. Blocks are handed to RDOQ in arrival order.
module rdo_fwd_xform
  import rdo_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // candidates
  input  logic                         cand_valid,
  input  logic         [RES_WIDTH-1:0] cand_data,
  input  logic [LANE_HEADER_WIDTH-1:0] cand_header,
  input  logic                         cand_last,
  input  logic      [LAMBDA_WIDTH-1:0] cfg_lambda,
  input  logic      [WEIGHT_WIDTH-1:0] cfg_weight,
  input  logic                         cfg_rdoq_en,
  output logic                   [3:0] cand_ready,

  // finished blocks
  output logic                         blk_valid,
  output logic [LANE_HEADER_WIDTH-1:0] blk_header,
  output logic      [LAMBDA_WIDTH-1:0] blk_lambda,
  output logic      [WEIGHT_WIDTH-1:0] blk_weight,
  output logic                         blk_rdoq_en,
  input  logic                         blk_take,
  input  logic                         blk_done,

  // coefficient reads
  input  logic                         coef_rd_en,
  input  logic                         coef_rd_blk,
  input  logic                   [9:0] coef_rd_pos,
  output logic                  [15:0] coef_rd_data,

  output logic                         idle,
  output logic                         error
);

  localparam int PAYLOAD_WIDTH = LANE_HEADER_WIDTH + LAMBDA_WIDTH + WEIGHT_WIDTH + 1;

  // queue of blocks
  logic                     alloc;
  logic               [6:0] alloc_base;
  logic               [3:0] fits;
  logic                     filled;
  logic                     first_valid;
  logic               [6:0] first_base;
  logic               [1:0] first_size;
  logic                     first_dst;
  logic                     first_start;
  logic                     first_done;
  logic                     first_running;
  logic               [1:0] first_done_size;
  logic                     second_valid;
  logic               [6:0] second_base;
  logic               [1:0] second_size;
  logic                     second_dst;
  logic                     second_start;
  logic                     second_done;
  logic                     second_running;
  logic               [1:0] second_done_size;
  logic [PAYLOAD_WIDTH-1:0] take_payload;
  logic          [1:0][6:0] held_base;
  logic          [1:0][1:0] held_size;
  logic                     empty;
  logic               [1:0] header_size;
  logic                     header_dst;

  assign header_size = cand_header[HDR_SIZE +: 2];
  assign header_dst = (header_size == 2'd0) && !cand_header[HDR_CHROMA] && cand_header[HDR_INTRA];

  rdo_xform_queue #(
    .PAYLOAD_WIDTH (PAYLOAD_WIDTH),
    .HANDOFF       (1'b1)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc            (alloc),
    .alloc_size       (header_size),
    .alloc_dst        (header_dst),
    .alloc_payload    ({cand_header, cfg_lambda, cfg_weight, cfg_rdoq_en}),
    .alloc_base       (alloc_base),
    .fits             (fits),
    .room             (cand_ready),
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
    .take_valid       (blk_valid),
    .take_payload     (take_payload),
    .take             (blk_take),
    .release_block    (blk_done),
    .held_base        (held_base),
    .held_size        (held_size),
    .empty            (empty)
  );

  assign {blk_header, blk_lambda, blk_weight, blk_rdoq_en} = take_payload;

  // intake
  logic       receiving;
  logic       dropping;
  logic [6:0] beat;
  logic [1:0] block_size;
  logic [6:0] block_base;
  logic       first_beat;
  logic [1:0] beat_size;
  logic [6:0] beat_index;
  logic       beat_last;
  logic       beat_drop;
  logic       beat_write;
  logic [6:0] beat_addr;
  logic       beat_swap;
  logic [RES_WIDTH-1:0] samples;

  assign first_beat = cand_valid && !receiving;
  assign beat_size = first_beat ? header_size : block_size;
  assign beat_index = first_beat ? 7'd0 : beat;
  assign beat_last = (beat_index == 7'((8'd2 << (2 * beat_size)) - 8'd1));
  assign beat_drop = first_beat ? !fits[header_size] : dropping;
  assign beat_write = cand_valid && !beat_drop;
  assign alloc = first_beat && fits[header_size];
  assign filled = beat_write && beat_last;
  assign beat_addr = (first_beat ? alloc_base : block_base) + beat_index;

  // A beat holds words (r, c) and (r, c+1) with c even. From 8x8 up, word
  // (r, c) is in ft1 when r + c + r / (N/4) is odd, which also spreads every
  // 4x4 coefficient group over both macros for RDOQ's reads.
  logic [6:0] beat_row;

  assign beat_row = beat_index >> (beat_size - 2'd1);
  assign beat_swap = (beat_size != 2'd0) && (beat_row[0] ^ beat_row[3'(beat_size)]);

  // Beats are written a cycle after they arrive, which keeps the room check
  // off the macro inputs. The row pass reads a block no earlier than three
  // cycles after its last beat, so filled is not delayed.
  logic            write_beat;
  logic      [6:0] write_addr;
  logic            write_swap;
  logic [7:0][8:0] write_samples;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= 1'b0;
    end else begin
      write_beat <= beat_write;
    end
    write_addr <= beat_addr;
    write_swap <= beat_swap;
    for (int i = 0; i < 8; i++) begin
      write_samples[i] <= cand_data[16*i +: 9];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      samples[16*i +: 16] = 16'($signed(write_samples[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      error <= 1'b0;
    end else begin
      if (cand_valid) receiving <= !beat_last;
      error <= cand_valid && ((first_beat && !fits[header_size]) || (cand_last != beat_last));
    end
    if (cand_valid) beat <= beat_index + 7'd1;
    if (first_beat) begin
      dropping <= !fits[header_size];
      block_size <= header_size;
      block_base <= alloc_base;
    end
  end

  // coefficient request, one cycle ahead of its read
  logic       request_valid;
  logic       request_macro;
  logic [6:0] request_addr;
  logic [1:0] request_lane;
  logic       fetch_macro;
  logic [1:0] fetch_lane;

  always_ff @(posedge clk) begin
    logic [1:0] size;
    logic [4:0] x;
    logic [4:0] k;
    logic [4:0] row;
    logic [2:0] column;
    logic [7:0] index;
    size = held_size[coef_rd_blk];
    x = 5'(coef_rd_pos & ((10'd4 << size) - 10'd1));
    k = 5'(coef_rd_pos >> (4'(size) + 4'd2));
    row = (5'(x[1:0]) << size) + 5'(k[4:2]);
    column = x[4:2];
    index = (8'(row) << size) + 8'(column);
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= coef_rd_en;
    end
    request_macro <= row[0] ^ column[0] ^ ((size != 2'd0) && row[3'(size)]);
    request_addr <= held_base[coef_rd_blk] + index[7:1];
    request_lane <= k[1:0];
    fetch_macro <= request_macro;
    fetch_lane <= request_lane;
  end

  // engine
  logic      [1:0] read_blocked;
  logic      [1:0] core_read_en;
  logic [1:0][6:0] core_read_addr;
  logic [1:0][63:0] read_data;
  logic      [1:0] core_write_en;
  logic [1:0][6:0] core_write_addr;
  logic [1:0][63:0] core_write_data;

  assign read_blocked[0] = request_valid && !request_macro;
  assign read_blocked[1] = request_valid && request_macro;

  rdo_xform_core #(
    .INVERSE (1'b0)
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
    .read_blocked     (read_blocked),
    .read_en          (core_read_en),
    .read_addr        (core_read_addr),
    .read_data        (read_data),
    .write_blocked    ({2{write_beat}}),
    .write_en         (core_write_en),
    .write_addr       (core_write_addr),
    .write_data       (core_write_data),
    .result_valid     (),
    .result_data      (),
    .result_end       ()
  );

  // transpose pair
  logic      [1:0] ram_rd_en;
  logic [1:0][6:0] ram_rd_addr;
  logic      [1:0] ram_wr_en;
  logic [1:0][6:0] ram_wr_addr;
  logic [1:0][63:0] ram_wr_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_rd_en[m] = read_blocked[m] || core_read_en[m];
      ram_rd_addr[m] = read_blocked[m] ? request_addr : core_read_addr[m];
      ram_wr_en[m] = write_beat || core_write_en[m];
      ram_wr_addr[m] = write_beat ? write_addr : core_write_addr[m];
      if (!write_beat) begin
        ram_wr_data[m] = core_write_data[m];
      end else if (write_swap ^ 1'(m)) begin
        ram_wr_data[m] = samples[127:64];
      end else begin
        ram_wr_data[m] = samples[63:0];
      end
    end
  end

  rdo_sram_2p128x64 u_ft0 (
    .clk     (clk),
    .rd_en   (ram_rd_en[0]),
    .rd_addr (ram_rd_addr[0]),
    .rd_data (read_data[0]),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .wr_mask ({64{1'b1}})
  );

  rdo_sram_2p128x64 u_ft1 (
    .clk     (clk),
    .rd_en   (ram_rd_en[1]),
    .rd_addr (ram_rd_addr[1]),
    .rd_data (read_data[1]),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .wr_mask ({64{1'b1}})
  );

  // coefficient out, three cycles after the request
  logic [63:0] fetched;

  assign fetched = read_data[fetch_macro];

  always_ff @(posedge clk) begin
    coef_rd_data <= fetched[16*fetch_lane +: 16];
  end

  assign idle = empty && !receiving;

endmodule
