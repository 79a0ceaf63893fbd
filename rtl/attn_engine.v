// Decode-attention engine: one query head against a low-bit KV cache stream.
`default_nettype none

module attn_engine #(
  parameter integer LANES = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,

  // cache stream
  input  wire [255:0] s_axis_kv_tdata,
  input  wire         s_axis_kv_tvalid,
  output wire         s_axis_kv_tready,
  input  wire         s_axis_kv_tlast,
  input  wire [7:0]   s_axis_kv_tuser,

  // result stream
  output wire [127:0] m_axis_out_tdata,
  output wire         m_axis_out_tvalid,
  input  wire         m_axis_out_tready,
  output wire         m_axis_out_tlast,
  output wire         m_axis_out_tuser,

  // register port
  input  wire         reg_req,
  output wire         reg_ack,
  input  wire         reg_we,
  input  wire [7:2]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,
  output wire         reg_err,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // RESETS

  wire core_rst_n;
  wire reg_rst_n;

  reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk          (clk_reg),
    .reset_n      (rst_reg_n),
    .test_mode    (test_mode),
    .sync_reset_n (reg_rst_n)
  );

  // INTERNAL SIGNALS

  // unpacker writes
  wire [1:0]    key_wr_en;
  wire [1:0]    value_wr_en;
  wire [5:0]    code_wr_addr;
  wire [255:0]  code_wr_data;
  wire          scale_wr_en;
  wire          zero_wr_en;
  wire [6:0]    sz_wr_addr;
  wire [63:0]   scale_wr_data;
  wire [63:0]   scale_wr_mask;
  wire [63:0]   zero_wr_data;
  wire          query_wr_en;
  wire [7:0]    query_wr_addr;
  wire [31:0]   query_wr_data;

  // unpacker and folder
  wire          fold_start;
  wire          fold_recent;
  wire          fold_slot;
  wire          fold_qslot;
  wire          fold_abort;
  wire          fold_sz_valid;
  wire [4:0]    fold_sz_index;
  wire          fold_busy;
  wire          fold_done;
  wire [9:0]    fold_exp;
  wire [24:0]   fold_bias;
  wire [9:0]    fold_bias_exp;
  wire          query_rd_en;
  wire [7:0]    query_rd_addr;
  wire          query_rd_grant;
  wire [31:0]   query_rdata;
  wire          fold_sz_rd_en;
  wire [6:0]    fold_sz_rd_addr;
  wire          fold_sz_rd_grant;
  wire [2047:0] weight_bank;

  // group descriptors and releases
  wire          grp_valid;
  wire          grp_ready;
  wire          grp_slot;
  wire [1:0]    grp_kind;
  wire          grp_width;
  wire [5:0]    grp_count;
  wire          grp_seq_last;
  wire          grp_seq_error;
  wire          grp_seq_void;
  wire [9:0]    grp_exp;
  wire [24:0]   grp_bias;
  wire [9:0]    grp_bias_exp;
  wire          key_release;
  wire          key_release_slot;
  wire          value_release;
  wire          value_release_slot;

  // engine reads
  wire          key_rd_en;
  wire          key_rd_slot;
  wire [5:0]    key_rd_addr;
  wire          value_rd_en;
  wire          value_rd_slot;
  wire [5:0]    value_rd_addr;
  wire          eng_sz_rd_en;
  wire [6:0]    eng_sz_rd_addr;
  wire [255:0]  key_rd_data0;
  wire [255:0]  key_rd_data1;
  wire [255:0]  value_rd_data0;
  wire [255:0]  value_rd_data1;
  wire [63:0]   scale_rd_data;
  wire [63:0]   zero_rd_data;

  // lane cycles from the sequencer
  wire          key_lane_valid;
  wire          key_lane_end;
  wire          key_lane_recent;
  wire          key_lane_width;
  wire [2:0]    key_lane_index;
  wire [1:0]    key_lane_step;
  wire          key_lane_slot;
  wire [2:0]    key_lane_token;
  wire          key_lane_first;
  wire          key_lane_last;
  wire          key_lane_seq_first;
  wire          key_lane_seq_error;
  wire          key_lane_seq_void;
  wire [256/LANES-1:0] key_lane_bank_select;
  wire          key_lane_low_odd;
  wire          key_lane_high_even;
  wire          value_lane_valid;
  wire          value_lane_end;
  wire          value_lane_recent;
  wire          value_lane_width;
  wire [2:0]    value_lane_index;
  wire [2:0]    value_lane_word;
  wire [1:0]    value_lane_step;
  wire          value_lane_slot;
  wire          value_lane_first;
  wire          value_sz_capture;
  wire          value_sz_recent;
  wire [2:0]    value_sz_token;
  wire [19:0]   group_exp;
  wire [49:0]   group_bias;
  wire [19:0]   group_bias_exp;

  // score, probability and sums
  wire          score_s5_valid;
  wire          score_s5_end;
  wire [26:0]   score_s5_sum;
  wire [12:0]   score_s5_info;
  wire          prob_valid;
  wire          prob_first;
  wire [15:0]   prob_value;
  wire [3:0]    prob_zeros;
  wire [9:0]    prob_rise;
  wire          softmax_done;
  wire [31:0]   softmax_sum;
  wire [10:0]   softmax_max;
  wire [5:0]    softmax_guard_count;
  wire          softmax_error;
  wire          softmax_void;
  wire          sum_read_active;
  wire [3:0]    sum_read_beat;
  wire [271:0]  sum_read_data;
  wire          value_done;
  wire [12:0]   value_exponent;
  wire [33:0]   value_zero_sum;
  wire          norm_sums_free;

  // status
  wire          ctrl_enable;
  wire          stream_error;
  wire          saturation_error;
  wire          results_sent;
  wire          front_busy;
  wire          norm_busy;
  wire          engine_busy;

  // MEMORIES

  // A code macro is written by the unpacker and read by the sequencer. The slot interlocks keep the two apart,
  // so the write enable alone selects the address.
  sram_64x256 u_key_mem0 (
    .clk   (clk),
    .ce    (key_wr_en[0] | (key_rd_en & ~key_rd_slot)),
    .we    (key_wr_en[0]),
    .addr  (key_wr_en[0] ? code_wr_addr : key_rd_addr),
    .wdata (code_wr_data),
    .rdata (key_rd_data0)
  );

  sram_64x256 u_key_mem1 (
    .clk   (clk),
    .ce    (key_wr_en[1] | (key_rd_en & key_rd_slot)),
    .we    (key_wr_en[1]),
    .addr  (key_wr_en[1] ? code_wr_addr : key_rd_addr),
    .wdata (code_wr_data),
    .rdata (key_rd_data1)
  );

  sram_64x256 u_value_mem0 (
    .clk   (clk),
    .ce    (value_wr_en[0] | (value_rd_en & ~value_rd_slot)),
    .we    (value_wr_en[0]),
    .addr  (value_wr_en[0] ? code_wr_addr : value_rd_addr),
    .wdata (code_wr_data),
    .rdata (value_rd_data0)
  );

  sram_64x256 u_value_mem1 (
    .clk   (clk),
    .ce    (value_wr_en[1] | (value_rd_en & value_rd_slot)),
    .we    (value_wr_en[1]),
    .addr  (value_wr_en[1] ? code_wr_addr : value_rd_addr),
    .wdata (code_wr_data),
    .rdata (value_rd_data1)
  );

  // scale and zero read port: the engine first, the folder in its idle cycles
  wire       sz_rd_en   = eng_sz_rd_en | fold_sz_rd_en;
  wire [6:0] sz_rd_addr = eng_sz_rd_en ? eng_sz_rd_addr : fold_sz_rd_addr;

  assign fold_sz_rd_grant = fold_sz_rd_en & ~eng_sz_rd_en;

  regfile_128x64 u_scale_mem (
    .clk   (clk),
    .wen   (scale_wr_en),
    .waddr (sz_wr_addr),
    .wdata (scale_wr_data),
    .wmask (scale_wr_mask),
    .ren   (sz_rd_en),
    .raddr (sz_rd_addr),
    .rdata (scale_rd_data)
  );

  regfile_128x64 u_zero_mem (
    .clk   (clk),
    .wen   (zero_wr_en),
    .waddr (sz_wr_addr),
    .wdata (zero_wr_data),
    .wmask ({64{1'b1}}),
    .ren   (sz_rd_en),
    .raddr (sz_rd_addr),
    .rdata (zero_rd_data)
  );

  // Query port: the unpacker's writes come first and the folder's passes wait. The folder's exponent reads in step
  // with the key scale beats cannot wait, and never meet a write, because a group's first beat is taken only after
  // the query's last write.
  assign query_rd_grant = ~query_wr_en;

  sram_256x32 u_query_mem (
    .clk   (clk),
    .ce    (query_wr_en | query_rd_en),
    .we    (query_wr_en),
    .addr  (query_wr_en ? query_wr_addr : query_rd_addr),
    .wdata (query_wr_data),
    .rdata (query_rdata)
  );

  // FRONT

  kv_unpacker u_unpacker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (ctrl_enable),
    .s_axis_kv_tdata    (s_axis_kv_tdata),
    .s_axis_kv_tvalid   (s_axis_kv_tvalid),
    .s_axis_kv_tready   (s_axis_kv_tready),
    .s_axis_kv_tlast    (s_axis_kv_tlast),
    .s_axis_kv_tuser    (s_axis_kv_tuser),
    .key_wr_en          (key_wr_en),
    .value_wr_en        (value_wr_en),
    .code_wr_addr       (code_wr_addr),
    .code_wr_data       (code_wr_data),
    .scale_wr_en        (scale_wr_en),
    .zero_wr_en         (zero_wr_en),
    .sz_wr_addr         (sz_wr_addr),
    .scale_wr_data      (scale_wr_data),
    .scale_wr_mask      (scale_wr_mask),
    .zero_wr_data       (zero_wr_data),
    .query_wr_en        (query_wr_en),
    .query_wr_addr      (query_wr_addr),
    .query_wr_data      (query_wr_data),
    .fold_start         (fold_start),
    .fold_recent        (fold_recent),
    .fold_slot          (fold_slot),
    .fold_qslot         (fold_qslot),
    .fold_abort         (fold_abort),
    .fold_sz_valid      (fold_sz_valid),
    .fold_sz_index      (fold_sz_index),
    .fold_busy          (fold_busy),
    .fold_done          (fold_done),
    .fold_exp           (fold_exp),
    .fold_bias          (fold_bias),
    .fold_bias_exp      (fold_bias_exp),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_slot           (grp_slot),
    .grp_kind           (grp_kind),
    .grp_width          (grp_width),
    .grp_count          (grp_count),
    .grp_seq_last       (grp_seq_last),
    .grp_seq_error      (grp_seq_error),
    .grp_seq_void       (grp_seq_void),
    .grp_exp            (grp_exp),
    .grp_bias           (grp_bias),
    .grp_bias_exp       (grp_bias_exp),
    .key_release        (key_release),
    .key_release_slot   (key_release_slot),
    .value_release      (value_release),
    .value_release_slot (value_release_slot),
    .stream_error       (stream_error),
    .front_busy         (front_busy)
  );

  weight_folder u_folder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fold_start       (fold_start),
    .fold_recent      (fold_recent),
    .fold_slot        (fold_slot),
    .fold_qslot       (fold_qslot),
    .fold_abort       (fold_abort),
    .fold_sz_valid    (fold_sz_valid),
    .fold_sz_index    (fold_sz_index),
    .fold_sz_scale    (scale_wr_data),
    .fold_sz_zero     (zero_wr_data),
    .query_rd_en      (query_rd_en),
    .query_rd_addr    (query_rd_addr),
    .query_rd_grant   (query_rd_grant),
    .query_rdata      (query_rdata),
    .fold_sz_rd_en    (fold_sz_rd_en),
    .fold_sz_rd_addr  (fold_sz_rd_addr),
    .fold_sz_rd_grant (fold_sz_rd_grant),
    .scale_rdata      (scale_rd_data),
    .zero_rdata       (zero_rd_data),
    .weight_bank      (weight_bank),
    .fold_busy        (fold_busy),
    .fold_done        (fold_done),
    .fold_exp         (fold_exp),
    .fold_bias        (fold_bias),
    .fold_bias_exp    (fold_bias_exp)
  );

  // ENGINE

  group_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_slot           (grp_slot),
    .grp_kind           (grp_kind),
    .grp_width          (grp_width),
    .grp_count          (grp_count),
    .grp_seq_last       (grp_seq_last),
    .grp_seq_error      (grp_seq_error),
    .grp_seq_void       (grp_seq_void),
    .grp_exp            (grp_exp),
    .grp_bias           (grp_bias),
    .grp_bias_exp       (grp_bias_exp),
    .key_release        (key_release),
    .key_release_slot   (key_release_slot),
    .value_release      (value_release),
    .value_release_slot (value_release_slot),
    .key_rd_en          (key_rd_en),
    .key_rd_slot        (key_rd_slot),
    .key_rd_addr        (key_rd_addr),
    .value_rd_en        (value_rd_en),
    .value_rd_slot      (value_rd_slot),
    .value_rd_addr      (value_rd_addr),
    .eng_sz_rd_en       (eng_sz_rd_en),
    .eng_sz_rd_addr     (eng_sz_rd_addr),
    .key_lane_valid     (key_lane_valid),
    .key_lane_end       (key_lane_end),
    .key_lane_recent    (key_lane_recent),
    .key_lane_width     (key_lane_width),
    .key_lane_index     (key_lane_index),
    .key_lane_step      (key_lane_step),
    .key_lane_slot      (key_lane_slot),
    .key_lane_token     (key_lane_token),
    .key_lane_first     (key_lane_first),
    .key_lane_last      (key_lane_last),
    .key_lane_seq_first (key_lane_seq_first),
    .key_lane_seq_error (key_lane_seq_error),
    .key_lane_seq_void  (key_lane_seq_void),
    .key_lane_bank_select (key_lane_bank_select),
    .key_lane_low_odd   (key_lane_low_odd),
    .key_lane_high_even (key_lane_high_even),
    .value_lane_valid   (value_lane_valid),
    .value_lane_end     (value_lane_end),
    .value_lane_recent  (value_lane_recent),
    .value_lane_width   (value_lane_width),
    .value_lane_index   (value_lane_index),
    .value_lane_word    (value_lane_word),
    .value_lane_step    (value_lane_step),
    .value_lane_slot    (value_lane_slot),
    .value_lane_first   (value_lane_first),
    .value_sz_capture   (value_sz_capture),
    .value_sz_recent    (value_sz_recent),
    .value_sz_token     (value_sz_token),
    .group_exp          (group_exp),
    .group_bias         (group_bias),
    .group_bias_exp     (group_bias_exp),
    .norm_sums_free     (norm_sums_free),
    .norm_busy          (norm_busy),
    .busy               (engine_busy)
  );

  score_lanes #(
    .LANES (LANES)
  ) u_score (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .key_lane_valid     (key_lane_valid),
    .key_lane_end       (key_lane_end),
    .key_lane_recent    (key_lane_recent),
    .key_lane_width     (key_lane_width),
    .key_lane_index     (key_lane_index),
    .key_lane_step      (key_lane_step),
    .key_lane_slot      (key_lane_slot),
    .key_lane_token     (key_lane_token),
    .key_lane_first     (key_lane_first),
    .key_lane_last      (key_lane_last),
    .key_lane_seq_first (key_lane_seq_first),
    .key_lane_seq_error (key_lane_seq_error),
    .key_lane_seq_void  (key_lane_seq_void),
    .key_lane_bank_select (key_lane_bank_select),
    .key_lane_low_odd   (key_lane_low_odd),
    .key_lane_high_even (key_lane_high_even),
    .key_rd_data0       (key_rd_data0),
    .key_rd_data1       (key_rd_data1),
    .scale_rd_data      (scale_rd_data),
    .weight_bank        (weight_bank),
    .score_s5_valid     (score_s5_valid),
    .score_s5_end       (score_s5_end),
    .score_s5_sum       (score_s5_sum),
    .score_s5_info      (score_s5_info)
  );

  online_softmax u_softmax (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .score_s5_valid      (score_s5_valid),
    .score_s5_end        (score_s5_end),
    .score_s5_sum        (score_s5_sum),
    .score_s5_info       (score_s5_info),
    .group_exp           (group_exp),
    .group_bias          (group_bias),
    .group_bias_exp      (group_bias_exp),
    .prob_valid          (prob_valid),
    .prob_first          (prob_first),
    .prob_value          (prob_value),
    .prob_rise           (prob_rise),
    .prob_zeros          (prob_zeros),
    .softmax_done        (softmax_done),
    .softmax_sum         (softmax_sum),
    .softmax_max         (softmax_max),
    .softmax_guard_count (softmax_guard_count),
    .softmax_error       (softmax_error),
    .softmax_void        (softmax_void),
    .saturation_error    (saturation_error)
  );

  value_lanes #(
    .LANES (LANES)
  ) u_value (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .prob_valid       (prob_valid),
    .prob_first       (prob_first),
    .prob_value       (prob_value),
    .prob_rise        (prob_rise),
    .prob_zeros       (prob_zeros),
    .value_sz_capture (value_sz_capture),
    .value_sz_recent  (value_sz_recent),
    .value_sz_token   (value_sz_token),
    .scale_rd_data    (scale_rd_data),
    .zero_rd_data     (zero_rd_data),
    .value_lane_valid (value_lane_valid),
    .value_lane_end   (value_lane_end),
    .value_lane_recent (value_lane_recent),
    .value_lane_width (value_lane_width),
    .value_lane_index (value_lane_index),
    .value_lane_word  (value_lane_word),
    .value_lane_step  (value_lane_step),
    .value_lane_slot  (value_lane_slot),
    .value_lane_first (value_lane_first),
    .value_rd_data0   (value_rd_data0),
    .value_rd_data1   (value_rd_data1),
    .sum_read_active  (sum_read_active),
    .sum_read_beat    (sum_read_beat),
    .sum_read_data    (sum_read_data),
    .value_done       (value_done),
    .value_exponent   (value_exponent),
    .value_zero_sum   (value_zero_sum)
  );

  normalizer u_normalizer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .softmax_done        (softmax_done),
    .softmax_sum         (softmax_sum),
    .softmax_max         (softmax_max),
    .softmax_guard_count (softmax_guard_count),
    .softmax_error       (softmax_error),
    .softmax_void        (softmax_void),
    .value_done          (value_done),
    .value_exponent      (value_exponent),
    .value_zero_sum      (value_zero_sum),
    .sum_read_active     (sum_read_active),
    .sum_read_beat       (sum_read_beat),
    .sum_read_data       (sum_read_data),
    .norm_sums_free      (norm_sums_free),
    .results_sent        (results_sent),
    .norm_busy           (norm_busy),
    .m_axis_out_tdata    (m_axis_out_tdata),
    .m_axis_out_tvalid   (m_axis_out_tvalid),
    .m_axis_out_tready   (m_axis_out_tready),
    .m_axis_out_tlast    (m_axis_out_tlast),
    .m_axis_out_tuser    (m_axis_out_tuser)
  );

  // REGISTER PORT

  reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .stream_error     (stream_error),
    .saturation_error (saturation_error),
    .results_sent     (results_sent),
    .busy             (front_busy | engine_busy | results_sent)
  );

endmodule

`default_nettype wire
