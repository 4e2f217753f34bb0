// Rate-table refresh from the rt_ port into every lane.
// The header word is taken at once, then dispatch is asked to stop at its
// next TU boundary. Once dispatch has stopped and every lane has finished
// RDOQ, the 128 entries are taken at one a cycle and broadcast as rtw_ writes,
// an entry's place in the burst giving its table and address.
module rdo_rate_load
  import rdo_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // rate-table port
  input  logic                          rt_valid,
  output logic                          rt_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   rt_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          rt_last,

  // broadcast writes to the lanes
  output logic                          rtw_valid,
  output logic                          rtw_table,
  output logic [5:0]                    rtw_addr,
  output logic [RATE_ENTRY_WIDTH-1:0]   rtw_data,
  input  logic [3:0]                    rdoq_idle,

  // dispatch
  output logic                          hold_req,
  input  logic                          held,

  // status and events
  output logic                          tables_valid,
  output logic                          refresh_done,
  output logic                          length_error
);

  // Cycles that dispatch must have been stopped before the lanes' idle
  // flags are trusted. A first beat needs up to five cycles to pull a flag
  // low at our input register, and one cycle is kept as margin.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_LANES,
    LOAD
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       rt_ready_r;
  logic [6:0] index;
  logic [2:0] drain;
  logic [3:0] idle_q;

  assign rt_ready = rt_ready_r;
  assign hold_req = (state != WAIT_HEADER);

  // Word classification
  logic accept;
  logic is_header;
  logic header_ok;
  logic entry;
  logic entry_final;
  logic restart;
  logic error;
  logic lanes_ready;

  assign accept = rt_valid && rt_ready_r;
  assign is_header = rt_data[31];
  assign header_ok = accept && is_header && !rt_last;
  assign entry = (state == LOAD) && accept && !is_header;
  assign entry_final = entry && index == 7'd127 && rt_last;
  assign lanes_ready = held && drain == DRAIN_CYCLES && (&idle_q);

  // A header word inside a burst ends that burst as too short and starts the
  // next one, so a burst that follows a cut one is still taken whole.
  assign restart = (state == LOAD) && header_ok;

  always_comb begin
    error = 1'b0;
    if (state == WAIT_HEADER) begin
      error = accept && is_header && rt_last;
    end else if (state == LOAD && accept) begin
      error = is_header || (rt_last != (index == 7'd127));
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (header_ok) begin
          state_next = WAIT_LANES;
        end
      end
      WAIT_LANES: begin
        if (lanes_ready) begin
          state_next = LOAD;
        end
      end
      default: begin
        if (entry_final || (error && !restart)) begin
          state_next = WAIT_HEADER;
        end
      end
    endcase
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
      rt_ready_r <= 1'b0;
      index <= 7'd0;
      drain <= 3'd0;
      idle_q <= 4'b0000;
      tables_valid <= 1'b0;
      refresh_done <= 1'b0;
      length_error <= 1'b0;
      rtw_valid <= 1'b0;
    end else begin
      state <= state_next;
      rt_ready_r <= (state_next != WAIT_LANES);
      idle_q <= rdoq_idle;

      if (state != WAIT_LANES || !held) begin
        drain <= 3'd0;
      end else if (drain != DRAIN_CYCLES) begin
        drain <= drain + 3'd1;
      end

      if (restart || state_next != LOAD) begin
        index <= 7'd0;
      end else if (entry) begin
        index <= index + 7'd1;
      end

      if (entry_final) begin
        tables_valid <= 1'b1;
      end else if (error || (state == WAIT_LANES && lanes_ready)) begin
        tables_valid <= 1'b0;
      end

      refresh_done <= entry_final;
      length_error <= error;
      rtw_valid <= entry;
    end
  end

  // Broadcast write
  always_ff @(posedge clk) begin
    if (entry) begin
      rtw_table <= index[6];
      rtw_addr <= index[5:0];
      rtw_data <= rt_data[RATE_ENTRY_WIDTH-1:0];
    end
  end

endmodule
