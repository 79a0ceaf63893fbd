// Lane-cycle order of the groups and sequence ends, one item a cycle.
`default_nettype none

module lane_schedule #(
  parameter integer LANES = 32
) (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       enable,
  input  wire       start_allowed,

  // entry at the pointer
  input  wire       entry_valid,
  input  wire       entry_end_only,
  input  wire       entry_slot,
  input  wire       entry_recent,
  input  wire       entry_width,
  input  wire [5:0] entry_last_token,
  input  wire       entry_seq_last,
  input  wire       entry_seq_error,
  input  wire       entry_seq_void,
  output wire       entry_take,

  // item presented in this cycle
  output reg        item_lane,
  output reg        item_end,
  output reg  [4:0] item_token,
  output reg  [2:0] item_index,
  output reg  [2:0] item_word,
  output reg  [1:0] item_step,
  output reg        item_slot,
  output reg        item_recent,
  output reg        item_width,
  output reg        item_first,
  output reg        item_last,
  output reg        item_group_last,
  output reg        item_seq_first,
  output reg        item_seq_error,
  output reg        item_seq_void
);

  localparam [2:0] QUANTIZED_LAST = (LANES == 32) ? 3'd3 : 3'd7;
  localparam [2:0] RECENT_LAST_WORD = (LANES == 32) ? 3'd3 : 3'd7;

  reg       in_group;
  reg       end_pending;
  reg       has_token;
  reg [5:0] last_token;
  reg       seq_last;
  reg       seq_error;
  reg       seq_void;

  // NEXT POSITION

  wire token_done = item_recent ? (item_word == RECENT_LAST_WORD && item_step == 2'd2)
                                : (item_index == QUANTIZED_LAST);
  wire [4:0] next_token = token_done ? item_token + 5'd1 : item_token;
  wire [2:0] next_index = token_done ? 3'd0 : item_index + 3'd1;
  wire [2:0] next_word = token_done ? 3'd0 : ((item_step == 2'd2) ? item_word + 3'd1 : item_word);
  wire [1:0] next_step = (item_step == 2'd2) ? 2'd0 : item_step + 2'd1;
  wire       next_last = item_recent ? (next_word == RECENT_LAST_WORD && next_step == 2'd2)
                                     : (next_index == QUANTIZED_LAST);
  wire       next_group_last = next_last && {1'b0, next_token} == last_token;

  wire       continue_group = enable && in_group;
  wire       continue_end = enable && !in_group && end_pending;

  assign entry_take = enable && !in_group && !end_pending && entry_valid && start_allowed;

  always @(posedge clk) begin
    if (!rst_n) begin
      item_lane   <= 1'b0;
      item_end    <= 1'b0;
      in_group    <= 1'b0;
      end_pending <= 1'b0;
      has_token   <= 1'b0;
    end else begin
      item_lane <= continue_group || (entry_take && !entry_end_only);
      item_end  <= continue_end || (entry_take && entry_end_only);
      if (continue_group) begin
        in_group    <= !next_group_last;
        end_pending <= next_group_last && seq_last;
        has_token   <= 1'b1;
      end else if (continue_end) begin
        end_pending <= 1'b0;
        has_token   <= 1'b0;
      end else if (entry_take && entry_end_only) begin
        has_token <= 1'b0;
      end else if (entry_take) begin
        in_group    <= 1'b1;
        end_pending <= 1'b0;
        has_token   <= 1'b1;
      end
    end
  end

  // ITEM FIELDS

  always @(posedge clk) begin
    if (continue_group) begin
      item_token      <= next_token;
      item_index      <= next_index;
      item_word       <= next_word;
      item_step       <= next_step;
      item_first      <= token_done;
      item_last       <= next_last;
      item_group_last <= next_group_last;
      if (token_done) begin
        item_seq_first <= 1'b0;
      end
    end else if (continue_end) begin
      item_seq_void   <= seq_void || !has_token;
      item_seq_error  <= seq_error;
      item_group_last <= 1'b0;
    end else if (entry_take) begin
      item_token      <= 5'd0;
      item_index      <= 3'd0;
      item_word       <= 3'd0;
      item_step       <= 2'd0;
      item_slot       <= entry_slot;
      item_recent     <= entry_recent;
      item_width      <= entry_width;
      item_first      <= 1'b1;
      item_last       <= 1'b0;
      item_group_last <= 1'b0;
      item_seq_first  <= !has_token;
      item_seq_void   <= entry_seq_void || !has_token;
      item_seq_error  <= entry_seq_error;
      last_token      <= entry_last_token;
      seq_last        <= entry_seq_last;
      seq_error       <= entry_seq_error;
      seq_void        <= entry_seq_void;
    end
  end

endmodule

`default_nettype wire
