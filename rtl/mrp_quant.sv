// ============================================================================
// mrp_quant.sv  Two-lane Morton key quantizer
// ============================================================================

module mrp_quant
  import mrp_float_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         centroid_valid,
  output logic         centroid_ready,
  input  logic [1:0]   centroid_keep,
  input  logic         centroid_last,
  input  logic         centroid_error,
  input  logic [255:0] centroid_data,

  input  logic [95:0]  bound_low,
  input  logic [95:0]  scale,
  input  logic [2:0]   degenerate,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [1:0]   rec_keep,
  output logic         rec_last,
  output logic         rec_error,
  output logic [127:0] rec_data,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Types and helpers
  // --------------------------------------------------------------------------
  localparam int STAGES   = 10;
  localparam int CHANNELS = 6;

  localparam logic [1:0] MODE_PRODUCT = 2'd0;
  localparam logic [1:0] MODE_ZERO    = 2'd1;
  localparam logic [1:0] MODE_MAXIMUM = 2'd2;

  localparam logic [47:0] BOOTH_CONSTANT = 48'h5555_5600_0000;

  typedef logic [13:0][47:0] rows_t;

  typedef struct packed {
    logic [1:0]  keep;
    logic        last;
    logic        error;
    logic [31:0] id_1;
    logic [31:0] id_0;
  } side_t;

  typedef struct packed {
    logic [1:0]   keep;
    logic         last;
    logic         error;
    logic [127:0] data;
  } entry_t;

  // One carry-save level: every group of three rows becomes a sum row and a
  // carry row, and the rows left over pass through.
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t       result;
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    int          groups;

    result = '0;
    groups = count / 3;
    for (int g = 0; g < 5; g++) begin
      if (g < groups) begin
        a = rows[3 * g];
        b = rows[3 * g + 1];
        c = rows[3 * g + 2];
        result[2 * g]     = a ^ b ^ c;
        result[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
    end
    for (int r = 0; r < 2; r++)
      if (r < count - 3 * groups)
        result[2 * groups + r] = rows[3 * groups + r];
    return result;
  endfunction

  typedef struct packed {
    logic [1:0] mode;
    logic [9:0] exponent;
    logic [9:0] integer_bits;
  } rounded_t;

  // Round the product to 24 bits and keep its integer part.
  // Only the integer bits and the carry out of the rounded significand are
  // kept, and the sticky bit cannot reach them: it decides a round-up only
  // when significand[0] is 0, and that increment ends at bit 0. So the round
  // takes guard & significand[0], and the product's low bits below the guard
  // are not kept at all.
  function automatic rounded_t round_product(input logic [1:0]  mode,
                                             input logic [25:0] product_high,
                                             input logic [9:0]  exponent_base);
    rounded_t    result;
    logic        top;
    logic [23:0] significand;
    logic        guard;
    logic [48:0] rounded;
    logic [48:0] exponent;

    top         = product_high[25];
    significand = top ? product_high[25:2] : product_high[24:1];
    guard       = top ? product_high[1] : product_high[0];
    rounded     = prefix_add({24'd0, significand}, 48'd0, guard & significand[0]);
    exponent    = prefix_add({38'd0, exponent_base}, {46'd0, top & rounded[24], top ^ rounded[24]}, 1'b0);

    result.mode         = mode;
    result.exponent     = exponent[9:0];
    result.integer_bits = rounded[24] ? 10'b10_0000_0000 : rounded[23:14];
    return result;
  endfunction

  // Floor and clamp to 0 .. 1023
  function automatic logic [9:0] clamp(input rounded_t value);
    logic saturate;

    saturate = (value.exponent[8:4] != 5'd0) | (value.exponent[3] & (value.exponent[2] | value.exponent[1]));
    if (value.mode == MODE_ZERO)
      return 10'd0;
    if (value.mode == MODE_MAXIMUM)
      return 10'd1023;
    if (value.exponent[9])
      return 10'd0;
    if (saturate)
      return 10'd1023;
    return value.integer_bits >> (4'd9 - value.exponent[3:0]);
  endfunction

  function automatic logic [29:0] interleave(input logic [9:0] x,
                                             input logic [9:0] y,
                                             input logic [9:0] z);
    logic [29:0] key;
    for (int i = 0; i < 10; i++) begin
      key[3 * i]     = x[i];
      key[3 * i + 1] = y[i];
      key[3 * i + 2] = z[i];
    end
    return key;
  endfunction

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------
  // Every stage moves together. The output buffer has two entries and stops
  // the pipeline only when both are full, so the stall enable comes from a
  // register.
  logic               advance;
  logic [STAGES-1:0]  stage_valid;
  side_t              side [STAGES];
  logic               load [STAGES];

  entry_t             head;
  entry_t             second;
  logic               head_valid;
  logic               second_valid;
  entry_t             entry_in;

  assign advance        = ~second_valid;
  assign centroid_ready = advance;

  assign load[0] = advance & centroid_valid;
  for (genvar s = 1; s < STAGES; s++) begin : g_load
    assign load[s] = advance & stage_valid[s - 1];
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[STAGES-2:0], centroid_valid};
  end

  side_t side_in;

  assign side_in.keep  = centroid_keep;
  assign side_in.last  = centroid_last;
  assign side_in.error = centroid_error;
  assign side_in.id_0  = centroid_data[127:96];
  assign side_in.id_1  = centroid_data[255:224];

  always_ff @(posedge clk) begin
    if (load[0])
      side[0] <= side_in;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_side
    always_ff @(posedge clk) begin
      if (load[s])
        side[s] <= side[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Per-axis datapath
  // --------------------------------------------------------------------------
  // Channel 3 * lane + axis, axis 0 = x, 1 = y, 2 = z.
  logic [9:0] quantized [CHANNELS];

  // Radix-4 Booth digits of the scale significand and the scale exponent
  // less both biases are fixed for a job, so they are registered per axis
  // while the pipeline is empty. The scale step runs only then, and the
  // first centroid of a pass loads them on its way in. Digit 12 is always
  // +1 because of the hidden bit.
  logic [2:0][11:0] digit_negative;
  logic [2:0][11:0] digit_one;
  logic [2:0][11:0] digit_two;
  logic [2:0][9:0]  factor_bias;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [24:0] recode;
    logic [48:0] bias;
    logic [11:0] negative;
    logic [11:0] one;
    logic [11:0] two;
    logic [9:0]  exponent;

    assign recode = {1'b1, scale[32 * axis +: 23], 1'b0};
    assign bias   = prefix_add({40'd0, scale[32 * axis + 23 +: 8]}, 48'h0000_0000_0302, 1'b0);

    always_ff @(posedge clk) begin
      if (!busy) begin
        for (int i = 0; i < 12; i++) begin
          negative[i] <= recode[2 * i + 2] & ~(recode[2 * i + 1] & recode[2 * i]);
          one[i]      <= recode[2 * i + 1] ^ recode[2 * i];
          two[i]      <= (recode[2 * i + 2] & ~recode[2 * i + 1] & ~recode[2 * i]) |
                         (~recode[2 * i + 2] & recode[2 * i + 1] & recode[2 * i]);
        end
        exponent <= bias[9:0];
      end
    end

    assign digit_negative[axis] = negative;
    assign digit_one[axis]      = one;
    assign digit_two[axis]      = two;
    assign factor_bias[axis]    = exponent;
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    localparam int LANE = ch / 3;
    localparam int AXIS = ch % 3;

    logic [31:0] low;
    logic        axis_degenerate;

    assign low             = bound_low[32 * AXIS +: 32];
    assign axis_degenerate = degenerate[AXIS];

    logic [31:0]  coordinate;
    sub_order_t   order;
    sub_align_t   align;
    sub_sum_t     sum;
    sub_norm_t    norm;
    sub_round_t   rounding;
    logic [31:0]  difference;
    logic [47:1]  sum_row;     // bit 0 reaches only the unused low product
    logic [47:1]  carry_row;   // bit 0 of the carry row is always 0
    logic [9:0]   base_6;
    logic [1:0]   mode_6;
    logic [25:0]  product_high;
    logic [9:0]   base_7;
    logic [1:0]   mode_7;
    rounded_t     rounded;
    logic [9:0]   result;

    // input register
    always_ff @(posedge clk) begin
      if (load[0])
        coordinate <= flush_subnormal(centroid_data[128 * LANE + 32 * AXIS +: 32]);
    end

    // subtract c - low
    always_ff @(posedge clk) begin
      if (load[1])
        order <= sub_order(coordinate, low);
    end

    always_ff @(posedge clk) begin
      if (load[2])
        align <= sub_align(order);
    end

    always_ff @(posedge clk) begin
      if (load[3])
        sum <= sub_add(align);
    end

    always_ff @(posedge clk) begin
      if (load[4])
        norm <= sub_normalize(sum);
    end

    always_ff @(posedge clk) begin
      if (load[5])
        rounding <= sub_increment(norm);
    end

    assign difference = sub_pack(rounding);

    // multiply by the scale, carry-save tree
    logic        difference_nan;
    logic        difference_infinite;
    logic        difference_zero;
    logic [1:0]  mode_next;
    logic [23:0] multiplicand;
    rows_t       partial;
    rows_t       level_1;
    rows_t       level_2;
    rows_t       level_3;
    rows_t       level_4;
    rows_t       level_5;
    rows_t       level_6;

    assign difference_nan      = (difference[30:23] == 8'hFF) && (difference[22:0] != 23'd0);
    assign difference_infinite = (difference[30:23] == 8'hFF) && (difference[22:0] == 23'd0);
    assign difference_zero     = (difference[30:23] == 8'd0);

    always_comb begin
      if (axis_degenerate || difference_nan || difference[31] || difference_zero)
        mode_next = MODE_ZERO;
      else if (difference_infinite)
        mode_next = MODE_MAXIMUM;
      else
        mode_next = MODE_PRODUCT;
    end

    // The product counts only for a finite, normal difference, so the
    // multiplicand takes the rounded significand ahead of the packing.
    logic [23:0] significand;

    assign significand  = sub_significand(rounding);
    assign multiplicand = {1'b1, significand[22:0]};

    // Each negative row is inverted with its +1 in the correction row. The
    // sign extensions are replaced by an inverted sign bit per row and one
    // constant, -sum(2^(25 + 2i)) modulo 2^48.
    logic [47:0] correction;

    always_comb begin
      logic [24:0] magnitude;
      partial    = '0;
      correction = BOOTH_CONSTANT;
      for (int i = 0; i < 12; i++) begin
        if (digit_one[AXIS][i])
          magnitude = {1'b0, multiplicand};
        else if (digit_two[AXIS][i])
          magnitude = {multiplicand, 1'b0};
        else
          magnitude = 25'd0;
        partial[i]        = {22'd0, ~digit_negative[AXIS][i], magnitude ^ {25{digit_negative[AXIS][i]}}} << (2 * i);
        correction[2 * i] = digit_negative[AXIS][i];
      end
      partial[12] = {multiplicand, 24'd0};
      partial[13] = correction;
    end

    assign level_1 = compress(partial, 14);
    assign level_2 = compress(level_1, 10);
    assign level_3 = compress(level_2, 7);
    assign level_4 = compress(level_3, 5);
    assign level_5 = compress(level_4, 4);
    assign level_6 = compress(level_5, 3);

    logic [48:0] base_next;

    assign base_next = prefix_add({40'd0, difference[30:23]}, {38'd0, factor_bias[AXIS]}, 1'b0);

    always_ff @(posedge clk) begin
      if (load[6]) begin
        sum_row   <= level_6[0][47:1];
        carry_row <= level_6[1][47:1];
        base_6    <= base_next[9:0];
        mode_6    <= mode_next;
      end
    end

    // carry-propagate add
    logic [48:0] product;

    assign product = prefix_add({sum_row, 1'b0}, {carry_row, 1'b0}, 1'b0);

    always_ff @(posedge clk) begin
      if (load[7]) begin
        product_high   <= product[47:22];
        base_7         <= base_6;
        mode_7         <= mode_6;
      end
    end

    // round
    always_ff @(posedge clk) begin
      if (load[8])
        rounded <= round_product(mode_7, product_high, base_7);
    end

    // floor and clamp
    always_ff @(posedge clk) begin
      if (load[9])
        result <= clamp(rounded);
    end

    assign quantized[ch] = result;
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  side_t side_out;
  logic  push;
  logic  pop;

  assign side_out       = side[STAGES-1];
  assign entry_in.keep  = side_out.keep;
  assign entry_in.last  = side_out.last;
  assign entry_in.error = side_out.error;
  assign entry_in.data  = {2'b00, interleave(quantized[3], quantized[4], quantized[5]), side_out.id_1,
                           2'b00, interleave(quantized[0], quantized[1], quantized[2]), side_out.id_0};

  assign push = advance & stage_valid[STAGES-1];
  assign pop  = head_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (!head_valid || pop)
        head_valid <= push | second_valid;
      if (second_valid)
        second_valid <= ~pop;
      else
        second_valid <= push & head_valid & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid && pop)
      head <= second;
    else if (push && (!head_valid || pop))
      head <= entry_in;
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && !pop)
      second <= entry_in;
  end

  assign rec_valid = head_valid;
  assign rec_keep  = head.keep;
  assign rec_last  = head.last;
  assign rec_error = head.error;
  assign rec_data  = head.data;

  assign busy = (stage_valid != '0) | head_valid;

endmodule
