// Chosen levels of each candidate until the top keeps or drops it. lv0 and
// lv1 form one ring of 512 words (address bit 8 picks the macro), filled in
// candidate order four levels a word. Requests arrive in the same order, a drop
// frees the oldest candidate's words and a keep streams them first, so words
// are always freed from the head of the ring.
module rdo_level_buf
  import rdo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // levels from RDOQ
  input  logic                    lvw_valid,
  input  logic                    lvw_first,
  input  logic [1:0]              lvw_size,
  input  logic [15:0]             lvw_level,
  output logic [3:0]              ring_room,

  // keep or drop, one per cost
  input  logic                    cost_taken,
  input  logic                    lvl_req_valid,
  input  logic                    lvl_req_keep,

  // kept levels
  output logic                    lvl_valid,
  input  logic                    lvl_ready,
  output logic [LEVEL_WIDTH-1:0]  lvl_data,
  output logic                    lvl_last,

  output logic                    idle,
  output logic                    error
);

  // Room also needs fewer than COSTED candidates whose costs are still in the
  // lane, which keeps the cost queue within its eight entries.
  localparam int CANDIDATES = 16;
  localparam int COSTED = 8;
  localparam int RECORD_WIDTH = $clog2(CANDIDATES);
  localparam int RING_WORDS = 512;
  localparam int SKID_DEPTH = 2;

  function automatic logic [8:0] block_words(input logic [1:0] size);
    return 9'd4 << (2 * size);
  endfunction

  // word gathering
  logic [LEVEL_WIDTH-1:0] gather_word;
  logic [1:0]             gather_index;
  logic                   write_pending;
  logic [8:0]             write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_index <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
    end else begin
      if (lvw_valid) begin
        gather_index <= gather_index + 2'd1;
      end
      write_pending <= lvw_valid && gather_index == 2'd3;
      if (write_pending) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  // The lane is written out as a case rather than a variable part-select.
  // Yosys writes an indexed store as a select at a negative offset, which
  // the Verilator simulation of the elaborated netlist reads as zero.
  always_ff @(posedge clk) begin
    if (lvw_valid) begin
      case (gather_index)
        2'd0: gather_word[15:0] <= lvw_level;
        2'd1: gather_word[31:16] <= lvw_level;
        2'd2: gather_word[47:32] <= lvw_level;
        default: gather_word[63:48] <= lvw_level;
      endcase
    end
  end

  // candidate records
  logic [1:0]              record_size [CANDIDATES];
  logic                    record_keep [CANDIDATES];
  logic [RECORD_WIDTH:0]   record_tail;
  logic [RECORD_WIDTH:0]   record_costed;
  logic [RECORD_WIDTH:0]   record_decided;
  logic [RECORD_WIDTH:0]   record_head;
  logic [RECORD_WIDTH:0]   record_count;
  logic [RECORD_WIDTH:0]   costs_outstanding;
  logic                    request_accepted;
  logic [1:0]              head_size;
  logic                    head_decided;
  logic                    head_drop;
  logic                    head_stream;

  assign costs_outstanding = record_costed - record_decided;
  assign request_accepted = lvl_req_valid && costs_outstanding != '0;
  assign head_size = record_size[record_head[RECORD_WIDTH-1:0]];
  assign head_decided = record_head != record_decided;
  assign head_drop = head_decided && !record_keep[record_head[RECORD_WIDTH-1:0]];
  assign head_stream = head_decided && record_keep[record_head[RECORD_WIDTH-1:0]];
  assign record_count = record_tail - record_head;

  always_ff @(posedge clk) begin
    if (lvw_valid && lvw_first) begin
      record_size[record_tail[RECORD_WIDTH-1:0]] <= lvw_size;
    end
    if (request_accepted) begin
      record_keep[record_decided[RECORD_WIDTH-1:0]] <= lvl_req_keep;
    end
  end

  // streaming reads
  logic       read_issue;
  logic       read_last;
  logic [7:0] read_count;
  logic       record_freed;
  logic [8:0] free_address;
  logic [8:0] release_words;
  logic [9:0] used_words;
  logic [9:0] used_next;
  logic [RECORD_WIDTH:0] count_next;
  logic [RECORD_WIDTH:0] uncosted_next;
  logic       read_blocked;
  logic [1:0] skid_count;
  logic       read_in_flight;
  logic       read_in_flight_last;
  logic       read_in_flight_macro;
  logic       skid_pop;

  // A write always wins its macro, so the read waits a cycle behind it.
  assign read_blocked = write_pending && write_address[8] == free_address[8];
  assign skid_pop = lvl_valid && lvl_ready;
  assign read_issue = head_stream
                   && !read_blocked
                   && 2'(skid_count + 2'(read_in_flight) - 2'(skid_pop)) < 2'(SKID_DEPTH);
  assign read_last = read_count == 8'(block_words(head_size) - 9'd1);
  assign record_freed = head_drop || (read_issue && read_last);

  always_comb begin
    if (head_drop) begin
      release_words = block_words(head_size);
    end else begin
      release_words = 9'(read_issue);
    end
    used_next = used_words
              + ((lvw_valid && lvw_first) ? 10'(block_words(lvw_size)) : 10'd0)
              - 10'(release_words);
    count_next = record_count
               + (RECORD_WIDTH + 1)'(lvw_valid && lvw_first)
               - (RECORD_WIDTH + 1)'(record_freed);
    uncosted_next = record_tail - record_costed
                  + (RECORD_WIDTH + 1)'(lvw_valid && lvw_first)
                  - (RECORD_WIDTH + 1)'(cost_taken);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_tail <= '0;
      record_costed <= '0;
      record_decided <= '0;
      record_head <= '0;
      read_count <= '0;
      free_address <= '0;
      used_words <= '0;
      ring_room <= '0;
      error <= 1'b0;
    end else begin
      if (lvw_valid && lvw_first) begin
        record_tail <= record_tail + 1'b1;
      end
      if (request_accepted) begin
        record_decided <= record_decided + 1'b1;
      end
      if (record_freed) begin
        record_head <= record_head + 1'b1;
      end
      if (cost_taken) begin
        record_costed <= record_costed + 1'b1;
      end
      if (read_issue) begin
        read_count <= read_last ? 8'd0 : read_count + 8'd1;
      end
      free_address <= free_address + release_words;
      used_words <= used_next;
      for (int s = 0; s < 4; s++) begin
        ring_room[s] <= count_next < (RECORD_WIDTH + 1)'(CANDIDATES)
                     && uncosted_next < (RECORD_WIDTH + 1)'(COSTED)
                     && used_next <= 10'(RING_WORDS) - 10'(block_words(2'(s)));
      end
      error <= lvl_req_valid && costs_outstanding == '0;
    end
  end

  // lv0 and lv1
  logic                   write_lv0;
  logic                   write_lv1;
  logic                   read_lv0;
  logic                   read_lv1;
  logic [LEVEL_WIDTH-1:0] read_data_lv0;
  logic [LEVEL_WIDTH-1:0] read_data_lv1;

  assign write_lv0 = write_pending && !write_address[8];
  assign write_lv1 = write_pending && write_address[8];
  assign read_lv0 = read_issue && !free_address[8];
  assign read_lv1 = read_issue && free_address[8];

  rdo_sram_1p256x64 u_lv0 (
    .clk     (clk),
    .en      (write_lv0 || read_lv0),
    .wr      (write_lv0),
    .addr    (write_lv0 ? write_address[7:0] : free_address[7:0]),
    .wr_data (gather_word),
    .rd_data (read_data_lv0)
  );

  rdo_sram_1p256x64 u_lv1 (
    .clk     (clk),
    .en      (write_lv1 || read_lv1),
    .wr      (write_lv1),
    .addr    (write_lv1 ? write_address[7:0] : free_address[7:0]),
    .wr_data (gather_word),
    .rd_data (read_data_lv1)
  );

  // skid buffer
  logic [LEVEL_WIDTH-1:0] skid_data [SKID_DEPTH];
  logic                   skid_last [SKID_DEPTH];
  logic                   skid_write_index;
  logic                   skid_read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      skid_count <= '0;
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
    end else begin
      read_in_flight <= read_issue;
      skid_count <= skid_count + 2'(read_in_flight) - 2'(skid_pop);
      if (read_in_flight) begin
        skid_write_index <= !skid_write_index;
      end
      if (skid_pop) begin
        skid_read_index <= !skid_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_in_flight_last <= read_last;
      read_in_flight_macro <= free_address[8];
    end
    if (read_in_flight) begin
      skid_data[skid_write_index] <= read_in_flight_macro ? read_data_lv1 : read_data_lv0;
      skid_last[skid_write_index] <= read_in_flight_last;
    end
  end

  assign lvl_valid = skid_count != '0;
  assign lvl_data = skid_data[skid_read_index];
  assign lvl_last = skid_last[skid_read_index];

  assign idle = record_count == '0
             && !write_pending
             && !read_in_flight
             && skid_count == '0;

endmodule
