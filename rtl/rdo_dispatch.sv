// Candidate dispatch from the residual port to the lanes.
// Every beat lands in the port registers, with the aclk settings beside it,
// before dispatch looks at it. Beats are framed by sop and the beat count of
// each size, and every candidate goes whole to one lane, chosen round-robin
// among the lanes that have room for it. A TU takes one of eight slots and
// N*N/4 words of the winner ring from its first beat until its levels have
// left the block. When the ring is too full for a 32x32 TU we read the
// waiting first beat from the port registers before the port takes it.
module rdo_dispatch
  import rdo_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // residual port
  input  logic                          res_valid,
  output logic                          res_ready,
  input  logic [RES_WIDTH-1:0]          res_data,
  input  logic [HEADER_WIDTH-1:0]       res_header,

  // candidate bus to the lanes; cand_ready bit 4*lane+size
  output logic [3:0]                    cand_valid,
  input  logic [15:0]                   cand_ready,
  output logic [RES_WIDTH-1:0]          cand_data,
  output logic [LANE_HEADER_WIDTH-1:0]  cand_header,
  output logic                          cand_last,
  output logic [LAMBDA_WIDTH-1:0]       cfg_lambda,
  output logic [WEIGHT_WIDTH-1:0]       cfg_weight,
  output logic                          cfg_rdoq_en,

  // settings on aclk
  input  logic [LAMBDA_WIDTH-1:0]       reg_lambda,
  input  logic [WEIGHT_WIDTH-1:0]       reg_weight,
  input  logic                          reg_rdoq_en,

  // rate-table loader
  input  logic                          tables_valid,
  input  logic                          hold_req,
  output logic                          held,

  // decision
  output logic [3:0]                    cand_push,
  output logic [2:0]                    cand_slot,
  input  logic [3:0]                    queue_room,
  output logic                          tu_open,
  output logic [2:0]                    tu_open_slot,
  output logic [8:0]                    tu_open_base,
  output logic [7:0]                    tu_open_tag,
  output logic [1:0]                    tu_open_size,
  output logic                          tu_close,
  output logic [2:0]                    tu_close_slot,
  output logic [4:0]                    tu_close_count,
  input  logic                          tu_done,
  input  logic [1:0]                    tu_done_size,

  // status and events
  output logic                          tus_open,
  output logic                          cand_sent,
  output logic                          framing_error
);

  // A lane's cand_ready is ignored for this many cycles after it is sent a
  // first beat: the flag passes the lane's input, unit and output registers
  // and our own input register before it shows the new candidate.
  localparam logic [2:0] BLANK_CYCLES = 3'd7;

  localparam int SLOTS = 8;
  localparam int RING_WORDS = 512;

  function automatic logic [9:0] tu_words(input logic [1:0] size);
    return 10'd4 << (2 * size);
  endfunction

  logic                 beat_ready;
  logic                 hunting;
  logic                 tu_active;
  logic [6:0]           beats_left;
  logic                 parked;
  logic                 padding;
  logic [2:0]           tu_slot;
  logic [2:0]           next_slot;
  logic [3:0]           open_count;
  logic [9:0]           ring_used;
  logic [8:0]           ring_next;
  logic [3:0]           fits;
  logic [LANE_HEADER_WIDTH-2:0] cand_fields;
  logic [4:0]           tu_cands;
  logic [3:0]           cur_lane;
  logic [1:0]           rr_lane;
  logic [2:0]           blank [4];
  logic                 cand_first;
  logic [15:0]          room_q;
  logic [3:0]           pick_has;
  logic [3:0]           pick_lane [4];
  logic [1:0]           pick_next_rr [4];


  // Port registers. The residual inputs cross lane 3 to reach us and arrive
  // late, so every input is loaded into a register in every cycle with no
  // logic in front of it, and res_ready is a register of its own. A beat in
  // the port registers that dispatch does not take at once moves to the skid
  // registers. The port takes a beat only when neither holds one that will
  // still be waiting, which needs res_ready decided one beat ahead of
  // dispatch (see below). The settings are captured with each beat, which
  // keeps their sampling edge at the port.
  localparam int SETTINGS_WIDTH = LAMBDA_WIDTH + WEIGHT_WIDTH + 1;

  logic                         port_ready;
  logic                         port_blocked;
  logic                         port_valid;
  logic                         port_taken;
  logic [RES_WIDTH-1:0]         port_data;
  logic [HEADER_WIDTH-1:0]      port_header;
  logic [SETTINGS_WIDTH-1:0]    port_settings;
  logic                         skid_valid;
  logic [RES_WIDTH-1:0]         skid_data;
  logic [HEADER_WIDTH-1:0]      skid_header;
  logic [SETTINGS_WIDTH-1:0]    skid_settings;

  assign res_ready = !port_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= res_valid;
      port_taken <= port_ready;
    end
    port_data <= res_data;
    port_header <= res_header;
    port_settings <= {reg_lambda, reg_weight, reg_rdoq_en};
  end

  // The beat offered to dispatch
  logic                         beat_valid;
  logic [RES_WIDTH-1:0]         beat_data;
  logic [HEADER_WIDTH-1:0]      beat_header;
  logic [LAMBDA_WIDTH-1:0]      beat_lambda;
  logic [WEIGHT_WIDTH-1:0]      beat_weight;
  logic                         beat_rdoq_en;
  logic                         main_free;

  assign beat_valid = skid_valid || (port_valid && port_taken);
  assign beat_data = skid_valid ? skid_data : port_data;
  assign beat_header = skid_valid ? skid_header : port_header;
  assign {beat_lambda, beat_weight, beat_rdoq_en} = skid_valid ? skid_settings : port_settings;
  assign main_free = !beat_valid || beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !main_free;
    end
    if (!skid_valid) begin
      skid_data <= port_data;
      skid_header <= port_header;
      skid_settings <= port_settings;
    end
  end

  // A beat offered while res_ready was low is held by the source, so the
  // port registers show the header that is still waiting.
  logic       peek_valid;
  logic [1:0] peek_size;
  logic       peek_first;

  assign peek_valid = port_valid && !port_taken;
  assign peek_size = port_header[HDR_SIZE +: 2];
  assign peek_first = port_header[HDR_SOP] && (port_header[HDR_CAND +: 4] == 4'd0);

  // Beat classification
  logic       accept;
  logic       hdr_sop;
  logic       hdr_first;
  logic       hdr_last;
  logic       at_boundary;
  logic       start_tu;
  logic       start_cand;
  logic       start;
  logic       cont;
  logic       err_no_sop;
  logic       err_tu;
  logic       err_sop;

  assign accept = beat_valid && beat_ready;
  assign hdr_sop = beat_header[HDR_SOP];
  assign hdr_first = hdr_sop && (beat_header[HDR_CAND +: 4] == 4'd0);
  assign hdr_last = beat_header[HDR_LAST];
  assign at_boundary = (beats_left == 7'd0);

  assign start_tu = accept && at_boundary && !tu_active && hdr_first;
  assign start_cand = accept && at_boundary && tu_active && hdr_sop;
  assign start = start_tu || start_cand;
  assign cont = accept && !at_boundary && !hdr_sop;
  assign err_no_sop = accept && at_boundary && tu_active && !hdr_sop;
  assign err_tu = accept && at_boundary && !tu_active && !hdr_first && !hunting;
  assign err_sop = accept && !at_boundary && hdr_sop;

  // A TU is open from its first beat, which may wait in the port or skid
  // registers, through its count a cycle after dispatch takes that beat
  // (tu_open), until its last level word has left.
  assign tus_open = (open_count != 4'd0) || tu_open || (beat_valid && hdr_first);

  // Lane choice for a first beat
  logic [1:0] start_size;
  logic       lane_found;
  logic [3:0] lane_sel;
  logic       send_start;
  logic       park;

  assign start_size = parked ? cand_header[HDR_SIZE +: 2] : beat_header[HDR_SIZE +: 2];
  assign lane_found = pick_has[start_size];
  assign lane_sel = pick_lane[start_size];
  assign send_start = (start || parked) && lane_found;
  assign park = (start || parked) && !lane_found;

  // Next framing state
  logic [6:0] beats_left_next;
  logic       tu_active_next;
  logic       padding_next;
  logic [3:0] open_count_next;
  logic [9:0] ring_used_next;
  logic       open_any;
  logic       open_this;
  logic       ready_next;

  always_comb begin
    beats_left_next = beats_left;
    if (start) begin
      case (beat_header[HDR_SIZE +: 2])
        2'd0: beats_left_next = 7'd1;
        2'd1: beats_left_next = 7'd7;
        2'd2: beats_left_next = 7'd31;
        default: beats_left_next = 7'd127;
      endcase
    end else if (cont || padding) begin
      beats_left_next = beats_left - 7'd1;
    end
  end

  assign tu_active_next = start ? !hdr_last : (tu_active && !err_no_sop && !err_sop);
  assign padding_next = err_sop || (padding && beats_left != 7'd1);

  // Slots and ring words. TUs leave in the order they open, so a count of
  // open TUs and of used words is all the allocation needs. The counts take
  // a new TU from tu_open, a cycle after its first beat, to keep the header
  // out of the adders, and fits is stale for that one cycle.
  assign open_count_next = open_count + 4'(tu_open) - 4'(tu_done);
  assign ring_used_next = ring_used
                        + (tu_open ? tu_words(tu_open_size) : 10'd0)
                        - (tu_done ? tu_words(tu_done_size) : 10'd0);

  // Inside a TU the next beat is always taken, and a first beat that finds no
  // lane waits in the output register. Between TUs the next beat may open a
  // TU, and the port only takes it once there is room (see below), so a
  // first beat that lands in the empty beat register is taken at once. A
  // beat that is waiting there is read while beat_ready is low and taken in
  // the next cycle if its size fits. Room only grows until then, because
  // nothing else opens a TU. A TU has two beats at least, so the cycle after
  // a first beat is the only one in which fits can be stale, and we wait it
  // out.
  logic room_known;

  assign room_known = tables_valid && !hold_req && !tu_open;
  assign open_any = room_known && fits[3];
  assign open_this = room_known
                  && (fits[3] || (beat_valid && (!hdr_first || fits[beat_header[HDR_SIZE +: 2]])));

  always_comb begin
    if (parked) begin
      ready_next = lane_found;
    end else if (padding) begin
      ready_next = (beats_left == 7'd1) && open_this;
    end else if (!accept) begin
      ready_next = !at_boundary || tu_active || (beat_valid ? open_this : port_ready);
    end else if (!at_boundary) begin
      ready_next = !hdr_sop && (beats_left != 7'd1 || tu_active || open_any);
    end else if (tu_active ? hdr_sop : hdr_first) begin
      ready_next = lane_found;
    end else begin
      ready_next = open_any;
    end
  end

  // Port look-ahead. res_ready for the next cycle is decided without knowing
  // whether the port takes a beat in this cycle, so it must suit both cases,
  // and it follows from the framing state that dispatch moves to now. A beat
  // that will be offered to dispatch in the next cycle must be taken then,
  // and must not end a TU without room for a 32x32 TU behind it. With no
  // such beat, the next one follows the framing state directly, and one that
  // may open a TU waits until the port registers show that it fits.
  logic next_opens;
  logic held_ends_tu;
  logic fits_held;
  logic fits_next;

  assign next_opens = beats_left_next == 7'd0 && !tu_active_next;
  assign held_ends_tu = beats_left_next == 7'd1 && !tu_active_next;
  assign fits_held = ready_next && (!held_ends_tu || (open_any && !start_tu));
  assign fits_next = !next_opens
                  || (room_known && (fits[3] || (peek_valid && (!peek_first || fits[peek_size]))));

  logic port_ready_next;

  // Only a beat that may open a TU needs complete tables: a TU being sent is
  // finished when a burst fails or a refresh waits.
  assign port_ready_next = (tables_valid || !next_opens) && !padding_next && !park
                        && (main_free ? fits_next && (!port_ready || fits_held) : fits_held);

  // res_ready has a register of its own, whose only load is the pin, so that
  // it can be placed at the west edge of T. It is kept inverted to stop
  // synthesis merging it with port_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      port_blocked <= 1'b1;
    end else begin
      port_ready <= port_ready_next;
      port_blocked <= !port_ready_next;
    end
  end

  // Framing registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
      hunting <= 1'b1;
      tu_active <= 1'b0;
      beats_left <= 7'd0;
      parked <= 1'b0;
      padding <= 1'b0;
      held <= 1'b0;
    end else begin
      beat_ready <= ready_next;
      if (start_tu) begin
        hunting <= 1'b0;
      end else if (err_no_sop || err_tu || err_sop) begin
        hunting <= 1'b1;
      end
      tu_active <= tu_active_next;
      beats_left <= beats_left_next;
      parked <= park;
      padding <= padding_next;
      held <= hold_req && !beat_ready && at_boundary && !tu_active && !parked && !padding;
    end
  end

  // Slot and ring allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 3'd0;
      open_count <= 4'd0;
      ring_used <= 10'd0;
      ring_next <= 9'd0;
      fits <= 4'b0000;
    end else begin
      if (start_tu) begin
        next_slot <= next_slot + 3'd1;
      end
      if (tu_open) begin
        ring_next <= ring_next + 9'(tu_words(tu_open_size));
      end
      open_count <= open_count_next;
      ring_used <= ring_used_next;
      for (int s = 0; s < 4; s++) begin
        fits[s] <= open_count_next < 4'(SLOTS)
                && ring_used_next <= 10'(RING_WORDS) - tu_words(2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_tu) begin
      tu_slot <= next_slot;
      tu_cands <= 5'd1;
    end else if (start_cand) begin
      tu_cands <= tu_cands + 5'd1;
    end
    if (send_start) begin
      cur_lane <= lane_sel;
    end
  end

  // Round-robin pointer and blanking. The blank counter of a lane starts with
  // the first beat on the bus, in the cycle after the choice, which keeps the
  // header out of it, and cand_push covers the lane in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_lane <= 2'd0;
      for (int i = 0; i < 4; i++) begin
        blank[i] <= 3'd0;
      end
    end else begin
      if (send_start) begin
        rr_lane <= pick_next_rr[start_size];
      end
      for (int i = 0; i < 4; i++) begin
        if (cand_push[i]) begin
          blank[i] <= BLANK_CYCLES - 3'd1;
        end else if (blank[i] != 3'd0) begin
          blank[i] <= blank[i] - 3'd1;
        end
      end
    end
  end

  // Lane room, registered at the boundary. The lane's slot queue in the
  // decision has its own room flag, which the blanking also covers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 16'd0;
    end else begin
      room_q <= cand_ready;
    end
  end

  // First free lane from the round-robin pointer, one pick per size, kept
  // one-hot so that a first beat only selects among registered choices
  logic [1:0] lane_at [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_at[k] = rr_lane + 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_has <= 4'b0000;
      for (int s = 0; s < 4; s++) begin
        pick_lane[s] <= 4'b0000;
        pick_next_rr[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        pick_has[s] <= 1'b0;
        pick_lane[s] <= 4'b0000;
        pick_next_rr[s] <= rr_lane;
        for (int k = 3; k >= 0; k--) begin
          if (room_q[{lane_at[k], 2'(s)}]
              && queue_room[lane_at[k]]
              && blank[lane_at[k]] == 3'd0
              && !cand_push[lane_at[k]]) begin
            pick_has[s] <= 1'b1;
            pick_lane[s] <= 4'b0001 << lane_at[k];
            pick_next_rr[s] <= lane_at[k] + 2'd1;
          end
        end
      end
    end
  end

  // Candidate bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 4'b0000;
      cand_first <= 1'b0;
    end else begin
      if (send_start) begin
        cand_valid <= lane_sel;
      end else if (cont || padding) begin
        cand_valid <= cur_lane;
      end else begin
        cand_valid <= 4'b0000;
      end
      cand_first <= send_start;
    end
  end

  assign cand_push = cand_first ? cand_valid : 4'b0000;

  // The lane header has room for slot bit 0 only. The decision matches costs
  // to slots through its queues and never reads the bit that comes back.
  assign cand_header = {cand_slot[0], cand_fields};

  always_ff @(posedge clk) begin
    if (accept) begin
      cand_data <= beat_data;
      cand_fields <= beat_header[HDR_LAST-1:0];
      cand_slot <= start_tu ? next_slot : tu_slot;
    end
    cand_last <= (cont || padding) && beats_left == 7'd1;
  end

  // Settings for the TU, taken with its first beat. The lanes latch cfg_ with
  // each header only, so the change may overlap the last beats of the TU
  // before.
  always_ff @(posedge clk) begin
    if (start_tu) begin
      cfg_lambda <= beat_lambda;
      cfg_weight <= beat_weight;
      cfg_rdoq_en <= beat_rdoq_en;
    end
  end

  // TU events for the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tu_open <= 1'b0;
      tu_close <= 1'b0;
      cand_sent <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      tu_open <= start_tu;
      tu_close <= (start && hdr_last) || ((err_no_sop || err_sop) && tu_active);
      cand_sent <= (cont || padding) && beats_left == 7'd1;
      framing_error <= err_no_sop || err_tu || err_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (start_tu) begin
      tu_open_slot <= next_slot;
      tu_open_base <= ring_next;
      tu_open_tag <= beat_header[HDR_TAG +: 8];
      tu_open_size <= beat_header[HDR_SIZE +: 2];
    end
    if (start) begin
      tu_close_slot <= start_tu ? next_slot : tu_slot;
      tu_close_count <= start_tu ? 5'd1 : tu_cands + 5'd1;
    end else if (err_no_sop || err_sop) begin
      tu_close_slot <= tu_slot;
      tu_close_count <= tu_cands;
    end
  end

endmodule
