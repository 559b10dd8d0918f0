// =============================================================================
// rls_update_lane_tb.sv : self-checking testbench of the update lane
// =============================================================================

`timescale 1ns/1ps

module rls_update_lane_tb;

  localparam int MAX_ISSUES = 16384;
  localparam int MAX_PASSES = 8192;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int DRAIN_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 200000;

  // One line of lane_issues.hex: idle cycles before the issue, then its fields
  typedef struct packed {
    logic  [3:0] gap;
    logic        first;
    logic        last;
    logic  [1:0] form;
    logic        negate;
    logic        product_enable;
    logic        limit;
    logic        normalize;
    logic        wide;
    logic [15:0] a_re;
    logic [15:0] a_im;
    logic [15:0] b_re;
    logic [15:0] b_im;
    logic  [7:0] product_shift;
    logic [31:0] addend_re;
    logic [31:0] addend_im;
    logic  [7:0] addend_shift;
    logic  [9:0] lsb;
    logic  [4:0] round_shift;
    logic  [7:0] tag;
  } issue_t;

  // One line of lane_results.hex a pass, with the model's own sum
  typedef struct packed {
    logic [35:0] sum_re;
    logic [35:0] sum_im;
    logic        float_result;
    logic [15:0] re;
    logic [15:0] im;
    logic [11:0] exp;
    logic        zero;
    logic [31:0] fixed_re;
    logic [31:0] fixed_im;
    logic        held;
    logic        limited;
    logic  [7:0] tag;
  } result_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and lane
  // ---------------------------------------------------------------------------

  logic clk;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  // The reset forces the clock gates open, as in the slice.
  logic rst_n;
  logic gate_force;
  logic scan_en;

  assign gate_force = !rst_n;
  assign scan_en    = 1'b0;

  logic               issue_valid;
  logic               issue_first;
  logic               issue_last;
  logic signed [15:0] issue_a_re;
  logic signed [15:0] issue_a_im;
  logic signed [15:0] issue_b_re;
  logic signed [15:0] issue_b_im;
  logic        [1:0]  issue_form;
  logic               issue_negate;
  logic               issue_product_enable;
  logic signed [7:0]  issue_product_shift;
  logic signed [31:0] issue_addend_re;
  logic signed [31:0] issue_addend_im;
  logic signed [7:0]  issue_addend_shift;
  logic               issue_limit;
  logic               issue_normalize;
  logic signed [9:0]  issue_lsb;
  logic        [4:0]  issue_round_shift;
  logic               issue_wide;
  logic        [7:0]  issue_tag;
  logic               result_valid;
  logic               result_float;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic signed [9:0]  result_exp;
  logic               result_zero;
  logic signed [31:0] result_fixed_re;
  logic signed [31:0] result_fixed_im;
  logic               result_held;
  logic               result_limited;
  logic        [7:0]  result_tag;

  rls_update_lane dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .gate_force           (gate_force),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .issue_a_re           (issue_a_re),
    .issue_a_im           (issue_a_im),
    .issue_b_re           (issue_b_re),
    .issue_b_im           (issue_b_im),
    .issue_form           (issue_form),
    .issue_negate         (issue_negate),
    .issue_product_enable (issue_product_enable),
    .issue_product_shift  (issue_product_shift),
    .issue_addend_re      (issue_addend_re),
    .issue_addend_im      (issue_addend_im),
    .issue_addend_shift   (issue_addend_shift),
    .issue_limit          (issue_limit),
    .issue_normalize      (issue_normalize),
    .issue_lsb            (issue_lsb),
    .issue_round_shift    (issue_round_shift),
    .issue_wide           (issue_wide),
    .issue_tag            (issue_tag),
    .result_valid         (result_valid),
    .result_float         (result_float),
    .result_re            (result_re),
    .result_im            (result_im),
    .result_exp           (result_exp),
    .result_zero          (result_zero),
    .result_fixed_re      (result_fixed_re),
    .result_fixed_im      (result_fixed_im),
    .result_held          (result_held),
    .result_limited       (result_limited),
    .result_tag           (result_tag)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  string       case_folder = "tests/cases";
  logic [179:0] issues [MAX_ISSUES];
  logic [191:0] results [MAX_PASSES];
  logic  [31:0] count_words [2];
  int          issue_count;
  int          pass_count;

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  // +corrupt=N flips bit 0 of the expected result of pass N, so a working
  // bench reports exactly one mismatch in each stream.
  int     corrupt_index = -1;
  int     errors = 0;
  longint cycle = 0;
  longint last_issue_cycle [MAX_PASSES];
  int     sent = 0;
  int     passes_sent = 0;
  int     received = 0;
  int     sums_checked = 0;
  int     idle = 0;
  int     stream_offset = 0;
  logic   streaming = 1'b0;
  logic   use_gaps = 1'b0;
  logic   sweeping = 1'b0;
  logic   release_reset = 1'b0;

  int     float_count = 0;
  int     fixed_count = 0;
  int     held_count = 0;
  int     limited_count = 0;
  int     zero_count = 0;
  int     back_to_back = 0;
  int     gap_cycles = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("rls_update_lane_tb: FAIL %s", message);
    end
  endtask

  function automatic result_t expected_result(input int index);
    result_t expected;
    expected = result_t'(results[index]);
    if (index == corrupt_index) begin
      expected.re[0]       = ~expected.re[0];
      expected.fixed_re[0] = ~expected.fixed_re[0];
    end
    return expected;
  endfunction

  // Each result is checked for its order, latency, tag, flags and value.
  task automatic check_result();
    result_t expected;
    int      index;
    int      latency;
    if (result_valid === 1'b0) begin
      return;
    end
    if (result_valid !== 1'b1) begin
      fail($sformatf("result_valid is %b in cycle %0d", result_valid, cycle));
      return;
    end
    if (sweeping) begin
      fail($sformatf("result after a reset in cycle %0d", cycle));
      return;
    end
    index = received;
    received++;
    if (index >= pass_count) begin
      fail($sformatf("result %0d beyond the %0d passes", index, pass_count));
      return;
    end
    expected = expected_result(index);
    latency = expected.float_result ? dut.FLOAT_LATENCY : dut.FIXED_LATENCY;
    if (cycle - last_issue_cycle[index] != longint'(latency)) begin
      fail($sformatf("pass %0d: result %0d cycles after its last issue, latency %0d",
                     index, cycle - last_issue_cycle[index], latency));
    end
    if (result_float !== expected.float_result || result_tag !== expected.tag
        || result_held !== expected.held) begin
      fail($sformatf("pass %0d: float %b tag %h held %b, expected float %b tag %h held %b", index,
                     result_float, result_tag, result_held, expected.float_result, expected.tag,
                     expected.held));
    end
    if (expected.float_result) begin
      if (result_re !== expected.re || result_im !== expected.im || result_exp !== expected.exp[9:0]
          || result_zero !== expected.zero || result_limited !== 1'b0) begin
        fail($sformatf("pass %0d: (%0d, %0d) exp %0d zero %b limited %b, expected (%0d, %0d) exp %0d zero %b",
                       index, result_re, result_im, result_exp, result_zero, result_limited,
                       $signed(expected.re), $signed(expected.im), $signed(expected.exp[9:0]),
                       expected.zero));
      end
      float_count++;
      zero_count += int'(expected.zero);
    end else begin
      if (result_fixed_re !== expected.fixed_re || result_fixed_im !== expected.fixed_im
          || result_limited !== expected.limited) begin
        fail($sformatf("pass %0d: fixed (%0d, %0d) limited %b, expected (%0d, %0d) limited %b",
                       index, result_fixed_re, result_fixed_im, result_limited,
                       $signed(expected.fixed_re), $signed(expected.fixed_im), expected.limited));
      end
      fixed_count++;
      limited_count += int'(expected.limited);
    end
    held_count += int'(expected.held);
  endtask

  // The accumulator must hold the model's exact sum in the cycle after the
  // last issue is accumulated.
  task automatic check_sum();
    result_t expected;
    if (!(dut.valid_sum && dut.sum_last) || sweeping) begin
      return;
    end
    if (sums_checked >= pass_count) begin
      fail($sformatf("sum %0d beyond the %0d passes", sums_checked, pass_count));
      return;
    end
    expected = result_t'(results[sums_checked]);
    if (dut.accumulator_re !== expected.sum_re || dut.accumulator_im !== expected.sum_im) begin
      fail($sformatf("pass %0d: sum (%0d, %0d), expected (%0d, %0d)", sums_checked,
                     dut.accumulator_re, dut.accumulator_im,
                     $signed(expected.sum_re), $signed(expected.sum_im)));
    end
    sums_checked++;
  endtask

  // ---------------------------------------------------------------------------
  // Issue stream
  // ---------------------------------------------------------------------------

  // Fields that the lane must ignore carry noise: everything while idle, the
  // addend after the first issue, the output fields before the last, the
  // product fields without a product and the fields of the other output.
  task automatic scramble_issue();
    issue_first          = 1'($urandom);
    issue_last           = 1'($urandom);
    issue_a_re           = 16'($urandom);
    issue_a_im           = 16'($urandom);
    issue_b_re           = 16'($urandom);
    issue_b_im           = 16'($urandom);
    issue_form           = 2'($urandom);
    issue_negate         = 1'($urandom);
    issue_product_enable = 1'($urandom);
    issue_product_shift  = 8'($urandom);
    issue_addend_re      = $urandom;
    issue_addend_im      = $urandom;
    issue_addend_shift   = 8'($urandom);
    issue_limit          = 1'($urandom);
    issue_normalize      = 1'($urandom);
    issue_lsb            = 10'($urandom);
    issue_round_shift    = 5'($urandom);
    issue_wide           = 1'($urandom);
    issue_tag            = 8'($urandom);
  endtask

  task automatic apply_issue(input issue_t line);
    scramble_issue();
    issue_first          = line.first;
    issue_last           = line.last;
    issue_limit          = line.limit;
    issue_product_enable = line.product_enable;
    if (line.product_enable) begin
      issue_a_re          = line.a_re;
      issue_a_im          = line.a_im;
      issue_b_re          = line.b_re;
      issue_b_im          = line.b_im;
      issue_form          = line.form;
      issue_negate        = line.negate;
      issue_product_shift = line.product_shift;
    end
    if (line.first) begin
      issue_addend_re    = line.addend_re;
      issue_addend_im    = line.addend_im;
      issue_addend_shift = line.addend_shift;
    end
    if (line.last) begin
      issue_normalize = line.normalize;
      issue_tag       = line.tag;
      if (line.normalize) begin
        issue_lsb = line.lsb;
      end else begin
        issue_round_shift = line.round_shift;
        issue_wide        = line.wide;
      end
    end
  endtask

  // Results are checked and issues applied at the falling edge. Stream
  // counts change at the rising edge, away from the drivers. A reset that
  // ends here lets the first issue in on the same edge.
  issue_t next_issue;

  always @(negedge clk) begin
    check_result();
    check_sum();
    if (release_reset) begin
      rst_n = 1'b1;
      release_reset = 1'b0;
    end
    issue_valid = 1'b0;
    if (streaming && sent < issue_count) begin
      next_issue = issue_t'(issues[stream_offset + sent]);
      if (use_gaps && idle < int'(next_issue.gap)) begin
        idle++;
        gap_cycles++;
      end else begin
        back_to_back += int'(idle == 0 && sent > 0);
        idle = 0;
        issue_valid = 1'b1;
        apply_issue(next_issue);
        if (next_issue.last) begin
          last_issue_cycle[passes_sent] = cycle;
          passes_sent++;
        end
        sent++;
      end
    end
    if (!issue_valid) begin
      scramble_issue();
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic restart_counts();
    sent         = 0;
    passes_sent  = 0;
    received     = 0;
    sums_checked = 0;
    idle         = 0;
    float_count   = 0;
    fixed_count   = 0;
    held_count    = 0;
    limited_count = 0;
    zero_count    = 0;
    back_to_back  = 0;
    gap_cycles    = 0;
  endtask

  task automatic run_stream(input string name, input logic gaps, input logic from_reset);
    longint start;
    int     stream_errors;
    stream_errors = errors;
    @(posedge clk);
    restart_counts();
    use_gaps      = gaps;
    idle          = from_reset ? 16 : 0;
    start         = cycle;
    streaming     = 1'b1;
    release_reset = from_reset;
    while ((sent < issue_count || received < pass_count) && cycle - start < longint'(TIMEOUT_CYCLES)) begin
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    @(posedge clk);
    streaming = 1'b0;
    if (received != pass_count || sums_checked != pass_count) begin
      fail($sformatf("%s: %0d results and %0d sums of %0d passes", name, received, sums_checked, pass_count));
    end
    $display("rls_update_lane_tb: %s: %0d issues (%0d back to back, %0d idle cycles), %0d passes",
             name, sent, back_to_back, gap_cycles, received);
    $display("rls_update_lane_tb: %s: %0d normalized (%0d zero), %0d fixed (%0d limited), %0d held, %0d sums, %0d errors",
             name, float_count, zero_count, fixed_count, limited_count, held_count, sums_checked,
             errors - stream_errors);
  endtask

  // One pass of one issue is in flight when the reset comes, in every cycle
  // before its result, and must leave nothing behind.
  task automatic reset_sweep();
    issue_t line;
    int     sweep_errors;
    sweep_errors = errors;
    @(posedge clk);
    restart_counts();
    do begin
      line = issue_t'(issues[stream_offset]);
      stream_offset++;
    end while (!(line.first && line.last) && stream_offset < issue_count);
    stream_offset--;
    issue_count = 1;
    use_gaps    = 1'b0;
    sweeping    = 1'b1;
    for (int abort = 0; abort < dut.FIXED_LATENCY; abort++) begin
      @(posedge clk);
      sent      = 0;
      streaming = 1'b1;
      @(negedge clk);
      repeat (abort) @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      streaming = 1'b0;
      repeat (DRAIN_CYCLES) @(negedge clk);
    end
    sweeping      = 1'b0;
    stream_offset = 0;
    issue_count   = int'(count_words[0]);
    $display("rls_update_lane_tb: reset in each of %0d cycles of a pass in flight, %0d errors",
             dut.FIXED_LATENCY, errors - sweep_errors);
  endtask

  initial begin
    rst_n = 1'b0;
    issue_valid = 1'b0;
    scramble_issue();

    if ($value$plusargs("cases=%s", case_folder)) begin
      $display("rls_update_lane_tb: vectors from %s", case_folder);
    end
    if ($value$plusargs("corrupt=%d", corrupt_index)) begin
      $display("rls_update_lane_tb: expected result of pass %0d corrupted", corrupt_index);
    end

    count_words[0] = '0;
    count_words[1] = '0;
    $readmemh({case_folder, "/lane_count.hex"}, count_words);
    issue_count = int'(count_words[0]);
    pass_count  = int'(count_words[1]);
    if (issue_count < 1 || issue_count > MAX_ISSUES || pass_count < 1 || pass_count > MAX_PASSES) begin
      $display("rls_update_lane_tb: no usable counts in %s/lane_count.hex", case_folder);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_folder, "/lane_issues.hex"}, issues, 0, issue_count - 1);
    $readmemh({case_folder, "/lane_results.hex"}, results, 0, pass_count - 1);

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_stream("back to back", 1'b0, 1'b0);
    reset_sweep();

    // the gapped stream starts in the first cycle after a reset
    rst_n = 1'b0;
    run_stream("with gaps", 1'b1, 1'b1);

    $display("rls_update_lane_tb: latency %0d cycles normalized, %0d fixed",
             dut.FLOAT_LATENCY, dut.FIXED_LATENCY);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rls_update_lane_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    repeat (4 * TIMEOUT_CYCLES) @(posedge clk);
    $display("rls_update_lane_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
