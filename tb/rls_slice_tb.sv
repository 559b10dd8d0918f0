// ============================================================================
// rls_slice_tb.sv : self-checking testbench of the RLS slice
// ============================================================================

`timescale 1ns/1ps

module rls_slice_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int DispBits      = 416;
  localparam int ResultBits    = 163;
  localparam int States        = 128;
  localparam int MaxWords      = 4096;
  localparam int InputEntries  = 3;
  localparam int ReturnEntries = 2;
  localparam int ResetCycles   = 16;
  localparam int IdleLimit     = 4000;
  localparam int DrainCycles   = 300;
  localparam int ErrorLimit    = 12;

  // A registered output may still carry its last value in the first cycles of
  // a synchronous reset, so outputs are judged from this reset cycle on.
  localparam int ResetSettle   = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  core_clk;
  logic                  rst_n;
  logic                  disp_valid;
  logic [DispBits-1:0]   disp_data;
  logic                  disp_credit;
  logic                  res_valid;
  logic [ResultBits-1:0] res_data;
  logic                  res_credit;
  logic                  scan_en;
  logic                  test_mode;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;

  rls_slice dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_credit (disp_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string case_name;
  string after_name;
  string start_kind;
  string revision;
  int    stall;
  int    seed;
  int    reset_at;
  real   period_ns;

  // ==========================================================================
  // Case contents
  // ==========================================================================

  logic [DispBits-1:0]   in_words  [MaxWords];
  logic [ResultBits-1:0] out_words [MaxWords];
  logic [31:0]           counts    [2];
  int                    next_same [MaxWords];
  int                    first_of  [States];
  int                    word_count;
  int                    result_count;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {DriveIdle, DriveJunk, DriveRun} drive_t;

  drive_t  drive_mode;
  bit      armed;
  bit      failed;
  longint  cycle;
  longint  last_progress;
  int      expect_ptr [States];
  int      sent;
  int      send_limit;
  int      received;
  int      credits;
  int      held;
  int      reset_edges;
  int      stall_left;
  int      errors;
  longint  sample_done [$];

  // Revision rules, judged on the results alone
  int          skipped;
  int          flagged;
  bit          fields_known [States];
  logic [23:0] fields_seen  [States];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int rand_range(int low, int high);
    int span;
    span = high - low + 1;
    return low + int'($unsigned($random(seed)) % span);
  endfunction

  function automatic logic [DispBits-1:0] junk_word();
    logic [DispBits-1:0] word;
    for (int i = 0; i < DispBits / 32; i++)
      word[32*i +: 32] = $random(seed);
    return word;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (case %s, cycle %0d, sent %0d of %0d, received %0d of %0d)",
             reason, case_name, cycle, sent, word_count, received, result_count);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // Revision A reads NAME.out.hex, revisions B and C NAME.b.out.hex and
  // NAME.c.out.hex.
  function automatic string out_suffix();
    return (revision == "a") ? "" : {".", revision};
  endfunction

  function automatic void show_result(input string label, input logic [ResultBits-1:0] word);
    $display("  %-8s kind %0d state %0d tag %0d snr %h flags sat %0d upd %0d below %0d data %h",
             label, word[130:128], word[137:131], word[143:138], word[159:144],
             word[162], word[161], word[160], word[127:0]);
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case(input string name);
    string base;
    int    state;
    int    last_of [States];

    case_name = name;
    base = {"tests/cases/slice_", name};

    counts[0] = 0;
    counts[1] = 0;
    $readmemh({base, ".count.hex"}, counts);
    word_count   = int'(counts[0]);
    result_count = int'(counts[1]);
    if (word_count < 1 || word_count > MaxWords)
      fail($sformatf("%s.count.hex gives %0d dispatch words, the bench takes 1 to %0d", base, word_count, MaxWords));
    if (result_count != word_count)
      fail("case does not give one result a dispatch word");

    // an all-ones last word shows a missing or short file
    in_words[word_count - 1]    = '1;
    out_words[result_count - 1] = '1;
    $readmemh({base, ".in.hex"}, in_words, 0, word_count - 1);
    $readmemh({base, out_suffix(), ".out.hex"}, out_words, 0, result_count - 1);
    if (in_words[word_count - 1] == '1 || out_words[result_count - 1] == '1)
      fail({"missing or short vector files ", base, ".*.hex"});

    // per-state chains of expected results
    for (int s = 0; s < States; s++) begin
      first_of[s] = -1;
      last_of[s]  = -1;
    end
    for (int i = 0; i < result_count; i++) begin
      state        = int'(out_words[i][137:131]);
      next_same[i] = -1;
      if (out_words[i][137:131] != in_words[i][393:387] || out_words[i][143:138] != in_words[i][399:394])
        fail($sformatf("result %0d of the case does not echo its dispatch word", i));
      if (last_of[state] < 0)
        first_of[state] = i;
      else
        next_same[last_of[state]] = i;
      last_of[state] = i;
    end
  endtask

  // ==========================================================================
  // Revision rules
  // ==========================================================================

  // A SAMPLE is written back unless it is below its threshold, the flag is
  // set only in SAMPLE results of revision C, and es, ul, wexp and wl as read
  // back do not move across updates that were skipped.
  task automatic check_revision_rules(input logic [ResultBits-1:0] got);
    int state;

    state = int'(got[137:131]);
    if (got[130:128] == 3'd0) begin
      if (got[161] == got[160]) begin
        $display("RULE updated %0d with below_threshold %0d (cycle %0d)", got[161], got[160], cycle);
        errors++;
      end
      if (got[162] && revision != "c") begin
        $display("RULE saturation flag set in revision %s (cycle %0d)", revision, cycle);
        errors++;
      end
      if (got[161])
        fields_known[state] = 1'b0;
      else
        skipped++;
      if (got[162])
        flagged++;
    end else begin
      if (got[162:160] != 3'd0) begin
        $display("RULE flags set in a configuration result (cycle %0d)", cycle);
        errors++;
      end
      if (fields_known[state] && got[130:128] != 3'd3 && got[79:56] != fields_seen[state]) begin
        $display("RULE es, ul, wexp and wl of state %0d moved from %h to %h across skipped updates (cycle %0d)",
                 state, fields_seen[state], got[79:56], cycle);
        errors++;
      end
      fields_known[state] = 1'b1;
      fields_seen[state]  = got[79:56];
    end
  endtask

  // ==========================================================================
  // Result check
  // ==========================================================================

  task automatic check_result(input logic [ResultBits-1:0] got);
    int state;
    int index;

    state = int'(got[137:131]);
    index = expect_ptr[state];
    if (index < 0) begin
      $display("MISMATCH unrequested result at cycle %0d", cycle);
      show_result("got", got);
      errors++;
    end else if (index >= sent) begin
      $display("MISMATCH result %0d arrived before its dispatch word (cycle %0d)", index, cycle);
      show_result("got", got);
      errors++;
    end else begin
      expect_ptr[state] = next_same[index];
      received++;
      if (revision != "a")
        check_revision_rules(got);
      if (got !== out_words[index]) begin
        $display("MISMATCH result %0d (state %0d) at cycle %0d", index, state, cycle);
        show_result("expected", out_words[index]);
        show_result("got", got);
        errors++;
      end
      if (got[130:128] == 3'd0)
        sample_done.push_back(cycle);
    end
    if (errors >= ErrorLimit)
      fail($sformatf("%0d result errors", errors));
  endtask

  // ==========================================================================
  // One clock cycle
  // ==========================================================================

  function automatic bit credit_now();
    if (stall == 0)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (rand_range(0, 149) == 0) begin
      stall_left = rand_range(50, 400);
      return 1'b0;
    end
    return rand_range(0, 2) == 0;
  endfunction

  task automatic sample_outputs();
    if (!armed)
      return;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > ResetSettle && res_valid)
        fail("res_valid asserted during reset");
      if (reset_edges > ResetSettle && disp_credit)
        fail("disp_credit asserted during reset");
      return;
    end
    reset_edges = 0;

    if (disp_credit) begin
      credits++;
      last_progress = cycle;
      if (credits > InputEntries)
        fail($sformatf("slice advertised %0d input entries, it has %0d", credits, InputEntries));
    end
    if (res_valid) begin
      held++;
      last_progress = cycle;
      if (held > ReturnEntries)
        fail("result sent without a result credit");
      check_result(res_data);
    end
  endtask

  task automatic drive_inputs();
    case (drive_mode)
      DriveJunk: begin
        disp_valid = 1'($random(seed));
        disp_data  = junk_word();
        res_credit = 1'($random(seed));
      end
      DriveRun: begin
        disp_valid = 1'b0;
        disp_data  = junk_word();
        if (credits > 0 && sent < send_limit && (stall == 0 || rand_range(0, 3) != 0)) begin
          disp_valid = 1'b1;
          disp_data  = in_words[sent];
          sent++;
          credits--;
          last_progress = cycle;
        end
        res_credit = 1'b0;
        if (credit_now() && held > 0) begin
          res_credit = 1'b1;
          held--;
        end
      end
      default: begin
        disp_valid = 1'b0;
        disp_data  = '0;
        res_credit = 1'b0;
      end
    endcase
  endtask

  task automatic step();
    @(posedge core_clk);
    cycle++;
    sample_outputs();
    @(negedge core_clk);
    drive_inputs();
  endtask

  // ==========================================================================
  // Reset and case runs
  // ==========================================================================

  task automatic clear_run();
    for (int s = 0; s < States; s++)
      expect_ptr[s] = first_of[s];
    sent        = 0;
    received    = 0;
    send_limit  = 0;
    skipped     = 0;
    flagged     = 0;
    sample_done.delete();
  endtask

  // Inputs are quiet in the last reset cycle, because the first cycle after
  // the release must not carry a dispatch without a credit.
  task automatic apply_reset(input int length, input bit junk);
    rst_n      = 1'b0;
    armed      = 1'b1;
    drive_mode = junk ? DriveJunk : DriveIdle;
    repeat (length - 1)
      step();
    drive_mode = DriveIdle;
    step();
    rst_n       = 1'b1;
    credits     = 0;
    held        = 0;
    stall_left  = 0;
    reset_edges = 0;
    for (int s = 0; s < States; s++) begin
      expect_ptr[s]  = -1;
      fields_known[s] = 1'b0;
    end
  endtask

  task automatic run_case(input int stop_at);
    clear_run();
    send_limit    = (stop_at >= 0) ? stop_at : word_count;
    drive_mode    = DriveRun;
    last_progress = cycle;

    forever begin
      step();
      if (stop_at >= 0 && sent >= send_limit)
        break;
      if (stop_at < 0 && received == result_count)
        break;
      if (cycle - last_progress > longint'(IdleLimit))
        fail($sformatf("no progress for %0d cycles, %0d input credits, %0d results held",
                       IdleLimit, credits, held));
    end

    // results of a cut run are still in flight when the reset comes
    if (stop_at >= 0) begin
      repeat (rand_range(0, 80))
        step();
      return;
    end

    // no extra result, every input entry advertised again
    repeat (DrainCycles)
      step();
    drive_mode = DriveIdle;
    if (errors > 0)
      fail($sformatf("%0d result errors", errors));
    if (credits != InputEntries)
      fail($sformatf("%0d input entries advertised after the case, expected %0d", credits, InputEntries));
    $display("case %s: %0d results matched", case_name, received);
    if (revision != "a")
      $display("revision %s: %0d updates skipped, %0d results flagged", revision, skipped, flagged);
  endtask

  task automatic report_update_cycles();
    int  count;
    int  first;
    int  last;
    real per_update;

    count = sample_done.size();
    first = count / 5;
    last  = count - 1 - count / 10;
    if (last - first < 64)
      fail($sformatf("only %0d updates in steady state, 64 needed", last - first));
    per_update = real'(sample_done[last] - sample_done[first]) / real'(last - first);
    $display("update_cycles %0.2f over %0d updates (results %0d to %0d)", per_update, last - first, first, last);
    $display("FIGURE update_cycles %0d", int'($ceil(per_update)));
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(400_000.0);
    fail("simulation time limit");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n         = 1'b0;
    disp_valid    = 1'b0;
    disp_data     = '0;
    res_credit    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    drive_mode    = DriveIdle;
    armed         = 1'b0;
    failed        = 1'b0;
    cycle         = 0;
    last_progress = 0;
    sent          = 0;
    send_limit    = 0;
    received      = 0;
    credits       = 0;
    held          = 0;
    reset_edges   = 0;
    stall_left    = 0;
    errors        = 0;
    skipped       = 0;
    flagged       = 0;
    word_count    = 0;
    result_count  = 0;
    for (int s = 0; s < States; s++) begin
      expect_ptr[s] = -1;
      first_of[s]   = -1;
    end

    if (!$value$plusargs("case=%s", case_name))
      case_name = "basic";
    if (!$value$plusargs("after=%s", after_name))
      after_name = "";
    if (!$value$plusargs("start=%s", start_kind))
      start_kind = "reset";
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    if (!$value$plusargs("revision=%s", revision))
      revision = "a";
    revision = revision.tolower();
    if (revision != "a" && revision != "b" && revision != "c")
      fail({"unknown revision ", revision, ", expected a, b or c"});

    // power-up
    if (start_kind == "random") begin
      rst_n      = 1'b1;
      drive_mode = DriveJunk;
      repeat (rand_range(8, 40))
        step();
      apply_reset(rand_range(ResetCycles, 2 * ResetCycles), 1'b1);
    end else begin
      apply_reset(ResetCycles + 4, 1'b0);
    end

    load_case(case_name);
    if (reset_at >= 0) begin
      // reset in mid-traffic, then a case from the start
      run_case(reset_at);
      $display("reset after %0d of %0d dispatch words, %0d results", sent, word_count, received);
      apply_reset(rand_range(ResetCycles, ResetCycles + 8), 1'b0);
      if (after_name != "")
        load_case(after_name);
      run_case(-1);
    end else begin
      run_case(-1);
      if (case_name == "workload" && stall == 0)
        report_update_cycles();
      if (after_name != "") begin
        load_case(after_name);
        apply_reset(ResetCycles, 1'b0);
        run_case(-1);
      end
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
