// Quantization, RDOQ and dequantization error of the lane, one coefficient a cycle.
// A block is issued as its coefficients in reverse scan, one a cycle, each
// moving down a fixed pipeline with no stall, and the next block follows with
// no gap. The sig table is read per coefficient at stage 8, the gt1
// entries of a group are prefetched while it is issued, and the c1 loop sits
// at stage 13. Levels, errors and the rate follow at stages 16 and 17.
module rdo_quant
  import rdo_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // block from the forward transform
  input  logic                         blk_valid,
  input  logic [LANE_HEADER_WIDTH-1:0] blk_header,
  input  logic [LAMBDA_WIDTH-1:0]      blk_lambda,
  input  logic [WEIGHT_WIDTH-1:0]      blk_weight,
  input  logic                         blk_rdoq_en,
  output logic                         blk_take,
  output logic                         blk_done,

  // coefficient read
  output logic                         coef_rd_en,
  output logic                         coef_rd_blk,
  output logic [9:0]                   coef_rd_pos,
  input  logic [15:0]                  coef_rd_data,

  // error write
  output logic                         err_valid,
  output logic                         err_first,
  output logic [1:0]                   err_size,
  output logic                         err_dst,
  output logic [9:0]                   err_pos,
  output logic [15:0]                  err_data,
  output logic                         err_last,
  input  logic [3:0]                   err_room,

  // level write
  output logic                         lvw_valid,
  output logic                         lvw_first,
  output logic [1:0]                   lvw_size,
  output logic [15:0]                  lvw_level,
  output logic                         lvw_last,
  input  logic [3:0]                   ring_room,

  // rate
  output logic                         rate_valid,
  output logic [25:0]                  rate_total,
  output logic [LAMBDA_WIDTH-1:0]      rate_lambda,
  output logic [3:0]                   rate_candidate,
  output logic                         rate_slot,

  // rate-table write
  input  logic                         rtw_valid,
  input  logic                         rtw_table,
  input  logic [5:0]                   rtw_addr,
  input  logic [RATE_ENTRY_WIDTH-1:0]  rtw_data,

  output logic                         idle,
  output logic                         error
);

  // {yp, xp} of position p in the 4x4 diagonal scan
  function automatic logic [3:0] group_position(input logic [3:0] p);
    case (p)
      4'd0: return {2'd0, 2'd0};
      4'd1: return {2'd1, 2'd0};
      4'd2: return {2'd0, 2'd1};
      4'd3: return {2'd2, 2'd0};
      4'd4: return {2'd1, 2'd1};
      4'd5: return {2'd0, 2'd2};
      4'd6: return {2'd3, 2'd0};
      4'd7: return {2'd2, 2'd1};
      4'd8: return {2'd1, 2'd2};
      4'd9: return {2'd0, 2'd3};
      4'd10: return {2'd3, 2'd1};
      4'd11: return {2'd2, 2'd2};
      4'd12: return {2'd1, 2'd3};
      4'd13: return {2'd3, 2'd2};
      4'd14: return {2'd2, 2'd3};
      default: return {2'd3, 2'd3};
    endcase
  endfunction

  function automatic logic [3:0] sixths(input logic [5:0] qp);
    logic [3:0] count;
    count = 4'd0;
    for (int k = 1; k < 11; k++) begin
      if (qp >= 6'(6 * k)) count = 4'(k);
    end
    return count;
  endfunction

  // pos = k * N + x
  function automatic logic [9:0] position(input logic [1:0] size, input logic [2:0] gx, input logic [2:0] gy, input logic [3:0] p);
    logic [3:0] inner;
    inner = group_position(p);
    return (10'({gy, inner[3:2]}) << ({1'b0, size} + 3'd2)) | 10'({gx, inner[1:0]});
  endfunction

  // nothing here is reported as a lane error
  assign error = 1'b0;

  // Block settings, two banks used in turn. A bank is taken again only when
  // the block after its last one has issued every slot, which is after the
  // last slot of its own block has left the pipeline, so it needs no busy flag.
  logic [1:0]              bank_size [2];
  logic                    bank_chroma [2];
  logic                    bank_dst [2];
  logic [3:0]              bank_candidate [2];
  logic                    bank_slot [2];
  logic [LAMBDA_WIDTH-1:0] bank_lambda [2];
  logic [WEIGHT_WIDTH-1:0] bank_weight [2];
  logic                    bank_rdoq_en [2];
  logic [5:0]              bank_qp [2];
  logic [3:0]              bank_qp_div [2];
  logic [2:0]              bank_qp_mod [2];
  logic                    take_bank;
  logic                    taken;
  logic                    scan_ready;

  assign blk_take = blk_valid && scan_ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_bank <= 1'b0;
    end else if (blk_take) begin
      take_bank <= !take_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_take) begin
      bank_size[take_bank] <= blk_header[HDR_SIZE +: 2];
      bank_chroma[take_bank] <= blk_header[HDR_CHROMA];
      bank_dst[take_bank] <= blk_header[HDR_INTRA] && !blk_header[HDR_CHROMA] && blk_header[HDR_SIZE +: 2] == 2'd0;
      bank_candidate[take_bank] <= blk_header[HDR_CAND +: 4];
      bank_slot[take_bank] <= blk_header[LHDR_SLOT];
      bank_lambda[take_bank] <= blk_lambda;
      bank_weight[take_bank] <= blk_weight;
      bank_rdoq_en[take_bank] <= blk_rdoq_en;
      bank_qp[take_bank] <= blk_header[HDR_QP +: 6];
    end
  end

  // qp / 6 and qp % 6 a cycle after the take, while the first slot issues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= blk_take;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      bank_qp_div[!take_bank] <= sixths(bank_qp[!take_bank]);
      bank_qp_mod[!take_bank] <= 3'(bank_qp[!take_bank] - 6'd6 * 6'(sixths(bank_qp[!take_bank])));
    end
  end

  // issue
  logic       issue_valid;
  logic       issue_bank;
  logic [1:0] issue_size;
  logic [3:0] issue_p;
  logic [2:0] issue_gx;
  logic [2:0] issue_gy;
  logic       issue_block_first;
  logic       issue_block_last;
  logic       issue_first_group;
  logic       issue_below_prev;
  logic       issue_dc_group;
  logic       awaiting_write;
  logic       older_reads;
  logic       room;
  logic [1:0] room_size;

  assign room = err_room[room_size] && ring_room[room_size] && !awaiting_write;

  rdo_quant_scan u_scan (
    .clk              (clk),
    .rst_n            (rst_n),
    .launch           (blk_take),
    .launch_size      (blk_header[HDR_SIZE +: 2]),
    .launch_bank      (take_bank),
    .room             (room),
    .ready            (scan_ready),
    .room_size        (room_size),
    .slot_valid       (issue_valid),
    .slot_bank        (issue_bank),
    .slot_size        (issue_size),
    .slot_p           (issue_p),
    .slot_gx          (issue_gx),
    .slot_gy          (issue_gy),
    .slot_block_first (issue_block_first),
    .slot_block_last  (issue_block_last),
    .slot_first_group (issue_first_group),
    .slot_below_prev  (issue_below_prev),
    .slot_dc_group    (issue_dc_group)
  );

  // The room flags fall only in the cycle after a block's first write, so the
  // next block waits until that write has been seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_write <= 1'b0;
    end else if (issue_block_first) begin
      awaiting_write <= 1'b1;
    end else if (lvw_valid && lvw_first) begin
      awaiting_write <= 1'b0;
    end
  end

  // Reads of a block issued before the previous block is done address it as
  // the second taken block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_reads <= 1'b0;
    end else if (issue_block_last) begin
      older_reads <= 1'b1;
    end else if (blk_done) begin
      older_reads <= 1'b0;
    end
  end

  assign coef_rd_en = issue_valid;
  assign coef_rd_blk = older_reads;
  assign coef_rd_pos = position(issue_size, issue_gx, issue_gy, issue_p);

  // slot pipeline, indexed by cycles since issue
  logic               stage_valid [1:16];
  logic               stage_block_first [1:16];
  logic               stage_block_last [1:16];
  logic               stage_bank [1:16];
  logic [3:0]         stage_p [1:16];
  logic [2:0]         stage_gx [1:16];
  logic [2:0]         stage_gy [1:16];
  logic               stage_first_group [1:11];
  logic               stage_below_prev [1:8];
  logic signed [15:0] stage_coef [4:16];
  logic               stage_alternate [8:11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 16; k++) begin
        stage_valid[k] <= 1'b0;
        stage_block_first[k] <= 1'b0;
        stage_block_last[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      stage_block_first[1] <= issue_block_first;
      stage_block_last[1] <= issue_block_last;
      for (int k = 2; k <= 16; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
        stage_block_first[k] <= stage_block_first[k - 1];
        stage_block_last[k] <= stage_block_last[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[1] <= issue_bank;
    stage_p[1] <= issue_p;
    stage_gx[1] <= issue_gx;
    stage_gy[1] <= issue_gy;
    stage_first_group[1] <= issue_first_group;
    stage_below_prev[1] <= issue_below_prev;
    for (int k = 2; k <= 16; k++) begin
      stage_bank[k] <= stage_bank[k - 1];
      stage_p[k] <= stage_p[k - 1];
      stage_gx[k] <= stage_gx[k - 1];
      stage_gy[k] <= stage_gy[k - 1];
    end
    for (int k = 2; k <= 11; k++) begin
      stage_first_group[k] <= stage_first_group[k - 1];
    end
    for (int k = 2; k <= 8; k++) begin
      stage_below_prev[k] <= stage_below_prev[k - 1];
    end
    stage_coef[4] <= coef_rd_data;
    for (int k = 5; k <= 16; k++) begin
      stage_coef[k] <= stage_coef[k - 1];
    end
  end

  assign blk_done = stage_block_last[3];

  // rate tables
  logic        sig_write;
  logic        sig_read;
  logic [5:0]  sig_address;
  logic [27:0] sig_data;
  logic        gt1_write;
  logic        gt1_read;
  logic [5:0]  gt1_address;
  logic [27:0] gt1_data;

  assign sig_write = rtw_valid && !rtw_table;
  assign gt1_write = rtw_valid && rtw_table;

  rdo_sram_1p64x28 u_sig (
    .clk     (clk),
    .en      (sig_write || sig_read),
    .wr      (sig_write),
    .addr    (sig_write ? rtw_addr : sig_address),
    .wr_data (rtw_data),
    .rd_data (sig_data)
  );

  rdo_sram_1p64x28 u_gt1 (
    .clk     (clk),
    .en      (gt1_write || gt1_read),
    .wr      (gt1_write),
    .addr    (gt1_write ? rtw_addr : gt1_address),
    .wr_data (rtw_data),
    .rd_data (gt1_data)
  );

  // gt1 prefetch: the first eight slots of a group read sets base and base + 1
  logic [2:0] prefetch_read;
  logic [1:0] prefetch_base;
  logic [1:0] prefetch_set;

  assign prefetch_read = ~issue_p[2:0];
  assign gt1_read = issue_valid && issue_p[3];

  // context-set base of the group being issued, luma and chroma alike
  assign prefetch_base = issue_dc_group ? 2'd0 : 2'd2;

  assign prefetch_set = prefetch_base + {1'b0, prefetch_read[2]};
  assign gt1_address = {1'b0, bank_chroma[issue_bank], prefetch_set, prefetch_read[1:0]};

  // stage 4 to 11: context-free pricing
  logic [14:0]        level_s11;
  logic               level_zero_s11;
  logic               level_one_s11;
  logic               level_two_s11;
  logic               level_many_s11;
  logic [3:0]         escape_level_s11;
  logic [3:0]         escape_lower_s11;
  logic [17:0]        distortion_zero;
  logic               distortion_big;
  logic [16:0]        lower_cost;
  logic [13:0]        level_cost;
  logic [14:0]        scale_s4;
  logic [3:0]         norm_shift_s6;
  logic [15:0]        weight_s9;

  // Block settings that feed multipliers or shifters are picked one stage
  // early, so the wide logic starts from registers.
  always_ff @(posedge clk) begin
    scale_s4 <= quant_scale(bank_qp_mod[stage_bank[3]]);
    norm_shift_s6 <= 4'd8 + 4'(bank_size[stage_bank[5]]) - bank_qp_div[stage_bank[5]];
    weight_s9 <= bank_weight[stage_bank[8]];
  end

  rdo_quant_cost u_cost (
    .clk             (clk),
    .coef            (stage_coef[4]),
    .scale           (scale_s4),
    .norm_shift      (norm_shift_s6),
    .weight          (weight_s9),
    .level           (level_s11),
    .level_zero      (level_zero_s11),
    .level_one       (level_one_s11),
    .level_two       (level_two_s11),
    .level_many      (level_many_s11),
    .escape_level    (escape_level_s11),
    .escape_lower    (escape_lower_s11),
    .distortion_zero (distortion_zero),
    .distortion_big  (distortion_big),
    .lower_cost      (lower_cost),
    .level_cost      (level_cost)
  );

  // stage 7: significance contexts for both outcomes of the lower neighbour
  logic       row_coded [8];
  logic       column_coded [8];
  logic       prev_coded;
  logic       below_coded;
  logic       coded;
  logic [1:0] size_s7;
  logic [2:0] last_group_s7;
  logic [3:0] inner_s7;
  logic       right_s7;
  logic       below_s7;
  logic [5:0] address_clear;
  logic [5:0] address_coded;
  logic [5:0] address_clear_s8;
  logic [5:0] address_coded_s8;

  assign size_s7 = bank_size[stage_bank[7]];
  assign last_group_s7 = 3'((4'd1 << size_s7) - 4'd1);
  assign inner_s7 = group_position(stage_p[7]);
  assign right_s7 = stage_gx[7] != last_group_s7 && row_coded[stage_gy[7]];
  assign below_s7 = stage_gy[7] != last_group_s7 && column_coded[stage_gx[7]];

  rdo_quant_ctx u_ctx_clear (
    .size    (size_s7),
    .chroma  (bank_chroma[stage_bank[7]]),
    .gx      (stage_gx[7]),
    .gy      (stage_gy[7]),
    .xp      (inner_s7[1:0]),
    .yp      (inner_s7[3:2]),
    .right   (right_s7),
    .below   (!stage_below_prev[7] && below_s7),
    .address (address_clear)
  );

  rdo_quant_ctx u_ctx_coded (
    .size    (size_s7),
    .chroma  (bank_chroma[stage_bank[7]]),
    .gx      (stage_gx[7]),
    .gy      (stage_gy[7]),
    .xp      (inner_s7[1:0]),
    .yp      (inner_s7[3:2]),
    .right   (right_s7),
    .below   (stage_below_prev[7] || below_s7),
    .address (address_coded)
  );

  always_ff @(posedge clk) begin
    address_clear_s8 <= address_clear;
    address_coded_s8 <= address_coded;
    stage_alternate[8] <= stage_below_prev[7] && stage_p[7] >= 4'd11 && right_s7;
    for (int k = 9; k <= 11; k++) begin
      stage_alternate[k] <= stage_alternate[k - 1];
    end
  end

  // stage 8: sig read
  // For (0,0) and (W-1,W-2) the lower neighbour is the group just finished.
  // The first five slots of these groups read as if it were not coded. Where
  // this can change the context (group (0,0) with its right neighbour coded)
  // the pattern-3 entry of the block stands in for the other outcome, and for (W-1,W-2)
  // the first five positions have the same context either way.
  assign sig_read = stage_valid[8];
  assign sig_address = (stage_below_prev[8] && stage_p[8] < 4'd11 && below_coded) ? address_coded_s8 : address_clear_s8;

  // The pattern-3 entries of group (0,0), one for each of 8x8 and larger TUs
  // in luma and in chroma, are kept in registers as the sig table is written,
  // since the sig macro is read by a coefficient in every cycle. The entry of
  // a block is picked when its first slot is at stage 9, when the slots of
  // group (0,0) of the block before that use it have passed stage 14.
  function automatic logic [5:0] pattern_address(input logic [1:0] kind);
    // kind = {chroma, size > 8x8}: context offset + 2, chroma after 27 entries
    case (kind)
      2'd0: return 6'd11;
      2'd1: return 6'd23;
      2'd2: return 6'd38;
      default: return 6'd41;
    endcase
  endfunction

  logic [27:0] pattern_table [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (sig_write && rtw_addr == pattern_address(2'(k))) begin
        pattern_table[k] <= rtw_data;
      end
    end
  end

  // stage 9: sig entry of the coefficient, and the pattern-3 entry of the block
  logic [27:0]        sig_entry_carry [10:14];
  logic signed [14:0] sig_delta;
  logic [27:0]        pattern_entry;
  logic signed [14:0] pattern_delta;

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      sig_entry_carry[10] <= sig_data;
    end
    if (stage_block_first[9]) begin
      pattern_entry <= pattern_table[{bank_chroma[stage_bank[9]], bank_size[stage_bank[9]] != 2'd1}];
    end
    sig_delta <= 15'(sig_entry_carry[10][13:0]) - 15'(sig_entry_carry[10][27:14]);
    pattern_delta <= 15'(pattern_entry[13:0]) - 15'(pattern_entry[27:14]);
    for (int k = 11; k <= 14; k++) begin
      sig_entry_carry[k] <= sig_entry_carry[k - 1];
    end
  end

  // coded flags of finished groups, by row and by column
  assign below_coded = (stage_valid[14] && stage_p[14] == 4'd0) ? coded : prev_coded;

  always_ff @(posedge clk) begin
    if (stage_valid[14] && stage_p[14] == 4'd0) begin
      row_coded[stage_gy[14]] <= coded;
      column_coded[stage_gx[14]] <= coded;
      prev_coded <= coded;
    end
  end

  // stage 11 to 13: decision
  logic        pick_level;
  logic        pick_lower;
  logic        use_pattern;
  logic [13:0] gt1_lower;
  logic [13:0] gt1_level;

  rdo_quant_decide u_decide (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid           (stage_valid[11]),
    .first           (stage_p[11] == 4'd15),
    .second          (stage_p[11] == 4'd14),
    .first_group     (stage_first_group[11]),
    .alternate       (stage_alternate[11]),
    .distortion_zero (distortion_zero),
    .distortion_big  (distortion_big),
    .lower_cost      (lower_cost),
    .level_cost      (level_cost),
    .sig_delta       (sig_delta),
    .pattern_delta   (pattern_delta),
    .level_zero      (level_zero_s11),
    .level_one       (level_one_s11),
    .level_two       (level_two_s11),
    .level_many      (level_many_s11),
    .rdoq_en         (bank_rdoq_en[stage_bank[11]]),
    .prefetch_valid  (stage_valid[1] && stage_p[1][3]),
    .prefetch_index  (~stage_p[1][2:0]),
    .prefetch_entry  (gt1_data),
    .below_coded     (below_coded),
    .pick_level      (pick_level),
    .pick_lower      (pick_lower),
    .use_pattern     (use_pattern),
    .gt1_lower       (gt1_lower),
    .gt1_level       (gt1_level),
    .coded           (coded)
  );

  logic [14:0] level_carry [12:14];
  logic [3:0]  escape_level_carry [12:14];
  logic [3:0]  escape_lower_carry [12:14];

  always_ff @(posedge clk) begin
    level_carry[12] <= level_s11;
    escape_level_carry[12] <= escape_level_s11;
    escape_lower_carry[12] <= escape_lower_s11;
    for (int k = 13; k <= 14; k++) begin
      level_carry[k] <= level_carry[k - 1];
      escape_level_carry[k] <= escape_level_carry[k - 1];
      escape_lower_carry[k] <= escape_lower_carry[k - 1];
    end
  end

  // stage 14: signed level and its rate
  logic [14:0] magnitude;
  logic [27:0] sig_used;
  logic [3:0]  escape_code;
  logic [12:0] escape_rate;
  logic [15:0] level_s15;
  logic [15:0] level_s16;
  logic [15:0] rate_s15;

  always_comb begin
    if (pick_level) begin
      magnitude = level_carry[14];
    end else if (pick_lower) begin
      magnitude = level_carry[14] - 15'd1;
    end else begin
      magnitude = 15'd0;
    end
  end

  assign sig_used = use_pattern ? pattern_entry : sig_entry_carry[14];
  assign escape_code = pick_level ? escape_level_carry[14] : escape_lower_carry[14];
  assign escape_rate = (escape_code == 4'd0) ? 13'd256 : {escape_code, 9'd0};

  always_ff @(posedge clk) begin
    level_s15 <= stage_coef[14][15] ? -{1'b0, magnitude} : {1'b0, magnitude};
    level_s16 <= level_s15;
    if (pick_level || pick_lower) begin
      rate_s15 <= 16'(sig_used[27:14]) + 16'(pick_lower ? gt1_lower : gt1_level) + 16'(escape_rate);
    end else begin
      rate_s15 <= 16'(sig_used[13:0]);
    end
  end

  // stage 15: rate sum
  logic [25:0] rate_sum;
  logic        rate_bank;

  always_ff @(posedge clk) begin
    if (stage_valid[15]) begin
      rate_sum <= (stage_block_first[15] ? 26'd0 : rate_sum) + 26'(rate_s15);
    end
    rate_bank <= stage_bank[15];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= stage_block_last[15];
    end
  end

  assign rate_total = rate_sum;
  assign rate_lambda = bank_lambda[rate_bank];
  assign rate_candidate = bank_candidate[rate_bank];
  assign rate_slot = bank_slot[rate_bank];

  // stage 12 to 16: dequantization error
  logic signed [15:0] error_s16;

  rdo_quant_dequant u_dequant (
    .clk        (clk),
    .level      (level_carry[12]),
    .scale      (dequant_scale(bank_qp_mod[stage_bank[12]])),
    .negative   (stage_coef[12][15]),
    .shift      (5'(bank_qp_div[stage_bank[12]]) - 5'(bank_size[stage_bank[12]]) - 5'd1),
    .pick_level (pick_level),
    .pick_lower (pick_lower),
    .coef       (stage_coef[16]),
    .error      (error_s16)
  );

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvw_valid <= 1'b0;
      lvw_first <= 1'b0;
      lvw_last <= 1'b0;
      err_valid <= 1'b0;
      err_first <= 1'b0;
      err_last <= 1'b0;
    end else begin
      lvw_valid <= stage_valid[16];
      lvw_first <= stage_block_first[16];
      lvw_last <= stage_block_last[16];
      err_valid <= stage_valid[16];
      err_first <= stage_block_first[16];
      err_last <= stage_block_last[16];
    end
  end

  always_ff @(posedge clk) begin
    lvw_size <= bank_size[stage_bank[16]];
    lvw_level <= level_s16;
    err_size <= bank_size[stage_bank[16]];
    err_dst <= bank_dst[stage_bank[16]];
    err_pos <= position(bank_size[stage_bank[16]], stage_gx[16], stage_gy[16], stage_p[16]);
    err_data <= error_s16;
  end

  // idle
  logic in_flight;

  always_comb begin
    in_flight = issue_valid || !scan_ready || blk_take;
    for (int k = 1; k <= 16; k++) begin
      in_flight = in_flight || stage_valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !in_flight;
    end
  end

endmodule
