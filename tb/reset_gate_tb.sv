`timescale 1ns/1ps

package reset_gate_state;
  bit resets_held = 1'b0;  // both resets asserted, away from their edges
  bit failed = 1'b0;
  int gates = 0;
  int gates_checked = 0;
  longint edges_checked = 0;
endpackage

// GATE CHECKER
module reset_gate_check (
  input wire clk,
  input wire enable
);

  bit checked = 1'b0;

  initial reset_gate_state::gates++;

  always @(posedge clk) begin
    if (reset_gate_state::resets_held) begin
      if (enable !== 1'b1 && !reset_gate_state::failed) begin
        reset_gate_state::failed = 1'b1;
        $display("%0.3f ns: error: %m: enable is %b at a clock edge while rst_n and rst_reg_n are asserted",
                 $realtime, enable);
        $display("BENCH FAIL clock gate closed during a reset");
        $finish;
      end
      if (!checked) reset_gate_state::gates_checked++;
      checked = 1'b1;
      reset_gate_state::edges_checked++;
    end
  end

endmodule

// The checker is bound to the kit cell inside clock_gate rather than to clock_gate itself, because the
// mutants check simulates a flattened copy of the RTL in which only the cell instances remain.
bind ICGx1_ASAP7_75t_R reset_gate_check u_reset_check (
  .clk    (CLK),
  .enable (ENA)
);

module reset_gate_tb;

  localparam logic [5:0] ADDRESS_STATUS = 6'd2;
  localparam int EPISODES = 8;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;

  logic [255:0] s_axis_kv_tdata = '0;
  logic s_axis_kv_tvalid = 1'b0;
  wire s_axis_kv_tready;
  logic s_axis_kv_tlast = 1'b0;
  logic [7:0] s_axis_kv_tuser = '0;

  wire [127:0] m_axis_out_tdata;
  wire m_axis_out_tvalid;
  logic m_axis_out_tready = 1'b0;
  wire m_axis_out_tlast;
  wire m_axis_out_tuser;

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_err;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  attn_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_axis_kv_tdata(s_axis_kv_tdata),
    .s_axis_kv_tvalid(s_axis_kv_tvalid),
    .s_axis_kv_tready(s_axis_kv_tready),
    .s_axis_kv_tlast(s_axis_kv_tlast),
    .s_axis_kv_tuser(s_axis_kv_tuser),
    .m_axis_out_tdata(m_axis_out_tdata),
    .m_axis_out_tvalid(m_axis_out_tvalid),
    .m_axis_out_tready(m_axis_out_tready),
    .m_axis_out_tlast(m_axis_out_tlast),
    .m_axis_out_tuser(m_axis_out_tuser),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  task automatic fail(input string message);
    if (!reset_gate_state::failed) begin
      reset_gate_state::failed = 1'b1;
      $display("%0.3f ns: error: %s", $realtime, message);
      $display("BENCH FAIL %s", message);
    end
    $finish;
  endtask

  initial begin : watchdog
    #(50000.0);
    fail("watchdog: the run did not finish within 50 us");
  end

  // RANDOM NUMBERS
  logic [63:0] random_state = '0;

  function automatic logic [31:0] draw();
    logic [63:0] mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed[31:0];
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % 32'(limit));
  endfunction

  // CLOCKS
  real period_ns = 0.909;
  real reg_period_ns = 4.0;

  task automatic run_core_clock();
    int period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  endtask

  // random phase against the core clock
  task automatic run_register_clock();
    #(real'(below(4000)) / 1000.0);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = 1'b1;
      #(reg_period_ns / 2.0) clk_reg = 1'b0;
    end
  endtask

  // CACHE STREAM
  // Every beat, codes included, is filled with moderate BF16 numbers, so each group gives finite scores.
  logic [264:0] stream_beats [$];  // tlast, tuser, tdata
  longint beats_accepted = 0;

  function automatic logic [255:0] number_beat();
    logic [255:0] data;
    for (int i = 0; i < 16; i++) data[16 * i +: 16] = {draw() % 2 == 1, 8'(120 + below(16)), 7'(draw())};
    return data;
  endfunction

  task automatic push_sequence(input int groups);
    logic [7:0] user;
    int beats;
    for (int beat = 0; beat < 8; beat++)
      stream_beats.push_back({1'b0, beat == 0 ? 8'b0000_1000 : 8'b0000_0000, number_beat()});
    for (int group = 0; group < groups; group++) begin
      user = below(2) == 1 ? 8'b0000_1101 : 8'b0000_1001;
      beats = user[2] ? 84 : 148;
      for (int beat = 0; beat < beats; beat++)
        stream_beats.push_back({group == groups - 1 && beat == beats - 1, beat == 0 ? user : 8'b0000_0000,
                                number_beat()});
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_kv_tvalid <= 1'b0;
    end else begin
      if (s_axis_kv_tvalid && s_axis_kv_tready) beats_accepted++;
      if (!s_axis_kv_tvalid || s_axis_kv_tready) begin
        if (stream_beats.size() > 0) begin
          {s_axis_kv_tlast, s_axis_kv_tuser, s_axis_kv_tdata} <= stream_beats.pop_front();
          s_axis_kv_tvalid <= 1'b1;
        end else begin
          s_axis_kv_tvalid <= 1'b0;
        end
      end
    end
  end

  // RESULT STREAM
  int results = 0;

  always @(posedge clk) begin
    if (rst_n && m_axis_out_tvalid && m_axis_out_tready && m_axis_out_tlast) results++;
    m_axis_out_tready <= below(100) >= 25;
  end

  // REGISTER TRAFFIC
  // STATUS reads cross into the core, so both register-port gates see traffic when a reset falls.
  bit register_traffic = 1'b0;

  initial begin : register_master
    forever begin
      @(posedge clk_reg);
      if (rst_reg_n && register_traffic) begin
        reg_req <= 1'b1;
        reg_we <= 1'b0;
        reg_addr <= ADDRESS_STATUS;
        do @(posedge clk_reg); while (rst_reg_n && !reg_ack);
        reg_req <= 1'b0;
        do @(posedge clk_reg); while (rst_reg_n && reg_ack);
      end
    end
  end

  // RESETS
  // The checkers are armed 10 ps after both resets fall and disarmed 10 ps before they rise, so that no edge
  // meets a reset edge at the same instant.
  real reset_least_ns = 0.0;
  int busy_resets = 0;

  task automatic pulse_resets();
    real length_ns;
    if (beats_accepted > 0 && results == 0) busy_resets++;
    length_ns = reset_least_ns + real'(below(20000)) / 1000.0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    stream_beats.delete();
    #0.010;
    reset_gate_state::resets_held = 1'b1;
    #(length_ns - 0.020);
    reset_gate_state::resets_held = 1'b0;
    #0.010;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    beats_accepted = 0;
    results = 0;
  endtask

  task automatic wait_result();
    while (results == 0) @(posedge clk);
  endtask

  // MAIN
  initial begin : main
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'(seed) * 64'd1_000_003 + 64'd1;
    reset_least_ns = 20.0 * period_ns > 4.0 * reg_period_ns ? 20.0 * period_ns : 4.0 * reg_period_ns;
    $display("seed %0d, clk %0.3f ns, clk_reg %0.3f ns, least reset %0.3f ns", seed, period_ns, reg_period_ns,
             reset_least_ns);
    fork
      run_core_clock();
      run_register_clock();
    join_none

    // power-up
    #0.001;
    pulse_resets();
    if (reset_gate_state::gates == 0) fail("no clock gate cell carries a checker");
    $display("%0d clock gates carry a checker", reset_gate_state::gates);

    // idle
    repeat (50 + below(50)) @(posedge clk);
    #(real'(below(900)) / 1000.0);
    pulse_resets();

    // mid-traffic, then a full sequence
    register_traffic = 1'b1;
    for (int episode = 0; episode < EPISODES; episode++) begin
      push_sequence(1 + below(3));
      repeat (20 + below(600)) @(posedge clk);
      #(real'(below(900)) / 1000.0);
      pulse_resets();
    end
    push_sequence(2);
    wait_result();
    register_traffic = 1'b0;

    if (reset_gate_state::gates_checked != reset_gate_state::gates)
      fail($sformatf("only %0d of %0d clock gates saw an edge during a reset", reset_gate_state::gates_checked,
                     reset_gate_state::gates));
    if (busy_resets < EPISODES / 2)
      fail($sformatf("only %0d of %0d resets fell in mid-sequence", busy_resets, EPISODES));
    $display("%0d resets, %0d in mid-sequence, %0d gate edges checked during them", EPISODES + 2, busy_resets,
             reset_gate_state::edges_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
