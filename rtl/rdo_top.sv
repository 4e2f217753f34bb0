// Jackstay-RDO top: dispatch, rate-table refresh, decision, winner levels,
// AXI4-Lite registers and four lanes.
module rdo_top
  import rdo_pkg::*;
(
  input  logic                        clk,
  input  logic                        aclk,
  input  logic                        rst_n,
  input  logic                        aresetn,
  input  logic                        scan_en,
  // The top's own chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // residuals from the prediction engine
  input  logic                        res_valid,
  output logic                        res_ready,
  input  logic [RES_WIDTH-1:0]        res_data,
  input  logic [HEADER_WIDTH-1:0]     res_header,

  // levels and decision to the entropy coder
  output logic                        lvl_valid,
  input  logic                        lvl_ready,
  output logic [LEVEL_WIDTH-1:0]      lvl_data,
  output logic                        lvl_last,
  output logic [3:0]                  lvl_candidate,
  output logic [COST_WIDTH-1:0]       lvl_cost,
  output logic [7:0]                  lvl_tag,

  // rate tables from the entropy coder
  input  logic                        rt_valid,
  output logic                        rt_ready,
  input  logic [31:0]                 rt_data,
  input  logic                        rt_last,

  // AXI4-Lite slave
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [11:0]                 s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [11:0]                 s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp
);

  // Resets
  logic [3:0] lane_rst_n;
  logic       unit_rst_n;
  logic       axi_rst_n;

  rdo_reset_tree u_reset (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .lane_rst_n  (lane_rst_n),
    .unit_rst_n  (unit_rst_n),
    .axi_rst_n   (axi_rst_n)
  );

  // Lane-facing nets
  logic [3:0]                         cand_valid;
  logic [15:0]                        cand_ready;
  logic [RES_WIDTH-1:0]               cand_data;
  logic [LANE_HEADER_WIDTH-1:0]       cand_header;
  logic                               cand_last;
  logic [LAMBDA_WIDTH-1:0]            cfg_lambda;
  logic [WEIGHT_WIDTH-1:0]            cfg_weight;
  logic                               cfg_rdoq_en;
  logic                               rtw_valid;
  logic                               rtw_table;
  logic [5:0]                         rtw_addr;
  logic [RATE_ENTRY_WIDTH-1:0]        rtw_data;
  logic [3:0]                         cost_valid;
  logic [3:0]                         cost_ready;
  logic [4*COST_WIDTH-1:0]            cost_value;
  logic [15:0]                        cost_candidate;
  logic [3:0]                         lvl_req_valid;
  logic [3:0]                         lvl_req_keep;
  logic [3:0]                         lane_lvl_valid;
  logic [4*LEVEL_WIDTH-1:0]           lane_lvl_data;
  logic [3:0]                         lane_lvl_last;
  logic [3:0]                         lane_idle;
  logic [3:0]                         lane_rdoq_idle;
  logic [3:0]                         lane_error;

  // Unit nets
  logic                               reg_rdoq_en;
  logic [LAMBDA_WIDTH-1:0]            reg_lambda;
  logic [WEIGHT_WIDTH-1:0]            reg_weight;
  logic                               tables_valid;
  logic                               hold_req;
  logic                               held;
  logic [3:0]                         cand_push;
  logic [2:0]                         cand_slot;
  logic [3:0]                         queue_room;
  logic                               tu_open;
  logic [2:0]                         tu_open_slot;
  logic [8:0]                         tu_open_base;
  logic [7:0]                         tu_open_tag;
  logic [1:0]                         tu_open_size;
  logic                               tu_close;
  logic [2:0]                         tu_close_slot;
  logic [4:0]                         tu_close_count;
  logic                               tus_open;
  logic                               cand_sent;
  logic                               framing_error;
  logic                               refresh_done;
  logic                               length_error;
  logic                               wr_valid;
  logic [8:0]                         wr_addr;
  logic [LEVEL_WIDTH-1:0]             wr_data;
  logic                               stream_start;
  logic [8:0]                         stream_base;
  logic [1:0]                         stream_size;
  logic [3:0]                         stream_candidate;
  logic [COST_WIDTH-1:0]              stream_cost;
  logic [7:0]                         stream_tag;
  logic                               stream_done;
  logic                               tu_done;

  // Dispatch
  rdo_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_header      (res_header),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .cand_header     (cand_header),
    .cand_last       (cand_last),
    .cfg_lambda      (cfg_lambda),
    .cfg_weight      (cfg_weight),
    .cfg_rdoq_en     (cfg_rdoq_en),
    .reg_lambda      (reg_lambda),
    .reg_weight      (reg_weight),
    .reg_rdoq_en     (reg_rdoq_en),
    .tables_valid    (tables_valid),
    .hold_req        (hold_req),
    .held            (held),
    .cand_push       (cand_push),
    .cand_slot       (cand_slot),
    .queue_room      (queue_room),
    .tu_open         (tu_open),
    .tu_open_slot    (tu_open_slot),
    .tu_open_base    (tu_open_base),
    .tu_open_tag     (tu_open_tag),
    .tu_open_size    (tu_open_size),
    .tu_close        (tu_close),
    .tu_close_slot   (tu_close_slot),
    .tu_close_count  (tu_close_count),
    .tu_done         (tu_done),
    .tu_done_size    (stream_size),
    .tus_open        (tus_open),
    .cand_sent       (cand_sent),
    .framing_error   (framing_error)
  );

  // Rate tables
  rdo_rate_load u_rate_load (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .rt_valid      (rt_valid),
    .rt_ready      (rt_ready),
    .rt_data       (rt_data),
    .rt_last       (rt_last),
    .rtw_valid     (rtw_valid),
    .rtw_table     (rtw_table),
    .rtw_addr      (rtw_addr),
    .rtw_data      (rtw_data),
    .rdoq_idle     (lane_rdoq_idle),
    .hold_req      (hold_req),
    .held          (held),
    .tables_valid  (tables_valid),
    .refresh_done  (refresh_done),
    .length_error  (length_error)
  );

  // Decision
  rdo_decide u_decide (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .cost_valid        (cost_valid),
    .cost_ready        (cost_ready),
    .cost_value        (cost_value),
    .cost_candidate    (cost_candidate),
    .lvl_req_valid     (lvl_req_valid),
    .lvl_req_keep      (lvl_req_keep),
    .lane_lvl_valid    (lane_lvl_valid),
    .lane_lvl_data     (lane_lvl_data),
    .lane_lvl_last     (lane_lvl_last),
    .cand_push         (cand_push),
    .cand_slot         (cand_slot),
    .queue_room        (queue_room),
    .tu_open           (tu_open),
    .tu_open_slot      (tu_open_slot),
    .tu_open_base      (tu_open_base),
    .tu_open_tag       (tu_open_tag),
    .tu_open_size      (tu_open_size),
    .tu_close          (tu_close),
    .tu_close_slot     (tu_close_slot),
    .tu_close_count    (tu_close_count),
    .wr_valid          (wr_valid),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .stream_start      (stream_start),
    .stream_base       (stream_base),
    .stream_size       (stream_size),
    .stream_candidate  (stream_candidate),
    .stream_cost       (stream_cost),
    .stream_tag        (stream_tag),
    .stream_done       (stream_done),
    .tu_done           (tu_done)
  );

  // Winner levels
  rdo_winner_buf u_winner_buf (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .wr_valid          (wr_valid),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .stream_start      (stream_start),
    .stream_base       (stream_base),
    .stream_size       (stream_size),
    .stream_candidate  (stream_candidate),
    .stream_cost       (stream_cost),
    .stream_tag        (stream_tag),
    .stream_done       (stream_done),
    .lvl_valid         (lvl_valid),
    .lvl_ready         (lvl_ready),
    .lvl_data          (lvl_data),
    .lvl_last          (lvl_last),
    .lvl_candidate     (lvl_candidate),
    .lvl_cost          (lvl_cost),
    .lvl_tag           (lvl_tag)
  );

  // Registers
  rdo_regs u_regs (
    .aclk             (aclk),
    .axi_rst_n        (axi_rst_n),
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .reg_rdoq_en      (reg_rdoq_en),
    .reg_lambda       (reg_lambda),
    .reg_weight       (reg_weight),
    .tu_done          (tu_done),
    .cand_sent        (cand_sent),
    .refresh_done     (refresh_done),
    .framing_error    (framing_error),
    .length_error     (length_error),
    .lane_error       (lane_error),
    .lane_idle        (lane_idle),
    .tables_valid     (tables_valid),
    .refresh_waiting  (hold_req),
    .tus_open         (tus_open)
  );

  // Top chains 0 and 1 are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Lanes. The copy engine writes a level word in every cycle it gets one,
  // because a write wins over the stream on its macro, so the lanes'
  // lvl_ready is tied high. Costs are matched to TUs by the decision's slot
  // queues, which leaves the slot bit echoed on cost_slot unused.
  /* verilator lint_off PINCONNECTEMPTY */
  rdo_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cand_valid      (cand_valid[0]),
    .cand_ready      (cand_ready[4*0 +: 4]),
    .cand_data       (cand_data),
    .cand_header     (cand_header),
    .cand_last       (cand_last),
    .cfg_lambda      (cfg_lambda),
    .cfg_weight      (cfg_weight),
    .cfg_rdoq_en     (cfg_rdoq_en),
    .rtw_valid       (rtw_valid),
    .rtw_table       (rtw_table),
    .rtw_addr        (rtw_addr),
    .rtw_data        (rtw_data),
    .cost_valid      (cost_valid[0]),
    .cost_ready      (cost_ready[0]),
    .cost_value      (cost_value[COST_WIDTH*0 +: COST_WIDTH]),
    .cost_candidate  (cost_candidate[4*0 +: 4]),
    .cost_slot       (),
    .lvl_req_valid   (lvl_req_valid[0]),
    .lvl_req_keep    (lvl_req_keep[0]),
    .lvl_valid       (lane_lvl_valid[0]),
    .lvl_ready       (1'b1),
    .lvl_data        (lane_lvl_data[LEVEL_WIDTH*0 +: LEVEL_WIDTH]),
    .lvl_last        (lane_lvl_last[0]),
    .stat_idle       (lane_idle[0]),
    .stat_rdoq_idle  (lane_rdoq_idle[0]),
    .stat_error      (lane_error[0])
  );

  rdo_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cand_valid      (cand_valid[1]),
    .cand_ready      (cand_ready[4*1 +: 4]),
    .cand_data       (cand_data),
    .cand_header     (cand_header),
    .cand_last       (cand_last),
    .cfg_lambda      (cfg_lambda),
    .cfg_weight      (cfg_weight),
    .cfg_rdoq_en     (cfg_rdoq_en),
    .rtw_valid       (rtw_valid),
    .rtw_table       (rtw_table),
    .rtw_addr        (rtw_addr),
    .rtw_data        (rtw_data),
    .cost_valid      (cost_valid[1]),
    .cost_ready      (cost_ready[1]),
    .cost_value      (cost_value[COST_WIDTH*1 +: COST_WIDTH]),
    .cost_candidate  (cost_candidate[4*1 +: 4]),
    .cost_slot       (),
    .lvl_req_valid   (lvl_req_valid[1]),
    .lvl_req_keep    (lvl_req_keep[1]),
    .lvl_valid       (lane_lvl_valid[1]),
    .lvl_ready       (1'b1),
    .lvl_data        (lane_lvl_data[LEVEL_WIDTH*1 +: LEVEL_WIDTH]),
    .lvl_last        (lane_lvl_last[1]),
    .stat_idle       (lane_idle[1]),
    .stat_rdoq_idle  (lane_rdoq_idle[1]),
    .stat_error      (lane_error[1])
  );

  rdo_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cand_valid      (cand_valid[2]),
    .cand_ready      (cand_ready[4*2 +: 4]),
    .cand_data       (cand_data),
    .cand_header     (cand_header),
    .cand_last       (cand_last),
    .cfg_lambda      (cfg_lambda),
    .cfg_weight      (cfg_weight),
    .cfg_rdoq_en     (cfg_rdoq_en),
    .rtw_valid       (rtw_valid),
    .rtw_table       (rtw_table),
    .rtw_addr        (rtw_addr),
    .rtw_data        (rtw_data),
    .cost_valid      (cost_valid[2]),
    .cost_ready      (cost_ready[2]),
    .cost_value      (cost_value[COST_WIDTH*2 +: COST_WIDTH]),
    .cost_candidate  (cost_candidate[4*2 +: 4]),
    .cost_slot       (),
    .lvl_req_valid   (lvl_req_valid[2]),
    .lvl_req_keep    (lvl_req_keep[2]),
    .lvl_valid       (lane_lvl_valid[2]),
    .lvl_ready       (1'b1),
    .lvl_data        (lane_lvl_data[LEVEL_WIDTH*2 +: LEVEL_WIDTH]),
    .lvl_last        (lane_lvl_last[2]),
    .stat_idle       (lane_idle[2]),
    .stat_rdoq_idle  (lane_rdoq_idle[2]),
    .stat_error      (lane_error[2])
  );

  rdo_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cand_valid      (cand_valid[3]),
    .cand_ready      (cand_ready[4*3 +: 4]),
    .cand_data       (cand_data),
    .cand_header     (cand_header),
    .cand_last       (cand_last),
    .cfg_lambda      (cfg_lambda),
    .cfg_weight      (cfg_weight),
    .cfg_rdoq_en     (cfg_rdoq_en),
    .rtw_valid       (rtw_valid),
    .rtw_table       (rtw_table),
    .rtw_addr        (rtw_addr),
    .rtw_data        (rtw_data),
    .cost_valid      (cost_valid[3]),
    .cost_ready      (cost_ready[3]),
    .cost_value      (cost_value[COST_WIDTH*3 +: COST_WIDTH]),
    .cost_candidate  (cost_candidate[4*3 +: 4]),
    .cost_slot       (),
    .lvl_req_valid   (lvl_req_valid[3]),
    .lvl_req_keep    (lvl_req_keep[3]),
    .lvl_valid       (lane_lvl_valid[3]),
    .lvl_ready       (1'b1),
    .lvl_data        (lane_lvl_data[LEVEL_WIDTH*3 +: LEVEL_WIDTH]),
    .lvl_last        (lane_lvl_last[3]),
    .stat_idle       (lane_idle[3]),
    .stat_rdoq_idle  (lane_rdoq_idle[3]),
    .stat_error      (lane_error[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
