// Online softmax: score bias add, fixed point, integer running maximum, exp2 and running sum.
`default_nettype none

module online_softmax (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // token score
  input  wire          score_s5_valid,
  input  wire          score_s5_end,
  input  wire [26:0]   score_s5_sum,
  input  wire [12:0]   score_s5_info,

  // group parameters of both slots
  input  wire [19:0]   group_exp,
  input  wire [49:0]   group_bias,
  input  wire [19:0]   group_bias_exp,

  // token probability to the value lanes
  output reg           prob_valid,
  output reg           prob_first,
  output reg  [15:0]   prob_value,    // normalized to bit 15
  output reg  [3:0]    prob_zeros,
  output reg  [9:0]    prob_rise,

  // sequence state at its end
  output reg           softmax_done,
  output reg  [31:0]   softmax_sum,
  output wire [10:0]   softmax_max,
  output reg  [5:0]    softmax_guard_count,
  output reg           softmax_error,
  output reg           softmax_void,
  output reg           saturation_error
);

  // INFO FIELDS
  // {seq_void, seq_error, seq_first, recent, slot, row exponent[7:0]} in, {seq_void, seq_error, seq_first} on

  // REDUNDANT SIGN BITS

  // The score and the bias stay in two's complement, so no stage negates, and floor and nearest-even rounding
  // act on the signed values directly.
  function [4:0] sign_bits27;
    input [26:0] value;
    integer i;
    begin
      sign_bits27 = 5'd26;
      for (i = 0; i < 26; i = i + 1) begin
        if (value[i] != value[i+1]) begin
          sign_bits27 = 5'd25 - i[4:0];
        end
      end
    end
  endfunction

  function [4:0] sign_bits31;
    input [30:0] value;
    integer i;
    begin
      sign_bits31 = 5'd30;
      for (i = 0; i < 30; i = i + 1) begin
        if (value[i] != value[i+1]) begin
          sign_bits31 = 5'd29 - i[4:0];
        end
      end
    end
  endfunction

  // STAGE 6: NORMALIZE SCORE AND BIAS

  wire clk_stage6;

  clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (score_s5_valid | score_s5_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage6)
  );

  wire        slot = score_s5_info[8];
  wire        recent = score_s5_info[9];
  wire [9:0]  block_exp = slot ? group_exp[19:10] : group_exp[9:0];
  wire [24:0] bias = recent ? 25'd0 : (slot ? group_bias[49:25] : group_bias[24:0]);
  wire [9:0]  bias_lead = slot ? group_bias_exp[19:10] : group_bias_exp[9:0];

  // leads, the exponents of bit 25 after normalization: B - 234 or Bq + E - 245 less the shift for the score
  wire [4:0]  score_shift = sign_bits27(score_s5_sum);
  wire [11:0] score_base = recent ? {2'b00, block_exp} + {4'd0, score_s5_info[7:0]} - 12'd245
                                  : {2'b00, block_exp} - 12'd234;
  wire [11:0] lead_base = score_base - {{2{bias_lead[9]}}, bias_lead};
  wire [11:0] score_lead = score_base - {7'd0, score_shift};
  wire [11:0] score_above = lead_base - {7'd0, score_shift};
  wire [11:0] bias_above = {7'd0, score_shift} - lead_base;

  reg                 score_s6_valid;
  reg                 score_s6_end;
  reg  [2:0]          score_s6_info;
  reg  [26:0]         score_s6_score;
  reg  [11:0]         score_s6_score_lead;
  reg                 score_s6_score_zero;
  reg  [26:0]         score_s6_bias;
  reg  [11:0]         score_s6_bias_lead;
  reg                 score_s6_bias_zero;
  reg  [11:0]         score_s6_score_above;
  reg  [11:0]         score_s6_bias_above;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s6_valid <= 1'b0;
      score_s6_end   <= 1'b0;
    end else begin
      score_s6_valid <= score_s5_valid;
      score_s6_end   <= score_s5_end;
    end
  end

  always @(posedge clk_stage6) begin
    score_s6_info       <= score_s5_info[12:10];
    score_s6_score      <= score_s5_sum << score_shift;
    score_s6_score_lead <= score_lead;
    score_s6_score_zero <= (score_s5_sum == 27'd0);
    score_s6_bias       <= {bias, 2'b00};
    score_s6_bias_lead  <= {{2{bias_lead[9]}}, bias_lead};
    score_s6_bias_zero  <= (bias == 25'd0);
    score_s6_score_above <= score_above;
    score_s6_bias_above  <= bias_above;
  end

  // STAGE 7: ORDER AND COARSE ALIGN

  wire clk_stage7;

  clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (score_s6_valid | score_s6_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage7)
  );

  wire        score_big = score_s6_bias_zero || (!score_s6_score_zero && !score_s6_score_above[11]);
  wire [11:0] lead_gap = score_big ? score_s6_score_above : score_s6_bias_above;
  wire [4:0]  align_shift = (lead_gap > 12'd31) ? 5'd31 : lead_gap[4:0];
  wire        minor_zero = score_big ? score_s6_bias_zero : score_s6_score_zero;
  wire [26:0] minor = minor_zero ? 27'd0 : (score_big ? score_s6_bias : score_s6_score);

  // The alignment shift is split at the register: the multiples of 8 here, the rest in stage 8. Bits that
  // fall below the guard bits here only feed the sticky bit.
  wire [59:0] minor_coarse = $signed({minor, 33'd0}) >>> {align_shift[4:3], 3'b000};

  reg                 score_s7_valid;
  reg                 score_s7_end;
  reg  [2:0]          score_s7_info;
  reg  [26:0]         score_s7_big;
  reg  [28:0]         score_s7_minor;
  reg                 score_s7_sticky;
  reg  [2:0]          score_s7_align;
  reg  [11:0]         score_s7_lead;
  reg                 score_s7_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s7_valid <= 1'b0;
      score_s7_end   <= 1'b0;
    end else begin
      score_s7_valid <= score_s6_valid;
      score_s7_end   <= score_s6_end;
    end
  end

  always @(posedge clk_stage7) begin
    score_s7_info   <= score_s6_info;
    score_s7_big    <= score_big ? score_s6_score : score_s6_bias;
    score_s7_minor  <= minor_coarse[59:31];
    score_s7_sticky <= |minor_coarse[30:0];
    score_s7_align  <= align_shift[2:0];
    score_s7_lead   <= score_big ? score_s6_score_lead : score_s6_bias_lead;
    score_s7_zero   <= score_s6_score_zero && score_s6_bias_zero;
  end

  // STAGE 8: FINE ALIGN AND ADD

  wire clk_stage8;

  clock_gate u_gate_stage8 (
    .clk         (clk),
    .enable      (score_s7_valid | score_s7_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage8)
  );

  // three guard bits, the lowest one sticky
  wire [35:0] minor_fine = $signed({score_s7_minor, 7'd0}) >>> score_s7_align;
  wire [29:0] minor_aligned = {minor_fine[35:7], score_s7_sticky | (|minor_fine[6:0])};
  wire [30:0] sum = {{1{score_s7_big[26]}}, score_s7_big, 3'b000} + {minor_aligned[29], minor_aligned};

  reg                 score_s8_valid;
  reg                 score_s8_end;
  reg  [2:0]          score_s8_info;
  reg  [30:0]         score_s8_sum;
  reg  [4:0]          score_s8_shift;
  reg  [11:0]         score_s8_lead;
  reg                 score_s8_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s8_valid <= 1'b0;
      score_s8_end   <= 1'b0;
    end else begin
      score_s8_valid <= score_s7_valid;
      score_s8_end   <= score_s7_end;
    end
  end

  always @(posedge clk_stage8) begin
    score_s8_info  <= score_s7_info;
    score_s8_sum   <= sum;
    score_s8_shift <= sign_bits31(sum);
    score_s8_lead  <= score_s7_lead;
    score_s8_zero  <= score_s7_zero || (sum == 31'd0);
  end

  // STAGE 9: NORMALIZE AND ROUND TO 24 BITS

  wire clk_stage9;

  clock_gate u_gate_stage9 (
    .clk         (clk),
    .enable      (score_s8_valid | score_s8_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage9)
  );

  // a 25-bit signed significand holds the 24-bit magnitude
  wire [30:0] sum_normal = score_s8_sum << score_s8_shift;
  wire        round_up = sum_normal[5] && ((|sum_normal[4:0]) || sum_normal[6]);
  wire [25:0] rounded = {sum_normal[30], sum_normal[30:6]} + {25'd0, round_up};
  wire [11:0] rounded_exp = score_s8_lead - 12'd22 - {7'd0, score_s8_shift};

  reg                 score_s9_valid;
  reg                 score_s9_end;
  reg  [2:0]          score_s9_info;
  reg  [25:0]         score_s9_significand;
  reg  [11:0]         score_s9_exp;
  reg                 score_s9_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s9_valid <= 1'b0;
      score_s9_end   <= 1'b0;
    end else begin
      score_s9_valid <= score_s8_valid;
      score_s9_end   <= score_s8_end;
    end
  end

  always @(posedge clk_stage9) begin
    score_s9_info        <= score_s8_info;
    score_s9_significand <= rounded;
    score_s9_exp         <= rounded_exp;
    score_s9_zero        <= score_s8_zero;
  end

  // STAGE 10: FIXED POINT

  wire clk_stage10;

  clock_gate u_gate_stage10 (
    .clk         (clk),
    .enable      (score_s9_valid | score_s9_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage10)
  );

  // x = floor(significand * 2^(exp + 8)), an arithmetic shift; the significand is at least 2^23 in magnitude
  wire [11:0] fixed_shift_full = -12'd8 - score_s9_exp;
  wire [4:0]  fixed_shift = (fixed_shift_full > 12'd31) ? 5'd31 : fixed_shift_full[4:0];
  wire [25:0] fixed_wide = $signed(score_s9_significand) >>> fixed_shift;

  reg                 score_s10_valid;
  reg                 score_s10_end;
  reg  [2:0]          score_s10_info;
  reg  [25:0]         score_s10_wide;
  reg                 score_s10_left;
  reg                 score_s10_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s10_valid <= 1'b0;
      score_s10_end   <= 1'b0;
    end else begin
      score_s10_valid <= score_s9_valid;
      score_s10_end   <= score_s9_end;
    end
  end

  always @(posedge clk_stage10) begin
    score_s10_info <= score_s9_info;
    score_s10_wide <= fixed_wide;
    score_s10_left <= fixed_shift_full[11];
    score_s10_zero <= score_s9_zero;
  end

  // STAGE 11: SATURATION AND RUNNING MAXIMUM

  wire clk_stage11;

  clock_gate u_gate_stage11 (
    .clk         (clk),
    .enable      (score_s10_valid | score_s10_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage11)
  );

  // The arithmetic shift keeps the sign of the significand in the top bit.
  wire        fixed_fits = (score_s10_wide[25:17] == {9{score_s10_wide[17]}});
  wire        fixed_over = !score_s10_zero && (score_s10_left || !fixed_fits);

  reg  [17:0] fixed;

  always @* begin
    if (score_s10_zero) begin
      fixed = 18'd0;
    end else if (fixed_over) begin
      fixed = score_s10_wide[25] ? 18'h20000 : 18'h1FFFF;
    end else begin
      fixed = score_s10_wide[17:0];
    end
  end

  reg  [10:0] score_s11_max;

  wire        token_first = score_s10_info[0];
  wire [10:0] candidate = {fixed[17], fixed[17:8]} + 11'd1;
  wire        raise = token_first || ($signed(candidate) > $signed(score_s11_max));
  wire [9:0]  rise = candidate[9:0] - score_s11_max[9:0];
  wire [10:0] max_next = raise ? candidate : score_s11_max;

  // whole part of a = 256 * M - x, taken against this token's update of the maximum
  wire [11:0] distance = {max_next[10], max_next} - {{2{fixed[17]}}, fixed[17:8]} - {11'd0, |fixed[7:0]};

  reg                 score_s11_valid;
  reg                 score_s11_end;
  reg  [2:0]          score_s11_info;
  reg  [7:0]          score_s11_fraction;
  reg  [11:0]         score_s11_distance;
  reg  [9:0]          score_s11_rise;
  reg                 score_s11_saturated;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s11_valid <= 1'b0;
      score_s11_end   <= 1'b0;
    end else begin
      score_s11_valid <= score_s10_valid;
      score_s11_end   <= score_s10_end;
    end
  end

  always @(posedge clk_stage11) begin
    score_s11_info      <= score_s10_info;
    score_s11_fraction  <= fixed[7:0];
    score_s11_distance  <= distance;
    score_s11_rise      <= (raise && !token_first) ? rise : 10'd0;
    score_s11_saturated <= fixed_over;
    if (score_s10_valid && raise) begin
      score_s11_max <= candidate;
    end
  end

  assign softmax_max = score_s11_max;

  // STAGE 12: PROBABILITY

  wire clk_stage12;

  clock_gate u_gate_stage12 (
    .clk         (clk),
    .enable      (score_s11_valid | score_s11_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage12)
  );

  // p = TABLE[a mod 256] >> (a / 256), where a mod 256 depends on x alone
  wire [7:0]  fraction = -score_s11_fraction;
  wire [4:0]  whole = (score_s11_distance > 12'd17) ? 5'd17 : score_s11_distance[4:0];
  wire [16:0] table_value;

  exp2_table u_exp2_table (
    .index (fraction),
    .value (table_value)
  );

  // TABLE[0] is 2^16 and meets only shifts of one or more
  wire [15:0] scaled = (whole == 5'd0) ? table_value[15:0] : table_value[16:1] >> (whole - 5'd1);

  reg                 score_s12_valid;
  reg                 score_s12_end;
  reg  [2:0]          score_s12_info;
  reg  [15:0]         score_s12_prob;
  reg  [9:0]          score_s12_rise;
  reg                 score_s12_saturated;
  reg                 sum_rise_covered;
  reg  [5:0]          sum_guard_lowered;
  reg  [9:0]          sum_rise_left;

  // A rise of the maximum lowers the guard count first, so the sum is shifted only by what G cannot take.
  // Tokens reach the sum at least four cycles apart, so G stands still from here to the token's own update.
  wire        rise_covered = score_s11_rise <= {4'd0, softmax_guard_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      score_s12_valid <= 1'b0;
      score_s12_end   <= 1'b0;
    end else begin
      score_s12_valid <= score_s11_valid;
      score_s12_end   <= score_s11_end;
    end
  end

  always @(posedge clk_stage12) begin
    score_s12_info      <= score_s11_info;
    score_s12_prob      <= (whole == 5'd17) ? 16'd0 : scaled;
    score_s12_rise      <= score_s11_rise;
    score_s12_saturated <= score_s11_saturated;
    sum_rise_covered    <= rise_covered;
    sum_guard_lowered   <= rise_covered ? softmax_guard_count - score_s11_rise[5:0] : 6'd0;
    sum_rise_left       <= score_s11_rise - {4'd0, softmax_guard_count};
  end

  // RUNNING SUM AND GUARD COUNT

  wire        sum_first = score_s12_info[0];
  wire [31:0] sum_shifted = sum_rise_covered ? softmax_sum
                                             : ((sum_rise_left >= 10'd32) ? 32'd0 : softmax_sum >> sum_rise_left);
  wire [27:0] prob_scaled = (sum_guard_lowered >= 6'd28) ? 28'd0 : {score_s12_prob, 12'd0} >> sum_guard_lowered;
  wire [31:0] sum_next = sum_shifted + {4'd0, prob_scaled};
  wire        carry = !sum_first && sum_next[31];
  wire [5:0]  guard_next = sum_first ? 6'd0 : sum_guard_lowered + {5'd0, carry};

  // probability normalized for the value lanes, which put its leading zeros into the term exponents
  reg  [3:0]  prob_lead_zeros;
  integer     zero_index;

  always @* begin
    prob_lead_zeros = 4'd0;
    for (zero_index = 0; zero_index < 16; zero_index = zero_index + 1) begin
      if (score_s12_prob[zero_index]) begin
        prob_lead_zeros = 4'd15 - zero_index[3:0];
      end
    end
  end

  reg         sequence_saturated;

  always @(posedge clk) begin
    if (!rst_n) begin
      prob_valid       <= 1'b0;
      softmax_done     <= 1'b0;
      saturation_error <= 1'b0;
    end else begin
      prob_valid       <= score_s12_valid | score_s12_end;
      softmax_done     <= score_s12_end;
      saturation_error <= score_s12_valid & score_s12_saturated;
    end
  end

  wire clk_sum;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (score_s12_valid | score_s12_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always @(posedge clk_sum) begin
    if (score_s12_valid) begin
      softmax_sum         <= sum_first ? {4'd0, score_s12_prob, 12'd0} : (carry ? sum_next >> 1 : sum_next);
      softmax_guard_count <= guard_next;
      sequence_saturated  <= score_s12_saturated | (sequence_saturated & ~sum_first);
    end
    prob_first       <= sum_first;
    prob_value       <= score_s12_prob << prob_lead_zeros;
    prob_zeros       <= prob_lead_zeros;
    prob_rise        <= score_s12_rise;
    softmax_error    <= score_s12_info[1] | sequence_saturated;
    softmax_void     <= score_s12_info[2];
  end

endmodule

`default_nettype wire
