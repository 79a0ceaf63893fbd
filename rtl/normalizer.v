// Normalizer: reciprocal of the running sum, BF16 outputs, log-sum-exp and the output skid buffer.
`default_nettype none

module normalizer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // sequence state from the online softmax
  input  wire          softmax_done,
  input  wire [31:0]   softmax_sum,
  input  wire [10:0]   softmax_max,
  input  wire [5:0]    softmax_guard_count,
  input  wire          softmax_error,
  input  wire          softmax_void,

  // sequence state from the value lanes
  input  wire          value_done,
  input  wire [12:0]   value_exponent,
  input  wire [33:0]   value_zero_sum,
  output wire          sum_read_active,
  output wire [3:0]    sum_read_beat,
  input  wire [271:0]  sum_read_data,

  // sequence changes and status
  output reg           norm_sums_free,
  output reg           results_sent,
  output wire          norm_busy,

  // result stream
  output wire [127:0]  m_axis_out_tdata,
  output wire          m_axis_out_tvalid,
  input  wire          m_axis_out_tready,
  output wire          m_axis_out_tlast,
  output wire          m_axis_out_tuser
);

  // SEQUENCE STATE

  wire clk_sequence;

  clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (softmax_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sequence)
  );

  reg  [31:0] running_sum;
  reg  [10:0] running_max;
  reg  [5:0]  guard_count;
  reg         sequence_flag;
  reg         sequence_void;

  always @(posedge clk_sequence) begin
    running_sum   <= softmax_sum;
    running_max   <= softmax_max;
    guard_count   <= softmax_guard_count;
    sequence_flag <= softmax_error | softmax_void;
    sequence_void <= softmax_void;
  end

  // RECIPROCAL AND LOG-SUM-EXP

  // R = floor(2^37 / Ln) two quotient bits a cycle, after two cycles that take the leading one and the table
  reg         pending;
  reg  [3:0]  step;
  reg  [3:0]  lse_step;  // one-hot, steps 1 to 4
  reg         reciprocal_ready;
  reg         value_ready;
  reg         issuing;
  wire        start = !issuing && value_ready && reciprocal_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      step             <= 4'd0;
      reciprocal_ready <= 1'b0;
      lse_step         <= 4'd0;
    end else begin
      lse_step <= {lse_step[2:0], pending && !softmax_done && step == 4'd0};
      if (softmax_done) begin
        pending          <= 1'b1;
        step             <= 4'd0;
        reciprocal_ready <= 1'b0;
      end else if (pending) begin
        step <= step + 4'd1;
        if (step == 4'd11) begin
          pending          <= 1'b0;
          reciprocal_ready <= 1'b1;
        end
      end else if (start) begin
        reciprocal_ready <= 1'b0;
      end
    end
  end

  function [4:0] lead32;
    input [31:0] value;
    integer i;
    begin
      lead32 = 5'd0;
      for (i = 0; i < 32; i = i + 1) begin
        if (value[i]) begin
          lead32 = i[4:0];
        end
      end
    end
  endfunction

  // leading zeros of a word as a tree of (any one, count) pairs, six levels deep
  function automatic [5:0] leading_zeros;
    input [63:0] value;
    reg   [63:0]  any;
    reg   [383:0] count;
    reg   [63:0]  any_next;
    reg   [383:0] count_next;
    integer level;
    integer group;
    begin
      any   = value;
      count = 384'd0;
      for (level = 1; level <= 6; level = level + 1) begin
        any_next   = 64'd0;
        count_next = 384'd0;
        for (group = 0; group < (64 >> level); group = group + 1) begin
          any_next[group] = any[2*group + 1] | any[2*group];
          count_next[6*group +: 6] = any[2*group + 1] ? count[6*(2*group + 1) +: 6]
                                                       : (count[12*group +: 6] | (6'd1 << (level - 1)));
        end
        any   = any_next;
        count = count_next;
      end
      leading_zeros = count[5:0];
    end
  endfunction

  wire clk_reciprocal;

  clock_gate u_gate_reciprocal (
    .clk         (clk),
    .enable      (pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_reciprocal)
  );

  reg  [4:0]  sum_lead;
  reg  [18:0] sum_normal;
  reg  [19:0] remainder;
  reg  [19:0] reciprocal;
  reg  [27:0] lse_fixed;
  reg  [4:0]  lse_lead;

  wire [15:0] log_value;

  log2_table u_log2_table (
    .index (sum_normal[17:10]),
    .value (log_value)
  );

  // one radix-4 digit a cycle, the three trial subtractions side by side
  reg  [20:0] sum_triple;
  wire [21:0] quadruple = {remainder, 2'b00};
  wire [21:0] trial_one = quadruple - {3'd0, sum_normal};
  wire [21:0] trial_two = quadruple - {2'd0, sum_normal, 1'b0};
  wire [21:0] trial_three = quadruple - {1'b0, sum_triple};
  reg  [1:0]  digit;
  reg  [19:0] digit_rest;

  always @* begin
    if ($signed(trial_three) >= 22'sd0) begin
      digit      = 2'd3;
      digit_rest = trial_three[19:0];
    end else if ($signed(trial_two) >= 22'sd0) begin
      digit      = 2'd2;
      digit_rest = trial_two[19:0];
    end else if ($signed(trial_one) >= 22'sd0) begin
      digit      = 2'd1;
      digit_rest = trial_one[19:0];
    end else begin
      digit      = 2'd0;
      digit_rest = quadruple[19:0];
    end
  end

  // The log-sum-exp (M + G - 28 + lL) * 2^16 + LOG_TABLE[j] is below 2^27 in magnitude. It is built over five
  // steps: the table value, the sum, its magnitude, the normalized magnitude, and the FP32 fields read at
  // the last beat. The table value has a register and a clock gate of its own, so the table output meets
  // no select.
  wire [11:0] lse_integer = {running_max[10], running_max} + {6'd0, guard_count} + {7'd0, sum_lead} - 12'd28;
  wire [26:0] lse_magnitude = (lse_fixed[26:0] ^ {27{lse_fixed[27]}}) + {26'd0, lse_fixed[27]};
  wire [5:0]  lse_zeros = leading_zeros({lse_fixed[26:0], 37'd0});

  wire clk_table;
  wire clk_lse;

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (lse_step[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  clock_gate u_gate_lse (
    .clk         (clk),
    .enable      ((|lse_step[3:1]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lse)
  );

  reg  [15:0] lse_table;

  always @(posedge clk_table) begin
    lse_table <= log_value;
  end

  always @(posedge clk_lse) begin
    if (lse_step[1]) begin
      lse_fixed <= {lse_integer, lse_table};
    end else if (lse_step[2]) begin
      lse_fixed[26:0] <= lse_magnitude;
    end else begin
      lse_lead        <= 5'd26 - lse_zeros[4:0];
      lse_fixed[26:0] <= lse_fixed[26:0] << lse_zeros;
    end
  end

  // Ln is L from its leading one, 19 bits, truncated below
  wire [49:0] sum_aligned = {18'd0, running_sum} << (6'd49 - {1'b0, lead32(running_sum)});

  always @(posedge clk_reciprocal) begin
    case (step)
      4'd0: begin
        sum_lead   <= lead32(running_sum);
        sum_normal <= sum_aligned[49:31];
      end
      4'd1: begin
        remainder  <= 20'h20000;
        sum_triple <= {2'b00, sum_normal} + {1'b0, sum_normal, 1'b0};
      end
      default: begin
        remainder  <= digit_rest;
        reciprocal <= {reciprocal[17:0], digit};
      end
    endcase
  end

  // The hidden bit and a rounding carry both add into the exponent field.
  wire        lse_round = lse_fixed[2] && ((|lse_fixed[1:0]) || lse_fixed[3]);
  wire [24:0] lse_rounded = {1'b0, lse_fixed[26:3]} + {24'd0, lse_round};
  wire [30:0] lse_body = {{3'd0, lse_lead} + 8'd110, 23'd0} + {6'd0, lse_rounded};
  wire [31:0] lse = sequence_void ? 32'hFF800000 : (lse_fixed[26] ? {lse_fixed[27], lse_body} : 32'd0);

  // PER-SEQUENCE CONSTANTS OF THE OUTPUTS

  // 3R for the radix-4 products and the exponent terms that all outputs share
  wire clk_start;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_start)
  );

  reg  [21:0] reciprocal_thrice;
  reg  [5:0]  reciprocal_zeros;
  reg  [13:0] exponent_offset;
  reg  [63:0] reciprocal_reversed;
  integer     reverse_index;

  always @* begin
    reciprocal_reversed = 64'd0;
    for (reverse_index = 0; reverse_index < 20; reverse_index = reverse_index + 1) begin
      reciprocal_reversed[63 - reverse_index] = reciprocal[reverse_index];
    end
  end

  always @(posedge clk_start) begin
    reciprocal_thrice <= {2'd0, reciprocal} + {1'b0, reciprocal, 1'b0};
    reciprocal_zeros  <= leading_zeros(reciprocal_reversed);
    exponent_offset   <= {value_exponent[12], value_exponent} - {8'd0, guard_count} - {9'd0, sum_lead} + 14'd153;
  end

  // VALUE STATE

  wire clk_value;

  clock_gate u_gate_value (
    .clk         (clk),
    .enable      (value_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_value)
  );

  reg  [33:0] zero_sum;

  always @(posedge clk_value) begin
    zero_sum <= value_zero_sum;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      value_ready <= 1'b0;
    end else if (value_done) begin
      value_ready <= 1'b1;
    end else if (start) begin
      value_ready <= 1'b0;
    end
  end

  // OUTPUT PIPELINE

  // The whole pipeline holds while the skid buffer is full, so the sums are read at the pace of the port.
  reg         skid_valid;
  wire        advance = !skid_valid;

  reg  [4:0]  beat;
  wire        issue = issuing && advance;

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      beat    <= 5'd0;
    end else if (start) begin
      issuing <= 1'b1;
      beat    <= 5'd0;
    end else if (issue) begin
      beat <= beat + 5'd1;
      if (beat == 5'd16) begin
        issuing <= 1'b0;
      end
    end
  end

  // The value lanes register the beat of the next cycle, so its sums arrive in the beat's own cycle.
  assign sum_read_active = start | issuing;
  assign sum_read_beat   = start ? 4'd0 : (issue ? beat[3:0] + 4'd1 : beat[3:0]);

  // stage valids and beat kinds
  reg  [5:0] stage_valid;
  reg  [5:0] stage_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
      stage_last  <= 6'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[4:0], issue};
      stage_last  <= {stage_last[4:0], issue && beat == 5'd16};
    end
  end

  wire clk_pipe;

  clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      ((advance && (issue || (|stage_valid))) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  // stage 1: sums
  reg  [271:0] pipe_sum;

  always @(posedge clk_pipe) begin
    pipe_sum <= sum_read_data;
  end

  // stage 2: N = A + Z
  reg  [34:0]  pipe_total [0:7];
  integer      r2;

  always @(posedge clk_pipe) begin
    for (r2 = 0; r2 < 8; r2 = r2 + 1) begin
      pipe_total[r2] <= {pipe_sum[34*r2 + 33], pipe_sum[34*r2 +: 34]} + {zero_sum[33], zero_sum};
    end
  end

  // stage 3: sign and magnitude
  reg  [34:0]  pipe_magnitude [0:7];
  reg  [7:0]   pipe_sign;
  integer      r3;

  always @(posedge clk_pipe) begin
    for (r3 = 0; r3 < 8; r3 = r3 + 1) begin
      pipe_sign[r3]      <= pipe_total[r3][34];
      pipe_magnitude[r3] <= (pipe_total[r3] ^ {35{pipe_total[r3][34]}}) + {34'd0, pipe_total[r3][34]};
    end
  end

  // stage 4: leading one and the magnitude taken to 16 bits, truncated
  reg  [5:0]   zeros [0:7];
  reg  [34:0]  normal [0:7];
  integer      o4;

  always @* begin
    for (o4 = 0; o4 < 8; o4 = o4 + 1) begin
      zeros[o4]  = leading_zeros({pipe_magnitude[o4], 29'd0});
      normal[o4] = pipe_magnitude[o4] << zeros[o4];
    end
  end

  // the leading one of Nn is not kept
  reg  [14:0]  pipe_normal [0:7];
  reg  [5:0]   pipe_lead [0:7];
  reg  [7:0]   pipe_zero;
  reg  [7:0]   pipe_sign4;
  integer      r4;

  always @(posedge clk_pipe) begin
    for (r4 = 0; r4 < 8; r4 = r4 + 1) begin
      pipe_normal[r4] <= normal[r4][33:19];
      pipe_lead[r4]   <= 6'd34 - zeros[r4];
      pipe_zero[r4]   <= (pipe_magnitude[r4] == 35'd0);
    end
    pipe_sign4 <= pipe_sign;
  end

  // stage 5: Q = Nn * R from eight radix-4 rows of 0, R, 2R or 3R, reduced by four carry-save levels
  reg  [15:0]  multiplier;
  reg  [34:0]  rows [0:7];
  reg  [34:0]  level [0:9];
  reg  [34:0]  product [0:7];
  reg  [63:0]  normal_reversed;
  reg  [5:0]   normal_zeros;
  reg  [7:0]   low_nonzero;
  integer      o5;
  integer      row;
  integer      column;

  always @* begin
    for (o5 = 0; o5 < 8; o5 = o5 + 1) begin
      multiplier = {1'b1, pipe_normal[o5]};
      // Q has as many trailing zeros as Nn and R together, which gives the sticky bit of its low 25 bits
      normal_reversed = 64'd0;
      for (column = 0; column < 16; column = column + 1) begin
        normal_reversed[63 - column] = multiplier[column];
      end
      normal_zeros     = leading_zeros(normal_reversed);
      low_nonzero[o5]  = ({1'b0, normal_zeros} + {1'b0, reciprocal_zeros}) < 7'd25;
      for (row = 0; row < 8; row = row + 1) begin
        case (multiplier[2*row +: 2])
          2'd0:    rows[row] = 35'd0;
          2'd1:    rows[row] = {15'd0, reciprocal} << (2*row);
          2'd2:    rows[row] = {14'd0, reciprocal, 1'b0} << (2*row);
          default: rows[row] = {13'd0, reciprocal_thrice} << (2*row);
        endcase
      end
      level[0] = rows[0] ^ rows[1] ^ rows[2];
      level[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
      level[2] = rows[3] ^ rows[4] ^ rows[5];
      level[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
      level[4] = level[0] ^ level[1] ^ level[2];
      level[5] = ((level[0] & level[1]) | (level[0] & level[2]) | (level[1] & level[2])) << 1;
      level[6] = level[3] ^ rows[6] ^ rows[7];
      level[7] = ((level[3] & rows[6]) | (level[3] & rows[7]) | (rows[6] & rows[7])) << 1;
      level[8] = level[4] ^ level[5] ^ level[6];
      level[9] = ((level[4] & level[5]) | (level[4] & level[6]) | (level[5] & level[6])) << 1;
      product[o5] = (level[8] ^ level[9] ^ level[7])
                   + (((level[8] & level[9]) | (level[8] & level[7]) | (level[9] & level[7])) << 1);
    end
  end

  // only the nine significand bits, the round bit and a sticky bit of Q go on
  reg  [9:0]   pipe_product [0:7];
  reg  [7:0]   pipe_sticky;
  reg  [5:0]   pipe_lead5 [0:7];
  reg  [7:0]   pipe_zero5;
  reg  [7:0]   pipe_sign5;
  integer      r5;

  always @(posedge clk_pipe) begin
    for (r5 = 0; r5 < 8; r5 = r5 + 1) begin
      pipe_product[r5] <= product[r5][34:25];
      pipe_sticky[r5]  <= low_nonzero[r5];
      pipe_lead5[r5]   <= pipe_lead[r5];
    end
    pipe_zero5 <= pipe_zero;
    pipe_sign5 <= pipe_sign4;
  end

  // stage 6: BF16 rounding and exponent
  reg  [7:0]   significand [0:7];
  reg          round_bit [0:7];
  reg          sticky [0:7];
  reg  [8:0]   rounded [0:7];
  reg  [13:0]  exponent [0:7];
  reg  [14:0]  body [0:7];
  reg  [127:0] beat_data;
  integer      o6;

  always @* begin
    for (o6 = 0; o6 < 8; o6 = o6 + 1) begin
      if (pipe_product[o6][9]) begin
        significand[o6] = pipe_product[o6][9:2];
        round_bit[o6]   = pipe_product[o6][1];
        sticky[o6]      = pipe_product[o6][0] || pipe_sticky[o6];
      end else begin
        significand[o6] = pipe_product[o6][8:1];
        round_bit[o6]   = pipe_product[o6][0];
        sticky[o6]      = pipe_sticky[o6];
      end
      rounded[o6] = {1'b0, significand[o6]} + {8'd0, round_bit[o6] && (sticky[o6] || significand[o6][0])};
      // biased exponent less one; the hidden bit of the significand adds the one back
      exponent[o6] = {13'd0, pipe_product[o6][9]} + {8'd0, pipe_lead5[o6]} + exponent_offset;
      body[o6]     = {exponent[o6][7:0], 7'd0} + {6'd0, rounded[o6]};
      if (pipe_zero5[o6] || sequence_void) begin
        beat_data[16*o6 +: 16] = 16'd0;
      end else if ($signed(exponent[o6]) + $signed({13'd0, rounded[o6][8]}) >= 14'sd254) begin
        beat_data[16*o6 +: 16] = {pipe_sign5[o6], 15'h7F80};
      end else if ($signed(exponent[o6]) + $signed({13'd0, rounded[o6][8]}) <= -14'sd1) begin
        beat_data[16*o6 +: 16] = {pipe_sign5[o6], 15'd0};
      end else begin
        beat_data[16*o6 +: 16] = {pipe_sign5[o6], body[o6]};
      end
    end
  end

  reg  [127:0] pipe_beat;

  always @(posedge clk_pipe) begin
    pipe_beat <= beat_data;
  end

  wire         push = advance && stage_valid[5];
  wire         push_last = stage_last[5];
  wire [127:0] push_data = push_last ? {96'd0, lse} : pipe_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      norm_sums_free <= 1'b0;
    end else begin
      norm_sums_free <= push && push_last;
    end
  end

  // OUTPUT SKID BUFFER

  // m_axis_out_tready only selects what the output and skid registers load, so it ends at flops.
  reg          out_valid;
  reg  [127:0] out_data;
  reg          out_last;
  reg          out_user;
  reg  [127:0] skid_data;
  reg          skid_last;
  reg          skid_user;

  wire         out_taken = out_valid && rst_n && m_axis_out_tready;
  wire         out_free = !out_valid || out_taken;

  // the handshake and the beat flags start known, the data need not
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
      out_user     <= 1'b0;
      skid_valid   <= 1'b0;
      results_sent <= 1'b0;
    end else begin
      if (out_free && (skid_valid || push)) begin
        out_last <= skid_valid ? skid_last : push_last;
        out_user <= skid_valid ? skid_user : sequence_flag;
      end
      results_sent <= out_taken && out_last;
      if (out_free) begin
        out_valid  <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Each output register has its own clock gate, so m_axis_out_tready reaches only the gate enables.
  wire clk_out;
  wire clk_skid;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      ((out_free && (skid_valid || push)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      ((push && !out_free) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  always @(posedge clk_out) begin
    out_data <= skid_valid ? skid_data : push_data;
  end

  always @(posedge clk_skid) begin
    skid_data <= push_data;
    skid_last <= push_last;
    skid_user <= sequence_flag;
  end

  assign m_axis_out_tvalid = out_valid & rst_n;
  assign m_axis_out_tdata  = out_data;
  assign m_axis_out_tlast  = out_last;
  assign m_axis_out_tuser  = out_user;

  assign norm_busy = pending | reciprocal_ready | value_ready | issuing | (|stage_valid) | out_valid | skid_valid;

endmodule

`default_nettype wire
