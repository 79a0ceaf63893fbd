// Register port on clk_reg with four-phase crossings to the core registers.
`default_nettype none

module reg_port #(
  parameter integer LANES = 32
) (
  // register domain
  input  wire        clk_reg,
  input  wire        rst_reg_n,
  input  wire        reg_req,
  output wire        reg_ack,
  input  wire        reg_we,
  input  wire [5:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg  [31:0] reg_rdata,
  output reg         reg_err,

  // core domain
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  output reg         ctrl_enable,
  input  wire        stream_error,
  input  wire        saturation_error,
  input  wire        results_sent,
  input  wire        busy
);

  localparam [5:0] ADDR_ID      = 6'd0;
  localparam [5:0] ADDR_CTRL    = 6'd1;
  localparam [5:0] ADDR_STATUS  = 6'd2;
  localparam [5:0] ADDR_SCRATCH = 6'd3;

  localparam [31:0] ID_VALUE = 32'h4154_0000 + LANES;

  localparam [1:0] S_IDLE   = 2'd0;
  localparam [1:0] S_DECODE = 2'd1;
  localparam [1:0] S_CROSS  = 2'd2;
  localparam [1:0] S_ACK    = 2'd3;

  // CROSSING SIGNALS

  reg         cross_req;
  reg         cross_we;
  reg         cross_status;
  reg  [1:0]  cross_wdata;
  reg         cross_ack;
  reg  [31:0] cross_rdata;
  wire        cross_ack_sync;
  wire        cross_req_sync;
  wire        core_up;
  wire        reg_up;

  // data synchronizers are not cleared, because every reset is long enough to flush them
  sync_cell u_ack_sync (
    .clk     (clk_reg),
    .clear_n (1'b1),
    .d       (cross_ack),
    .q       (cross_ack_sync)
  );

  sync_cell u_core_up_sync (
    .clk     (clk_reg),
    .clear_n (1'b1),
    .d       (rst_n),
    .q       (core_up)
  );

  sync_cell u_req_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (cross_req),
    .q       (cross_req_sync)
  );

  sync_cell u_reg_up_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (rst_reg_n),
    .q       (reg_up)
  );

  // REGISTER DOMAIN

  reg  [1:0]  state;
  reg         ack_q;
  reg  [31:0] scratch;

  // the flop is cleared only at the next edge, so the acknowledge is closed by the reset itself
  assign reg_ack = ack_q & rst_reg_n;

  wire is_core     = (reg_addr == ADDR_CTRL) | ((reg_addr == ADDR_STATUS) & ~reg_we);
  wire cross_clear = ~cross_req & ~cross_ack_sync;
  wire deciding    = ((state == S_IDLE) & reg_req) | (state == S_DECODE);
  wire cross_begin = deciding & is_core & core_up & cross_clear;
  wire cross_done  = (state == S_CROSS) & cross_ack_sync;
  wire cross_lost  = (state == S_CROSS) & ~core_up;
  wire local_reply = deciding & (~is_core | ~core_up);
  wire reply       = local_reply | cross_done | cross_lost;
  wire scratch_we  = local_reply & reg_we & (reg_addr == ADDR_SCRATCH);

  reg  [31:0] local_rdata;
  reg         local_err;

  always @* begin
    local_rdata = 32'd0;
    local_err   = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        local_rdata = reg_we ? 32'd0 : ID_VALUE;
        local_err   = reg_we;
      end
      ADDR_SCRATCH: begin
        local_rdata = reg_we ? 32'd0 : scratch;
      end
      ADDR_STATUS: begin
        local_err = 1'b1;
      end
      ADDR_CTRL: begin
        local_err = 1'b1;
      end
      default: begin
        local_err = 1'b1;
      end
    endcase
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      state     <= S_IDLE;
      ack_q     <= 1'b0;
      cross_req <= 1'b0;
    end else begin
      case (state)
        S_IDLE, S_DECODE: begin
          if (local_reply) begin
            state <= S_ACK;
            ack_q <= 1'b1;
          end else if (cross_begin) begin
            state     <= S_CROSS;
            cross_req <= 1'b1;
          end else if (deciding) begin
            state <= S_DECODE;
          end
        end
        S_CROSS: begin
          if (cross_done || cross_lost) begin
            state     <= S_ACK;
            ack_q     <= 1'b1;
            cross_req <= 1'b0;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= S_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // register-domain data
  wire reg_data_clk;

  clock_gate u_reg_data_gate (
    .clk         (clk_reg),
    .enable      (reply | cross_begin | ~rst_reg_n),
    .test_enable (scan_en),
    .gated_clk   (reg_data_clk)
  );

  always @(posedge reg_data_clk) begin
    if (!rst_reg_n) begin
      scratch <= 32'd0;
    end else if (scratch_we) begin
      scratch <= reg_wdata;
    end
  end

  always @(posedge reg_data_clk) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end else if (cross_done && !cross_lost) begin
      reg_rdata <= cross_rdata;
      reg_err   <= 1'b0;
    end else if (reply) begin
      reg_rdata <= local_reply ? local_rdata : 32'd0;
      reg_err   <= local_reply ? local_err : 1'b1;
    end
  end

  // crossing payload, held from the request until the acknowledge returns
  always @(posedge reg_data_clk) begin
    if (cross_begin) begin
      cross_we     <= reg_we;
      cross_status <= (reg_addr == ADDR_STATUS);
      cross_wdata  <= reg_wdata[1:0];
    end
  end

  // CORE DOMAIN

  reg        armed;
  reg        error_sticky;
  reg        saturation_sticky;
  reg [15:0] results_count;

  // a request is served only after the request line has been seen low since the core reset
  wire access     = cross_req_sync & ~cross_ack & armed & reg_up;
  wire ctrl_write = access & cross_we & ~cross_status;
  wire clear_now  = ctrl_write & cross_wdata[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      armed <= (armed | ~cross_req_sync) & reg_up;
      if (!reg_up) begin
        cross_ack <= 1'b0;
      end else if (access) begin
        cross_ack <= 1'b1;
      end else if (!cross_req_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // control and status
  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable       <= 1'b1;
      error_sticky      <= 1'b0;
      saturation_sticky <= 1'b0;
      results_count     <= 16'd0;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= cross_wdata[0];
      end
      error_sticky      <= (error_sticky & ~clear_now) | stream_error;
      saturation_sticky <= (saturation_sticky & ~clear_now) | saturation_error;
      if (results_sent) begin
        results_count <= results_count + 16'd1;
      end
    end
  end

  wire [31:0] status_word = {results_count, 13'd0, busy, saturation_sticky, error_sticky};
  wire [31:0] ctrl_word   = {31'd0, ctrl_enable};

  // response payload, held from the acknowledge until the request falls
  wire core_data_clk;

  clock_gate u_core_data_gate (
    .clk         (clk),
    .enable      (access | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_data_clk)
  );

  always @(posedge core_data_clk) begin
    cross_rdata <= cross_we ? 32'd0 : (cross_status ? status_word : ctrl_word);
  end

endmodule

`default_nettype wire
