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
  input  wire [3:0]    prob_zeros,
  input  wire [9:0]    prob_rise,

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

  // sums to the normalizer, eight a beat
  input  wire          sum_read_active,
  input  wire [3:0]    sum_read_beat,
  output wire [271:0]  sum_read_data,
  output reg           value_done,
  output reg  [12:0]   value_exponent,
  output reg  [33:0]   value_zero_sum
);

  localparam integer GROUPS = 128 / LANES;
  localparam integer PARTS = LANES / 8;
  localparam integer PART_BITS = (LANES == 32) ? 2 : 1;

  generate
    if (LANES != 16 && LANES != 32) begin : g_lanes_check
      value_lanes_supports_only_16_or_32_lanes u_invalid_lanes ();
    end
  endgenerate

  // TOKEN QUEUE

  reg  [30:0] queue_entry [0:3];
  reg  [2:0]  queue_write;
  reg  [3:0]  queue_read;  // one-hot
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
      queue_entry[queue_write[1:0]] <= {prob_first, prob_rise, prob_zeros, prob_value};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 4'b0001;
    end else begin
      if (prob_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= {queue_read[2:0], queue_read[3]};
      end
    end
  end

  reg  [30:0] head;
  integer     head_index;

  always @* begin
    head = 31'd0;
    for (head_index = 0; head_index < 4; head_index = head_index + 1) begin
      head = head | ({31{queue_read[head_index]}} & queue_entry[head_index]);
    end
  end
  wire [15:0] head_prob = head[15:0];
  wire [3:0]  head_zeros = head[19:16];
  wire [9:0]  head_rise = head[29:20];
  wire        head_first = head[30];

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

  // The scale word is captured cycles ahead of the token's first lane cycle, so the token exponent is
  // formed in that cycle and the token stage starts from a register.
  wire        scale_sign = token_scale[15];
  wire [7:0]  scale_exp = token_scale[14:7];
  wire [7:0]  scale_significand = (scale_exp == 8'd0) ? 8'd0 : {1'b1, token_scale[6:0]};
  wire        zero_sign = token_zero[15];
  wire [7:0]  zero_exp = token_zero[14:7];
  wire [7:0]  zero_significand = (zero_exp == 8'd0) ? 8'd0 : {1'b1, token_zero[6:0]};

  // token exponents before the probability's leading zeros, empty tokens flagged
  wire [9:0]  scale_term_exp = {2'b00, scale_exp} - 10'd153;
  wire [9:0]  zero_term_exp = {2'b00, zero_exp} - 10'd157;
  wire [9:0]  row_term_exp = {2'b00, token_scale[7:0]} - 10'd157;
  reg  [9:0]  term_exp;
  reg         term_empty;

  always @* begin
    term_empty = 1'b0;
    if (value_lane_recent) begin
      term_exp   = row_term_exp;
      term_empty = (token_scale[7:0] == 8'd0);
    end else if (scale_exp != 8'd0 && zero_exp != 8'd0) begin
      term_exp = ($signed(scale_term_exp) > $signed(zero_term_exp)) ? scale_term_exp : zero_term_exp;
    end else if (scale_exp != 8'd0) begin
      term_exp = scale_term_exp;
    end else begin
      term_exp   = zero_term_exp;
      term_empty = (zero_exp == 8'd0);
    end
  end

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
  reg  [2:0] lane2_index;
  reg  [2:0] lane2_word;
  reg  [1:0] lane2_step;
  reg        lane2_first;
  reg  [9:0] lane2_exp;
  reg        lane2_empty;
  reg        lane2_pair;  // second word of a recent pair

  always @(posedge clk) begin
    if (!rst_n) begin
      lane2_valid <= 1'b0;
      lane2_end   <= 1'b0;
      lane2_pair  <= 1'b0;
    end else begin
      lane2_valid <= value_lane_valid;
      lane2_end   <= value_lane_end;
      lane2_pair  <= (LANES == 32) && value_lane_valid && value_lane_recent && value_lane_step == 2'd1;
    end
  end

  // The code block of a quantized lane cycle is decoded into one-hot selects here, so that each select
  // register drives the code gates of its lanes without a shared decode behind it.
  localparam integer CODE4_BLOCKS = 64 / LANES;  // 64-bit blocks open to a half
  localparam integer CODE2_BLOCKS = 128 / LANES;  // 32-bit blocks
  localparam integer CODE4_BITS = (LANES == 32) ? 1 : 2;

  reg  [CODE4_BLOCKS-1:0] lane2_code4;
  reg  [CODE2_BLOCKS-1:0] lane2_code2;
  integer                 code_pick;

  always @(posedge clk_lane2) begin
    for (code_pick = 0; code_pick < CODE4_BLOCKS; code_pick = code_pick + 1) begin
      lane2_code4[code_pick] <= !value_lane_recent && !value_lane_width
                                && value_lane_index[CODE4_BITS-1:0] == code_pick[CODE4_BITS-1:0];
    end
    for (code_pick = 0; code_pick < CODE2_BLOCKS; code_pick = code_pick + 1) begin
      lane2_code2[code_pick] <= !value_lane_recent && value_lane_width && value_lane_index == code_pick[2:0];
    end
  end

  always @(posedge clk_lane2) begin
    lane2_recent <= value_lane_recent;
    lane2_index  <= value_lane_index;
    lane2_word   <= value_lane_word;
    lane2_step   <= value_lane_step;
    lane2_first  <= value_lane_first;
    if (value_lane_valid && value_lane_first) begin
      row_exp   <= token_scale[7:0];
      lane2_exp   <= term_exp;
      lane2_empty <= term_empty;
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
  reg          round_up;
  integer      code_lane;
  integer      code_half;
  integer      code_block;
  integer      channel;

  always @* begin
    for (m = 0; m < 16; m = m + 1) begin
      significand  = (value_word[16*m+7 +: 8] == 8'd0) ? 8'd0 : {1'b1, value_word[16*m +: 7]};
      exponent_gap = row_exp - value_word[16*m+7 +: 8];
      gap          = (exponent_gap > 8'd12) ? 4'd12 : exponent_gap[3:0];
      shifted      = {significand, 15'd0} >> gap;
      round_up     = shifted[11] & ((|shifted[10:0]) | shifted[12]);
      // -(x + r) = ~x + (1 - r), so the rounding and the sign share one increment
      converted[12*m +: 12] = ({1'b0, shifted[22:12]} ^ {12{value_word[16*m+15]}})
                            + {11'd0, round_up ^ value_word[16*m+15]};
    end
    // half h of 32 lanes takes the blocks of parity h
    codes = 192'd0;
    for (code_lane = 0; code_lane < LANES; code_lane = code_lane + 1) begin
      code_half = code_lane / 16;
      channel   = code_lane % 16;
      for (code_block = 0; code_block < CODE4_BLOCKS; code_block = code_block + 1) begin
        codes[4*code_lane +: 4] = codes[4*code_lane +: 4]
                                | ({4{lane2_code4[code_block]}} & value_word[64*(LANES/16*code_block + code_half) + 4*channel +: 4]);
      end
      for (code_block = 0; code_block < CODE2_BLOCKS; code_block = code_block + 1) begin
        codes[4*code_lane +: 4] = codes[4*code_lane +: 4]
                                | {2'b00, {2{lane2_code2[code_block]}} & value_word[32*(LANES/16*code_block + code_half) + 2*channel +: 2]};
      end
    end
  end

  wire pending_load = lane2_valid && (!lane2_recent || lane2_step == 2'd0);

  wire clk_pending;

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (pending_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  reg  [191:0] mantissa_pending;

  always @(posedge clk_pending) begin
    mantissa_pending <= ({192{lane2_recent}} & converted) | codes;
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
  reg  [GROUPS-1:0] lane3_select;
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

  integer    lane3_index;

  always @(posedge clk_lane3) begin
    lane3_recent <= lane2_recent;
    lane3_group  <= lane2_recent ? lane2_word : lane2_index;
    for (lane3_index = 0; lane3_index < GROUPS; lane3_index = lane3_index + 1) begin
      lane3_select[lane3_index] <= (lane2_recent ? lane2_word : lane2_index) == lane3_index[2:0];
    end
    lane3_step   <= lane2_step;
    lane3_first  <= lane2_first;
  end

  // LANE CYCLE 3: LANE OPERANDS OF THE NEXT THREE CYCLES

  wire operand_load = lane2_pair ||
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

  // The second word of a recent pair fills the upper sixteen lanes. At 32 lanes every load is either a
  // pair or a quantized lane cycle, and at 16 lanes either a recent or a quantized one, so one register
  // selects the source of every lane.
  wire mantissa_select = (LANES == 32) ? lane2_pair : lane3_recent;

  always @(posedge clk_operand) begin
    for (load_lane = 0; load_lane < LANES; load_lane = load_lane + 1) begin
      if (mantissa_select) begin
        lane_mantissa[12*load_lane +: 12] <= (load_lane < 16) ? mantissa_pending[12*(load_lane % 16) +: 12]
                                                              : converted[12*(load_lane % 16) +: 12];
      end else begin
        lane_mantissa[12*load_lane +: 12] <= {8'd0, mantissa_pending[4*load_lane +: 4]};
      end
    end
  end

  // TOKEN STAGE 1: EXPONENTS, SHIFTS AND PRODUCTS

  reg  [33:0] value_bound;

  // the token stage starts with the first lane cycle of a token, or with the end of a sequence
  wire token_start = (lane2_valid && lane2_first) || lane2_end;
  assign queue_pop = token_start;

  // The sums keep their bits through a rise of the maximum, which lowers X instead. X then rises to the
  // token's exponent e = lane2_exp - lz, and by one more when the bound V has reached 2^32. The shifts need
  // X + lz + offset, in which lz cancels where X rises to e. Every term that does not depend on the
  // probability is formed in the cycle before the token stage, from X and V as the previous token left them
  // (tokens are at least four cycles apart), so the token stage adds only d and lz.
  wire [13:0] early_scale_offset = value_lane_recent ? 14'd157 - {6'd0, token_scale[7:0]}
                                                     : 14'd153 - {6'd0, scale_exp};
  wire [13:0] early_zero_offset = 14'd157 - {6'd0, zero_exp};
  wire [13:0] early_exp = {{4{term_exp[9]}}, term_exp};
  wire [13:0] early_x = {value_exponent[12], value_exponent};
  wire        early_guard = value_bound[33] | value_bound[32];

  reg         token_guard;
  reg  [13:0] token_gap;          // e + lz - X
  reg  [13:0] token_scale_first;  // e + lz + offset
  reg  [13:0] token_scale_rise;   // the same plus the guard
  reg  [13:0] token_scale_stay;   // X + offset plus the guard
  reg  [13:0] token_zero_first;
  reg  [13:0] token_zero_rise;
  reg  [13:0] token_zero_stay;

  always @(posedge clk_lane2) begin
    if (value_lane_valid && value_lane_first) begin
      token_guard       <= early_guard;
      token_gap         <= early_exp - early_x;
      token_scale_first <= early_exp + early_scale_offset;
      token_scale_rise  <= early_exp + early_scale_offset + {13'd0, early_guard};
      token_scale_stay  <= early_x + early_scale_offset + {13'd0, early_guard};
      token_zero_first  <= early_exp + early_zero_offset;
      token_zero_rise   <= early_exp + early_zero_offset + {13'd0, early_guard};
      token_zero_stay   <= early_x + early_zero_offset + {13'd0, early_guard};
    end
  end

  wire        token_empty = lane2_empty || !head_prob[15];
  wire [13:0] probability_shift = {4'd0, head_rise} - {10'd0, head_zeros};  // d - lz
  wire [13:0] exp_difference = token_gap + probability_shift;
  wire        exp_rises = !token_empty && !exp_difference[13] && exp_difference != 14'd0;
  wire [13:0] shift_total = (exp_rises ? exp_difference : 14'd0) + {13'd0, token_guard};
  wire [13:0] scale_shift = head_first ? token_scale_first
                                       : (exp_rises ? token_scale_rise : token_scale_stay - probability_shift);
  wire [13:0] zero_shift = head_first ? token_zero_first
                                      : (exp_rises ? token_zero_rise : token_zero_stay - probability_shift);

  // X after the token, which only the next token reads
  wire [12:0] token_base = {{3{lane2_exp[9]}}, lane2_exp};
  wire [12:0] exp_next = head_first ? (token_empty ? -13'd176 : token_base - {9'd0, head_zeros})
                                    : (exp_rises ? token_base - {9'd0, head_zeros} : value_exponent - {3'd0, head_rise})
                                      + {12'd0, token_guard};

  // u = floor(pn * m * 8 * 2^-s) with s = X + lz + 153 - ev for a quantized token and, as pn * 2 for a
  // recent row, s = X + lz + 157 - E. The zero term is (pn * mzv * 128) >> (X + lz + 157 - ezv), since it can
  // lie four places up.
  wire [7:0]  scale_multiplicand = lane2_recent ? {6'd0, row_exp != 8'd0, 1'b0} : scale_significand;
  wire [7:0]  zero_multiplicand = lane2_recent ? 8'd0 : zero_significand;

  wire clk_token;

  clock_gate u_gate_token (
    .clk         (clk),
    .enable      (token_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_token)
  );

  reg         token_valid;
  reg         token_first;
  reg         token_recent;
  reg  [5:0]  token_shift;
  reg  [23:0] token_product;
  reg  [4:0]  token_scale_shift;
  reg         token_negative;
  reg  [23:0] token_zero_product;
  reg  [4:0]  token_zero_shift;
  reg         token_zero_negative;

  always @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= lane2_valid && lane2_first;
    end
  end

  // shifts saturate at 31, which clears either product
  always @(posedge clk_token) begin
    if (!lane2_end) begin
      value_exponent <= exp_next;
    end
    token_first         <= head_first;
    token_recent        <= lane2_recent;
    token_shift         <= (shift_total > 14'd63) ? 6'd63 : shift_total[5:0];
    token_product       <= head_prob * scale_multiplicand;
    token_scale_shift   <= scale_shift[13] ? 5'd0 : ((scale_shift > 14'd31) ? 5'd31 : scale_shift[4:0]);
    token_negative      <= !lane2_recent && scale_sign;
    token_zero_product  <= head_prob * zero_multiplicand;
    token_zero_shift    <= zero_shift[13] ? 5'd0 : ((zero_shift > 14'd31) ? 5'd31 : zero_shift[4:0]);
    token_zero_negative <= zero_sign;
  end

  // TOKEN STAGE 2: SCALE AND ZERO TERMS

  wire clk_broadcast;

  clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (token_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_broadcast)
  );

  // The shift, the drop and z are used with a token's first sum reads, the scale one cycle later.
  reg  [26:0] broadcast_scale;
  reg         broadcast_negative;
  reg  [30:0] broadcast_zero;
  reg         broadcast_zero_negative;
  reg  [5:0]  broadcast_shift;
  reg         broadcast_drop;

  wire [26:0] scale_term = {token_product, 3'd0} >> token_scale_shift;
  wire [30:0] zero_magnitude = {token_zero_product, 7'd0} >> token_zero_shift;
  reg         broadcast_recent;

  always @(posedge clk_broadcast) begin
    broadcast_scale         <= scale_term;
    broadcast_negative      <= token_negative;
    broadcast_zero          <= zero_magnitude;
    broadcast_zero_negative <= token_zero_negative;
    broadcast_shift         <= token_shift;
    broadcast_drop          <= token_first || token_shift > 6'd33;
    broadcast_recent        <= token_recent;
  end

  // TOKEN STAGE 3: BOUND

  // V bounds every sum: sixteen times the scale term (codes are at most 15) and the zero term, or 2048 times
  // it for a recent row, plus one for the rounding of the shift. It is taken from the broadcast registers a
  // cycle later, still ahead of the next token's first lane cycle, which reads it.
  reg         bound_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= token_valid;
    end
  end

  wire clk_bound;

  clock_gate u_gate_bound (
    .clk         (clk),
    .enable      (bound_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_bound)
  );

  wire [33:0] bound_shifted = broadcast_drop ? 34'd0 : value_bound >> broadcast_shift;
  wire [33:0] bound_term = broadcast_recent ? {broadcast_scale[22:0], 11'd0}
                                            : {3'd0, broadcast_scale, 4'd0} + {3'd0, broadcast_zero};

  always @(posedge clk_bound) begin
    value_bound <= bound_shifted + bound_term + 34'd1;
  end

  // The normalizer reads eight sums a beat through the lanes' own group select, which is free then, since
  // the next sequence's first value update waits until the normalizer has read every sum.
  wire [2:0] read_group = (LANES == 32) ? {1'b0, sum_read_beat[3:2]} : sum_read_beat[3:1];
  wire [2:0] group_next = sum_read_active ? read_group : lane3_group;

  // the shift is taken on a token's first slice unless the sums are dropped or cleared
  wire       drop_next = token_valid ? (token_first || token_shift > 6'd33) : broadcast_drop;
  wire       touch_next = !lane3_recent || lane3_step == 2'd0;
  wire       shift_far = token_valid ? token_shift[5] : broadcast_shift[5];
  wire       shift_odd = token_valid ? token_shift[0] : broadcast_shift[0];

  wire clk_lane4;

  clock_gate u_gate_lane4 (
    .clk         (clk),
    .enable      (lane3_valid | lane3_end | sum_read_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lane4)
  );

  reg                 lane4_valid;
  reg                 lane4_end;
  reg  [2:0]          lane4_group;
  reg                 lane4_first;
  reg                 lane4_shift;
  reg                 lane4_shift_top;   // shift of 32, the top two bits remain
  reg                 lane4_shift_sign;  // shift of 33, only the sign remains
  reg                 lane4_fill;        // shift of 32 or 33, sign in bits 33 to 1
  reg                 lane4_sign_kept;   // the old sum's sign stays in bit 33
  reg                 lane4_forward;
  reg                 lane4_hold;
  reg  [2:0]          scale_slice;  // one-hot, slice weight 1, 16 or 256
  reg  [GROUPS-1:0]   lane4_select;
  reg  [PARTS-1:0]    read_select;
  integer             select_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane4_valid <= 1'b0;
      lane4_end   <= 1'b0;
    end else begin
      lane4_valid <= lane3_valid;
      lane4_end   <= lane3_end;
    end
  end

  // A lane shifts the sum on its first slice of a token, and takes the sum being written when the cycle
  // before updated the same group. The group, read, shift and slice selects are kept one-hot, so that
  // their clones drive the select gates directly. Shifts of 34 and more are drops, so a shift of 32 or 33
  // leaves only sign bits above the top one or two.
  always @(posedge clk_lane4) begin
    lane4_group      <= group_next;
    lane4_first      <= lane3_first;
    lane4_shift      <= touch_next && !drop_next && !shift_far;
    lane4_shift_top  <= touch_next && !drop_next && shift_far && !shift_odd;
    lane4_shift_sign <= touch_next && !drop_next && shift_far && shift_odd;
    lane4_fill       <= touch_next && !drop_next && shift_far;
    lane4_sign_kept  <= (touch_next && !drop_next) || (!touch_next && !(lane4_valid && lane4_group == lane3_group));
    lane4_forward    <= !touch_next && lane4_valid && lane4_group == lane3_group;
    lane4_hold       <= !touch_next && !(lane4_valid && lane4_group == lane3_group);
    scale_slice      <= {lane3_recent && lane3_step == 2'd0, lane3_recent && lane3_step == 2'd1,
                         !lane3_recent || lane3_step[1]};
    for (select_index = 0; select_index < GROUPS; select_index = select_index + 1) begin
      lane4_select[select_index] <= sum_read_active ? (read_group == select_index[2:0]) : lane3_select[select_index];
    end
    for (select_index = 0; select_index < PARTS; select_index = select_index + 1) begin
      read_select[select_index] <= sum_read_beat[PART_BITS-1:0] == select_index[PART_BITS-1:0];
    end
  end

  // LANE CYCLE 4: OPERANDS AND SHIFTED SUMS

  // Each lane shifts the sum it touches first in a token, so the shift reaches every sum once. The slices
  // of a recent pair touch one sum in three successive cycles, so the sum being written is forwarded.
  wire [128*34-1:0]   sum_flat;
  reg  [33:0]         sum_old [0:LANES-1];
  reg  [33:0]         sum_shifted;
  reg  [LANES*34-1:0] base;
  reg  [4:0]          operand;
  reg  [LANES*3-1:0]  low_select;
  reg  [LANES*5-1:0]  high_select;
  integer             select_row;
  reg  [11:0]         operand_mantissa;
  reg  [33:0]         sum_next [0:LANES-1];
  integer             base_lane;
  integer             base_group;

  always @* begin
    for (base_lane = 0; base_lane < LANES; base_lane = base_lane + 1) begin
      sum_old[base_lane] = 34'd0;
      for (base_group = 0; base_group < GROUPS; base_group = base_group + 1) begin
        sum_old[base_lane] = sum_old[base_lane] | ({34{lane4_select[base_group]}} & sum_flat[34*(LANES*base_group + base_lane) +: 34]);
      end
      // Each bit takes the old sign under one select only, so that synthesis has no select terms to share
      // between the lanes.
      sum_shifted = $signed(sum_old[base_lane]) >>> broadcast_shift[4:0];
      base[34*base_lane + 33] = (lane4_sign_kept & sum_shifted[33])
                              | (lane4_forward & sum_next[base_lane][33]);
      base[34*base_lane + 1 +: 32] = ({32{lane4_shift}} & sum_shifted[32:1])
                                   | ({32{lane4_fill}} & {32{sum_old[base_lane][33]}})
                                   | ({32{lane4_forward}} & sum_next[base_lane][32:1])
                                   | ({32{lane4_hold}} & sum_old[base_lane][32:1]);
      base[34*base_lane] = (lane4_shift & sum_shifted[0])
                         | (lane4_shift_top & sum_old[base_lane][32])
                         | (lane4_shift_sign & sum_old[base_lane][33])
                         | (lane4_forward & sum_next[base_lane][0])
                         | (lane4_hold & sum_old[base_lane][0]);
      // slice 2 of a recent mantissa is signed, slices 1 and 0 and the codes are not
      operand_mantissa = lane_mantissa[12*base_lane +: 12];
      operand          = ({5{scale_slice[2]}} & {operand_mantissa[11], operand_mantissa[11:8]})
                       | ({5{scale_slice[1]}} & {1'b0, operand_mantissa[7:4]})
                       | ({5{scale_slice[0]}} & {1'b0, operand_mantissa[3:0]});
      // one-hot row selects, operand = 4 * operand[4:2] (signed) + operand[1:0]
      for (select_row = 1; select_row < 4; select_row = select_row + 1) begin
        low_select[3*base_lane + select_row - 1] = operand[1:0] == select_row[1:0];
      end
      // a signed slice has a high part of -2 to 1 and a code or an unsigned slice 0 to 3
      for (select_row = 1; select_row < 4; select_row = select_row + 1) begin
        high_select[5*base_lane + select_row - 1] = operand[4:2] == select_row[2:0];
      end
      high_select[5*base_lane + 3] = operand[4:2] == 3'd6;
      high_select[5*base_lane + 4] = operand[4:2] == 3'd7;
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
  reg  [LANES*3-1:0]  lane5_low_select;
  reg  [LANES*5-1:0]  lane5_high_select;
  reg  [2:0]          lane5_group;
  reg  [33:0]         lane5_once;
  reg  [33:0]         lane5_thrice;
  reg  [31:0]         lane5_minus_once;
  reg                 lane5_valid;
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

  // The lanes multiply by selecting multiples of the signed scale, which carries the slice weight of a
  // recent lane cycle. Four multiples are broadcast instead of the scale, so each bit drives two selects a
  // lane. The sign of a quantized scale swaps the positive and negative multiples.
  // a recent u is below 2^20, so its top bits are zero at slice weight 256
  wire [33:0] scale_once = ({34{scale_slice[2]}} & {broadcast_scale[25:0], 8'd0})
                         | ({34{scale_slice[1]}} & {3'd0, broadcast_scale, 4'd0})
                         | ({34{scale_slice[0]}} & {7'd0, broadcast_scale});
  wire [33:0] scale_twice = {scale_once[32:0], 1'b0};
  wire [33:0] scale_thrice = scale_once + scale_twice;
  wire [33:0] scale_minus_once = ~scale_once + 34'd1;
  wire [33:0] scale_minus_thrice = ~scale_once + ~scale_twice + 34'd2;

  always @(posedge clk_base) begin
    lane5_base         <= base;
    lane5_low_select   <= low_select;
    lane5_high_select  <= high_select;
    lane5_group        <= lane4_group;
    lane5_once         <= broadcast_negative ? scale_minus_once : scale_once;
    lane5_thrice       <= broadcast_negative ? scale_minus_thrice : scale_thrice;
    lane5_minus_once   <= broadcast_negative ? scale_once[31:0] : scale_minus_once[31:0];
  end

  // zero sum, once per token
  wire        zero_update = lane4_valid && lane4_first;
  wire [33:0] zero_shifted = $signed(value_zero_sum) >>> broadcast_shift[4:0];
  wire [33:0] zero_base = ({34{lane4_shift}} & zero_shifted)
                        | ({34{lane4_shift_top}} & {{32{value_zero_sum[33]}}, value_zero_sum[33:32]})
                        | ({34{lane4_shift_sign}} & {34{value_zero_sum[33]}});
  wire [33:0] zero_term = broadcast_zero_negative ? -{3'd0, broadcast_zero} : {3'd0, broadcast_zero};

  wire clk_zero;

  clock_gate u_gate_zero (
    .clk         (clk),
    .enable      (zero_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_zero)
  );

  always @(posedge clk_zero) begin
    if (zero_update) begin
      value_zero_sum <= zero_base + zero_term;
    end
  end

  // LANE CYCLE 5: SUM UPDATE

  // the high row carries four times the weight of the low row
  reg  [33:0] low_row;
  reg  [31:0] high_row;
  reg  [33:0] row_sum;
  reg  [32:0] row_carry;
  reg  [2:0]  low_lane;
  reg  [4:0]  high_lane;
  integer     sum_lane;

  always @* begin
    for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1) begin
      low_lane  = lane5_low_select[3*sum_lane +: 3];
      high_lane = lane5_high_select[5*sum_lane +: 5];
      low_row   = ({34{low_lane[0]}} & lane5_once)
                | ({34{low_lane[1]}} & {lane5_once[32:0], 1'b0})
                | ({34{low_lane[2]}} & lane5_thrice);
      high_row  = ({32{high_lane[0]}} & lane5_once[31:0])
                | ({32{high_lane[1]}} & {lane5_once[30:0], 1'b0})
                | ({32{high_lane[2]}} & lane5_thrice[31:0])
                | ({32{high_lane[3]}} & {lane5_minus_once[30:0], 1'b0})
                | ({32{high_lane[4]}} & lane5_minus_once[31:0]);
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

  reg  [271:0] sum_read_value;
  integer      read_lane;

  always @* begin
    sum_read_value = 272'd0;
    for (read_lane = 0; read_lane < LANES; read_lane = read_lane + 1) begin
      sum_read_value[34*(read_lane % 8) +: 34] = sum_read_value[34*(read_lane % 8) +: 34]
                                               | ({34{read_select[read_lane / 8]}} & sum_old[read_lane]);
    end
  end

  assign sum_read_data = sum_read_value;

endmodule

`default_nettype wire
