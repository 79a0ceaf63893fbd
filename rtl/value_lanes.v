// Value lanes: token queue, value-scale multiply, shared exponent and the 128 value sums with Z.
`default_nettype none

module value_lanes #(
  parameter integer LANES = 32
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // probabilities from the online softmax
  input  wire          prob_valid,
  input  wire          prob_first,
  input  wire [15:0]   prob_value,
  input  wire [9:0]    prob_rise,
  input  wire          prob_guard,
  input  wire [5:0]    prob_guard_count,

  // value scale, zero or row exponent of the next token
  input  wire          value_sz_capture,
  input  wire          value_sz_recent,
  input  wire [2:0]    value_sz_token,
  input  wire [63:0]   scale_rd_data,
  input  wire [63:0]   zero_rd_data,

  // lane cycle, aligned with the value read data
  input  wire          value_lane_valid,
  input  wire          value_lane_end,
  input  wire          value_lane_recent,
  input  wire          value_lane_width,
  input  wire [2:0]    value_lane_index,
  input  wire [2:0]    value_lane_word,
  input  wire [1:0]    value_lane_step,
  input  wire          value_lane_slot,
  input  wire          value_lane_first,
  input  wire [255:0]  value_rd_data0,
  input  wire [255:0]  value_rd_data1,

  // sums to the normalizer
  input  wire [3:0]    sum_read_beat,
  output reg  [271:0]  sum_read_data,
  output reg           value_done,
  output reg  [9:0]    value_exp_base,
  output reg  [33:0]   value_zero_sum
);

  localparam integer GROUPS = 128 / LANES;

  generate
    if (LANES != 16 && LANES != 32) begin : g_lanes_check
      value_lanes_supports_only_16_or_32_lanes u_invalid_lanes ();
    end
  endgenerate

  // TOKEN QUEUE

  reg  [33:0] queue_entry [0:3];
  reg  [2:0]  queue_write;
  reg  [2:0]  queue_read;
  wire        queue_pop;

  wire clk_queue;

  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (prob_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  always @(posedge clk_queue) begin
    if (prob_valid) begin
      queue_entry[queue_write[1:0]] <= {prob_first, prob_guard_count, prob_guard, prob_rise, prob_value};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
    end else begin
      if (prob_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  wire [33:0] head = queue_entry[queue_read[1:0]];
  wire [15:0] head_prob = head[15:0];
  wire [9:0]  head_rise = head[25:16];
  wire        head_guard = head[26];
  wire [5:0]  head_guard_count = head[32:27];
  wire        head_first = head[33];

  // SCALE AND ZERO OF THE NEXT TOKEN

  wire clk_capture;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (value_sz_capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  reg  [15:0] token_scale;
  reg  [15:0] token_zero;

  always @(posedge clk_capture) begin
    if (value_sz_recent) begin
      token_scale <= {8'd0, scale_rd_data[8*value_sz_token +: 8]};
      token_zero  <= 16'd0;
    end else begin
      token_scale <= scale_rd_data[16*value_sz_token[1:0] +: 16];
      token_zero  <= zero_rd_data[16*value_sz_token[1:0] +: 16];
    end
  end

  // LANE CYCLE 1: READ DATA

  wire lane1_read = value_lane_valid &&
                    !(value_lane_recent && ((LANES == 32) ? (value_lane_step == 2'd2) : (value_lane_step != 2'd0)));

  wire clk_word;

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (lane1_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  reg  [255:0] value_word;

  always @(posedge clk_word) begin
    value_word <= value_lane_slot ? value_rd_data1 : value_rd_data0;
  end

  // row exponent of a recent token, held for its conversions
  reg  [7:0] row_exp;

  wire clk_lane2;

  clock_gate u_gate_lane2 (
    .clk         (clk),
    .enable      (value_lane_valid | value_lane_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lane2)
  );

  reg        lane2_valid;
  reg        lane2_end;
  reg        lane2_recent;
  reg        lane2_width;
  reg  [2:0] lane2_index;
  reg  [2:0] lane2_word;
  reg  [1:0] lane2_step;
  reg        lane2_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane2_valid <= 1'b0;
      lane2_end   <= 1'b0;
    end else begin
      lane2_valid <= value_lane_valid;
      lane2_end   <= value_lane_end;
    end
  end

  always @(posedge clk_lane2) begin
    lane2_recent <= value_lane_recent;
    lane2_width  <= value_lane_width;
    lane2_index  <= value_lane_index;
    lane2_word   <= value_lane_word;
    lane2_step   <= value_lane_step;
    lane2_first  <= value_lane_first;
    if (value_lane_valid && value_lane_first) begin
      row_exp <= token_scale[7:0];
    end
  end

  // LANE CYCLE 2: CODES OR RECENT MANTISSAS

  reg  [191:0] converted;
  reg  [191:0] codes;
  integer      m;
  reg  [7:0]   significand;
  reg  [7:0]   exponent_gap;
  reg  [3:0]   gap;
  reg  [22:0]  shifted;
  reg  [10:0]  magnitude;
  integer      code_lane;
  reg  [2:0]   block;
  reg  [63:0]  block_codes;
  integer      channel;

  always @* begin
    for (m = 0; m < 16; m = m + 1) begin
      significand  = (value_word[16*m+7 +: 8] == 8'd0) ? 8'd0 : {1'b1, value_word[16*m +: 7]};
      exponent_gap = row_exp - value_word[16*m+7 +: 8];
      gap          = (exponent_gap > 8'd12) ? 4'd12 : exponent_gap[3:0];
      shifted      = {significand, 15'd0} >> gap;
      magnitude    = shifted[22:12] + {10'd0, shifted[11] & ((|shifted[10:0]) | shifted[12])};
      converted[12*m +: 12] = value_word[16*m+15] ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
    codes = 192'd0;
    for (code_lane = 0; code_lane < LANES; code_lane = code_lane + 1) begin
      block   = (LANES == 32) ? {lane2_index[1:0], code_lane[4]} : lane2_index;
      channel = code_lane % 16;
      if (lane2_width) begin
        block_codes = {32'd0, value_word[{block, 5'd0} +: 32]};
        codes[4*code_lane +: 4] = {2'b00, block_codes[2*channel +: 2]};
      end else begin
        block_codes = value_word[{block[1:0], 6'd0} +: 64];
        codes[4*code_lane +: 4] = block_codes[4*channel +: 4];
      end
    end
  end

  wire pending_load = lane2_valid && (!lane2_recent || lane2_step == 2'd0);
  wire pair_load = (LANES == 32) && lane2_valid && lane2_recent && lane2_step == 2'd1;

  wire clk_pending;

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (pending_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  reg  [191:0] mantissa_pending;

  always @(posedge clk_pending) begin
    mantissa_pending <= lane2_recent ? converted : codes;
  end

  wire clk_lane3;

  clock_gate u_gate_lane3 (
    .clk         (clk),
    .enable      (lane2_valid | lane2_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lane3)
  );

  reg        lane3_valid;
  reg        lane3_end;
  reg        lane3_recent;
  reg  [2:0] lane3_group;
  reg  [1:0] lane3_step;
  reg        lane3_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane3_valid <= 1'b0;
      lane3_end   <= 1'b0;
    end else begin
      lane3_valid <= lane2_valid;
      lane3_end   <= lane2_end;
    end
  end

  always @(posedge clk_lane3) begin
    lane3_recent <= lane2_recent;
    lane3_group  <= lane2_recent ? lane2_word : lane2_index;
    lane3_step   <= lane2_step;
    lane3_first  <= lane2_first;
  end

  // LANE CYCLE 3: LANE OPERANDS OF THE NEXT THREE CYCLES

  wire operand_load = pair_load ||
                      (lane3_valid && (!lane3_recent || ((LANES == 16) && lane3_step == 2'd0)));

  wire clk_operand;

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  reg  [LANES*12-1:0] lane_mantissa;
  integer             load_lane;

  // the second word of a recent pair fills the upper sixteen lanes
  always @(posedge clk_operand) begin
    for (load_lane = 0; load_lane < LANES; load_lane = load_lane + 1) begin
      if (pair_load) begin
        lane_mantissa[12*load_lane +: 12] <= (load_lane < 16) ? mantissa_pending[12*(load_lane % 16) +: 12]
                                                              : converted[12*(load_lane % 16) +: 12];
      end else begin
        lane_mantissa[12*load_lane +: 12] <= lane3_recent ? mantissa_pending[12*(load_lane % 16) +: 12]
                                                          : {8'd0, mantissa_pending[4*load_lane +: 4]};
      end
    end
  end

  wire clk_lane4;

  clock_gate u_gate_lane4 (
    .clk         (clk),
    .enable      (lane3_valid | lane3_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lane4)
  );

  reg        lane4_valid;
  reg        lane4_end;
  reg        lane4_recent;
  reg  [2:0] lane4_group;
  reg  [1:0] lane4_step;
  reg        lane4_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane4_valid <= 1'b0;
      lane4_end   <= 1'b0;
    end else begin
      lane4_valid <= lane3_valid;
      lane4_end   <= lane3_end;
    end
  end

  always @(posedge clk_lane4) begin
    lane4_recent <= lane3_recent;
    lane4_group  <= lane3_group;
    lane4_step   <= lane3_step;
    lane4_first  <= lane3_first;
  end

  // TOKEN STAGE 1: EXPONENTS AND SHIFT

  // the token stage starts with the first lane cycle of a token, or with the end of a sequence
  wire token_start = (lane2_valid && lane2_first) || lane2_end;
  assign queue_pop = token_start;

  wire        scale_sign = token_scale[15];
  wire [7:0]  scale_exp = token_scale[14:7];
  wire [7:0]  scale_significand = (scale_exp == 8'd0) ? 8'd0 : {1'b1, token_scale[6:0]};
  wire        zero_sign = token_zero[15];
  wire [7:0]  zero_exp = token_zero[14:7];
  wire [7:0]  zero_significand = (zero_exp == 8'd0) ? 8'd0 : {1'b1, token_zero[6:0]};

  // token exponents less 12, empty tokens at -172
  wire [9:0]  scale_term_exp = {2'b00, scale_exp} - 10'd150;
  wire [9:0]  zero_term_exp = {2'b00, zero_exp} - 10'd154;
  wire [9:0]  row_term_exp = {2'b00, token_scale[7:0]} - 10'd154;
  reg  [9:0]  term_exp;

  always @* begin
    if (lane2_recent) begin
      term_exp = (token_scale[7:0] == 8'd0) ? -10'd172 : row_term_exp;
    end else if (scale_exp != 8'd0 && zero_exp != 8'd0) begin
      term_exp = ($signed(scale_term_exp) > $signed(zero_term_exp)) ? scale_term_exp : zero_term_exp;
    end else if (scale_exp != 8'd0) begin
      term_exp = scale_term_exp;
    end else if (zero_exp != 8'd0) begin
      term_exp = zero_term_exp;
    end else begin
      term_exp = -10'd172;
    end
  end

  wire        exp_rises = head_first || ($signed(term_exp) > $signed(value_exp_base));
  wire [9:0]  exp_rise = (exp_rises && !head_first) ? term_exp - value_exp_base : 10'd0;
  wire [9:0]  exp_base_next = exp_rises ? term_exp : value_exp_base;
  wire [10:0] shift_total = {1'b0, head_rise} + {10'd0, head_guard} + {1'b0, exp_rise};
  wire [9:0]  shared_exp = exp_base_next + {4'd0, head_guard_count};

  wire clk_token;

  clock_gate u_gate_token (
    .clk         (clk),
    .enable      (token_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_token)
  );

  reg         token_valid;
  reg         token_recent;
  reg         token_first;
  reg  [15:0] token_prob;
  reg  [9:0]  token_shared_exp;
  reg  [5:0]  token_shift;
  reg         token_scale_sign;
  reg  [7:0]  token_scale_exp;
  reg  [7:0]  token_scale_significand;
  reg         token_zero_sign;
  reg  [7:0]  token_zero_exp;
  reg  [7:0]  token_zero_significand;

  always @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= lane2_valid && lane2_first;
    end
  end

  always @(posedge clk_token) begin
    if (!lane2_end) begin
      value_exp_base <= exp_base_next;
    end
    token_recent            <= lane2_recent;
    token_first             <= head_first;
    token_prob              <= head_prob;
    token_shared_exp        <= shared_exp;
    token_shift             <= (shift_total > 11'd63) ? 6'd63 : shift_total[5:0];
    token_scale_sign        <= scale_sign;
    token_scale_exp         <= lane2_recent ? token_scale[7:0] : scale_exp;
    token_scale_significand <= lane2_recent ? 8'd0 : scale_significand;
    token_zero_sign         <= zero_sign;
    token_zero_exp          <= zero_exp;
    token_zero_significand  <= lane2_recent ? 8'd0 : zero_significand;
  end

  // TOKEN STAGE 2: VALUE-SCALE MULTIPLY

  // u = floor(p * mv * 2^(ev - 150 - X)), and for recent rows floor(p * 2^(E - 153 - X))
  wire [23:0] scale_product = token_prob * token_scale_significand;
  wire [10:0] scale_shift = {token_shared_exp[9], token_shared_exp} + 11'd150 - {3'd0, token_scale_exp};
  wire [23:0] scale_term = ($signed(scale_shift) > 11'sd23) ? 24'd0 :
                           ($signed(scale_shift) < 11'sd0) ? scale_product : scale_product >> scale_shift[4:0];
  wire [10:0] row_shift = {token_shared_exp[9], token_shared_exp} + 11'd153 - {3'd0, token_scale_exp};
  wire [23:0] row_term = (token_scale_exp == 8'd0 || $signed(row_shift) > 11'sd16) ? 24'd0 :
                         ($signed(row_shift) < 11'sd0) ? {7'd0, token_prob, 1'b0} : {8'd0, token_prob >> row_shift[4:0]};

  // z = floor(p * mzv * 2^(ezv - 150 - X)), which can lie up to four places above the product
  wire [23:0] zero_product = token_prob * token_zero_significand;
  wire [10:0] zero_shift = {token_shared_exp[9], token_shared_exp} + 11'd150 - {3'd0, token_zero_exp};
  wire [29:0] zero_left = {6'd0, zero_product} << (-zero_shift[2:0]);
  wire [29:0] zero_magnitude = ($signed(zero_shift) > 11'sd23) ? 30'd0 :
                               ($signed(zero_shift) < 11'sd0) ? zero_left : {6'd0, zero_product >> zero_shift[4:0]};
  wire [29:0] zero_term = token_zero_sign ? -zero_magnitude : zero_magnitude;

  wire clk_broadcast;

  clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (token_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_broadcast)
  );

  // The shift, the clear and z are used with a token's first sum reads, the scale one cycle later.
  reg  [23:0] broadcast_scale;
  reg         broadcast_negative;
  reg  [29:0] broadcast_zero;
  reg  [5:0]  broadcast_shift;
  reg         broadcast_drop;
  reg         broadcast_clear;

  always @(posedge clk_broadcast) begin
    broadcast_scale    <= token_recent ? row_term : scale_term;
    broadcast_negative <= !token_recent && token_scale_sign;
    broadcast_zero     <= token_recent ? 30'd0 : zero_term;
    broadcast_shift    <= token_shift;
    broadcast_drop     <= (token_shift > 6'd33);
    broadcast_clear    <= token_first;
  end

  // LANE CYCLE 4: OPERANDS AND SHIFTED SUMS

  // Each lane shifts the sum it touches first in a token, so the shift reaches every sum once. The slices
  // of a recent pair touch one sum in three successive cycles, so the sum being written is forwarded.
  wire [128*34-1:0] sum_flat;
  reg  [LANES*34-1:0] base;
  reg  [LANES*5-1:0]  operand;
  reg  [33:0]         sum_old;
  reg  [11:0]         operand_mantissa;
  reg  [33:0]         sum_next [0:LANES-1];
  integer             base_lane;
  integer             base_group;
  reg                 lane5_valid;
  reg  [2:0]          lane5_group;
  wire                lane4_touch = !lane4_recent || lane4_step == 2'd0;
  wire                forward = lane5_valid && lane5_group == lane4_group;

  always @* begin
    for (base_lane = 0; base_lane < LANES; base_lane = base_lane + 1) begin
      sum_old = 34'd0;
      for (base_group = 0; base_group < GROUPS; base_group = base_group + 1) begin
        if (lane4_group == base_group[2:0]) begin
          sum_old = sum_flat[34*(LANES*base_group + base_lane) +: 34];
        end
      end
      if (!lane4_touch) begin
        base[34*base_lane +: 34] = forward ? sum_next[base_lane] : sum_old;
      end else if (broadcast_clear || broadcast_drop) begin
        base[34*base_lane +: 34] = 34'd0;
      end else begin
        base[34*base_lane +: 34] = $signed(sum_old) >>> broadcast_shift;
      end
      operand_mantissa = lane_mantissa[12*base_lane +: 12];
      if (lane4_recent) begin
        case (lane4_step)
          2'd0:    operand[5*base_lane +: 5] = {operand_mantissa[11], operand_mantissa[11:8]};
          2'd1:    operand[5*base_lane +: 5] = {1'b0, operand_mantissa[7:4]};
          default: operand[5*base_lane +: 5] = {1'b0, operand_mantissa[3:0]};
        endcase
      end else begin
        operand[5*base_lane +: 5] = broadcast_negative ? -{1'b0, operand_mantissa[3:0]} : {1'b0, operand_mantissa[3:0]};
      end
    end
  end

  wire clk_base;

  clock_gate u_gate_base (
    .clk         (clk),
    .enable      (lane4_valid | lane4_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_base)
  );

  reg  [LANES*34-1:0] lane5_base;
  reg  [LANES*5-1:0]  lane5_operand;
  reg  [33:0]         lane5_once;
  reg  [33:0]         lane5_thrice;
  reg  [31:0]         lane5_minus_once;
  reg  [31:0]         lane5_minus_thrice;
  reg                 lane5_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane5_valid <= 1'b0;
      lane5_end   <= 1'b0;
      value_done  <= 1'b0;
    end else begin
      lane5_valid <= lane4_valid;
      lane5_end   <= lane4_end;
      value_done  <= lane5_end;
    end
  end

  // The lanes multiply by selecting multiples of the scale, which carries the slice weight of a recent
  // lane cycle. Four multiples are broadcast instead of the scale, so each bit drives two selects a lane.
  wire [33:0] scale_once = (lane4_recent && lane4_step == 2'd0) ? {2'd0, broadcast_scale, 8'd0}
                         : (lane4_recent && lane4_step == 2'd1) ? {6'd0, broadcast_scale, 4'd0}
                                                                : {10'd0, broadcast_scale};
  wire [33:0] scale_thrice = scale_once + {scale_once[32:0], 1'b0};

  always @(posedge clk_base) begin
    lane5_base         <= base;
    lane5_operand      <= operand;
    lane5_group        <= lane4_group;
    lane5_once         <= scale_once;
    lane5_thrice       <= scale_thrice;
    lane5_minus_once   <= -scale_once[31:0];
    lane5_minus_thrice <= -scale_thrice[31:0];
  end

  // zero sum, once per token
  wire        zero_update = lane4_valid && lane4_first;
  wire [33:0] zero_shifted = $signed(value_zero_sum) >>> broadcast_shift;
  wire [33:0] zero_base = (broadcast_clear || broadcast_drop) ? 34'd0 : zero_shifted;

  wire clk_zero;

  clock_gate u_gate_zero (
    .clk         (clk),
    .enable      (zero_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_zero)
  );

  always @(posedge clk_zero) begin
    if (zero_update) begin
      value_zero_sum <= zero_base + {{4{broadcast_zero[29]}}, broadcast_zero};
    end
  end

  // LANE CYCLE 5: SUM UPDATE

  // operand = 4 * operand[4:2] (signed) + operand[1:0]
  reg  [33:0] low_row;
  reg  [31:0] high_row;
  reg  [33:0] row_sum;
  reg  [32:0] row_carry;
  reg  [4:0]  lane_operand;
  integer     sum_lane;

  always @* begin
    for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1) begin
      lane_operand = lane5_operand[5*sum_lane +: 5];
      case (lane_operand[1:0])
        2'd0:    low_row = 34'd0;
        2'd1:    low_row = lane5_once;
        2'd2:    low_row = {lane5_once[32:0], 1'b0};
        default: low_row = lane5_thrice;
      endcase
      case (lane_operand[4:2])
        3'd0:    high_row = 32'd0;
        3'd1:    high_row = lane5_once[31:0];
        3'd2:    high_row = {lane5_once[30:0], 1'b0};
        3'd3:    high_row = lane5_thrice[31:0];
        3'd4:    high_row = {lane5_minus_once[29:0], 2'b00};
        3'd5:    high_row = lane5_minus_thrice[31:0];
        3'd6:    high_row = {lane5_minus_once[30:0], 1'b0};
        default: high_row = lane5_minus_once[31:0];
      endcase
      // one carry-save step, then a single carry-propagate add
      row_sum   = lane5_base[34*sum_lane +: 34] ^ low_row ^ {high_row, 2'b00};
      row_carry = (lane5_base[34*sum_lane +: 33] & low_row[32:0]) | (lane5_base[34*sum_lane +: 33] & {high_row[30:0], 2'b00})
                | (low_row[32:0] & {high_row[30:0], 2'b00});
      sum_next[sum_lane] = row_sum + {row_carry, 1'b0};
    end
  end

  genvar group;
  genvar lane;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      wire group_update = lane5_valid && lane5_group == group;
      wire clk_group;

      clock_gate u_gate_group (
        .clk         (clk),
        .enable      (group_update | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_group)
      );

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        reg [33:0] sum;

        // the group's clock gate is the only enable, so the group select reaches no flop
        always @(posedge clk_group) begin
          sum <= sum_next[lane];
        end

        assign sum_flat[34*(LANES*group + lane) +: 34] = sum;
      end
    end
  endgenerate

  // SUM READ

  integer read_beat;

  always @* begin
    sum_read_data = 272'd0;
    for (read_beat = 0; read_beat < 16; read_beat = read_beat + 1) begin
      if (sum_read_beat == read_beat[3:0]) begin
        sum_read_data = sum_flat[272*read_beat +: 272];
      end
    end
  end

endmodule

`default_nettype wire
