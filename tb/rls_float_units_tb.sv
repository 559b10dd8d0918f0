// =============================================================================
// rls_float_units_tb.sv : self-checking testbench of the floating units
// =============================================================================

`timescale 1ns/1ps

module rls_float_units_tb;

  localparam int MAX_VECTORS = 32768;
  localparam int ERROR_PRINT_LIMIT = 8;
  localparam int DRAIN_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 200000;

  // One line of each vector file: idle cycles before the operand, the
  // operand, then the expected result. Exponents are stored in 12 bits and
  // the norm operands in 40.
  typedef struct packed {
    logic  [3:0] gap;
    logic [15:0] mant;
    logic  [7:0] exp;
    logic [15:0] result_mant;
    logic  [7:0] result_exp;
    logic  [3:0] flags;
  } recip_vector_t;

  typedef struct packed {
    logic  [3:0] gap;
    logic [39:0] re;
    logic [39:0] im;
    logic [11:0] lsb;
    logic [15:0] result_re;
    logic [15:0] result_im;
    logic [11:0] result_exp;
    logic  [3:0] flags;
  } norm_vector_t;

  typedef struct packed {
    logic  [3:0] gap;
    logic  [3:0] a_flags;
    logic [15:0] a_re;
    logic [15:0] a_im;
    logic [11:0] a_exp;
    logic  [3:0] b_flags;
    logic [15:0] b_re;
    logic [15:0] b_im;
    logic [11:0] b_exp;
    logic [15:0] result_re;
    logic [15:0] result_im;
    logic [11:0] result_exp;
    logic  [3:0] flags;
  } add_vector_t;

  typedef struct packed {
    logic  [3:0] gap;
    logic  [3:0] mode;
    logic  [3:0] value_flags;
    logic [15:0] scalar_mant;
    logic [11:0] scalar_exp;
    logic [15:0] value_re;
    logic [15:0] value_im;
    logic [11:0] value_exp;
    logic [15:0] result_re;
    logic [15:0] result_im;
    logic [11:0] result_exp;
    logic  [3:0] flags;
  } scale_vector_t;

  // Results as compared: mantissas, exponent and flag
  typedef struct packed {
    logic [15:0] re;
    logic [15:0] im;
    logic  [9:0] exp;
    logic        flag;
  } result_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and units
  // ---------------------------------------------------------------------------

  logic clk;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  // The reset forces every clock gate open, as in the slice.
  logic rst_n;
  logic gate_force;
  logic scan_en;

  assign gate_force = !rst_n;
  assign scan_en    = 1'b0;

  logic              recip_in_valid;
  logic       [15:0] recip_mant;
  logic signed [7:0] recip_exp;
  logic              recip_result_valid;
  logic       [15:0] recip_result_mant;
  logic signed [7:0] recip_result_exp;
  logic              recip_result_saturated;

  rls_recip_pipeline recip_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_force       (gate_force),
    .scan_en          (scan_en),
    .operand_valid    (recip_in_valid),
    .operand_mant     (recip_mant),
    .operand_exp      (recip_exp),
    .result_valid     (recip_result_valid),
    .result_mant      (recip_result_mant),
    .result_exp       (recip_result_exp),
    .result_saturated (recip_result_saturated)
  );

  logic               norm_in_valid;
  logic signed [36:0] norm_re;
  logic signed [36:0] norm_im;
  logic signed  [9:0] norm_lsb;
  logic               norm_result_valid;
  logic signed [15:0] norm_result_re;
  logic signed [15:0] norm_result_im;
  logic signed  [9:0] norm_result_exp;
  logic               norm_result_zero;

  rls_cfloat_norm norm_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .in_valid     (norm_in_valid),
    .in_re        (norm_re),
    .in_im        (norm_im),
    .in_lsb       (norm_lsb),
    .result_valid (norm_result_valid),
    .result_re    (norm_result_re),
    .result_im    (norm_result_im),
    .result_exp   (norm_result_exp),
    .result_zero  (norm_result_zero)
  );

  logic               add_in_valid;
  logic signed [15:0] add_a_re;
  logic signed [15:0] add_a_im;
  logic signed  [9:0] add_a_exp;
  logic               add_a_zero;
  logic signed [15:0] add_b_re;
  logic signed [15:0] add_b_im;
  logic signed  [9:0] add_b_exp;
  logic               add_b_zero;
  logic               add_result_valid;
  logic signed [15:0] add_result_re;
  logic signed [15:0] add_result_im;
  logic signed  [9:0] add_result_exp;
  logic               add_result_zero;

  rls_cfloat_add add_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .in_valid     (add_in_valid),
    .a_re         (add_a_re),
    .a_im         (add_a_im),
    .a_exp        (add_a_exp),
    .a_zero       (add_a_zero),
    .b_re         (add_b_re),
    .b_im         (add_b_im),
    .b_exp        (add_b_exp),
    .b_zero       (add_b_zero),
    .result_valid (add_result_valid),
    .result_re    (add_result_re),
    .result_im    (add_result_im),
    .result_exp   (add_result_exp),
    .result_zero  (add_result_zero)
  );

  logic               scale_in_valid;
  logic               scale_energy;
  logic        [15:0] scale_scalar_mant;
  logic signed  [9:0] scale_scalar_exp;
  logic signed [15:0] scale_value_re;
  logic signed [15:0] scale_value_im;
  logic signed  [9:0] scale_value_exp;
  logic               scale_value_zero;
  logic               scale_result_valid;
  logic signed [15:0] scale_result_re;
  logic signed [15:0] scale_result_im;
  logic signed  [9:0] scale_result_exp;
  logic               scale_result_zero;

  rls_cfloat_scale scale_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .in_valid     (scale_in_valid),
    .in_energy    (scale_energy),
    .scalar_mant  (scale_scalar_mant),
    .scalar_exp   (scale_scalar_exp),
    .value_re     (scale_value_re),
    .value_im     (scale_value_im),
    .value_exp    (scale_value_exp),
    .value_zero   (scale_value_zero),
    .result_valid (scale_result_valid),
    .result_re    (scale_result_re),
    .result_im    (scale_result_im),
    .result_exp   (scale_result_exp),
    .result_zero  (scale_result_zero)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  localparam int RECIP = 0;
  localparam int NORM = 1;
  localparam int ADD = 2;
  localparam int SCALE = 3;
  localparam int UNITS = 4;

  string unit_names [UNITS] = '{"recip", "norm", "add", "scale"};
  string flag_names [UNITS] = '{"saturated", "zero", "zero", "zero"};
  string case_folder = "tests/cases";

  logic  [55:0] recip_vectors [MAX_VECTORS];
  logic [143:0] norm_vectors [MAX_VECTORS];
  logic [147:0] add_vectors [MAX_VECTORS];
  logic [131:0] scale_vectors [MAX_VECTORS];
  logic  [31:0] count_words [UNITS];

  int vector_count [UNITS];
  int latency [UNITS];

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  // +corrupt=N flips bit 0 of the expected result of vector N of every unit,
  // so that a working bench must report exactly one mismatch a unit.
  int     corrupt_index = -1;
  int     errors = 0;
  int     unit_errors [UNITS];
  int     sent [UNITS];
  int     received [UNITS];
  int     idle [UNITS];
  int     flagged [UNITS];
  longint issue_cycle [UNITS][MAX_VECTORS];
  longint cycle = 0;
  logic   streaming = 1'b0;
  logic   sweeping = 1'b0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input int unit, input string message);
    errors++;
    unit_errors[unit]++;
    if (unit_errors[unit] <= ERROR_PRINT_LIMIT) begin
      $display("rls_float_units_tb: FAIL %s %s", unit_names[unit], message);
    end
  endtask

  // Every result is checked for its order, its latency and its value.
  task automatic check(input int unit, input logic valid, input result_t actual, input result_t defined);
    result_t expected;
    int      index;
    if (valid === 1'b0) begin
      return;
    end
    if (valid !== 1'b1) begin
      fail(unit, $sformatf("result valid is %b in cycle %0d", valid, cycle));
      return;
    end
    if (sweeping) begin
      fail(unit, $sformatf("result after a reset in cycle %0d", cycle));
      return;
    end
    index = received[unit];
    received[unit]++;
    if (index >= vector_count[unit]) begin
      fail(unit, $sformatf("result %0d beyond the %0d vectors", index, vector_count[unit]));
      return;
    end
    if (cycle - issue_cycle[unit][index] != longint'(latency[unit])) begin
      fail(unit, $sformatf("vector %0d: result %0d cycles after its operand, latency %0d",
                           index, cycle - issue_cycle[unit][index], latency[unit]));
    end
    expected = defined;
    if (index == corrupt_index) begin
      expected.re[0] = ~expected.re[0];
    end
    if (actual !== expected) begin
      fail(unit, $sformatf("vector %0d: (%h, %h) exp %0d flag %b, expected (%h, %h) exp %0d flag %b",
                           index, actual.re, actual.im, $signed(actual.exp), actual.flag,
                           expected.re, expected.im, $signed(expected.exp), expected.flag));
    end
    flagged[unit] += int'(actual.flag === 1'b1);
  endtask

  // The next vector is issued once its gap of idle cycles has passed.
  function automatic logic issue(input int unit, input logic [3:0] gap);
    if (!streaming || sent[unit] >= vector_count[unit]) begin
      return 1'b0;
    end
    if (idle[unit] < int'(gap)) begin
      idle[unit]++;
      return 1'b0;
    end
    idle[unit] = 0;
    issue_cycle[unit][sent[unit]] = cycle;
    sent[unit]++;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  // Results are checked and operands applied at the falling edge. Operands
  // carry noise while their valid is low.
  recip_vector_t recip_next;
  recip_vector_t recip_done;

  always @(negedge clk) begin
    recip_done = recip_vector_t'(recip_vectors[received[RECIP]]);
    check(RECIP, recip_result_valid,
          {recip_result_mant, 16'd0, 10'(recip_result_exp), recip_result_saturated},
          {recip_done.result_mant, 16'd0, 10'($signed(recip_done.result_exp)), recip_done.flags[0]});
    recip_next     = recip_vector_t'(recip_vectors[sent[RECIP]]);
    recip_in_valid = issue(RECIP, recip_next.gap);
    recip_mant     = recip_in_valid ? recip_next.mant : 16'($urandom);
    recip_exp      = recip_in_valid ? recip_next.exp : 8'($urandom);
  end

  norm_vector_t norm_next;
  norm_vector_t norm_done;

  always @(negedge clk) begin
    norm_done = norm_vector_t'(norm_vectors[received[NORM]]);
    check(NORM, norm_result_valid,
          {norm_result_re, norm_result_im, norm_result_exp, norm_result_zero},
          {norm_done.result_re, norm_done.result_im, norm_done.result_exp[9:0], norm_done.flags[0]});
    norm_next     = norm_vector_t'(norm_vectors[sent[NORM]]);
    norm_in_valid = issue(NORM, norm_next.gap);
    norm_re       = norm_in_valid ? norm_next.re[36:0] : 37'({$urandom, $urandom});
    norm_im       = norm_in_valid ? norm_next.im[36:0] : 37'({$urandom, $urandom});
    norm_lsb      = norm_in_valid ? norm_next.lsb[9:0] : 10'($urandom);
  end

  add_vector_t add_next;
  add_vector_t add_done;

  always @(negedge clk) begin
    add_done = add_vector_t'(add_vectors[received[ADD]]);
    check(ADD, add_result_valid,
          {add_result_re, add_result_im, add_result_exp, add_result_zero},
          {add_done.result_re, add_done.result_im, add_done.result_exp[9:0], add_done.flags[0]});
    add_next     = add_vector_t'(add_vectors[sent[ADD]]);
    add_in_valid = issue(ADD, add_next.gap);
    add_a_re     = add_in_valid ? add_next.a_re : 16'($urandom);
    add_a_im     = add_in_valid ? add_next.a_im : 16'($urandom);
    add_a_exp    = add_in_valid ? add_next.a_exp[9:0] : 10'($urandom);
    add_a_zero   = add_in_valid ? add_next.a_flags[0] : 1'($urandom);
    add_b_re     = add_in_valid ? add_next.b_re : 16'($urandom);
    add_b_im     = add_in_valid ? add_next.b_im : 16'($urandom);
    add_b_exp    = add_in_valid ? add_next.b_exp[9:0] : 10'($urandom);
    add_b_zero   = add_in_valid ? add_next.b_flags[0] : 1'($urandom);
  end

  scale_vector_t scale_next;
  scale_vector_t scale_done;

  always @(negedge clk) begin
    scale_done = scale_vector_t'(scale_vectors[received[SCALE]]);
    check(SCALE, scale_result_valid,
          {scale_result_re, scale_result_im, scale_result_exp, scale_result_zero},
          {scale_done.result_re, scale_done.result_im, scale_done.result_exp[9:0], scale_done.flags[0]});
    scale_next        = scale_vector_t'(scale_vectors[sent[SCALE]]);
    scale_in_valid    = issue(SCALE, scale_next.gap);
    scale_energy      = scale_in_valid ? scale_next.mode[0] : 1'($urandom);
    scale_scalar_mant = scale_in_valid ? scale_next.scalar_mant : 16'($urandom);
    scale_scalar_exp  = scale_in_valid ? scale_next.scalar_exp[9:0] : 10'($urandom);
    scale_value_re    = scale_in_valid ? scale_next.value_re : 16'($urandom);
    scale_value_im    = scale_in_valid ? scale_next.value_im : 16'($urandom);
    scale_value_exp   = scale_in_valid ? scale_next.value_exp[9:0] : 10'($urandom);
    scale_value_zero  = scale_in_valid ? scale_next.value_flags[0] : 1'($urandom);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  function automatic logic all_received();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (received[unit] < vector_count[unit]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // One operand enters every unit whose latency exceeds the abort cycle, and
  // the reset in that cycle must leave no result behind. Stream counts change
  // at the rising edge, away from the drivers.
  task automatic reset_sweep();
    int longest;
    longest = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      longest = (latency[unit] > longest) ? latency[unit] : longest;
    end
    sweeping = 1'b1;
    for (int abort = 0; abort < longest; abort++) begin
      @(posedge clk);
      for (int unit = 0; unit < UNITS; unit++) begin
        sent[unit]         = 0;
        idle[unit]         = 0;
        received[unit]     = 0;
        vector_count[unit] = (latency[unit] > abort) ? 1 : 0;
      end
      @(negedge clk);
      repeat (abort) @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (DRAIN_CYCLES) @(negedge clk);
    end
    sweeping = 1'b0;
  endtask

  int stream_errors;

  initial begin
    rst_n = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_errors[unit]  = 0;
      sent[unit]         = 0;
      received[unit]     = 0;
      idle[unit]         = 0;
      flagged[unit]      = 0;
      vector_count[unit] = 0;
    end
    latency[RECIP] = recip_unit.LATENCY;
    latency[NORM]  = norm_unit.LATENCY;
    latency[ADD]   = add_unit.LATENCY;
    latency[SCALE] = scale_unit.LATENCY;

    if ($value$plusargs("cases=%s", case_folder)) begin
      $display("rls_float_units_tb: vectors from %s", case_folder);
    end
    if ($value$plusargs("corrupt=%d", corrupt_index)) begin
      $display("rls_float_units_tb: expected result of vector %0d corrupted in every unit", corrupt_index);
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      count_words[unit] = '0;
    end
    $readmemh({case_folder, "/float_count.hex"}, count_words);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (count_words[unit] < 1 || count_words[unit] > MAX_VECTORS) begin
        $display("rls_float_units_tb: no usable %s vector count in %s/float_count.hex", unit_names[unit], case_folder);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $readmemh({case_folder, "/float_recip.hex"}, recip_vectors, 0, int'(count_words[RECIP]) - 1);
    $readmemh({case_folder, "/float_norm.hex"}, norm_vectors, 0, int'(count_words[NORM]) - 1);
    $readmemh({case_folder, "/float_add.hex"}, add_vectors, 0, int'(count_words[ADD]) - 1);
    $readmemh({case_folder, "/float_scale.hex"}, scale_vectors, 0, int'(count_words[SCALE]) - 1);

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // all four streams at once, until every result is in
    @(posedge clk);
    for (int unit = 0; unit < UNITS; unit++) begin
      vector_count[unit] = int'(count_words[unit]);
    end
    streaming = 1'b1;
    while (!all_received() && cycle < longint'(TIMEOUT_CYCLES)) begin
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (received[unit] != vector_count[unit]) begin
        fail(unit, $sformatf("%0d results of %0d vectors", received[unit], vector_count[unit]));
      end
      $display("rls_float_units_tb: %-5s %0d vectors, %0d results, latency %0d, %0d %s, %0d errors",
               unit_names[unit], vector_count[unit], received[unit], latency[unit], flagged[unit],
               flag_names[unit], unit_errors[unit]);
    end
    $display("rls_float_units_tb: %0d cycles for the streams", cycle);

    stream_errors = errors;
    reset_sweep();
    $display("rls_float_units_tb: reset in every cycle of an operation in flight, %0d errors",
             errors - stream_errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rls_float_units_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
