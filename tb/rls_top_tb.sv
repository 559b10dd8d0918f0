// ============================================================================
// rls_top_tb.sv : self-checking testbench of the RLS predictor top
// ============================================================================

`timescale 1ns/1ps

module rls_top_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int States         = 128;
  localparam int MaxBeats       = 16384;
  localparam int MaxResults     = 8192;
  localparam int MaxRounds      = 64;
  localparam int CoreResetMin   = 16;
  localparam int SrsResetMin    = 16;
  localparam int SweepHold      = 64;
  localparam int ReopenLimit    = 400;
  localparam int IdleLimit      = 8000;
  localparam int QuietCycles    = 1500;
  localparam int FillBlocked    = 1000;
  localparam int OutputEntries  = 64;
  localparam int ErrorLimit     = 12;
  localparam int OwnTags        = 62;
  localparam int MaxWindows     = 4;

  // Distance of the predictions from floating-point RLS (numerics, section 6)
  localparam real TrackRmsLsb    = 16.0;
  localparam real TrackPeakLsb   = 256.0;
  localparam real TrackExcessDb  = 0.1;
  localparam real ActiveExcessDb = 3.0;

  // pred_tvalid is cleared through the output unit's two-flop synchronizer of
  // core_rst_n, so it may still be high at the first two core_clk edges with
  // core_rst_n low.
  localparam int ValidGraceCore = 2;

  // The SRS sender decides each transfer from srs_tready as it stands this
  // long before the rising edge, its part of the port's budget.
  localparam real SenderSetupNs  = 0.560;

  // In the edge run core_rst_n falls this long before the edge that offers
  // the data beat of the second packet.
  localparam real EdgeCutNs      = 0.300;
  localparam int  EdgePackets    = 4;

  // srs_tready may still be high at this many rising edges of srs_clk after
  // each reset falls, counting the edges whose falling edge before saw the
  // reset low. srs_tready comes from srs_clk flops only: srs_rst_n clears
  // them at its first edge, and core_rst_n reaches them through a two-flop
  // synchronizer (interface, section 6).
  localparam int ReadyGraceSrs  = 1;
  localparam int ReadyGraceCore = 2;

  // An ingest reset can flush the beats still held in the 8-beat ingest FIFO
  // and its pipeline, so only requests that ended within this many beats of
  // it may go unanswered.
  localparam int FlushWindow    = 10;

  localparam logic [15:0] Marker   = 16'hA5C3;
  localparam logic [15:0] NearMark = 16'hA5C2;
  localparam logic [5:0]  JunkTag  = 6'd63;
  localparam logic [5:0]  CutTag   = 6'd62;

  localparam logic [3:0] Sample       = 4'd0;
  localparam logic [3:0] SetLambda    = 4'd1;
  localparam logic [3:0] SetThreshold = 4'd2;
  localparam logic [3:0] ResetMatrix  = 4'd3;
  localparam logic [3:0] ReadConfig   = 4'd4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk;
  logic         srs_clk;
  logic         core_rst_n;
  logic         srs_rst_n;
  logic [127:0] srs_tdata;
  logic         srs_tvalid;
  logic         srs_tlast;
  logic         srs_tready;
  logic [127:0] pred_tdata;
  logic         pred_tvalid;
  logic         pred_tlast;
  logic         pred_tready;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rls_top dut (
    .core_clk    (core_clk),
    .srs_clk     (srs_clk),
    .core_rst_n  (core_rst_n),
    .srs_rst_n   (srs_rst_n),
    .srs_tdata   (srs_tdata),
    .srs_tvalid  (srs_tvalid),
    .srs_tlast   (srs_tlast),
    .srs_tready  (srs_tready),
    .pred_tdata  (pred_tdata),
    .pred_tvalid (pred_tvalid),
    .pred_tlast  (pred_tlast),
    .pred_tready (pred_tready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  string case_name;
  string after_name;
  string reset_kind;
  string start_kind;
  string revision;
  string order_name;
  int    stall;
  int    seed;
  int    start_seed;
  int    reset_count;
  real   period_ns;
  real   srs_period_ns;

  // ==========================================================================
  // Case contents
  // ==========================================================================

  logic [128:0] in_beats  [MaxBeats];
  logic [255:0] exp_pkts  [MaxResults];
  logic [3:0]   exp_mask  [MaxResults];
  logic [31:0]  counts    [2];
  logic [639:0] predicted [MaxResults];
  logic [39:0]  windows   [MaxWindows];
  int           next_same [MaxResults];
  int           first_of  [States];
  int           beat_count;
  int           result_count;
  bit           tracking;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {MatchCase, MatchOwn} match_t;
  typedef enum int {ReadyAlways, ReadyRandom, ReadyHold} ready_t;
  typedef enum logic [1:0] {FromCase, FromOwn, NoResult} origin_t;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
    origin_t      origin;
  } beat_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [5:0]  tag;
    logic [15:0] snr;
    logic        may_lose;
    longint      seq;
  } own_t;

  // shared
  longint  core_cycle;
  longint  last_progress;
  int      errors;
  bit      failed;
  bit      checks_on;
  match_t  match_mode;
  int      drop_offset;
  int      expected_drop;
  bit      expect_defaults;

  // stream in
  beat_t        tx_q [$];
  bit           sender_live;
  bit           presenting;
  bit           in_packet;
  logic [127:0] packet_head;
  origin_t      packet_origin;
  int           packet_epoch;
  int           epoch;
  longint       beats_sent;
  int           beats_taken;
  int           headers_taken;
  int           given_up;
  int           packets_cut;
  bit           own_gen;
  int           own_tag [States];
  int           gap_left;

  // stream out
  ready_t       ready_mode;
  bit           rx_armed;
  bit           have_header;
  logic [127:0] header_beat;
  bit           hold_check;
  logic [128:0] hold_value;
  int           ready_low_left;
  longint       last_result;

  // case matching
  int     expect_ptr  [States];
  int     req_count   [States];
  int     res_count   [States];
  int     case_received;
  int     sample_index [States];
  longint round_last   [MaxRounds];
  int     round_states [MaxRounds];

  // request order of a case's SAMPLEs
  logic [128:0] ordered    [MaxBeats];
  int           start_of   [MaxRounds][States];
  int           round_size [MaxRounds];
  longint       first_request;

  // own traffic matching
  own_t   own_q [States][$];
  int     own_received;
  int     own_sent;

  // revision rules, judged on the headers alone
  int     skipped;
  int     flagged;

  // distance from floating-point RLS, per measuring window
  int     window_count  [MaxWindows];
  real    window_square [MaxWindows];
  real    window_peak   [MaxWindows];
  real    window_fixed  [MaxWindows];
  real    window_float  [MaxWindows];

  // reset monitors
  int     core_low_edges;
  bit     srs_low_before;
  bit     core_low_before;
  int     srs_low_srs_edges;
  int     core_low_srs_edges;
  longint since_core_release;
  bit     sender_ready;
  real    srs_rise_time;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int rand_range(int low, int high);
    int span;
    span = high - low + 1;
    return low + int'($unsigned($random(seed)) % span);
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = $random(seed);
    return word;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (test %s, case %s, core cycle %0d, beats sent %0d)",
             reason, test_name, case_name, core_cycle, beats_sent);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  task automatic note_error();
    errors++;
    if (errors >= ErrorLimit)
      fail($sformatf("%0d errors", errors));
  endtask

  function automatic void show_packet(input string label, input logic [127:0] header, input logic [127:0] data);
    $display("  %-8s type %0d len %0d tag %0d state %0d snr %h flags %b marker %h data %h",
             label, header[111:108], header[107:104], header[103:98], header[6:0], header[31:16],
             header[34:32], header[127:112], data);
  endfunction

  function automatic logic [127:0] make_header(input logic [3:0] kind, input logic [5:0] tag,
                                               input logic [15:0] value, input logic [6:0] state);
    logic [127:0] header;
    header          = '0;
    header[127:112] = Marker;
    header[111:108] = kind;
    header[107:104] = (kind == Sample) ? 4'd2 : 4'd1;
    header[103:98]  = tag;
    header[31:16]   = value;
    header[6:0]     = state;
    return header;
  endfunction

  // A junk beat on the ingest port is a complete, valid configuration read,
  // so that a beat taken while the port is in reset shows as an extra result.
  function automatic logic [127:0] junk_beat();
    return make_header(ReadConfig, JunkTag, 16'h0000, 7'($random(seed)));
  endfunction

  // Revision A reads NAME.out.hex, revisions B and C NAME.b.out.hex and
  // NAME.c.out.hex.
  function automatic string out_suffix();
    return (revision == "a") ? "" : {".", revision};
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case(input string name);
    string base;
    int    state;
    int    last_of [States];

    base = {"tests/cases/top_", name};

    counts[0] = 0;
    counts[1] = 0;
    $readmemh({base, ".count.hex"}, counts);
    beat_count   = int'(counts[0]);
    result_count = int'(counts[1]);
    if (beat_count < 1 || beat_count > MaxBeats)
      fail($sformatf("%s.count.hex gives %0d beats, the bench takes 1 to %0d", base, beat_count, MaxBeats));
    if (result_count < 1 || result_count > MaxResults)
      fail($sformatf("%s.count.hex gives %0d results, the bench takes 1 to %0d", base, result_count, MaxResults));

    // an all-ones last word shows a missing or short file
    in_beats[beat_count - 1]   = '1;
    exp_pkts[result_count - 1] = '1;
    exp_mask[result_count - 1] = '1;
    $readmemh({base, ".in.hex"}, in_beats, 0, beat_count - 1);
    $readmemh({base, out_suffix(), ".out.hex"}, exp_pkts, 0, result_count - 1);
    $readmemh({base, ".mask.hex"}, exp_mask, 0, result_count - 1);
    if (in_beats[beat_count - 1] == '1 || exp_pkts[result_count - 1] == '1 || exp_mask[result_count - 1] == '1)
      fail({"missing or short vector files ", base, ".*.hex"});

    // floating-point predictions and measuring windows
    if (tracking) begin
      predicted[result_count - 1] = '1;
      $readmemh({base, ".float.hex"}, predicted, 0, result_count - 1);
      if (predicted[result_count - 1] == '1)
        fail({"missing or short prediction file ", base, ".float.hex"});
      for (int w = 0; w < MaxWindows; w++)
        windows[w] = '0;
      $readmemh({base, ".window.hex"}, windows);
      if (windows[0][31:16] == '0)
        fail({"no measuring window in ", base, ".window.hex"});
    end

    // per-state chains of expected results
    for (int s = 0; s < States; s++) begin
      first_of[s] = -1;
      last_of[s]  = -1;
    end
    for (int i = 0; i < result_count; i++) begin
      state        = int'(exp_pkts[i][6:0]);
      next_same[i] = -1;
      if (exp_pkts[i][127:112] != Marker)
        fail($sformatf("expected result %0d of the case has no marker", i));
      if (last_of[state] < 0)
        first_of[state] = i;
      else
        next_same[last_of[state]] = i;
      last_of[state] = i;
    end
  endtask

  // ==========================================================================
  // Result checks
  // ==========================================================================

  // A prediction is written back unless it is below its threshold, and only
  // revision C sets the saturation flag.
  task automatic check_revision_rules(input logic [127:0] header, input logic [127:0] data);
    if (header[111:108] != 4'd8)
      return;
    if (header[33] == header[32]) begin
      $display("RULE updated %0d with below_threshold %0d at core cycle %0d", header[33], header[32], core_cycle);
      show_packet("got", header, data);
      note_error();
    end
    if (header[34] && revision != "c") begin
      $display("RULE saturation flag set in revision %s at core cycle %0d", revision, core_cycle);
      show_packet("got", header, data);
      note_error();
    end
    if (!header[33])
      skipped++;
    if (header[34])
      flagged++;
  endtask

  function automatic int part(input logic [127:0] word, input int index);
    logic signed [15:0] value;
    value = word[16*index +: 16];
    return int'(value);
  endfunction

  // Part 2j of a prediction is the real part of coefficient j, part 2j+1
  // its imaginary part.
  task automatic measure(input int index, input int number, input logic [127:0] data);
    logic [639:0] line;
    real          fixed;
    real          reference;
    real          target;
    real          deviation;

    line = predicted[index];
    for (int w = 0; w < MaxWindows; w++) begin
      if (windows[w][31:16] == '0 || number < int'(windows[w][15:0]) || number >= int'(windows[w][31:16]))
        continue;
      window_count[w]++;
      for (int p = 0; p < 8; p++) begin
        fixed     = real'(part(data, p));
        // saturated to the range of a prediction part, as numerics section 6
        // compares them
        reference = $bitstoreal(line[128 + 64*p +: 64]);
        if (reference > 32767.0)
          reference = 32767.0;
        if (reference < -32768.0)
          reference = -32768.0;
        target    = real'(part(line[127:0], p));
        deviation = fixed - reference;
        window_square[w] += deviation * deviation;
        if (deviation > window_peak[w])
          window_peak[w] = deviation;
        if (-deviation > window_peak[w])
          window_peak[w] = -deviation;
        if (windows[w][32 + p / 2]) begin
          window_fixed[w] += (target - fixed) * (target - fixed);
          window_float[w] += (target - reference) * (target - reference);
        end
      end
    end
  endtask

  task automatic check_case_result(input logic [127:0] header, input logic [127:0] data);
    int           state;
    int           index;
    int           round;
    int           dropped;
    logic [127:0] want_header;
    logic [127:0] want_data;
    bit           full;

    state = int'(header[6:0]);
    index = expect_ptr[state];
    if (index < 0) begin
      $display("MISMATCH unrequested or extra result at core cycle %0d", core_cycle);
      show_packet("got", header, data);
      note_error();
      return;
    end
    if (res_count[state] >= req_count[state]) begin
      $display("MISMATCH result %0d arrived before its request was sent (core cycle %0d)", index, core_cycle);
      show_packet("got", header, data);
      note_error();
    end
    res_count[state]++;
    expect_ptr[state] = next_same[index];
    case_received++;
    if (revision != "a")
      check_revision_rules(header, data);

    want_header = exp_pkts[index][127:0];
    want_data   = exp_pkts[index][255:128];
    full        = exp_mask[index][0];
    if (drop_offset != 0 && want_header[111:108] >= 4'd9 && want_header[111:108] <= 4'd12) begin
      dropped = int'(want_data[111:96]) + drop_offset;
      want_data[111:96] = (dropped > 65535) ? 16'hFFFF : 16'(dropped);
    end
    if (header !== want_header || (full && data !== want_data)) begin
      $display("MISMATCH result %0d (state %0d, %s) at core cycle %0d", index, state,
               full ? "header and data" : "header only", core_cycle);
      show_packet("expected", want_header, want_data);
      show_packet("got", header, data);
      note_error();
    end

    // rounds of predictions for the refresh figure
    if (header[111:108] == 4'd8) begin
      round = sample_index[state];
      sample_index[state]++;
      if (tracking)
        measure(index, round, data);
      if (round < MaxRounds) begin
        round_states[round]++;
        if (core_cycle > round_last[round])
          round_last[round] = core_cycle;
      end
    end
  endtask

  task automatic check_own_result(input logic [127:0] header, input logic [127:0] data);
    int   state;
    int   found;
    bit   config_result;
    own_t entry;

    state = int'(header[6:0]);
    found = -1;
    for (int k = 0; k < own_q[state].size(); k++) begin
      entry = own_q[state][k];
      if (header[111:108] == entry.kind + 4'd8 && header[103:98] == entry.tag &&
          header[31:16] == entry.snr) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      $display("MISMATCH unrequested or repeated result at core cycle %0d (%0d requests of the state open)",
               core_cycle, own_q[state].size());
      show_packet("got", header, data);
      note_error();
      return;
    end
    for (int k = 0; k < found; k++) begin
      if (!own_q[state][k].may_lose) begin
        $display("MISMATCH request of state %0d with tag %0d has no result, a later one has", state,
                 own_q[state][k].tag);
        note_error();
      end
    end
    for (int k = 0; k <= found; k++)
      void'(own_q[state].pop_front());
    own_received++;
    if (revision != "a")
      check_revision_rules(header, data);

    config_result = header[111:108] != 4'd8;
    if (header[127:112] != Marker || header[107:104] != 4'd2 || header[97:35] != '0 || header[15:7] != '0) begin
      $display("MISMATCH result header fields at core cycle %0d", core_cycle);
      show_packet("got", header, data);
      note_error();
    end
    if (config_result && (header[34:32] != '0 || data[127:112] != '0)) begin
      $display("MISMATCH configuration result with flags or upper data bits set at core cycle %0d", core_cycle);
      show_packet("got", header, data);
      note_error();
    end
    if (config_result && data[111:96] != 16'(expected_drop)) begin
      $display("MISMATCH drop count %0d, expected %0d, at core cycle %0d", data[111:96], expected_drop, core_cycle);
      show_packet("got", header, data);
      note_error();
    end
    if (header[111:108] == 4'd12 && expect_defaults &&
        data[95:0] != {16'd0, 1'b0, 5'd0, 5'b11100, 5'd0, 8'd8, 16'd0, 8'd0, 16'd16718, 16'd32113}) begin
      $display("MISMATCH configuration of state %0d is not the post-reset one at core cycle %0d", state, core_cycle);
      show_packet("got", header, data);
      note_error();
    end
  endtask

  // ==========================================================================
  // Own traffic
  // ==========================================================================

  task automatic push_own(input logic [3:0] kind, input int state, input origin_t origin);
    logic [15:0]  value;
    logic [127:0] header;
    logic [5:0]   tag;

    case (kind)
      Sample:       value = 16'($random(seed));
      SetLambda:    value = 16'(rand_range(16384, 32768));
      SetThreshold: value = 16'($random(seed));
      default:      value = 16'h0000;
    endcase
    tag = 6'(own_tag[state]);
    own_tag[state] = (own_tag[state] + 1) % OwnTags;
    header = make_header(kind, tag, value, 7'(state));
    tx_q.push_back('{last: kind != Sample, data: header, origin: origin});
    if (kind == Sample)
      tx_q.push_back('{last: 1'b1, data: random_word(), origin: origin});
  endtask

  task automatic push_random_own();
    int         pick;
    logic [3:0] kind;
    pick = rand_range(0, 99);
    if (pick < 70)
      kind = Sample;
    else if (pick < 80)
      kind = ReadConfig;
    else if (pick < 88)
      kind = SetThreshold;
    else if (pick < 94)
      kind = SetLambda;
    else
      kind = ResetMatrix;
    push_own(kind, rand_range(0, States - 1), FromOwn);
  endtask

  function automatic int own_open();
    int total;
    total = 0;
    for (int s = 0; s < States; s++)
      total += own_q[s].size();
    return total;
  endfunction

  function automatic int own_firm();
    int total;
    total = 0;
    for (int s = 0; s < States; s++)
      for (int k = 0; k < own_q[s].size(); k++)
        if (!own_q[s][k].may_lose)
          total++;
    return total;
  endfunction

  // ==========================================================================
  // Ingest stream
  // ==========================================================================

  task automatic accept_beat();
    beat_t beat;
    own_t  entry;

    beat = tx_q.pop_front();
    presenting = 1'b0;
    beats_sent++;
    last_progress = core_cycle;
    beats_taken++;
    if (!in_packet) begin
      packet_head   = beat.data;
      packet_origin = beat.origin;
      packet_epoch  = epoch;
    end
    in_packet = !beat.last;
    if (beat.last) begin
      if (packet_origin == FromCase)
        req_count[packet_head[6:0]]++;
      if (packet_origin == FromCase && first_request < 0)
        first_request = core_cycle;
      if (packet_origin == FromOwn && packet_epoch == epoch) begin
        entry.kind     = packet_head[111:108];
        entry.tag      = packet_head[103:98];
        entry.snr      = (packet_head[111:108] == Sample) ? packet_head[31:16] : 16'h0000;
        entry.may_lose = 1'b0;
        entry.seq      = beats_sent;
        own_q[packet_head[6:0]].push_back(entry);
        own_sent++;
      end
    end
  endtask

  function automatic bit take_gap();
    if (stall == 0)
      return 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    if (rand_range(0, 99) < 3)
      gap_left = rand_range(1, 12);
    return rand_range(0, 3) == 0;
  endfunction

  // Valid stays up with the same beat until it is taken, as the stream
  // protocol requires of the sender.
  task automatic srs_drive();
    if (!srs_rst_n || !sender_live) begin
      presenting = 1'b0;
      srs_tvalid = 1'($random(seed));
      srs_tdata  = junk_beat();
      srs_tlast  = 1'b1;
      return;
    end
    if (presenting)
      return;
    if (own_gen && tx_q.size() < 6)
      push_random_own();
    if (tx_q.size() > 0 && !take_gap()) begin
      srs_tvalid = 1'b1;
      srs_tdata  = tx_q[0].data;
      srs_tlast  = tx_q[0].last;
      presenting = 1'b1;
    end else begin
      srs_tvalid = 1'b0;
      srs_tdata  = random_word();
      srs_tlast  = 1'($random(seed));
    end
  endtask

  // srs_tready must be 0 while either reset is low. Each rising edge is
  // judged by the srs_tready that the sender sampled for it, against the
  // reset levels at the falling edge before it, so a reset that falls close
  // to the rising edge is not raced. The grace counts the edges after each
  // reset falls at which srs_tready may still be high.
  task automatic srs_monitor();
    srs_low_srs_edges  = srs_low_before ? srs_low_srs_edges + 1 : 0;
    core_low_srs_edges = core_low_before ? core_low_srs_edges + 1 : 0;
    if (!checks_on || !sender_ready)
      return;
    if (srs_low_srs_edges > ReadyGraceSrs)
      fail($sformatf("srs_tready high at srs_clk edge %0d with srs_rst_n low", srs_low_srs_edges));
    if (core_low_srs_edges > ReadyGraceCore)
      fail($sformatf("srs_tready high at srs_clk edge %0d with core_rst_n low", core_low_srs_edges));
    if (core_rst_n && since_core_release < SweepHold)
      fail($sformatf("srs_tready high %0d core cycles after the core reset, before the sweep can end",
                     since_core_release));
  endtask

  // srs_tready is timed to srs_clk like every signal of the stream, so it
  // may change only at a rising edge.
  always @(posedge srs_clk)
    srs_rise_time = $realtime;

  always @(srs_tready) begin
    if (checks_on && $realtime > 0.0 && $realtime != srs_rise_time) begin
      $display("MISMATCH srs_tready went to %b at %0.3f ns, %0.3f ns after a rising edge of srs_clk",
               srs_tready, $realtime, $realtime - srs_rise_time);
      note_error();
    end
  end

  // The sender samples srs_tready SenderSetupNs before each rising edge and
  // transfers the offered beat at the edge if it was high.
  initial begin : ingest_stream
    forever begin
      @(posedge srs_clk);
      srs_monitor();
      if (srs_rst_n && sender_live && presenting && srs_tvalid && sender_ready)
        accept_beat();
      @(negedge srs_clk);
      srs_low_before  = !srs_rst_n;
      core_low_before = !core_rst_n;
      srs_drive();
      if (srs_period_ns / 2.0 > SenderSetupNs)
        #(srs_period_ns / 2.0 - SenderSetupNs);
      sender_ready = srs_tready;
    end
  end

  // ==========================================================================
  // Prediction stream
  // ==========================================================================

  task automatic accept_result_beat();
    last_progress = core_cycle;
    last_result   = core_cycle;
    if (!have_header) begin
      if (pred_tlast) begin
        $display("MISMATCH result beat with pred_tlast where a header beat belongs (core cycle %0d)", core_cycle);
        note_error();
        return;
      end
      header_beat = pred_tdata;
      have_header = 1'b1;
      headers_taken++;
      return;
    end
    have_header = 1'b0;
    if (!pred_tlast) begin
      $display("MISMATCH result data beat without pred_tlast (core cycle %0d)", core_cycle);
      note_error();
    end
    if (match_mode == MatchCase)
      check_case_result(header_beat, pred_tdata);
    else
      check_own_result(header_beat, pred_tdata);
  endtask

  task automatic core_monitor();
    if (!core_rst_n) begin
      core_low_edges++;
      since_core_release = 0;
    end else begin
      core_low_edges = 0;
      since_core_release++;
    end
    if (checks_on && core_low_edges > ValidGraceCore && pred_tvalid)
      fail("pred_tvalid high while core_rst_n is low");

    // a waiting beat stays on the bus unchanged
    if (hold_check && core_rst_n && checks_on && rx_armed &&
        (!pred_tvalid || {pred_tlast, pred_tdata} !== hold_value)) begin
      $display("MISMATCH prediction beat withdrawn or changed before it was taken (core cycle %0d)", core_cycle);
      note_error();
    end
    hold_check = core_rst_n && pred_tvalid && !pred_tready;
    hold_value = {pred_tlast, pred_tdata};
  endtask

  // The receiver shares core_rst_n, so its ready is junk during that reset.
  task automatic core_drive();
    if (!core_rst_n) begin
      pred_tready = 1'($random(seed));
      return;
    end
    case (ready_mode)
      ReadyHold:
        pred_tready = 1'b0;
      ReadyRandom: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          pred_tready = 1'b0;
        end else begin
          if (rand_range(0, 299) == 0)
            ready_low_left = rand_range(50, 400);
          pred_tready = rand_range(0, 3) != 0;
        end
      end
      default:
        pred_tready = 1'b1;
    endcase
  endtask

  initial begin : prediction_stream
    forever begin
      @(posedge core_clk);
      core_cycle++;
      core_monitor();
      if (rx_armed && core_rst_n && pred_tvalid && pred_tready)
        accept_result_beat();
      @(negedge core_clk);
      core_drive();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every request not answered when the core reset ends is lost, and a
  // result packet cut after its header is discarded.
  task automatic end_core_reset();
    core_rst_n  = 1'b1;
    ready_mode  = ReadyAlways;
    pred_tready = 1'b1;
    epoch++;
    if (have_header)
      packets_cut++;
    have_header = 1'b0;
    hold_check  = 1'b0;
    rx_armed    = 1'b1;
    expected_drop = 0;
    for (int s = 0; s < States; s++)
      own_q[s].delete();
  endtask

  // The sender shares srs_rst_n: it abandons the open packet and starts again
  // at a packet boundary. Requests that ended within the flush window of the
  // ingest FIFO may be lost.
  task automatic start_srs_reset();
    own_t entry;
    srs_rst_n  = 1'b0;
    epoch++;
    presenting = 1'b0;
    if (in_packet) begin
      while (tx_q.size() > 0) begin
        if (tx_q[0].last) begin
          void'(tx_q.pop_front());
          break;
        end
        void'(tx_q.pop_front());
      end
    end
    in_packet = 1'b0;
    for (int s = 0; s < States; s++)
      for (int k = 0; k < own_q[s].size(); k++)
        if (own_q[s][k].seq > beats_sent - FlushWindow) begin
          entry = own_q[s][k];
          entry.may_lose = 1'b1;
          own_q[s][k] = entry;
        end
  endtask

  // The first beat is offered in the first cycle after the release.
  task automatic end_srs_reset();
    srs_rst_n = 1'b1;
    srs_drive();
  endtask

  task automatic reset_core(input int cycles);
    core_rst_n = 1'b0;
    #(cycles * period_ns);
    end_core_reset();
  endtask

  task automatic reset_srs(input int cycles);
    start_srs_reset();
    #(cycles * srs_period_ns);
    end_srs_reset();
  endtask

  // Both resets overlap: srs_rst_n falls srs_delay after core_rst_n, and each
  // rises after its own length. Sequenced in time order without fork.
  task automatic reset_both(input int core_length, input int srs_length, input real srs_delay);
    real core_end;
    real srs_end;

    core_end = core_length * period_ns;
    srs_end  = srs_delay + srs_length * srs_period_ns;
    core_rst_n = 1'b0;
    #(srs_delay);
    start_srs_reset();
    if (core_end <= srs_end) begin
      #(core_end - srs_delay);
      end_core_reset();
      #(srs_end - core_end);
      end_srs_reset();
    end
    else begin
      #(srs_end - srs_delay);
      end_srs_reset();
      #(core_end - srs_end);
      end_core_reset();
    end
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic check_progress(input string what);
    if (core_cycle - last_progress > longint'(IdleLimit))
      fail($sformatf("no stream progress for %0d core cycles while %s (%0d beats queued, %0d own requests open, case results %0d of %0d)",
                     IdleLimit, what, tx_q.size(), own_open(), case_received, result_count));
  endtask

  task automatic wait_sent(input string what);
    last_progress = core_cycle;
    while (tx_q.size() > 0 || presenting) begin
      @(posedge core_clk);
      check_progress(what);
    end
  endtask

  task automatic wait_reopen();
    int waited;
    waited = 0;
    while (!(srs_tready && srs_rst_n && core_rst_n)) begin
      @(posedge srs_clk);
      waited++;
      if (real'(waited) * srs_period_ns > real'(ReopenLimit) * period_ns)
        fail($sformatf("srs_tready still low %0d core cycles after the resets ended", ReopenLimit));
    end
  endtask

  // Open requests that may have been flushed are given up after a quiet
  // period, because no result can be pending once every slice is idle.
  task automatic drain_own();
    own_gen    = 1'b0;
    ready_mode = ReadyAlways;
    wait_sent("draining own requests");
    last_result = core_cycle;
    while (own_open() > 0) begin
      @(posedge core_clk);
      if (core_cycle - last_result > longint'(QuietCycles)) begin
        if (own_firm() > 0) begin
          for (int s = 0; s < States; s++)
            for (int k = 0; k < own_q[s].size(); k++)
              if (!own_q[s][k].may_lose)
                $display("MISMATCH request of state %0d type %0d tag %0d was never answered",
                         s, own_q[s][k].kind, own_q[s][k].tag);
          fail("requests lost");
        end
        given_up += own_open();
        for (int s = 0; s < States; s++)
          own_q[s].delete();
      end
    end
    core_cycles(100);
    if (errors > 0)
      fail($sformatf("%0d errors in own traffic", errors));
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic report_refresh();
    int     rounds;
    int     first;
    longint largest;
    longint gap;

    rounds = 0;
    while (rounds < MaxRounds && round_states[rounds] == States)
      rounds++;
    first = (rounds >= 5) ? 2 : 1;
    if (rounds - first < 3)
      fail($sformatf("%0d complete rounds of %0d states, too few for the refresh figure", rounds, States));
    largest = 0;
    for (int r = first; r < rounds; r++) begin
      gap = round_last[r] - round_last[r - 1];
      $display("round %0d: last prediction at core cycle %0d, %0d cycles after round %0d", r, round_last[r], gap, r - 1);
      if (gap > largest)
        largest = gap;
    end
    $display("FIGURE refresh_cycles %0d", largest);
  endtask

  // Round r holds the r-th SAMPLE of every state in the case. The rounds keep
  // their sequence and each state its own, so the expected results still hold.
  task automatic order_samples();
    int seen [States];
    int order [States];
    int rounds;
    int round;
    int state;
    int count;
    int pick;
    int held;
    int next;
    string line;

    for (int s = 0; s < States; s++)
      seen[s] = 0;
    for (int r = 0; r < MaxRounds; r++) begin
      round_size[r] = 0;
      for (int s = 0; s < States; s++)
        start_of[r][s] = -1;
    end

    // rounds of the case
    rounds = 0;
    for (int i = 0; i < beat_count; i += 2) begin
      if (in_beats[i][127:112] != Marker || in_beats[i][111:108] != Sample || in_beats[i][128] ||
          i + 1 >= beat_count || !in_beats[i + 1][128])
        fail($sformatf("+order takes a case of SAMPLE packets only, beat %0d is not one", i));
      state = int'(in_beats[i][6:0]);
      round = seen[state];
      seen[state]++;
      if (round >= MaxRounds)
        fail($sformatf("state %0d has more than %0d SAMPLEs", state, MaxRounds));
      start_of[round][state] = i;
      if (round >= rounds)
        rounds = round + 1;
    end

    // states of each round in the chosen order
    next = 0;
    for (int r = 0; r < rounds; r++) begin
      count = 0;
      case (order_name)
        "ascending", "random":
          for (int s = 0; s < States; s++)
            if (start_of[r][s] >= 0) begin
              order[count] = s;
              count++;
            end
        "slice":
          for (int k = 0; k < States; k++) begin
            state = 4 * (k % 32) + k / 32;
            if (start_of[r][state] >= 0) begin
              order[count] = state;
              count++;
            end
          end
        default:
          fail({"unknown order ", order_name, ", expected ascending, random or slice"});
      endcase
      if (order_name == "random")
        for (int k = count - 1; k > 0; k--) begin
          pick        = rand_range(0, k);
          held        = order[k];
          order[k]    = order[pick];
          order[pick] = held;
        end
      round_size[r] = count;
      if (count > 1) begin
        line = "";
        for (int k = 0; k < count && k < 8; k++)
          line = {line, $sformatf(" %0d", order[k])};
        $display("order %s: round %0d of %0d states starts with states%s", order_name, r, count, line);
      end
      for (int k = 0; k < count; k++) begin
        ordered[next]     = in_beats[start_of[r][order[k]]];
        ordered[next + 1] = in_beats[start_of[r][order[k]] + 1];
        next += 2;
      end
    end
    for (int i = 0; i < beat_count; i++)
      in_beats[i] = ordered[i];
  endtask

  // Round 0 enters an idle block and is counted from the cycle in which the
  // last beat of its first request is taken. Steady rounds are counted as for
  // the refresh figure, and a round of one state gives the cycles per
  // operation.
  task automatic report_order();
    int     rounds;
    int     first;
    longint gap;
    longint fastest;
    longint slowest;
    string  noun;

    rounds = 0;
    while (rounds < MaxRounds && round_size[rounds] > 0 && round_states[rounds] == round_size[rounds])
      rounds++;
    first = (rounds >= 5) ? 2 : 1;
    if (rounds - first < 3)
      fail($sformatf("%0d complete rounds, too few for the order figures", rounds));
    $display("order %s, seed %0d: round 0 ends %0d cycles after its first request at core cycle %0d",
             order_name, start_seed, round_last[0] - first_request, first_request);
    fastest = round_last[first] - round_last[first - 1];
    slowest = 0;
    for (int r = 1; r < rounds; r++) begin
      gap  = round_last[r] - round_last[r - 1];
      noun = "states";
      if (round_size[r] == 1)
        noun = "state";
      $display("order %s: round %0d of %0d %s, last prediction at core cycle %0d, %0d cycles after round %0d",
               order_name, r, round_size[r], noun, round_last[r], gap, r - 1);
      if (r >= first && gap < fastest)
        fastest = gap;
      if (r >= first && gap > slowest)
        slowest = gap;
    end
    $display("order %s, seed %0d: steady rounds %0d to %0d take %0d to %0d cycles",
             order_name, start_seed, first, rounds - 1, fastest, slowest);
  endtask

  // Rule 0 holds every coefficient to the tracking limits, rule 1 the
  // coefficients of the mask to the limit with one coefficient silent.
  task automatic report_tracking();
    int    start;
    int    stop;
    int    missed;
    int    measured;
    real   rms;
    real   excess;
    bit    over;
    string mark;

    missed   = 0;
    measured = 0;
    for (int w = 0; w < MaxWindows && windows[w][31:16] != '0; w++) begin
      start = int'(windows[w][15:0]);
      stop  = int'(windows[w][31:16]);
      if (window_count[w] != stop - start)
        fail($sformatf("window %0d to %0d measured %0d predictions", start, stop, window_count[w]));
      if (window_float[w] <= 0.0)
        fail($sformatf("window %0d to %0d has no error of floating-point RLS", start, stop));
      rms    = $sqrt(window_square[w] / (8.0 * real'(window_count[w])));
      excess = 10.0 * $log10(window_fixed[w] / window_float[w]);
      case (windows[w][39:36])
        4'd0: begin
          over = rms > TrackRmsLsb || window_peak[w] > TrackPeakLsb || excess > TrackExcessDb;
          mark = over ? ", over" : "";
          $display("tracking %0d to %0d: deviation rms %0.1f LSB, peak %0.1f LSB, excess error %0.2f dB (limits %0.0f LSB, %0.0f LSB, %0.1f dB)%s",
                   start, stop, rms, window_peak[w], excess, TrackRmsLsb, TrackPeakLsb, TrackExcessDb, mark);
        end
        4'd1: begin
          over = excess > ActiveExcessDb;
          mark = over ? ", over" : "";
          $display("tracking %0d to %0d, coefficients %b: deviation rms %0.1f LSB, peak %0.1f LSB, excess error %0.2f dB (limit %0.1f dB)%s",
                   start, stop, windows[w][35:32], rms, window_peak[w], excess, ActiveExcessDb, mark);
        end
        default:
          fail($sformatf("window %0d to %0d has unknown rule %0d", start, stop, windows[w][39:36]));
      endcase
      measured++;
      if (over)
        missed++;
    end
    if (missed > 0)
      fail($sformatf("tracking lost in %0d of %0d windows", missed, measured));
  endtask

  task automatic run_case(input string name, input int drops);
    int blocked;
    int accepted;

    load_case(name);
    if (order_name != "")
      order_samples();
    first_request = -1;
    case_name     = name;
    match_mode    = MatchCase;
    drop_offset   = drops;
    case_received = 0;
    skipped       = 0;
    flagged       = 0;
    for (int s = 0; s < States; s++) begin
      expect_ptr[s]   = first_of[s];
      req_count[s]    = 0;
      res_count[s]    = 0;
      sample_index[s] = 0;
    end
    for (int r = 0; r < MaxRounds; r++) begin
      round_last[r]   = 0;
      round_states[r] = 0;
    end
    for (int w = 0; w < MaxWindows; w++) begin
      window_count[w]  = 0;
      window_square[w] = 0.0;
      window_peak[w]   = 0.0;
      window_fixed[w]  = 0.0;
      window_float[w]  = 0.0;
    end

    ready_mode = (name == "fill") ? ReadyHold : (stall != 0) ? ReadyRandom : ReadyAlways;
    for (int i = 0; i < beat_count; i++)
      tx_q.push_back('{last: in_beats[i][128], data: in_beats[i][127:0], origin: FromCase});

    // output FIFO full: the ingest must stop taking beats
    if (name == "fill") begin
      blocked = 0;
      while (blocked < FillBlocked) begin
        @(posedge core_clk);
        blocked = (tx_q.size() > 0 && !srs_tready) ? blocked + 1 : 0;
        if (tx_q.size() == 0 && !presenting)
          fail("every beat was taken with pred_tready low: srs_tready never fell");
      end
      accepted = 0;
      for (int s = 0; s < States; s++)
        accepted += req_count[s];
      $display("case fill: srs_tready low for %0d core cycles after %0d requests, %0d beats waiting",
               FillBlocked, accepted, tx_q.size());
      if (!pred_tvalid)
        fail("output FIFO full but pred_tvalid low");
      if (accepted < OutputEntries)
        fail($sformatf("ingest stopped after %0d requests, before the %0d output FIFO entries were full",
                       accepted, OutputEntries));
      ready_mode = ReadyAlways;
    end

    last_progress = core_cycle;
    while (case_received < result_count || tx_q.size() > 0 || presenting) begin
      @(posedge core_clk);
      check_progress({"running case ", name});
    end

    // credit conservation: nothing more may arrive
    ready_mode = ReadyAlways;
    core_cycles(QuietCycles / 3);
    if (errors > 0)
      fail($sformatf("%0d errors in case %s", errors, name));
    $display("case %s: %0d results matched at core cycle %0d", name, case_received, core_cycle);
    if (revision != "a")
      $display("revision %s: %0d updates skipped, %0d results flagged", revision, skipped, flagged);
    if (name == "workload" && stall == 0)
      report_refresh();
    if (tracking)
      report_tracking();
    if (order_name != "")
      report_order();
  endtask

  // ==========================================================================
  // Reset scenarios
  // ==========================================================================

  task automatic own_read(input int state, input bit defaults);
    match_mode      = MatchOwn;
    expect_defaults = defaults;
    push_own(ReadConfig, state, FromOwn);
    drain_own();
    expect_defaults = 1'b0;
  endtask

  task automatic wait_event_beat();
    int start;
    int waited;

    start  = beats_taken;
    waited = 0;
    while (beats_taken == start) begin
      if (waited >= IdleLimit)
        fail("no beat taken before a reset");
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_event_header();
    int start;
    int waited;

    start  = headers_taken;
    waited = 0;
    while (headers_taken == start) begin
      if (waited >= IdleLimit)
        fail("no result header taken before a reset");
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic sweep_resets(input string kind);
    real   offset;
    string this_kind;
    string trigger;
    bit    cut_result;
    bit    longer;

    longer = (kind == "random");
    for (int i = 0; i < reset_count; i++) begin
      match_mode = MatchOwn;
      own_gen    = 1'b1;
      ready_mode = ReadyRandom;

      this_kind = kind;
      if (kind == "random")
        case (rand_range(0, 2))
          0:       this_kind = "core";
          1:       this_kind = "srs";
          default: this_kind = "both";
        endcase
      cut_result = (this_kind != "srs") && (i % 4 == 3);

      // flowing FIFO on even passes, full FIFO on odd ones
      if (i % 2 == 0)
        core_cycles(rand_range(20, 80));
      else
        core_cycles(rand_range(300, 900));

      // offset from a beat taken, over the cycles of its FIFO crossing, or
      // from a result header whose data beat is then held back
      offset = real'(i) * 5.6 / real'(reset_count) + real'(rand_range(0, 150)) / 1000.0;
      if (cut_result) begin
        wait_event_header();
        ready_mode = ReadyHold;
      end else begin
        wait_event_beat();
      end
      #(offset);

      trigger = cut_result ? "result header" : "beat";
      $display("reset %0d: %s %0.3f ns after a %s, core cycle %0d, %0d own requests open",
               i, this_kind, offset, trigger, core_cycle, own_open());
      if (this_kind == "core")
        reset_core(longer ? rand_range(CoreResetMin, 2 * CoreResetMin) : CoreResetMin);
      else if (this_kind == "srs")
        reset_srs(longer ? rand_range(SrsResetMin, 2 * SrsResetMin) : SrsResetMin);
      else if (longer)
        reset_both(rand_range(CoreResetMin, 2 * CoreResetMin), rand_range(SrsResetMin, 2 * SrsResetMin),
                   real'(rand_range(0, 8000)) / 1000.0);
      else
        reset_both(CoreResetMin, SrsResetMin, 0.0);

      // traffic resumes at once and must be answered
      wait_reopen();
      core_cycles(rand_range(100, 300));
      drain_own();
      own_read(rand_range(0, States - 1), 1'b0);
      run_case("resync", 0);
    end
    $display("%0d own results checked, %0d flushed requests given up, %0d result packets cut by a core reset",
             own_received, given_up, packets_cut);
  endtask

  // A sample header, an ingest reset, then a data beat that would decode as a
  // lambda write to the same state if the marker were not checked.
  task automatic cut_samples(input int cuts);
    int           state;
    real          offset;
    logic [127:0] fake;

    load_case(case_name);
    state = -1;
    for (int i = 0; i < beat_count && state < 0; i++)
      if (in_beats[i][127:112] == Marker && in_beats[i][111:108] == Sample)
        state = int'(in_beats[i][6:0]);
    if (state < 0)
      fail("case has no sample to cut");

    own_read(state, 1'b1);
    for (int k = 0; k < cuts; k++) begin
      push_own(Sample, state, NoResult);
      void'(tx_q.pop_back());
      wait_sent("sending a sample header");
      offset = real'(k) * 5.6 / real'(cuts) + real'(rand_range(0, 150)) / 1000.0;
      #(offset);
      start_srs_reset();
      fake          = make_header(SetLambda, CutTag, 16'd16384, 7'(state));
      fake[127:112] = NearMark;
      tx_q.push_back('{last: 1'b1, data: fake, origin: NoResult});
      #(SrsResetMin * srs_period_ns);
      end_srs_reset();
      wait_sent("sending the data beat after the reset");
      expected_drop++;
      $display("cut %0d: ingest reset %0.3f ns after the header of state %0d", k, offset, state);
      wait_reopen();
      own_read(state, 1'b1);
    end
    run_case(case_name, cuts);
  endtask

  // Sample n is for state n, with a data beat of D000 + n in every part.
  task automatic push_edge_sample(input int n);
    logic [5:0] tag;
    tag = 6'(own_tag[n]);
    own_tag[n] = (own_tag[n] + 1) % OwnTags;
    tx_q.push_back('{last: 1'b0, data: make_header(Sample, tag, 16'(1000 + n), 7'(n)), origin: FromOwn});
    tx_q.push_back('{last: 1'b1, data: {8{16'hD000 + 16'(n)}}, origin: FromOwn});
  endtask

  // SAMPLE packets back to back, and core_rst_n falls EdgeCutNs before the
  // edge that offers the data beat of packet 2. The sender shares no reset
  // with the core side and runs on. Every packet that it sends whole after
  // srs_tready has returned must be answered.
  task automatic cut_ready_edge();
    logic [127:0] cut_beat;
    int           waited;
    int           whole;

    match_mode = MatchOwn;
    own_gen    = 1'b0;
    ready_mode = ReadyAlways;
    for (int n = 1; n <= EdgePackets; n++)
      push_edge_sample(n);
    cut_beat = {8{16'hD002}};

    // first offer of the cut beat, seen just after the falling edge
    waited = 0;
    do begin
      @(negedge srs_clk);
      #(0.001);
      waited++;
      if (waited > IdleLimit)
        fail("the data beat of packet 2 was never offered");
    end while (!(presenting && srs_tlast && srs_tdata == cut_beat));
    #(srs_period_ns / 2.0 - EdgeCutNs - 0.001);

    $display("edge: core_rst_n falls %0.3f ns before the edge that offers the data beat of packet 2, core cycle %0d",
             EdgeCutNs, core_cycle);
    reset_core(CoreResetMin);
    whole = own_sent;
    wait_reopen();
    wait_sent("sending the packets after the core reset");
    whole = own_sent - whole;
    if (whole == 0)
      fail("no packet was sent whole after srs_tready returned");
    drain_own();
    $display("edge: %0d of %0d packets sent whole after srs_tready returned, each answered",
             whole, EdgePackets);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // both clocks wait for the run settings
  bit  clocks_on = 1'b0;
  real srs_phase = 0.0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : srs_clock
    wait (clocks_on);
    #(srs_phase);
    forever begin
      #(srs_period_ns / 2.0);
      srs_clk = ~srs_clk;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #(1_500_000.0);
    fail("simulation time limit");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : scenario
    core_clk           = 1'b0;
    srs_clk            = 1'b0;
    core_rst_n         = 1'b0;
    srs_rst_n          = 1'b0;
    srs_tvalid         = 1'b0;
    srs_tdata          = '0;
    srs_tlast          = 1'b0;
    pred_tready        = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    core_cycle         = 0;
    last_progress      = 0;
    errors             = 0;
    failed             = 1'b0;
    checks_on          = 1'b0;
    match_mode         = MatchCase;
    drop_offset        = 0;
    expected_drop      = 0;
    expect_defaults    = 1'b0;
    sender_live        = 1'b0;
    presenting         = 1'b0;
    in_packet          = 1'b0;
    packet_head        = '0;
    packet_origin      = FromCase;
    packet_epoch       = 0;
    epoch              = 0;
    beats_sent         = 0;
    given_up           = 0;
    packets_cut        = 0;
    own_gen            = 1'b0;
    gap_left           = 0;
    ready_mode         = ReadyAlways;
    rx_armed           = 1'b0;
    have_header        = 1'b0;
    header_beat        = '0;
    hold_check         = 1'b0;
    hold_value         = '0;
    ready_low_left     = 0;
    last_result        = 0;
    case_received      = 0;
    own_received       = 0;
    own_sent           = 0;
    skipped            = 0;
    flagged            = 0;
    core_low_edges     = 0;
    srs_low_before     = 1'b1;
    core_low_before    = 1'b1;
    srs_low_srs_edges  = 0;
    core_low_srs_edges = 0;
    sender_ready       = 1'b0;
    srs_rise_time      = 0.0;
    since_core_release = 0;
    beat_count         = 0;
    result_count       = 0;
    tracking           = 1'b0;
    for (int s = 0; s < States; s++) begin
      own_tag[s]      = 0;
      expect_ptr[s]   = -1;
      first_of[s]     = -1;
      req_count[s]    = 0;
      res_count[s]    = 0;
      sample_index[s] = 0;
    end

    // a named test sets the case and scenario, and other plusargs override it
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    case_name   = test_name;
    reset_kind  = "none";
    start_kind  = "reset";
    stall       = 0;
    case (test_name)
      "stall": begin
        case_name = "same_state";
        stall     = 1;
      end
      "reset_core", "reset_srs", "reset_both", "reset_edge": begin
        case_name  = "resync";
        reset_kind = test_name.substr(6, test_name.len() - 1);
      end
      "reset_random": begin
        case_name  = "resync";
        reset_kind = "random";
        start_kind = "random";
      end
      "reset_header": begin
        case_name  = "same_state";
        reset_kind = "header";
      end
      default: ;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("start=%s", start_kind));
    void'($value$plusargs("stall=%d", stall));
    if (!$value$plusargs("after=%s", after_name))
      after_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    start_seed = seed;
    if (!$value$plusargs("order=%s", order_name))
      order_name = "";
    if (!$value$plusargs("revision=%s", revision))
      revision = "a";
    revision = revision.tolower();
    if (revision != "a" && revision != "b" && revision != "c")
      fail({"unknown revision ", revision, ", expected a, b or c"});
    if (!$value$plusargs("resets=%d", reset_count))
      reset_count = (reset_kind == "header") ? 6 : 8;
    if (!$value$plusargs("srs_period_ns=%f", srs_period_ns))
      srs_period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;

    // a tracking case is also measured against floating-point RLS
    tracking = case_name.len() > 9 && case_name.substr(0, 8) == "tracking_";
    srs_phase = real'(rand_range(0, 1000)) / 1000.0;
    clocks_on = 1'b1;

    // power-up, with junk on every input first from a random start
    if (start_kind == "random") begin
      core_rst_n  = 1'b1;
      srs_rst_n   = 1'b1;
      ready_mode  = ReadyRandom;
      #(real'(rand_range(20, 100)) * srs_period_ns);
    end
    checks_on = 1'b1;
    reset_both(CoreResetMin + 4, SrsResetMin + 4, 0.0);
    sender_live = 1'b1;
    wait_reopen();

    if (reset_kind == "none") begin
      run_case(case_name, 0);
      if (after_name != "")
        run_case(after_name, 0);
    end else if (reset_kind == "header") begin
      cut_samples(reset_count);
    end else begin
      if (reset_kind == "core" || reset_kind == "edge")
        cut_ready_edge();
      if (reset_kind != "edge")
        sweep_resets(reset_kind);
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
