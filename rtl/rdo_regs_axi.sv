// AXI4-Lite slave for the register block, one access at a time
module rdo_regs_axi
  import rdo_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // register access
  output logic        reg_wr,
  output logic [3:0]  reg_wr_index,
  output logic [31:0] reg_wr_data,
  output logic [3:0]  reg_wr_strb,
  output logic [3:0]  reg_rd_index,
  input  logic [31:0] reg_rd_data
);

  // ID to REFRESH_COUNT
  localparam int REG_COUNT = 9;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic logic [1:0] access_resp(input logic [11:0] addr);
    if (addr[1:0] != 2'b00) begin
      return RESP_SLVERR;
    end else if (addr[11:2] >= 10'(REG_COUNT)) begin
      return RESP_DECERR;
    end
    return RESP_OKAY;
  endfunction

  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic        awready_r;
  logic        wready_r;
  logic        arready_r;
  logic        bvalid_r;
  logic        rvalid_r;

  assign s_axi_awready = awready_r;
  assign s_axi_wready = wready_r;
  assign s_axi_arready = arready_r;
  assign s_axi_bvalid = bvalid_r;
  assign s_axi_rvalid = rvalid_r;

  // Handshakes and execution
  logic aw_hs;
  logic w_hs;
  logic ar_hs;
  logic write_exec;
  logic read_exec;
  logic aw_have_next;
  logic w_have_next;
  logic ar_have_next;
  logic bvalid_next;
  logic rvalid_next;
  logic write_started;

  assign aw_hs = s_axi_awvalid && awready_r;
  assign w_hs = s_axi_wvalid && wready_r;
  assign ar_hs = s_axi_arvalid && arready_r;

  // A write runs once it has both halves. A read waits while any half of a
  // write is held, which also covers address and read arriving together.
  assign write_exec = aw_have && w_have;
  assign read_exec = ar_have && !aw_have && !w_have && !rvalid_r;

  assign aw_have_next = (aw_have && !write_exec) || aw_hs;
  assign w_have_next = (w_have && !write_exec) || w_hs;
  assign ar_have_next = (ar_have && !read_exec) || ar_hs;
  assign bvalid_next = write_exec || (bvalid_r && !s_axi_bready);
  assign rvalid_next = read_exec || (rvalid_r && !s_axi_rready);
  assign write_started = aw_have_next || w_have_next;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ar_have <= 1'b0;
      awready_r <= 1'b0;
      wready_r <= 1'b0;
      arready_r <= 1'b0;
      bvalid_r <= 1'b0;
      rvalid_r <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ar_have <= ar_have_next;
      bvalid_r <= bvalid_next;
      rvalid_r <= rvalid_next;
      awready_r <= !aw_have_next && !bvalid_next && (write_started || !ar_have_next);
      wready_r <= !w_have_next && !bvalid_next && (write_started || !ar_have_next);
      arready_r <= !ar_have_next && !rvalid_next && !write_started;
    end
  end

  // Captured address and data
  always_ff @(posedge aclk) begin
    if (aw_hs) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_hs) begin
      reg_wr_data <= s_axi_wdata;
      reg_wr_strb <= s_axi_wstrb;
    end
    if (ar_hs) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Responses
  always_ff @(posedge aclk) begin
    if (write_exec) begin
      s_axi_bresp <= access_resp(aw_addr);
    end
    if (read_exec) begin
      s_axi_rresp <= access_resp(ar_addr);
      s_axi_rdata <= (access_resp(ar_addr) == RESP_OKAY) ? reg_rd_data : 32'd0;
    end
  end

  assign reg_wr = write_exec && access_resp(aw_addr) == RESP_OKAY;
  assign reg_wr_index = aw_addr[5:2];
  assign reg_rd_index = ar_addr[5:2];

endmodule
