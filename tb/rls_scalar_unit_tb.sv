// =============================================================================
// rls_scalar_unit_tb.sv : self-checking testbench of the scalar unit
// =============================================================================

`timescale 1ns/1ps

module rls_scalar_unit_tb;

  localparam int MAX_LINES = 8192;
  localparam int ERROR_PRINT_LIMIT = 8;
  localparam int DRAIN_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 100000;

  // One line of each vector file: idle cycles before the line, the inputs,
  // then the expected result. Exponents are stored in 12 bits.
  typedef struct packed {
    logic  [3:0] gap;
    logic [15:0] a_mant;
    logic [11:0] a_exp;
    logic [15:0] b_mant;
    logic [11:0] b_exp;
    logic [15:0] result_mant;
    logic [11:0] result_exp;
  } binary_line_t;

  typedef struct packed {
    logic  [3:0] gap;
    logic [15:0] held_mant;
    logic [11:0] held_exp;
    logic [15:0] forgot_mant;
    logic [11:0] forgot_exp;
    logic [15:0] result_mant;
    logic [11:0] result_exp;
    logic  [3:0] flags;
  } select_line_t;

  // Entry flags: bit 0 valid, bit 1 tap zero, bit 2 g zero
  typedef struct packed {
    logic  [3:0] gap;
    logic  [3:0] pair_flags;
    logic [11:0] tap_exp;
    logic [11:0] g_exp;
    logic  [3:0] final_flags;
    logic [11:0] es;
    logic  [7:0] ul;
    logic [11:0] result_exp;
    logic  [3:0] flags;
  } storage_line_t;

  // Entry flags: bit 0 valid, bit 1 zero
  typedef struct packed {
    logic  [3:0] gap;
    logic  [3:0] gain_flags;
    logic [11:0] gain_exp;
    logic  [3:0] error_flags;
    logic [11:0] error_exp;
    logic  [3:0] final_flags;
    logic  [7:0] wl;
    logic  [7:0] wexp;
    logic  [7:0] result_exp;
    logic  [3:0] flags;
  } weight_line_t;

  // Results as compared: tag, mantissa, exponent and flag
  typedef struct packed {
    logic  [7:0] tag;
    logic [15:0] mant;
    logic [11:0] exp;
    logic        flag;
  } result_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit
  // ---------------------------------------------------------------------------

  logic clk;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  // The reset forces the clock gate open, as in the slice.
  logic rst_n;
  logic gate_force;
  logic scan_en;

  assign gate_force = !rst_n;
  assign scan_en    = 1'b0;

  logic               fmul_valid;
  logic         [7:0] fmul_tag;
  logic        [15:0] fmul_a_mant;
  logic signed  [9:0] fmul_a_exp;
  logic        [15:0] fmul_b_mant;
  logic signed  [9:0] fmul_b_exp;
  logic               fmul_result_valid;
  logic         [7:0] fmul_result_tag;
  logic        [15:0] fmul_result_mant;
  logic signed  [9:0] fmul_result_exp;

  logic               fadd_valid;
  logic         [7:0] fadd_tag;
  logic        [15:0] fadd_a_mant;
  logic signed  [9:0] fadd_a_exp;
  logic        [15:0] fadd_b_mant;
  logic signed  [9:0] fadd_b_exp;
  logic               fadd_result_valid;
  logic         [7:0] fadd_result_tag;
  logic        [15:0] fadd_result_mant;
  logic signed  [9:0] fadd_result_exp;

  logic               select_valid;
  logic         [7:0] select_tag;
  logic        [15:0] held_mant;
  logic signed  [9:0] held_exp;
  logic        [15:0] forgot_mant;
  logic signed  [9:0] forgot_exp;
  logic               select_result_valid;
  logic         [7:0] select_result_tag;
  logic        [15:0] d_next_mant;
  logic signed  [9:0] d_next_exp;
  logic               d_next_floored;

  logic               pair_valid;
  logic signed  [9:0] pair_tap_exp;
  logic               pair_tap_zero;
  logic signed  [9:0] pair_g_exp;
  logic               pair_g_zero;
  logic               storage_valid;
  logic         [7:0] storage_tag;
  logic signed  [7:0] storage_es;
  logic         [4:0] storage_ul;
  logic               storage_result_valid;
  logic         [7:0] storage_result_tag;
  logic signed  [7:0] es_next;
  logic               es_limited;

  logic               gain_valid;
  logic signed  [9:0] gain_exp;
  logic               gain_zero;
  logic               error_valid;
  logic signed  [9:0] error_exp;
  logic               error_zero;
  logic               weight_valid;
  logic         [7:0] weight_tag;
  logic         [4:0] weight_wl;
  logic signed  [4:0] weight_wexp;
  logic               weight_result_valid;
  logic         [7:0] weight_result_tag;
  logic signed  [4:0] wexp_next;
  logic               wexp_limited;

  rls_scalar_unit dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .gate_force           (gate_force),
    .scan_en              (scan_en),
    .fmul_valid           (fmul_valid),
    .fmul_tag             (fmul_tag),
    .fmul_a_mant          (fmul_a_mant),
    .fmul_a_exp           (fmul_a_exp),
    .fmul_b_mant          (fmul_b_mant),
    .fmul_b_exp           (fmul_b_exp),
    .fmul_result_valid    (fmul_result_valid),
    .fmul_result_tag      (fmul_result_tag),
    .fmul_result_mant     (fmul_result_mant),
    .fmul_result_exp      (fmul_result_exp),
    .fadd_valid           (fadd_valid),
    .fadd_tag             (fadd_tag),
    .fadd_a_mant          (fadd_a_mant),
    .fadd_a_exp           (fadd_a_exp),
    .fadd_b_mant          (fadd_b_mant),
    .fadd_b_exp           (fadd_b_exp),
    .fadd_result_valid    (fadd_result_valid),
    .fadd_result_tag      (fadd_result_tag),
    .fadd_result_mant     (fadd_result_mant),
    .fadd_result_exp      (fadd_result_exp),
    .select_valid         (select_valid),
    .select_tag           (select_tag),
    .held_mant            (held_mant),
    .held_exp             (held_exp),
    .forgot_mant          (forgot_mant),
    .forgot_exp           (forgot_exp),
    .select_result_valid  (select_result_valid),
    .select_result_tag    (select_result_tag),
    .d_next_mant          (d_next_mant),
    .d_next_exp           (d_next_exp),
    .d_next_floored       (d_next_floored),
    .pair_valid           (pair_valid),
    .pair_tap_exp         (pair_tap_exp),
    .pair_tap_zero        (pair_tap_zero),
    .pair_g_exp           (pair_g_exp),
    .pair_g_zero          (pair_g_zero),
    .storage_valid        (storage_valid),
    .storage_tag          (storage_tag),
    .storage_es           (storage_es),
    .storage_ul           (storage_ul),
    .storage_result_valid (storage_result_valid),
    .storage_result_tag   (storage_result_tag),
    .es_next              (es_next),
    .es_limited           (es_limited),
    .gain_valid           (gain_valid),
    .gain_exp             (gain_exp),
    .gain_zero            (gain_zero),
    .error_valid          (error_valid),
    .error_exp            (error_exp),
    .error_zero           (error_zero),
    .weight_valid         (weight_valid),
    .weight_tag           (weight_tag),
    .weight_wl            (weight_wl),
    .weight_wexp          (weight_wexp),
    .weight_result_valid  (weight_result_valid),
    .weight_result_tag    (weight_result_tag),
    .wexp_next            (wexp_next),
    .wexp_limited         (wexp_limited)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  localparam int FMUL = 0;
  localparam int FADD = 1;
  localparam int SELECT = 2;
  localparam int STORAGE = 3;
  localparam int WEIGHT = 4;
  localparam int STREAMS = 5;

  string stream_names [STREAMS] = '{"fmul", "fadd", "select", "storage", "weight"};
  string flag_names [STREAMS] = '{"zero", "zero", "floored", "limited", "limited"};
  string case_folder = "tests/cases";

  logic  [87:0] fmul_lines [MAX_LINES];
  logic  [87:0] fadd_lines [MAX_LINES];
  logic  [91:0] select_lines [MAX_LINES];
  logic  [71:0] storage_lines [MAX_LINES];
  logic  [67:0] weight_lines [MAX_LINES];
  logic  [31:0] count_words [STREAMS];

  int line_count [STREAMS];
  int latency [STREAMS];

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  // +corrupt=N flips bit 0 of the expected exponent of result N of every
  // stream, so that a working bench must report exactly one mismatch a stream.
  int        corrupt_index = -1;
  int        errors = 0;
  int        stream_errors [STREAMS];
  int        sent [STREAMS];
  int        idle [STREAMS];
  int        issued [STREAMS];
  int        received [STREAMS];
  int        flagged [STREAMS];
  result_t   expected [STREAMS][MAX_LINES];
  longint    expected_due [STREAMS][MAX_LINES];
  longint    cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input int stream, input string message);
    errors++;
    stream_errors[stream]++;
    if (stream_errors[stream] <= ERROR_PRINT_LIMIT) begin
      $display("rls_scalar_unit_tb: FAIL %s %s", stream_names[stream], message);
    end
  endtask

  // A result must come exactly at its due cycle, in order, with its tag.
  task automatic check(input int stream, input logic valid, input result_t actual);
    result_t wanted;
    int      index;
    index = received[stream];
    if (index < issued[stream] && expected_due[stream][index] == cycle) begin
      wanted = expected[stream][index];
      received[stream]++;
      if (valid !== 1'b1) begin
        fail(stream, $sformatf("result %0d: no result valid in cycle %0d", index, cycle));
      end else if (actual !== wanted) begin
        fail(stream, $sformatf("result %0d: tag %h mant %h exp %0d flag %b, expected tag %h mant %h exp %0d flag %b",
                               index, actual.tag, actual.mant, $signed(actual.exp), actual.flag,
                               wanted.tag, wanted.mant, $signed(wanted.exp), wanted.flag));
      end
      flagged[stream] += int'((stream <= FADD) ? (actual.mant == '0) : (actual.flag === 1'b1));
    end else if (valid !== 1'b0) begin
      fail(stream, $sformatf("result valid %b in cycle %0d with no result due", valid, cycle));
    end
  endtask

  task automatic check_results();
    check(FMUL, fmul_result_valid, {fmul_result_tag, fmul_result_mant, 12'(fmul_result_exp), 1'b0});
    check(FADD, fadd_result_valid, {fadd_result_tag, fadd_result_mant, 12'(fadd_result_exp), 1'b0});
    check(SELECT, select_result_valid, {select_result_tag, d_next_mant, 12'(d_next_exp), d_next_floored});
    check(STORAGE, storage_result_valid, {storage_result_tag, 16'd0, 12'(es_next), es_limited});
    check(WEIGHT, weight_result_valid, {weight_result_tag, 16'd0, 12'(wexp_next), wexp_limited});
  endtask

  task automatic expect_result(input int stream, input logic [7:0] tag, input logic [15:0] mant,
                               input logic [11:0] exp, input logic flag);
    result_t value;
    value = {tag, mant, exp, flag};
    if (issued[stream] == corrupt_index) begin
      value.exp[0] = ~value.exp[0];
    end
    expected[stream][issued[stream]]     = value;
    expected_due[stream][issued[stream]] = cycle + longint'(latency[stream]);
    issued[stream]++;
  endtask

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  // Every input carries noise while its valid is low, and so does the
  // exponent of a zero entry.
  task automatic quiet_fmul();
    fmul_valid  = 1'b0;
    fmul_tag    = 8'($urandom);
    fmul_a_mant = 16'($urandom);
    fmul_a_exp  = 10'($urandom);
    fmul_b_mant = 16'($urandom);
    fmul_b_exp  = 10'($urandom);
  endtask

  task automatic quiet_fadd();
    fadd_valid  = 1'b0;
    fadd_tag    = 8'($urandom);
    fadd_a_mant = 16'($urandom);
    fadd_a_exp  = 10'($urandom);
    fadd_b_mant = 16'($urandom);
    fadd_b_exp  = 10'($urandom);
  endtask

  task automatic quiet_select();
    select_valid = 1'b0;
    select_tag   = 8'($urandom);
    held_mant    = 16'($urandom);
    held_exp     = 10'($urandom);
    forgot_mant  = 16'($urandom);
    forgot_exp   = 10'($urandom);
  endtask

  task automatic quiet_storage();
    pair_valid    = 1'b0;
    pair_tap_exp  = 10'($urandom);
    pair_tap_zero = 1'($urandom);
    pair_g_exp    = 10'($urandom);
    pair_g_zero   = 1'($urandom);
    storage_valid = 1'b0;
    storage_tag   = 8'($urandom);
    storage_es    = 8'($urandom);
    storage_ul    = 5'($urandom);
  endtask

  task automatic quiet_weight();
    gain_valid   = 1'b0;
    gain_exp     = 10'($urandom);
    gain_zero    = 1'($urandom);
    error_valid  = 1'b0;
    error_exp    = 10'($urandom);
    error_zero   = 1'($urandom);
    weight_valid = 1'b0;
    weight_tag   = 8'($urandom);
    weight_wl    = 5'($urandom);
    weight_wexp  = 5'($urandom);
  endtask

  task automatic quiet_all();
    quiet_fmul();
    quiet_fadd();
    quiet_select();
    quiet_storage();
    quiet_weight();
  endtask

  task automatic apply_fmul(input binary_line_t line);
    fmul_valid  = 1'b1;
    fmul_a_mant = line.a_mant;
    fmul_a_exp  = line.a_exp[9:0];
    fmul_b_mant = line.b_mant;
    fmul_b_exp  = line.b_exp[9:0];
    expect_result(FMUL, fmul_tag, line.result_mant, line.result_exp, 1'b0);
  endtask

  task automatic apply_fadd(input binary_line_t line);
    fadd_valid  = 1'b1;
    fadd_a_mant = line.a_mant;
    fadd_a_exp  = line.a_exp[9:0];
    fadd_b_mant = line.b_mant;
    fadd_b_exp  = line.b_exp[9:0];
    expect_result(FADD, fadd_tag, line.result_mant, line.result_exp, 1'b0);
  endtask

  task automatic apply_select(input select_line_t line);
    select_valid = 1'b1;
    held_mant    = line.held_mant;
    held_exp     = line.held_exp[9:0];
    forgot_mant  = line.forgot_mant;
    forgot_exp   = line.forgot_exp[9:0];
    expect_result(SELECT, select_tag, line.result_mant, line.result_exp, line.flags[0]);
  endtask

  // Counts of the set streams: entries, zero entries, finals that share a
  // line with the next set's first entry
  int pair_count = 0;
  int pair_zero_count = 0;
  int gain_count = 0;
  int error_count = 0;
  int weight_zero_count = 0;
  int shared_count [STREAMS];
  int both_count = 0;

  task automatic apply_storage(input storage_line_t line);
    if (line.pair_flags[0]) begin
      pair_valid    = 1'b1;
      pair_tap_exp  = line.tap_exp[9:0];
      pair_tap_zero = line.pair_flags[1];
      pair_g_exp    = line.g_exp[9:0];
      pair_g_zero   = line.pair_flags[2];
      pair_count++;
      pair_zero_count += int'(line.pair_flags[2:1] != 2'b00);
    end
    if (line.final_flags[0]) begin
      storage_valid = 1'b1;
      storage_es    = line.es[7:0];
      storage_ul    = line.ul[4:0];
      shared_count[STORAGE] += int'(line.pair_flags[0]);
      expect_result(STORAGE, storage_tag, 16'd0, line.result_exp, line.flags[0]);
    end
  endtask

  task automatic apply_weight(input weight_line_t line);
    if (line.gain_flags[0]) begin
      gain_valid = 1'b1;
      gain_exp   = line.gain_exp[9:0];
      gain_zero  = line.gain_flags[1];
      gain_count++;
      weight_zero_count += int'(line.gain_flags[1]);
    end
    if (line.error_flags[0]) begin
      error_valid = 1'b1;
      error_exp   = line.error_exp[9:0];
      error_zero  = line.error_flags[1];
      error_count++;
      weight_zero_count += int'(line.error_flags[1]);
    end
    if (line.final_flags[0]) begin
      weight_valid = 1'b1;
      weight_wl    = line.wl[4:0];
      weight_wexp  = line.wexp[4:0];
      shared_count[WEIGHT] += int'(line.gain_flags[0] || line.error_flags[0]);
      expect_result(WEIGHT, weight_tag, 16'd0, 12'($signed(line.result_exp)), line.flags[0]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  // The next line is applied once its gap of idle cycles has passed.
  function automatic logic due(input int stream, input logic [3:0] gap);
    if (sent[stream] >= line_count[stream]) begin
      return 1'b0;
    end
    if (idle[stream] < int'(gap)) begin
      idle[stream]++;
      return 1'b0;
    end
    idle[stream] = 0;
    sent[stream]++;
    return 1'b1;
  endfunction

  // A final whose set holds no live entry serves the reset test later,
  // because its result is the same whatever the unit held before.
  int storage_live = 0;
  int weight_live = 0;
  int storage_empty_line = -1;
  int weight_empty_line = -1;

  task automatic apply_lines();
    binary_line_t  binary;
    select_line_t  select;
    storage_line_t storage;
    weight_line_t  weight;
    logic          fmul_issued;

    quiet_all();

    binary = binary_line_t'(fmul_lines[sent[FMUL]]);
    fmul_issued = due(FMUL, binary.gap);
    if (fmul_issued) begin
      apply_fmul(binary);
    end

    binary = binary_line_t'(fadd_lines[sent[FADD]]);
    if (due(FADD, binary.gap)) begin
      apply_fadd(binary);
      both_count += int'(fmul_issued);
    end

    select = select_line_t'(select_lines[sent[SELECT]]);
    if (due(SELECT, select.gap)) begin
      apply_select(select);
    end

    storage = storage_line_t'(storage_lines[sent[STORAGE]]);
    if (due(STORAGE, storage.gap)) begin
      if (storage.final_flags[0] && storage_live == 0 && storage_empty_line < 0) begin
        storage_empty_line = sent[STORAGE] - 1;
      end
      if (storage.final_flags[0]) begin
        storage_live = 0;
      end
      storage_live += int'(storage.pair_flags == 4'b0001);
      apply_storage(storage);
    end

    weight = weight_line_t'(weight_lines[sent[WEIGHT]]);
    if (due(WEIGHT, weight.gap)) begin
      if (weight.final_flags[0] && weight_live == 0 && weight_empty_line < 0) begin
        weight_empty_line = sent[WEIGHT] - 1;
      end
      if (weight.final_flags[0]) begin
        weight_live = 0;
      end
      weight_live += int'(weight.gain_flags == 4'b0001) + int'(weight.error_flags == 4'b0001);
      apply_weight(weight);
    end
  endtask

  function automatic logic streams_done();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (sent[stream] < line_count[stream] || received[stream] < issued[stream]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      check_results();
      quiet_all();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset test
  // ---------------------------------------------------------------------------

  // An operation enters every port whose latency exceeds the abort cycle,
  // and live entries enter every running maximum. The reset in that cycle
  // must leave no result and empty sets, which a final of an empty set from
  // the vectors then shows.
  task automatic reset_sweep(input int abort);
    storage_line_t storage;
    weight_line_t  weight;

    @(negedge clk);
    check_results();
    quiet_all();
    fmul_valid    = 1'b1;
    fadd_valid    = 1'b1;
    pair_valid    = 1'b1;
    pair_tap_zero = 1'b0;
    pair_g_zero   = 1'b0;
    pair_tap_exp  = 10'sd500;
    gain_valid    = 1'b1;
    gain_zero     = 1'b0;
    gain_exp      = 10'sd500;
    error_valid   = 1'b1;
    error_zero    = 1'b0;
    error_exp     = 10'sd500;
    if (abort == 0) begin
      select_valid  = 1'b1;
      storage_valid = 1'b1;
      weight_valid  = 1'b1;
      rst_n         = 1'b0;
    end
    for (int step = 1; step <= abort; step++) begin
      @(negedge clk);
      check_results();
      quiet_all();
      if (step == abort) begin
        rst_n = 1'b0;
      end
    end
    @(negedge clk);
    check_results();
    quiet_all();
    rst_n = 1'b1;
    idle_cycles(DRAIN_CYCLES);

    @(negedge clk);
    check_results();
    quiet_all();
    storage = storage_line_t'(storage_lines[storage_empty_line]);
    weight = weight_line_t'(weight_lines[weight_empty_line]);
    storage.pair_flags = '0;
    weight.gain_flags = '0;
    weight.error_flags = '0;
    apply_storage(storage);
    apply_weight(weight);
    idle_cycles(DRAIN_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int stream_error_total;

  initial begin
    rst_n = 1'b0;
    quiet_all();
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_errors[stream] = 0;
      sent[stream]          = 0;
      idle[stream]          = 0;
      issued[stream]        = 0;
      received[stream]      = 0;
      flagged[stream]       = 0;
      shared_count[stream]  = 0;
    end
    latency[FMUL]    = dut.FMUL_LATENCY;
    latency[FADD]    = dut.FADD_LATENCY;
    latency[SELECT]  = dut.SELECT_LATENCY;
    latency[STORAGE] = dut.STORAGE_LATENCY;
    latency[WEIGHT]  = dut.WEIGHT_LATENCY;

    if ($value$plusargs("cases=%s", case_folder)) begin
      $display("rls_scalar_unit_tb: vectors from %s", case_folder);
    end
    if ($value$plusargs("corrupt=%d", corrupt_index)) begin
      $display("rls_scalar_unit_tb: expected result %0d corrupted in every stream", corrupt_index);
    end

    for (int stream = 0; stream < STREAMS; stream++) begin
      count_words[stream] = '0;
    end
    $readmemh({case_folder, "/scalar_count.hex"}, count_words);
    for (int stream = 0; stream < STREAMS; stream++) begin
      line_count[stream] = int'(count_words[stream]);
      if (line_count[stream] < 1 || line_count[stream] > MAX_LINES) begin
        $display("rls_scalar_unit_tb: no usable %s line count in %s/scalar_count.hex",
                 stream_names[stream], case_folder);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $readmemh({case_folder, "/scalar_fmul.hex"}, fmul_lines, 0, line_count[FMUL] - 1);
    $readmemh({case_folder, "/scalar_fadd.hex"}, fadd_lines, 0, line_count[FADD] - 1);
    $readmemh({case_folder, "/scalar_select.hex"}, select_lines, 0, line_count[SELECT] - 1);
    $readmemh({case_folder, "/scalar_storage.hex"}, storage_lines, 0, line_count[STORAGE] - 1);
    $readmemh({case_folder, "/scalar_weight.hex"}, weight_lines, 0, line_count[WEIGHT] - 1);

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(2);

    // all five streams at once, until every result is in
    while (!streams_done() && cycle < longint'(TIMEOUT_CYCLES)) begin
      @(negedge clk);
      check_results();
      apply_lines();
    end
    idle_cycles(DRAIN_CYCLES);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (received[stream] != issued[stream] || sent[stream] != line_count[stream]) begin
        fail(stream, $sformatf("%0d of %0d lines applied, %0d results of %0d",
                               sent[stream], line_count[stream], received[stream], issued[stream]));
      end
      $display("rls_scalar_unit_tb: %-7s %0d lines, %0d results, latency %0d, %0d %s, %0d errors",
               stream_names[stream], line_count[stream], received[stream], latency[stream],
               flagged[stream], flag_names[stream], stream_errors[stream]);
    end
    $display("rls_scalar_unit_tb: %0d fmul and fadd issued in one cycle", both_count);
    $display("rls_scalar_unit_tb: storage %0d pairs (%0d zero), %0d finals with the next set's first pair",
             pair_count, pair_zero_count, shared_count[STORAGE]);
    $display("rls_scalar_unit_tb: weight %0d gains, %0d errors (%0d zero), %0d finals with the next set's first entry",
             gain_count, error_count, weight_zero_count, shared_count[WEIGHT]);
    $display("rls_scalar_unit_tb: %0d cycles for the streams", cycle);

    // reset with operations in flight
    stream_error_total = errors;
    if (storage_empty_line < 0 || weight_empty_line < 0) begin
      fail(STORAGE, "no final of an empty set in the vectors for the reset test");
    end else begin
      for (int abort = 0; abort < 2; abort++) begin
        reset_sweep(abort);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (received[stream] != issued[stream]) begin
          fail(stream, $sformatf("%0d results of %0d after the reset test", received[stream], issued[stream]));
        end
      end
    end
    $display("rls_scalar_unit_tb: reset in each cycle of an operation in flight, %0d errors",
             errors - stream_error_total);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rls_scalar_unit_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    repeat (TIMEOUT_CYCLES + 1000) @(posedge clk);
    $display("rls_scalar_unit_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
