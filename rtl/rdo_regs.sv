// Control and status registers.
// CTRL, LAMBDA and RDOQ_WEIGHT are held on aclk and read directly by dispatch.
// STATUS, ERRORS and the counters are held on clk, so that an event of one clk
// cycle is never lost, and AXI reads sample them across the synchronous
// boundary. Clears travel to clk as a toggle with a held mask, and the clk side
// acts once for each change of the toggle.
module rdo_regs
  import rdo_pkg::*;
(
  input  logic                      aclk,
  input  logic                      axi_rst_n,
  input  logic                      clk,
  input  logic                      rst_n,

  // AXI4-Lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // settings on aclk
  output logic                      reg_rdoq_en,
  output logic [LAMBDA_WIDTH-1:0]   reg_lambda,
  output logic [WEIGHT_WIDTH-1:0]   reg_weight,

  // events and status on clk
  input  logic                      tu_done,
  input  logic                      cand_sent,
  input  logic                      refresh_done,
  input  logic                      framing_error,
  input  logic                      length_error,
  input  logic [3:0]                lane_error,
  input  logic [3:0]                lane_idle,
  input  logic                      tables_valid,
  input  logic                      refresh_waiting,
  input  logic                      tus_open
);

  localparam logic [31:0] BLOCK_ID = 32'h4A52_0001;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_LAMBDA = 4'd2;
  localparam logic [3:0] REG_WEIGHT = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_ERRORS = 4'd5;
  localparam logic [3:0] REG_TU_COUNT = 4'd6;
  localparam logic [3:0] REG_CAND_COUNT = 4'd7;
  localparam logic [3:0] REG_REFRESH_COUNT = 4'd8;

  logic        reg_wr;
  logic [3:0]  reg_wr_index;
  logic [31:0] reg_wr_data;
  logic [3:0]  reg_wr_strb;
  logic [3:0]  reg_rd_index;
  logic [31:0] reg_rd_data;

  rdo_regs_axi u_axi (
    .aclk           (aclk),
    .rst_n          (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .reg_wr         (reg_wr),
    .reg_wr_index   (reg_wr_index),
    .reg_wr_data    (reg_wr_data),
    .reg_wr_strb    (reg_wr_strb),
    .reg_rd_index   (reg_rd_index),
    .reg_rd_data    (reg_rd_data)
  );

  // Settings and clear commands on aclk
  logic       count_clear_wr;
  logic       errors_clear_wr;
  logic       cmd_toggle;
  logic       cmd_counts;
  logic [2:0] cmd_errors;

  assign count_clear_wr = reg_wr && reg_wr_index == REG_CTRL && reg_wr_strb[1] && reg_wr_data[8];
  assign errors_clear_wr = reg_wr && reg_wr_index == REG_ERRORS && reg_wr_strb[0]
                        && reg_wr_data[2:0] != 3'b000;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      reg_rdoq_en <= 1'b1;
      reg_lambda <= 24'h000100;
      reg_weight <= 16'h0400;
      cmd_toggle <= 1'b0;
      cmd_counts <= 1'b0;
      cmd_errors <= 3'b000;
    end else begin
      if (reg_wr && reg_wr_index == REG_CTRL && reg_wr_strb[0]) begin
        reg_rdoq_en <= reg_wr_data[0];
      end
      if (reg_wr && reg_wr_index == REG_LAMBDA) begin
        for (int b = 0; b < 3; b++) begin
          if (reg_wr_strb[b]) begin
            reg_lambda[8*b +: 8] <= reg_wr_data[8*b +: 8];
          end
        end
      end
      if (reg_wr && reg_wr_index == REG_WEIGHT) begin
        for (int b = 0; b < 2; b++) begin
          if (reg_wr_strb[b]) begin
            reg_weight[8*b +: 8] <= reg_wr_data[8*b +: 8];
          end
        end
      end
      if (count_clear_wr || errors_clear_wr) begin
        cmd_toggle <= !cmd_toggle;
        cmd_counts <= count_clear_wr;
        cmd_errors <= errors_clear_wr ? reg_wr_data[2:0] : 3'b000;
      end
    end
  end

  // Clear commands arriving on clk
  logic       toggle_seen;
  logic       cmd_act;
  logic       counts_clear;
  logic [2:0] errors_clear;

  // The copy follows the toggle even in reset, so that a clk reset alone
  // never turns an old toggle into a clear when it ends.
  always_ff @(posedge clk) begin
    toggle_seen <= cmd_toggle;
  end

  assign cmd_act = (cmd_toggle != toggle_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_clear <= 1'b0;
      errors_clear <= 3'b000;
    end else begin
      counts_clear <= cmd_act && cmd_counts;
      errors_clear <= cmd_act ? cmd_errors : 3'b000;
    end
  end

  // Status, sticky errors and counters on clk
  logic [3:0]  lane_error_q;
  logic [3:0]  lane_idle_q;
  logic [2:0]  status;
  logic [2:0]  errors;
  logic [31:0] tu_count;
  logic [31:0] cand_count;
  logic [31:0] refresh_count;

  rdo_event_count u_tu_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counts_clear),
    .event_in  (tu_done),
    .count     (tu_count)
  );

  rdo_event_count u_cand_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counts_clear),
    .event_in  (cand_sent),
    .count     (cand_count)
  );

  rdo_event_count u_refresh_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counts_clear),
    .event_in  (refresh_done),
    .count     (refresh_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_error_q <= 4'b0000;
      lane_idle_q <= 4'b1111;
      status <= 3'b000;
      errors <= 3'b000;
    end else begin
      lane_error_q <= lane_error;
      lane_idle_q <= lane_idle;
      status <= {tus_open || refresh_waiting || !(&lane_idle_q),
                 refresh_waiting,
                 tables_valid};
      errors <= (errors & ~errors_clear) | {(lane_error_q != 4'b0000), length_error, framing_error};
    end
  end

  // Read data
  always_comb begin
    case (reg_rd_index)
      REG_ID: reg_rd_data = BLOCK_ID;
      REG_CTRL: reg_rd_data = {31'd0, reg_rdoq_en};
      REG_LAMBDA: reg_rd_data = {8'd0, reg_lambda};
      REG_WEIGHT: reg_rd_data = {16'd0, reg_weight};
      REG_STATUS: reg_rd_data = {29'd0, status};
      REG_ERRORS: reg_rd_data = {29'd0, errors};
      REG_TU_COUNT: reg_rd_data = tu_count;
      REG_CAND_COUNT: reg_rd_data = cand_count;
      REG_REFRESH_COUNT: reg_rd_data = refresh_count;
      default: reg_rd_data = 32'd0;
    endcase
  end

endmodule
