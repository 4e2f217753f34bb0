// Winner levels of the open TUs and their stream on lvl_.
// wl0 and wl1 form one ring of 512 words (address bit 8 picks the macro), in
// which every open TU has its own words. The copy engine writes one TU while
// we stream a closed one, and when both want the same macro the write goes
// first and the read waits a cycle. Reads run ahead into the output register
// and a two-word queue behind it, and a read is issued only when there is
// room for it whatever lvl_ready does.
module rdo_winner_buf
  import rdo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // copy engine
  input  logic                      wr_valid,
  input  logic [8:0]                wr_addr,
  input  logic [LEVEL_WIDTH-1:0]    wr_data,

  // stream control
  input  logic                      stream_start,
  input  logic [8:0]                stream_base,
  input  logic [1:0]                stream_size,
  input  logic [3:0]                stream_candidate,
  input  logic [COST_WIDTH-1:0]     stream_cost,
  input  logic [7:0]                stream_tag,
  output logic                      stream_done,

  // level port
  output logic                      lvl_valid,
  input  logic                      lvl_ready,
  output logic [LEVEL_WIDTH-1:0]    lvl_data,
  output logic                      lvl_last,
  output logic [3:0]                lvl_candidate,
  output logic [COST_WIDTH-1:0]     lvl_cost,
  output logic [7:0]                lvl_tag
);

  logic       rd_active;
  logic [8:0] rd_addr;
  logic [7:0] rd_left;
  logic       rd_pending;
  logic       rd_pending_last;
  logic       rd_pending_macro;

  // Output register and the skid queue behind it
  logic                     out_valid;
  logic [LEVEL_WIDTH:0]     out_word;
  logic [LEVEL_WIDTH:0]     skid [2];
  logic [1:0]               skid_count;
  logic                     skid_rd;
  logic                     skid_wr;

  assign lvl_valid = out_valid;
  assign lvl_data = out_word[LEVEL_WIDTH-1:0];
  assign lvl_last = out_word[LEVEL_WIDTH];

  // Read issue. A read lands two cycles after it is issued, so the words held
  // and the one in flight must leave room for it.
  logic issue;
  logic queue_full;
  logic write_first;

  assign queue_full = ({1'b0, skid_count} + 3'(out_valid) + 3'(rd_pending)) >= 3'd3;
  assign write_first = wr_valid && wr_addr[8] == rd_addr[8];
  assign issue = rd_active && !queue_full && !write_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_pending <= 1'b0;
    end else begin
      if (stream_start) begin
        rd_active <= 1'b1;
      end else if (issue && rd_left == 8'd0) begin
        rd_active <= 1'b0;
      end
      rd_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      rd_addr <= stream_base;
      case (stream_size)
        2'd0: rd_left <= 8'd3;
        2'd1: rd_left <= 8'd15;
        2'd2: rd_left <= 8'd63;
        default: rd_left <= 8'd255;
      endcase
      lvl_candidate <= stream_candidate;
      lvl_cost <= stream_cost;
      lvl_tag <= stream_tag;
    end else if (issue) begin
      rd_addr <= rd_addr + 9'd1;
      rd_left <= rd_left - 8'd1;
    end
    rd_pending_last <= issue && rd_left == 8'd0;
    rd_pending_macro <= rd_addr[8];
  end

  // Macros
  logic                     wl0_wr;
  logic                     wl1_wr;
  logic [LEVEL_WIDTH-1:0]   wl0_rd_data;
  logic [LEVEL_WIDTH-1:0]   wl1_rd_data;

  assign wl0_wr = wr_valid && !wr_addr[8];
  assign wl1_wr = wr_valid && wr_addr[8];

  rdo_sram_1p256x64 u_wl0 (
    .clk      (clk),
    .en       (wl0_wr || (issue && !rd_addr[8])),
    .wr       (wl0_wr),
    .addr     (wl0_wr ? wr_addr[7:0] : rd_addr[7:0]),
    .wr_data  (wr_data),
    .rd_data  (wl0_rd_data)
  );

  rdo_sram_1p256x64 u_wl1 (
    .clk      (clk),
    .en       (wl1_wr || (issue && rd_addr[8])),
    .wr       (wl1_wr),
    .addr     (wl1_wr ? wr_addr[7:0] : rd_addr[7:0]),
    .wr_data  (wr_data),
    .rd_data  (wl1_rd_data)
  );

  // Queue fill and drain. The output register takes the oldest word, which
  // is in the skid queue if it holds any.
  logic                   pop;
  logic                   push;
  logic [LEVEL_WIDTH:0]   push_word;
  logic                   out_load;
  logic                   from_skid;
  logic                   to_skid;

  assign pop = out_valid && lvl_ready;
  assign push = rd_pending;
  assign push_word = {rd_pending_last, rd_pending_macro ? wl1_rd_data : wl0_rd_data};
  assign out_load = !out_valid || pop;
  assign from_skid = (skid_count != 2'd0);
  assign to_skid = push && (from_skid || !out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_rd <= 1'b0;
      skid_wr <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= from_skid || push;
      end
      if (out_load && from_skid) begin
        skid_rd <= !skid_rd;
      end
      if (to_skid) begin
        skid_wr <= !skid_wr;
      end
      skid_count <= skid_count + 2'(to_skid) - 2'(out_load && from_skid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_word <= from_skid ? skid[skid_rd] : push_word;
    end
    // The entry at skid_wr is free whenever a word lands, so every word is
    // written there and the pointer alone says whether it was kept.
    if (push) begin
      skid[skid_wr] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_done <= 1'b0;
    end else begin
      stream_done <= pop && lvl_last;
    end
  end

endmodule
