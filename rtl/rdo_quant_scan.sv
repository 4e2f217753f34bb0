// RDOQ issue order: every coefficient of the block in reverse scan.
// A block is taken in the last slot of the one before, or while none issues,
// and issues its first coefficient in the next cycle if room is shown for its
// size, else once room is shown; then one coefficient a cycle with no gap. Groups are stepped backwards along the
// diagonal scan, and positions inside a group count p from 15 down to 0.
module rdo_quant_scan (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       launch,
  input  logic [1:0] launch_size,
  input  logic       launch_bank,
  input  logic       room,
  output logic       ready,
  output logic [1:0] room_size,

  output logic       slot_valid,
  output logic       slot_bank,
  output logic [1:0] slot_size,
  output logic [3:0] slot_p,
  output logic [2:0] slot_gx,
  output logic [2:0] slot_gy,
  output logic       slot_block_first,
  output logic       slot_block_last,
  output logic       slot_first_group,
  output logic       slot_below_prev,
  output logic       slot_dc_group
);

  logic       waiting;
  logic [2:0] last_group;
  logic [3:0] diagonal;
  logic [3:0] next_gy;
  logic       start;
  logic [2:0] launch_group;

  assign last_group = 3'((4'd1 << slot_size) - 4'd1);

  // group flags
  assign slot_dc_group = slot_gx == 3'd0 && slot_gy == 3'd0;
  assign slot_first_group = slot_gx == last_group && slot_gy == last_group;
  assign slot_block_first = slot_valid && slot_first_group && slot_p == 4'd15;
  assign slot_block_last = slot_valid && slot_dc_group && slot_p == 4'd0;

  // The group processed just before (0,0) and (W-1,W-2) is their lower
  // neighbour, so its coded flag arrives late for these two groups.
  assign slot_below_prev = slot_size != 2'd0
                        && (slot_dc_group || (slot_gx == last_group && slot_gy == last_group - 3'd1));

  // room is asked for the size of the block being taken, or of the one waiting
  assign ready = !waiting && (!slot_valid || slot_block_last);
  assign room_size = launch ? launch_size : slot_size;
  assign start = waiting && room;
  assign launch_group = 3'((4'd1 << launch_size) - 4'd1);

  // previous diagonal, entered at its smallest y
  assign diagonal = {1'b0, slot_gx} + {1'b0, slot_gy};
  assign next_gy = diagonal > {1'b0, last_group} ? diagonal - {1'b0, last_group} - 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      waiting <= 1'b0;
      slot_bank <= 1'b0;
      slot_size <= 2'd0;
      slot_p <= 4'd0;
      slot_gx <= 3'd0;
      slot_gy <= 3'd0;
    end else if (launch) begin
      slot_valid <= room;
      waiting <= !room;
      slot_bank <= launch_bank;
      slot_size <= launch_size;
      slot_p <= 4'd15;
      slot_gx <= launch_group;
      slot_gy <= launch_group;
    end else if (start) begin
      slot_valid <= 1'b1;
      waiting <= 1'b0;
    end else if (slot_valid) begin
      if (slot_block_last) begin
        slot_valid <= 1'b0;
      end else if (slot_p != 4'd0) begin
        slot_p <= slot_p - 4'd1;
      end else if (slot_gx != 3'd0 && slot_gy != last_group) begin
        slot_p <= 4'd15;
        slot_gx <= slot_gx - 3'd1;
        slot_gy <= slot_gy + 3'd1;
      end else begin
        slot_p <= 4'd15;
        slot_gx <= 3'(diagonal - 4'd1 - next_gy);
        slot_gy <= 3'(next_gy);
      end
    end
  end

endmodule
