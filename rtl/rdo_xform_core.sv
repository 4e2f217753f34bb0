// Partial-butterfly transform engine shared by the forward and inverse units.
// Each pass of a block is cut into loads of N words that fill one of two
// buffer slots with four input vectors, either four rows read whole or four
// columns gathered from N words. The MACs run one transform after another
// from a held term vector while the next vector is loaded and, in the forward
// engine, butterflied. Results are collected per word in one small queue per
// macro and written back in place, or in the inverse second pass sent out.
module rdo_xform_core
  import rdo_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // blocks waiting for each pass
  input  logic                  first_valid,
  input  logic            [6:0] first_base,
  input  logic            [1:0] first_size,
  input  logic                  first_dst,
  output logic                  first_start,
  output logic                  first_done,
  input  logic                  first_running,
  input  logic            [1:0] first_done_size,
  input  logic                  second_valid,
  input  logic            [6:0] second_base,
  input  logic            [1:0] second_size,
  input  logic                  second_dst,
  output logic                  second_start,
  output logic                  second_done,
  input  logic                  second_running,
  input  logic            [1:0] second_done_size,

  // read ports of the pair
  input  logic            [1:0] read_blocked,
  output logic            [1:0] read_en,
  output logic       [1:0][6:0] read_addr,
  input  logic      [1:0][63:0] read_data,

  // write ports of the pair
  input  logic            [1:0] write_blocked,
  output logic            [1:0] write_en,
  output logic       [1:0][6:0] write_addr,
  output logic      [1:0][63:0] write_data,

  // inverse second pass results, four samples a word
  output logic                  result_valid,
  output logic           [63:0] result_data,
  output logic                  result_end
);

  localparam int TERM_WIDTH = INVERSE ? 16 : 20;
  localparam int ACC_WIDTH = 28;
  localparam int BUTTERFLY_WIDTH = INVERSE ? ACC_WIDTH : TERM_WIDTH;
  // Result words a macro. At MULTIPLIERS = 6 the forward engine's
  // write-back waits up to eight cycles while a candidate's beats are
  // written, and four words a macro stop its MACs for about 1.5 cycles a
  // block, so it holds eight.
  localparam int QUEUE_DEPTH = (!INVERSE && MULTIPLIERS == 6) ? 8 : 4;
  localparam int QW = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_ENTRIES = 2 * QUEUE_DEPTH;
  // the smallest inverse shift is 7, which leaves this many bits
  localparam int SHIFTED_WIDTH = ACC_WIDTH - 7;

  typedef struct packed {
    logic       kind;
    logic [1:0] size;
    logic       dst;
    logic [6:0] base;
    logic [2:0] load;
  } load_t;

  typedef struct packed {
    load_t      source;
    logic [1:0] vector;
  } transform_t;

  typedef struct packed {
    transform_t transform;
    logic       bank;
    logic [QW-1:0] start0;
    logic [QW-1:0] start1;
  } issued_t;

  // words of one pass (N*N/8) in each macro
  function automatic logic [7:0] pass_words(input logic [1:0] size);
    return 8'd2 << (2 * size);
  endfunction

  // The second pass of the older block and the first pass of the newer one
  // take turns, so the multipliers stay busy across blocks.

  logic  pass_active;
  load_t pass_info;
  logic  last_kind;
  logic  choose_second;

  assign choose_second = second_valid && (!last_kind || !first_valid);
  assign first_start = !pass_active && first_valid && !choose_second;
  assign second_start = !pass_active && choose_second;

  // load sequencing
  logic       load_active;
  load_t      load_info;
  logic       load_slot;
  logic [3:0] load_pair;
  logic [1:0] load_issued;
  logic       fill_pointer;
  logic [1:0] slot_busy;
  logic [1:0] slot_full;
  load_t      slot_info [2];
  logic       load_wide;
  logic       load_begin;
  logic       pass_end;

  assign load_wide = (pass_info.size == 2'd3);
  assign load_begin = pass_active && !load_active
                      && (load_wide ? (slot_busy == 2'b00) : !slot_busy[fill_pointer]);
  assign pass_end = (pass_info.load == 3'((4'd1 << pass_info.size) - 4'd1));

  // words of the current pair
  logic       word_macro    [2];
  logic [6:0] word_addr     [2];
  logic [1:0] word_vector   [2];
  logic [4:0] word_position [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [4:0] u;
      logic [4:0] row;
      logic [2:0] column;
      logic [7:0] index;
      logic [1:0] vector;
      u = {load_pair, 1'(w)};
      if (!load_info.kind) begin
        vector = 2'(u >> load_info.size);
        column = 3'(u & 5'((5'd1 << load_info.size) - 5'd1));
        row = {load_info.load, 2'b00} + 5'(vector);
        word_position[w] = {column, 2'b00} | {load_slot, 4'd0};
      end else begin
        vector = 2'd0;
        column = load_info.load;
        row = u;
        word_position[w] = row | {load_slot, 4'd0};
      end
      word_vector[w] = vector;
      index = (8'(row) << load_info.size) + 8'(column);
      word_addr[w] = load_info.base + index[7:1];
      word_macro[w] = row[0] ^ column[0] ^ ((load_info.size != 2'd0) && row[3'(load_info.size)]);
    end
  end

  // one read on each macro a cycle, whichever word of the pair it holds
  logic [1:0] issue_word;
  logic [1:0] issued_now;
  logic       pair_done;
  logic       load_end;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      issue_word[m] = (word_macro[0] == 1'(m)) ? 1'b0 : 1'b1;
      read_en[m] = load_active && !load_issued[issue_word[m]] && !read_blocked[m];
      read_addr[m] = word_addr[issue_word[m]];
    end
    issued_now[0] = read_en[word_macro[0]];
    issued_now[1] = read_en[word_macro[1]];
    pair_done = load_active && ((load_issued | issued_now) == 2'b11);
    load_end = pair_done && (load_pair == 4'((5'd2 << load_info.size) - 5'd1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      last_kind <= 1'b1;
      load_active <= 1'b0;
    end else begin
      if (first_start || second_start) begin
        pass_active <= 1'b1;
        last_kind <= second_start;
      end else if (load_begin && pass_end) begin
        pass_active <= 1'b0;
      end
      if (load_begin) begin
        load_active <= 1'b1;
      end else if (load_end) begin
        load_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_start || second_start) begin
      pass_info.kind <= second_start;
      pass_info.size <= second_start ? second_size : first_size;
      pass_info.dst <= second_start ? second_dst : first_dst;
      pass_info.base <= second_start ? second_base : first_base;
      pass_info.load <= '0;
    end else if (load_begin) begin
      pass_info.load <= pass_info.load + 3'd1;
    end
    if (load_begin) begin
      load_info <= pass_info;
      load_slot <= load_wide ? 1'b0 : fill_pointer;
      load_pair <= '0;
      load_issued <= '0;
    end else if (pair_done) begin
      load_pair <= load_pair + 4'd1;
      load_issued <= '0;
    end else begin
      load_issued <= load_issued | issued_now;
    end
  end

  // Read data lands in the buffer the cycle after the read. The two words of
  // a pair are always in different macros, so we follow them by word.
  logic [1:0]       land_valid;
  logic [1:0]       land_last;
  logic             land_kind;
  logic             land_slot;
  logic [1:0]       land_word;
  logic             land_swap;
  logic [1:0]       land_vector   [2];
  logic [4:0]       land_position [2];
  logic [1:0][63:0] land_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= '0;
      land_word <= '0;
    end else begin
      land_valid <= read_en;
      land_word <= issued_now;
    end
    land_last <= {2{load_end}} & read_en;
    land_kind <= load_info.kind;
    land_slot <= load_slot;
    land_swap <= word_macro[0];
    for (int w = 0; w < 2; w++) begin
      land_vector[w] <= word_vector[w];
      land_position[w] <= word_position[w];
    end
  end

  assign land_data[0] = read_data[land_swap];
  assign land_data[1] = read_data[!land_swap];

  // input buffer: four vectors of 32 samples, two slots of 16 below 32 points
  logic [15:0] buffer [4][32];

  // A row word fills four positions of one vector, and a column word one
  // position of all four vectors. Row words of group g come from word g % 2
  // of the pair, except at 4x4 where the vector picks the word.
  logic row_hit    [2][4][8];
  logic column_hit [2][32];

  for (genvar w = 0; w < 2; w++) begin : g_hit
    for (genvar v = 0; v < 4; v++) begin : g_row
      for (genvar g = 0; g < 8; g++) begin : g_group
        assign row_hit[w][v][g] = land_word[w] && !land_kind && (land_vector[w] == 2'(v))
                                  && (land_position[w][4:2] == 3'(g));
      end
    end
    for (genvar p = 0; p < 32; p++) begin : g_column
      assign column_hit[w][p] = land_word[w] && land_kind && (land_position[w] == 5'(p));
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_vector
    for (genvar p = 0; p < 32; p++) begin : g_entry
      always_ff @(posedge clk) begin
        if (column_hit[p % 2][p]) begin
          buffer[v][p] <= land_data[p % 2][16*v +: 16];
        end else if (row_hit[(p / 4) % 2][v][p / 4]) begin
          buffer[v][p] <= land_data[(p / 4) % 2][16*(p % 4) +: 16];
        end else if ((p / 4) % 4 == 0 && v % 2 == 1 && row_hit[1][v][p / 4]) begin
          buffer[v][p] <= land_data[1][16*(p % 4) +: 16];
        end
      end
    end
  end

  // vectors leave the slots in order
  logic                       consume_pointer;
  logic [1:0]                 consume_vector;
  logic                       consume_ready;
  logic                       consume;
  load_t                      consume_info;
  logic [31:0][15:0]          consumed;

  assign consume_ready = slot_full[consume_pointer];
  assign consume_info = slot_info[consume_pointer];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      consumed[p] = buffer[consume_vector][(p < 16 && consume_pointer) ? p + 16 : p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      consume_pointer <= 1'b0;
      consume_vector <= '0;
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      if (load_begin) begin
        if (load_wide) begin
          slot_busy <= 2'b11;
          fill_pointer <= 1'b0;
          consume_pointer <= 1'b0;
        end else begin
          slot_busy[fill_pointer] <= 1'b1;
          fill_pointer <= !fill_pointer;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (land_valid[m] && land_last[m]) slot_full[land_slot] <= 1'b1;
      end
      if (consume) begin
        consume_vector <= consume_vector + 2'd1;
        if (consume_vector == 2'd3) begin
          slot_full[consume_pointer] <= 1'b0;
          if (consume_info.size == 2'd3) begin
            slot_busy <= 2'b00;
          end else begin
            slot_busy[consume_pointer] <= 1'b0;
            consume_pointer <= !consume_pointer;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_begin) slot_info[load_wide ? 1'b0 : fill_pointer] <= pass_info;
  end

  // transform issue

  logic                        issue_valid;
  logic                  [6:0] issue_step;
  logic                  [2:0] issue_mode;
  logic                  [1:0] issue_tag;
  logic                        issue_final;
  logic                  [1:0] next_tag;
  logic [31:0][TERM_WIDTH-1:0] terms;
  logic                        moving;
  logic                        started;
  logic                        start;
  transform_t                  candidate;
  logic                        candidate_ready;
  logic                  [2:0] candidate_mode;
  issued_t                     issued [4];

  assign moving = started;

  // The forward engine butterflies the vector on its way to the terms. The
  // first level is taken while loading, so a 4-point vector is ready at once.
  // The shared butterfly covers the lower 16 positions, and the 32-point
  // differences above them have their own subtractors.
  logic [31:0][BUTTERFLY_WIDTH-1:0] butterfly_in;
  logic [15:0][BUTTERFLY_WIDTH-1:0] butterfly_out;
  logic                       [3:0] butterfly_level;

  if (!INVERSE) begin : g_forward_terms
    logic [31:0][15:0]           staged;
    logic                        staged_valid;
    transform_t                  staged_info;
    logic [15:0][TERM_WIDTH-1:0] next_low;
    logic            [15:0][16:0] next_high;
    logic [15:0][TERM_WIDTH-1:0] terms_low;
    logic            [15:0][16:0] terms_high;
    logic [31:0][TERM_WIDTH-1:0] widened;
    logic                        next_valid;
    logic                  [1:0] next_levels;
    logic                  [1:0] next_range;
    transform_t                  next_info;
    logic                        loading;
    logic                  [3:0] level;
    logic                        leveling;
    logic                        staged_valid_next;
    logic                        next_valid_next;
    logic                  [1:0] next_range_next;
    logic                  [1:0] staged_size_next;

    // A vector is staged in a register on its way out of the buffer, so the
    // slot read and the first butterfly level fall in separate cycles.
    always_comb begin
      for (int p = 0; p < 32; p++) widened[p] = TERM_WIDTH'($signed(staged[p]));
    end

    assign leveling = next_valid && (next_levels != 2'd0);
    assign consume = consume_ready && (!staged_valid || loading);
    assign butterfly_in = {widened[31:16], loading ? widened[15:0] : next_low};
    assign butterfly_level = level;
    assign candidate = next_info;
    assign candidate_ready = next_valid && (next_levels == 2'd0);

    // The load flag and the butterfly level drive every position, so both
    // are registered from the next state of the vector registers.
    always_comb begin
      staged_valid_next = consume || (staged_valid && !loading);
      next_valid_next = loading || (next_valid && !moving);
      if (loading) begin
        next_range_next = staged_info.source.size - 2'd1;
      end else if (leveling) begin
        next_range_next = next_range - 2'd1;
      end else begin
        next_range_next = next_range;
      end
      staged_size_next = consume ? consume_info.size : staged_info.source.size;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged_valid <= 1'b0;
        next_valid <= 1'b0;
        loading <= 1'b0;
      end else begin
        staged_valid <= staged_valid_next;
        next_valid <= next_valid_next;
        loading <= (!next_valid_next || start) && staged_valid_next;
      end
      if ((!next_valid_next || start) && staged_valid_next) begin
        level <= 4'd1 << staged_size_next;
      end else begin
        level <= 4'd1 << next_range_next;
      end
      if (consume) begin
        staged <= consumed;
        staged_info <= {consume_info, consume_vector};
      end
      if (loading) begin
        next_low <= staged_info.source.dst ? widened[15:0] : butterfly_out;
        for (int q = 16; q < 32; q++) begin
          next_high[q-16] <= 17'($signed(staged[31-q])) - 17'($signed(staged[q]));
        end
        next_levels <= staged_info.source.dst ? 2'd0 : staged_info.source.size;
        next_range <= next_range_next;
        next_info <= staged_info;
      end else if (leveling) begin
        next_low <= butterfly_out;
        next_levels <= next_levels - 2'd1;
        next_range <= next_range_next;
      end
      if (moving) begin
        terms_low <= next_low;
        terms_high <= next_high;
      end
    end

    always_comb begin
      for (int q = 0; q < 16; q++) begin
        terms[q] = terms_low[q];
        terms[q+16] = TERM_WIDTH'($signed(terms_high[q]));
      end
    end
  end else begin : g_inverse_terms
    assign consume = moving;
    assign candidate = {consume_info, consume_vector};
    assign candidate_ready = consume_ready;

    always_ff @(posedge clk) begin
      if (moving) terms <= consumed;
    end
  end

  assign candidate_mode = candidate.source.dst ? 3'd4 : {1'b0, candidate.source.size};

  // queue entries and write addresses of the candidate's words
  logic       candidate_bank;
  logic [4:0] first_row;
  logic [2:0] first_column;
  logic [2:0] candidate_words [2];
  logic [6:0] candidate_addr  [2][4];

  always_comb begin
    if (!candidate.source.kind) begin
      first_row = {candidate.source.load, 2'b00} + 5'(candidate.vector);
      first_column = 3'd0;
    end else begin
      first_row = 5'(candidate.vector) << candidate.source.size;
      first_column = candidate.source.load;
    end
    if (INVERSE && candidate.source.kind) begin
      candidate_bank = (candidate.source.size == 2'd0) ? candidate.vector[0] : 1'b0;
    end else begin
      candidate_bank = first_row[0] ^ first_column[0]
                       ^ ((candidate.source.size != 2'd0) && first_row[3'(candidate.source.size)]);
    end
    for (int b = 0; b < 2; b++) begin
      if (candidate.source.size == 2'd0) begin
        candidate_words[b] = 3'(candidate_bank == 1'(b));
      end else begin
        candidate_words[b] = 3'd1 << (candidate.source.size - 2'd1);
      end
      for (int m = 0; m < 4; m++) begin
        logic [2:0] word;
        logic [4:0] row;
        logic [2:0] column;
        logic [7:0] index;
        word = (candidate.source.size == 2'd0) ? 3'd0 : 3'(2 * m) + 3'(1'(b) ^ candidate_bank);
        if (!candidate.source.kind) begin
          row = {candidate.source.load, 2'b00} + 5'(candidate.vector);
          column = word;
        end else begin
          row = (5'(candidate.vector) << candidate.source.size) + 5'(word);
          column = candidate.source.load;
        end
        index = (8'(row) << candidate.source.size) + 8'(column);
        candidate_addr[b][m] = candidate.source.base + index[7:1];
      end
    end
  end

  // result queues, one per macro
  logic [63:0] queue_data  [2][QUEUE_DEPTH];
  logic  [6:0] queue_addr  [2][QUEUE_DEPTH];
  logic        queue_kind  [2][QUEUE_DEPTH];
  logic        queue_ready [2][QUEUE_DEPTH];
  logic [QW-1:0] queue_head  [2];
  logic [QW-1:0] queue_tail  [2];
  logic   [QW:0] queue_count [2];
  logic        queue_fits;

  assign queue_fits = (5'(queue_count[0]) + 5'(candidate_words[0]) <= 5'(QUEUE_DEPTH))
                      && (5'(queue_count[1]) + 5'(candidate_words[1]) <= 5'(QUEUE_DEPTH));

  // The inverse butterflies after the MACs in a shared register. A transform
  // of another size waits until the previous one has left it.
  logic       hold_ok;

  if (INVERSE) begin : g_hold
    logic [2:0] hold_count;
    logic [2:0] last_mode;

    assign hold_ok = (candidate_mode == last_mode) || (!issue_valid && hold_count == 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count <= '0;
        last_mode <= '0;
      end else begin
        if (issue_valid && issue_final) begin
          hold_count <= (issue_mode == 3'd4 || issue_mode == 3'd0) ? 3'd1 : 3'(issue_mode) + 3'd1;
        end else if (hold_count != 3'd0) begin
          hold_count <= hold_count - 3'd1;
        end
        if (start) last_mode <= candidate_mode;
      end
    end
  end else begin : g_no_hold
    assign hold_ok = 1'b1;
  end

  assign start = (!issue_valid || issue_final) && candidate_ready && queue_fits && hold_ok;

  issued_t issuing;

  assign issuing = {candidate, candidate_bank, queue_tail[0], queue_tail[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
    if (!rst_n) begin
      issue_valid <= 1'b0;
      next_tag <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
      next_tag <= next_tag + 2'd1;
    end else if (issue_valid && issue_final) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_step <= '0;
      issue_mode <= candidate_mode;
      issue_tag <= next_tag;
      issued[next_tag] <= issuing;
    end else begin
      issue_step <= issue_step + 7'd1;
    end
  end

  // stage tags, common to all MACs
  logic [4:1] stage_final;
  logic [1:0] stage_tag [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_final <= '0;
    end else begin
      stage_final <= {stage_final[3:1], issue_valid && issue_final};
    end
    stage_tag[1] <= issue_tag;
    for (int i = 2; i <= 4; i++) stage_tag[i] <= stage_tag[i-1];
  end

  // rounding offset of the transform being accumulated
  logic signed [ACC_WIDTH-1:0] round_value;
  issued_t                     multiplying_entry;
  transform_t                  multiplying;

  assign multiplying_entry = issued[stage_tag[2]];
  assign multiplying = multiplying_entry.transform;

  always_ff @(posedge clk) begin
    if (INVERSE) begin
      round_value <= multiplying.source.kind ? ACC_WIDTH'(2048) : ACC_WIDTH'(64);
    end else if (multiplying.source.kind) begin
      round_value <= ACC_WIDTH'(1) << (4'(multiplying.source.size) + 4'd7);
    end else begin
      round_value <= ACC_WIDTH'(1) << multiplying.source.size;
    end
  end

  // MAC bank
  logic [MULTIPLIERS-1:0]                      out_valid;
  logic [MULTIPLIERS-1:0][4:0]                 out_position;
  logic [MULTIPLIERS-1:0][ACC_WIDTH-1:0]       out_value;
  logic [MULTIPLIERS-1:0]                      final_flags;

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_mac
    rdo_xform_mac #(
      .INVERSE    (INVERSE),
      .MAC_INDEX  (k),
      .TERM_WIDTH (TERM_WIDTH),
      .ACC_WIDTH  (ACC_WIDTH)
    ) u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue        (issue_valid),
      .mode         (issue_mode),
      .step         (issue_step),
      .next_final   (final_flags[k]),
      .terms        (terms),
      .round_value  (round_value),
      .out_valid    (out_valid[k]),
      .out_position (out_position[k]),
      .out_value    (out_value[k])
    );
  end

  // Every mode takes at least two steps, so the flag for the last step can
  // be registered from the schedule of the step before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_final <= 1'b0;
    end else begin
      issue_final <= !start && issue_valid && final_flags[0];
    end
  end

  // results into the queues

  logic         mark;
  issued_t      marked;
  logic [64*QUEUE_ENTRIES-1:0] placed_word;
  logic  [4*QUEUE_ENTRIES-1:0] placed_lanes;

  function automatic logic [QW:0] queue_slot(input issued_t info, input logic [2:0] word);
    logic          bank;
    logic [QW-1:0] entry;
    bank = word[0] ^ info.bank;
    entry = (bank ? info.start1 : info.start0) + QW'(word[2:1]);
    return {bank, entry};
  endfunction

  if (!INVERSE) begin : g_forward_results
    // Each MAC output is shifted as it finishes and placed in its lane a
    // cycle later. No two outputs of a cycle share a lane, so the lanes are
    // simply OR-ed.
    issued_t                       accumulating;
    issued_t                       landing;
    logic                    [3:0] shift;
    logic                          placing;
    issued_t                       placing_entry;
    logic        [MULTIPLIERS-1:0] placing_valid;
    logic [MULTIPLIERS-1:0][QW:0] placing_slot;
    logic  [MULTIPLIERS-1:0][1:0] placing_lane;
    logic [MULTIPLIERS-1:0][15:0] placing_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        placing <= 1'b0;
        placing_valid <= '0;
      end else begin
        placing <= stage_final[4];
        placing_valid <= out_valid;
      end
      landing <= accumulating;
      if (accumulating.transform.source.kind) begin
        shift <= 4'(accumulating.transform.source.size) + 4'd8;
      end else begin
        shift <= 4'(accumulating.transform.source.size) + 4'd1;
      end
      placing_entry <= landing;
      for (int k = 0; k < MULTIPLIERS; k++) begin
        logic signed [ACC_WIDTH-1:0] shifted;
        logic                  [4:0] position;
        shifted = $signed(out_value[k]) >>> shift;
        position = out_position[k];
        placing_value[k] <= shifted[15:0];
        placing_slot[k] <= queue_slot(landing, position[4:2]);
        placing_lane[k] <= position[1:0];
      end
    end

    assign accumulating = issued[stage_tag[3]];
    assign mark = placing;
    assign marked = placing_entry;

    always_comb begin
      placed_word = '0;
      placed_lanes = '0;
      for (int k = 0; k < MULTIPLIERS; k++) begin
        for (int e = 0; e < QUEUE_ENTRIES; e++) begin
          for (int l = 0; l < 4; l++) begin
            logic hit;
            hit = placing_valid[k] && (placing_slot[k] == (QW+1)'(e)) && (placing_lane[k] == 2'(l));
            placed_word[64*e + 16*l +: 16] = placed_word[64*e + 16*l +: 16] | ({16{hit}} & placing_value[k]);
            placed_lanes[4*e + l] = placed_lanes[4*e + l] | hit;
          end
        end
      end
    end
  end else begin : g_inverse_results
    // Outputs gather in the butterfly register, which then runs the levels
    // below N in place and the last one on the way out. The shifted samples
    // are held for a cycle, then clipped and placed in the queues.
    logic     [31:0][ACC_WIDTH-1:0] gathered;
    logic                           post_active;
    logic                     [1:0] post_step;
    issued_t                        post;
    issued_t                        arriving;
    logic                     [2:0] post_levels;
    logic                     [2:0] arriving_levels;
    logic                           readout;
    logic                     [3:0] level;
    logic                     [3:0] shift;
    logic [31:0][SHIFTED_WIDTH-1:0] shifted;
    logic                           placing;
    issued_t                        placing_entry;
    logic [31:0][SHIFTED_WIDTH-1:0] placing_value;

    assign arriving = issued[stage_tag[4]];
    assign arriving_levels = arriving.transform.source.dst ? 3'd0 : 3'(arriving.transform.source.size) + 3'd1;
    assign post_levels = post.transform.source.dst ? 3'd0 : 3'(post.transform.source.size) + 3'd1;
    assign butterfly_in = gathered;
    assign butterfly_level = level;
    assign shift = post.transform.source.kind ? 4'd12 : 4'd7;
    assign mark = placing;
    assign marked = placing_entry;

    // post steps, with the readout flag and the butterfly level a step ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        post_active <= 1'b0;
        readout <= 1'b0;
        placing <= 1'b0;
      end else begin
        placing <= readout;
        if (stage_final[4]) begin
          post_active <= 1'b1;
          readout <= (arriving_levels <= 3'd1);
        end else if (post_active && !readout) begin
          readout <= (3'(post_step) + 3'd2 >= post_levels);
        end else begin
          post_active <= 1'b0;
          readout <= 1'b0;
        end
      end
      if (stage_final[4]) begin
        post <= arriving;
        post_step <= '0;
        if (arriving.transform.source.dst) begin
          level <= 4'd0;
        end else if (arriving_levels <= 3'd1) begin
          level <= 4'd1 << arriving.transform.source.size;
        end else begin
          level <= 4'd1;
        end
      end else if (post_active) begin
        post_step <= post_step + 2'd1;
        if (3'(post_step) + 3'd2 >= post_levels) begin
          level <= 4'd1 << post.transform.source.size;
        end else begin
          level <= 4'd1 << (post_step + 2'd1);
        end
      end
      // no two MAC outputs of a cycle share a position
      for (int q = 0; q < 32; q++) begin
        logic                 hit;
        logic [ACC_WIDTH-1:0] value;
        hit = 1'b0;
        value = '0;
        for (int k = 0; k < MULTIPLIERS; k++) begin
          if (out_valid[k] && out_position[k] == 5'(q)) begin
            hit = 1'b1;
            value = value | out_value[k];
          end
        end
        if (hit) begin
          gathered[q] <= value;
        end else if (post_active && !readout) begin
          if (q < 16) gathered[q] <= butterfly_out[q % 16];
        end
      end
      if (readout) begin
        placing_entry <= post;
        placing_value <= shifted;
      end
    end

    // last level and shift
    always_comb begin
      for (int q = 0; q < 32; q++) begin
        logic signed [ACC_WIDTH-1:0] value;
        if (q >= 16) begin
          value = gathered[31-q] - gathered[q];
        end else begin
          value = butterfly_out[q % 16];
        end
        shifted[q] = SHIFTED_WIDTH'(value >>> shift);
      end
    end

    always_comb begin
      placed_word = '0;
      placed_lanes = '0;
      for (int q = 0; q < 32; q++) begin
        logic              [QW:0] slot;
        logic [SHIFTED_WIDTH-1:0] sample;
        logic              [15:0] clipped;
        logic                     negative;
        sample = placing_value[q];
        negative = sample[SHIFTED_WIDTH-1];
        if (sample[SHIFTED_WIDTH-1:15] == '0 || sample[SHIFTED_WIDTH-1:15] == '1) begin
          clipped = sample[15:0];
        end else begin
          clipped = {negative, {15{!negative}}};
        end
        slot = queue_slot(placing_entry, 3'(q >> 2));
        for (int e = 0; e < QUEUE_ENTRIES; e++) begin
          logic hit;
          hit = placing && (q < (4 << placing_entry.transform.source.size)) && (slot == (QW+1)'(e));
          placed_word[64*e + 16*(q%4) +: 16] = placed_word[64*e + 16*(q%4) +: 16] | ({16{hit}} & clipped);
          placed_lanes[4*e + q%4] = placed_lanes[4*e + q%4] | hit;
        end
      end
    end
  end

  rdo_xform_butterfly #(
    .WIDTH (BUTTERFLY_WIDTH)
  ) u_butterfly (
    .values     (butterfly_in),
    .level      (butterfly_level),
    .result     (butterfly_out)
  );

  // queue bookkeeping and write-back

  logic [1:0] pop_write;
  logic [1:0] pop_result;
  logic [1:0] pop;
  logic       result_turn;
  logic [QW-1:0] head [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic ready;
      head[b] = queue_head[b];
      ready = (queue_count[b] != '0) && queue_ready[b][head[b]];
      if (INVERSE && queue_kind[b][head[b]]) begin
        pop_write[b] = 1'b0;
        pop_result[b] = ready && (result_turn == 1'(b));
      end else begin
        pop_write[b] = ready && !write_blocked[b];
        pop_result[b] = 1'b0;
      end
      pop[b] = pop_write[b] || pop_result[b];
      write_en[b] = pop_write[b];
      write_addr[b] = queue_addr[b][head[b]];
      write_data[b] = queue_data[b][head[b]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        queue_head[b] <= '0;
        queue_tail[b] <= '0;
        queue_count[b] <= '0;
        for (int e = 0; e < QUEUE_DEPTH; e++) queue_ready[b][e] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        queue_count[b] <= queue_count[b] + (start ? (QW+1)'(candidate_words[b]) : '0) - (QW+1)'(pop[b]);
        if (start) queue_tail[b] <= queue_tail[b] + QW'(candidate_words[b]);
        if (pop[b]) begin
          queue_head[b] <= queue_head[b] + QW'(1);
          queue_ready[b][head[b]] <= 1'b0;
        end
      end
      if (mark) begin
        for (int b = 0; b < 2; b++) begin
          for (int m = 0; m < 4; m++) begin
            logic [QW-1:0] entry;
            logic    [2:0] count;
            entry = (b == 0 ? marked.start0 : marked.start1) + QW'(m);
            if (marked.transform.source.size == 2'd0) begin
              count = 3'(marked.bank == 1'(b));
            end else begin
              count = 3'd1 << (marked.transform.source.size - 2'd1);
            end
            if (3'(m) < count) queue_ready[b][entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 4; m++) begin
          if (3'(m) < candidate_words[b]) begin
            queue_addr[b][queue_tail[b] + QW'(m)] <= candidate_addr[b][m];
            queue_kind[b][queue_tail[b] + QW'(m)] <= candidate.source.kind;
          end
        end
      end
    end
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      for (int l = 0; l < 4; l++) begin
        if (placed_lanes[4*e + l]) queue_data[e / QUEUE_DEPTH][e % QUEUE_DEPTH][16*l +: 16] <= placed_word[64*e + 16*l +: 16];
      end
    end
  end

  // pass completion, counted in words per macro
  logic [7:0] written [2][2];
  logic [1:0] pass_complete;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      logic [7:0] words;
      words = pass_words(kind == 0 ? first_done_size : second_done_size);
      pass_complete[kind] = (kind == 0 ? first_running : second_running)
                            && (written[kind][0] >= words) && (written[kind][1] >= words);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int b = 0; b < 2; b++) written[kind][b] <= '0;
      end
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int b = 0; b < 2; b++) begin
          logic [7:0] words;
          logic counted;
          words = pass_words(kind == 0 ? first_done_size : second_done_size);
          counted = pop_write[b] && (queue_kind[b][head[b]] == 1'(kind));
          written[kind][b] <= written[kind][b] + 8'(counted) - (pass_complete[kind] ? words : 8'd0);
        end
      end
    end
  end

  assign first_done = pass_complete[0];

  if (!INVERSE) begin : g_forward_done
    assign second_done = pass_complete[1];
    assign result_valid = 1'b0;
    assign result_data = '0;
    assign result_end = 1'b0;
    assign result_turn = 1'b0;
  end else begin : g_inverse_done
    // second pass words leave one a cycle, alternating between the queues
    logic [7:0] result_count;
    logic       result_last;

    assign result_last = (result_count == 8'((9'(pass_words(second_done_size)) << 1) - 9'd1));
    assign second_done = (pop_result != 2'b00) && result_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_turn <= 1'b0;
        result_count <= '0;
        result_valid <= 1'b0;
        result_end <= 1'b0;
      end else begin
        result_valid <= (pop_result != 2'b00);
        result_end <= second_done;
        if (pop_result != 2'b00) begin
          result_turn <= !result_turn;
          result_count <= result_last ? 8'd0 : result_count + 8'd1;
        end
      end
      result_data <= queue_data[result_turn][head[result_turn]];
    end
  end

endmodule
