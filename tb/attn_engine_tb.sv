`timescale 1ns/1ps

module attn_engine_tb;

  // Design-review rows and the runs that cover them
  //   R1  recent, mixed, random: quantized and recent tokens in one sequence against the model
  //   R2  mixed: back-to-back short sequences under long output stalls, each result held at its first
  //       beat, and short sequences piled up behind a held result
  //   R3  recent: full and partial recent groups against the model
  //   R4  workload: FIGURE cycles_per_group_2bit at most 128
  //   R5  recent, mixed, workload: every token kind against the model; the fixed
  //       score latency itself is internal and is covered by the stage-balance report
  //   R6  recent, extremes: recent rows with extreme mantissas against the model
  //   R7  extremes: long sequence of equal scores and value scale jumps against the model
  //       accuracy: 8,192 and 32,768 tokens of equal scores, and a value scale of 2^24 on a negligible
  //       token, against results known from the arithmetic
  //   R8, R9, R10  layout only, covered by the floorplan check and the congestion map
  //   R11 reset_core, reset_register, reset_both: resets at random offsets in mid-traffic,
  //       handshake outputs low from the moment of assertion
  //   R12 malformed: short, long, unknown and out-of-order segments
  //   R13 malformed, extremes: empty sequences, infinite and NaN inputs
  //   R14 timing only, covered by sign-off timing in both modes
  // The coverage run sends many short sequences that between them reach every entry of the log2 table.

  localparam logic [31:0] ID_VALUE = 32'h4154_0020;
  localparam logic [5:0] ADDRESS_ID = 6'd0;
  localparam logic [5:0] ADDRESS_CTRL = 6'd1;
  localparam logic [5:0] ADDRESS_STATUS = 6'd2;
  localparam logic [5:0] ADDRESS_SCRATCH = 6'd3;
  localparam int RESULT_BEATS = 17;
  localparam int FILE_WORDS = 65536;
  localparam real CYCLES_4BIT_MOST = 148.0;
  localparam real CYCLES_2BIT_MOST = 128.0;
  localparam int STALL_LIMIT = 60000;
  localparam int LONG_TOKENS [2] = '{8192, 32768};
  localparam int SWEEP_CYCLES = 24;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER = 3;
  localparam int READY_HOLD = 4;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int GAPS_BURSTS = 2;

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
  bit failed = 1'b0;
  string test_name = "";

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: error: %s", $realtime, message);
      $display("BENCH FAIL %s: %s", test_name, message);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // Each stimulus source draws from its own sequence, so that changing one does not move the others.
  logic [63:0] stream_random = '0;
  logic [63:0] ready_random = '0;
  logic [63:0] test_random = '0;

  function automatic logic [31:0] draw(inout logic [63:0] state);
    logic [63:0] mixed;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed[31:0];
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    return int'(draw(state) % 32'(limit));
  endfunction

  function automatic int plusarg_seed();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    return seed;
  endfunction

  // CLOCKS
  real period_ns = 0.909;
  real reg_period_ns = 4.0;
  longint cycle = 0;

  function automatic real plusarg_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.909;
    return period;
  endfunction

  initial begin : core_clock
    int period_ps;
    period_ps = $rtoi(plusarg_period() * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // The register clock keeps its 4.0 ns, which no core period near 909 ps divides, and starts at a
  // random phase so that every run meets the crossings at other offsets.
  initial begin : register_clock
    logic [63:0] phase_random;
    real phase_ns;
    phase_random = 64'(plusarg_seed()) * 64'd7919 + 64'd17;
    phase_ns = real'(below(phase_random, 4000)) / 1000.0;
    #(phase_ns);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = 1'b1;
      #(reg_period_ns / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // CASE FILES
  typedef struct {
    string name;
    int first_in;
    int beats_in;
    int first_out;
    int beats_out;
    int sequences;
    bit has_error;
    logic [1:0] sets_sticky;
  } case_range_t;

  logic [267:0] file_in [0:FILE_WORDS-1];
  logic [131:0] file_out [0:FILE_WORDS-1];
  logic [267:0] in_beats [$];
  logic [131:0] out_beats [$];
  int out_case [$];
  case_range_t cases [$];
  string case_folder = "tests/cases";
  int file_in_used = FILE_WORDS;
  int file_out_used = FILE_WORDS;

  // Appends sequences of a case to the stream and the expected results: all of them, the first
  // most_sequences, or (append_sequences) count of them after the first skip. The loading runs in a process
  // of its own, so that its code is not repeated at every call.
  string load_name = "";
  int load_skip = 0;
  int load_sequences = 0;
  int load_index = 0;
  bit load_pending = 1'b0;

  task automatic append_sequences(input string name, input int skip, input int count, output int index);
    load_name = name;
    load_skip = skip;
    load_sequences = count;
    load_pending = 1'b1;
    wait (!load_pending);
    index = load_index;
  endtask

  task automatic append_case(input string name, input int most_sequences, output int index);
    append_sequences(name, 0, most_sequences, index);
  endtask

  initial begin : case_loader
    case_range_t range;
    string name;
    int skip;
    int most_sequences;
    int count_in;
    int count_out;
    int sequences;
    int first_taken;
    int taken_in;
    int taken_sequences;
    logic [131:0] word;
    forever begin
      wait (load_pending);
      name = load_name;
      skip = load_skip;
      most_sequences = load_sequences;
      for (int i = 0; i < file_in_used; i++) file_in[i] = '1;
      for (int i = 0; i < file_out_used; i++) file_out[i] = '1;
      $readmemh({case_folder, "/", name, ".in.hex"}, file_in);
      $readmemh({case_folder, "/", name, ".out.hex"}, file_out);
      if (&file_in[0] || file_in[0] == 0 || file_in[0] >= FILE_WORDS)
        fail($sformatf("%s/%s.in.hex is missing or has no beat count", case_folder, name));
      if (&file_out[0] || file_out[0] == 0 || file_out[0] >= FILE_WORDS)
        fail($sformatf("%s/%s.out.hex is missing or has no beat count", case_folder, name));
      count_in = int'(file_in[0]);
      count_out = int'(file_out[0]);
      file_in_used = count_in + 2;
      file_out_used = count_out + 2;

      // count sequences and check the files against each other
      sequences = 0;
      first_taken = 1;
      taken_in = 0;
      taken_sequences = 0;
      for (int i = 1; i <= count_in; i++) begin
        if (&file_in[i] || file_in[i][267:265] != 0)
          fail($sformatf("%s.in.hex: word %0d is missing or malformed", name, i));
        if (file_in[i][264]) begin
          sequences++;
          if (sequences == skip) first_taken = i + 1;
          if (sequences > skip && (most_sequences == 0 || sequences <= skip + most_sequences)) begin
            taken_in = i;
            taken_sequences = sequences - skip;
          end
        end
      end
      if (taken_sequences == 0) fail($sformatf("%s has no sequence after the first %0d", name, skip));
      if (!file_in[count_in][264])
        fail($sformatf("%s.in.hex: the last beat has no tlast", name));
      if (count_out != RESULT_BEATS * sequences)
        fail($sformatf("%s: %0d result beats for %0d sequences", name, count_out, sequences));
      for (int i = 1; i <= count_out; i++) begin
        word = file_out[i];
        if (&word || word[131:130] != 0)
          fail($sformatf("%s.out.hex: word %0d is missing or malformed", name, i));
        if (word[129] != ((i - 1) % RESULT_BEATS == RESULT_BEATS - 1))
          fail($sformatf("%s.out.hex: word %0d has tlast %0d", name, i, word[129]));
        if (word[128] != file_out[i - (i - 1) % RESULT_BEATS][128])
          fail($sformatf("%s.out.hex: word %0d changes the error flag inside a result", name, i));
      end

      range.name = name;
      range.first_in = in_beats.size();
      range.beats_in = taken_in - first_taken + 1;
      range.first_out = out_beats.size();
      range.beats_out = RESULT_BEATS * taken_sequences;
      range.sequences = taken_sequences;
      range.has_error = 1'b0;
      range.sets_sticky = 2'b00;
      for (int i = first_taken; i <= taken_in; i++) in_beats.push_back(file_in[i]);
      for (int i = RESULT_BEATS * skip + 1; i <= RESULT_BEATS * skip + range.beats_out; i++) begin
        out_beats.push_back(file_out[i]);
        out_case.push_back(cases.size());
        if (file_out[i][128]) range.has_error = 1'b1;
      end
      load_index = cases.size();
      cases.push_back(range);
      $display("case %s: %0d of %0d sequences, %0d input beats, %0d result beats", name, taken_sequences,
               sequences, range.beats_in, range.beats_out);
      load_pending = 1'b0;
    end
  end

  // Sequences with no valid token, whose result is the error result: a beat of the reserved kind, a query
  // cut short by tlast after three beats, or a quantized group with no query before it.
  int error_variant = 0;

  task automatic append_error_sequence(output int index);
    case_range_t range;
    range.name = error_variant == 0 ? "reserved-kind sequence" : error_variant == 1 ? "short-query sequence" :
                 "queryless sequence";
    range.first_in = in_beats.size();
    range.first_out = out_beats.size();
    range.beats_out = RESULT_BEATS;
    range.sequences = 1;
    range.has_error = 1'b1;
    range.sets_sticky = 2'b01;
    case (error_variant)
      0: in_beats.push_back({3'b000, 1'b1, 8'b0000_1011, 256'b0});
      1: begin
        in_beats.push_back({3'b000, 1'b0, 8'b0000_1000, 256'b0});
        in_beats.push_back({3'b000, 1'b0, 8'b0000_0000, 256'b0});
        in_beats.push_back({3'b000, 1'b1, 8'b0000_0000, 256'b0});
      end
      default: in_beats.push_back({3'b000, 1'b1, 8'b0000_1001, 256'b0});
    endcase
    range.beats_in = in_beats.size() - range.first_in;
    error_variant = (error_variant + 1) % 3;
    for (int beat = 0; beat < RESULT_BEATS; beat++) begin
      out_beats.push_back(beat == RESULT_BEATS - 1 ? {2'b00, 1'b1, 1'b1, 96'b0, 32'hFF80_0000}
                                                   : {2'b00, 1'b0, 1'b1, 128'b0});
      out_case.push_back(cases.size());
    end
    index = cases.size();
    cases.push_back(range);
  endtask

  // CACHE STREAM DRIVER
  int send_next = 0;
  int send_end = 0;
  int gap_mode = GAPS_NONE;
  int gap_percent = 0;
  int gap_left = 0;
  bit refuse_starts = 1'b0;
  bit start_offered = 1'b0;
  longint accept_cycle [int];
  longint progress_cycle = 0;
  longint beats_accepted = 0;

  function automatic bit stream_gap();
    if (gap_mode == GAPS_NONE) return 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    if (gap_mode == GAPS_RANDOM) return below(stream_random, 100) < gap_percent;
    if (below(stream_random, 100) < gap_percent) begin
      gap_left = below(stream_random, 40);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  longint gap_cycles = 0;
  longint refused_cycles = 0;
  longint stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && send_next < send_end && !s_axis_kv_tvalid) gap_cycles++;
    if (rst_n && s_axis_kv_tvalid && !s_axis_kv_tready) refused_cycles++;
    if (rst_n && m_axis_out_tvalid && !m_axis_out_tready) stall_cycles++;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_kv_tvalid <= 1'b0;
    end else begin
      if (s_axis_kv_tvalid && s_axis_kv_tready) begin
        if (refuse_starts && s_axis_kv_tuser[3])
          fail($sformatf("input beat %0d starts a segment and was accepted with ENABLE at 0", send_next));
        accept_cycle[send_next] = cycle;

        send_next++;
        beats_accepted++;
        progress_cycle = cycle;
      end
      if (refuse_starts && start_offered && s_axis_kv_tready)
        fail("s_axis_kv_tready is high at a segment start with ENABLE at 0");
      if (!s_axis_kv_tvalid || s_axis_kv_tready) begin
        if (send_next < send_end && !stream_gap()) begin
          s_axis_kv_tdata <= in_beats[send_next][255:0];
          s_axis_kv_tuser <= in_beats[send_next][263:256];
          s_axis_kv_tlast <= in_beats[send_next][264];
          s_axis_kv_tvalid <= 1'b1;
          start_offered = refuse_starts && in_beats[send_next][259];
        end else begin
          s_axis_kv_tvalid <= 1'b0;
          start_offered = 1'b0;
        end
      end
    end
  end

  // RESULT STREAM CHECKER
  int out_next = 0;
  int out_end = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 0;
  int ready_left = 0;
  bit ready_state = 1'b1;
  longint beats_checked = 0;
  bit checking = 1'b0;

  // READY_HOLD keeps the first beat of every result waiting for a long time, so that the next sequence's
  // groups pile up behind the sequence change.
  int held_result = -1;

  function automatic bit ready_draw();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      READY_RANDOM: return below(ready_random, 100) >= ready_percent;
      READY_HOLD: begin
        if (m_axis_out_tvalid && out_next < out_end && held_result != out_next
            && (out_next - cases[out_case[out_next]].first_out) % RESULT_BEATS == 0) begin
          held_result = out_next;
          ready_left = 200 + below(ready_random, 20 * ready_percent);
        end
        if (ready_left > 0) begin
          ready_left--;
          return 1'b0;
        end
        return below(ready_random, 100) >= ready_percent;
      end
      default: begin
        if (ready_left == 0) begin
          ready_state = !ready_state;
          ready_left = ready_state ? 1 + below(ready_random, 120) : 1 + below(ready_random, 20 * ready_percent);
        end
        ready_left--;
        return ready_state;
      end
    endcase
  endfunction

  // Log-sum-exp beats of generated sequences are checked against a range, keyed by their index in out_beats
  real lse_least [int];
  real lse_most [int];
  logic [31:0] lse_seen = '0;

  // FP32 widened to FP64 by rebiasing its exponent. Infinity and NaN fall outside every range.
  function automatic real fp32_value(input logic [31:0] bits);
    if (bits[30:23] == 8'hFF) return bits[31] ? -1.0e300 : 1.0e300;
    if (bits[30:23] == 8'h00) return 0.0;
    return $bitstoreal({bits[31], 11'(bits[30:23]) + 11'd896, bits[22:0], 29'b0});
  endfunction

  function automatic bit beat_matches(input int index, input logic [131:0] actual);
    if (!lse_least.exists(index)) return actual == out_beats[index];
    return actual[131:32] == out_beats[index][131:32] && fp32_value(actual[31:0]) >= lse_least[index]
           && fp32_value(actual[31:0]) <= lse_most[index];
  endfunction

  task automatic report_mismatch(input logic [131:0] expected, input logic [131:0] actual);
    case_range_t range;
    int offset;
    string fields;
    range = cases[out_case[out_next]];
    offset = out_next - range.first_out;
    fields = "";
    if (offset % RESULT_BEATS < RESULT_BEATS - 1) begin
      for (int i = 0; i < 8; i++)
        if (expected[16 * i +: 16] != actual[16 * i +: 16])
          fields = {fields, $sformatf(" output %0d expected %04h got %04h;", 8 * (offset % RESULT_BEATS) + i,
                                      expected[16 * i +: 16], actual[16 * i +: 16])};
    end else if (lse_least.exists(out_next)) begin
      if (!beat_matches(out_next, {expected[131:128], actual[127:0]}))
        fields = $sformatf(" log-sum-exp expected %0.6f to %0.6f got %08h (%0.6f), upper bits %024h;",
                           lse_least[out_next], lse_most[out_next], actual[31:0], fp32_value(actual[31:0]),
                           actual[127:32]);
    end else if (expected[127:0] != actual[127:0]) begin
      fields = $sformatf(" log-sum-exp expected %08h got %08h, upper bits %024h;", expected[31:0], actual[31:0],
                         actual[127:32]);
    end
    if (expected[129] != actual[129])
      fields = {fields, $sformatf(" tlast expected %0d got %0d;", expected[129], actual[129])};
    if (expected[128] != actual[128])
      fields = {fields, $sformatf(" tuser expected %0d got %0d;", expected[128], actual[128])};
    fail($sformatf("%s result beat %0d (sequence %0d, beat %0d) mismatch:%s", range.name, offset,
                   offset / RESULT_BEATS, offset % RESULT_BEATS, fields));
  endtask

  always @(posedge clk) begin
    if (rst_n && checking && m_axis_out_tvalid && m_axis_out_tready) begin
      if (out_next >= out_end)
        fail($sformatf("unexpected result beat %032h (tlast %0d, tuser %0d)", m_axis_out_tdata, m_axis_out_tlast,
                       m_axis_out_tuser));
      else if (!beat_matches(out_next, {2'b00, m_axis_out_tlast, m_axis_out_tuser, m_axis_out_tdata}))
        report_mismatch(out_beats[out_next], {2'b00, m_axis_out_tlast, m_axis_out_tuser, m_axis_out_tdata});
      if (m_axis_out_tlast) lse_seen = m_axis_out_tdata[31:0];
      out_next++;
      beats_checked++;
      progress_cycle = cycle;
    end
    m_axis_out_tready <= ready_draw();
  end

  // STREAM PROTOCOL
  bit core_reset_seen = 1'b0;
  bit held_valid = 1'b0;
  logic [129:0] held_word = '0;

  always @(negedge rst_n) core_reset_seen = 1'b1;

  always @(posedge clk) begin
    if (checking && rst_n && !core_reset_seen && held_valid) begin
      if (!m_axis_out_tvalid) fail("m_axis_out_tvalid fell without a handshake");
      if ({m_axis_out_tlast, m_axis_out_tuser, m_axis_out_tdata} != held_word)
        fail("m_axis_out_tdata, tlast or tuser changed while tvalid was high and tready low");
    end
    held_valid = rst_n && m_axis_out_tvalid && !m_axis_out_tready;
    held_word = {m_axis_out_tlast, m_axis_out_tuser, m_axis_out_tdata};
    if (rst_n) core_reset_seen = 1'b0;
  end

  // RESET DRIVERS
  // The times are kept by the code that moves the resets, so that checks at the same instant see them.
  int reg_reset_count = 0;
  real reg_reset_start = -1.0e9;
  real reg_reset_end = -1.0e9;
  real core_reset_start = -1.0e9;
  real core_reset_end = -1.0e9;

  task automatic set_core_reset(input logic level);
    if (level) core_reset_end = $realtime;
    else core_reset_start = $realtime;
    rst_n = level;
  endtask

  task automatic set_register_reset(input logic level);
    if (level) begin
      reg_reset_end = $realtime;
    end else begin
      reg_reset_start = $realtime;
      reg_reset_count++;
    end
    rst_reg_n = level;
  endtask

  // RESET OUTPUTS
  // The handshake outputs are gated by the asynchronously asserted resets, so they are checked 1 ps after
  // each assertion, at every edge while a reset is held, and whenever they rise during one.
  bit watch_resets = 1'b0;

  always @(negedge rst_n) begin
    #0.001;
    if (watch_resets && (s_axis_kv_tready || m_axis_out_tvalid))
      fail("s_axis_kv_tready or m_axis_out_tvalid is high just after rst_n was asserted");
  end

  always @(negedge rst_reg_n) begin
    #0.001;
    if (watch_resets && reg_ack) fail("reg_ack is high just after rst_reg_n was asserted");
  end

  // An assertion that lands on an edge is judged by the check 1 ps later, not by the edge's own.
  always @(posedge clk) begin
    if (watch_resets && !rst_n && core_reset_start < $realtime && (s_axis_kv_tready || m_axis_out_tvalid))
      fail("s_axis_kv_tready or m_axis_out_tvalid is high while rst_n is asserted");
  end

  always @(posedge clk_reg) begin
    if (watch_resets && !rst_reg_n && reg_reset_start < $realtime && reg_ack)
      fail("reg_ack is high while rst_reg_n is asserted");
  end

  always @(posedge s_axis_kv_tready or posedge m_axis_out_tvalid) begin
    #0.001;
    if (watch_resets && !rst_n && (s_axis_kv_tready || m_axis_out_tvalid))
      fail("s_axis_kv_tready or m_axis_out_tvalid rose while rst_n is asserted");
  end

  always @(posedge reg_ack) begin
    #0.001;
    if (watch_resets && !rst_reg_n && reg_ack) fail("reg_ack rose while rst_reg_n is asserted");
  end

  // REGISTER PROTOCOL
  bit reg_reset_seen = 1'b0;
  logic sampled_req = 1'b0;
  logic sampled_ack = 1'b0;
  logic sampled_err = 1'b0;
  logic [31:0] sampled_rdata = '0;
  bit acknowledged = 1'b0;

  always @(negedge rst_reg_n) reg_reset_seen = 1'b1;

  always @(posedge clk_reg) begin
    if (!rst_reg_n || reg_reset_seen) begin
      acknowledged = 1'b0;
      sampled_ack = 1'b0;
      sampled_req = 1'b0;
      if (rst_reg_n) reg_reset_seen = 1'b0;
    end else begin
      if (checking) begin
        if (reg_ack && !sampled_ack) begin
          if (!sampled_req) fail("reg_ack rose without reg_req");
          if (acknowledged) fail("reg_ack rose twice for one request");
          acknowledged = 1'b1;
        end
        if (reg_ack && sampled_ack && (reg_rdata != sampled_rdata || reg_err != sampled_err))
          fail("reg_rdata or reg_err changed while reg_ack was high");
        if (!reg_ack && sampled_ack && sampled_req) fail("reg_ack fell while reg_req was high");
      end
      if (reg_req && !sampled_req) acknowledged = 1'b0;
      sampled_req = reg_req;
      sampled_ack = reg_ack;
    end
    sampled_err = reg_err;
    sampled_rdata = reg_rdata;
  end

  // REGISTER TRANSFERS
  bit reg_locked = 1'b0;
  real reg_request_time = 0.0;
  event reg_request_raised;

  // One four-phase transfer, run by the register master below. done is 0 when rst_reg_n abandoned it.
  // A process that is not an always block and writes after an edge has its value sampled by the design at that
  // same edge in Verilator, so the master raises reg_req at the earliest one edge after it saw reg_ack low.
  logic command_write = 1'b0;
  logic [5:0] command_address = '0;
  logic [31:0] command_data = '0;
  logic [31:0] answer_data = '0;
  logic answer_error = 1'b0;
  bit answer_done = 1'b0;
  bit command_pending = 1'b0;
  int slowest_local_ack = 0;

  logic command_check = 1'b0;
  logic [31:0] command_expected = '0;
  logic [31:0] command_mask = '0;
  logic command_error = 1'b0;

  task automatic reg_command(input logic write, input logic [5:0] address, input logic [31:0] data, input logic check,
                             input logic [31:0] expected, input logic [31:0] mask, input logic error_expected,
                             output logic [31:0] read_data, output logic error, output bit done);
    while (reg_locked) @(posedge clk_reg);
    reg_locked = 1'b1;
    command_write = write;
    command_address = address;
    command_data = data;
    command_check = check;
    command_expected = expected;
    command_mask = mask;
    command_error = error_expected;
    command_pending = 1'b1;
    wait (!command_pending);
    read_data = answer_data;
    error = answer_error;
    done = answer_done;
    reg_locked = 1'b0;
  endtask

  task automatic reg_transfer(input logic write, input logic [5:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit done);
    reg_command(write, address, data, 1'b0, '0, '0, 1'b0, read_data, error, done);
  endtask

  initial begin : register_master
    int waited;
    int limit;
    forever begin
      wait (command_pending);
      answer_done = 1'b0;
      answer_data = '0;
      answer_error = 1'b0;
      @(posedge clk_reg);
      while (!rst_reg_n) @(posedge clk_reg);

      reg_req <= 1'b1;
      reg_we <= command_write;
      reg_addr <= command_address;
      reg_wdata <= command_data;
      reg_request_time = $realtime;
      ->reg_request_raised;

      // Register-domain addresses answer in two cycles, seen here at the second edge. Just after
      // rst_reg_n the port may still be held by its reset synchronizer for up to three more cycles.
      limit = (command_address == ADDRESS_ID || command_address == ADDRESS_SCRATCH) ? 2 : 24;
      if ($realtime < reg_reset_end + 3.0 * reg_period_ns) limit += 3;
      waited = 0;
      forever begin
        @(posedge clk_reg);
        waited++;
        if (!rst_reg_n || reg_ack) break;
        if (waited >= limit)
          fail($sformatf("no reg_ack %0d clk_reg cycles after a request to address %02h", waited,
                         {command_address, 2'b00}));
      end

      if (!rst_reg_n) begin
        reg_req <= 1'b0;
      end else begin
        if (limit == 2 && waited > slowest_local_ack) slowest_local_ack = waited;
        answer_data = reg_rdata;
        answer_error = reg_err;
        answer_done = 1'b1;

        // hold the request a while, so that reg_ack and its data must stay
        for (int hold = below(test_random, 4); hold > 0 && rst_reg_n; hold--) @(posedge clk_reg);

        // Payload is free once reg_ack has been seen, so it is scrambled to catch a port that still reads it.
        reg_req <= 1'b0;
        reg_we <= draw(test_random) % 2 == 1;
        reg_addr <= 6'(draw(test_random));
        reg_wdata <= draw(test_random);
        waited = 0;
        forever begin
          @(posedge clk_reg);
          if (!rst_reg_n || !reg_ack) break;
          waited++;
          if (waited >= 24) fail("reg_ack stays high after reg_req fell");
        end
      end

      // checks asked for by the caller
      if (command_check && !answer_done)
        fail($sformatf("transfer to address %02h abandoned with no register reset", {command_address, 2'b00}));
      if (command_check && answer_error != command_error)
        fail($sformatf("%s address %02h: reg_err %0d, expected %0d", command_write ? "write to" : "read of",
                       {command_address, 2'b00}, answer_error, command_error));
      if (command_check && !command_write && (answer_data & command_mask) != (command_expected & command_mask))
        fail($sformatf("read of address %02h gave %08h, expected %08h (mask %08h)", {command_address, 2'b00},
                       answer_data, command_expected, command_mask));
      command_pending = 1'b0;
    end
  end

  task automatic reg_check(input logic write, input logic [5:0] address, input logic [31:0] data,
                           input logic [31:0] expected, input logic [31:0] mask, input logic error_expected);
    logic [31:0] read_data;
    logic error;
    bit done;
    reg_command(write, address, data, 1'b1, expected, mask, error_expected, read_data, error, done);
  endtask

  task automatic reg_read(input logic [5:0] address, input logic [31:0] expected);
    reg_check(1'b0, address, '0, expected, '1, 1'b0);
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    reg_check(1'b1, address, data, '0, '0, 1'b0);
  endtask

  // STATUS EXPECTATIONS
  int results_since_reset = 0;
  logic [1:0] sticky = 2'b00;
  logic enable = 1'b1;
  logic [31:0] scratch = '0;

  function automatic logic [31:0] status_value(input bit busy);
    return {16'(results_since_reset), 13'b0, busy, sticky};
  endfunction

  // Reads STATUS once the engine is idle: results sent, no busy bit, and the sticky bits as expected.
  task automatic check_status_idle();
    repeat (40) @(posedge clk);
    reg_read(ADDRESS_STATUS, status_value(1'b0));
  endtask

  // STREAM RUNS
  task automatic start_case(input int index);
    @(negedge clk);
    if (send_next >= send_end) send_next = cases[index].first_in;
    send_end = cases[index].first_in + cases[index].beats_in;
    out_end = cases[index].first_out + cases[index].beats_out;
  endtask

  task automatic wait_case(input int index);
    int last_out;
    last_out = cases[index].first_out + cases[index].beats_out;
    progress_cycle = cycle;
    while (out_next < last_out) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT)
        fail($sformatf("%s: no beat moved for %0d cycles, %0d of %0d input beats and %0d of %0d result beats done",
                       cases[index].name, STALL_LIMIT, send_next - cases[index].first_in, cases[index].beats_in,
                       out_next - cases[index].first_out, cases[index].beats_out));
    end
    results_since_reset += cases[index].sequences;
    sticky |= cases[index].sets_sticky;
  endtask

  task automatic run_case(input int index);
    start_case(index);
    wait_case(index);
  endtask

  task automatic set_traffic(input int gaps, input int gap_chance, input int ready, input int stall_chance);
    @(negedge clk);
    gap_mode = gaps;
    gap_percent = gap_chance;
    ready_mode = ready;
    ready_percent = stall_chance;
  endtask

  task automatic random_traffic();
    set_traffic(below(test_random, 3), below(test_random, 60), below(test_random, 3), 10 + below(test_random, 50));
  endtask

  // After a clean case the sticky bits keep their value. After a case with error results they are only
  // checked where the case says which bit it sets.
  task automatic play_and_check(input string name, input logic [1:0] sets_sticky);
    int index;
    append_case(name, 0, index);
    run_case(index);
    if (cases[index].has_error) begin
      reg_check(1'b0, ADDRESS_STATUS, '0, {16'(results_since_reset), 14'b0, sets_sticky},
                {16'hFFFF, 14'b0, sets_sticky}, 1'b0);
      reg_write(ADDRESS_CTRL, 32'h3);
      sticky = 2'b00;
    end
    check_status_idle();
  endtask

  // Short sequences pile up behind a result that cannot leave, until every queue between the stream and the
  // normalizer is full and the stream is refused. Sequences without a group (error sequences and mixed's empty
  // one) fill the queues first, so that the one-group sequences behind them wait next to end markers. Then
  // the results drain in order.
  task automatic pile_up();
    int first;
    int last;
    set_traffic(GAPS_NONE, 0, READY_NEVER, 0);
    append_case("mixed", 1, first);
    start_case(first);
    for (int k = 0; k < 16; k++) begin
      if (k == 5 || k == 8 || k == 12) append_sequences("mixed", k == 8 ? 5 : 1, 1, last);
      else if (k % 2 == 0) append_error_sequence(last);
      else append_sequences("mixed", 2, 1, last);
      start_case(last);
    end
    progress_cycle = cycle;
    while (cycle - progress_cycle < 3000) @(posedge clk);
    if (send_next >= send_end) fail("the stream was never refused behind a held result");
    set_traffic(GAPS_NONE, 0, READY_RANDOM, 30);
    for (int index = first; index <= last; index++) wait_case(index);
    reg_write(ADDRESS_CTRL, 32'h3);
    sticky = 2'b00;
    check_status_idle();
  endtask

  // RESETS
  real reset_least_ns = 0.0;

  task automatic forget_core_state();
    send_end = send_next;
    out_next = out_end;
    results_since_reset = 0;
    sticky = 2'b00;
    enable = 1'b1;
    refuse_starts = 1'b0;
  endtask

  // Asserts the chosen resets now, holds them for length_ns and releases them together. After a core reset
  // the named case (when given) is sent from a sequence start, its first beat in the first cycle after release.
  task automatic pulse_resets(input bit core, input bit register, input real length_ns, input string fresh_name,
                              input int fresh_sequences, output int fresh);
    fresh = -1;
    if (core) begin
      set_core_reset(1'b0);
      forget_core_state();
    end
    if (register) begin
      set_register_reset(1'b0);
      scratch = '0;
    end
    #(length_ns);
    if (core && fresh_name != "") begin
      append_case(fresh_name, fresh_sequences, fresh);
      send_next = cases[fresh].first_in;
      send_end = send_next + cases[fresh].beats_in;
      out_next = cases[fresh].first_out;
      out_end = out_next + cases[fresh].beats_out;
    end
    if (core) set_core_reset(1'b1);
    if (register) set_register_reset(1'b1);

    // the fresh case's first beat is offered from the moment of release
    if (core && fresh_name != "") begin
      s_axis_kv_tdata <= in_beats[send_next][255:0];
      s_axis_kv_tuser <= in_beats[send_next][263:256];
      s_axis_kv_tlast <= in_beats[send_next][264];
      s_axis_kv_tvalid <= 1'b1;
    end
  endtask

  // A core register read in the first clk_reg cycle after a core reset may still see the reset.
  task automatic read_ctrl_after_core_reset();
    logic [31:0] read_data;
    logic error;
    bit done;
    reg_transfer(1'b0, ADDRESS_CTRL, '0, read_data, error, done);
    if (!done) fail("CTRL read after a core reset was abandoned");
    if (!(error == 1'b0 && read_data == 32'h1) && !(error == 1'b1 && read_data == 32'h0))
      fail($sformatf("CTRL read just after a core reset gave %08h with reg_err %0d", read_data, error));
    reg_read(ADDRESS_CTRL, 32'h1);
  endtask

  task automatic clear_if_errors(input int index);
    if (cases[index].has_error) begin
      reg_write(ADDRESS_CTRL, 32'h3);
      sticky = 2'b00;
    end
  endtask

  // BACKGROUND REGISTER TRAFFIC
  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;

  function automatic bit near_core_reset(input real start_time);
    return !rst_n || core_reset_end > start_time - 2.0 * reg_period_ns - 20.0 * period_ns;
  endfunction

  task automatic register_traffic();
    logic [31:0] read_data;
    logic [31:0] value;
    logic error;
    bit done;
    real start_time;
    int resets_before;
    traffic_running = 1'b1;
    while (traffic_on) begin
      start_time = $realtime;
      resets_before = reg_reset_count;
      case (below(test_random, 5))
        0: begin
          reg_transfer(1'b0, ADDRESS_ID, '0, read_data, error, done);
          if (done && (error || read_data != ID_VALUE))
            fail($sformatf("ID read gave %08h, reg_err %0d", read_data, error));
        end
        1: begin
          value = draw(test_random);
          reg_transfer(1'b1, ADDRESS_SCRATCH, value, read_data, error, done);
          if (done && error) fail("SCRATCH write gave reg_err");
          if (done && reg_reset_count == resets_before) scratch = value;
        end
        2: begin
          reg_transfer(1'b0, ADDRESS_SCRATCH, '0, read_data, error, done);
          if (done && reg_reset_count == resets_before && (error || read_data != scratch))
            fail($sformatf("SCRATCH read gave %08h, reg_err %0d, expected %08h", read_data, error, scratch));
        end
        3: begin
          reg_transfer(1'b0, ADDRESS_STATUS, '0, read_data, error, done);
          if (done && error && !(near_core_reset(start_time) && read_data == 0))
            fail($sformatf("STATUS read gave %08h with reg_err away from a core reset", read_data));
          if (done && !error && read_data[15:3] != 0) fail($sformatf("STATUS read gave %08h", read_data));
        end
        default: begin
          reg_transfer(1'b0, ADDRESS_CTRL, '0, read_data, error, done);
          if (done && !(error == 1'b0 && read_data == {31'b0, enable}) &&
              !(error == 1'b1 && read_data == 0 && near_core_reset(start_time)))
            fail($sformatf("CTRL read gave %08h, reg_err %0d", read_data, error));
        end
      endcase
      for (int idle = below(test_random, 8); idle > 0 && traffic_on; idle--) @(posedge clk_reg);
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_running);
  endtask

  // WORKLOAD
  // Groups are found by their start bits and kinds; the average runs from the first beat of the second
  // group to the first beat of the last, as accepted on the cache stream.
  task automatic cycles_per_group(input int index, output real cycles, output int width);
    int starts [$];
    logic [7:0] user;
    case_range_t range;
    range = cases[index];
    width = -1;
    for (int i = range.first_in; i < range.first_in + range.beats_in; i++) begin
      user = in_beats[i][263:256];
      if (user[3] && user[1:0] == 2'd1) begin
        if (width >= 0 && width != int'(user[2])) fail($sformatf("%s mixes code widths", range.name));
        width = int'(user[2]);
        starts.push_back(i);
      end else if (user[3] && user[1:0] != 2'd0) begin
        fail($sformatf("%s holds a segment other than the query and quantized groups", range.name));
      end
    end
    if (starts.size() < 3) fail($sformatf("%s has fewer than three groups", range.name));
    cycles = real'(accept_cycle[starts[starts.size() - 1]] - accept_cycle[starts[1]]) / real'(starts.size() - 2);
  endtask

  task automatic run_workload();
    int first;
    int second;
    real cycles;
    int width;
    set_traffic(GAPS_NONE, 0, READY_ALWAYS, 0);
    append_case("workload_4bit", 0, first);
    append_case("workload_2bit", 0, second);
    start_case(first);
    start_case(second);
    wait_case(first);
    wait_case(second);

    cycles_per_group(first, cycles, width);
    if (width != 0) fail("workload_4bit does not hold 4-bit groups");
    $display("FIGURE cycles_per_group_4bit %0.2f", cycles);
    if (cycles > CYCLES_4BIT_MOST)
      fail($sformatf("%0.2f cycles per 4-bit group, over %0.0f", cycles, CYCLES_4BIT_MOST));
    cycles_per_group(second, cycles, width);
    if (width != 1) fail("workload_2bit does not hold 2-bit groups");
    $display("FIGURE cycles_per_group_2bit %0.2f", cycles);
    if (cycles > CYCLES_2BIT_MOST)
      fail($sformatf("%0.2f cycles per 2-bit group, over %0.0f", cycles, CYCLES_2BIT_MOST));
    check_status_idle();
  endtask

  // REGISTER PORT
  logic [31:0] value_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

  task automatic run_registers();
    int index;
    int accepted_sequences;
    logic [31:0] value;

    // identity and scratch
    reg_read(ADDRESS_ID, ID_VALUE);
    reg_check(1'b1, ADDRESS_ID, 32'hFFFF_FFFF, '0, '0, 1'b1);
    reg_read(ADDRESS_ID, ID_VALUE);
    reg_read(ADDRESS_SCRATCH, 32'h0);
    foreach (value_patterns[i]) begin
      reg_write(ADDRESS_SCRATCH, value_patterns[i]);
      reg_read(ADDRESS_SCRATCH, value_patterns[i]);
    end
    repeat (8) begin
      value = draw(test_random);
      reg_write(ADDRESS_SCRATCH, value);
      reg_read(ADDRESS_SCRATCH, value);
    end

    // control and status
    reg_read(ADDRESS_CTRL, 32'h1);
    reg_read(ADDRESS_STATUS, 32'h0);
    reg_check(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, '0, '0, 1'b1);
    reg_read(ADDRESS_STATUS, 32'h0);
    reg_write(ADDRESS_CTRL, 32'h0);
    reg_read(ADDRESS_CTRL, 32'h0);
    reg_write(ADDRESS_CTRL, 32'h1);
    reg_read(ADDRESS_CTRL, 32'h1);

    // unused addresses, then no alias among the registers
    for (int unused = 4; unused < 64; unused++) begin
      reg_check(1'b0, 6'(unused), '0, 32'h0, '1, 1'b1);
      reg_check(1'b1, 6'(unused), draw(test_random), '0, '0, 1'b1);
    end
    reg_read(ADDRESS_ID, ID_VALUE);
    reg_read(ADDRESS_CTRL, 32'h1);
    reg_read(ADDRESS_STATUS, 32'h0);
    reg_read(ADDRESS_SCRATCH, value);

    // sticky error and CLEAR
    append_error_sequence(index);
    run_case(index);
    reg_read(ADDRESS_STATUS, status_value(1'b0));
    reg_write(ADDRESS_CTRL, 32'h3);
    sticky = 2'b00;
    reg_read(ADDRESS_CTRL, 32'h1);
    check_status_idle();

    // busy while a result waits at the output
    set_traffic(GAPS_NONE, 0, READY_NEVER, 0);
    append_error_sequence(index);
    start_case(index);
    progress_cycle = cycle;
    while (!m_axis_out_tvalid) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT) fail("no result for the reserved-kind sequence");
    end
    reg_read(ADDRESS_STATUS, {16'(results_since_reset), 13'b0, 1'b1, sticky | 2'b01});
    set_traffic(GAPS_NONE, 0, READY_RANDOM, 50);
    wait_case(index);
    reg_write(ADDRESS_CTRL, 32'h3);
    sticky = 2'b00;
    check_status_idle();

    // ENABLE stops the stream at the next segment start
    random_traffic();
    append_case("mixed", 0, index);
    start_case(index);
    while (send_next < cases[index].first_in + cases[index].beats_in / 4) @(posedge clk);
    repeat (below(test_random, 200)) @(posedge clk);
    reg_write(ADDRESS_CTRL, 32'h0);
    enable = 1'b0;
    @(negedge clk);
    refuse_starts = 1'b1;

    // The segment under way still enters, as fast as the slots allow. From its end on nothing more may.
    progress_cycle = cycle;
    while (send_next < send_end && !(s_axis_kv_tvalid && in_beats[send_next][259])) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT)
        fail($sformatf("the stream stalls at input beat %0d, inside a segment, with ENABLE at 0",
                       send_next - cases[index].first_in));
    end
    if (send_next >= send_end) fail("the stream ran to its end with ENABLE at 0");
    repeat (1000) @(posedge clk);
    accepted_sequences = 0;
    for (int i = cases[index].first_in; i < send_next; i++) accepted_sequences += int'(in_beats[i][264]);
    while (out_next < cases[index].first_out + RESULT_BEATS * accepted_sequences) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT) fail("sequences accepted before ENABLE fell did not complete");
    end
    reg_read(ADDRESS_CTRL, 32'h0);
    @(negedge clk);
    refuse_starts = 1'b0;
    reg_write(ADDRESS_CTRL, 32'h1);
    enable = 1'b1;
    wait_case(index);
    reg_read(ADDRESS_CTRL, 32'h1);
    if (cases[index].has_error) begin
      reg_write(ADDRESS_CTRL, 32'h3);
      sticky = 2'b00;
    end
    check_status_idle();
  endtask

  // RESET RUNS
  task automatic random_reset_point(output real offset_ns);
    offset_ns = 0.001 + real'(below(test_random, 999)) / 1000.0 * period_ns;
  endtask

  // rst_n alone in mid-traffic, with register traffic around it. One reset lands 300 ps before an edge
  // while a beat is offered and tready is high, one holds accesses inside it.
  task automatic core_reset_in_traffic(input int style);
    int index;
    int fresh;
    int wait_beats;
    real offset;
    random_traffic();
    append_case(below(test_random, 2) == 0 ? "mixed" : "random_0", 0, index);
    start_case(index);
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    wait_beats = 1 + below(test_random, cases[index].beats_in * 3 / 4);
    while (send_next < cases[index].first_in + wait_beats) @(posedge clk);
    if (style == 0) begin
      set_traffic(GAPS_NONE, 0, READY_RANDOM, 30);
      for (int tries = 0; tries < 2000 && !(s_axis_kv_tvalid && s_axis_kv_tready); tries++) @(negedge clk);
      #(period_ns / 2.0 - 0.300);
    end else begin
      random_reset_point(offset);
      #(offset);
    end
    traffic_on = 1'b0;
    if (style == 2) begin
      set_core_reset(1'b0);
      forget_core_state();
      wait (!traffic_running);
      repeat (3) @(posedge clk_reg);
      reg_check(1'b0, ADDRESS_CTRL, '0, 32'h0, '1, 1'b1);
      reg_check(1'b0, ADDRESS_STATUS, '0, 32'h0, '1, 1'b1);
      reg_check(1'b1, ADDRESS_CTRL, 32'h0, '0, '0, 1'b1);
      reg_read(ADDRESS_ID, ID_VALUE);
      scratch = draw(test_random);
      reg_write(ADDRESS_SCRATCH, scratch);
      reg_read(ADDRESS_SCRATCH, scratch);
      reg_check(1'b1, ADDRESS_CTRL, 32'h2, '0, '0, 1'b1);
      reg_check(1'b0, ADDRESS_CTRL, '0, 32'h0, '1, 1'b1);
      #(real'(below(test_random, 1000)) / 1000.0 * period_ns);
      pulse_resets(1'b1, 1'b0, 0.0, "mixed", 2, fresh);
    end else begin
      pulse_resets(1'b1, 1'b0, reset_least_ns + real'(below(test_random, 3)) * period_ns, "mixed", 2, fresh);
      wait (!traffic_running);
    end
    read_ctrl_after_core_reset();
    reg_read(ADDRESS_SCRATCH, scratch);
    wait_case(fresh);
    clear_if_errors(fresh);
    check_status_idle();
  endtask

  // rst_reg_n alone while a case streams: the core keeps running and every result must match.
  task automatic register_reset_in_traffic(input string name);
    int index;
    int unused;
    real length;
    random_traffic();
    append_case(name, 0, index);
    start_case(index);
    repeat (4) begin
      traffic_on = 1'b1;
      fork
        register_traffic();
      join_none
      repeat (50 + below(test_random, 400)) @(posedge clk);
      @(reg_request_raised);
      #(real'(below(test_random, 4000)) / 1000.0 * reg_period_ns);
      traffic_on = 1'b0;
      length = below(test_random, 2) == 0 ? reset_least_ns : reset_least_ns + real'(below(test_random, 100));
      pulse_resets(1'b0, 1'b1, length, "", 0, unused);
      wait (!traffic_running);
      reg_read(ADDRESS_SCRATCH, 32'h0);
      reg_read(ADDRESS_ID, ID_VALUE);
      reg_read(ADDRESS_CTRL, 32'h1);
    end
    wait_case(index);
    clear_if_errors(index);
    check_status_idle();
  endtask

  // Sweeps the assertion of the chosen resets over a core register transfer, one core cycle a step, with
  // the resets at their minimum length. The write sets ENABLE to 0 and CLEAR, the read takes STATUS.
  task automatic sweep_transfer(input bit core, input bit register, input bit write);
    logic [31:0] read_data;
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] status_before;
    logic error;
    logic check_error;
    bit done;
    bit check_done;
    int index;
    int unused;
    int steps;
    real span;
    real ack_time;
    logic [5:0] address;
    string resets;
    string transfer;

    // span of one undisturbed transfer
    address = write ? ADDRESS_CTRL : ADDRESS_STATUS;
    reg_transfer(write, address, 32'h1, read_data, error, done);
    span = $realtime - reg_request_time;
    steps = $rtoi(span / period_ns) + 2;
    resets = core && register ? "rst_n and rst_reg_n" : core ? "rst_n" : "rst_reg_n";
    transfer = write ? "CTRL write" : "STATUS read";
    $display("%s sweep over a %s of %0.1f ns in %0d steps", resets, transfer, span, steps);

    for (int step = 0; step < steps; step++) begin
      // a result and a sticky bit in STATUS show a cut transfer
      set_traffic(GAPS_NONE, 0, READY_ALWAYS, 0);
      append_error_sequence(index);
      run_case(index);
      status_before = status_value(1'b0);

      ack_time = -1.0;
      fork
        begin
          reg_transfer(write, address, 32'h2, read_data, error, done);
          if (done) ack_time = $realtime;
        end
        begin
          @(reg_request_raised);
          #(real'(step) * period_ns + real'(below(test_random, 1000)) / 1000.0 * period_ns);
          pulse_resets(core, register, reset_least_ns, "", 0, unused);
        end
      join

      // the transfer itself
      if (core && !register && !done) fail("rst_n abandoned a register transfer");
      if (done && !write && error && read_data != 0) fail($sformatf("STATUS read with reg_err gave %08h", read_data));
      if (done && !write && !error && read_data != status_before && !(core && read_data == 0))
        fail($sformatf("STATUS read cut by the reset gave %08h, expected %08h", read_data, status_before));

      // state after it
      repeat (12) @(posedge clk_reg);
      reg_transfer(1'b0, ADDRESS_CTRL, '0, control, check_error, check_done);
      if (!check_done || check_error) fail("CTRL read after a sweep step failed");
      reg_transfer(1'b0, ADDRESS_STATUS, '0, status, check_error, check_done);
      if (!check_done || check_error) fail("STATUS read after a sweep step failed");
      if (core) begin
        if (write && control != 32'h1 && !(!register && !error && ack_time > core_reset_end))
          fail($sformatf("a CTRL write cut by rst_n took effect: CTRL %08h", control));
        if (status != 0) fail($sformatf("STATUS %08h after rst_n", status));
      end else if (write) begin
        if (!((control == 32'h1 && status == status_before) ||
              (control == 32'h0 && status == {status_before[31:2], 2'b00})))
          fail($sformatf("a CTRL write cut by rst_reg_n was taken in part: CTRL %08h, STATUS %08h from %08h",
                         control, status, status_before));
        if (done && control != 32'h0) fail("a CTRL write acknowledged before rst_reg_n was lost");
      end else if (status != status_before) begin
        fail($sformatf("STATUS %08h after a read cut by rst_reg_n, expected %08h", status, status_before));
      end
      if (register) reg_read(ADDRESS_SCRATCH, 32'h0);
      reg_write(ADDRESS_CTRL, 32'h3);
      sticky = 2'b00;
      enable = 1'b1;
    end
    check_status_idle();
  endtask

  task automatic check_after_resets(input string name);
    int fresh;
    random_traffic();
    append_case(name, 2, fresh);
    run_case(fresh);
    clear_if_errors(fresh);
    check_status_idle();
  endtask

  // test_mode bypasses the two-stage reset synchronizers, so the stream port must open exactly two core cycles
  // sooner after rst_n than it does without it. Both releases come a quarter period before an edge, and a
  // sequence sent after the bypassed release must still match the model.
  task automatic check_reset_bypass();
    int opened [2];
    int fresh;
    for (int mode = 0; mode < 2; mode++) begin
      set_traffic(GAPS_NONE, 0, READY_ALWAYS, 0);
      @(negedge clk);
      test_mode = mode[0];
      #(period_ns / 4.0);
      pulse_resets(1'b1, 1'b0, 20.0 * period_ns, "mixed", 1, fresh);
      opened[mode] = 0;
      while (!s_axis_kv_tready) begin
        @(negedge clk);
        opened[mode]++;
        if (opened[mode] > 40) fail($sformatf("s_axis_kv_tready stays low after rst_n with test_mode %0d", mode));
      end
      $display("test_mode %0d: s_axis_kv_tready high at falling edge %0d after rst_n", mode, opened[mode]);
      read_ctrl_after_core_reset();
      wait_case(fresh);
      check_status_idle();
    end
    test_mode = 1'b0;
    if (opened[1] != opened[0] - 2)
      fail($sformatf("test_mode opens the stream port %0d cycles after rst_n, without it %0d", opened[1],
                     opened[0]));
  endtask

  task automatic run_reset_core();
    core_reset_in_traffic(0);
    core_reset_in_traffic(1);
    core_reset_in_traffic(2);
    sweep_transfer(1'b1, 1'b0, 1'b1);
    sweep_transfer(1'b1, 1'b0, 1'b0);
    check_reset_bypass();
    check_after_resets("mixed");
  endtask

  task automatic run_reset_register();
    register_reset_in_traffic("mixed");
    sweep_transfer(1'b0, 1'b1, 1'b1);
    sweep_transfer(1'b0, 1'b1, 1'b0);
    check_after_resets("random_1");
  endtask

  // Starts from the random state that +verilator+rand+reset+2 leaves, with both resets at their minimum length.
  task automatic run_reset_both();
    int index;
    int fresh;
    real offset;
    check_after_resets("mixed");

    // each alone and both together, at minimum length in mid-traffic
    for (int which = 1; which <= 3; which++) begin
      append_case("random_2", 1, index);
      random_traffic();
      start_case(index);
      scratch = draw(test_random);
      reg_write(ADDRESS_SCRATCH, scratch);
      while (send_next < cases[index].first_in + cases[index].beats_in / 2) @(posedge clk);
      random_reset_point(offset);
      #(offset);
      pulse_resets(which[0], which[1], reset_least_ns, "mixed", 1, fresh);
      reg_read(ADDRESS_SCRATCH, scratch);
      if (which[0]) read_ctrl_after_core_reset();
      wait_case(which[0] ? fresh : index);
      clear_if_errors(which[0] ? fresh : index);
      check_status_idle();
    end
    sweep_transfer(1'b1, 1'b1, 1'b1);
    check_after_resets("recent");
  endtask

  // GENERATED SEQUENCES
  // Segments built from the stream format, for results that follow from the arithmetic without the model.
  logic [15:0] query_value [128];
  logic [15:0] key_scale [128];
  logic [15:0] key_zero [128];
  logic [3:0] key_code [32][128];
  logic [15:0] value_scale [32];
  logic [15:0] value_zero [32];
  logic [3:0] value_code [32][128];
  logic [263:0] group_beats [148];  // tuser and tdata of one 4-bit group

  function automatic real log2(input real x);
    return $ln(x) / $ln(2.0);
  endfunction

  // one step of the log2 table
  function automatic real lse_margin();
    return log2(1.0 + 1.0 / 256.0);
  endfunction

  task automatic push_beat(input logic [255:0] data, input logic [7:0] user, input bit last);
    in_beats.push_back({3'b000, last, user, data});
  endtask

  task automatic push_query(input bit last);
    logic [255:0] data;
    for (int beat = 0; beat < 8; beat++) begin
      for (int i = 0; i < 16; i++) data[16 * i +: 16] = query_value[16 * beat + i];
      push_beat(data, beat == 0 ? 8'b0000_1000 : 8'b0000_0000, last && beat == 7);
    end
  endtask

  task automatic build_group();
    logic [255:0] data;
    int beat;
    beat = 0;

    // key scale/zero beats alternate with the first 16 key code beats
    for (int n = 0; n < 64; n++) begin
      if (n < 16) begin
        for (int i = 0; i < 8; i++) data[32 * i +: 32] = {key_zero[8 * n + i], key_scale[8 * n + i]};
        group_beats[beat] = {beat == 0 ? 8'b0000_1001 : 8'b0000_0000, data};
        beat++;
      end
      for (int c = 0; c < 64; c++) data[4 * c +: 4] = key_code[n / 2][64 * (n % 2) + c];
      group_beats[beat] = {8'b0000_0000, data};
      beat++;
    end

    // value scale/zero beats alternate with the first 4 value code beats
    for (int n = 0; n < 64; n++) begin
      if (n < 4) begin
        for (int i = 0; i < 8; i++) data[32 * i +: 32] = {value_zero[8 * n + i], value_scale[8 * n + i]};
        group_beats[beat] = {8'b0000_0000, data};
        beat++;
      end
      for (int c = 0; c < 64; c++) data[4 * c +: 4] = value_code[n / 2][64 * (n % 2) + c];
      group_beats[beat] = {8'b0000_0000, data};
      beat++;
    end
  endtask

  task automatic push_group(input bit last);
    for (int beat = 0; beat < 148; beat++)
      push_beat(group_beats[beat][255:0], group_beats[beat][263:256], last && beat == 147);
  endtask

  // every output equal, and a log-sum-exp within margin of the expected value
  task automatic push_result(input logic [15:0] output_value, input real lse_expected, input real margin);
    for (int beat = 0; beat < RESULT_BEATS - 1; beat++) begin
      out_beats.push_back({2'b00, 1'b0, 1'b0, {8{output_value}}});
      out_case.push_back(cases.size());
    end
    lse_least[out_beats.size()] = lse_expected - margin;
    lse_most[out_beats.size()] = lse_expected + margin;
    out_beats.push_back({2'b00, 1'b1, 1'b0, 128'b0});
    out_case.push_back(cases.size());
  endtask

  task automatic push_error_result();
    for (int beat = 0; beat < RESULT_BEATS; beat++) begin
      out_beats.push_back(beat == RESULT_BEATS - 1 ? {2'b00, 1'b1, 1'b1, 96'b0, 32'hFF80_0000}
                                                   : {2'b00, 1'b0, 1'b1, 128'b0});
      out_case.push_back(cases.size());
    end
  endtask

  task automatic add_case(input string name, input int first_in, input int first_out, input bit has_error,
                          output int index);
    case_range_t range;
    range.name = name;
    range.first_in = first_in;
    range.beats_in = in_beats.size() - first_in;
    range.first_out = first_out;
    range.beats_out = out_beats.size() - first_out;
    range.sequences = range.beats_out / RESULT_BEATS;
    range.has_error = has_error;
    range.sets_sticky = 2'b00;
    index = cases.size();
    cases.push_back(range);
  endtask

  // Query 1.0 and key scale 0.75/128 on every channel with key code 1 give every token the score 0.75, and
  // value scale 1.0 with value code 1 gives every value 1.0.
  task automatic set_uniform_group();
    for (int c = 0; c < 128; c++) begin
      query_value[c] = 16'h3F80;
      key_scale[c] = 16'h3BC0;
      key_zero[c] = 16'h0000;
    end
    for (int t = 0; t < 32; t++) begin
      value_scale[t] = 16'h3F80;
      value_zero[t] = 16'h0000;
      for (int c = 0; c < 128; c++) begin
        key_code[t][c] = 4'd1;
        value_code[t][c] = 4'd1;
      end
    end
    build_group();
  endtask

  task automatic append_uniform_sequence(input int tokens, output int index);
    int first_in;
    int first_out;
    first_in = in_beats.size();
    first_out = out_beats.size();
    push_query(1'b0);
    for (int group = 0; group < tokens / 32; group++) push_group(group == tokens / 32 - 1);
    push_result(16'h3F80, 0.75 + log2(real'(tokens)), lse_margin());
    add_case($sformatf("%0d-token sequence", tokens), first_in, first_out, 1'b0, index);
  endtask

  // A query followed by tlast has no valid token and no stream error.
  task automatic append_query_only(output int index);
    int first_in;
    int first_out;
    first_in = in_beats.size();
    first_out = out_beats.size();
    push_query(1'b1);
    push_error_result();
    add_case("query-only sequence", first_in, first_out, 1'b1, index);
  endtask

  // ACCURACY RUN
  task automatic run_long_sequences();
    int index;
    set_traffic(GAPS_NONE, 0, READY_ALWAYS, 0);
    set_uniform_group();
    foreach (LONG_TOKENS[i]) begin
      append_uniform_sequence(LONG_TOKENS[i], index);
      run_case(index);
      $display("%0d tokens of score 0.75: log-sum-exp %08h (%0.6f), expected %0.6f", LONG_TOKENS[i], lse_seen,
               fp32_value(lse_seen), 0.75 + log2(real'(LONG_TOKENS[i])));
      check_status_idle();
    end
  endtask

  // The token at each position scores 0 against 32 for the others. Its weight of 2^-32 leaves its value scale
  // of 2^24 far below half a BF16 step at 1.0, so every output must stay 1.0.
  task automatic run_negligible_token();
    int index;
    int first_in;
    int first_out;
    int positions [3] = '{15, 5, 0};
    set_traffic(GAPS_NONE, 0, READY_ALWAYS, 0);
    foreach (positions[k]) begin
      for (int c = 0; c < 128; c++) begin
        query_value[c] = c == 0 ? 16'h3F80 : 16'h0000;
        key_scale[c] = c == 0 ? 16'h4200 : 16'h0000;
        key_zero[c] = 16'h0000;
      end
      for (int t = 0; t < 32; t++) begin
        value_scale[t] = t == positions[k] ? 16'h4B80 : 16'h3F80;
        value_zero[t] = 16'h0000;
        for (int c = 0; c < 128; c++) begin
          key_code[t][c] = c == 0 && t == positions[k] ? 4'd0 : 4'd1;
          value_code[t][c] = 4'd1;
        end
      end
      build_group();
      first_in = in_beats.size();
      first_out = out_beats.size();
      push_query(1'b0);
      push_group(1'b1);
      push_result(16'h3F80, 32.0 + log2(31.0), lse_margin());
      add_case($sformatf("negligible token %0d", positions[k]), first_in, first_out, 1'b0, index);
      run_case(index);
      $display("negligible token at %0d: log-sum-exp %08h (%0.6f), expected %0.6f", positions[k], lse_seen,
               fp32_value(lse_seen), 32.0 + log2(31.0));
    end
    check_status_idle();
  endtask

  // STATUS SNAPSHOTS
  // Sequences begun and results sent as seen at the ports, sampled again when each register request rises.
  int sequences_begun = 0;
  int results_taken = 0;
  bit sequence_open = 1'b0;
  real result_end_time = 0.0;
  real request_time = 0.0;
  int begun_at_request = 0;
  int taken_at_request = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sequences_begun = 0;
      results_taken = 0;
      sequence_open = 1'b0;
    end else begin
      if (s_axis_kv_tvalid && s_axis_kv_tready) begin
        if (!sequence_open) sequences_begun++;
        sequence_open = !s_axis_kv_tlast;
      end
      if (m_axis_out_tvalid && m_axis_out_tready && m_axis_out_tlast) begin
        results_taken++;
        result_end_time = $realtime;
      end
    end
  end

  always @(reg_request_raised) begin
    request_time = $realtime;
    begun_at_request = sequences_begun;
    taken_at_request = results_taken;
  end

  // The snapshot falls somewhere between the request and the acknowledge, so the count is held to what
  // the ports showed at those two moments.
  task automatic read_status_snapshot(output real requested);
    logic [31:0] status;
    logic error;
    bit done;
    logic [15:0] count;
    logic [15:0] begun_before;
    logic [15:0] taken_before;
    logic [15:0] begun_after;
    logic [15:0] taken_after;
    reg_transfer(1'b0, ADDRESS_STATUS, '0, status, error, done);
    requested = request_time;
    begun_before = 16'(begun_at_request);
    taken_before = 16'(taken_at_request);
    begun_after = 16'(sequences_begun);
    taken_after = 16'(results_taken);
    count = status[31:16];
    if (!done || error) fail($sformatf("STATUS read gave %08h, reg_err %0d, done %0d", status, error, done));
    if (status[15:0] != {13'b0, status[2], sticky})
      fail($sformatf("STATUS read gave %08h with sticky bits %02b expected", status, sticky));
    if (16'(count - taken_before) > 16'(taken_after - taken_before))
      fail($sformatf("STATUS %08h counts %0d results while %0d to %0d were sent during the read", status, count,
                     taken_before, taken_after));
    if (!status[2] && 16'(count - begun_before) > 16'(begun_after - begun_before))
      fail({$sformatf("STATUS %08h is not busy and counts %0d results, but %0d sequences had begun", status,
                      count, begun_before),
            $sformatf(" and %0d results had been sent when it was requested", taken_before)});
    if (status[2] && count == begun_after)
      fail($sformatf("STATUS %08h is busy, and counts the results of all %0d sequences begun", status, count));
  endtask

  // A burst is two short sequences back to back. Shape 0 ends on a one-group sequence, shape 1 on a
  // query-only one. Its first read is requested read_edge clk_reg edges after an aligning clk_reg edge, and
  // the burst starts shift core cycles after the core edge that follows. The calibrating burst (shift 0,
  // read_edge 1) gives the time from that core edge to the last result beat.
  real burst_length [2];
  int read_edge [2];
  real request_offsets [2][$];  // ns from each request to the last result beat of its burst
  int snapshot_reads = 0;

  task automatic status_burst(input int shape, input bit calibrate, input real target);
    int first;
    int second;
    int shift;
    int edges;
    real aligned;
    real phase;
    real exact;
    real requested [$];
    bit reading;
    if (shape == 0) begin
      append_query_only(first);
      append_uniform_sequence(32, second);
    end else begin
      append_uniform_sequence(32, first);
      append_query_only(second);
    end

    // Each clk_reg edge meets the core clock at another phase, so within a few edges one brings the first
    // request to within a fifth of a core period of the target.
    edges = calibrate ? 1 : read_edge[shape];
    shift = 0;
    for (int tries = 0; tries < 8; tries++) begin
      @(posedge clk_reg);
      aligned = $realtime;
      @(posedge clk);
      phase = $realtime - aligned;
      if (calibrate) break;
      exact = (target - burst_length[shape] + real'(edges) * reg_period_ns - phase) / period_ns;
      shift = $rtoi(exact + 0.5);
      if (exact - real'(shift) <= 0.2 && real'(shift) - exact <= 0.2) break;
    end

    reading = 1'b1;
    fork
      begin
        real request;
        repeat (edges - 1) @(posedge clk_reg);
        while (reading) begin
          read_status_snapshot(request);
          requested.push_back(request);
        end
      end
      begin
        repeat (shift) @(posedge clk);
        start_case(first);
        start_case(second);
        wait_case(first);
        wait_case(second);
        repeat (40) @(posedge clk);
        reading = 1'b0;
      end
    join

    if (calibrate) begin
      burst_length[shape] = result_end_time - aligned - phase;
      read_edge[shape] = $rtoi((burst_length[shape] + period_ns) / reg_period_ns) + 1;
    end
    snapshot_reads += requested.size();
    foreach (requested[i]) request_offsets[shape].push_back(result_end_time - requested[i]);
  endtask

  // widest span of the swept range without a request, and where it starts
  function automatic real widest_gap(input int shape, output real gap_start);
    real sorted [$];
    real range_end;
    real last;
    real widest;
    range_end = real'(SWEEP_CYCLES) * period_ns;
    sorted = request_offsets[shape];
    sorted.sort();
    last = 0.0;
    widest = 0.0;
    gap_start = 0.0;
    foreach (sorted[i]) begin
      if (sorted[i] >= 0.0 && sorted[i] <= range_end) begin
        if (sorted[i] - last > widest) begin
          widest = sorted[i] - last;
          gap_start = last;
        end
        last = sorted[i];
      end
    end
    if (range_end - last > widest) begin
      widest = range_end - last;
      gap_start = last;
    end
    return widest;
  endfunction

  // The window is one core cycle after a result's last beat, so requests are swept over the cycles before
  // that beat until no core period of the range is left without one.
  task automatic run_status_snapshot();
    real gap;
    real gap_start;
    set_traffic(GAPS_NONE, 0, READY_ALWAYS, 0);
    set_uniform_group();
    for (int shape = 0; shape < 2; shape++) begin
      status_burst(shape, 1'b1, 0.0);

      // targets 0.4 core periods apart, then the middle of any gap of a period or more
      for (int step = 0; step <= SWEEP_CYCLES * 5 / 2; step++)
        status_burst(shape, 1'b0, real'(step) * 0.4 * period_ns);
      gap = widest_gap(shape, gap_start);
      for (int retry = 0; retry < 20 && gap >= period_ns; retry++) begin
        status_burst(shape, 1'b0, gap_start + gap / 2.0);
        gap = widest_gap(shape, gap_start);
      end
      if (gap >= period_ns)
        fail($sformatf("no STATUS read was requested between %0.3f and %0.3f ns before the end of a shape %0d burst",
                       gap_start, gap_start + gap, shape));
      $display("burst shape %0d: %0.3f ns from the first core edge to the last result beat, widest gap %0.3f ns",
               shape, burst_length[shape], gap);
    end
    $display("%0d STATUS reads, one in every core period of the %0d cycles before the end of each burst",
             snapshot_reads, SWEEP_CYCLES);
    check_status_idle();
  endtask

  // FINISH
  task automatic finish_run();
    set_traffic(GAPS_NONE, 0, READY_ALWAYS, 0);
    repeat (300) @(posedge clk);
    if (out_next != out_end) fail($sformatf("%0d result beats still missing", out_end - out_next));
    if (beats_checked == 0) fail("no result beat was checked");
    $display("%0d input beats accepted, %0d result beats checked, %0d cycles", beats_accepted, beats_checked, cycle);
    $display("%0d input gap cycles, %0d cycles with an input beat refused, %0d result stall cycles", gap_cycles,
             refused_cycles, stall_cycles);
    $display("register-domain reads and writes acknowledged within %0d clk_reg edges", slowest_local_ack);
    $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  longint activity_cycle = 0;

  always @(posedge clk) begin
    if (s_axis_kv_tvalid && s_axis_kv_tready || m_axis_out_tvalid && m_axis_out_tready || reg_req && reg_ack)
      activity_cycle = cycle;
    if (checking && cycle - activity_cycle > STALL_LIMIT)
      fail($sformatf("watchdog: no beat or register transfer moved for %0d cycles", STALL_LIMIT));
  end

  initial begin : watchdog
    #(4.0e6);
    fail("watchdog: the run did not finish within 4 ms");
  end

  // MAIN
  initial begin : main
    int seed;
    real release_skew;
    seed = plusarg_seed();
    period_ns = plusarg_period();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_folder));
    stream_random = 64'(seed) * 64'd1_000_003 + 64'd1;
    ready_random = 64'(seed) * 64'd1_000_033 + 64'd2;
    test_random = 64'(seed) * 64'd1_000_037 + 64'd3;
    reset_least_ns = 20.0 * period_ns > 4.0 * reg_period_ns ? 20.0 * period_ns : 4.0 * reg_period_ns;
    $display("test %s, seed %0d, clk %0.3f ns, clk_reg %0.3f ns, least reset %0.3f ns", test_name, seed, period_ns,
             reg_period_ns, reset_least_ns);

    // Power-up reset. It falls just after time zero, since an asynchronous clear acts on an edge in simulation
    // and a start state of all ones would otherwise hold until the first clock edge.
    #0.001;
    set_core_reset(1'b0);
    set_register_reset(1'b0);
    fork
      begin
        repeat (2) @(posedge clk);
        @(posedge clk_reg);
        watch_resets = 1'b1;
      end
    join_none
    if (test_name == "reset_both") begin
      #(reset_least_ns);
      set_core_reset(1'b1);
      set_register_reset(1'b1);
    end else begin
      release_skew = real'(below(test_random, 8000)) / 1000.0;
      #(40.0 * period_ns);
      set_register_reset(1'b1);
      #(release_skew);
      set_core_reset(1'b1);
    end
    checking = 1'b1;
    read_ctrl_after_core_reset();
    reg_read(ADDRESS_ID, ID_VALUE);
    reg_read(ADDRESS_STATUS, 32'h0);
    reg_read(ADDRESS_SCRATCH, 32'h0);

    case (test_name)
      "workload": run_workload();
      "recent": begin
        set_traffic(GAPS_RANDOM, 20, READY_RANDOM, 30);
        play_and_check("recent", 2'b00);
      end
      "mixed": begin
        set_traffic(GAPS_BURSTS, 10, READY_BURSTS, 25);
        play_and_check("mixed", 2'b00);
        set_traffic(GAPS_NONE, 0, READY_HOLD, 40);
        play_and_check("mixed", 2'b00);
        pile_up();
      end
      "malformed": begin
        set_traffic(GAPS_RANDOM, 15, READY_RANDOM, 25);
        play_and_check("malformed", 2'b01);
      end
      "extremes": begin
        set_traffic(GAPS_RANDOM, 10, READY_RANDOM, 20);
        play_and_check("extremes", 2'b10);
        play_and_check("large_cancel", 2'b00);
      end
      "random": begin
        for (int k = 0; k < 3; k++) begin
          random_traffic();
          play_and_check($sformatf("random_%0d", k), 2'b00);
        end
      end
      "coverage": begin
        set_traffic(GAPS_RANDOM, 10, READY_RANDOM, 20);
        play_and_check("coverage", 2'b00);
      end
      "accuracy": begin
        run_negligible_token();
        run_status_snapshot();
        run_long_sequences();
      end
      "long_sequences": run_long_sequences();
      "negligible_token": run_negligible_token();
      "status_snapshot": run_status_snapshot();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_register": run_reset_register();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
