// SSE and cost of each block. We square up to four error samples a cycle in
// two stages of 8-bit products, sum them into a 42-bit SSE, and meanwhile
// multiply the block's rate by its lambda in a radix-4 shift-add unit. Rates
// and costs share one queue in block order: a rate takes an entry when it
// arrives, the SSE of the oldest open entry turns it into a cost, and costs
// leave from the head.
module rdo_cost
  import rdo_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // residual error
  input  logic [3:0]               eps_valid,
  input  logic [63:0]              eps_data,
  input  logic                     eps_end,

  // rate
  input  logic                     rate_valid,
  input  logic [25:0]              rate_total,
  input  logic [LAMBDA_WIDTH-1:0]  rate_lambda,
  input  logic [3:0]               rate_candidate,
  input  logic                     rate_slot,

  // costs
  output logic                     cost_valid,
  input  logic                     cost_ready,
  output logic [COST_WIDTH-1:0]    cost_value,
  output logic [3:0]               cost_candidate,
  output logic                     cost_slot,

  output logic                     idle
);

  // The level buffer gives room to at most eight candidates whose costs have
  // not left the lane, so the queue never overflows and needs no full flag.
  localparam int ENTRIES = 8;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int SSE_WIDTH = 42;
  localparam int RATE_COST_WIDTH = 34;
  localparam int MULTIPLY_STEPS = LAMBDA_WIDTH / 2;

  // error samples
  logic               sample_valid;
  logic               sample_end;
  logic signed [15:0] sample [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_end <= 1'b0;
    end else begin
      sample_valid <= |eps_valid || eps_end;
      sample_end <= eps_end;
    end
  end

  always_ff @(posedge clk) begin
    if (|eps_valid || eps_end) begin
      for (int j = 0; j < 4; j++) begin
        sample[j] <= eps_valid[j] ? eps_data[16*j +: 16] : 16'sd0;
      end
    end
  end

  // partial squares
  // With x = 256 h + l (h signed, l unsigned), x * x = (h h << 16) + (h l << 9) + l l.
  logic               product_valid;
  logic               product_end;
  logic [14:0]        product_high [4];
  logic signed [15:0] product_cross [4];
  logic [15:0]        product_low [4];
  logic signed [7:0]  high [4];
  logic signed [8:0]  low [4];
  logic signed [15:0] high_square [4];
  logic signed [16:0] cross_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_end <= sample_end;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      high[j] = sample[j][15:8];
      low[j] = {1'b0, sample[j][7:0]};
      high_square[j] = high[j] * high[j];
      cross_product[j] = high[j] * low[j];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int j = 0; j < 4; j++) begin
        product_high[j] <= high_square[j][14:0];
        product_cross[j] <= cross_product[j][15:0];
        product_low[j] <= sample[j][7:0] * sample[j][7:0];
      end
    end
  end

  // pair sums
  logic        pair_valid;
  logic        pair_end;
  logic [31:0] pair_sum [2];
  logic [31:0] pair_next [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_end <= 1'b0;
    end else begin
      pair_valid <= product_valid;
      pair_end <= product_end;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_next[p] = '0;
      for (int q = 0; q < 2; q++) begin
        pair_next[p] = pair_next[p]
                     + {1'b0, product_high[2*p+q], 16'd0}
                     + {{7{product_cross[2*p+q][15]}}, product_cross[2*p+q], 9'd0}
                     + {16'd0, product_low[2*p+q]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int p = 0; p < 2; p++) begin
        pair_sum[p] <= pair_next[p];
      end
    end
  end

  // block accumulation
  logic                 block_open;
  logic [SSE_WIDTH-1:0] accumulator;
  logic [SSE_WIDTH-1:0] accumulator_next;
  logic                 sse_valid;
  logic [SSE_WIDTH-1:0] sse_value;
  logic                 combine_write;

  always_comb begin
    accumulator_next = (block_open ? accumulator : '0)
                     + SSE_WIDTH'(pair_sum[0])
                     + SSE_WIDTH'(pair_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      sse_valid <= 1'b0;
    end else begin
      if (pair_valid) begin
        block_open <= !pair_end;
      end
      if (pair_valid && pair_end) begin
        sse_valid <= 1'b1;
      end else if (combine_write) begin
        sse_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      accumulator <= accumulator_next;
    end
    if (pair_valid && pair_end) begin
      sse_value <= accumulator_next;
    end
  end

  // lambda times rate
  logic                   multiply_busy;
  logic                   multiply_done;
  logic [3:0]             multiply_step;
  logic [25:0]            multiplicand;
  logic [27:0]            multiplicand_triple;
  logic [25:0]            product_upper;
  logic [23:0]            product_lower;
  logic [3:0]             multiply_candidate;
  logic                   multiply_slot;
  logic [27:0]            multiply_addend;
  logic [27:0]            multiply_sum;

  always_comb begin
    case (product_lower[1:0])
      2'd0: multiply_addend = '0;
      2'd1: multiply_addend = {2'b00, multiplicand};
      2'd2: multiply_addend = {1'b0, multiplicand, 1'b0};
      default: multiply_addend = multiplicand_triple;
    endcase
    multiply_sum = {2'b00, product_upper} + multiply_addend;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      multiply_done <= 1'b0;
      multiply_step <= '0;
    end else begin
      multiply_done <= multiply_busy && multiply_step == 4'(MULTIPLY_STEPS - 1);
      if (rate_valid) begin
        multiply_busy <= 1'b1;
        multiply_step <= '0;
      end else if (multiply_busy) begin
        multiply_busy <= multiply_step != 4'(MULTIPLY_STEPS - 1);
        multiply_step <= multiply_step + 4'd1;
      end
    end
  end

  // Lambda sits in the low half of the product register and shifts out two
  // bits a step while the low product bits shift in behind it.
  always_ff @(posedge clk) begin
    if (rate_valid) begin
      multiplicand <= rate_total;
      multiplicand_triple <= {2'b00, rate_total} + {1'b0, rate_total, 1'b0};
      product_upper <= '0;
      product_lower <= rate_lambda;
      multiply_candidate <= rate_candidate;
      multiply_slot <= rate_slot;
    end else if (multiply_busy) begin
      product_upper <= multiply_sum[27:2];
      product_lower <= {multiply_sum[1:0], product_lower[23:2]};
    end
  end

  // rate and cost queue
  logic [RATE_COST_WIDTH-1:0] entry_value [ENTRIES];
  logic [3:0]                 entry_candidate [ENTRIES];
  logic                       entry_slot [ENTRIES];
  logic [INDEX_WIDTH:0]       write_pointer;
  logic [INDEX_WIDTH:0]       pair_pointer;
  logic [INDEX_WIDTH:0]       read_pointer;
  logic [INDEX_WIDTH-1:0]     write_index;
  logic [INDEX_WIDTH-1:0]     pair_index;
  logic [INDEX_WIDTH-1:0]     read_index;
  logic                       rate_waiting;
  logic [RATE_COST_WIDTH-1:0] combine_rate;
  logic [SSE_WIDTH:0]         combine_sum;
  logic [COST_WIDTH-1:0]      combine_cost;

  assign write_index = write_pointer[INDEX_WIDTH-1:0];
  assign pair_index = pair_pointer[INDEX_WIDTH-1:0];
  assign read_index = read_pointer[INDEX_WIDTH-1:0];
  assign rate_waiting = pair_pointer != write_pointer;

  // saturate at 2^32 - 1
  always_comb begin
    combine_sum = {1'b0, sse_value} + (SSE_WIDTH + 1)'(combine_rate);
    combine_cost = |combine_sum[SSE_WIDTH:COST_WIDTH] ? '1 : combine_sum[COST_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      pair_pointer <= '0;
      read_pointer <= '0;
      combine_write <= 1'b0;
    end else begin
      if (multiply_done) begin
        write_pointer <= write_pointer + 1'b1;
      end
      combine_write <= sse_valid && rate_waiting && !combine_write;
      if (combine_write) begin
        pair_pointer <= pair_pointer + 1'b1;
      end
      if (cost_valid && cost_ready) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // The add and the saturation take a cycle of their own after the entry is
  // read, to keep the 8:1 select out of the 43-bit carry path.
  always_ff @(posedge clk) begin
    if (sse_valid && rate_waiting && !combine_write) begin
      combine_rate <= entry_value[pair_index];
    end
    if (multiply_done) begin
      entry_value[write_index] <= {product_upper, product_lower[23:16]};
      entry_candidate[write_index] <= multiply_candidate;
      entry_slot[write_index] <= multiply_slot;
    end
    if (combine_write) begin
      entry_value[pair_index] <= RATE_COST_WIDTH'(combine_cost);
    end
  end

  // head of the queue
  assign cost_valid = read_pointer != pair_pointer;
  assign cost_value = entry_value[read_index][COST_WIDTH-1:0];
  assign cost_candidate = entry_candidate[read_index];
  assign cost_slot = entry_slot[read_index];

  assign idle = !sample_valid
             && !product_valid
             && !pair_valid
             && !block_open
             && !sse_valid
             && !multiply_busy
             && !multiply_done
             && write_pointer == read_pointer;

endmodule
