// Cache stream unpacker: skid buffer, segment checks, memory writes and group descriptors.
`default_nettype none

module kv_unpacker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         enable,

  // cache stream
  input  wire [255:0] s_axis_kv_tdata,
  input  wire         s_axis_kv_tvalid,
  output wire         s_axis_kv_tready,
  input  wire         s_axis_kv_tlast,
  input  wire [7:0]   s_axis_kv_tuser,

  // code memory writes
  output wire [1:0]   key_wr_en,
  output wire [1:0]   value_wr_en,
  output wire [5:0]   code_wr_addr,
  output wire [255:0] code_wr_data,

  // scale and zero memory writes
  output wire         scale_wr_en,
  output wire         zero_wr_en,
  output wire [6:0]   sz_wr_addr,
  output wire [63:0]  scale_wr_data,
  output wire [63:0]  scale_wr_mask,
  output wire [63:0]  zero_wr_data,

  // query memory writes
  output wire         query_wr_en,
  output wire [7:0]   query_wr_addr,
  output wire [31:0]  query_wr_data,

  // weight folder
  output wire         fold_start,
  output wire         fold_recent,
  output wire         fold_slot,
  output wire         fold_qslot,
  output wire         fold_abort,
  output wire         fold_sz_valid,
  output wire [4:0]   fold_sz_index,
  input  wire         fold_busy,
  input  wire         fold_done,
  input  wire [9:0]   fold_exp,
  input  wire [24:0]  fold_bias,
  input  wire [9:0]   fold_bias_exp,

  // group descriptors
  output wire         grp_valid,
  input  wire         grp_ready,
  output wire         grp_slot,
  output wire [1:0]   grp_kind,
  output wire         grp_width,
  output wire [5:0]   grp_count,
  output wire         grp_seq_last,
  output wire         grp_seq_error,
  output wire         grp_seq_void,
  output wire [9:0]   grp_exp,
  output wire [24:0]  grp_bias,
  output wire [9:0]   grp_bias_exp,

  // slot releases
  input  wire         key_release,
  input  wire         key_release_slot,
  input  wire         value_release,
  input  wire         value_release_slot,

  // status
  output reg          stream_error,
  output wire         front_busy
);

  localparam [1:0] KIND_QUERY  = 2'd0;
  localparam [1:0] KIND_QUANT  = 2'd1;
  localparam [1:0] KIND_RECENT = 2'd2;
  localparam [1:0] KIND_END    = 2'd0;

  integer i;

  // INPUT SKID BUFFER

  reg         tready_q;
  reg         out_valid;
  reg         skid_valid;
  reg [255:0] out_data;
  reg [7:0]   out_user;
  reg         out_last;
  reg         out_special;
  reg [255:0] skid_data;
  reg [7:0]   skid_user;
  reg         skid_last;
  reg         skid_special;
  wire        take;

  // the flop is cleared only at the next edge, so the port is closed by the reset itself
  assign s_axis_kv_tready = tready_q & rst_n;

  wire port_take = s_axis_kv_tvalid & s_axis_kv_tready;

  // infinite or NaN anywhere in the beat
  reg special_in;
  always @* begin
    special_in = 1'b0;
    for (i = 0; i < 16; i = i + 1) begin
      special_in = special_in | (&s_axis_kv_tdata[16 * i + 7 +: 8]);
    end
  end

  wire out_free       = ~out_valid | take;
  wire out_load       = out_free & (skid_valid | port_take);
  wire out_from_skid  = skid_valid;
  wire skid_load      = port_take & (skid_valid | ~out_free);
  wire out_valid_next = out_free ? (skid_valid | port_take) : 1'b1;
  wire skid_valid_next = out_free ? (skid_valid & port_take) : (skid_valid | port_take);

  // With ENABLE at 0 the port takes only a waiting beat whose start bit is 0, one every other cycle, so no
  // segment start is taken and a sequence already begun can still reach its tlast.
  wire port_stray = s_axis_kv_tvalid & ~port_take & ~s_axis_kv_tuser[3];

  always @(posedge clk) begin
    if (!rst_n) begin
      tready_q   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tready_q   <= ~skid_valid_next & (enable | port_stray);
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // beat registers
  wire out_clk;
  wire skid_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge out_clk) begin
    out_data    <= out_from_skid ? skid_data : s_axis_kv_tdata;
    out_user    <= out_from_skid ? skid_user : s_axis_kv_tuser;
    out_last    <= out_from_skid ? skid_last : s_axis_kv_tlast;
    out_special <= out_from_skid ? skid_special : special_in;
  end

  always @(posedge skid_clk) begin
    skid_data    <= s_axis_kv_tdata;
    skid_user    <= s_axis_kv_tuser;
    skid_last    <= s_axis_kv_tlast;
    skid_special <= special_in;
  end

  // SEQUENCE AND SEGMENT STATE

  reg       seq_started;
  reg       seq_void;
  reg       seq_error;
  reg       seq_qheld;
  reg       seq_qslot;
  reg [4:0] recent_started;
  reg       discarding;
  reg       seg_active;
  reg [1:0] seg_kind;
  reg       seg_width2;
  reg [3:0] seg_count;
  reg [7:0] seg_beat;
  reg       seg_special;
  reg       grp_slot_next;
  reg       query_slot_next;
  reg [1:0] key_busy;
  reg [1:0] value_busy;
  reg [1:0] query_busy;

  // pending descriptor
  reg       pend_valid;
  reg [1:0] pend_kind;
  reg       pend_slot;
  reg       pend_width;
  reg [3:0] pend_count;
  reg       pend_last;
  reg       pend_error;
  reg       pend_void;
  reg       pend_qfree;
  reg       pend_qslot;

  // descriptor queue
  reg [1:0] queue_count;
  wire      queue_room = (queue_count != 2'd2);
  wire      push_now   = pend_valid & queue_room & ((pend_kind == KIND_END) | fold_done);

  // query writes in progress (one beat takes eight cycles)
  reg       qwr_active;
  reg [2:0] qwr_index;
  wire      qwr_busy = qwr_active & (qwr_index != 3'd7);

  // BEAT DECODE

  wire       in_start = out_user[3];
  wire [1:0] in_kind  = out_user[1:0];
  wire       in_width2 = out_user[2];
  wire [3:0] in_count = out_user[7:4];

  // position of the beat in the segment it belongs to, when it begins one
  wire [7:0] beat_index = in_start ? 8'd0 : seg_beat;
  wire [1:0] beat_kind  = in_start ? in_kind : seg_kind;
  wire       beat_width2 = in_start ? in_width2 : seg_width2;
  wire [3:0] beat_count = in_start ? in_count : seg_count;

  wire [7:0] value_base  = beat_width2 ? 8'd48 : 8'd80;
  wire       quant_value = (beat_index >= value_base);
  wire [7:0] value_index = beat_index - value_base;
  wire       key_mix     = (beat_index[7:5] == 3'd0);
  wire       value_mix   = (value_index[7:3] == 5'd0);
  wire       key_sz      = ~quant_value & key_mix & ~beat_index[0];
  wire       value_sz    = quant_value & value_mix & ~value_index[0];
  wire [5:0] key_code_index   = key_mix ? {1'b0, beat_index[5:1]} : (beat_index[5:0] - 6'd16);
  wire [5:0] value_code_index = value_mix ? {3'b000, value_index[3:1]} : (value_index[5:0] - 6'd4);
  wire [5:0] sz_word   = quant_value ? {3'b100, value_index[2:1], 1'b0} : {1'b0, beat_index[4:1], 1'b0};
  wire       recent_value = beat_index[6];
  wire [2:0] recent_token = beat_index[5:3];
  wire       recent_used  = ({1'b0, recent_token} < beat_count);

  reg  [7:0] beat_length_m1;
  always @* begin
    case (beat_kind)
      KIND_QUERY:  beat_length_m1 = 8'd7;
      KIND_QUANT:  beat_length_m1 = beat_width2 ? 8'd83 : 8'd147;
      default:     beat_length_m1 = 8'd127;
    endcase
  end

  wire beat_is_last = (beat_index == beat_length_m1);

  // beats whose content is checked for infinity and NaN
  reg beat_checked;
  always @* begin
    case (beat_kind)
      KIND_QUERY:  beat_checked = 1'b1;
      KIND_QUANT:  beat_checked = key_sz | value_sz;
      default:     beat_checked = recent_used;
    endcase
  end

  // registered-state view for the interlocks
  wire [7:0] seg_value_base  = (seg_kind == KIND_RECENT) ? 8'd64 : (seg_width2 ? 8'd48 : 8'd80);
  wire       seg_first_value = seg_active & (seg_kind != KIND_QUERY) & (seg_beat == seg_value_base);
  wire [7:0] seg_length_m1   = (seg_kind == KIND_QUERY) ? 8'd7 :
                               (seg_kind == KIND_RECENT) ? 8'd127 :
                               (seg_width2 ? 8'd83 : 8'd147);
  wire       seg_group_last  = seg_active & (seg_kind != KIND_QUERY) & (seg_beat == seg_length_m1);

  // INTERLOCKS

  wire pend_blocking = pend_valid & ~push_now;
  wire group_start   = in_start & ((in_kind == KIND_QUANT) | (in_kind == KIND_RECENT));

  wire stall = qwr_busy |
               (in_start & (in_kind == KIND_QUERY) & query_busy[query_slot_next]) |
               (group_start & key_busy[grp_slot_next]) |
               (group_start & pend_blocking) |
               (out_last & pend_blocking) |
               (seg_group_last & pend_blocking) |
               (seg_first_value & value_busy[grp_slot_next]);

  assign take = out_valid & ~stall;

  // BEAT OUTCOME

  reg       n_seq_started;
  reg       n_seq_void;
  reg       n_seq_error;
  reg       n_seq_qheld;
  reg       n_seq_qslot;
  reg [4:0] n_recent_started;
  reg       n_discarding;
  reg       n_seg_active;
  reg [1:0] n_seg_kind;
  reg       n_seg_width2;
  reg [3:0] n_seg_count;
  reg [7:0] n_seg_beat;
  reg       n_seg_special;
  reg       n_query_slot_next;
  reg       error_now;
  reg       drop_group;
  reg       begin_group;
  reg       group_done;
  reg       query_done;
  reg       end_marker;
  reg       beat_used;
  reg       special_all;
  reg       end_void;

  always @* begin
    n_seq_started     = seq_started;
    n_seq_void        = seq_void;
    n_seq_error       = seq_error;
    n_seq_qheld       = seq_qheld;
    n_seq_qslot       = seq_qslot;
    n_recent_started  = recent_started;
    n_discarding      = discarding;
    n_seg_active      = seg_active;
    n_seg_kind        = seg_kind;
    n_seg_width2      = seg_width2;
    n_seg_count       = seg_count;
    n_seg_beat        = seg_beat;
    n_seg_special     = seg_special;
    n_query_slot_next = query_slot_next;
    error_now         = 1'b0;
    drop_group        = 1'b0;
    begin_group       = 1'b0;
    group_done        = 1'b0;
    query_done        = 1'b0;
    end_marker        = 1'b0;
    beat_used         = 1'b0;
    special_all       = seg_special | (beat_checked & out_special);
    end_void          = 1'b0;

    if (take) begin
      // segment start
      if (in_start) begin
        if (seg_active) begin
          error_now    = 1'b1;
          n_seg_active = 1'b0;
          if (seg_kind == KIND_QUERY) begin
            n_seq_void = 1'b1;
          end else begin
            drop_group = 1'b1;
          end
        end
        n_discarding = 1'b0;
        if (!n_seq_void) begin
          n_seq_started = 1'b1;
          if (!seq_started && in_kind != KIND_QUERY) begin
            error_now  = 1'b1;
            n_seq_void = 1'b1;
          end else if (seq_started && in_kind == KIND_QUERY) begin
            error_now  = 1'b1;
            n_seq_void = 1'b1;
          end else if (in_kind == 2'd3) begin
            error_now    = 1'b1;
            n_discarding = 1'b1;
          end else if (in_kind == KIND_QUANT && recent_started != 5'd0) begin
            error_now    = 1'b1;
            n_discarding = 1'b1;
          end else if (in_kind == KIND_RECENT && (in_count == 4'd0 || in_count > 4'd8)) begin
            error_now        = 1'b1;
            n_discarding     = 1'b1;
            n_recent_started = (recent_started >= 5'd16) ? 5'd17 : recent_started + 5'd1;
          end else if (in_kind == KIND_RECENT && recent_started >= 5'd16) begin
            error_now        = 1'b1;
            n_discarding     = 1'b1;
            n_recent_started = 5'd17;
          end else begin
            n_seg_active  = 1'b1;
            n_seg_kind    = in_kind;
            n_seg_width2  = in_width2;
            n_seg_count   = in_count;
            n_seg_special = 1'b0;
            special_all   = beat_checked & out_special;
            if (in_kind == KIND_RECENT) begin
              n_recent_started = recent_started + 5'd1;
            end
            if (in_kind != KIND_QUERY) begin
              begin_group = 1'b1;
            end
          end
        end
      end else if (!seq_void && !discarding && !seg_active) begin
        error_now    = 1'b1;
        n_discarding = 1'b1;
      end

      // beat of the current segment
      if (n_seg_active) begin
        beat_used     = 1'b1;
        n_seg_beat    = beat_index + 8'd1;
        n_seg_special = special_all;
        if (beat_is_last) begin
          n_seg_active = 1'b0;
          if (beat_kind == KIND_QUERY) begin
            if (special_all) begin
              error_now  = 1'b1;
              n_seq_void = 1'b1;
            end else begin
              query_done        = 1'b1;
              n_seq_qheld       = 1'b1;
              n_seq_qslot       = query_slot_next;
              n_query_slot_next = ~query_slot_next;
            end
          end else begin
            if (special_all) begin
              error_now  = 1'b1;
              drop_group = 1'b1;
            end else begin
              group_done = 1'b1;
            end
          end
        end
      end

      // sequence end
      if (out_last) begin
        if (n_seg_active) begin
          error_now    = 1'b1;
          n_seg_active = 1'b0;
          if (beat_kind == KIND_QUERY) begin
            n_seq_void = 1'b1;
          end else begin
            drop_group = 1'b1;
          end
        end
        end_marker       = ~group_done;
        end_void         = n_seq_void;
        n_seq_started    = 1'b0;
        n_seq_void       = 1'b0;
        n_seq_error      = 1'b0;
        n_seq_qheld      = 1'b0;
        n_recent_started = 5'd0;
        n_discarding     = 1'b0;
      end else begin
        n_seq_error = seq_error | error_now;
      end
    end
  end

  // STATE REGISTERS

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_started     <= 1'b0;
      seq_void        <= 1'b0;
      seq_error       <= 1'b0;
      seq_qheld       <= 1'b0;
      seq_qslot       <= 1'b0;
      recent_started  <= 5'd0;
      discarding      <= 1'b0;
      seg_active      <= 1'b0;
      seg_kind        <= 2'd0;
      seg_width2      <= 1'b0;
      seg_count       <= 4'd0;
      seg_beat        <= 8'd0;
      seg_special     <= 1'b0;
      query_slot_next <= 1'b0;
      stream_error    <= 1'b0;
    end else begin
      seq_started     <= n_seq_started;
      seq_void        <= n_seq_void;
      seq_error       <= n_seq_error;
      seq_qheld       <= n_seq_qheld;
      seq_qslot       <= n_seq_qslot;
      recent_started  <= n_recent_started;
      discarding      <= n_discarding;
      seg_active      <= n_seg_active;
      seg_kind        <= n_seg_kind;
      seg_width2      <= n_seg_width2;
      seg_count       <= n_seg_count;
      seg_beat        <= n_seg_beat;
      seg_special     <= n_seg_special;
      query_slot_next <= n_query_slot_next;
      stream_error    <= error_now;
    end
  end

  // pending descriptor
  wire make_pend = group_done | end_marker;

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_kind  <= 2'd0;
      pend_slot  <= 1'b0;
      pend_width <= 1'b0;
      pend_count <= 4'd0;
      pend_last  <= 1'b0;
      pend_error <= 1'b0;
      pend_void  <= 1'b0;
      pend_qfree <= 1'b0;
      pend_qslot <= 1'b0;
    end else if (make_pend) begin
      pend_valid <= 1'b1;
      pend_kind  <= group_done ? beat_kind : KIND_END;
      pend_slot  <= grp_slot_next;
      pend_width <= beat_width2;
      pend_count <= beat_count;
      pend_last  <= out_last;
      pend_error <= seq_error | error_now;
      pend_void  <= end_void;
      pend_qfree <= out_last & (seq_qheld | query_done);
      pend_qslot <= query_done ? query_slot_next : seq_qslot;
    end else if (push_now) begin
      pend_valid <= 1'b0;
    end
  end

  // slots
  always @(posedge clk) begin
    if (!rst_n) begin
      grp_slot_next <= 1'b0;
      key_busy      <= 2'b00;
      value_busy    <= 2'b00;
      query_busy    <= 2'b00;
    end else begin
      if (group_done) begin
        grp_slot_next <= ~grp_slot_next;
      end
      for (i = 0; i < 2; i = i + 1) begin
        if (group_done && grp_slot_next == i[0]) begin
          key_busy[i]   <= 1'b1;
          value_busy[i] <= 1'b1;
        end else begin
          if (key_release && key_release_slot == i[0]) begin
            key_busy[i] <= 1'b0;
          end
          if (value_release && value_release_slot == i[0]) begin
            value_busy[i] <= 1'b0;
          end
        end
        if (query_done && query_slot_next == i[0]) begin
          query_busy[i] <= 1'b1;
        end else if (push_now && pend_qfree && pend_qslot == i[0]) begin
          query_busy[i] <= 1'b0;
        end
      end
    end
  end

  // DESCRIPTOR QUEUE

  localparam integer ENTRY_BITS = 58;

  reg  [ENTRY_BITS-1:0] entry0;
  reg  [ENTRY_BITS-1:0] entry1;
  reg                   queue_head;
  reg                   queue_tail;
  wire                  queue_pop = grp_valid & grp_ready;

  wire [9:0]  push_exp      = (pend_kind == KIND_END) ? 10'd0 : fold_exp;
  wire [24:0] push_bias     = (pend_kind == KIND_END) ? 25'd0 : fold_bias;
  wire [9:0]  push_bias_exp = (pend_kind == KIND_END) ? 10'd0 : fold_bias_exp;
  wire [5:0]  push_count    = (pend_kind == KIND_QUANT) ? 6'd32 :
                              (pend_kind == KIND_RECENT) ? {2'b00, pend_count} : 6'd0;
  wire [ENTRY_BITS-1:0] push_entry = {push_bias_exp, push_bias, push_exp, pend_void, pend_error, pend_last,
                                      push_count, pend_width, pend_kind, pend_slot};
  wire [ENTRY_BITS-1:0] head_entry = queue_head ? entry1 : entry0;

  always @(posedge clk) begin
    if (push_now && !queue_tail) begin
      entry0 <= push_entry;
    end
    if (push_now && queue_tail) begin
      entry1 <= push_entry;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (push_now) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      if (push_now && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !push_now) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  assign grp_valid     = (queue_count != 2'd0);
  assign grp_slot      = head_entry[0];
  assign grp_kind      = head_entry[2:1];
  assign grp_width     = head_entry[3];
  assign grp_count     = head_entry[9:4];
  assign grp_seq_last  = head_entry[10];
  assign grp_seq_error = head_entry[11];
  assign grp_seq_void  = head_entry[12];
  assign grp_exp       = head_entry[22:13];
  assign grp_bias      = head_entry[47:23];
  assign grp_bias_exp  = head_entry[57:48];

  // WRITE STAGE

  reg         w_key_we;
  reg         w_value_we;
  reg         w_slot;
  reg [5:0]   w_addr;
  reg [255:0] w_data;
  reg         w_sz_we;
  reg         w_sz_key;
  reg [5:0]   w_sz_word;
  reg         sz2_we;
  reg         sz2_key;
  reg [5:0]   sz2_word;
  reg         sz2_slot;
  reg [127:0] sz_hold;
  reg         w_fold_start;
  reg         w_fold_recent;
  reg         w_fold_qslot;
  reg         w_fold_abort;
  reg         w_row_valid;
  reg         w_row_value;
  reg [2:0]   w_row_token;
  reg [2:0]   w_row_beat;
  reg         w_qslot;
  reg [2:0]   w_qbeat;

  wire in_quant  = beat_used & (beat_kind == KIND_QUANT);
  wire in_recent = beat_used & (beat_kind == KIND_RECENT);
  wire in_query  = beat_used & (beat_kind == KIND_QUERY);

  always @(posedge clk) begin
    if (!rst_n) begin
      w_key_we      <= 1'b0;
      w_value_we    <= 1'b0;
      w_sz_we       <= 1'b0;
      sz2_we        <= 1'b0;
      w_fold_start  <= 1'b0;
      w_fold_abort  <= 1'b0;
      w_row_valid   <= 1'b0;
      qwr_active    <= 1'b0;
      qwr_index     <= 3'd0;
    end else begin
      w_key_we     <= (in_quant & ~quant_value & ~key_sz) | (in_recent & ~recent_value);
      w_value_we   <= (in_quant & quant_value & ~value_sz) | (in_recent & recent_value);
      w_sz_we      <= in_quant & (key_sz | value_sz);
      sz2_we       <= w_sz_we;
      w_fold_start <= begin_group;
      w_fold_abort <= drop_group;
      w_row_valid  <= in_recent;
      if (in_query) begin
        qwr_active <= 1'b1;
        qwr_index  <= 3'd0;
      end else if (qwr_active) begin
        qwr_active <= (qwr_index != 3'd7);
        qwr_index  <= qwr_index + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      w_slot        <= grp_slot_next;
      w_sz_key      <= ~quant_value;
      w_sz_word     <= sz_word;
      w_fold_recent <= (beat_kind == KIND_RECENT);
      w_fold_qslot  <= seq_qslot;
      w_row_value   <= recent_value;
      w_row_token   <= recent_token;
      w_row_beat    <= beat_index[2:0];
      w_qbeat       <= beat_index[2:0];
      w_qslot       <= query_slot_next;
    end
    if (take) begin
      w_addr <= (beat_kind == KIND_RECENT) ? beat_index[5:0] : (quant_value ? value_code_index : key_code_index);
    end
    sz2_key  <= w_sz_key;
    sz2_word <= w_sz_word | 6'd1;
    sz2_slot <= w_slot;
  end

  // beat data held for the writes
  wire data_clk;
  wire hold_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (w_sz_we | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge data_clk) begin
    w_data <= out_data;
  end

  always @(posedge hold_clk) begin
    sz_hold <= w_data[255:128];
  end

  // code memories
  assign key_wr_en[0]   = w_key_we & ~w_slot;
  assign key_wr_en[1]   = w_key_we & w_slot;
  assign value_wr_en[0] = w_value_we & ~w_slot;
  assign value_wr_en[1] = w_value_we & w_slot;
  assign code_wr_addr   = w_addr;
  assign code_wr_data   = w_data;

  // scale and zero words, two writes a beat
  reg [63:0] sz_first_scale;
  reg [63:0] sz_first_zero;
  reg [63:0] sz_second_scale;
  reg [63:0] sz_second_zero;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      sz_first_scale[16 * i +: 16]  = w_data[32 * i +: 16];
      sz_first_zero[16 * i +: 16]   = w_data[32 * i + 16 +: 16];
      sz_second_scale[16 * i +: 16] = sz_hold[32 * i +: 16];
      sz_second_zero[16 * i +: 16]  = sz_hold[32 * i + 16 +: 16];
    end
  end

  // recent row exponents
  reg        x1_valid;
  reg        x1_value;
  reg [2:0]  x1_token;
  reg [2:0]  x1_beat;
  reg        x1_slot;
  reg [31:0] x1_max4;
  reg        x2_valid;
  reg        x2_value;
  reg [2:0]  x2_token;
  reg [2:0]  x2_beat;
  reg        x2_slot;
  reg [7:0]  x2_max;
  reg [7:0]  row_max;
  reg        e_we;
  reg [6:0]  e_addr;
  reg [7:0]  e_value;
  reg [7:0]  e_mask;

  function [7:0] max8;
    input [7:0] a;
    input [7:0] b;
    begin
      max8 = (a > b) ? a : b;
    end
  endfunction

  reg [31:0] w_max4;
  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      w_max4[8 * i +: 8] = max8(max8(w_data[64 * i + 7 +: 8], w_data[64 * i + 23 +: 8]),
                                max8(w_data[64 * i + 39 +: 8], w_data[64 * i + 55 +: 8]));
    end
  end

  wire [7:0] x1_beat_max = max8(max8(x1_max4[7:0], x1_max4[15:8]), max8(x1_max4[23:16], x1_max4[31:24]));
  wire [7:0] row_max_next = (x2_beat == 3'd0) ? x2_max : max8(row_max, x2_max);

  always @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      e_we     <= 1'b0;
    end else begin
      x1_valid <= w_row_valid;
      x2_valid <= x1_valid;
      e_we     <= x2_valid & (x2_beat == 3'd7);
    end
  end

  always @(posedge clk) begin
    x1_value <= w_row_value;
    x1_token <= w_row_token;
    x1_beat  <= w_row_beat;
    x1_slot  <= w_slot;
    x1_max4  <= w_max4;
    x2_value <= x1_value;
    x2_token <= x1_token;
    x2_beat  <= x1_beat;
    x2_slot  <= x1_slot;
    x2_max   <= x1_beat_max;
    if (x2_valid) begin
      row_max <= row_max_next;
    end
    e_addr  <= {x2_slot, 5'b10100, x2_value};
    e_value <= row_max_next;
    e_mask  <= 8'd1 << x2_token;
  end

  // scale and zero write port
  reg [63:0] e_wide_mask;
  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      e_wide_mask[8 * i +: 8] = {8{e_mask[i]}};
    end
  end

  assign scale_wr_en   = w_sz_we | sz2_we | e_we;
  assign zero_wr_en    = w_sz_we | sz2_we;
  assign sz_wr_addr    = w_sz_we ? {w_slot, w_sz_word} : (sz2_we ? {sz2_slot, sz2_word} : e_addr);
  assign scale_wr_data = w_sz_we ? sz_first_scale : (sz2_we ? sz_second_scale : {8{e_value}});
  assign zero_wr_data  = w_sz_we ? sz_first_zero : sz_second_zero;
  assign scale_wr_mask = (w_sz_we | sz2_we) ? {64{1'b1}} : e_wide_mask;

  // query memory, eight words a beat
  reg [31:0] query_word;
  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      if (qwr_index[2]) begin
        query_word[8 * i +: 8] = {w_data[64 * qwr_index[1:0] + 16 * i + 15], w_data[64 * qwr_index[1:0] + 16 * i +: 7]};
      end else begin
        query_word[8 * i +: 8] = w_data[64 * qwr_index[1:0] + 16 * i + 7 +: 8];
      end
    end
  end

  assign query_wr_en   = qwr_active;
  assign query_wr_addr = {1'b0, w_qslot, qwr_index[2], w_qbeat, qwr_index[1:0]};
  assign query_wr_data = query_word;

  // weight folder
  assign fold_start    = w_fold_start;
  assign fold_recent   = w_fold_recent;
  assign fold_slot     = w_slot;
  assign fold_qslot    = w_fold_qslot;
  assign fold_abort    = w_fold_abort;
  assign fold_sz_valid = (w_sz_we & w_sz_key) | (~w_sz_we & sz2_we & sz2_key);
  assign fold_sz_index = w_sz_we ? w_sz_word[4:0] : sz2_word[4:0];

  assign front_busy = out_valid | skid_valid | seq_started | pend_valid | (queue_count != 2'd0) | fold_busy |
                      qwr_active;

endmodule

`default_nettype wire
