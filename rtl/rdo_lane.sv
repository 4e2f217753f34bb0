// One candidate lane: forward transform, RDOQ, inverse transform of the
// quantization error, SSE and cost, and the level buffer. Every port is
// registered on the lane side.
module rdo_lane
  import rdo_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]     scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]     scan_out,

  // candidates
  input  logic                            cand_valid,
  output logic [3:0]                      cand_ready,
  input  logic [RES_WIDTH-1:0]            cand_data,
  input  logic [LANE_HEADER_WIDTH-1:0]    cand_header,
  input  logic                            cand_last,

  // settings, latched with each candidate
  input  logic [LAMBDA_WIDTH-1:0]         cfg_lambda,
  input  logic [WEIGHT_WIDTH-1:0]         cfg_weight,
  input  logic                            cfg_rdoq_en,

  // rate-table writes
  input  logic                            rtw_valid,
  input  logic                            rtw_table,
  input  logic [5:0]                      rtw_addr,
  input  logic [RATE_ENTRY_WIDTH-1:0]     rtw_data,

  // cost
  output logic                            cost_valid,
  input  logic                            cost_ready,
  output logic [COST_WIDTH-1:0]           cost_value,
  output logic [3:0]                      cost_candidate,
  output logic                            cost_slot,

  // levels
  input  logic                            lvl_req_valid,
  input  logic                            lvl_req_keep,
  output logic                            lvl_valid,
  input  logic                            lvl_ready,
  output logic [LEVEL_WIDTH-1:0]          lvl_data,
  output logic                            lvl_last,

  // status
  output logic                            stat_idle,
  output logic                            stat_rdoq_idle,
  output logic                            stat_error
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset pipeline
  logic [LANE_RESET_STAGES-1:0] reset_pipe;
  logic                         unit_rst_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[LANE_RESET_STAGES-2:0], rst_n};
  end

  assign unit_rst_n = reset_pipe[LANE_RESET_STAGES-1];

  // input registers
  logic                          cand_valid_q;
  logic [RES_WIDTH-1:0]          cand_data_q;
  logic [LANE_HEADER_WIDTH-1:0]  cand_header_q;
  logic                          cand_last_q;
  logic [LAMBDA_WIDTH-1:0]       cfg_lambda_q;
  logic [WEIGHT_WIDTH-1:0]       cfg_weight_q;
  logic                          cfg_rdoq_en_q;
  logic                          rtw_valid_q;
  logic                          rtw_table_q;
  logic [5:0]                    rtw_addr_q;
  logic [RATE_ENTRY_WIDTH-1:0]   rtw_data_q;
  logic                          cost_ready_q;
  logic                          lvl_req_valid_q;
  logic                          lvl_req_keep_q;
  logic                          lvl_ready_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      cand_valid_q <= 1'b0;
      rtw_valid_q <= 1'b0;
      cost_ready_q <= 1'b0;
      lvl_req_valid_q <= 1'b0;
      lvl_ready_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid;
      rtw_valid_q <= rtw_valid;
      cost_ready_q <= cost_ready;
      lvl_req_valid_q <= lvl_req_valid;
      lvl_ready_q <= lvl_ready;
    end
  end

  always_ff @(posedge clk) begin
    cand_data_q <= cand_data;
    cand_header_q <= cand_header;
    cand_last_q <= cand_last;
    cfg_lambda_q <= cfg_lambda;
    cfg_weight_q <= cfg_weight;
    cfg_rdoq_en_q <= cfg_rdoq_en;
    rtw_table_q <= rtw_table;
    rtw_addr_q <= rtw_addr;
    rtw_data_q <= rtw_data;
    lvl_req_keep_q <= lvl_req_keep;
  end

  // forward transform
  logic [3:0]                    fwd_cand_ready;
  logic                          blk_valid;
  logic [LANE_HEADER_WIDTH-1:0]  blk_header;
  logic [LAMBDA_WIDTH-1:0]       blk_lambda;
  logic [WEIGHT_WIDTH-1:0]       blk_weight;
  logic                          blk_rdoq_en;
  logic                          blk_take;
  logic                          blk_done;
  logic                          coef_rd_en;
  logic                          coef_rd_blk;
  logic [9:0]                    coef_rd_pos;
  logic [15:0]                   coef_rd_data;
  logic                          fwd_idle;
  logic                          fwd_error;

  rdo_fwd_xform u_fwd (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .cand_valid    (cand_valid_q),
    .cand_data     (cand_data_q),
    .cand_header   (cand_header_q),
    .cand_last     (cand_last_q),
    .cfg_lambda    (cfg_lambda_q),
    .cfg_weight    (cfg_weight_q),
    .cfg_rdoq_en   (cfg_rdoq_en_q),
    .cand_ready    (fwd_cand_ready),
    .blk_valid     (blk_valid),
    .blk_header    (blk_header),
    .blk_lambda    (blk_lambda),
    .blk_weight    (blk_weight),
    .blk_rdoq_en   (blk_rdoq_en),
    .blk_take      (blk_take),
    .blk_done      (blk_done),
    .coef_rd_en    (coef_rd_en),
    .coef_rd_blk   (coef_rd_blk),
    .coef_rd_pos   (coef_rd_pos),
    .coef_rd_data  (coef_rd_data),
    .idle          (fwd_idle),
    .error         (fwd_error)
  );

  // quantization and RDOQ
  logic                          err_valid;
  logic                          err_first;
  logic [1:0]                    err_size;
  logic                          err_dst;
  logic [9:0]                    err_pos;
  logic [15:0]                   err_data;
  logic                          err_last;
  logic [3:0]                    err_room;
  logic                          lvw_valid;
  logic                          lvw_first;
  logic [1:0]                    lvw_size;
  logic [15:0]                   lvw_level;
  logic [3:0]                    ring_room;
  logic                          rate_valid;
  logic [25:0]                   rate_total;
  logic [LAMBDA_WIDTH-1:0]       rate_lambda;
  logic [3:0]                    rate_candidate;
  logic                          rate_slot;
  logic                          quant_idle;
  logic                          quant_error;

  // The level buffer counts words from the block size, so lvw_last is not used.
  /* verilator lint_off PINCONNECTEMPTY */
  rdo_quant u_quant (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .blk_valid       (blk_valid),
    .blk_header      (blk_header),
    .blk_lambda      (blk_lambda),
    .blk_weight      (blk_weight),
    .blk_rdoq_en     (blk_rdoq_en),
    .blk_take        (blk_take),
    .blk_done        (blk_done),
    .coef_rd_en      (coef_rd_en),
    .coef_rd_blk     (coef_rd_blk),
    .coef_rd_pos     (coef_rd_pos),
    .coef_rd_data    (coef_rd_data),
    .err_valid       (err_valid),
    .err_first       (err_first),
    .err_size        (err_size),
    .err_dst         (err_dst),
    .err_pos         (err_pos),
    .err_data        (err_data),
    .err_last        (err_last),
    .err_room        (err_room),
    .lvw_valid       (lvw_valid),
    .lvw_first       (lvw_first),
    .lvw_size        (lvw_size),
    .lvw_level       (lvw_level),
    .lvw_last        (),
    .ring_room       (ring_room),
    .rate_valid      (rate_valid),
    .rate_total      (rate_total),
    .rate_lambda     (rate_lambda),
    .rate_candidate  (rate_candidate),
    .rate_slot       (rate_slot),
    .rtw_valid       (rtw_valid_q),
    .rtw_table       (rtw_table_q),
    .rtw_addr        (rtw_addr_q),
    .rtw_data        (rtw_data_q),
    .idle            (quant_idle),
    .error           (quant_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // inverse transform
  logic [3:0]                    eps_valid;
  logic [63:0]                   eps_data;
  logic                          eps_end;
  logic                          inv_idle;

  rdo_inv_xform u_inv (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .err_valid  (err_valid),
    .err_first  (err_first),
    .err_size   (err_size),
    .err_dst    (err_dst),
    .err_pos    (err_pos),
    .err_data   (err_data),
    .err_last   (err_last),
    .err_room   (err_room),
    .eps_valid  (eps_valid),
    .eps_data   (eps_data),
    .eps_end    (eps_end),
    .idle       (inv_idle)
  );

  // SSE and cost
  logic                          unit_cost_valid;
  logic                          unit_cost_ready;
  logic [COST_WIDTH-1:0]         unit_cost_value;
  logic [3:0]                    unit_cost_candidate;
  logic                          unit_cost_slot;
  logic                          cost_idle;

  rdo_cost u_cost (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .eps_valid       (eps_valid),
    .eps_data        (eps_data),
    .eps_end         (eps_end),
    .rate_valid      (rate_valid),
    .rate_total      (rate_total),
    .rate_lambda     (rate_lambda),
    .rate_candidate  (rate_candidate),
    .rate_slot       (rate_slot),
    .cost_valid      (unit_cost_valid),
    .cost_ready      (unit_cost_ready),
    .cost_value      (unit_cost_value),
    .cost_candidate  (unit_cost_candidate),
    .cost_slot       (unit_cost_slot),
    .idle            (cost_idle)
  );

  // level buffer
  logic                          cost_taken;
  logic                          unit_lvl_valid;
  logic                          unit_lvl_ready;
  logic [LEVEL_WIDTH-1:0]        unit_lvl_data;
  logic                          unit_lvl_last;
  logic                          lvbuf_idle;
  logic                          lvbuf_error;

  rdo_level_buf u_lvbuf (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .lvw_valid      (lvw_valid),
    .lvw_first      (lvw_first),
    .lvw_size       (lvw_size),
    .lvw_level      (lvw_level),
    .ring_room      (ring_room),
    .cost_taken     (cost_taken),
    .lvl_req_valid  (lvl_req_valid_q),
    .lvl_req_keep   (lvl_req_keep_q),
    .lvl_valid      (unit_lvl_valid),
    .lvl_ready      (unit_lvl_ready),
    .lvl_data       (unit_lvl_data),
    .lvl_last       (unit_lvl_last),
    .idle           (lvbuf_idle),
    .error          (lvbuf_error)
  );

  // output registers
  // Ready is registered on the way in, so an item shown in one cycle counts
  // as taken when ready was high in the cycle before.
  assign cost_taken = cost_valid && cost_ready_q;
  assign unit_cost_ready = !cost_valid || cost_ready_q;
  assign unit_lvl_ready = !lvl_valid || lvl_ready_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      cand_ready <= '0;
      cost_valid <= 1'b0;
      lvl_valid <= 1'b0;
      stat_idle <= 1'b0;
      stat_rdoq_idle <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      cand_ready <= fwd_cand_ready;
      if (unit_cost_ready) begin
        cost_valid <= unit_cost_valid;
      end
      if (unit_lvl_ready) begin
        lvl_valid <= unit_lvl_valid;
      end
      stat_rdoq_idle <= !cand_valid_q && fwd_idle && quant_idle;
      stat_idle <= !cand_valid_q
                && fwd_idle
                && quant_idle
                && inv_idle
                && cost_idle
                && lvbuf_idle
                && !cost_valid
                && !lvl_valid;
      stat_error <= fwd_error || quant_error || lvbuf_error;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_cost_ready && unit_cost_valid) begin
      cost_value <= unit_cost_value;
      cost_candidate <= unit_cost_candidate;
      cost_slot <= unit_cost_slot;
    end
    if (unit_lvl_ready && unit_lvl_valid) begin
      lvl_data <= unit_lvl_data;
      lvl_last <= unit_lvl_last;
    end
  end

endmodule
