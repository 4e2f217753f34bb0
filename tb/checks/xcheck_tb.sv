// Four-state check of rdo_top: no control output unknown after reset
`timescale 1ps/1ps

module xcheck_tb;
  import rdo_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1500;
  localparam int REFRESH_LENGTH = 129;
  localparam int REPORT_LIMIT = 20;

  // clocks, aclk at half rate with rising edges aligned
  logic clk = 1'b0;
  logic aclk = 1'b0;

  always begin
    #500 clk = 1'b1;
    aclk = ~aclk;
    #500 clk = 1'b0;
  end

  // every input starts at a known value
  logic                       rst_n = 1'b0;
  logic                       aresetn = 1'b0;
  logic                       scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in = '0;
  logic [SCAN_CHAINS-1:0]     scan_out;
  logic                       res_valid = 1'b0;
  logic                       res_ready;
  logic [RES_WIDTH-1:0]       res_data = '0;
  logic [HEADER_WIDTH-1:0]    res_header = '0;
  logic                       lvl_valid;
  logic                       lvl_ready = 1'b1;
  logic [LEVEL_WIDTH-1:0]     lvl_data;
  logic                       lvl_last;
  logic [3:0]                 lvl_candidate;
  logic [COST_WIDTH-1:0]      lvl_cost;
  logic [7:0]                 lvl_tag;
  logic                       rt_valid = 1'b0;
  logic                       rt_ready;
  logic [31:0]                rt_data = '0;
  logic                       rt_last = 1'b0;
  logic                       s_axi_awvalid = 1'b0;
  logic                       s_axi_awready;
  logic [11:0]                s_axi_awaddr = '0;
  logic                       s_axi_wvalid = 1'b0;
  logic                       s_axi_wready;
  logic [31:0]                s_axi_wdata = '0;
  logic [3:0]                 s_axi_wstrb = '0;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready = 1'b1;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_arvalid = 1'b0;
  logic                       s_axi_arready;
  logic [11:0]                s_axi_araddr = '0;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready = 1'b1;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;

  rdo_top u_dut (.*);

  // Control outputs, and the data and responses that a valid qualifies
  logic released = 1'b0;
  int   cycle = 0;
  int   sampled = 0;
  int   unknown = 0;
  int   idle_bresp = 0;
  int   level_words = 0;
  int   level_lasts = 0;

  task automatic check(input string name, input logic [127:0] value, input int width);
    logic [127:0] mask;
    mask = (128'd1 << width) - 128'd1;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("FAIL %s unknown at cycle %0d: %0h", name, cycle, value & mask);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (released) begin
      sampled++;
      check("res_ready", 128'(res_ready), 1);
      check("rt_ready", 128'(rt_ready), 1);
      check("lvl_valid", 128'(lvl_valid), 1);
      check("lvl_last", 128'(lvl_last), 1);
      check("s_axi_awready", 128'(s_axi_awready), 1);
      check("s_axi_wready", 128'(s_axi_wready), 1);
      check("s_axi_bvalid", 128'(s_axi_bvalid), 1);
      check("s_axi_arready", 128'(s_axi_arready), 1);
      check("s_axi_rvalid", 128'(s_axi_rvalid), 1);
      check("scan_out", 128'(scan_out), SCAN_CHAINS);
      if (s_axi_bvalid === 1'b1) begin
        check("s_axi_bresp", 128'(s_axi_bresp), 2);
      end else if ($isunknown(s_axi_bresp)) begin
        idle_bresp++;
      end
      if (s_axi_rvalid === 1'b1) begin
        check("s_axi_rresp", 128'(s_axi_rresp), 2);
        check("s_axi_rdata", 128'(s_axi_rdata), 32);
      end
      if (lvl_valid === 1'b1) begin
        check("lvl_data", 128'(lvl_data), LEVEL_WIDTH);
        check("lvl_candidate", 128'(lvl_candidate), 4);
        check("lvl_cost", 128'(lvl_cost), COST_WIDTH);
        check("lvl_tag", 128'(lvl_tag), 8);
        level_words += (lvl_ready === 1'b1);
        level_lasts += (lvl_ready === 1'b1 && lvl_last === 1'b1);
      end
    end
  end

  // Inputs change on falling clk edges. A valid/ready pair seen there is the
  // transfer of the next rising edge.
  task automatic rt_send();
    logic taken;
    for (int i = 0; i < REFRESH_LENGTH; i++) begin
      rt_valid = 1'b1;
      rt_last = (i == REFRESH_LENGTH - 1);
      rt_data = (i == 0) ? 32'h8000_0000 : {4'h0, 14'(200 + i), 14'(100 + i)};
      do begin
        taken = rt_ready;
        @(negedge clk);
      end while (taken !== 1'b1 && cycle < RUN_CYCLES);
    end
    rt_valid = 1'b0;
    rt_last = 1'b0;
  endtask

  // one 4x4 luma candidate, alone in its TU: size 0, qp 30, cand 0, last, sop, tag 5A
  task automatic res_send();
    logic taken;
    for (int beat = 0; beat < 2; beat++) begin
      res_valid = 1'b1;
      res_header = {8'h5A, 1'b1, 1'b1, 4'd0, 1'b0, 6'd30, 1'b0, 2'd0};
      res_header[15] = (beat == 0);
      for (int i = 0; i < 8; i++) begin
        res_data[16*i +: 16] = 16'(3 * (8 * beat + i) - 20);
      end
      do begin
        taken = res_ready;
        @(negedge clk);
      end while (taken !== 1'b1 && cycle < RUN_CYCLES);
    end
    res_valid = 1'b0;
  endtask

  // Read of the ID register. aclk rises at the next clk edge when it is low
  // at a falling clk edge.
  logic [31:0] read_data = 'x;
  logic [1:0]  read_response = 'x;
  logic        read_done = 1'b0;

  task automatic axi_read_id();
    logic taken;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    do begin
      taken = !aclk && s_axi_arready;
      @(negedge clk);
    end while (taken !== 1'b1 && cycle < RUN_CYCLES);
    s_axi_arvalid = 1'b0;
    do begin
      taken = !aclk && s_axi_rvalid;
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      @(negedge clk);
    end while (taken !== 1'b1 && cycle < RUN_CYCLES);
    read_done = (taken === 1'b1);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    released = 1'b1;

    fork
      begin
        rt_send();
        res_send();
      end
      begin
        repeat (40) @(negedge clk);
        axi_read_id();
      end
    join

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
    end

    $display("sampled %0d cycles after reset, %0d unknown samples", sampled, unknown);
    $display("s_axi_bresp unknown while s_axi_bvalid low in %0d cycles", idle_bresp);
    $display("level words %0d, last %0d", level_words, level_lasts);
    $display("AXI read of ID: done %0d, data %h, response %b", read_done, read_data, read_response);
    if (unknown == 0 && level_lasts == 1 && level_words == 4 && read_done) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

endmodule
