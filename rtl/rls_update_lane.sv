// ============================================================================
// rls_update_lane.sv : multiply-accumulate lane of the factored update
// ============================================================================

module rls_update_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_force,
  input  logic               scan_en,

  input  logic               issue_valid,
  input  logic               issue_first,
  input  logic               issue_last,
  input  logic signed [15:0] issue_a_re,
  input  logic signed [15:0] issue_a_im,
  input  logic signed [15:0] issue_b_re,
  input  logic signed [15:0] issue_b_im,
  input  logic        [1:0]  issue_form,
  input  logic               issue_negate,
  input  logic               issue_product_enable,
  input  logic signed [7:0]  issue_product_shift,
  input  logic signed [31:0] issue_addend_re,
  input  logic signed [31:0] issue_addend_im,
  input  logic signed [7:0]  issue_addend_shift,
  input  logic               issue_limit,
  input  logic               issue_normalize,
  input  logic signed [9:0]  issue_lsb,
  input  logic        [4:0]  issue_round_shift,
  input  logic               issue_wide,
  input  logic [TAG_WIDTH-1:0]  issue_tag,

  output logic               result_valid,
  output logic               result_float,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im,
  output logic signed [9:0]  result_exp,
  output logic               result_zero,
  output logic signed [31:0] result_fixed_re,
  output logic signed [31:0] result_fixed_im,
  output logic               result_held,
  output logic               result_limited,
  output logic [TAG_WIDTH-1:0]  result_tag
);

  localparam int                 FLOAT_LATENCY = 7;
  localparam int                 FIXED_LATENCY = 7;

  localparam logic        [1:0]  FORM_CONJ_A   = 2'd1;
  localparam logic        [1:0]  FORM_CONJ_B   = 2'd2;

  localparam logic signed [35:0] TERM_LIMIT    = 36'sh3_ffff_ffff;
  localparam logic signed [36:0] WIDE_LIMIT    = 37'sh0_7fff_ffff;
  localparam logic signed [36:0] NARROW_HIGH   = 37'sd32767;
  localparam logic signed [36:0] NARROW_LOW    = -37'sd32768;
  localparam logic        [32:0] BOOTH_OFFSET  = 33'h1_5556_0000;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Left shifts are positive. The magnitude is clamped to 63, which still
  // shifts every bit out in both directions.
  function automatic logic [5:0] shift_amount(input logic signed [7:0] shift);
    logic [7:0] magnitude;
    magnitude = shift[7] ? 8'(-shift) : 8'(shift);
    return (magnitude > 8'd63) ? 6'd63 : magnitude[5:0];
  endfunction

  // Aligned term, mod 2^36 without the limit. With the limit a term outside
  // +/-(2^34 - 1) is held, -2^34 included. Bit k of the value reaches bit 34
  // under a left shift of 34 - k or more, so every bit in that reach must
  // equal the sign. A left shift runs through the right shifter on the
  // bit-reversed value, so both directions share one shifter.
  function automatic logic [36:0] align(input logic signed [32:0] value, input logic left,
                                        input logic [5:0] amount, input logic limit);
    logic signed [35:0] extended;
    logic signed [36:0] source;
    logic        [35:0] shifted;
    logic        [35:0] aligned;
    logic        [32:0] reach;
    logic               outside;
    logic               lowest;
    for (int k = 0; k < 33; k++) begin
      reach[k] = left && amount >= 6'(34 - k);
    end
    extended = 36'(value);
    source[36] = !left && value[32];
    for (int k = 0; k < 36; k++) begin
      source[k] = left ? extended[35 - k] : extended[k];
    end
    shifted = 36'(source >>> amount);
    for (int k = 0; k < 36; k++) begin
      aligned[k] = left ? shifted[35 - k] : shifted[k];
    end
    outside = |((value ^ {33{value[32]}}) & reach);
    lowest  = value[32] && !outside && !(|(value & ~reach));
    if (limit && (outside || lowest)) begin
      return {1'b1, value[32] ? -TERM_LIMIT : TERM_LIMIT};
    end
    return {1'b0, aligned};
  endfunction

  // Radix-4 Booth product, exact mod 2^33. Each row is flipped in its sign
  // bit in place of a sign extension, and the rows' offsets of -2^17 are
  // summed into one constant.
  function automatic logic [32:0] booth_product(input logic signed [16:0] multiplicand,
                                                input logic signed [15:0] multiplier,
                                                input logic [32:0] addend);
    logic [16:0] digits;
    logic [32:0] sum;
    logic        negative;
    logic        single;
    logic        double;
    logic [17:0] selected;
    logic [17:0] row;
    digits = {multiplier, 1'b0};
    sum    = addend + BOOTH_OFFSET;
    for (int j = 0; j < 8; j++) begin
      negative = digits[2 * j + 2];
      single   = digits[2 * j + 1] ^ digits[2 * j];
      double   = (digits[2 * j + 2] ^ digits[2 * j + 1]) & !single;
      selected = ({18{single}} & 18'(multiplicand)) | ({18{double}} & {multiplicand, 1'b0});
      row      = selected ^ {18{negative}};
      sum      = sum + (33'({!row[17], row[16:0]}) << (2 * j)) + (33'(negative) << (2 * j));
    end
    return sum;
  endfunction

  // Symmetric limit of the wide results, so U' never holds -2^31
  function automatic logic [32:0] limit_fixed(input logic signed [36:0] value, input logic wide);
    logic signed [36:0] high;
    logic signed [36:0] low;
    high = wide ? WIDE_LIMIT : NARROW_HIGH;
    low  = wide ? -WIDE_LIMIT : NARROW_LOW;
    if (value > high) begin
      return {1'b1, high[31:0]};
    end else if (value < low) begin
      return {1'b1, low[31:0]};
    end
    return {1'b0, value[31:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  logic lane_clk;
  logic lane_active;
  logic valid_operand;
  logic valid_partial;
  logic valid_product;
  logic valid_aligned;
  logic valid_sum;
  logic valid_rounded;

  assign lane_active = issue_valid | valid_operand | valid_partial | valid_product | valid_aligned
                     | valid_sum | valid_rounded | result_valid;

  rls_clock_gate lane_gate (
    .clk       (clk),
    .enable    (lane_active),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  // The complex product takes three real products: k1 = b_re (a_re + a_im),
  // k2 = a_re (b_re - b_im) and k3 = a_im (b_re + b_im), with real part
  // k1 - k3 and imaginary part k1 - k2. For a times the conjugate of b, the
  // two sums of b trade places, so a_re and a_im are swapped in k2 and k3,
  // and k2 and k3 in the parts. The conjugate of a times b is taken as the
  // conjugate of that product.
  //
  // The pre-adds do not fit in front of the multipliers, so they are placed
  // ahead of the operand registers as byte sums. The carry between the bytes
  // adds one row to each multiplier, which keeps the issue paths short.
  logic               conjugate;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_im_inverse;

  assign conjugate    = issue_form == FORM_CONJ_A || issue_form == FORM_CONJ_B;
  assign a_re         = issue_product_enable ? issue_a_re : 16'sd0;
  assign a_im         = issue_product_enable ? issue_a_im : 16'sd0;
  assign b_im_inverse = ~issue_b_im;

  logic signed [15:0] operand_b_re;
  logic signed [8:0]  operand_sum_a_high;
  logic        [8:0]  operand_sum_a_low;
  logic signed [15:0] operand_a_difference;
  logic signed [8:0]  operand_difference_b_high;
  logic        [8:0]  operand_difference_b_low;
  logic signed [15:0] operand_a_sum;
  logic signed [8:0]  operand_sum_b_high;
  logic        [8:0]  operand_sum_b_low;
  logic               operand_swap;
  logic               operand_negate_re;
  logic               operand_negate_im;
  logic signed [7:0]  operand_product_shift;
  logic signed [31:0] operand_addend_re;
  logic signed [31:0] operand_addend_im;
  logic signed [7:0]  operand_addend_shift;
  logic               operand_first;
  logic               operand_last;
  logic               operand_limit;
  logic               operand_normalize;
  logic signed [9:0]  operand_lsb;
  logic        [4:0]  operand_round_shift;
  logic               operand_wide;
  logic [TAG_WIDTH-1:0]  operand_tag;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
    end else begin
      valid_operand <= issue_valid;
    end
  end

  // The addend is taken from the first issue of a pass and the output fields
  // from the last. An issue without a product zeroes operand a, so its term
  // is exactly zero.
  always_ff @(posedge lane_clk) begin
    operand_b_re              <= issue_b_re;
    operand_sum_a_high        <= 9'(signed'(a_re[15:8])) + 9'(signed'(a_im[15:8]));
    operand_sum_a_low         <= 9'(a_re[7:0]) + 9'(a_im[7:0]);
    operand_a_difference      <= conjugate ? a_im : a_re;
    operand_difference_b_high <= 9'(signed'(issue_b_re[15:8])) + 9'(signed'(b_im_inverse[15:8]));
    operand_difference_b_low  <= 9'(issue_b_re[7:0]) + 9'(b_im_inverse[7:0]) + 9'd1;
    operand_a_sum             <= conjugate ? a_re : a_im;
    operand_sum_b_high        <= 9'(signed'(issue_b_re[15:8])) + 9'(signed'(issue_b_im[15:8]));
    operand_sum_b_low         <= 9'(issue_b_re[7:0]) + 9'(issue_b_im[7:0]);
    operand_swap              <= conjugate;
    operand_negate_re         <= issue_negate;
    operand_negate_im         <= issue_negate ^ (issue_form == FORM_CONJ_A);
    operand_product_shift     <= issue_product_shift;
    operand_addend_re         <= issue_addend_re;
    operand_addend_im         <= issue_addend_im;
    operand_addend_shift      <= issue_addend_shift;
    operand_first             <= issue_first;
    operand_last              <= issue_last;
    operand_limit             <= issue_limit;
    operand_normalize         <= issue_normalize;
    operand_lsb               <= issue_lsb;
    operand_round_shift       <= issue_round_shift;
    operand_wide              <= issue_wide;
    operand_tag               <= issue_tag;
  end

  // --------------------------------------------------------------------------
  // Multiply, first stage
  // --------------------------------------------------------------------------

  // Pre-adds without their middle carry, and the rows that the carries add
  logic signed [16:0] sum_a;
  logic signed [16:0] difference_b;
  logic signed [16:0] sum_b;
  logic signed [23:0] sum_a_row;
  logic signed [23:0] difference_b_row;
  logic signed [23:0] sum_b_row;

  assign sum_a            = {operand_sum_a_high, operand_sum_a_low[7:0]};
  assign difference_b     = {operand_difference_b_high, operand_difference_b_low[7:0]};
  assign sum_b            = {operand_sum_b_high, operand_sum_b_low[7:0]};
  assign sum_a_row        = operand_sum_a_low[8] ? {operand_b_re, 8'd0} : 24'sd0;
  assign difference_b_row = operand_difference_b_low[8] ? {operand_a_difference, 8'd0} : 24'sd0;
  assign sum_b_row        = operand_sum_b_low[8] ? {operand_a_sum, 8'd0} : 24'sd0;

  logic signed [32:0] partial_k1;
  logic signed [32:0] partial_k2;
  logic signed [32:0] partial_k3;
  logic               partial_swap;
  logic               partial_negate_re;
  logic               partial_negate_im;
  logic               partial_product_left;
  logic        [5:0]  partial_product_amount;
  logic signed [31:0] partial_addend_re;
  logic signed [31:0] partial_addend_im;
  logic               partial_addend_left;
  logic        [5:0]  partial_addend_amount;
  logic               partial_first;
  logic               partial_last;
  logic               partial_limit;
  logic               partial_normalize;
  logic signed [9:0]  partial_lsb;
  logic        [4:0]  partial_round_shift;
  logic               partial_wide;
  logic [TAG_WIDTH-1:0]  partial_tag;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
    end else begin
      valid_partial <= valid_operand;
    end
  end

  always_ff @(posedge lane_clk) begin
    partial_k1             <= booth_product(sum_a, operand_b_re, 33'(sum_a_row));
    partial_k2             <= booth_product(difference_b, operand_a_difference, 33'(difference_b_row));
    partial_k3             <= booth_product(sum_b, operand_a_sum, 33'(sum_b_row));
    partial_swap           <= operand_swap;
    partial_negate_re      <= operand_negate_re;
    partial_negate_im      <= operand_negate_im;
    partial_product_left   <= !operand_product_shift[7];
    partial_product_amount <= shift_amount(operand_product_shift);
    partial_addend_re      <= operand_addend_re;
    partial_addend_im      <= operand_addend_im;
    partial_addend_left    <= !operand_addend_shift[7];
    partial_addend_amount  <= shift_amount(operand_addend_shift);
    partial_first          <= operand_first;
    partial_last           <= operand_last;
    partial_limit          <= operand_limit;
    partial_normalize      <= operand_normalize;
    partial_lsb            <= operand_lsb;
    partial_round_shift    <= operand_round_shift;
    partial_wide           <= operand_wide;
    partial_tag            <= operand_tag;
  end

  // --------------------------------------------------------------------------
  // Multiply, second stage
  // --------------------------------------------------------------------------

  // A part k1 - k is k1 plus k inverted plus one, and the negated part is
  // k1 inverted plus k plus one.
  logic [32:0] subtrahend_re;
  logic [32:0] subtrahend_im;
  logic [32:0] term_re;
  logic [32:0] term_im;

  assign subtrahend_re = partial_swap ? partial_k2 : partial_k3;
  assign subtrahend_im = partial_swap ? partial_k3 : partial_k2;
  assign term_re       = partial_k1 ^ {33{partial_negate_re}};
  assign term_im       = partial_k1 ^ {33{partial_negate_im}};

  // The addend has no multiply, so it is aligned a stage ahead of the product.
  logic [36:0] addend_term_re;
  logic [36:0] addend_term_im;

  assign addend_term_re = align(33'(partial_addend_re), partial_addend_left, partial_addend_amount,
                                partial_limit);
  assign addend_term_im = align(33'(partial_addend_im), partial_addend_left, partial_addend_amount,
                                partial_limit);

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic               product_left;
  logic        [5:0]  product_amount;
  logic signed [35:0] product_addend_re;
  logic signed [35:0] product_addend_im;
  logic               product_addend_held;
  logic               product_first;
  logic               product_last;
  logic               product_limit;
  logic               product_normalize;
  logic signed [9:0]  product_lsb;
  logic        [4:0]  product_round_shift;
  logic               product_wide;
  logic [TAG_WIDTH-1:0]  product_tag;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_partial;
    end
  end

  always_ff @(posedge lane_clk) begin
    product_re          <= signed'(term_re + (subtrahend_re ^ {33{!partial_negate_re}}) + 33'd1);
    product_im          <= signed'(term_im + (subtrahend_im ^ {33{!partial_negate_im}}) + 33'd1);
    product_left        <= partial_product_left;
    product_amount      <= partial_product_amount;
    product_addend_re   <= addend_term_re[35:0];
    product_addend_im   <= addend_term_im[35:0];
    product_addend_held <= addend_term_re[36] | addend_term_im[36];
    product_first       <= partial_first;
    product_last        <= partial_last;
    product_limit       <= partial_limit;
    product_normalize   <= partial_normalize;
    product_lsb         <= partial_lsb;
    product_round_shift <= partial_round_shift;
    product_wide        <= partial_wide;
    product_tag         <= partial_tag;
  end

  // --------------------------------------------------------------------------
  // Product alignment
  // --------------------------------------------------------------------------

  logic [36:0] product_term_re;
  logic [36:0] product_term_im;

  assign product_term_re = align(product_re, product_left, product_amount, product_limit);
  assign product_term_im = align(product_im, product_left, product_amount, product_limit);

  logic signed [35:0] aligned_re;
  logic signed [35:0] aligned_im;
  logic               aligned_held;
  logic signed [35:0] aligned_addend_re;
  logic signed [35:0] aligned_addend_im;
  logic               aligned_addend_held;
  logic               aligned_first;
  logic               aligned_last;
  logic               aligned_normalize;
  logic signed [9:0]  aligned_lsb;
  logic        [4:0]  aligned_round_shift;
  logic               aligned_wide;
  logic [TAG_WIDTH-1:0]  aligned_tag;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_aligned <= 1'b0;
    end else begin
      valid_aligned <= valid_product;
    end
  end

  always_ff @(posedge lane_clk) begin
    aligned_re          <= product_term_re[35:0];
    aligned_im          <= product_term_im[35:0];
    aligned_held        <= product_term_re[36] | product_term_im[36];
    aligned_addend_re   <= product_addend_re;
    aligned_addend_im   <= product_addend_im;
    aligned_addend_held <= product_addend_held;
    aligned_first       <= product_first;
    aligned_last        <= product_last;
    aligned_normalize   <= product_normalize;
    aligned_lsb         <= product_lsb;
    aligned_round_shift <= product_round_shift;
    aligned_wide        <= product_wide;
    aligned_tag         <= product_tag;
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  // The accumulator wraps at 36 bits. Every pass of the update ends inside
  // +/-(2^35 - 1), so its sum is exact even where a partial sum wraps.
  logic signed [35:0] accumulator_re;
  logic signed [35:0] accumulator_im;
  logic               sum_held;
  logic               sum_last;
  logic               sum_normalize;
  logic signed [9:0]  sum_lsb;
  logic        [4:0]  sum_round_shift;
  logic               sum_wide;
  logic [TAG_WIDTH-1:0]  sum_tag;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
    end else begin
      valid_sum <= valid_aligned;
    end
  end

  // The accumulator has a clock gate of its own, so that it holds over the
  // gaps of a pass without a load enable. The gate is not forced on in reset,
  // because the accumulator has no reset and is loaded only by an issue.
  logic accumulator_clk;

  rls_clock_gate accumulator_gate (
    .clk       (clk),
    .enable    (valid_aligned),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_re <= (aligned_first ? aligned_addend_re : accumulator_re) + aligned_re;
    accumulator_im <= (aligned_first ? aligned_addend_im : accumulator_im) + aligned_im;
    sum_held       <= (aligned_first ? aligned_addend_held : sum_held) | aligned_held;
  end

  always_ff @(posedge lane_clk) begin
    sum_last        <= aligned_last;
    sum_normalize   <= aligned_normalize;
    sum_lsb         <= aligned_lsb;
    sum_round_shift <= aligned_round_shift;
    sum_wide        <= aligned_wide;
    sum_tag         <= aligned_tag;
  end

  // --------------------------------------------------------------------------
  // Normalized output
  // --------------------------------------------------------------------------

  logic norm_valid;

  assign norm_valid = valid_sum && sum_last && sum_normalize;

  rls_cfloat_norm norm (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .in_valid     (norm_valid),
    .in_re        (37'(accumulator_re)),
    .in_im        (37'(accumulator_im)),
    .in_lsb       (sum_lsb),
    .result_valid (),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_exp   (result_exp),
    .result_zero  (result_zero)
  );

  // --------------------------------------------------------------------------
  // Fixed output, shift
  // --------------------------------------------------------------------------

  // The sum is shifted first, one bit wider, and the last bit shifted out is
  // added in the next stage. This rounds exactly as adding half an LSB before
  // the shift, with an incrementer in place of an adder.
  logic signed [36:0] rounded_re;
  logic signed [36:0] rounded_im;
  logic               rounded_wide;
  logic               rounded_float;
  logic               rounded_held;
  logic [TAG_WIDTH-1:0]  rounded_tag;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_rounded <= 1'b0;
    end else begin
      valid_rounded <= valid_sum && sum_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    rounded_re    <= signed'({accumulator_re, 1'b0}) >>> sum_round_shift;
    rounded_im    <= signed'({accumulator_im, 1'b0}) >>> sum_round_shift;
    rounded_wide  <= sum_wide;
    rounded_float <= sum_normalize;
    rounded_held  <= sum_held;
    rounded_tag   <= sum_tag;
  end

  // --------------------------------------------------------------------------
  // Fixed output, round and limit
  // --------------------------------------------------------------------------

  logic signed [35:0] quotient_re;
  logic signed [35:0] quotient_im;
  logic [32:0]        limited_re;
  logic [32:0]        limited_im;

  assign quotient_re = rounded_re[36:1];
  assign quotient_im = rounded_im[36:1];
  assign limited_re  = limit_fixed(37'(quotient_re) + 37'(rounded_re[0]), rounded_wide);
  assign limited_im  = limit_fixed(37'(quotient_im) + 37'(rounded_im[0]), rounded_wide);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_rounded;
    end
  end

  always_ff @(posedge lane_clk) begin
    result_float    <= rounded_float;
    result_fixed_re <= limited_re[31:0];
    result_fixed_im <= limited_im[31:0];
    result_limited  <= !rounded_float && (limited_re[32] || limited_im[32]);
    result_held     <= rounded_held;
    result_tag      <= rounded_tag;
  end

endmodule
