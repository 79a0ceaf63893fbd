// Weight folder: query times key scales into the double-buffered 8-bit weight bank, and the key-zero bias.
`default_nettype none

module weight_folder (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // job control from the unpacker
  input  wire          fold_start,
  input  wire          fold_recent,
  input  wire          fold_slot,
  input  wire          fold_qslot,
  input  wire          fold_abort,

  // key scale and zero words as they are written
  input  wire          fold_sz_valid,
  input  wire [4:0]    fold_sz_index,
  input  wire [63:0]   fold_sz_scale,
  input  wire [63:0]   fold_sz_zero,

  // query memory read port
  output reg           query_rd_en,
  output reg  [7:0]    query_rd_addr,
  input  wire          query_rd_grant,
  input  wire [31:0]   query_rdata,

  // scale and zero read port, shared with the engine
  output reg           fold_sz_rd_en,
  output wire [6:0]    fold_sz_rd_addr,
  input  wire          fold_sz_rd_grant,
  input  wire [63:0]   scale_rdata,
  input  wire [63:0]   zero_rdata,

  // results
  output wire [2047:0] weight_bank,
  output wire          fold_busy,
  output reg           fold_done,
  output wire [9:0]    fold_exp,
  output wire [24:0]   fold_bias,
  output wire [9:0]    fold_bias_exp
);

  localparam [2:0] S_IDLE  = 3'd0;
  localparam [2:0] S_QEXP  = 3'd1;
  localparam [2:0] S_REXP  = 3'd2;
  localparam [2:0] S_MANT  = 3'd3;
  localparam [2:0] S_DRAIN = 3'd4;

  integer i;

  reg  [2:0] state;
  reg        job_recent;
  reg        job_slot;
  reg        job_qslot;
  reg  [5:0] read_count;
  reg  [9:0] block_exp;
  reg  [9:0] bias_exp;
  reg [24:0] bias_sum;

  wire restart = fold_start | fold_abort;

  // READ REQUESTS

  wire cur_qslot  = fold_start ? fold_qslot : job_qslot;
  wire accept_sz  = fold_sz_valid & ((fold_start & ~fold_recent) | (~restart & (state == S_QEXP)));
  wire read_open = ~restart & (read_count != 6'd32);
  wire rexp_read = read_open & (state == S_REXP) & query_rd_grant;
  wire mant_want  = read_open & (state == S_MANT);
  wire mant_read = mant_want & query_rd_grant & (job_recent | fold_sz_rd_grant);

  always @* begin
    query_rd_en   = 1'b0;
    query_rd_addr = {1'b0, cur_qslot, 1'b0, fold_sz_index};
    fold_sz_rd_en = 1'b0;
    if (accept_sz) begin
      query_rd_en = 1'b1;
    end else if (read_open && state == S_REXP) begin
      query_rd_en   = 1'b1;
      query_rd_addr = {1'b0, job_qslot, 1'b0, read_count[4:0]};
    end else if (mant_want) begin
      query_rd_en   = 1'b1;
      query_rd_addr = {1'b0, job_qslot, 1'b1, read_count[4:0]};
      fold_sz_rd_en = ~job_recent;
    end
  end

  assign fold_sz_rd_addr = {job_slot, 1'b0, read_count[4:0]};

  // PIPELINE CONTROL

  reg       e1_valid;
  reg       e2_valid;
  reg       e3_valid;
  reg       e3_last;
  reg       m1_valid;
  reg       m2_valid;
  reg       m3_valid;
  reg       m4_valid;
  reg       m5_valid;
  reg       m6_valid;
  reg       m1_last;
  reg       m2_last;
  reg       m3_last;
  reg       m4_last;
  reg       m5_last;
  reg       m6_last;
  reg [4:0] e1_index;
  reg [4:0] e2_index;
  reg [4:0] m1_index;
  reg [4:0] m2_index;
  reg [4:0] m3_index;
  reg [4:0] m4_index;

  wire exp_read = accept_sz | rexp_read;
  wire exp_end   = e3_valid & e3_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      job_recent  <= 1'b0;
      job_slot    <= 1'b0;
      job_qslot   <= 1'b0;
      read_count <= 6'd0;
      fold_done   <= 1'b0;
    end else if (fold_start) begin
      state       <= fold_recent ? S_REXP : S_QEXP;
      job_recent  <= fold_recent;
      job_slot    <= fold_slot;
      job_qslot   <= fold_qslot;
      read_count <= 6'd0;
      fold_done   <= 1'b0;
    end else if (fold_abort) begin
      state       <= S_IDLE;
      fold_done   <= 1'b0;
    end else begin
      case (state)
        S_REXP: begin
          if (rexp_read) begin
            read_count <= read_count + 6'd1;
          end
          if (exp_end) begin
            state       <= S_MANT;
            read_count <= 6'd0;
          end
        end
        S_QEXP: begin
          if (exp_end) begin
            state       <= S_MANT;
            read_count <= 6'd0;
          end
        end
        S_MANT: begin
          if (mant_read) begin
            read_count <= read_count + 6'd1;
          end
          if (mant_read && read_count == 6'd31) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (m6_valid && m6_last) begin
            state     <= S_IDLE;
            fold_done <= 1'b1;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign fold_busy = (state != S_IDLE);

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      e1_valid <= rst_n & accept_sz;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
      m5_valid <= 1'b0;
      m6_valid <= 1'b0;
    end else begin
      e1_valid <= exp_read;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      m1_valid <= mant_read;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
      m5_valid <= m4_valid;
      m6_valid <= m5_valid;
    end
  end

  // DATAPATH REGISTERS

  wire pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (fold_start | fold_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // exponent pass
  reg [31:0] e1_scale_exp;
  reg [31:0] e1_zero_exp;
  reg [31:0] e2_query_exp;
  reg [31:0] e2_scale_exp;
  reg [31:0] e2_zero_exp;
  reg        e2_last;
  reg  [9:0] e3_max;
  reg  [9:0] e3_max_zero;

  reg [31:0] sz_scale_exp;
  reg [31:0] sz_zero_exp;
  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      sz_scale_exp[8 * i +: 8] = fold_sz_scale[16 * i + 7 +: 8];
      sz_zero_exp[8 * i +: 8]  = fold_sz_zero[16 * i + 7 +: 8];
    end
  end

  // a recent job has no scales, so its exponent words pass with zero scale exponents
  always @(posedge pipe_clk) begin
    e1_scale_exp <= accept_sz ? sz_scale_exp : 32'd0;
    e1_zero_exp  <= accept_sz ? sz_zero_exp : 32'd0;
    e1_index     <= accept_sz ? fold_sz_index : read_count[4:0];
    e2_query_exp <= query_rdata;
    e2_scale_exp <= e1_scale_exp;
    e2_zero_exp  <= e1_zero_exp;
    e2_index     <= e1_index;
    e2_last      <= (e1_index == 5'd31);
  end

  // product exponents of four channels, zero where the query or the scale is zero
  reg  [9:0] product_exp [0:3];
  reg  [9:0] zero_product_exp [0:3];
  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      product_exp[i] = 10'd0;
      zero_product_exp[i] = 10'd0;
      if (e2_query_exp[8 * i +: 8] != 8'd0 && (job_recent || e2_scale_exp[8 * i +: 8] != 8'd0)) begin
        product_exp[i] = {2'b00, e2_query_exp[8 * i +: 8]} + {2'b00, e2_scale_exp[8 * i +: 8]};
      end
      if (e2_query_exp[8 * i +: 8] != 8'd0 && e2_zero_exp[8 * i +: 8] != 8'd0) begin
        zero_product_exp[i] = {2'b00, e2_query_exp[8 * i +: 8]} + {2'b00, e2_zero_exp[8 * i +: 8]};
      end
    end
  end

  function [9:0] max10;
    input [9:0] a;
    input [9:0] b;
    begin
      max10 = (a > b) ? a : b;
    end
  endfunction

  wire [9:0] max4_exp      = max10(max10(product_exp[0], product_exp[1]), max10(product_exp[2], product_exp[3]));
  wire [9:0] max4_zero_exp = max10(max10(zero_product_exp[0], zero_product_exp[1]),
                                   max10(zero_product_exp[2], zero_product_exp[3]));

  always @(posedge pipe_clk) begin
    e3_max      <= max4_exp;
    e3_max_zero <= max4_zero_exp;
    e3_last     <= e2_last;
  end

  // block exponents
  always @(posedge clk) begin
    if (!rst_n || fold_start) begin
      block_exp <= 10'd0;
      bias_exp  <= 10'd0;
    end else if (e3_valid) begin
      block_exp <= max10(block_exp, e3_max);
      bias_exp  <= max10(bias_exp, e3_max_zero);
    end
  end

  // mantissa pass
  reg [31:0] m2_query_exp;
  reg [31:0] m2_sign_fraction;
  reg [63:0] m2_scale;
  reg [63:0] m2_zero;

  wire [1023:0] job_bank = job_slot ? weight_bank[2047:1024] : weight_bank[1023:0];

  always @(posedge pipe_clk) begin
    m1_index         <= read_count[4:0];
    m1_last          <= (read_count == 6'd31);
    m2_query_exp     <= job_bank[32 * m1_index +: 32];
    m2_sign_fraction <= query_rdata;
    m2_scale         <= scale_rdata;
    m2_zero          <= zero_rdata;
    m2_index         <= m1_index;
    m2_last          <= m1_last;
  end

  // products and shift amounts
  reg [15:0] product [0:3];
  reg  [4:0] shift [0:3];
  reg        sign [0:3];
  reg        live [0:3];
  reg [15:0] zero_product [0:3];
  reg  [4:0] zero_shift [0:3];
  reg        zero_sign [0:3];
  reg        zero_live [0:3];
  reg  [7:0] query_mant;
  reg  [7:0] scale_mant;
  reg  [7:0] zero_mant;
  reg  [7:0] query_exp;
  reg  [7:0] scale_exp;
  reg  [7:0] zero_exp;
  reg  [9:0] weight_shift;
  reg  [9:0] bias_shift;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      query_mant = {1'b1, m2_sign_fraction[8 * i +: 7]};
      query_exp  = m2_query_exp[8 * i +: 8];
      scale_mant = {1'b1, m2_scale[16 * i +: 7]};
      scale_exp  = m2_scale[16 * i + 7 +: 8];
      zero_mant  = {1'b1, m2_zero[16 * i +: 7]};
      zero_exp   = m2_zero[16 * i + 7 +: 8];

      if (job_recent) begin
        product[i]   = {query_mant, 8'd0};
        weight_shift = block_exp + 10'd9 - {2'b00, query_exp};
        sign[i]      = m2_sign_fraction[8 * i + 7];
        live[i]      = (query_exp != 8'd0);
      end else begin
        product[i]   = query_mant * scale_mant;
        weight_shift = block_exp + 10'd9 - {2'b00, query_exp} - {2'b00, scale_exp};
        sign[i]      = m2_sign_fraction[8 * i + 7] ^ m2_scale[16 * i + 15];
        live[i]      = (query_exp != 8'd0) & (scale_exp != 8'd0);
      end
      shift[i] = (weight_shift > 10'd17) ? 5'd17 : weight_shift[4:0];

      zero_product[i] = query_mant * zero_mant;
      bias_shift      = bias_exp - {2'b00, query_exp} - {2'b00, zero_exp};
      zero_shift[i]   = (bias_shift > 10'd17) ? 5'd17 : bias_shift[4:0];
      zero_sign[i]    = m2_sign_fraction[8 * i + 7] ^ m2_zero[16 * i + 15];
      zero_live[i]    = ~job_recent & (query_exp != 8'd0) & (zero_exp != 8'd0);
    end
  end

  reg [15:0] m3_product [0:3];
  reg  [4:0] m3_shift [0:3];
  reg        m3_sign [0:3];
  reg        m3_live [0:3];
  reg [15:0] m3_zero_product [0:3];
  reg  [4:0] m3_zero_shift [0:3];
  reg        m3_zero_sign [0:3];
  reg        m3_zero_live [0:3];

  always @(posedge pipe_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      m3_product[i]      <= product[i];
      m3_shift[i]        <= shift[i];
      m3_sign[i]         <= sign[i];
      m3_live[i]         <= live[i];
      m3_zero_product[i] <= zero_product[i];
      m3_zero_shift[i]   <= zero_shift[i];
      m3_zero_sign[i]    <= zero_sign[i];
      m3_zero_live[i]    <= zero_live[i];
    end
    m3_index <= m2_index;
    m3_last  <= m2_last;
  end

  // shift with guard and sticky bits
  reg [32:0] shifted;
  reg [32:0] zero_shifted;
  reg [15:0] whole [0:3];
  reg        round_up [0:3];
  reg [15:0] zero_whole [0:3];
  reg        zero_round_up [0:3];

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      shifted          = {m3_product[i], 17'd0} >> m3_shift[i];
      whole[i]         = shifted[32:17];
      round_up[i]      = shifted[16] & ((|shifted[15:0]) | shifted[17]);
      zero_shifted     = {m3_zero_product[i], 17'd0} >> m3_zero_shift[i];
      zero_whole[i]    = zero_shifted[32:17];
      zero_round_up[i] = zero_shifted[16] & ((|zero_shifted[15:0]) | zero_shifted[17]);
    end
  end

  reg  [7:0] m4_whole [0:3];
  reg        m4_round_up [0:3];
  reg        m4_sign [0:3];
  reg        m4_live [0:3];
  reg [15:0] m4_zero_whole [0:3];
  reg        m4_zero_round_up [0:3];
  reg        m4_zero_sign [0:3];
  reg        m4_zero_live [0:3];

  always @(posedge pipe_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      m4_whole[i]         <= whole[i][7:0];
      m4_round_up[i]      <= round_up[i];
      m4_sign[i]          <= m3_sign[i];
      m4_live[i]          <= m3_live[i];
      m4_zero_whole[i]    <= zero_whole[i];
      m4_zero_round_up[i] <= zero_round_up[i];
      m4_zero_sign[i]     <= m3_zero_sign[i];
      m4_zero_live[i]     <= m3_zero_live[i];
    end
    m4_index <= m3_index;
    m4_last  <= m3_last;
  end

  // rounded weights and bias terms
  reg  [8:0] magnitude;
  reg  [7:0] clamped;
  reg [31:0] weight_word;
  reg [16:0] zero_magnitude;
  reg [17:0] term [0:3];

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      magnitude = {1'b0, m4_whole[i]} + {8'd0, m4_round_up[i]};
      clamped   = (magnitude > 9'd127) ? 8'd127 : magnitude[7:0];
      if (!m4_live[i]) begin
        weight_word[8 * i +: 8] = 8'd0;
      end else if (m4_sign[i]) begin
        weight_word[8 * i +: 8] = 8'd0 - clamped;
      end else begin
        weight_word[8 * i +: 8] = clamped;
      end

      zero_magnitude = {1'b0, m4_zero_whole[i]} + {16'd0, m4_zero_round_up[i]};
      if (!m4_zero_live[i]) begin
        term[i] = 18'd0;
      end else if (m4_zero_sign[i]) begin
        term[i] = 18'd0 - {1'b0, zero_magnitude};
      end else begin
        term[i] = {1'b0, zero_magnitude};
      end
    end
  end

  reg [17:0] m5_term [0:3];
  reg [19:0] m6_sum;

  always @(posedge pipe_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      m5_term[i] <= term[i];
    end
    m5_last <= m4_last;
    m6_sum  <= {{2{m5_term[0][17]}}, m5_term[0]} + {{2{m5_term[1][17]}}, m5_term[1]} +
               {{2{m5_term[2][17]}}, m5_term[2]} + {{2{m5_term[3][17]}}, m5_term[3]};
    m6_last <= m5_last;
  end

  // bias accumulate
  always @(posedge clk) begin
    if (!rst_n || fold_start) begin
      bias_sum <= 25'd0;
    end else if (m6_valid) begin
      bias_sum <= bias_sum + {{5{m6_sum[19]}}, m6_sum};
    end
  end

  assign fold_exp      = block_exp;
  assign fold_bias     = bias_sum;
  assign fold_bias_exp = (bias_sum == 25'd0) ? 10'd0 : bias_exp;

  // WEIGHT BANK

  // query exponents from the exponent pass, then weights over them
  wire        bank_we    = (e2_valid & ~restart) | (m4_valid & ~restart);
  wire  [4:0] bank_index = m4_valid ? m4_index : e2_index;
  wire [31:0] bank_data  = m4_valid ? weight_word : e2_query_exp;

  // Each write is registered once before it reaches the 64 entries, which are spread over the lanes. A
  // write waiting here at an abort still lands in the aborted job's slot, which no lane reads.
  reg        write_valid;
  reg  [5:0] write_entry;
  reg [31:0] write_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= bank_we;
    end
  end

  always @(posedge pipe_clk) begin
    write_entry <= {job_slot, bank_index};
    write_data  <= bank_data;
  end

  genvar g;
  generate
    for (g = 0; g < 64; g = g + 1) begin : gen_bank
      wire       entry_clk;
      reg [31:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((write_valid & (write_entry == g)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign weight_bank[32 * g +: 32] = entry;
    end
  endgenerate

endmodule

`default_nettype wire
