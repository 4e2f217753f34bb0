// Cost comparison, keep or drop requests and the copy of each winner.
// Up to eight TUs are open, each in its own slot with its best cost so far.
// A lane returns its costs in the order it was sent its candidates, so we
// keep a queue of slots per lane and match each cost to the slot at its head.
// Costs that arrive in one cycle are compared as one minimum, every cost that
// does not become a new best is dropped at once, and the best of a slot is a
// pending keep until the copy engine has moved its levels into the winner
// ring. Slots close when all their costs are in and stream in TU order.
module rdo_decide
  import rdo_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // lane costs, lane i in bits [W*i +: W]
  input  logic [3:0]                    cost_valid,
  output logic [3:0]                    cost_ready,
  input  logic [4*COST_WIDTH-1:0]       cost_value,
  input  logic [15:0]                   cost_candidate,

  // lane levels
  output logic [3:0]                    lvl_req_valid,
  output logic [3:0]                    lvl_req_keep,
  input  logic [3:0]                    lane_lvl_valid,
  input  logic [4*LEVEL_WIDTH-1:0]      lane_lvl_data,
  input  logic [3:0]                    lane_lvl_last,

  // candidates and TU events from dispatch
  input  logic [3:0]                    cand_push,
  input  logic [2:0]                    cand_slot,
  output logic [3:0]                    queue_room,
  input  logic                          tu_open,
  input  logic [2:0]                    tu_open_slot,
  input  logic [8:0]                    tu_open_base,
  input  logic [7:0]                    tu_open_tag,
  input  logic [1:0]                    tu_open_size,
  input  logic                          tu_close,
  input  logic [2:0]                    tu_close_slot,
  input  logic [4:0]                    tu_close_count,

  // winner ring
  output logic                          wr_valid,
  output logic [8:0]                    wr_addr,
  output logic [LEVEL_WIDTH-1:0]        wr_data,
  output logic                          stream_start,
  output logic [8:0]                    stream_base,
  output logic [1:0]                    stream_size,
  output logic [3:0]                    stream_candidate,
  output logic [COST_WIDTH-1:0]         stream_cost,
  output logic [7:0]                    stream_tag,
  input  logic                          stream_done,

  output logic                          tu_done
);

  localparam int SLOTS = 8;

  // cost and candidate index, compared as one number
  localparam int KEY_WIDTH = COST_WIDTH + 4;

  // Lane inputs, registered at the boundary
  logic [3:0]                 cost_valid_q;
  logic [KEY_WIDTH-1:0]       key_q [4];
  logic [3:0]                 lvl_valid_q;
  logic [LEVEL_WIDTH-1:0]     lvl_data_q [4];
  logic [3:0]                 lvl_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid_q <= 4'b0000;
      lvl_valid_q <= 4'b0000;
    end else begin
      cost_valid_q <= cost_valid;
      lvl_valid_q <= lane_lvl_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      key_q[i] <= {cost_value[COST_WIDTH*i +: COST_WIDTH], cost_candidate[4*i +: 4]};
      lvl_data_q[i] <= lane_lvl_data[LEVEL_WIDTH*i +: LEVEL_WIDTH];
    end
    lvl_last_q <= lane_lvl_last;
  end

  // Slot state
  logic [SLOTS-1:0]           slot_open;
  logic [7:0]                 slot_tag [SLOTS];
  logic [1:0]                 slot_size [SLOTS];
  logic [8:0]                 slot_base [SLOTS];
  logic [SLOTS-1:0]           slot_count_known;
  logic [4:0]                 slot_count [SLOTS];
  logic [4:0]                 slot_received [SLOTS];
  logic [SLOTS-1:0]           slot_has_best;
  logic [KEY_WIDTH-1:0]       slot_best [SLOTS];
  logic [1:0]                 slot_best_lane [SLOTS];
  logic [SLOTS-1:0]           slot_pending;
  logic [2:0]                 out_slot;
  logic                       streaming;

  // Lane and copy state
  logic [3:0]                 lane_busy;
  logic [3:0]                 grant;
  logic [3:0]                 grant_d1;
  logic [3:0]                 grant_d2;
  logic [1:0]                 phase;
  logic                       copy_busy;
  logic [2:0]                 copy_slot;
  logic [1:0]                 copy_lane;
  logic [8:0]                 copy_addr;

  // Costs are taken in rounds of three cycles. The lanes register cost_ready,
  // so a grant in phase 0 lets at most one cost per lane through, which shows
  // here in phase 2. It is compared in phase 2 and decided in phase 0, and the
  // new best is in place before the next round's costs arrive.
  logic [3:0] arrive;

  assign arrive = cost_valid_q & grant_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Slot of each lane's oldest candidate without a cost
  logic [2:0] head_slot [4];

  for (genvar i = 0; i < 4; i++) begin : g_queue
    rdo_slot_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (cand_push[i]),
      .push_slot  (cand_slot),
      .pop        (arrive[i]),
      .head_slot  (head_slot[i]),
      .room       (queue_room[i])
    );
  end

  // Best of each lane's head slot, read in the cycle before the costs
  // arrive. A pop moves the head at the end of the decision cycle, and a new
  // best is written in that cycle too, so both are current by then.
  logic [3:0]                 head_has_best;
  logic [KEY_WIDTH-1:0]       head_best [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      head_has_best[i] <= slot_has_best[head_slot[i]];
      head_best[i] <= slot_best[head_slot[i]];
    end
  end

  // Comparison stage. A cost wins when it beats its slot's best and every
  // other cost for the same slot in this round, ties going to the lower
  // candidate index through the key.
  logic [3:0]                 below_best;
  logic [3:0]                 lane_below [4];
  logic [3:0]                 arrive_win;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      below_best[i] = !head_has_best[i] || key_q[i] < head_best[i];
      lane_below[i] = 4'b0000;
    end

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          lane_below[i][j] = key_q[i] < key_q[j];
          lane_below[j][i] = !(key_q[i] < key_q[j]);
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      arrive_win[i] = arrive[i] && below_best[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && arrive[j] && head_slot[i] == head_slot[j] && !lane_below[i][j]) begin
          arrive_win[i] = 1'b0;
        end
      end
    end
  end

  logic [3:0]                 cmp_arrive;
  logic [3:0]                 win;
  logic [KEY_WIDTH-1:0]       cmp_key [4];
  logic [SLOTS-1:0]           cmp_slot [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_arrive <= 4'b0000;
      win <= 4'b0000;
    end else begin
      cmp_arrive <= arrive;
      win <= arrive_win;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      for (int i = 0; i < 4; i++) begin
        cmp_key[i] <= key_q[i];
        for (int s = 0; s < SLOTS; s++) begin
          cmp_slot[i][s] <= (head_slot[i] == 3'(s));
        end
      end
    end
  end

  // Decision stage
  logic [SLOTS-1:0]           slot_win;
  logic [1:0]                 slot_win_lane [SLOTS];
  logic [KEY_WIDTH-1:0]       slot_win_key [SLOTS];
  logic [2:0]                 slot_arrivals [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_win[s] = 1'b0;
      slot_win_lane[s] = 2'd0;
      slot_win_key[s] = '0;
      slot_arrivals[s] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        if (win[i] && cmp_slot[i][s]) begin
          slot_win[s] = 1'b1;
          slot_win_lane[s] = slot_win_lane[s] | 2'(i);
          slot_win_key[s] = slot_win_key[s] | cmp_key[i];
        end
        if (cmp_arrive[i] && cmp_slot[i][s]) begin
          slot_arrivals[s] = slot_arrivals[s] + 3'd1;
        end
      end
    end
  end

  // Copy engine start. The oldest pending slot, counting from the head of
  // the stream, is picked a cycle ahead into a register. A pending flag is
  // only cleared by the copy start itself, so the registered pick is still
  // pending when it is used, and a slot that became pending meanwhile waits
  // one more cycle.
  logic [SLOTS-1:0]   pending_from_out;
  logic [2:0]         pending_offset;
  logic               copy_ready;
  logic [2:0]         copy_pick;
  logic               copy_start;
  logic [1:0]         copy_start_lane;
  logic               copy_word;
  logic               copy_end;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      pending_from_out[k] = slot_pending[out_slot + 3'(k)];
    end
    pending_offset = 3'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (pending_from_out[k]) begin
        pending_offset = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ready <= 1'b0;
    end else begin
      copy_ready <= (slot_pending != '0);
    end
    copy_pick <= out_slot + pending_offset;
  end

  assign copy_start = !copy_busy && copy_ready;
  assign copy_start_lane = slot_best_lane[copy_pick];
  assign copy_word = copy_busy && lvl_valid_q[copy_lane];
  assign copy_end = copy_word && lvl_last_q[copy_lane];

  // A pending keep that is beaten before its copy starts is dropped. One that
  // starts copying in the same cycle is left to finish and is then overwritten.
  logic [SLOTS-1:0] supersede;
  logic [3:0]       drop;
  logic [3:0]       keep;
  logic [3:0]       release_lane;

  always_comb begin
    drop = cmp_arrive & ~win;
    release_lane = 4'b0000;
    for (int s = 0; s < SLOTS; s++) begin
      supersede[s] = slot_win[s] && slot_pending[s] && !(copy_start && copy_pick == 3'(s));
      if (supersede[s]) begin
        drop[slot_best_lane[s]] = 1'b1;
        release_lane[slot_best_lane[s]] = 1'b1;
      end
    end
    keep = copy_start ? (4'b0001 << copy_start_lane) : 4'b0000;
    if (copy_end) begin
      release_lane[copy_lane] = 1'b1;
    end
  end

  // Lane grants and requests. A lane whose arriving cost wins becomes busy
  // only after the decision, so it is left out of the next round's grant
  // here. A lane whose cost lost is granted again at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy <= 4'b0000;
      grant <= 4'b0000;
      grant_d1 <= 4'b0000;
      grant_d2 <= 4'b0000;
      lvl_req_valid <= 4'b0000;
      lvl_req_keep <= 4'b0000;
    end else begin
      lane_busy <= (lane_busy & ~release_lane) | win;
      grant <= (phase == 2'd2) ? (~lane_busy & ~arrive_win) : 4'b0000;
      grant_d1 <= grant;
      grant_d2 <= grant_d1;
      lvl_req_valid <= drop | keep;
      lvl_req_keep <= keep;
    end
  end

  assign cost_ready = grant;

  // Slot bookkeeping
  logic [SLOTS-1:0] slot_opening;
  logic [SLOTS-1:0] slot_closing;
  logic [SLOTS-1:0] slot_all_in;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_opening[s] = tu_open && tu_open_slot == 3'(s);
      slot_closing[s] = tu_close && tu_close_slot == 3'(s);
      slot_all_in[s] = slot_count_known[s] && slot_received[s] == slot_count[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '0;
      slot_count_known <= '0;
      slot_has_best <= '0;
      slot_pending <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_received[s] <= 5'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_opening[s]) begin
          slot_open[s] <= 1'b1;
        end else if (stream_done && out_slot == 3'(s)) begin
          slot_open[s] <= 1'b0;
        end

        if (slot_closing[s]) begin
          slot_count_known[s] <= 1'b1;
        end else if (slot_opening[s]) begin
          slot_count_known[s] <= 1'b0;
        end

        if (slot_opening[s]) begin
          slot_received[s] <= 5'd0;
          slot_has_best[s] <= 1'b0;
          slot_pending[s] <= 1'b0;
        end else begin
          slot_received[s] <= slot_received[s] + 5'(slot_arrivals[s]);
          if (slot_win[s]) begin
            slot_has_best[s] <= 1'b1;
            slot_pending[s] <= 1'b1;
          end else if (copy_start && copy_pick == 3'(s)) begin
            slot_pending[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_opening[s]) begin
        slot_tag[s] <= tu_open_tag;
        slot_size[s] <= tu_open_size;
        slot_base[s] <= tu_open_base;
      end
      if (slot_closing[s]) begin
        slot_count[s] <= tu_close_count;
      end
      if (slot_win[s]) begin
        slot_best[s] <= slot_win_key[s];
        slot_best_lane[s] <= slot_win_lane[s];
      end
    end
  end

  // Copy engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
    end else if (copy_start) begin
      copy_busy <= 1'b1;
    end else if (copy_end) begin
      copy_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_slot <= copy_pick;
      copy_lane <= copy_start_lane;
      copy_addr <= slot_base[copy_pick];
    end else if (copy_word) begin
      copy_addr <= copy_addr + 9'd1;
    end
  end

  assign wr_valid = copy_word;
  assign wr_addr = copy_addr;
  assign wr_data = lvl_data_q[copy_lane];

  // Streaming in TU order
  logic                 out_close;
  logic [KEY_WIDTH-1:0] out_best;

  assign out_close = slot_open[out_slot]
                  && slot_all_in[out_slot]
                  && !slot_pending[out_slot]
                  && !(copy_busy && copy_slot == out_slot);
  assign out_best = slot_best[out_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_slot <= 3'd0;
      streaming <= 1'b0;
      stream_start <= 1'b0;
      tu_done <= 1'b0;
    end else begin
      stream_start <= !streaming && out_close;
      if (stream_done) begin
        streaming <= 1'b0;
        out_slot <= out_slot + 3'd1;
      end else if (out_close) begin
        streaming <= 1'b1;
      end
      tu_done <= stream_done;
    end
  end

  // The stream fields follow the head slot until its stream starts. Dispatch
  // reads stream_size with tu_done, one cycle before the next slot's size is
  // loaded.
  always_ff @(posedge clk) begin
    if (!streaming) begin
      stream_base <= slot_base[out_slot];
      stream_size <= slot_size[out_slot];
      stream_cost <= out_best[KEY_WIDTH-1:4];
      stream_candidate <= out_best[3:0];
      stream_tag <= slot_tag[out_slot];
    end
  end

endmodule
