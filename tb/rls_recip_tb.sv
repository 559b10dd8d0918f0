// =============================================================================
// rls_recip_tb.sv : self-checking testbench of the scalar unit
// =============================================================================

`timescale 1ns/1ps

module rls_recip_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int RECIP_BOUND = 10;
  localparam int SWEEP_CYCLES = 16;
  localparam int OPERATION_TIMEOUT = 64;
  localparam int ERROR_PRINT_LIMIT = 20;

  typedef struct packed {
    logic  [3:0] mode;
    logic [39:0] q;
    logic [15:0] sigma_mant;
    logic  [7:0] sigma_exp;
    logic [15:0] lambda;
    logic [15:0] ilam_mant;
    logic  [7:0] ilam_exp;
    logic  [3:0] shift;
  } stimulus_t;

  typedef struct packed {
    logic [15:0] g_mant;
    logic  [7:0] g_exp;
    logic [15:0] sigma_next_mant;
    logic  [7:0] sigma_next_exp;
    logic [15:0] ilam_next_mant;
    logic  [7:0] ilam_next_exp;
    logic  [3:0] flags;
  } result_t;

  // One line of the vector file: idle cycles before start, inputs, results.
  typedef struct packed {
    logic      [3:0] gap;
    stimulus_t       stimulus;
    result_t         expected;
  } vector_t;

  // ---------------------------------------------------------------------------
  // Clock and unit
  // ---------------------------------------------------------------------------

  logic core_clk;

  initial core_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  logic               rst_n;
  logic               start;
  logic               mode;
  logic signed [36:0] q;
  logic        [15:0] sigma_mant;
  logic signed  [7:0] sigma_exp;
  logic        [15:0] lambda;
  logic        [15:0] ilam_mant;
  logic signed  [7:0] ilam_exp;
  logic signed  [3:0] shift;
  logic               busy;
  logic               done;
  logic        [15:0] g_mant;
  logic signed  [7:0] g_exp;
  logic        [15:0] sigma_next_mant;
  logic signed  [7:0] sigma_next_exp;
  logic        [15:0] ilam_next_mant;
  logic signed  [7:0] ilam_next_exp;
  logic               sat_recip;
  logic               sat_exp;

  rls_recip dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .start           (start),
    .mode            (mode),
    .q               (q),
    .sigma_mant      (sigma_mant),
    .sigma_exp       (sigma_exp),
    .lambda          (lambda),
    .ilam_mant       (ilam_mant),
    .ilam_exp        (ilam_exp),
    .shift           (shift),
    .busy            (busy),
    .done            (done),
    .g_mant          (g_mant),
    .g_exp           (g_exp),
    .sigma_next_mant (sigma_next_mant),
    .sigma_next_exp  (sigma_next_exp),
    .ilam_next_mant  (ilam_next_mant),
    .ilam_next_exp   (ilam_next_exp),
    .sat_recip       (sat_recip),
    .sat_exp         (sat_exp)
  );

  // ---------------------------------------------------------------------------
  // Checking helpers
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("rls_recip_tb: FAIL %s", message);
    end
  endtask

  function automatic result_t observed();
    result_t value;
    value.g_mant          = g_mant;
    value.g_exp           = g_exp;
    value.sigma_next_mant = sigma_next_mant;
    value.sigma_next_exp  = sigma_next_exp;
    value.ilam_next_mant  = ilam_next_mant;
    value.ilam_next_exp   = ilam_next_exp;
    value.flags           = {2'b00, sat_recip, sat_exp};
    return value;
  endfunction

  task automatic compare(input result_t expected, input int index, input string when);
    result_t actual;
    actual = observed();
    if (actual !== expected) begin
      fail($sformatf("vector %0d %s: g (%h, %h) sigma_next (%h, %h) ilam_next (%h, %h) flags %b, expected g (%h, %h) sigma_next (%h, %h) ilam_next (%h, %h) flags %b",
                     index, when,
                     actual.g_mant, actual.g_exp, actual.sigma_next_mant, actual.sigma_next_exp,
                     actual.ilam_next_mant, actual.ilam_next_exp, actual.flags[1:0],
                     expected.g_mant, expected.g_exp, expected.sigma_next_mant, expected.sigma_next_exp,
                     expected.ilam_next_mant, expected.ilam_next_exp, expected.flags[1:0]));
    end
  endtask

  // Inputs carry noise outside the start cycle, because the unit must sample them only there.
  task automatic scramble_inputs();
    mode       = 1'($urandom);
    q          = 37'({$urandom, $urandom});
    sigma_mant = 16'($urandom);
    sigma_exp  = 8'($urandom);
    lambda     = 16'($urandom);
    ilam_mant  = 16'($urandom);
    ilam_exp   = 8'($urandom);
    shift      = 4'($urandom);
  endtask

  task automatic apply(input stimulus_t stimulus);
    mode       = stimulus.mode[0];
    q          = stimulus.q[36:0];
    sigma_mant = stimulus.sigma_mant;
    sigma_exp  = stimulus.sigma_exp;
    lambda     = stimulus.lambda;
    ilam_mant  = stimulus.ilam_mant;
    ilam_exp   = stimulus.ilam_exp;
    shift      = stimulus.shift;
  endtask

  // ---------------------------------------------------------------------------
  // Reciprocal bound
  // ---------------------------------------------------------------------------

  // gamma is formed from the aligned sum in step 5 and registered at the end
  // of that cycle as the seed multiplier's operand. The bound runs from that
  // cycle to the cycle in which done is asserted with r and, for a sample, g.
  int          recip_bound = RECIP_BOUND;
  longint      clock_count = 0;
  longint      gamma_cycle = -1;
  logic        gamma_check = 1'b0;
  logic [14:0] gamma_value;
  int          since_gamma;
  int          bound_checks = 0;
  int          gamma_latency = 0;

  always @(posedge core_clk) begin
    clock_count++;

    if (gamma_check && dut.mul_b_q !== gamma_value) begin
      fail($sformatf("gamma %h not registered as the seed multiplier operand (%h)", gamma_value, dut.mul_b_q));
    end
    gamma_check = 1'b0;

    if (!rst_n) begin
      gamma_cycle = -1;
    end else begin
      if (dut.step == 4'd5) begin
        gamma_cycle = clock_count;
        gamma_value = dut.gamma_mant;
        gamma_check = 1'b1;
      end
      if (done) begin
        if (gamma_cycle < 0) begin
          fail("done without a registered gamma");
        end else begin
          since_gamma = int'(clock_count - gamma_cycle);
          bound_checks++;
          if (since_gamma > gamma_latency) begin
            gamma_latency = since_gamma;
          end
          if (since_gamma > recip_bound) begin
            fail($sformatf("done %0d cycles after gamma was registered, bound %0d", since_gamma, recip_bound));
          end
        end
        gamma_cycle = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  string   vector_file = "tests/cases/recip.hex";
  string   count_file = "tests/cases/recip.count.hex";
  logic    [191:0] vectors [MAX_VECTORS];
  logic     [31:0] count_words [1];
  int      vector_count;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int      latency = 0;
  int      cycles;
  int      mode_one_count = 0;
  int      saturated_count = 0;
  int      clamped_count = 0;
  int      back_to_back_count = 0;
  vector_t vector;
  result_t last_result;
  logic    have_result = 1'b0;

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    scramble_inputs();

    if ($value$plusargs("vectors=%s", vector_file)) begin
      $display("rls_recip_tb: vectors from %s", vector_file);
    end
    if ($value$plusargs("count=%s", count_file)) begin
      $display("rls_recip_tb: count from %s", count_file);
    end
    if ($value$plusargs("recip_bound=%d", recip_bound)) begin
      $display("rls_recip_tb: reciprocal bound %0d cycles", recip_bound);
    end
    count_words[0] = '0;
    $readmemh(count_file, count_words);
    vector_count = int'(count_words[0]);
    if (vector_count < 1 || vector_count > MAX_VECTORS) begin
      $display("rls_recip_tb: no usable vector count in %s", count_file);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(vector_file, vectors, 0, vector_count - 1);

    // reset
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);
    if (busy || done) begin
      fail("busy or done after reset");
    end

    // reset in every cycle of an operation, and together with start
    for (int abort_cycle = 0; abort_cycle <= SWEEP_CYCLES; abort_cycle++) begin
      start = 1'b1;
      scramble_inputs();
      if (abort_cycle == 0) begin
        rst_n = 1'b0;
      end
      @(negedge core_clk);
      start = 1'b0;
      for (int cycle = 1; cycle < abort_cycle; cycle++) begin
        scramble_inputs();
        @(negedge core_clk);
      end
      rst_n = 1'b0;
      @(negedge core_clk);
      rst_n = 1'b1;
      repeat (SWEEP_CYCLES + 2) begin
        if (busy || done) begin
          fail($sformatf("busy or done after a reset in cycle %0d of an operation", abort_cycle));
        end
        @(negedge core_clk);
      end
    end

    // vectors, each started after its gap of idle cycles
    for (int index = 0; index < vector_count; index++) begin
      vector = vector_t'(vectors[index]);

      for (int idle = 0; idle < int'(vector.gap); idle++) begin
        start = 1'b0;
        scramble_inputs();
        @(negedge core_clk);
        if (busy || done) begin
          fail($sformatf("vector %0d: busy or done while idle", index));
        end
        if (have_result) begin
          compare(last_result, index - 1, "held");
        end
      end

      if (busy) begin
        fail($sformatf("vector %0d: busy in the start cycle", index));
      end
      if (vector.gap == 4'd0 && have_result) begin
        back_to_back_count++;
      end
      start = 1'b1;
      apply(vector.stimulus);
      @(negedge core_clk);
      start = 1'b0;
      scramble_inputs();
      cycles = 1;
      while (!done && cycles < OPERATION_TIMEOUT) begin
        if (!busy) begin
          fail($sformatf("vector %0d: busy low in cycle %0d", index, cycles));
        end
        @(negedge core_clk);
        scramble_inputs();
        cycles++;
      end
      if (!done) begin
        fail($sformatf("vector %0d: no done within %0d cycles", index, OPERATION_TIMEOUT));
        $display("BENCH FAIL");
        $finish;
      end
      if (busy) begin
        fail($sformatf("vector %0d: busy high with done", index));
      end
      if (latency == 0) begin
        latency = cycles;
      end else if (cycles != latency) begin
        fail($sformatf("vector %0d: done after %0d cycles, not %0d", index, cycles, latency));
      end

      last_result = vector.expected;
      have_result = 1'b1;
      compare(last_result, index, "at done");
      mode_one_count += int'(vector.stimulus.mode[0]);
      saturated_count += int'(vector.expected.flags[1]);
      clamped_count += int'(vector.expected.flags[0]);
    end

    // done is one pulse and the results hold
    start = 1'b0;
    repeat (4) begin
      scramble_inputs();
      @(negedge core_clk);
      if (busy || done) begin
        fail("busy or done after the last operation");
      end
      compare(last_result, vector_count - 1, "held");
    end

    $display("rls_recip_tb: %0d vectors (%0d of mode 1, %0d saturated reciprocals, %0d clamped scales, %0d back to back)",
             vector_count, mode_one_count, saturated_count, clamped_count, back_to_back_count);
    $display("rls_recip_tb: %0d cycles from start to done, %0d from gamma to done (bound %0d), checked on %0d operations",
             latency, gamma_latency, recip_bound, bound_checks);
    if (bound_checks < vector_count) begin
      fail($sformatf("reciprocal bound checked on %0d operations, fewer than the %0d vectors",
                     bound_checks, vector_count));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rls_recip_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    repeat (4000000) @(posedge core_clk);
    $display("rls_recip_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
