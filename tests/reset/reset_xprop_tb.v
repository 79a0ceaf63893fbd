// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns/1ps
`default_nettype none

module reset_xprop_tb;

  reg          clk = 1'b0;
  reg          clk_reg = 1'b0;
  reg          rst_n = 1'b1;
  reg          rst_reg_n = 1'b1;
  reg  [255:0] kv_data = 256'd0;
  reg          kv_valid = 1'b0;
  reg          kv_last = 1'b0;
  reg  [7:0]   kv_user = 8'd0;
  reg          out_ready = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [7:2]   reg_addr = 6'd0;
  reg  [31:0]  reg_wdata = 32'd0;

  wire         kv_ready;
  wire [127:0] out_data;
  wire         out_valid;
  wire         out_last;
  wire         out_user;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_err;
  wire [7:0]   scan_out;

  attn_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .s_axis_kv_tdata   (kv_data),
    .s_axis_kv_tvalid  (kv_valid),
    .s_axis_kv_tready  (kv_ready),
    .s_axis_kv_tlast   (kv_last),
    .s_axis_kv_tuser   (kv_user),
    .m_axis_out_tdata  (out_data),
    .m_axis_out_tvalid (out_valid),
    .m_axis_out_tready (out_ready),
    .m_axis_out_tlast  (out_last),
    .m_axis_out_tuser  (out_user),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  always #0.4545 clk = ~clk;
  always #2.0 clk_reg = ~clk_reg;

  // CONTROL OUTPUTS
  wire [7:0] controls = {kv_ready, out_valid, out_last, out_user, reg_ack, reg_err, |scan_out, ^scan_out};

  integer checked = 0;
  integer unknown = 0;
  reg     watching = 1'b0;

  always @(posedge clk) begin
    if (watching) begin
      checked = checked + 1;
      if (^controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("reset_xprop: unknown control output at %0.3f ns: tready=%b tvalid=%b tlast=%b tuser=%b ack=%b err=%b scan_out=%b",
                   $realtime, kv_ready, out_valid, out_last, out_user, reg_ack, reg_err, scan_out);
        end
      end
    end
  end

  // SEQUENCE
  // Both resets at the minimum length of the interface: 4 clk_reg cycles and 20 clk cycles.
  // Power-up leaves every flop unknown; the resets are then asserted asynchronously.
  initial begin
    #3.1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #0.2;
    if (kv_ready !== 1'b0 || out_valid !== 1'b0 || reg_ack !== 1'b0) begin
      $display("reset_xprop: FAIL, handshake outputs not low during reset (tready=%b tvalid=%b ack=%b)",
               kv_ready, out_valid, reg_ack);
      $finish;
    end
    #20;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_reg);
    watching = 1'b1;
    repeat (200) @(posedge clk);
    if (checked == 0) begin
      $display("reset_xprop: FAIL, nothing checked");
    end else if (unknown != 0) begin
      $display("reset_xprop: FAIL, %0d of %0d cycles with an unknown control output", unknown, checked);
    end else begin
      $display("reset_xprop: PASS, %0d cycles without an unknown control output", checked);
    end
    $finish;
  end

endmodule

`default_nettype wire
