// Multiplier schedule of one MAC, a constant table built at elaboration
module rdo_xform_schedule
  import rdo_pkg::*;
#(
  parameter bit INVERSE = 1'b0,
  parameter int MAC_INDEX = 0
) (
  input  logic              [2:0] mode,
  input  logic              [6:0] step,
  output logic                    valid,
  output logic                    first,
  output logic                    last,
  output logic                    round,
  output logic                    next_final,
  output logic              [4:0] term,
  output logic              [6:0] magnitude,
  output logic                    negative,
  output logic              [4:0] position
);

  // Modes 0 to 3 are the DCT of 4 << mode points, mode 4 is the 4-point DST.
  // Every output is one job of as many terms as its butterfly group has
  // members. Jobs are handed out longest first to the least loaded MAC, and
  // a MAC with spare steps idles at the start of the transform.
  localparam int MODES = 5;
  localparam int ENTRY_WIDTH = 25;

  function automatic int points(input int mode_index);
    return (mode_index == 4) ? 4 : (4 << mode_index);
  endfunction

  // group size of job q (0 for the final even pair, 4 for the DST)
  function automatic int job_group(input int mode_index, input int q);
    int size;
    int start;
    if (mode_index == 4) return 4;
    size = points(mode_index) / 2;
    start = 0;
    while (size >= 2) begin
      if (q < start + size) return size;
      start = start + size;
      size = size / 2;
    end
    return 0;
  endfunction

  function automatic int job_index(input int mode_index, input int q);
    int size;
    int start;
    if (mode_index == 4) return q;
    size = points(mode_index) / 2;
    start = 0;
    while (size >= 2) begin
      if (q < start + size) return q - start;
      start = start + size;
      size = size / 2;
    end
    return q - start;
  endfunction

  function automatic int job_length(input int mode_index, input int q);
    int group;
    group = job_group(mode_index, q);
    return (group == 0) ? 2 : group;
  endfunction

  // owner of every job (3 bits each) by longest-first assignment
  function automatic logic [95:0] owners(input int mode_index);
    int load [MULTIPLIERS];
    int best;
    logic [95:0] result;
    result = '0;
    for (int m = 0; m < MULTIPLIERS; m++) load[m] = 0;
    for (int q = 0; q < points(mode_index); q++) begin
      best = 0;
      for (int m = 1; m < MULTIPLIERS; m++) begin
        if (load[m] < load[best]) best = m;
      end
      load[best] = load[best] + job_length(mode_index, q);
      result[3*q +: 3] = 3'(best);
    end
    return result;
  endfunction

  function automatic int mac_load(input int mode_index, input int mac, input logic [95:0] owner);
    int total;
    total = 0;
    for (int q = 0; q < points(mode_index); q++) begin
      if (int'(owner[3*q +: 3]) == mac) total = total + job_length(mode_index, q);
    end
    return total;
  endfunction

  function automatic int steps(input int mode_index);
    int longest;
    logic [95:0] owner;
    owner = owners(mode_index);
    longest = 0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (mac_load(mode_index, m, owner) > longest) longest = mac_load(mode_index, m, owner);
    end
    return longest;
  endfunction

  function automatic int table_start(input int mode_index);
    int start;
    start = 0;
    for (int m = 0; m < mode_index; m++) start = start + steps(m);
    return start;
  endfunction

  // entry {valid, first, last, round, next final, term, dst, row, column, position}
  function automatic logic [ENTRY_WIDTH-1:0] entry(input int mode_index, input int s);
    int n;
    int length;
    int offset;
    int done;
    int q;
    int group;
    int a;
    int b;
    int out;
    int in;
    int row;
    int column;
    logic is_round;
    logic [95:0] owner;
    logic [ENTRY_WIDTH-1:0] result;

    n = points(mode_index);
    owner = owners(mode_index);
    length = steps(mode_index);
    result = '0;
    result[20] = (s == length - 2);
    offset = s - (length - mac_load(mode_index, MAC_INDEX, owner));
    if (offset < 0) return result;

    done = 0;
    q = 0;
    for (int j = 0; j < n; j++) begin
      if (int'(owner[3*j +: 3]) == MAC_INDEX) begin
        if (offset >= done && offset < done + job_length(mode_index, j)) q = j;
        done = done + job_length(mode_index, j);
      end
    end
    done = 0;
    for (int j = 0; j < q; j++) begin
      if (int'(owner[3*j +: 3]) == MAC_INDEX) done = done + job_length(mode_index, j);
    end

    group = job_group(mode_index, q);
    a = job_index(mode_index, q);
    b = offset - done;

    // the inverse runs the transposed matrix
    if (mode_index == 4) begin
      out = a;
      in = b;
      row = INVERSE ? b : a;
      column = INVERSE ? a : b;
      is_round = (b == 0);
    end else if (group == 0) begin
      out = INVERSE ? a : a * n / 2;
      in = INVERSE ? b * n / 2 : b;
      row = 16 * (INVERSE ? b : a);
      column = INVERSE ? a : b;
      is_round = (b == 0);
    end else if (INVERSE) begin
      out = 2 * group - 1 - a;
      in = (2 * b + 1) * n / (2 * group);
      row = (2 * b + 1) * 32 / (2 * group);
      column = a;
      is_round = 1'b0;
    end else begin
      out = (2 * a + 1) * n / (2 * group);
      in = 2 * group - 1 - b;
      row = (2 * a + 1) * 32 / (2 * group);
      column = b;
      is_round = (b == 0);
    end

    result[24] = 1'b1;
    result[23] = (b == 0);
    result[22] = (b == job_length(mode_index, q) - 1);
    result[21] = is_round;
    result[19:15] = 5'(in);
    result[14] = (mode_index == 4);
    result[13:9] = 5'(row);
    result[8:5] = 4'(column);
    result[4:0] = 5'(out);
    return result;
  endfunction

  localparam int TABLE_SIZE = table_start(MODES);

  localparam int INDEX_WIDTH = $clog2(TABLE_SIZE);

  logic [ENTRY_WIDTH-1:0] table_entries [TABLE_SIZE];
  logic [ENTRY_WIDTH-1:0] selected;
  logic [INDEX_WIDTH-1:0] index;

  // Entries and starts are parameters, so that every simulator folds the
  // functions at elaboration instead of calling them each cycle.
  for (genvar m = 0; m < MODES; m++) begin : g_mode
    localparam int START = table_start(m);
    for (genvar s = 0; s < steps(m); s++) begin : g_step
      localparam logic [ENTRY_WIDTH-1:0] ENTRY = entry(m, s);
      assign table_entries[START + s] = ENTRY;
    end
  end

  localparam int START_8 = table_start(1);
  localparam int START_16 = table_start(2);
  localparam int START_32 = table_start(3);
  localparam int START_DST = table_start(4);

  always_comb begin
    case (mode)
      3'd0: index = INDEX_WIDTH'(step);
      3'd1: index = INDEX_WIDTH'(START_8) + INDEX_WIDTH'(step);
      3'd2: index = INDEX_WIDTH'(START_16) + INDEX_WIDTH'(step);
      3'd3: index = INDEX_WIDTH'(START_32) + INDEX_WIDTH'(step);
      default: index = INDEX_WIDTH'(START_DST) + INDEX_WIDTH'(step);
    endcase
    selected = table_entries[index];
  end

  // Coefficients come from the package tables through one procedure, which
  // Icarus cannot fold into a parameter but runs once at time zero.
  logic signed [7:0] dct_table [32][16];
  logic signed [7:0] dst_table [4][4];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      for (int j = 0; j < 16; j++) dct_table[k][j] = dct_coef(k, j);
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) dst_table[k][j] = dst_coef(k, j);
    end
  end

  assign valid = selected[24];
  assign first = selected[23];
  assign last = selected[22];
  assign round = selected[21];
  assign next_final = selected[20];
  assign term = selected[19:15];
  // The MAC multiplies by the magnitude and subtracts negative products.
  logic signed [7:0] coef;

  assign coef = selected[14] ? dst_table[selected[10:9]][selected[6:5]] : dct_table[selected[13:9]][selected[8:5]];
  assign magnitude = 7'(coef[7] ? -coef : coef);
  assign negative = coef[7];
  assign position = selected[4:0];

endmodule
