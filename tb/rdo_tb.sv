`timescale 1ns / 1ps

// Top-level testbench of rdo_top, checked against the reference model's cases
module rdo_tb;
  import rdo_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_BURSTS = 16;
  localparam int MAX_RT_WORDS = MAX_BURSTS * REFRESH_WORDS;
  localparam int MAX_EXP_WORDS = 16384;
  localparam int MAX_TUS = 512;
  localparam int MAX_TU_CANDIDATES = 16;
  localparam int AXI_RESET_STAGES = 2;
  localparam int STALL_LIMIT = 30000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_LAMBDA = 12'h008;
  localparam logic [11:0] REG_WEIGHT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_TU_COUNT = 12'h018;
  localparam logic [11:0] REG_CAND_COUNT = 12'h01C;
  localparam logic [11:0] REG_REFRESH_COUNT = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4A52_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_0100;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_0400;

  // write orders of the AXI4-Lite master
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  // how a change of tables or registers reaches the next TU
  localparam int CHANGE_BETWEEN = 0;
  localparam int CHANGE_IN_FLIGHT = 1;
  localparam int CHANGE_MIXED = 2;

  // kinds of rate-table words, for the bench's own bookkeeping
  localparam int RT_HEADER = 0;
  localparam int RT_ENTRY = 1;
  localparam int RT_LAST = 2;
  localparam int RT_BAD_LAST = 3;

  // clocks
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) aclk = ~aclk;
    end
  end

  // design under test
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic res_valid = 1'b0;
  logic res_ready;
  logic [RES_WIDTH-1:0] res_data = '0;
  logic [HEADER_WIDTH-1:0] res_header = '0;
  logic lvl_valid;
  logic lvl_ready = 1'b0;
  logic [LEVEL_WIDTH-1:0] lvl_data;
  logic lvl_last;
  logic [3:0] lvl_candidate;
  logic [COST_WIDTH-1:0] lvl_cost;
  logic [7:0] lvl_tag;
  logic rt_valid = 1'b0;
  logic rt_ready;
  logic [31:0] rt_data = '0;
  logic rt_last = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  rdo_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_header    (res_header),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data),
    .lvl_last      (lvl_last),
    .lvl_candidate (lvl_candidate),
    .lvl_cost      (lvl_cost),
    .lvl_tag       (lvl_tag),
    .rt_valid      (rt_valid),
    .rt_ready      (rt_ready),
    .rt_data       (rt_data),
    .rt_last       (rt_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // pass and fail
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at clk cycle %0d: %s", cycle, message);
    if (error_count >= 8) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen != wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  // Own xorshift generator, so that every simulator and gate-level start
  // produces the same traffic for one seed.
  logic [31:0] random_state = 32'h2545_F491;
  logic [31:0] ready_state = 32'h1B87_3593;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic int random_below(input int limit);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  // Every driver changes inputs at the clk falling edge. Verilator lets a
  // flop see an input changed by a process resumed at the same rising edge,
  // so a process that wakes at a rising edge moves on to the falling one.
  task automatic to_falling_edge();
    if (clk !== 1'b0) @(negedge clk);
  endtask

  task automatic clk_cycles(input int count);
    to_falling_edge();
    repeat (count) @(negedge clk);
  endtask

  // Case files from model/gen_cases.py

  logic [HEADER_WIDTH+RES_WIDTH-1:0] res_mem [MAX_BEATS];
  logic [32:0] rt_mem [MAX_RT_WORDS];
  logic [63:0] exp_mem [MAX_EXP_WORDS];
  logic [55:0] cfg_mem [MAX_TUS];
  logic [127:0] length_mem [1];

  string case_name;
  string case_folder = "tests/cases";
  int free_beat;
  int free_line;
  int tu_count;
  int burst_count;
  int tu_first_beat [MAX_TUS];
  int tu_beats [MAX_TUS];
  int tu_candidates [MAX_TUS];
  int tu_size [MAX_TUS];
  int tu_exp [MAX_TUS];
  int tu_words [MAX_TUS];
  int tu_burst [MAX_TUS];
  logic [23:0] tu_lambda [MAX_TUS];
  logic [15:0] tu_weight [MAX_TUS];
  logic tu_rdoq_en [MAX_TUS];

  function automatic int candidate_beats(input int size);
    return 2 << (2 * size);
  endfunction

  task automatic load_case(input string name);
    int beat;
    int expected;
    logic [23:0] header;

    case_name = name;
    foreach (res_mem[i]) res_mem[i] = '1;
    foreach (rt_mem[i]) rt_mem[i] = '1;
    foreach (exp_mem[i]) exp_mem[i] = '1;
    foreach (cfg_mem[i]) cfg_mem[i] = '1;
    length_mem[0] = '1;
    $readmemh({case_folder, "/", name, ".res.hex"}, res_mem);
    $readmemh({case_folder, "/", name, ".rt.hex"}, rt_mem);
    $readmemh({case_folder, "/", name, ".exp.hex"}, exp_mem);
    $readmemh({case_folder, "/", name, ".cfg.hex"}, cfg_mem);
    $readmemh({case_folder, "/", name, ".len.hex"}, length_mem);

    // split the beats into TUs and candidates
    tu_count = 0;
    beat = 0;
    expected = 0;
    while (beat < MAX_BEATS && res_mem[beat] != '1) begin
      int candidates;
      bit last;
      header = res_mem[beat][HEADER_WIDTH+RES_WIDTH-1:RES_WIDTH];
      if (!header[HDR_SOP] || header[HDR_CAND+:4] != 4'd0) begin
        fail($sformatf("%s: beat %0d does not start a TU", name, beat));
        return;
      end
      tu_first_beat[tu_count] = beat;
      tu_size[tu_count] = int'(header[HDR_SIZE+:2]);
      candidates = 0;
      last = 1'b0;
      while (!last) begin
        header = res_mem[beat][HEADER_WIDTH+RES_WIDTH-1:RES_WIDTH];
        if (!header[HDR_SOP] || int'(header[HDR_CAND+:4]) != candidates) begin
          fail($sformatf("%s: beat %0d breaks candidate order", name, beat));
          return;
        end
        last = header[HDR_LAST];
        candidates++;
        beat += candidate_beats(tu_size[tu_count]);
      end
      tu_candidates[tu_count] = candidates;
      tu_beats[tu_count] = beat - tu_first_beat[tu_count];
      tu_words[tu_count] = 4 << (2 * tu_size[tu_count]);
      tu_exp[tu_count] = expected;
      if (exp_mem[expected][7:0] != header[HDR_TAG+:8]) begin
        fail($sformatf("%s: expected tag of TU %0d does not match its header", name, tu_count));
        return;
      end
      expected += 1 + tu_words[tu_count];
      tu_lambda[tu_count] = cfg_mem[tu_count][23:0];
      tu_weight[tu_count] = cfg_mem[tu_count][39:24];
      tu_rdoq_en[tu_count] = cfg_mem[tu_count][40];
      tu_burst[tu_count] = int'(cfg_mem[tu_count][55:48]);
      tu_count++;
    end

    burst_count = 0;
    while (burst_count < MAX_BURSTS && rt_mem[burst_count * REFRESH_WORDS] != '1) burst_count++;
    check_equal({name, " TUs"}, tu_count, length_mem[0][127:96]);
    check_equal({name, " beats"}, beat, length_mem[0][95:64]);
    check_equal({name, " rate-table words"}, burst_count * REFRESH_WORDS, length_mem[0][63:32]);
    check_equal({name, " expected lines"}, expected, length_mem[0][31:0]);
    free_beat = beat;
    free_line = expected;
    $display("case %s: %0d TUs, %0d refresh bursts", name, tu_count, burst_count);
  endtask

  // Reset tracking. The clk units enter and leave reset RESET_STAGES cycles
  // after the pin changes, and the AXI4-Lite slave AXI_RESET_STAGES aclk
  // cycles after; the checks allow one cycle either way. Outputs are not
  // judged after power-up until the first reset has acted.

  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int arst_low_edges = 0;
  int arst_high_edges = 0;
  bit clk_in_reset = 1'b1;
  bit clk_resetting = 1'b0;
  bit axi_in_reset = 1'b1;
  bit clk_ever_reset = 1'b0;
  bit axi_ever_reset = 1'b0;
  int reset_epoch = 0;

  // Link sampling at every clk edge

  bit res_taken = 1'b0;
  bit rt_taken = 1'b0;
  int res_meta_tu = -1;
  int res_meta_beat = 0;
  int rt_meta_kind = RT_ENTRY;
  longint res_beats_taken = 0;
  longint rt_words_taken = 0;
  longint rt_headers_taken = 0;
  longint last_progress = 0;
  bit burst_open = 1'b0;
  bit tables_pending = 1'b1;
  int tables_pending_edges = 0;

  bit tu_started [MAX_TUS];
  bit tu_sent [MAX_TUS];
  bit tu_done [MAX_TUS];
  int tu_epoch [MAX_TUS];
  int tu_candidates_started [MAX_TUS];
  longint tu_start_cycle [MAX_TUS];
  longint tu_done_cycle [MAX_TUS];
  longint tu_candidate_start [MAX_TUS] [MAX_TU_CANDIDATES];
  longint tu_candidate_end [MAX_TUS] [MAX_TU_CANDIDATES];

  // events since the last clk reset or count_clear
  int tus_done_count = 0;
  int candidates_count = 0;
  int refreshes_count = 0;

  // level monitor and scoreboard
  int expect_queue [$];
  int level_tu = -1;
  int level_word = 0;
  int tus_pushed = 0;
  int tus_checked = 0;
  bit level_wait = 1'b0;
  logic [LEVEL_WIDTH-1:0] level_data_held;
  logic level_last_held;
  logic [3:0] level_candidate_held;
  logic [COST_WIDTH-1:0] level_cost_held;
  logic [7:0] level_tag_held;

  function automatic void track_clk_reset();
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      if (rst_low_edges > 0) rst_high_edges = 0;
      rst_low_edges = 0;
      rst_high_edges++;
    end
    clk_in_reset = (rst_low_edges >= RESET_STAGES + 2) || (rst_low_edges == 0 && rst_high_edges <= RESET_STAGES);
    clk_resetting = rst_low_edges > RESET_STAGES;
    if (rst_low_edges == RESET_STAGES + 1) reset_epoch++;
    if (clk_resetting) clk_ever_reset = 1'b1;
  endfunction

  function automatic void sample_inputs();
    res_taken = res_valid && res_ready;
    rt_taken = rt_valid && rt_ready;
    if (res_taken || rt_taken || (lvl_valid && lvl_ready)) last_progress = cycle;

    if (clk_resetting) begin
      burst_open = 1'b0;
      tables_pending = 1'b1;
      tus_done_count = 0;
      candidates_count = 0;
      refreshes_count = 0;
    end

    // beats of a TU whose first beat was cut by a reset are discarded
    if (res_taken && rst_low_edges == 0 && res_meta_tu >= 0) begin
      int tu;
      int candidate;
      int offset;
      tu = res_meta_tu;
      candidate = res_meta_beat / candidate_beats(tu_size[tu]);
      offset = res_meta_beat % candidate_beats(tu_size[tu]);
      if (res_meta_beat == 0) begin
        tu_started[tu] = 1'b1;
        tu_epoch[tu] = reset_epoch;
        tu_start_cycle[tu] = cycle;
        tu_candidates_started[tu] = 0;
        expect_queue.push_back(tu);
        tus_pushed++;
      end
      if (tu_started[tu] && tu_epoch[tu] == reset_epoch) begin
        if (offset == 0) begin
          tu_candidate_start[tu][candidate] = cycle;
          tu_candidates_started[tu]++;
          candidates_count++;
        end
        tu_candidate_end[tu][candidate] = cycle;
      end
    end
    if (res_taken) res_beats_taken++;

    if (rt_taken) begin
      rt_words_taken++;
      if (rt_meta_kind == RT_HEADER) begin
        rt_headers_taken++;
        burst_open = (rst_low_edges == 0);
      end
      if (rt_meta_kind == RT_LAST && burst_open && rst_low_edges == 0) begin
        burst_open = 1'b0;
        tables_pending = 1'b0;
        refreshes_count++;
      end
      if (rt_meta_kind == RT_BAD_LAST) begin
        burst_open = 1'b0;
        tables_pending = 1'b1;
      end
    end
    tables_pending_edges = tables_pending ? tables_pending_edges + 1 : 0;
  endfunction

  function automatic void monitor_levels();
    logic [63:0] summary;
    logic [63:0] word;

    if (clk_resetting || !clk_ever_reset) begin
      expect_queue.delete();
      level_tu = -1;
      tus_pushed = tus_checked;
      return;
    end
    if (!(lvl_valid && lvl_ready)) return;

    if (level_tu < 0) begin
      if (expect_queue.size() == 0) begin
        fail("level word with no TU open");
        return;
      end
      level_tu = expect_queue.pop_front();
      level_word = 0;
      summary = exp_mem[tu_exp[level_tu]];
      check_equal($sformatf("TU %0d lvl_tag", level_tu), lvl_tag, summary[7:0]);
      check_equal($sformatf("TU %0d lvl_candidate", level_tu), lvl_candidate, summary[43:40]);
      check_equal($sformatf("TU %0d lvl_cost", level_tu), lvl_cost, summary[39:8]);
    end else begin
      summary = exp_mem[tu_exp[level_tu]];
      if (lvl_tag != summary[7:0] || lvl_candidate != summary[43:40] || lvl_cost != summary[39:8])
        fail($sformatf("TU %0d decision changed within the TU", level_tu));
    end

    word = exp_mem[tu_exp[level_tu] + 1 + level_word];
    if (lvl_data != word)
      fail($sformatf("TU %0d word %0d is %h, expected %h", level_tu, level_word, lvl_data, word));
    check_equal($sformatf("TU %0d word %0d lvl_last", level_tu, level_word), lvl_last,
                level_word == tu_words[level_tu] - 1);

    if (level_word == tu_words[level_tu] - 1 || lvl_last) begin
      tu_done[level_tu] = 1'b1;
      tu_done_cycle[level_tu] = cycle;
      tus_checked++;
      tus_done_count++;
      level_tu = -1;
    end else begin
      level_word++;
    end
  endfunction

  // The level link holds its word until it is taken, except once the clk
  // reset has reached the winner buffer.
  function automatic void check_clk_protocol();
    if (clk_ever_reset && !clk_in_reset) begin
      assert (!$isunknown({res_ready, rt_ready, lvl_valid}))
        else $error("unknown value on res_ready, rt_ready or lvl_valid");
    end
    if (clk_ever_reset && clk_in_reset) begin
      assert (!res_ready && !rt_ready && !lvl_valid)
        else $error("res_ready %b, rt_ready %b, lvl_valid %b while the clk logic is in reset (rst_n low for %0d, high for %0d edges)",
                    res_ready, rt_ready, lvl_valid, rst_low_edges, rst_high_edges);
    end
    // A TU may be finished with incomplete tables, but none starts. A first
    // beat can still be taken at the edge after the word that ends a burst.
    if (clk_ever_reset && tables_pending && tables_pending_edges > 2) begin
      assert (!(res_valid && res_ready && res_meta_tu >= 0 && res_meta_beat == 0))
        else $error("TU %0d started before a complete refresh has landed", res_meta_tu);
    end
    if (clk_ever_reset && level_wait && rst_low_edges <= RESET_STAGES && !clk_in_reset) begin
      assert (lvl_valid) else $error("lvl_valid dropped before lvl_ready");
      assert (lvl_data == level_data_held && lvl_last == level_last_held
              && lvl_candidate == level_candidate_held && lvl_cost == level_cost_held
              && lvl_tag == level_tag_held)
        else $error("level word changed while waiting for lvl_ready");
    end
    level_wait = lvl_valid && !lvl_ready;
    level_data_held = lvl_data;
    level_last_held = lvl_last;
    level_candidate_held = lvl_candidate;
    level_cost_held = lvl_cost;
    level_tag_held = lvl_tag;
  endfunction

  always @(posedge clk) begin
    track_clk_reset();
    sample_inputs();
    monitor_levels();
    check_clk_protocol();
    cycle = cycle + 1;
  end

  // AXI4-Lite sampling and checks at every aclk edge

  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit b_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit r_taken = 1'b0;
  logic [1:0] b_resp_seen;
  logic [1:0] r_resp_seen;
  logic [31:0] r_data_seen;
  int writes_open = 0;
  int reads_open = 0;
  bit b_wait = 1'b0;
  bit r_wait = 1'b0;
  logic [1:0] b_resp_held;
  logic [1:0] r_resp_held;
  logic [31:0] r_data_held;

  always @(posedge aclk) begin
    if (!aresetn) begin
      arst_low_edges++;
      arst_high_edges = 0;
    end else begin
      if (arst_low_edges > 0) arst_high_edges = 0;
      arst_low_edges = 0;
      arst_high_edges++;
    end
    axi_in_reset = (arst_low_edges >= AXI_RESET_STAGES + 2)
                   || (arst_low_edges == 0 && arst_high_edges <= AXI_RESET_STAGES);
    if (arst_low_edges >= AXI_RESET_STAGES + 2) begin
      axi_ever_reset = 1'b1;
      writes_open = 0;
      reads_open = 0;
    end

    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    b_taken = s_axi_bvalid && s_axi_bready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    r_taken = s_axi_rvalid && s_axi_rready;
    if (b_taken) b_resp_seen = s_axi_bresp;
    if (r_taken) begin
      r_resp_seen = s_axi_rresp;
      r_data_seen = s_axi_rdata;
    end

    if (axi_ever_reset && !axi_in_reset) begin
      assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        else $error("unknown value on an AXI4-Lite ready or valid");
    end
    if (axi_ever_reset && axi_in_reset) begin
      assert (!s_axi_awready && !s_axi_wready && !s_axi_bvalid && !s_axi_arready && !s_axi_rvalid)
        else $error("AXI4-Lite awready %b wready %b bvalid %b arready %b rvalid %b while the slave is in reset (aresetn low for %0d, high for %0d edges)",
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, arst_low_edges, arst_high_edges);
    end
    if (axi_ever_reset && b_wait && !axi_in_reset && arst_low_edges <= AXI_RESET_STAGES) begin
      assert (s_axi_bvalid && s_axi_bresp == b_resp_held)
        else $error("write response dropped or changed before bready");
    end
    if (axi_ever_reset && r_wait && !axi_in_reset && arst_low_edges <= AXI_RESET_STAGES) begin
      assert (s_axi_rvalid && s_axi_rresp == r_resp_held && s_axi_rdata == r_data_held)
        else $error("read data dropped or changed before rready");
    end
    if (axi_ever_reset && !axi_in_reset && arst_low_edges == 0) begin
      assert (!s_axi_bvalid || writes_open > 0) else $error("write response without a write");
      assert (!s_axi_rvalid || reads_open > 0) else $error("read data without a read");
    end
    if (aw_taken) writes_open++;
    if (ar_taken) reads_open++;
    if (b_taken) writes_open--;
    if (r_taken) reads_open--;
    b_wait = s_axi_bvalid && !s_axi_bready;
    r_wait = s_axi_rvalid && !s_axi_rready;
    b_resp_held = s_axi_bresp;
    r_resp_held = s_axi_rresp;
    r_data_held = s_axi_rdata;
  end

  // Watchdog on the whole run and on any stretch without a transfer

  longint cycle_limit = 400000;

  initial begin
    forever begin
      @(negedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer on res_, rt_ or lvl_ for %0d cycles", STALL_LIMIT));
        $display("res_valid %b res_ready %b TU %0d beat %0d, rt_valid %b rt_ready %b words %0d, lvl_valid %b, %0d TUs open",
                 res_valid, res_ready, res_meta_tu, res_meta_beat, rt_valid, rt_ready, rt_words_taken, lvl_valid,
                 tus_pushed - tus_checked);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Level link back-pressure

  int lvl_stall_percent = 0;
  bit lvl_hold = 1'b0;

  always @(negedge clk) begin
    ready_state = xorshift(ready_state);
    lvl_ready = !lvl_hold && (ready_state % 100 >= 32'(lvl_stall_percent));
  end

  // Residual driver

  int res_gap_percent = 0;

  task automatic res_offer(input logic [HEADER_WIDTH+RES_WIDTH-1:0] beat, input int tu, input int index);
    to_falling_edge();
    res_header = beat[HEADER_WIDTH+RES_WIDTH-1:RES_WIDTH];
    res_data = beat[RES_WIDTH-1:0];
    res_meta_tu = tu;
    res_meta_beat = index;
    res_valid = 1'b1;
    do @(negedge clk); while (!res_taken);
    res_valid = 1'b0;
    res_meta_tu = -1;
  endtask

  task automatic send_beats(input int tu, input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      to_falling_edge();
      while (random_below(100) < res_gap_percent) begin
        res_data = {4{32'(random_below(32'h7FFF_FFFF))}};
        @(negedge clk);
      end
      res_offer(res_mem[tu_first_beat[tu] + index], tu, index);
    end
  endtask

  task automatic send_tu(input int tu);
    send_beats(tu, 0, tu_beats[tu]);
    tu_sent[tu] = 1'b1;
  endtask

  task automatic send_tu_from(input int tu, input int first);
    send_beats(tu, first, tu_beats[tu] - first);
    tu_sent[tu] = 1'b1;
  endtask

  // Rate-table driver

  int rt_gap_percent = 0;
  int bursts_sent = -1;

  task automatic rt_offer(input logic [32:0] word, input int kind);
    to_falling_edge();
    rt_data = word[31:0];
    rt_last = word[32];
    rt_meta_kind = kind;
    rt_valid = 1'b1;
    do @(negedge clk); while (!rt_taken);
    rt_valid = 1'b0;
    rt_meta_kind = RT_ENTRY;
  endtask

  bit rt_busy = 1'b0;

  task automatic send_burst_words(input int burst, input int first, input int last);
    to_falling_edge();
    while (rt_busy) @(negedge clk);
    rt_busy = 1'b1;
    for (int index = first; index <= last; index++) begin
      int kind;
      to_falling_edge();
      while (random_below(100) < rt_gap_percent) @(negedge clk);
      kind = (index == 0) ? RT_HEADER : (index == REFRESH_WORDS - 1) ? RT_LAST : RT_ENTRY;
      rt_offer(rt_mem[burst * REFRESH_WORDS + index], kind);
    end
    rt_busy = 1'b0;
  endtask

  task automatic send_burst(input int burst);
    send_burst_words(burst, 0, REFRESH_WORDS - 1);
    bursts_sent = burst;
  endtask

  // AXI4-Lite master. Inputs change at the clk falling edge inside the high
  // phase of aclk, away from the edges of both clocks. An access cut by
  // aresetn is dropped without a response.

  bit axi_aborted;
  int axi_reset_epoch = 0;

  function automatic bit axi_cut(input int epoch);
    return !aresetn || epoch != axi_reset_epoch;
  endfunction

  task automatic aclk_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic axi_align();
    if (aclk !== 1'b1 || clk !== 1'b0) aclk_step();
  endtask

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    axi_align();
    while (write_busy) aclk_step();
    write_busy = 1'b1;
    axi_write_access(address, data, strobe, order, response);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_align();
    while (read_busy) aclk_step();
    read_busy = 1'b1;
    axi_read_access(address, data, response);
    read_busy = 1'b0;
  endtask

  task automatic axi_write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int delay;
    int epoch;

    axi_align();
    epoch = axi_reset_epoch;
    axi_aborted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    delay = random_below(3);
    if (order != ORDER_DATA_FIRST) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != ORDER_ADDRESS_FIRST) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    while (!(address_done && data_done)) begin
      aclk_step();
      if (axi_cut(epoch)) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_aborted = 1'b1;
        return;
      end
      if (aw_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(random_below(4096));
      end
      if (w_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'(random_below(32'h7FFF_FFFF));
      end
      if (order == ORDER_ADDRESS_FIRST && address_done && !data_done && !s_axi_wvalid) begin
        if (delay > 0) delay--;
        else begin
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
          s_axi_wvalid = 1'b1;
        end
      end
      if (order == ORDER_DATA_FIRST && data_done && !address_done && !s_axi_awvalid) begin
        if (delay > 0) delay--;
        else begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1'b1;
        end
      end
    end

    repeat (random_below(3)) begin
      aclk_step();
      if (axi_cut(epoch)) begin
        axi_aborted = 1'b1;
        return;
      end
    end
    s_axi_bready = 1'b1;
    do begin
      aclk_step();
      if (axi_cut(epoch)) begin
        s_axi_bready = 1'b0;
        axi_aborted = 1'b1;
        return;
      end
    end while (!b_taken);
    s_axi_bready = 1'b0;
    response = b_resp_seen;
  endtask

  task automatic axi_read_access(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int epoch;
    axi_align();
    epoch = axi_reset_epoch;
    axi_aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      aclk_step();
      if (axi_cut(epoch)) begin
        s_axi_arvalid = 1'b0;
        axi_aborted = 1'b1;
        return;
      end
    end while (!ar_taken);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random_below(4096));

    repeat (random_below(3)) begin
      aclk_step();
      if (axi_cut(epoch)) begin
        axi_aborted = 1'b1;
        return;
      end
    end
    s_axi_rready = 1'b1;
    do begin
      aclk_step();
      if (axi_cut(epoch)) begin
        s_axi_rready = 1'b0;
        axi_aborted = 1'b1;
        return;
      end
    end while (!r_taken);
    s_axi_rready = 1'b0;
    data = r_data_seen;
    response = r_resp_seen;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, random_below(3), response);
    check_equal($sformatf("write response at 0x%03h", address), response, OKAY);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check_equal($sformatf("read response at 0x%03h", address), response, OKAY);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    reg_read(address, data);
    check_equal($sformatf("register 0x%03h", address), data, wanted);
  endtask

  // Register values in force, as the bench last wrote them

  logic [23:0] shadow_lambda = LAMBDA_RESET[23:0];
  logic [15:0] shadow_weight = WEIGHT_RESET[15:0];
  logic shadow_rdoq_en = 1'b1;

  function automatic bit settings_differ(input int tu);
    return tu_lambda[tu] != shadow_lambda || tu_weight[tu] != shadow_weight
           || tu_rdoq_en[tu] != shadow_rdoq_en;
  endfunction

  function automatic bit settings_are_reset(input int tu);
    return tu_lambda[tu] == LAMBDA_RESET[23:0] && tu_weight[tu] == WEIGHT_RESET[15:0] && tu_rdoq_en[tu];
  endfunction

  task automatic write_settings(input int tu);
    if (tu_lambda[tu] != shadow_lambda) reg_write(REG_LAMBDA, {8'h00, tu_lambda[tu]});
    if (tu_weight[tu] != shadow_weight) reg_write(REG_WEIGHT, {16'h0000, tu_weight[tu]});
    if (tu_rdoq_en[tu] != shadow_rdoq_en) reg_write(REG_CTRL, {31'd0, tu_rdoq_en[tu]});
    shadow_lambda = tu_lambda[tu];
    shadow_weight = tu_weight[tu];
    shadow_rdoq_en = tu_rdoq_en[tu];
  endtask

  // Resets

  task automatic pulse_clk_reset(input int length);
    to_falling_edge();
    rst_n = 1'b0;
    clk_cycles(length);
    rst_n = 1'b1;
    bursts_sent = -1;
  endtask

  task automatic pulse_axi_reset(input int aclk_length);
    to_falling_edge();
    aresetn = 1'b0;
    axi_reset_epoch++;
    repeat (aclk_length) aclk_step();
    aresetn = 1'b1;
    shadow_lambda = LAMBDA_RESET[23:0];
    shadow_weight = WEIGHT_RESET[15:0];
    shadow_rdoq_en = 1'b1;
  endtask

  // Start of a run: both resets, then a read in the first aclk cycle after
  // aresetn rises and the first refresh offered in the first clk cycle after
  // rst_n rises
  task automatic start_up();
    rst_n = 1'b0;
    aresetn = 1'b0;
    clk_cycles(16);
    aclk_step();
    rst_n = 1'b1;
    aresetn = 1'b1;
    fork
      reg_check(REG_LAMBDA, LAMBDA_RESET);
      send_burst(tu_burst[0]);
    join
  endtask

  // TU runner

  bit change_ready [MAX_TUS];
  bit settings_done [MAX_TUS];
  int reset_offset = 0;
  int axi_reset_pulses = 0;

  function automatic void clear_progress();
    for (int tu = 0; tu < MAX_TUS; tu++) begin
      tu_started[tu] = 1'b0;
      tu_sent[tu] = 1'b0;
      tu_done[tu] = 1'b0;
      change_ready[tu] = 1'b0;
      settings_done[tu] = 1'b0;
    end
  endfunction

  function automatic bit needs_change(input int tu);
    return tu_burst[tu] != bursts_sent || settings_differ(tu);
  endfunction

  task automatic wait_started(input int tu, input int extra);
    to_falling_edge();
    while (!tu_started[tu]) @(negedge clk);
    while (cycle < tu_start_cycle[tu] + extra) @(negedge clk);
  endtask

  // Between two TUs, with res_ held after the previous one and time for its
  // dispatch, so that it keeps its own values
  task automatic change_between(input int tu);
    to_falling_edge();
    if (tu > 0 && tu_started[tu - 1]) begin
      while (!tu_sent[tu - 1]) @(negedge clk);
      wait_started(tu - 1, 16);
    end
    if (tu_burst[tu] < bursts_sent) send_burst(tu_burst[tu]);
    for (int burst = bursts_sent + 1; burst <= tu_burst[tu]; burst++) send_burst(burst);
    if (settings_differ(tu)) begin
      write_settings(tu);
      clk_cycles(8);
    end
  endtask

  // The same change while the previous TU is being dispatched. A refresh
  // header goes in after its first beat, a register write after the first
  // beat of its second candidate, a whole candidate later, so the previous TU
  // has sampled its registers whatever the dispatch latency. The next TU is
  // offered once the last header is in and the writes are done.
  task automatic change_in_flight(input int tu);
    int previous;
    longint headers_wanted;
    int first_burst;

    previous = tu - 1;
    first_burst = bursts_sent + 1;
    headers_wanted = rt_headers_taken + (tu_burst[tu] - bursts_sent);
    settings_done[tu] = !settings_differ(tu);
    fork
      begin
        wait_started(previous, random_below(tu_beats[previous]));
        for (int burst = first_burst; burst <= tu_burst[tu]; burst++) send_burst(burst);
      end
      begin
        if (!settings_done[tu]) begin
          if (tu_candidates[previous] > 1) begin
            wait_started(previous, 0);
            while (tu_candidates_started[previous] < 2) @(negedge clk);
          end else begin
            wait_started(previous, tu_beats[previous] + 16);
          end
          write_settings(tu);
          clk_cycles(8);
          settings_done[tu] = 1'b1;
        end
      end
    join_none
    to_falling_edge();
    while (rt_headers_taken < headers_wanted || !settings_done[tu]) @(negedge clk);
    change_ready[tu] = 1'b1;
  endtask

  // An aresetn pulse at a clk offset from the first beat of the previous TU
  // returns the registers to the reset values that the next TU needs. Every
  // other pulse also cuts a read in progress.
  task automatic change_by_axi_reset(input int tu);
    int previous;
    logic [31:0] data;
    logic [1:0] response;

    previous = tu - 1;
    wait_started(previous, reset_offset);
    if (reset_offset % 2 == 1) begin
      fork
        begin
          logic [31:0] cut_data;
          logic [1:0] cut_response;
          axi_read(REG_TU_COUNT, cut_data, cut_response);
        end
      join_none
    end
    reset_offset = (reset_offset + 1) % (tu_beats[previous] + 4);
    axi_reset_pulses++;
    pulse_axi_reset(4);
    axi_read(REG_LAMBDA, data, response);
    check_equal("LAMBDA read in the first aclk cycle after aresetn", data, LAMBDA_RESET);
    check_equal("response of that read", response, OKAY);
    reg_check(REG_WEIGHT, WEIGHT_RESET);
    reg_check(REG_CTRL, CTRL_RESET);
    change_ready[tu] = 1'b1;
  endtask

  task automatic change_later(input int tu);
    to_falling_edge();
    while (!tu_started[tu - 1]) @(negedge clk);
    change_between(tu);
    change_ready[tu] = 1'b1;
  endtask

  task automatic run_tus(input int first, input int last, input int style, input bit use_axi_reset);
    for (int tu = first; tu <= last; tu++) change_ready[tu] = 1'b0;
    for (int tu = first; tu <= last; tu++) begin
      bit in_flight;
      to_falling_edge();
      if (tu == first) begin
        if (needs_change(tu)) change_between(tu);
      end else begin
        while (!change_ready[tu]) @(negedge clk);
      end

      // start the change that the next TU needs
      if (tu < last) begin
        in_flight = (style == CHANGE_IN_FLIGHT) || (style == CHANGE_MIXED && random_below(2) == 1);
        if (use_axi_reset && settings_are_reset(tu + 1) && settings_differ(tu + 1)
            && tu_burst[tu + 1] == tu_burst[tu]) begin
          fork
            automatic int next = tu + 1;
            change_by_axi_reset(next);
          join_none
        end else if (!needs_change(tu + 1)) begin
          change_ready[tu + 1] = 1'b1;
        end else if (in_flight && tu_burst[tu + 1] >= tu_burst[tu]) begin
          fork
            automatic int next = tu + 1;
            change_in_flight(next);
          join_none
        end else begin
          fork
            automatic int next = tu + 1;
            change_later(next);
          join_none
        end
      end
      send_tu(tu);
    end
  endtask

  task automatic wait_drain();
    to_falling_edge();
    while (tus_pushed != tus_checked || level_tu >= 0) @(negedge clk);
    clk_cycles(4);
  endtask

  task automatic check_idle_registers(input logic [31:0] errors_ignored = 32'h0000_0000);
    logic [31:0] errors;
    reg_check(REG_STATUS, 32'h0000_0001);
    reg_read(REG_ERRORS, errors);
    check_equal("ERRORS", errors & ~errors_ignored, 0);
    reg_check(REG_TU_COUNT, tus_done_count);
    reg_check(REG_CAND_COUNT, candidates_count);
    reg_check(REG_REFRESH_COUNT, refreshes_count);
  endtask

  task automatic run_case(input string name, input int style, input bit first_case);
    load_case(name);
    clear_progress();
    if (first_case) start_up();
    else bursts_sent = -1;
    run_tus(0, tu_count - 1, style, 1'b0);
    wait_drain();
    for (int tu = 0; tu < tu_count; tu++) begin
      if (!tu_done[tu]) fail($sformatf("%s: TU %0d never left on lvl_", name, tu));
    end
  endtask

  // TUs of zero residuals, made up by the bench behind the loaded case. At
  // lambda 0 every candidate of such a TU costs 0, so candidate 0 wins with
  // all levels 0 whatever the tables hold.
  function automatic logic [HEADER_WIDTH-1:0] zero_header(input int size, input int candidate, input bit last,
                                                          input logic [7:0] tag);
    logic [HEADER_WIDTH-1:0] header;
    header = '0;
    header[HDR_SIZE+:2] = 2'(size);
    header[HDR_QP+:6] = 6'd30;
    header[HDR_CAND+:4] = 4'(candidate);
    header[HDR_LAST] = last;
    header[HDR_SOP] = 1'b1;
    header[HDR_TAG+:8] = tag;
    return header;
  endfunction

  function automatic int make_zero_tu(input int size, input int candidates);
    int tu;
    int beats;
    logic [7:0] tag;

    tu = tu_count;
    tag = 8'(8'hA0 + tu);
    beats = candidate_beats(size);
    tu_first_beat[tu] = free_beat;
    tu_size[tu] = size;
    tu_candidates[tu] = candidates;
    tu_beats[tu] = candidates * beats;
    tu_words[tu] = 4 << (2 * size);
    tu_exp[tu] = free_line;
    tu_lambda[tu] = 24'd0;
    tu_weight[tu] = shadow_weight;
    tu_rdoq_en[tu] = shadow_rdoq_en;
    tu_burst[tu] = bursts_sent;
    for (int beat = 0; beat < tu_beats[tu]; beat++) begin
      logic [HEADER_WIDTH-1:0] header;
      header = '0;
      if (beat % beats == 0) header = zero_header(size, beat / beats, beat / beats == candidates - 1, tag);
      res_mem[free_beat + beat] = {header, {RES_WIDTH{1'b0}}};
    end
    exp_mem[free_line] = {20'd0, 4'd0, 32'd0, tag};
    for (int word = 1; word <= tu_words[tu]; word++) exp_mem[free_line + word] = '0;
    free_beat += tu_beats[tu];
    free_line += 1 + tu_words[tu];
    tu_count++;
    return tu;
  endfunction

  // Tests

  // Every TU of the cases against the model, with random gaps on res_ and
  // rt_ and random back-pressure on lvl_
  task automatic test_cases(input string names [$]);
    res_gap_percent = 10;
    rt_gap_percent = 10;
    lvl_stall_percent = 20;
    foreach (names[i]) run_case(names[i], CHANGE_MIXED, i == 0);
    check_idle_registers();
  endtask

  // Sustained traffic, res_ offered continuously and lvl_ always ready. A
  // lane's cycles per candidate are taken between the completions of TU 8
  // and TU 40 (the middle half of a shorter case): those cycles times the
  // four lanes, divided by the candidates of TUs 9 to 40. The span of a
  // candidate on res_ is the cycles from its first beat to its last.
  task automatic test_workload(input string name, input string figure, input int limit, input bit check_span = 1'b1);
    int first;
    int last;
    int candidates;
    longint spans;
    longint beats;
    real per_candidate;
    real span;

    res_gap_percent = 0;
    rt_gap_percent = 0;
    lvl_stall_percent = 0;
    run_case(name, CHANGE_BETWEEN, 1'b1);

    first = (tu_count > 40) ? 8 : tu_count / 4;
    last = (tu_count > 40) ? 40 : (3 * tu_count) / 4;
    candidates = 0;
    spans = 0;
    beats = 0;
    for (int tu = first + 1; tu <= last; tu++) begin
      candidates += tu_candidates[tu];
      beats += tu_beats[tu];
      for (int candidate = 0; candidate < tu_candidates[tu]; candidate++)
        spans += tu_candidate_end[tu][candidate] - tu_candidate_start[tu][candidate] + 1;
    end
    per_candidate = real'(tu_done_cycle[last] - tu_done_cycle[first]) * LANES / candidates;
    span = real'(spans) / candidates;
    $display("FIGURE %s %0d", figure, $rtoi(per_candidate + 0.5));
    if (limit > 0) begin
      $display("FIGURE multipliers %0d", MULTIPLIERS);
      $display("FIGURE res_beats_per_8x8 %0d", beats / candidates);
      $display("FIGURE res_cycles_per_8x8 %0d", $rtoi(span + 0.5));
    end
    $display("%s: %0.2f cycles of a lane per candidate, %0.2f cycles on res_ per candidate",
             name, per_candidate, span);

    // R1 and the lane rate
    if (limit > 0) begin
      if (per_candidate > limit + 0.5)
        fail($sformatf("%s: %0.2f cycles per candidate, over the lane rate of %0d", name, per_candidate, limit));
      if (check_span && span > real'(limit) / LANES)
        fail($sformatf("%s: a candidate holds res_ for %0.2f cycles", name, span));
    end
    check_idle_registers();
  endtask

  // Four 8x8 candidates offered to an idle block go to four lanes in turn,
  // so their TU takes only the three extra candidates' 24 bus cycles longer
  // than a TU of one. Two candidates in one lane would add at least the 64
  // cycles of the second one's RDOQ, and the check allows half of that.
  task automatic test_lane_spread();
    int alone;
    int spread;
    longint alone_cycles;
    longint spread_cycles;

    res_gap_percent = 0;
    lvl_stall_percent = 0;
    alone = make_zero_tu(1, 1);
    spread = make_zero_tu(1, 4);
    write_settings(alone);
    clk_cycles(8);
    send_tu(alone);
    wait_drain();
    send_tu(spread);
    wait_drain();
    alone_cycles = tu_done_cycle[alone] - tu_start_cycle[alone];
    spread_cycles = tu_done_cycle[spread] - tu_start_cycle[spread];
    $display("an 8x8 TU of one candidate takes %0d cycles, of four %0d", alone_cycles, spread_cycles);
    if (spread_cycles > alone_cycles + 24 + 32)
      fail($sformatf("four candidates to an idle block take %0d cycles against %0d for one",
                     spread_cycles, alone_cycles));
    check_idle_registers();
  endtask

  // Refreshes and register writes between TUs and while TUs are dispatched
  task automatic test_refresh(input string name);
    res_gap_percent = 5;
    rt_gap_percent = 5;
    lvl_stall_percent = 10;
    run_case(name, CHANGE_MIXED, 1'b1);
    check_idle_registers();
  endtask

  // Bursts that fail while a TU is sent. The TU is finished and priced,
  // ERRORS.rt_length is set, no TU starts until a complete burst has been
  // written, and STATUS.busy counts a first beat that waits inside the block.
  task automatic test_refresh_faults();
    int burst;
    int tu;
    int next;
    int first;
    int second;
    longint burst_end;
    logic [31:0] data;

    res_gap_percent = 0;
    rt_gap_percent = 0;
    lvl_stall_percent = 0;
    burst = bursts_sent;

    // a burst of one header word with rt_last between candidates 0 and 1 of
    // an 8x8 TU of three, and a TU offered behind it
    tu = make_zero_tu(1, 3);
    next = make_zero_tu(1, 1);
    write_settings(tu);
    clk_cycles(8);
    send_beats(tu, 0, 8);
    rt_offer({1'b1, 32'h8000_0000}, RT_BAD_LAST);
    clk_cycles(100);
    fork
      begin
        send_beats(tu, 8, 16);
        tu_sent[tu] = 1'b1;
        send_tu(next);
      end
      begin
        clk_cycles(300);
        send_burst(burst);
        burst_end = cycle;
      end
    join
    wait_drain();
    if (!tu_done[tu] || !tu_done[next]) fail("a TU sent across a one-word burst did not finish");
    if (tu_start_cycle[next] < burst_end - 1)
      fail($sformatf("a TU started at clk cycle %0d, before the complete burst ended at %0d",
                     tu_start_cycle[next], burst_end));
    reg_check(REG_ERRORS, 32'h0000_0002);
    reg_write(REG_ERRORS, 32'h0000_0002);

    // the same word after the third beat of candidate 0 of a 16x16 TU of two
    tu = make_zero_tu(2, 2);
    write_settings(tu);
    clk_cycles(8);
    send_beats(tu, 0, 3);
    rt_offer({1'b1, 32'h8000_0000}, RT_BAD_LAST);
    fork
      send_tu_from(tu, 3);
      begin
        clk_cycles(300);
        send_burst(burst);
      end
    join
    wait_drain();
    if (!tu_done[tu]) fail("a TU cut by a one-word burst inside a candidate did not finish");
    reg_check(REG_ERRORS, 32'h0000_0002);
    reg_write(REG_ERRORS, 32'h0000_0002);

    // A refresh header taken with the last beat of TU A, and the first beat of
    // TU B at the next edge. The burst has 129 entries, so it fails at its
    // 128th, and B's beat waits in the block for a complete burst.
    first = make_zero_tu(1, 1);
    second = make_zero_tu(1, 2);
    write_settings(first);
    clk_cycles(8);
    send_beats(first, 0, 7);
    fork
      res_offer(res_mem[tu_first_beat[first] + 7], first, 7);
      rt_offer(rt_mem[burst * REFRESH_WORDS], RT_HEADER);
    join
    tu_sent[first] = 1'b1;
    fork
      send_tu(second);
      begin
        for (int index = 1; index < REFRESH_WORDS - 1; index++)
          rt_offer(rt_mem[burst * REFRESH_WORDS + index], RT_ENTRY);
        rt_offer({1'b0, rt_mem[burst * REFRESH_WORDS + REFRESH_WORDS - 1][31:0]}, RT_BAD_LAST);
        rt_offer({1'b1, 32'h0000_0001}, RT_ENTRY);
        clk_cycles(280);
        $display("TU B's first beat %s taken", tu_started[second] ? "was" : "was not");
        reg_read(REG_STATUS, data);
        check_equal("STATUS.busy with a first beat waiting for complete tables", data[2],
                    tu_started[second] && !tu_done[second]);
        check_equal("STATUS.tables_valid after a failed burst", data[0], 0);
        send_burst(burst);
      end
    join
    wait_drain();
    if (!tu_done[first] || !tu_done[second]) fail("a TU whose first beat waited for a refresh did not finish");
    reg_check(REG_ERRORS, 32'h0000_0002);
    reg_write(REG_ERRORS, 32'h0000_0002);
    clk_cycles(8);
    check_idle_registers();
  endtask

  // aresetn pulses at every clk offset of a TU: the clk side carries on and
  // the TU being dispatched keeps the values it sampled
  task automatic test_axi_reset(input string name);
    res_gap_percent = 0;
    rt_gap_percent = 0;
    lvl_stall_percent = 10;
    load_case(name);
    clear_progress();
    start_up();
    run_tus(0, tu_count - 1, CHANGE_BETWEEN, 1'b1);
    wait_drain();
    if (axi_reset_pulses == 0) fail("the case gave no TU that returns to the reset values");
    $display("%0d aresetn pulses", axi_reset_pulses);
    check_idle_registers();
  endtask

  // Thousands of cycles without lvl_ready, with a refresh waiting behind
  // the TUs in flight
  task automatic test_backpressure(input string name);
    int split;
    longint headers_before;
    longint words_before;
    logic [31:0] status;

    res_gap_percent = 0;
    rt_gap_percent = 0;
    lvl_stall_percent = 0;
    load_case(name);
    clear_progress();
    start_up();
    split = 1;
    while (split < tu_count - 1 && tu_burst[split + 1] == tu_burst[split]) split++;
    run_tus(0, split - 1, CHANGE_BETWEEN, 1'b0);
    wait_drain();

    lvl_hold = 1'b1;
    headers_before = rt_headers_taken;
    fork
      run_tus(split, tu_count - 1, CHANGE_IN_FLIGHT, 1'b0);
      begin
        for (int i = 0; i < 3000 && rt_headers_taken == headers_before; i++) @(negedge clk);
        clk_cycles(200);
        words_before = rt_words_taken;
        reg_read(REG_STATUS, status);
        check_equal("STATUS.busy with lvl_ held", status[2], 1);
        if (rt_headers_taken > headers_before && rt_words_taken == words_before && rt_valid)
          check_equal("STATUS.refresh_waiting with a refresh waiting", status[1], 1);
        clk_cycles(4000);
        lvl_hold = 1'b0;
      end
    join
    wait_drain();
    check_idle_registers();
  endtask

  // Register map, access rules and error flags
  task automatic test_axi(input string name);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] weight;
    logic [11:0] addresses [$];

    load_case(name);
    clear_progress();
    rst_n = 1'b0;
    aresetn = 1'b0;
    clk_cycles(16);
    aclk_step();
    rst_n = 1'b1;
    aresetn = 1'b1;

    // reset values
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, CTRL_RESET);
    reg_check(REG_LAMBDA, LAMBDA_RESET);
    reg_check(REG_WEIGHT, WEIGHT_RESET);
    reg_check(REG_STATUS, 32'h0000_0000);
    reg_check(REG_ERRORS, 32'h0000_0000);
    reg_check(REG_TU_COUNT, 0);
    reg_check(REG_CAND_COUNT, 0);
    reg_check(REG_REFRESH_COUNT, 0);

    // read-write registers in each write order
    for (int order = 0; order < 3; order++) begin
      value = 32'(random_below(32'h7FFF_FFFF)) ^ 32'hA5C3_0F96;
      axi_write(REG_LAMBDA, value, 4'hF, order, response);
      check_equal("LAMBDA write response", response, OKAY);
      reg_check(REG_LAMBDA, value & 32'h00FF_FFFF);
      axi_write(REG_WEIGHT, ~value, 4'hF, order, response);
      check_equal("RDOQ_WEIGHT write response", response, OKAY);
      reg_check(REG_WEIGHT, ~value & 32'h0000_FFFF);
    end
    weight = ~value & 32'h0000_FFFF;
    reg_write(REG_CTRL, 32'hFFFF_FEFE);
    reg_check(REG_CTRL, 32'h0000_0000);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_CTRL, 32'h0000_0001);

    // byte strobes
    reg_write(REG_LAMBDA, 32'h0012_3456);
    axi_write(REG_LAMBDA, 32'hAABB_CCDD, 4'b0010, ORDER_TOGETHER, response);
    reg_check(REG_LAMBDA, 32'h0012_CC56);
    axi_write(REG_LAMBDA, 32'h1122_3344, 4'b0101, ORDER_ADDRESS_FIRST, response);
    reg_check(REG_LAMBDA, 32'h0022_CC44);
    axi_write(REG_LAMBDA, 32'hFFFF_FFFF, 4'b0000, ORDER_DATA_FIRST, response);
    reg_check(REG_LAMBDA, 32'h0022_CC44);
    axi_write(REG_WEIGHT, 32'h1234_5678, 4'b1110, ORDER_TOGETHER, response);
    weight = (weight & 32'h0000_00FF) | 32'h0000_5600;
    reg_check(REG_WEIGHT, weight);

    // read-only registers keep their values
    addresses = '{REG_ID, REG_STATUS, REG_TU_COUNT, REG_CAND_COUNT, REG_REFRESH_COUNT};
    foreach (addresses[i]) begin
      axi_write(addresses[i], 32'hFFFF_FFFF, 4'hF, random_below(3), response);
      check_equal($sformatf("write response at read-only 0x%03h", addresses[i]), response, OKAY);
    end
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'h0000_0000);
    reg_check(REG_TU_COUNT, 0);
    reg_check(REG_CAND_COUNT, 0);
    reg_check(REG_REFRESH_COUNT, 0);

    // misaligned addresses get SLVERR, inside the map or not, write nothing and read 0
    reg_write(REG_LAMBDA, 32'h0000_0123);
    addresses = '{12'h009, 12'h00A, 12'h00B, 12'h001, 12'h016, 12'h023, 12'h801, 12'hFFF};
    foreach (addresses[i]) begin
      axi_write(addresses[i], 32'h00FF_FFFF, 4'hF, random_below(3), response);
      check_equal($sformatf("write response at 0x%03h", addresses[i]), response, SLVERR);
      axi_read(addresses[i], data, response);
      check_equal($sformatf("read response at 0x%03h", addresses[i]), response, SLVERR);
      check_equal($sformatf("read data at 0x%03h", addresses[i]), data, 0);
    end
    reg_check(REG_LAMBDA, 32'h0000_0123);

    // addresses outside the map get DECERR and read 0
    addresses = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (addresses[i]) begin
      axi_write(addresses[i], 32'hFFFF_FFFF, 4'hF, random_below(3), response);
      check_equal($sformatf("write response at 0x%03h", addresses[i]), response, DECERR);
      axi_read(addresses[i], data, response);
      check_equal($sformatf("read response at 0x%03h", addresses[i]), response, DECERR);
      check_equal($sformatf("read data at 0x%03h", addresses[i]), data, 0);
    end
    reg_check(REG_LAMBDA, 32'h0000_0123);
    reg_check(REG_WEIGHT, weight);
    reg_check(REG_CTRL, 32'h0000_0001);

    // a read behind a write whose address is already in returns the new value
    fork
      begin
        axi_write(REG_LAMBDA, 32'h0000_0777, 4'hF, ORDER_ADDRESS_FIRST, response);
        check_equal("write response with a read waiting", response, OKAY);
      end
      begin
        bit address_in;
        logic [31:0] seen;
        logic [1:0] seen_response;
        address_in = 1'b0;
        for (int i = 0; i < 6 && !address_in; i++) begin
          aclk_step();
          address_in = aw_taken;
        end
        axi_read(REG_LAMBDA, seen, seen_response);
        if (address_in) check_equal("LAMBDA read behind a write in progress", seen, 32'h0000_0777);
        else if (seen != 32'h0000_0123 && seen != 32'h0000_0777)
          fail($sformatf("LAMBDA read beside a write is 0x%0h", seen));
      end
    join

    // writes and reads back to back
    for (int i = 0; i < 6; i++) begin
      value = 32'(random_below(32'h00FF_FFFF));
      axi_write(REG_LAMBDA, value, 4'hF, i % 3, response);
      reg_check(REG_LAMBDA, value);
    end
    shadow_lambda = value[23:0];
    shadow_weight = weight[15:0];
    shadow_rdoq_en = 1'b1;

    // a short burst sets rt_length and leaves the tables incomplete
    rt_offer({1'b0, 32'h8000_0000}, RT_HEADER);
    for (int i = 0; i < 4; i++)
      rt_offer({i == 3, 4'h0, 28'(random_below(32'h0FFF_FFFF))}, i == 3 ? RT_BAD_LAST : RT_ENTRY);
    clk_cycles(20);
    reg_check(REG_ERRORS, 32'h0000_0002);
    reg_check(REG_STATUS, 32'h0000_0000);
    reg_check(REG_REFRESH_COUNT, 0);
    send_burst(tu_burst[0]);
    clk_cycles(20);
    reg_check(REG_STATUS, 32'h0000_0001);
    reg_check(REG_REFRESH_COUNT, 1);

    // the case still runs, with STATUS.busy while a TU is open
    fork
      run_tus(0, tu_count - 1, CHANGE_BETWEEN, 1'b0);
      begin
        wait_started(0, 4);
        reg_read(REG_STATUS, data);
        if (!tu_done[0]) check_equal("STATUS.busy with a TU open", data[2], 1);
      end
    join
    wait_drain();

    // A beat without sop where a TU should start sets res_framing. Right
    // after a reset dispatch is still discarding, so this needs a TU first.
    res_offer({res_mem[0][HEADER_WIDTH+RES_WIDTH-1:RES_WIDTH] & ~(24'd1 << HDR_SOP),
               res_mem[0][RES_WIDTH-1:0]}, -1, 0);
    clk_cycles(20);
    reg_check(REG_ERRORS, 32'h0000_0003);

    // write one to clear
    reg_write(REG_ERRORS, 32'h0000_0004);
    clk_cycles(8);
    reg_check(REG_ERRORS, 32'h0000_0003);
    reg_write(REG_ERRORS, 32'h0000_0001);
    clk_cycles(8);
    reg_check(REG_ERRORS, 32'h0000_0002);
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    clk_cycles(8);
    reg_check(REG_ERRORS, 32'h0000_0000);
    check_idle_registers();
  endtask

  // Framing errors within a TU, after the axi run's case. A candidate
  // boundary without sop closes the TU with the candidates sent so far. A
  // beat with sop inside a candidate is dropped, the cut candidate is filled
  // up and still counts (it cannot beat candidate 0 of a zero TU), and the
  // block discards beats until the next TU starts.
  task automatic test_framing();
    int tu;
    int cut;
    logic [HEADER_WIDTH+RES_WIDTH-1:0] beat;
    logic [31:0] data;

    res_gap_percent = 10;
    lvl_stall_percent = 20;

    // the last candidate of a case TU without its last flag, then a beat without sop
    tu = tu_count - 1;
    write_settings(tu);
    clk_cycles(8);
    for (int index = 0; index < tu_beats[tu]; index++) begin
      beat = res_mem[tu_first_beat[tu] + index];
      beat[RES_WIDTH + HDR_LAST] = 1'b0;
      res_offer(beat, tu, index);
    end
    beat = {24'h00_7FFF, 128'(random_state)};
    beat[RES_WIDTH + HDR_SOP] = 1'b0;
    res_offer(beat, -1, 0);
    wait_drain();
    reg_check(REG_ERRORS, 32'h0000_0001);
    reg_write(REG_ERRORS, 32'h0000_0001);

    // candidate 1 of a zero TU cut after three of its eight beats
    cut = make_zero_tu(1, 2);
    write_settings(cut);
    clk_cycles(8);
    for (int index = 0; index < 11; index++) begin
      beat = res_mem[tu_first_beat[cut] + index];
      if (index >= 8) beat[RES_WIDTH-1:0] = {4{32'(random_below(32'h7FFF_FFFF))}};
      res_offer(beat, cut, index);
    end
    res_offer({zero_header(1, 0, 1'b0, 8'h55), {RES_WIDTH{1'b0}}}, -1, 0);
    res_offer({24'h00_0000, {RES_WIDTH{1'b1}}}, -1, 0);
    res_offer({zero_header(1, 2, 1'b1, 8'h56), {RES_WIDTH{1'b0}}}, -1, 0);
    wait_drain();
    reg_check(REG_ERRORS, 32'h0000_0001);

    // the next TU is taken whole
    tu = 0;
    write_settings(tu);
    clk_cycles(8);
    send_tu(tu);
    wait_drain();
    reg_read(REG_ERRORS, data);
    check_equal("ERRORS after a TU following the framing errors", data, 32'h0000_0001);
    reg_write(REG_ERRORS, 32'h0000_0001);
    clk_cycles(8);
    check_idle_registers();
  endtask

  // Event counters and count_clear
  task automatic test_counters(input string name);
    int half;
    logic [31:0] data;
    int done_window;
    int candidates_window;

    res_gap_percent = 30;
    rt_gap_percent = 0;
    lvl_stall_percent = 30;
    load_case(name);
    clear_progress();
    start_up();
    half = tu_count / 2;
    run_tus(0, half - 1, CHANGE_BETWEEN, 1'b0);
    wait_drain();
    check_idle_registers();

    // one clear while idle
    reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, shadow_rdoq_en});
    clk_cycles(8);
    tus_done_count = 0;
    candidates_count = 0;
    refreshes_count = 0;
    reg_check(REG_CTRL, {31'd0, shadow_rdoq_en});
    reg_check(REG_TU_COUNT, 0);
    reg_check(REG_CAND_COUNT, 0);
    reg_check(REG_REFRESH_COUNT, 0);

    // A clear during traffic acts once, somewhere between the start of the
    // write and a few cycles after its response, so the counts afterwards
    // lie between the events after those two moments.
    done_window = 0;
    candidates_window = 0;
    fork
      run_tus(half, tu_count - 1, CHANGE_BETWEEN, 1'b0);
      begin
        to_falling_edge();
        while (tus_done_count < 2) @(negedge clk);
        tus_done_count = 0;
        candidates_count = 0;
        reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, shadow_rdoq_en});
        clk_cycles(8);
        done_window = tus_done_count;
        candidates_window = candidates_count;
      end
    join
    wait_drain();
    reg_read(REG_TU_COUNT, data);
    if (data > tus_done_count || data < tus_done_count - done_window)
      fail($sformatf("TU_COUNT after a clear in traffic is %0d, outside %0d to %0d",
                     data, tus_done_count - done_window, tus_done_count));
    reg_read(REG_CAND_COUNT, data);
    if (data > candidates_count || data < candidates_count - candidates_window)
      fail($sformatf("CAND_COUNT after a clear in traffic is %0d, outside %0d to %0d",
                     data, candidates_count - candidates_window, candidates_count));
    reg_check(REG_REFRESH_COUNT, 0);
    reg_check(REG_ERRORS, 32'h0000_0000);
  endtask

  // rst_n alone, at several words of a refresh burst and within a candidate,
  // while the entropy-coder and prediction-engine models carry on
  task automatic test_clk_reset(input string name);
    int cut_words [$];
    int tu;
    int burst;

    res_gap_percent = 0;
    rt_gap_percent = 0;
    lvl_stall_percent = 10;
    load_case(name);
    clear_progress();
    start_up();
    run_tus(0, 1, CHANGE_BETWEEN, 1'b0);
    tu = 2;

    // The burst for the next TU is cut at a word. Its tail is offered from
    // the first cycle after the reset and must be discarded, and res_ stays
    // closed until a complete burst has landed.
    cut_words = '{0, 1, 40, 64, 65, 127, 128};
    foreach (cut_words[i]) begin
      longint target;
      if (tu + 1 >= tu_count) break;
      burst = tu_burst[tu + 1];
      if (settings_differ(tu)) begin
        write_settings(tu);
        clk_cycles(8);
      end
      fork
        send_tu(tu);
        begin
          wait_started(tu, 0);
          target = rt_words_taken + cut_words[i] + 1;
          fork
            send_burst_words(burst, 0, REFRESH_WORDS - 1);
            begin
              while (rt_words_taken < target) @(negedge clk);
              pulse_clk_reset(10);
            end
          join
          fork
            reg_check(REG_TU_COUNT, 0);
            clk_cycles(60);
          join
          if (res_ready) fail("res_ready high after the tail of a cut burst");
          send_burst(burst);
        end
      join
      run_tus(tu + 1, tu + 1, CHANGE_BETWEEN, 1'b0);
      wait_drain();
      tu += 2;
    end

    // Resets while words wait on lvl_. The words are dropped, and lvl_valid
    // is low from the cycle in which the reset reaches the winner buffer.
    // Before each reset a TU is streamed with lvl_ready low for one cycle at
    // word 1 or 2, so the queue behind lvl_ has taken an odd number of words
    // since the reset before at least once.
    lvl_stall_percent = 0;
    for (int round = 0; round < 4 && tu + 1 < tu_count; round++) begin
      if (settings_differ(tu)) begin
        write_settings(tu);
        clk_cycles(8);
      end
      fork
        send_tu(tu);
        begin
          to_falling_edge();
          while (level_tu != tu || level_word != 1 + round % 2) @(negedge clk);
          lvl_hold = 1'b1;
          @(negedge clk);
          lvl_hold = 1'b0;
        end
      join
      wait_drain();

      if (settings_differ(tu + 1)) begin
        write_settings(tu + 1);
        clk_cycles(8);
      end
      lvl_hold = 1'b1;
      send_tu(tu + 1);
      to_falling_edge();
      while (!lvl_valid) @(negedge clk);
      clk_cycles(16);
      pulse_clk_reset(8);
      clk_cycles(8);
      lvl_hold = 1'b0;
      send_burst(tu_burst[tu + 1]);
      tu += 2;
    end
    lvl_stall_percent = 10;

    // A reset within a candidate. The rest of the TU is offered once the
    // refresh has landed and must be discarded.
    for (int offset = 1; offset < 16 && tu + 1 < tu_count; offset += 5) begin
      if (settings_differ(tu)) begin
        write_settings(tu);
        clk_cycles(8);
      end
      fork
        send_tu(tu);
        begin
          wait_started(tu, offset);

          // an AXI read in progress completes, and the aclk registers keep their values
          fork
            pulse_clk_reset(8);
            reg_check(REG_LAMBDA, {8'h00, shadow_lambda});
          join
          fork
            reg_check(REG_CAND_COUNT, 0);
            send_burst(tu_burst[tu + 1]);
          join
        end
      join
      run_tus(tu + 1, tu + 1, CHANGE_BETWEEN, 1'b0);
      wait_drain();
      tu += 2;
    end
    wait_drain();

    // the interface leaves open whether the discard after a reset flags res_framing
    check_idle_registers(32'h0000_0001);
  endtask

  // Run selection

  initial begin
    string test;
    string name;
    int seed;

    if (!$value$plusargs("test=%s", test)) test = "sizes";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    ready_state = 32'h1B87_3593 ^ (32'(seed) * 32'h85EB_CA6B);
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("cases=%s", case_folder));
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    if ($value$plusargs("case=%s", name)) test_cases('{name});
    else begin
      case (test)
        "sizes": begin
          test_cases('{"sizes", "single", "junk"});
          test_lane_spread();
        end
        "ties": test_cases('{"ties", "many", "levelties"});
        "groups": test_cases('{"groups", "neighbours"});
        "settings": test_cases('{"cfg", "nordoq", "qpsweep", "extremes"});
        "workload": test_workload("workload8", "cycles_per_8x8", 16 * ((24 + MULTIPLIERS - 1) / MULTIPLIERS));
        "kept4x4": test_workload("workload4", "cycles_per_4x4", 0);
        "sustained": test_workload("sustained8", "cycles_per_8x8_tu16", 16 * ((24 + MULTIPLIERS - 1) / MULTIPLIERS), 1'b0);
        "refresh": begin
          test_refresh("refresh");
          test_refresh_faults();
        end
        "aresetn": test_axi_reset("axireset");
        "backpressure": test_backpressure("refresh");
        "axi": begin
          test_axi("single");
          test_framing();
        end
        "counters": test_counters("many");
        "rst_n": test_clk_reset("qpsweep");
        default: fail($sformatf("unknown test %s", test));
      endcase
    end

    if (expect_queue.size() != 0 || level_tu >= 0) fail("TUs still open at the end of the run");
    $display("%0d TUs checked in %0d clk cycles", tus_checked, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
