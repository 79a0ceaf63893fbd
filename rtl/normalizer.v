// Normalizer: reciprocal of the running sum, BF16 outputs, log-sum-exp and the output skid buffer.
`default_nettype none

module normalizer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // sequence state from the online softmax
  input  wire          softmax_done,
  input  wire [19:0]   softmax_sum,
  input  wire [10:0]   softmax_max,
  input  wire [5:0]    softmax_guard_count,
  input  wire          softmax_error,
  input  wire          softmax_void,

  // sequence state from the value lanes
  input  wire          value_done,
  input  wire [9:0]    value_exp_base,
  input  wire [33:0]   value_zero_sum,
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

  reg  [19:0] running_sum;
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
  reg         reciprocal_ready;
  reg         value_ready;
  reg         issuing;
  wire        start = !issuing && value_ready && reciprocal_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      step             <= 4'd0;
      reciprocal_ready <= 1'b0;
    end else begin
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

  function [4:0] lead20;
    input [19:0] value;
    integer i;
    begin
      lead20 = 5'd0;
      for (i = 0; i < 20; i = i + 1) begin
        if (value[i]) begin
          lead20 = i[4:0];
        end
      end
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
  reg  [31:0] lse;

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

  // log-sum-exp to FP32, |V| below 2^27
  wire        lse_sign = lse_fixed[27];
  wire [26:0] lse_negated = -lse_fixed[26:0];
  wire [26:0] lse_magnitude = lse_sign ? lse_negated : lse_fixed[26:0];
  reg  [4:0]  lse_lead;
  integer     bit_index;

  always @* begin
    lse_lead = 5'd0;
    for (bit_index = 0; bit_index < 27; bit_index = bit_index + 1) begin
      if (lse_magnitude[bit_index]) begin
        lse_lead = bit_index[4:0];
      end
    end
  end

  // The hidden bit and a rounding carry both add into the exponent field.
  wire [26:0] lse_normal = lse_magnitude << (5'd26 - lse_lead);
  wire        lse_round = lse_normal[2] && ((|lse_normal[1:0]) || lse_normal[3]);
  wire [24:0] lse_rounded = {1'b0, lse_normal[26:3]} + {24'd0, lse_round};
  wire [30:0] lse_body = {{3'd0, lse_lead} + 8'd110, 23'd0} + {6'd0, lse_rounded};

  always @(posedge clk_reciprocal) begin
    case (step)
      4'd0: begin
        sum_lead   <= lead20(running_sum);
        sum_normal <= running_sum[18:0] << (5'd18 - lead20(running_sum));
      end
      4'd1: begin
        remainder  <= 20'h20000;
        sum_triple <= {2'b00, sum_normal} + {1'b0, sum_normal, 1'b0};
        lse_fixed <= {running_max[10], running_max, 16'd0}
                   + {22'd0, guard_count} * 28'd65536
                   - 28'd1048576
                   + {23'd0, sum_lead} * 28'd65536
                   + {12'd0, log_value};
      end
      default: begin
        remainder  <= digit_rest;
        reciprocal <= {reciprocal[17:0], digit};
      end
    endcase
    if (step == 4'd2) begin
      lse <= (lse_magnitude == 27'd0) ? 32'd0 : {lse_sign, lse_body};
    end
  end

  // VALUE STATE

  wire clk_value;

  clock_gate u_gate_value (
    .clk         (clk),
    .enable      (value_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_value)
  );

  reg  [9:0]  exp_base;
  reg  [33:0] zero_sum;

  always @(posedge clk_value) begin
    exp_base <= value_exp_base;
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

  assign sum_read_beat = beat[3:0];

  // stage valids and beat kinds
  reg  [6:0] stage_valid;
  reg  [6:0] stage_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
      stage_last  <= 7'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[5:0], issue};
      stage_last  <= {stage_last[5:0], issue && beat == 5'd16};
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
  integer      r2m;

  always @(posedge clk_pipe) begin
    for (r2m = 0; r2m < 8; r2m = r2m + 1) begin
      pipe_sign[r2m]      <= pipe_total[r2m][34];
      pipe_magnitude[r2m] <= (pipe_total[r2m] ^ {35{pipe_total[r2m][34]}}) + {34'd0, pipe_total[r2m][34]};
    end
  end

  // stage 4: leading one and the magnitude taken to 16 bits, truncated
  reg  [5:0]   lead [0:7];
  reg  [34:0]  normal [0:7];
  reg  [15:0]  normal_top [0:7];
  reg  [18:0]  normal_unused [0:7];
  integer      o3;
  integer      bit3;

  always @* begin
    for (o3 = 0; o3 < 8; o3 = o3 + 1) begin
      lead[o3] = 6'd0;
      for (bit3 = 0; bit3 < 35; bit3 = bit3 + 1) begin
        if (pipe_magnitude[o3][bit3]) begin
          lead[o3] = bit3[5:0];
        end
      end
      normal[o3] = pipe_magnitude[o3] << (6'd34 - lead[o3]);
      {normal_top[o3], normal_unused[o3]} = normal[o3];
    end
  end

  reg  [15:0]  pipe_normal [0:7];
  reg  [5:0]   pipe_lead [0:7];
  reg  [7:0]   pipe_zero;
  reg  [7:0]   pipe_sign3;
  integer      r3;

  always @(posedge clk_pipe) begin
    for (r3 = 0; r3 < 8; r3 = r3 + 1) begin
      pipe_normal[r3] <= normal_top[r3];
      pipe_lead[r3]   <= lead[r3];
      pipe_zero[r3]   <= (pipe_magnitude[r3] == 35'd0);
    end
    pipe_sign3 <= pipe_sign;
  end

  // stage 5: Nn times the two halves of R, with R = 2^19 only for a running sum that is a power of two
  reg  [25:0]  pipe_low [0:7];
  reg  [24:0]  pipe_high [0:7];
  reg  [5:0]   pipe_lead4 [0:7];
  reg  [7:0]   pipe_zero4;
  reg  [7:0]   pipe_sign4;
  integer      r4;

  // partial products summed as one multi-operand addition, which maps to a carry-save tree
  reg  [25:0]  low [0:7];
  reg  [24:0]  high [0:7];
  integer      o4;
  integer      row;

  always @* begin
    for (o4 = 0; o4 < 8; o4 = o4 + 1) begin
      low[o4]  = 26'd0;
      high[o4] = reciprocal[19] ? {pipe_normal[o4], 9'd0} : 25'd0;
      for (row = 0; row < 10; row = row + 1) begin
        low[o4] = low[o4] + ((reciprocal[row] ? {10'd0, pipe_normal[o4]} : 26'd0) << row);
      end
      for (row = 0; row < 9; row = row + 1) begin
        high[o4] = high[o4] + ((reciprocal[10 + row] ? {9'd0, pipe_normal[o4]} : 25'd0) << row);
      end
    end
  end

  always @(posedge clk_pipe) begin
    for (r4 = 0; r4 < 8; r4 = r4 + 1) begin
      pipe_low[r4]   <= low[r4];
      pipe_high[r4]  <= high[r4];
      pipe_lead4[r4] <= pipe_lead[r4];
    end
    pipe_zero4 <= pipe_zero;
    pipe_sign4 <= pipe_sign3;
  end

  // stage 6: Q = Nn * R
  reg  [34:0]  pipe_product [0:7];
  reg  [5:0]   pipe_lead5 [0:7];
  reg  [7:0]   pipe_zero5;
  reg  [7:0]   pipe_sign5;
  integer      r5;

  always @(posedge clk_pipe) begin
    for (r5 = 0; r5 < 8; r5 = r5 + 1) begin
      pipe_product[r5] <= {9'd0, pipe_low[r5]} + {pipe_high[r5], 10'd0};
      pipe_lead5[r5]   <= pipe_lead4[r5];
    end
    pipe_zero5 <= pipe_zero4;
    pipe_sign5 <= pipe_sign4;
  end

  // stage 7: BF16 rounding and exponent
  reg  [8:0]   rounded [0:7];
  reg  [11:0]  exponent [0:7];
  reg  [14:0]  body [0:7];
  reg  [127:0] beat_data;
  integer      o5;

  always @* begin
    for (o5 = 0; o5 < 8; o5 = o5 + 1) begin
      if (pipe_product[o5][34]) begin
        rounded[o5] = {1'b0, pipe_product[o5][34:27]}
                    + {8'd0, pipe_product[o5][26] && ((|pipe_product[o5][25:0]) || pipe_product[o5][27])};
      end else begin
        rounded[o5] = {1'b0, pipe_product[o5][33:26]}
                    + {8'd0, pipe_product[o5][25] && ((|pipe_product[o5][24:0]) || pipe_product[o5][26])};
      end
      // biased exponent less one; the hidden bit of the significand adds the one back
      exponent[o5] = {11'd0, pipe_product[o5][34]} + {6'd0, pipe_lead5[o5]} - {7'd0, sum_lead}
                   + {{2{exp_base[9]}}, exp_base} + 12'd141;
      body[o5]     = {exponent[o5][7:0], 7'd0} + {6'd0, rounded[o5]};
      if (pipe_zero5[o5] || sequence_void) begin
        beat_data[16*o5 +: 16] = 16'd0;
      end else if ($signed(exponent[o5]) + $signed({11'd0, rounded[o5][8]}) >= 12'sd254) begin
        beat_data[16*o5 +: 16] = {pipe_sign5[o5], 15'h7F80};
      end else if ($signed(exponent[o5]) + $signed({11'd0, rounded[o5][8]}) <= -12'sd1) begin
        beat_data[16*o5 +: 16] = {pipe_sign5[o5], 15'd0};
      end else begin
        beat_data[16*o5 +: 16] = {pipe_sign5[o5], body[o5]};
      end
    end
  end

  reg  [127:0] pipe_beat;

  always @(posedge clk_pipe) begin
    pipe_beat <= beat_data;
  end

  wire         push = advance && stage_valid[6];
  wire         push_last = stage_last[6];
  wire [127:0] push_data = push_last ? {96'd0, sequence_void ? 32'hFF800000 : lse} : pipe_beat;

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

  wire clk_out;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (push | skid_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always @(posedge clk_out) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : push_data;
    end else if (push) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_user <= sequence_flag;
    end
  end

  assign m_axis_out_tvalid = out_valid & rst_n;
  assign m_axis_out_tdata  = out_data;
  assign m_axis_out_tlast  = out_last;
  assign m_axis_out_tuser  = out_user;

  assign norm_busy = pending | reciprocal_ready | value_ready | issuing | (|stage_valid) | out_valid | skid_valid;

endmodule

`default_nettype wire
