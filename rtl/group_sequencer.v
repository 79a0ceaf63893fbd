// Group sequencer: descriptor intake, slots, key and value read order and the sequence-change hold.
`default_nettype none

module group_sequencer #(
  parameter integer LANES = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // group descriptors
  input  wire         grp_valid,
  output wire         grp_ready,
  input  wire         grp_slot,
  input  wire [1:0]   grp_kind,
  input  wire         grp_width,
  input  wire [5:0]   grp_count,
  input  wire         grp_seq_last,
  input  wire         grp_seq_error,
  input  wire         grp_seq_void,
  input  wire [9:0]   grp_exp,
  input  wire [24:0]  grp_bias,
  input  wire [9:0]   grp_bias_exp,

  // slot releases
  output reg          key_release,
  output reg          key_release_slot,
  output reg          value_release,
  output reg          value_release_slot,

  // code and scale/zero memory reads
  output wire         key_rd_en,
  output wire         key_rd_slot,
  output wire [5:0]   key_rd_addr,
  output reg          value_rd_en,
  output reg          value_rd_slot,
  output reg  [5:0]   value_rd_addr,
  output wire         eng_sz_rd_en,
  output wire [6:0]   eng_sz_rd_addr,

  // key lane cycle, one cycle after its read
  output reg          key_lane_valid,
  output reg          key_lane_end,
  output reg          key_lane_recent,
  output reg          key_lane_width,
  output reg  [2:0]   key_lane_index,
  output reg  [1:0]   key_lane_step,
  output reg          key_lane_slot,
  output reg  [2:0]   key_lane_token,
  output reg          key_lane_first,
  output reg          key_lane_last,
  output reg          key_lane_seq_first,
  output reg          key_lane_seq_error,
  output reg          key_lane_seq_void,
  output reg  [256/LANES-1:0] key_lane_bank_select,  // one-hot slot and block of the weight bank
  output reg          key_lane_low_odd,    // half 0 takes the odd block
  output reg          key_lane_high_even,  // half 1 takes the even block

  // value lane cycle, one cycle after its read
  output reg          value_lane_valid,
  output reg          value_lane_end,
  output reg          value_lane_recent,
  output reg          value_lane_width,
  output reg  [2:0]   value_lane_index,
  output reg  [2:0]   value_lane_word,
  output reg  [1:0]   value_lane_step,
  output reg          value_lane_slot,
  output reg          value_lane_first,

  // value scale, zero or row exponent in the scale/zero read data
  output reg          value_sz_capture,
  output reg          value_sz_recent,
  output reg  [2:0]   value_sz_token,

  // group parameters of both slots
  output wire [19:0]  group_exp,
  output wire [49:0]  group_bias,
  output wire [19:0]  group_bias_exp,

  // sequence changes and status
  input  wire         norm_sums_free,
  input  wire         norm_busy,
  output wire         busy
);

  // Value reads trail key reads by the longest first-to-last key read span, the score latency, the
  // softmax output and queue registers, and the two value-lane cycles before the token stage.
  localparam integer SPAN = 384 / LANES - 1;
  localparam integer DISTANCE = SPAN + 14;
  localparam integer DELAY = DISTANCE - 3;

  generate
    if (LANES != 16 && LANES != 32) begin : g_lanes_check
      group_sequencer_supports_only_16_or_32_lanes u_invalid_lanes ();
    end
  endgenerate

  // SLOT PARAMETERS

  reg  [1:0]  slot_busy;
  reg  [1:0]  slot_recent;
  reg  [1:0]  slot_width;
  reg  [5:0]  slot_last_token [0:1];
  reg  [19:0] slot_exp;
  reg  [49:0] slot_bias;
  reg  [19:0] slot_bias_exp;

  // ORDER OF ENTRIES

  // {seq_void, seq_error, seq_last, slot, end_only}
  reg  [4:0]  order [0:3];
  reg  [2:0]  order_write;
  reg  [2:0]  order_key;
  reg  [2:0]  order_value;
  wire [2:0]  order_used = order_write - order_value;

  wire        group_kind = (grp_kind != 2'd0);
  assign grp_ready = (order_used != 3'd4) && (!group_kind || !slot_busy[grp_slot]);
  wire        accept = grp_valid && grp_ready;
  wire        key_entry_take;
  wire        value_entry_take;

  // The bias is normalized once a group: its bit 23 then stands for 2^(Bz - 245 - shift).
  function [4:0] sign_bits25;
    input [24:0] value;
    integer i;
    begin
      sign_bits25 = 5'd24;
      for (i = 0; i < 24; i = i + 1) begin
        if (value[i] != value[i+1]) begin
          sign_bits25 = 5'd23 - i[4:0];
        end
      end
    end
  endfunction

  wire [4:0]  bias_shift = sign_bits25(grp_bias);

  wire clk_intake;

  clock_gate u_gate_intake (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_intake)
  );

  always @(posedge clk_intake) begin
    if (accept) begin
      order[order_write[1:0]] <= {grp_seq_void, grp_seq_error, grp_seq_last, grp_slot, !group_kind};
    end
    if (accept && group_kind) begin
      slot_recent[grp_slot]          <= (grp_kind == 2'd2);
      slot_width[grp_slot]           <= grp_width;
      slot_last_token[grp_slot]      <= grp_count - 6'd1;
      if (grp_slot) begin
        slot_exp[19:10]      <= grp_exp;
        slot_bias[49:25]     <= grp_bias << bias_shift;
        slot_bias_exp[19:10] <= grp_bias_exp - 10'd245 - {5'd0, bias_shift};
      end else begin
        slot_exp[9:0]        <= grp_exp;
        slot_bias[24:0]      <= grp_bias << bias_shift;
        slot_bias_exp[9:0]   <= grp_bias_exp - 10'd245 - {5'd0, bias_shift};
      end
    end
  end

  assign group_exp      = slot_exp;
  assign group_bias     = slot_bias;
  assign group_bias_exp = slot_bias_exp;

  // KEY SIDE

  reg         hold;
  wire [4:0]  key_entry = order[order_key[1:0]];

  wire        key_item_lane;
  wire        key_item_end;
  wire [4:0]  key_item_token;
  wire [2:0]  key_item_index;
  wire [2:0]  key_item_word;
  wire [1:0]  key_item_step;
  wire        key_item_slot;
  wire        key_item_recent;
  wire        key_item_width;
  wire        key_item_first;
  wire        key_item_last;
  wire        key_item_group_last;
  wire        key_item_seq_first;
  wire        key_item_seq_error;
  wire        key_item_seq_void;

  // A sequence end holds the next sequence until the normalizer has read every sum.
  lane_schedule #(
    .LANES (LANES)
  ) u_key_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (1'b1),
    .start_allowed    (!hold && !key_item_end),
    .entry_valid      (order_key != order_write),
    .entry_end_only   (key_entry[0]),
    .entry_slot       (key_entry[1]),
    .entry_recent     (slot_recent[key_entry[1]]),
    .entry_width      (slot_width[key_entry[1]]),
    .entry_last_token (slot_last_token[key_entry[1]]),
    .entry_seq_last   (key_entry[2]),
    .entry_seq_error  (key_entry[3]),
    .entry_seq_void   (key_entry[4]),
    .entry_take       (key_entry_take),
    .item_lane        (key_item_lane),
    .item_end         (key_item_end),
    .item_token       (key_item_token),
    .item_index       (key_item_index),
    .item_word        (key_item_word),
    .item_step        (key_item_step),
    .item_slot        (key_item_slot),
    .item_recent      (key_item_recent),
    .item_width       (key_item_width),
    .item_first       (key_item_first),
    .item_last        (key_item_last),
    .item_group_last  (key_item_group_last),
    .item_seq_first   (key_item_seq_first),
    .item_seq_error   (key_item_seq_error),
    .item_seq_void    (key_item_seq_void)
  );

  // key word of a lane cycle
  wire [5:0] quantized_word = key_item_width ? {1'b0, key_item_token}
                                             : {key_item_token, (LANES == 32) ? key_item_index[1] : key_item_index[2]};
  wire [2:0] recent_word = (LANES == 32) ? {key_item_word[1:0], key_item_step != 2'd0} : key_item_word;

  assign key_rd_en   = key_item_lane;
  assign key_rd_slot = key_item_slot;
  assign key_rd_addr = key_item_recent ? {key_item_token[2:0], recent_word} : quantized_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (key_item_end) begin
      hold <= 1'b1;
    end else if (norm_sums_free) begin
      hold <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 3'd0;
      order_key   <= 3'd0;
      order_value <= 3'd0;
    end else begin
      if (accept) begin
        order_write <= order_write + 3'd1;
      end
      if (key_entry_take) begin
        order_key <= order_key + 3'd1;
      end
      if (value_entry_take) begin
        order_value <= order_value + 3'd1;
      end
    end
  end

  // key lane cycle, aligned with the read data
  always @(posedge clk) begin
    if (!rst_n) begin
      key_lane_valid <= 1'b0;
      key_lane_end   <= 1'b0;
      key_release    <= 1'b0;
    end else begin
      key_lane_valid <= key_item_lane;
      key_lane_end   <= key_item_end;
      key_release    <= key_item_lane && key_item_group_last;
    end
  end

  wire clk_key_lane;

  clock_gate u_gate_key_lane (
    .clk         (clk),
    .enable      (key_item_lane | key_item_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_key_lane)
  );

  // The weight selects are decoded here from the item, so that each of their registers drives the lane
  // multiplexers of the weight bank without a shared decode behind it.
  localparam integer BLOCK_BITS = (LANES == 32) ? 2 : 3;

  wire [BLOCK_BITS-1:0] key_item_block = key_item_recent ? key_item_word[BLOCK_BITS-1:0]
                                                         : key_item_index[BLOCK_BITS-1:0];
  integer               bank_block;

  always @(posedge clk_key_lane) begin
    for (bank_block = 0; bank_block < 256 / LANES; bank_block = bank_block + 1) begin
      key_lane_bank_select[bank_block] <= {key_item_slot, key_item_block} == bank_block[BLOCK_BITS:0];
    end
    key_lane_low_odd   <= key_item_recent && key_item_step[1];
    key_lane_high_even <= key_item_recent && key_item_step == 2'd0;
    key_lane_recent    <= key_item_recent;
    key_lane_width     <= key_item_width;
    key_lane_index     <= key_item_index;
    key_lane_step      <= key_item_step;
    key_lane_slot      <= key_item_slot;
    key_lane_token     <= key_item_token[2:0];
    key_lane_first     <= key_item_first;
    key_lane_last      <= key_item_last;
    key_lane_seq_first <= key_item_seq_first;
    key_lane_seq_error <= key_item_seq_error;
    key_lane_seq_void  <= key_item_seq_void;
    key_release_slot   <= key_item_slot;
  end

  // DISTANCE LINE

  reg  [DELAY-1:0] presented;

  always @(posedge clk) begin
    if (!rst_n) begin
      presented <= {DELAY{1'b0}};
    end else begin
      presented <= {presented[DELAY-2:0], key_item_lane | key_item_end};
    end
  end

  // VALUE SIDE

  wire [4:0]  value_entry = order[order_value[1:0]];

  wire        value_item_lane;
  wire        value_item_end;
  wire [4:0]  value_item_token;
  wire [2:0]  value_item_index;
  wire [2:0]  value_item_word;
  wire [1:0]  value_item_step;
  wire        value_item_slot;
  wire        value_item_recent;
  wire        value_item_width;
  wire        value_item_first;
  wire        value_item_group_last;
  wire [3:0]  value_item_unused;

  // The value side repeats the key side's items, two cycles before their value reads.
  lane_schedule #(
    .LANES (LANES)
  ) u_value_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (presented[DELAY-1]),
    .start_allowed    (1'b1),
    .entry_valid      (order_value != order_key),
    .entry_end_only   (value_entry[0]),
    .entry_slot       (value_entry[1]),
    .entry_recent     (slot_recent[value_entry[1]]),
    .entry_width      (slot_width[value_entry[1]]),
    .entry_last_token (slot_last_token[value_entry[1]]),
    .entry_seq_last   (value_entry[2]),
    .entry_seq_error  (value_entry[3]),
    .entry_seq_void   (value_entry[4]),
    .entry_take       (value_entry_take),
    .item_lane        (value_item_lane),
    .item_end         (value_item_end),
    .item_token       (value_item_token),
    .item_index       (value_item_index),
    .item_word        (value_item_word),
    .item_step        (value_item_step),
    .item_slot        (value_item_slot),
    .item_recent      (value_item_recent),
    .item_width       (value_item_width),
    .item_first       (value_item_first),
    .item_last        (value_item_unused[0]),
    .item_group_last  (value_item_group_last),
    .item_seq_first   (value_item_unused[1]),
    .item_seq_error   (value_item_unused[2]),
    .item_seq_void    (value_item_unused[3])
  );

  // scale/zero reads: the key side has a fixed time, so a value read that meets it goes a cycle later
  wire       key_sz_read = key_item_lane && key_item_recent && key_item_first;
  wire       value_sz_want = value_item_lane && value_item_first;
  reg        value_sz_retry;
  reg  [6:0] value_sz_retry_addr;
  reg        value_sz_retry_recent;
  reg  [2:0] value_sz_retry_token;
  wire [6:0] value_sz_addr = value_item_recent ? {value_item_slot, 6'd41}
                                               : {value_item_slot, 3'b100, value_item_token[4:2]};
  wire       value_sz_read = !key_sz_read && (value_sz_want || value_sz_retry);

  assign eng_sz_rd_en   = key_sz_read || value_sz_read;
  assign eng_sz_rd_addr = key_sz_read ? {key_item_slot, 6'd40} : (value_sz_want ? value_sz_addr : value_sz_retry_addr);

  always @(posedge clk) begin
    if (!rst_n) begin
      value_sz_retry   <= 1'b0;
      value_sz_capture <= 1'b0;
    end else begin
      value_sz_retry   <= key_sz_read && value_sz_want;
      value_sz_capture <= value_sz_read;
    end
  end

  always @(posedge clk) begin
    if (value_sz_want) begin
      value_sz_retry_addr   <= value_sz_addr;
      value_sz_retry_recent <= value_item_recent;
      value_sz_retry_token  <= value_item_token[2:0];
    end
    if (value_sz_read) begin
      value_sz_recent <= value_sz_want ? value_item_recent : value_sz_retry_recent;
      value_sz_token  <= value_sz_want ? value_item_token[2:0] : value_sz_retry_token;
    end
  end

  // value reads two cycles after the value item, lane cycle one more
  // {group_last, first, slot, step[1:0], word[2:0], index[2:0], width, recent}
  wire [5:0]  value_quantized_word = value_item_width ? {1'b0, value_item_token}
                                   : {value_item_token, (LANES == 32) ? value_item_index[1] : value_item_index[2]};
  wire [2:0]  value_recent_word = (LANES == 32) ? {value_item_word[1:0], value_item_step != 2'd0} : value_item_word;
  wire        value_recent_read = (LANES == 32) ? (value_item_step != 2'd2) : (value_item_step == 2'd0);
  wire [12:0] value_item_fields = {value_item_group_last, value_item_first, value_item_slot, value_item_step,
                                   value_item_word, value_item_index, value_item_width, value_item_recent};

  reg         value_early_lane;
  reg         value_early_end;
  reg         value_early_read;
  reg  [5:0]  value_early_addr;
  reg  [12:0] value_early_fields;
  reg         value_read_lane;
  reg         value_read_end;
  reg  [12:0] value_read_fields;

  always @(posedge clk) begin
    if (!rst_n) begin
      value_early_lane <= 1'b0;
      value_early_end  <= 1'b0;
      value_read_lane  <= 1'b0;
      value_read_end   <= 1'b0;
      value_rd_en      <= 1'b0;
      value_lane_valid <= 1'b0;
      value_lane_end   <= 1'b0;
      value_release    <= 1'b0;
    end else begin
      value_early_lane <= value_item_lane;
      value_early_end  <= value_item_end;
      value_read_lane  <= value_early_lane;
      value_read_end   <= value_early_end;
      value_rd_en      <= value_early_lane && value_early_read;
      value_lane_valid <= value_read_lane;
      value_lane_end   <= value_read_end;
      value_release    <= value_read_lane && value_read_fields[12];
    end
  end

  wire clk_value_lane;

  clock_gate u_gate_value_lane (
    .clk         (clk),
    .enable      (value_item_lane | value_item_end | value_early_lane | value_early_end | value_read_lane
                  | value_read_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_value_lane)
  );

  always @(posedge clk_value_lane) begin
    value_early_read   <= !value_item_recent || value_recent_read;
    value_early_addr   <= value_item_recent ? {value_item_token[2:0], value_recent_word} : value_quantized_word;
    value_early_fields <= value_item_fields;
    value_rd_slot      <= value_early_fields[10];
    value_rd_addr      <= value_early_addr;
    value_read_fields  <= value_early_fields;
    value_lane_recent     <= value_read_fields[0];
    value_lane_width      <= value_read_fields[1];
    value_lane_index      <= value_read_fields[4:2];
    value_lane_word       <= value_read_fields[7:5];
    value_lane_step       <= value_read_fields[9:8];
    value_lane_slot       <= value_read_fields[10];
    value_lane_first      <= value_read_fields[11];
    value_release_slot    <= value_read_fields[10];
  end

  // SLOT STATE AND BUSY

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
    end else begin
      if (accept && group_kind) begin
        slot_busy[grp_slot] <= 1'b1;
      end
      if (value_release) begin
        slot_busy[value_release_slot] <= 1'b0;
      end
    end
  end

  assign busy = (order_used != 3'd0) || hold || (|presented) || key_item_lane || value_item_lane
              || value_early_lane || value_read_lane || value_lane_valid || norm_busy;

endmodule

`default_nettype wire
