// Score lanes: lane operands, products, reduction tree and the phase accumulate of each token.
`default_nettype none

module score_lanes #(
  parameter integer LANES = 32
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // lane cycle, aligned with the key read data
  input  wire          key_lane_valid,
  input  wire          key_lane_end,
  input  wire          key_lane_recent,
  input  wire          key_lane_width,
  input  wire [2:0]    key_lane_index,
  input  wire [1:0]    key_lane_step,
  input  wire          key_lane_slot,
  input  wire [2:0]    key_lane_token,
  input  wire          key_lane_first,
  input  wire          key_lane_last,
  input  wire          key_lane_seq_first,
  input  wire          key_lane_seq_error,
  input  wire          key_lane_seq_void,
  input  wire [256/LANES-1:0] key_lane_bank_select,
  input  wire          key_lane_low_odd,
  input  wire          key_lane_high_even,

  // memories and weights
  input  wire [255:0]  key_rd_data0,
  input  wire [255:0]  key_rd_data1,
  input  wire [63:0]   scale_rd_data,
  input  wire [2047:0] weight_bank,

  // token score
  output reg           score_s5_valid,
  output reg           score_s5_end,
  output reg  [26:0]   score_s5_sum,
  output reg  [12:0]   score_s5_info
);

  localparam integer HALVES = LANES / 16;

  // Only 16 and 32 lanes can be fed with recent rows from one key read a cycle.
  generate
    if (LANES != 16 && LANES != 32) begin : g_lanes_check
      score_lanes_supports_only_16_or_32_lanes u_invalid_lanes ();
    end
  endgenerate

  // INFO FIELDS
  // {seq_void, seq_error, seq_first, recent, slot, row exponent[7:0]}
  localparam integer INFO_BITS = 13;

  // OPERAND SELECTS

  // A quantized lane cycle takes the codes of one block of the read word, the same block number in both
  // halves (half h takes the block of parity h at 32 lanes). A recent lane cycle takes a slice of the
  // mantissas of the read word or, in half 0, the lowest slice held from the previous word. The choice is
  // decoded into one-hot selects ahead of the key read register, so that each select register drives the
  // operand gates of its lanes without a shared decode behind it.
  localparam integer CODE4_BLOCKS = 4 / HALVES;  // 64-bit blocks open to a half
  localparam integer CODE2_BLOCKS = 8 / HALVES;  // 32-bit blocks
  localparam integer CODE4_BITS = (HALVES == 1) ? 2 : 1;

  wire recent_step0 = key_lane_recent && key_lane_step == 2'd0;
  wire recent_step1 = key_lane_recent && key_lane_step == 2'd1;
  wire recent_step2 = key_lane_recent && key_lane_step[1];

  reg  [CODE4_BLOCKS-1:0] code4_pick;
  reg  [CODE2_BLOCKS-1:0] code2_pick;
  wire [HALVES-1:0]       signed_pick;  // a slice of the read word, whose sign negates the weight
  integer                 pick;

  generate
    if (HALVES == 1) begin : g_signed_one
      assign signed_pick = key_lane_recent;
    end else begin : g_signed_pair
      assign signed_pick = {key_lane_recent, recent_step0 | recent_step2};
    end
  endgenerate

  always @* begin
    for (pick = 0; pick < CODE4_BLOCKS; pick = pick + 1) begin
      code4_pick[pick] = !key_lane_recent && !key_lane_width && key_lane_index[CODE4_BITS-1:0] == pick[CODE4_BITS-1:0];
    end
    for (pick = 0; pick < CODE2_BLOCKS; pick = pick + 1) begin
      code2_pick[pick] = !key_lane_recent && key_lane_width && key_lane_index == pick[2:0];
    end
  end

  // SLOT WEIGHTS

  // The weights are selected into the key read register by the one-hot slot and block select that the
  // sequencer registers with the lane cycle. At 32 lanes both halves draw from one pair of blocks: half 0
  // takes the even block and half 1 the odd one, except in the recent steps where both halves take the
  // same block.
  reg  [128*HALVES-1:0] block_weights;
  wire [128*HALVES-1:0] lane_weights;
  integer               bank_block;

  always @* begin
    block_weights = {128*HALVES{1'b0}};
    for (bank_block = 0; bank_block < 256 / LANES; bank_block = bank_block + 1) begin
      block_weights = block_weights
                    | ({128*HALVES{key_lane_bank_select[bank_block]}} & weight_bank[128*HALVES*bank_block +: 128*HALVES]);
    end
  end

  generate
    if (HALVES == 1) begin : g_weights_one
      assign lane_weights = block_weights;
    end else begin : g_weights_pair
      assign lane_weights[127:0]   = key_lane_low_odd ? block_weights[255:128] : block_weights[127:0];
      assign lane_weights[255:128] = key_lane_high_even ? block_weights[127:0] : block_weights[255:128];
    end
  endgenerate

  // STAGE 0: KEY READ REGISTER

  wire stage0_enable = key_lane_valid | key_lane_end | ~rst_n;
  wire clk_stage0;

  clock_gate u_gate_stage0 (
    .clk         (clk),
    .enable      (stage0_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stage0)
  );

  reg                  score_s0_valid;
  reg                  score_s0_end;
  reg                  score_s0_first;
  reg                  score_s0_last;
  reg                  score_s0_hold;
  reg  [255:0]         score_s0_key;
  reg  [LANES*8-1:0]   score_s0_weight;
  reg  [CODE4_BLOCKS-1:0] score_s0_code4;
  reg  [CODE2_BLOCKS-1:0] score_s0_code2;
  reg  [2:0]           score_s0_step;  // one-hot step of a recent lane cycle
  reg  [HALVES-1:0]    score_s0_signed;
  reg  [INFO_BITS-1:0] score_s0_info;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s0_valid <= 1'b0;
      score_s0_end   <= 1'b0;
    end else begin
      score_s0_valid <= key_lane_valid;
      score_s0_end   <= key_lane_end;
    end
  end

  always @(posedge clk_stage0) begin
    score_s0_first  <= key_lane_first;
    score_s0_last   <= key_lane_last;
    score_s0_hold   <= key_lane_valid && key_lane_recent && key_lane_step == 2'd0;
    score_s0_key    <= key_lane_slot ? key_rd_data1 : key_rd_data0;
    score_s0_weight <= lane_weights;
    score_s0_code4  <= code4_pick;
    score_s0_code2  <= code2_pick;
    score_s0_step   <= {recent_step2, recent_step1, recent_step0};
    score_s0_signed <= signed_pick;
    score_s0_info[12:8] <= {key_lane_seq_void, key_lane_seq_error, key_lane_seq_first, key_lane_recent,
                            key_lane_slot};
    // row exponent read with the first word of a recent token
    if (key_lane_first) begin
      score_s0_info[7:0] <= scale_rd_data[8*key_lane_token +: 8];
    end
  end

  // STAGE 1: OPERANDS AND SIGNED WEIGHTS

  // Recent mantissas go to the lanes as sign and magnitude: the magnitude is sliced, and the sign negates the
  // weight. The rounding increment joins the lowest slice, which then runs from 0 to 16. The sum over the
  // slices is the same integer as with two's complement slices of the rounded mantissa. The increment is
  // kept as a lane's carry and added in the multiply, so this stage ends at the round bit.
  //
  // A gap of 12 or more leaves neither magnitude nor round bit, so the shift takes the low four bits of the
  // gap at once, and only a gap of 16 or more is cleared, from the upper bits alone.
  reg [10:0] magnitude [0:15];
  reg [15:0] increment;
  integer    m;
  reg  [7:0] significand;
  reg  [7:0] exponent_gap;
  reg [22:0] shifted;

  always @* begin
    for (m = 0; m < 16; m = m + 1) begin
      significand  = (score_s0_key[16*m+7 +: 8] == 8'd0) ? 8'd0 : {1'b1, score_s0_key[16*m +: 7]};
      exponent_gap = score_s0_info[7:0] - score_s0_key[16*m+7 +: 8];
      shifted      = (exponent_gap[7:4] != 4'd0) ? 23'd0 : {significand, 15'd0} >> exponent_gap[3:0];
      magnitude[m] = shifted[22:12];
      increment[m] = shifted[11] & ((|shifted[10:0]) | shifted[12]);
    end
  end

  reg  [LANES*5-1:0] operand;
  reg  [LANES-1:0]   carry;
  reg  [LANES-1:0]   negative;
  reg  [LANES*8-1:0] weight;
  reg  [HALVES*2-1:0] slice_shift;
  reg  [3:0]         code;
  reg  [7:0]         lane_weight;
  integer            lane;
  integer            lane_half;
  integer            channel;

  reg  [LANES*5-1:0] score_s1_operand;
  reg  [LANES-1:0]   score_s1_carry;
  reg  [LANES*8-1:0] score_s1_weight;
  reg  [HALVES*2-1:0] score_s1_shift;
  reg  [95:0]        score_s1_hold;
  reg                score_s1_valid;
  reg                score_s1_end;
  reg                score_s1_first;
  reg                score_s1_last;
  reg  [INFO_BITS-1:0] score_s1_info;

  // At 32 lanes half 0 takes slice 2, the held slice and slice 1 in steps 0, 1 and 2, and half 1 slices 1,
  // 2 and 0.
  wire [HALVES-1:0] slice2_select;
  wire [HALVES-1:0] slice1_select;
  wire [HALVES-1:0] slice0_select;
  wire              held_select;

  generate
    if (HALVES == 1) begin : g_slices_one
      assign slice2_select = score_s0_step[0];
      assign slice1_select = score_s0_step[1];
      assign slice0_select = score_s0_step[2];
      assign held_select   = 1'b0;
    end else begin : g_slices_pair
      assign slice2_select = {score_s0_step[1], score_s0_step[0]};
      assign slice1_select = {score_s0_step[0], score_s0_step[2]};
      assign slice0_select = {score_s0_step[2], 1'b0};
      assign held_select   = score_s0_step[1];
    end
  endgenerate

  reg  [4:0]    slice_operand;
  reg  [4:0]    held_operand;
  reg           held_lane;
  integer       code_pick;

  always @* begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_half = lane / 16;
      channel   = lane % 16;
      code      = 4'd0;
      for (code_pick = 0; code_pick < CODE4_BLOCKS; code_pick = code_pick + 1) begin
        code = code | ({4{score_s0_code4[code_pick]}} & score_s0_key[64*(HALVES*code_pick + lane_half) + 4*channel +: 4]);
      end
      for (code_pick = 0; code_pick < CODE2_BLOCKS; code_pick = code_pick + 1) begin
        code = code | {2'b00, {2{score_s0_code2[code_pick]}} & score_s0_key[32*(HALVES*code_pick + lane_half) + 2*channel +: 2]};
      end
      slice_operand = ({5{slice2_select[lane_half]}} & {2'b00, magnitude[channel][10:8]})
                    | ({5{slice1_select[lane_half]}} & {1'b0, magnitude[channel][7:4]})
                    | ({5{slice0_select[lane_half]}} & {1'b0, magnitude[channel][3:0]});
      held_lane     = (lane_half == 0) && held_select;
      held_operand  = {1'b0, score_s1_hold[6*channel +: 4]} + {4'd0, score_s1_hold[6*channel + 4]};

      operand[5*lane +: 5] = {1'b0, code} | slice_operand | ({5{held_lane}} & held_operand);
      carry[lane]          = slice0_select[lane_half] & increment[channel];
      negative[lane]       = (score_s0_signed[lane_half] & score_s0_key[16*channel + 15])
                           | (held_lane & score_s1_hold[6*channel + 5]);
      lane_weight          = score_s0_weight[8*lane +: 8];
      weight[8*lane +: 8]  = negative[lane] ? -lane_weight : lane_weight;
    end
    for (lane_half = 0; lane_half < HALVES; lane_half = lane_half + 1) begin
      slice_shift[2*lane_half +: 2] = {slice2_select[lane_half], slice1_select[lane_half]};
    end
  end

  wire clk_stage1;

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (score_s0_valid | score_s0_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s1_valid <= 1'b0;
      score_s1_end   <= 1'b0;
    end else begin
      score_s1_valid <= score_s0_valid;
      score_s1_end   <= score_s0_end;
    end
  end

  always @(posedge clk_stage1) begin
    score_s1_operand <= operand;
    score_s1_carry   <= carry;
    score_s1_weight  <= weight;
    score_s1_shift   <= slice_shift;
    score_s1_first   <= score_s0_first;
    score_s1_last    <= score_s0_last;
    score_s1_info    <= score_s0_info;
  end

  // The lowest slice of the first word of a pair is used by the next lane cycle, with the second word.
  integer hold_lane;

  always @(posedge clk_stage1) begin
    if (score_s0_hold) begin
      for (hold_lane = 0; hold_lane < 16; hold_lane = hold_lane + 1) begin
        score_s1_hold[6*hold_lane +: 6] <= {score_s0_key[16*hold_lane + 15], increment[hold_lane], magnitude[hold_lane][3:0]};
      end
    end
  end

  // STAGE 2: PRODUCTS

  wire clk_stage2;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (score_s1_valid | score_s1_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  reg  [LANES*12-1:0] score_s2_product;
  reg  [HALVES*2-1:0] score_s2_shift;
  reg                 score_s2_valid;
  reg                 score_s2_end;
  reg                 score_s2_first;
  reg                 score_s2_last;
  reg  [INFO_BITS-1:0] score_s2_info;

  // weight times operand, plus the weight once more for a carried rounding increment
  reg  [LANES*12-1:0] product;
  reg  [7:0]          multiplicand;
  reg  [11:0]         carried;
  integer             product_lane;

  always @* begin
    for (product_lane = 0; product_lane < LANES; product_lane = product_lane + 1) begin
      multiplicand = score_s1_weight[8*product_lane +: 8];
      carried      = score_s1_carry[product_lane] ? {{4{multiplicand[7]}}, multiplicand} : 12'd0;
      product[12*product_lane +: 12] = $signed(multiplicand) * $signed({1'b0, score_s1_operand[5*product_lane +: 5]})
                                     + $signed(carried);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s2_valid <= 1'b0;
      score_s2_end   <= 1'b0;
    end else begin
      score_s2_valid <= score_s1_valid;
      score_s2_end   <= score_s1_end;
    end
  end

  always @(posedge clk_stage2) begin
    score_s2_product <= product;
    score_s2_shift   <= score_s1_shift;
    score_s2_first   <= score_s1_first;
    score_s2_last    <= score_s1_last;
    score_s2_info    <= score_s1_info;
  end

  // STAGE 3: FOUR-LANE SUMS

  wire clk_stage3;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (score_s2_valid | score_s2_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  reg  [HALVES*4*14-1:0] score_s3_sum;
  reg  [HALVES*2-1:0]    score_s3_shift;
  reg                    score_s3_valid;
  reg                    score_s3_end;
  reg                    score_s3_first;
  reg                    score_s3_last;
  reg  [INFO_BITS-1:0]   score_s3_info;

  reg  [HALVES*4*14-1:0] quarter_sum;
  integer                quarter;

  always @* begin
    for (quarter = 0; quarter < HALVES * 4; quarter = quarter + 1) begin
      quarter_sum[14*quarter +: 14] = {{2{score_s2_product[48*quarter + 11]}}, score_s2_product[48*quarter +: 12]}
                                    + {{2{score_s2_product[48*quarter + 23]}}, score_s2_product[48*quarter + 12 +: 12]}
                                    + {{2{score_s2_product[48*quarter + 35]}}, score_s2_product[48*quarter + 24 +: 12]}
                                    + {{2{score_s2_product[48*quarter + 47]}}, score_s2_product[48*quarter + 36 +: 12]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s3_valid <= 1'b0;
      score_s3_end   <= 1'b0;
    end else begin
      score_s3_valid <= score_s2_valid;
      score_s3_end   <= score_s2_end;
    end
  end

  always @(posedge clk_stage3) begin
    score_s3_sum   <= quarter_sum;
    score_s3_shift <= score_s2_shift;
    score_s3_first <= score_s2_first;
    score_s3_last  <= score_s2_last;
    score_s3_info  <= score_s2_info;
  end

  // STAGE 4: LANE-CYCLE SUM WITH THE SLICE SHIFT

  wire clk_stage4;

  clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (score_s3_valid | score_s3_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage4)
  );

  reg  [24:0]          score_s4_combined;
  reg                  score_s4_valid;
  reg                  score_s4_end;
  reg                  score_s4_first;
  reg                  score_s4_last;
  reg  [INFO_BITS-1:0] score_s4_info;

  // The four quarters of a half share its slice shift, so the shift is applied once to the half's sum.
  reg  [15:0]          half_sum;
  reg  [23:0]          half_shifted;
  reg  [24:0]          combined;
  integer              tree_half;
  integer              tree_quarter;

  always @* begin
    combined = 25'd0;
    for (tree_half = 0; tree_half < HALVES; tree_half = tree_half + 1) begin
      half_sum = 16'd0;
      for (tree_quarter = 4 * tree_half; tree_quarter < 4 * tree_half + 4; tree_quarter = tree_quarter + 1) begin
        half_sum = half_sum + {{2{score_s3_sum[14*tree_quarter + 13]}}, score_s3_sum[14*tree_quarter +: 14]};
      end
      half_shifted = {{8{half_sum[15]}}, half_sum} << {score_s3_shift[2*tree_half +: 2], 2'b00};
      combined     = combined + {half_shifted[23], half_shifted};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s4_valid <= 1'b0;
      score_s4_end   <= 1'b0;
    end else begin
      score_s4_valid <= score_s3_valid;
      score_s4_end   <= score_s3_end;
    end
  end

  always @(posedge clk_stage4) begin
    score_s4_combined <= combined;
    score_s4_first    <= score_s3_first;
    score_s4_last     <= score_s3_last;
    score_s4_info     <= score_s3_info;
  end

  // STAGE 5: PHASE ACCUMULATE

  wire clk_stage5;

  clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (score_s4_valid | score_s4_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage5)
  );

  wire [26:0] phase_base = score_s4_first ? 27'd0 : score_s5_sum;
  wire [26:0] phase_sum = phase_base + {{2{score_s4_combined[24]}}, score_s4_combined};

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s5_valid <= 1'b0;
      score_s5_end   <= 1'b0;
    end else begin
      score_s5_valid <= score_s4_valid & score_s4_last;
      score_s5_end   <= score_s4_end;
    end
  end

  always @(posedge clk_stage5) begin
    if (score_s4_valid) begin
      score_s5_sum <= phase_sum;
    end
    score_s5_info <= score_s4_info;
  end

endmodule

`default_nettype wire
