`timescale 1ns / 1ps

// Testbench of one lane alone, against the reference model's cases
module rdo_lane_tb;
  import rdo_pkg::*;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_CANDIDATES = 64;
  localparam int MAX_EXP_LINES = 4096;

  // level buffer bounds
  localparam int HELD_LIMIT = 16;
  localparam int UNCOSTED_LIMIT = 8;
  localparam int RING_WORDS = 512;

  // A first beat takes this many cycles to show in cand_ready, as for the
  // top's dispatch.
  localparam int READY_BLIND = 7;

  // clock
  real period_ns = 0.909;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // design under test
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic cand_valid = 1'b0;
  logic [3:0] cand_ready;
  logic [RES_WIDTH-1:0] cand_data = '0;
  logic [LANE_HEADER_WIDTH-1:0] cand_header = '0;
  logic cand_last = 1'b0;
  logic [LAMBDA_WIDTH-1:0] cfg_lambda = '0;
  logic [WEIGHT_WIDTH-1:0] cfg_weight = '0;
  logic cfg_rdoq_en = 1'b0;
  logic rtw_valid = 1'b0;
  logic rtw_table = 1'b0;
  logic [5:0] rtw_addr = '0;
  logic [RATE_ENTRY_WIDTH-1:0] rtw_data = '0;
  logic cost_valid;
  logic cost_ready = 1'b0;
  logic [COST_WIDTH-1:0] cost_value;
  logic [3:0] cost_candidate;
  logic cost_slot;
  logic lvl_req_valid = 1'b0;
  logic lvl_req_keep = 1'b0;
  logic lvl_valid;
  logic lvl_ready = 1'b0;
  logic [LEVEL_WIDTH-1:0] lvl_data;
  logic lvl_last;
  logic stat_idle;
  logic stat_rdoq_idle;
  logic stat_error;

  rdo_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .cand_header    (cand_header),
    .cand_last      (cand_last),
    .cfg_lambda     (cfg_lambda),
    .cfg_weight     (cfg_weight),
    .cfg_rdoq_en    (cfg_rdoq_en),
    .rtw_valid      (rtw_valid),
    .rtw_table      (rtw_table),
    .rtw_addr       (rtw_addr),
    .rtw_data       (rtw_data),
    .cost_valid     (cost_valid),
    .cost_ready     (cost_ready),
    .cost_value     (cost_value),
    .cost_candidate (cost_candidate),
    .cost_slot      (cost_slot),
    .lvl_req_valid  (lvl_req_valid),
    .lvl_req_keep   (lvl_req_keep),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .lvl_last       (lvl_last),
    .stat_idle      (stat_idle),
    .stat_rdoq_idle (stat_rdoq_idle),
    .stat_error     (stat_error)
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

  // The rest of a run means nothing once the lane's room differs from the
  // specification, so the run stops there.
  function automatic void stop(input string message);
    $display("BENCH FAIL at clk cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // own xorshift generator, as in the top's testbench
  logic [31:0] random_state = 32'h2545_F491;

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

  // Case files from model/gen_cases.py, one candidate a TU

  logic [HEADER_WIDTH+RES_WIDTH-1:0] res_mem [MAX_BEATS];
  logic [32:0] rt_mem [REFRESH_WORDS];
  logic [63:0] exp_mem [MAX_EXP_LINES];
  logic [55:0] cfg_mem [MAX_CANDIDATES];
  logic [127:0] length_mem [1];

  string case_folder = "tests/cases";
  int candidate_count = 0;
  int first_beat [MAX_CANDIDATES];
  int beat_count [MAX_CANDIDATES];
  int size_of [MAX_CANDIDATES];
  int exp_line [MAX_CANDIDATES];
  logic slot_of [MAX_CANDIDATES];

  function automatic int block_words(input int size);
    return 4 << (2 * size);
  endfunction

  task automatic load_case(input string name);
    int beat;
    int line;
    logic [HEADER_WIDTH-1:0] header;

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

    beat = 0;
    line = 0;
    while (beat < MAX_BEATS && res_mem[beat] != '1 && candidate_count < MAX_CANDIDATES) begin
      header = res_mem[beat][HEADER_WIDTH+RES_WIDTH-1:RES_WIDTH];
      if (!header[HDR_SOP] || !header[HDR_LAST] || header[HDR_CAND+:4] != 4'd0) begin
        stop($sformatf("%s: beat %0d does not start a TU of one candidate", name, beat));
      end
      first_beat[candidate_count] = beat;
      size_of[candidate_count] = int'(header[HDR_SIZE+:2]);
      beat_count[candidate_count] = 2 << (2 * size_of[candidate_count]);
      exp_line[candidate_count] = line;
      slot_of[candidate_count] = 1'(random_below(2));
      beat += beat_count[candidate_count];
      line += 1 + block_words(size_of[candidate_count]);
      candidate_count++;
    end

    if (candidate_count != int'(length_mem[0][127:96]) || beat != int'(length_mem[0][95:64])
        || int'(length_mem[0][63:32]) != REFRESH_WORDS || line != int'(length_mem[0][31:0])) begin
      stop($sformatf("%s: the case files do not agree with %s.len.hex", name, name));
    end
    $display("case %s: %0d candidates", name, candidate_count);
  endtask

  // Lane traffic. One process at the falling edge samples every output and
  // then drives every input, so the monitors and drivers never race. Ready is
  // registered in the lane, so an item shown in one cycle is taken when ready
  // was high in the cycle before.

  bit costs_flow = 1'b0;
  int cost_ready_percent = 70;
  int lvl_ready_percent = 80;
  bit lvl_hold = 1'b0;
  bit prompt_requests = 1'b0;
  int request_budget = 0;
  int keep_percent = 50;

  int send_target = 0;
  int sent = 0;
  int beat_index = 0;
  bit sending = 1'b0;
  int blind = 0;

  int taken = 0;
  int decided = 0;
  int freed = 0;
  int request_gap = 0;
  int kept_queue [$];
  int level_word = 0;
  longint last_cost_cycle = 0;
  longint last_free_cycle = 0;
  longint longest_free_to_cost = 0;
  bit cost_ready_before = 1'b0;
  bit lvl_ready_before = 1'b0;
  bit reset_done = 1'b0;

  function automatic void take_cost();
    logic [63:0] line;
    if (taken >= sent) begin
      fail($sformatf("cost %0d with only %0d candidates sent", taken, sent));
      return;
    end
    line = exp_mem[exp_line[taken]];
    if (cost_value != line[39:8]) begin
      fail($sformatf("cost of candidate %0d is 0x%08h, expected 0x%08h", taken, cost_value, line[39:8]));
    end
    if (cost_candidate != 4'(taken) || cost_slot != slot_of[taken]) begin
      fail($sformatf("cost of candidate %0d is labelled candidate %0d slot %0d, expected %0d slot %0d",
                     taken, cost_candidate, cost_slot, taken % 16, slot_of[taken]));
    end
    last_cost_cycle = cycle;
    taken++;
  endfunction

  function automatic void take_level();
    int candidate;
    logic [63:0] wanted;
    if (kept_queue.size() == 0) begin
      fail("level word with no keep requested");
      return;
    end
    candidate = kept_queue[0];
    wanted = exp_mem[exp_line[candidate] + 1 + level_word];
    if (lvl_data != wanted) begin
      fail($sformatf("candidate %0d level word %0d is %h, expected %h", candidate, level_word, lvl_data, wanted));
    end
    level_word++;
    if (lvl_last != (level_word == block_words(size_of[candidate]))) begin
      fail($sformatf("candidate %0d level word %0d has lvl_last %0b", candidate, level_word - 1, lvl_last));
    end
    if (level_word == block_words(size_of[candidate])) begin
      void'(kept_queue.pop_front());
      level_word = 0;
      freed++;
      last_free_cycle = cycle;
    end
  endfunction

  function automatic void drive_candidate();
    int beat;
    logic [HEADER_WIDTH-1:0] header;
    logic [55:0] settings;

    cand_valid = 1'b0;
    cand_last = 1'b0;
    if (blind > 0) blind--;
    if (!sending && sent < send_target && blind == 0 && cand_ready[size_of[sent]]) begin
      sending = 1'b1;
      beat_index = 0;
      blind = READY_BLIND;
    end
    if (!sending) return;

    beat = first_beat[sent] + beat_index;
    header = res_mem[beat][HEADER_WIDTH+RES_WIDTH-1:RES_WIDTH];
    cand_valid = 1'b1;
    cand_data = res_mem[beat][RES_WIDTH-1:0];
    cand_last = (beat_index == beat_count[sent] - 1);
    if (beat_index == 0) begin
      settings = cfg_mem[sent];
      cand_header = {slot_of[sent], 4'(sent), header[HDR_CAND-1:0]};
      cfg_lambda = settings[23:0];
      cfg_weight = settings[39:24];
      cfg_rdoq_en = settings[40];
    end
    beat_index++;
    if (cand_last) begin
      sending = 1'b0;
      sent++;
    end
  endfunction

  function automatic void drive_request();
    lvl_req_valid = 1'b0;
    if (request_gap > 0) begin
      request_gap--;
      return;
    end
    if (decided < taken && (prompt_requests || request_budget > 0)) begin
      lvl_req_valid = 1'b1;
      lvl_req_keep = (random_below(100) < keep_percent);
      if (lvl_req_keep) begin
        kept_queue.push_back(decided);
      end else begin
        freed++;
        last_free_cycle = cycle;
      end
      decided++;
      if (!prompt_requests) request_budget--;
      request_gap = random_below(4);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;

    if (reset_done) begin
      if (cost_valid && cost_ready_before) take_cost();
      if (lvl_valid && lvl_ready_before) take_level();
      if (stat_error) fail("stat_error pulsed");
    end

    cost_ready = reset_done && costs_flow && random_below(100) < cost_ready_percent;
    lvl_ready = reset_done && !lvl_hold && random_below(100) < lvl_ready_percent;
    cost_ready_before = cost_ready;
    lvl_ready_before = lvl_ready;
    if (reset_done) begin
      drive_candidate();
      drive_request();
    end
  end

  // Room as the specification gives it: candidates start RDOQ in order while
  // fewer than 16 are held, the ring has the block's words free, and fewer
  // than 8 have no cost taken. A keep frees its candidate once its last word
  // has been read, and the bench counts it when that word is taken.

  int admitted = 0;

  function automatic int held_words(input int started);
    int words = 0;
    for (int candidate = freed; candidate < started; candidate++) words += block_words(size_of[candidate]);
    return words;
  endfunction

  function automatic void predict();
    while (admitted < sent
           && admitted - freed < HELD_LIMIT
           && RING_WORDS - held_words(admitted) >= block_words(size_of[admitted])
           && (costs_flow || admitted - taken < UNCOSTED_LIMIT)) begin
      admitted++;
    end
  endfunction

  function automatic string holding(input int started);
    return $sformatf("%0d candidates held in %0d of %0d words, %0d of them without a cost taken",
                     started - freed, held_words(started), RING_WORDS, started - taken);
  endfunction

  function automatic string size_name(input int candidate);
    return $sformatf("%0dx%0d", 4 << size_of[candidate], 4 << size_of[candidate]);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Several times the longest that the lane needs in a passing run:
  // settle_limit for a step, quiet_window from a free to the next cost
  int settle_limit = 5000;
  int quiet_window = 800;

  // A settled lane has priced every candidate that the room rule lets in and
  // no other: the costs of those have come out, and RDOQ is idle exactly when
  // no sent candidate is left waiting. The run stops on a difference.
  task automatic settle(input string step);
    longint start;
    start = cycle;
    while (sending || sent < send_target) begin
      cycles(1);
      if (cycle - start > settle_limit) begin
        stop($sformatf("%s: candidate %0d still waits for cand_ready[%0d] after %0d cycles, with %s",
                       step, sent, size_of[sent], settle_limit, holding(taken)));
      end
    end
    predict();

    if (costs_flow) begin
      while (taken < admitted) begin
        cycles(1);
        if (cycle - start > settle_limit) begin
          stop($sformatf("%s: %0d costs after %0d cycles, expected %0d. With %s, the lane shows no room for candidate %0d (%s), where the specification gives room",
                         step, taken, settle_limit, admitted, holding(taken), taken, size_name(taken)));
        end
      end
    end

    if (admitted == sent) begin
      cycles(4);
      while (!stat_rdoq_idle) begin
        cycles(1);
        if (cycle - start > settle_limit) begin
          stop($sformatf("%s: stat_rdoq_idle still low after %0d cycles, though with %s every candidate sent has room",
                         step, settle_limit, holding(admitted)));
        end
      end
    end else begin
      // A 32x32 candidate spends about 6,200 cycles in the forward transform
      // before RDOQ could take it, so its window is longer.
      cycles(quiet_window + (size_of[admitted] == 3 ? 10000 : 0));
      if (taken > admitted) begin
        stop($sformatf("%s: cost of candidate %0d came out, though with %s the specification gives it no room",
                       step, admitted, holding(admitted)));
      end
      if (stat_rdoq_idle) begin
        stop($sformatf("%s: stat_rdoq_idle is high, so candidate %0d has passed RDOQ, though with %s the specification gives it no room",
                       step, admitted, holding(admitted)));
      end
      if (costs_flow && taken != admitted) begin
        stop($sformatf("%s: %0d costs, expected %0d", step, taken, admitted));
      end
    end
    $display("%s: %s, %0d sent, cycle %0d", step, holding(admitted), sent, cycle);
  endtask

  task automatic send(input int count, input string step);
    send_target = sent + count;
    settle(step);
  endtask

  // One request at a time, each settled once its candidate is freed
  task automatic free(input int count, input int keep, input string step);
    longint start;
    int costs_before;
    for (int round = 0; round < count; round++) begin
      keep_percent = keep;
      request_budget = 1;
      start = cycle;
      while (request_budget > 0 || kept_queue.size() != 0) begin
        cycles(1);
        if (cycle - start > settle_limit) stop($sformatf("%s: level words still due after %0d cycles", step, settle_limit));
      end
      costs_before = taken;
      settle(step);
      if (taken > costs_before && last_cost_cycle - last_free_cycle > longest_free_to_cost) begin
        longest_free_to_cost = last_cost_cycle - last_free_cycle;
      end
    end
    keep_percent = 50;
  endtask

  // A keep at 16 held, with lvl_ready low for a while: the record is freed
  // only when its last word has been read, so nothing new may start before.
  task automatic free_stalled(input string step);
    lvl_hold = 1'b1;
    keep_percent = 100;
    request_budget = 1;
    cycles(quiet_window);
    if (taken != admitted) begin
      stop($sformatf("%s: %0d costs while a kept candidate waits on lvl_ready, expected %0d", step, taken, admitted));
    end
    lvl_hold = 1'b0;
    while (kept_queue.size() != 0) cycles(1);
    keep_percent = 50;
    settle(step);
  endtask

  // Requests for every cost as it comes, as the top's decision gives them
  task automatic drain(input string step);
    longint start;
    costs_flow = 1'b1;
    prompt_requests = 1'b1;
    start = cycle;
    while (sending || sent < send_target || decided < sent || kept_queue.size() != 0 || !stat_idle) begin
      cycles(1);
      if (cycle - start > settle_limit) begin
        stop($sformatf("%s: not idle after %0d cycles: %0d sent, %0d costs, %0d requests, %0d keeps streaming",
                       step, settle_limit, sent, taken, decided, kept_queue.size()));
      end
    end
    prompt_requests = 1'b0;
    admitted = sent;
    $display("%s: idle with %0d candidates priced at cycle %0d", step, taken, cycle);
  endtask

  // Reset and rate tables

  task automatic start_up();
    rst_n = 1'b0;
    cycles(8);
    if (cand_ready != '0 || cost_valid || lvl_valid) begin
      fail($sformatf("cand_ready %b, cost_valid %b, lvl_valid %b in reset", cand_ready, cost_valid, lvl_valid));
    end
    rst_n = 1'b1;
    cycles(LANE_RESET_STAGES + 4);
    if (!stat_idle || !stat_rdoq_idle) fail("lane not idle after reset");
    reset_done = 1'b1;

    // The top's loader writes the tables only while the lane's RDOQ is idle,
    // one entry a cycle, in burst order.
    for (int index = 0; index < REFRESH_WORDS - 1; index++) begin
      rtw_valid = 1'b1;
      rtw_table = index[6];
      rtw_addr = index[5:0];
      rtw_data = rt_mem[1 + index][RATE_ENTRY_WIDTH-1:0];
      cycles(1);
      if (!stat_rdoq_idle) fail("stat_rdoq_idle low while the rate tables are written");
    end
    rtw_valid = 1'b0;
    cycles(4);
  endtask

  // Runs

  task automatic test_count();
    load_case("lanecount");
    start_up();

    // costs held back: eight candidates start, the ninth waits
    costs_flow = 1'b0;
    send(8, "costs held, 8 sent");
    send(1, "costs held, 9 sent");
    drain("costs taken");

    // levels held back: sixteen candidates start, the seventeenth waits
    costs_flow = 1'b1;
    send(17, "requests held, 17 sent");
    free(1, 0, "one drop");
    send(1, "one more sent");
    free(1, 100, "one keep");
    send(1, "one more sent");
    free_stalled("keep with lvl_ready held low");
    send(1, "one more sent");
    free(2, 50, "two requests");
    drain("requests given");
  endtask

  task automatic test_words();
    load_case("lanewords");
    settle_limit = 30000;
    quiet_window = 2500;
    start_up();
    costs_flow = 1'b1;

    // six 16x16 and eight 8x8 fill the 512 words
    send(14, "ring filled");
    send(1, "4x4 sent to a full ring");
    free(1, 0, "16x16 dropped");
    send(1, "16x16 sent with 60 words free");
    free(1, 100, "16x16 kept");
    send(3, "8x8 and two 4x4 sent");
    free(1, 50, "one request");
    send(2, "two 8x8 sent");
    drain("requests given");

    // five 16x16 leave 192 words, one fewer leaves exactly the 256 of a 32x32
    send(5, "five 16x16 sent");
    send(1, "32x32 sent with 192 words free");
    free(1, 50, "16x16 freed");
    drain("requests given");
  endtask

  // Watchdog

  longint cycle_limit = 200000;

  initial begin
    forever begin
      @(negedge clk);
      if (cycle > cycle_limit) stop($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
    end
  end

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test)) test = "count";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'($value$plusargs("cases=%s", case_folder));
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    if (test == "count") test_count();
    else if (test == "words") test_words();
    else stop($sformatf("unknown test %s", test));

    if (!stat_idle || kept_queue.size() != 0) fail("lane not idle at the end of the run");
    $display("%0d candidates checked in %0d clk cycles, longest from a free to the next cost %0d cycles",
             taken, cycle, longest_free_to_cost);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
