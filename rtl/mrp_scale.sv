// ============================================================================
// mrp_scale.sv  Per-axis extent and 1024 / extent divider
// ============================================================================

module mrp_scale
  import mrp_float_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [95:0] bound_low,
  input  logic [95:0] bound_high,

  output logic [95:0] low,
  output logic [95:0] scale,
  output logic [2:0]  degenerate,
  output logic        unsplit,
  output logic        done,
  output logic        busy
);

  localparam logic [3:0] STATE_IDLE      = 4'd0;
  localparam logic [3:0] STATE_ORDER     = 4'd1;
  localparam logic [3:0] STATE_ALIGN     = 4'd2;
  localparam logic [3:0] STATE_ADD       = 4'd3;
  localparam logic [3:0] STATE_NORMALIZE = 4'd4;
  localparam logic [3:0] STATE_ROUND     = 4'd5;
  localparam logic [3:0] STATE_PACK      = 4'd6;
  localparam logic [3:0] STATE_CHECK     = 4'd7;
  localparam logic [3:0] STATE_DIVIDE    = 4'd8;
  localparam logic [3:0] STATE_QUOTIENT  = 4'd9;
  localparam logic [3:0] STATE_RESULT    = 4'd10;

  logic [3:0]  state;
  logic [1:0]  axis;
  logic [4:0]  step;

  logic [31:0] operand_high;
  logic [31:0] operand_low;
  sub_order_t  order;
  sub_align_t  align;
  sub_sum_t    sum;
  sub_norm_t   norm;
  sub_round_t  rounding;
  logic [31:0] extent;

  logic [24:0] remainder;
  logic [22:0] divisor;    // fraction of the divisor; its hidden bit is always 1
  logic [24:0] quotient;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic extent_usable;
  logic last_axis;

  assign extent_usable = ~extent[31] & (extent[30:23] != 8'd0) & (extent[30:23] != 8'hFF);
  assign last_axis     = (axis == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE:      if (start) state <= STATE_ORDER;
        STATE_ORDER:     state <= STATE_ALIGN;
        STATE_ALIGN:     state <= STATE_ADD;
        STATE_ADD:       state <= STATE_NORMALIZE;
        STATE_NORMALIZE: state <= STATE_ROUND;
        STATE_ROUND:     state <= STATE_PACK;
        STATE_PACK:      state <= STATE_CHECK;
        STATE_CHECK:     state <= extent_usable ? STATE_DIVIDE : STATE_RESULT;
        STATE_DIVIDE:    if (step == 5'd0) state <= STATE_QUOTIENT;
        STATE_QUOTIENT:  state <= STATE_RESULT;
        STATE_RESULT: begin
          if (last_axis) begin
            state <= STATE_IDLE;
            done  <= 1'b1;
          end else begin
            state <= STATE_ORDER;
          end
        end
        default:         state <= STATE_IDLE;
      endcase
    end
  end

  assign busy = (state != STATE_IDLE);

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start)
      axis <= 2'd0;
    else if (state == STATE_RESULT)
      axis <= axis + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Extent = high - low
  // --------------------------------------------------------------------------
  // The low bounds are held for the quantizer until the next start.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start)
      low <= bound_low;
  end

  // The bounds hold still until the next job's first pass, which starts
  // after this step has finished.
  logic [1:0] next_axis;
  logic       operand_load;

  assign next_axis    = (state == STATE_IDLE) ? 2'd0 : axis + 2'd1;
  assign operand_load = (state == STATE_IDLE && start) || (state == STATE_RESULT && !last_axis);

  logic [31:0] axis_high;
  logic [31:0] axis_low;

  always_comb begin
    case (next_axis)
      2'd0:    begin axis_high = bound_high[31:0];  axis_low = bound_low[31:0];  end
      2'd1:    begin axis_high = bound_high[63:32]; axis_low = bound_low[63:32]; end
      default: begin axis_high = bound_high[95:64]; axis_low = bound_low[95:64]; end
    endcase
  end

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_high <= flush_subnormal(axis_high);
      operand_low  <= flush_subnormal(axis_low);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ORDER)
      order <= sub_order(operand_high, operand_low);
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ALIGN)
      align <= sub_align(order);
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ADD)
      sum <= sub_add(align);
  end

  always_ff @(posedge clk) begin
    if (state == STATE_NORMALIZE)
      norm <= sub_normalize(sum);
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ROUND)
      rounding <= sub_increment(norm);
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PACK)
      extent <= sub_pack(rounding);
  end

  // --------------------------------------------------------------------------
  // Restoring division of 2.0 by the extent significand
  // --------------------------------------------------------------------------
  // The quotient 2 / significand lies in (1, 2) for a significand above 1.0,
  // so its first bit is always set. A significand of exactly 1.0 is exact
  // and handled at the result.
  logic [48:0] trial;
  logic [23:0] difference;
  logic        fits;

  assign trial      = prefix_add({23'd0, remainder}, {23'd0, 2'b10, ~divisor}, 1'b1);
  assign difference = trial[23:0];
  assign fits       = trial[25];

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      remainder <= 25'h100_0000;
      divisor   <= extent[22:0];
      step      <= 5'd24;
    end else if (state == STATE_DIVIDE) begin
      remainder <= {fits ? difference : remainder[23:0], 1'b0};
      quotient  <= {quotient[23:0], fits};
      step      <= step - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Round, overflow and degenerate flags
  // --------------------------------------------------------------------------
  // The rounded quotient never reaches 2.0, because 2 / (1 + 2^-23) is
  // below 2 - 2^-24, so the exponent needs no rounding carry.
  logic [23:0] significand;
  logic        round_up;
  logic [48:0] rounded;
  logic [22:0] fraction;
  logic [48:0] exponent_power;
  logic [48:0] exponent_general;
  logic [9:0]  exponent;
  logic [31:0] axis_scale;
  logic        axis_degenerate;

  assign significand = quotient[24:1];
  assign round_up    = quotient[0] & ((remainder != 25'd0) | significand[0]);
  assign rounded     = prefix_add({24'd0, significand}, 48'd0, round_up);

  always_ff @(posedge clk) begin
    if (state == STATE_QUOTIENT)
      fraction <= rounded[22:0];
  end

  assign exponent_power   = prefix_add(48'd264, {38'd0, ~{2'b00, extent[30:23]}}, 1'b1);
  assign exponent_general = prefix_add(48'd263, {38'd0, ~{2'b00, extent[30:23]}}, 1'b1);

  always_comb begin
    if (extent[22:0] == 23'd0)
      exponent = exponent_power[9:0];
    else
      exponent = exponent_general[9:0];

    axis_degenerate = ~extent_usable | (exponent[9:8] != 2'b00) | (&exponent[7:0]);
    if (axis_degenerate)
      axis_scale = 32'd0;
    else if (extent[22:0] == 23'd0)
      axis_scale = {1'b0, exponent[7:0], 23'd0};
    else
      axis_scale = {1'b0, exponent[7:0], fraction};
  end

  // Written per axis by case, because the synthesis reader loses
  // variable-base part-select writes.
  always_ff @(posedge clk) begin
    if (state == STATE_RESULT) begin
      case (axis)
        2'd0:    scale[31:0]  <= axis_scale;
        2'd1:    scale[63:32] <= axis_scale;
        default: scale[95:64] <= axis_scale;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      degenerate <= 3'b000;
    else if (state == STATE_RESULT)
      degenerate[axis] <= axis_degenerate;
  end

  assign unsplit = &degenerate;

endmodule
