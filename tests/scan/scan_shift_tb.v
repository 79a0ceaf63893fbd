// Scan shift through every chain of the attn_engine netlist at the 200 MHz shift rate.
`timescale 1ns / 1ps
`default_nettype none

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 20000;

  reg              clk = 1'b0;
  reg              clk_reg = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  attn_engine dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .clk_reg           (clk_reg),
    .rst_reg_n         (1'b1),
    .s_axis_kv_tdata   (256'd0),
    .s_axis_kv_tvalid  (1'b0),
    .s_axis_kv_tready  (),
    .s_axis_kv_tlast   (1'b0),
    .s_axis_kv_tuser   (8'd0),
    .m_axis_out_tdata  (),
    .m_axis_out_tvalid (),
    .m_axis_out_tready (1'b0),
    .m_axis_out_tlast  (),
    .m_axis_out_tuser  (),
    .reg_req           (1'b0),
    .reg_ack           (),
    .reg_we            (1'b0),
    .reg_addr          (6'd0),
    .reg_wdata         (32'd0),
    .reg_rdata         (),
    .reg_err           (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHAIN FILE
  // One line a chain from the netlist: index, flop count, inversion parity.
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  integer file;
  integer index;
  integer flops;
  integer odd;
  integer longest;
  integer pattern_length;
  integer cycles;
  reg [8*512-1:0] chain_path;

  initial begin
    for (index = 0; index < CHAINS; index = index + 1) begin
      length[index] = -1;
    end
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("scan_shift: FAIL, no +chains= file given");
      $finish;
    end
    file = $fopen(chain_path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, chain file %0s not found", chain_path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, odd) == 3) begin
      length[index] = flops;
      parity[index] = odd;
    end
    $fclose(file);
  end

  // PATTERN
  // Each chain gets its own 32-bit LFSR stream, so a chain that reads another's input shows a mismatch.
  reg [31:0] lfsr [0:CHAINS-1];
  reg        pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  integer    cycle;
  integer    chain;

  always #2.5 clk = ~clk;
  always #2.5 clk_reg = ~clk_reg;

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge. The value of scan_out after rising edge k is sampled at the next
  // falling edge and must equal the bit applied before edge k - length + 1, inverted when the parity is odd.
  integer errors [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer position;
  integer failed;

  initial begin
    #0.1;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end
    pattern_length = longest + 64;
    cycles = longest + pattern_length;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c11db7 : 32'd0);
        pattern[chain][cycle] = lfsr[chain][0];
      end
    end

    @(negedge clk);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
      if (cycle % 500 == 0) begin
        $display("shift cycle %0d of %0d", cycle, cycles);
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - length[chain] + 1;
        if (length[chain] > 0 && position >= 0 && position < pattern_length) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== (pattern[chain][position] ^ parity[chain][0])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    // REPORT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] <= 0 || compared[chain] != pattern_length || errors[chain] != 0) begin
        failed = 1;
        $display("scan_shift: chain %0d length %0d compared %0d mismatches %0d first at cycle %0d FAIL",
                 chain, length[chain], compared[chain], errors[chain], first_error[chain]);
      end else begin
        $display("scan_shift: chain %0d length %0d compared %0d mismatches 0 PASS",
                 chain, length[chain], compared[chain]);
      end
    end
    if (failed) begin
      $display("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS, %0d shift cycles at 200 MHz", cycles);
    end
    $finish;
  end

endmodule

`default_nettype wire
