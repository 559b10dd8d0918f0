// =============================================================================
// rls_cfloat_scale.sv : scalar times complex float, and energy
// =============================================================================

module rls_cfloat_scale
  import rls_cfloat_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_force,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_energy,
  input  logic        [15:0] scalar_mant,
  input  logic signed  [9:0] scalar_exp,
  input  logic signed [15:0] value_re,
  input  logic signed [15:0] value_im,
  input  logic signed  [9:0] value_exp,
  input  logic               value_zero,

  output logic               result_valid,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im,
  output logic signed  [9:0] result_exp,
  output logic               result_zero
);

  localparam int LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_active;
  logic partial_valid;
  logic product_valid;

  assign unit_active = in_valid | partial_valid | product_valid | result_valid;

  rls_clock_gate unit_gate (
    .clk       (clk),
    .enable    (unit_active),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      product_valid <= partial_valid;
      result_valid  <= product_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products
  // ---------------------------------------------------------------------------

  // Both multipliers take a part of the value as their second operand. The
  // first operand is the scalar, or in energy mode the same part, so the
  // products are re^2 and im^2. Each product is split on the part into a
  // low byte (unsigned) and a high byte (signed). The result exponent is
  // base plus the product's bit length.
  logic signed [15:0] live_re;
  logic signed [15:0] live_im;
  logic signed [16:0] multiplicand_re;
  logic signed [16:0] multiplicand_im;
  logic signed  [8:0] re_low;
  logic signed  [7:0] re_high;
  logic signed  [8:0] im_low;
  logic signed  [7:0] im_high;
  logic signed  [9:0] base;

  assign live_re         = value_zero ? 16'sd0 : value_re;
  assign live_im         = value_zero ? 16'sd0 : value_im;
  assign multiplicand_re = in_energy ? 17'(live_re) : 17'(scalar_mant);
  assign multiplicand_im = in_energy ? 17'(live_im) : 17'(scalar_mant);
  assign re_low          = 9'(live_re[7:0]);
  assign re_high         = live_re[15:8];
  assign im_low          = 9'(live_im[7:0]);
  assign im_high         = live_im[15:8];
  assign base            = in_energy ? (value_exp <<< 1) - 10'sd29 : scalar_exp + value_exp - 10'sd29;

  logic signed [25:0] partial_re_low;
  logic signed [24:0] partial_re_high;
  logic signed [25:0] partial_im_low;
  logic signed [24:0] partial_im_high;
  logic signed  [9:0] partial_base;
  logic               partial_energy;

  always_ff @(posedge unit_clk) begin
    partial_re_low  <= multiplicand_re * re_low;
    partial_re_high <= multiplicand_re * re_high;
    partial_im_low  <= multiplicand_im * im_low;
    partial_im_high <= multiplicand_im * im_high;
    partial_base    <= base;
    partial_energy  <= in_energy;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: products and their bit length
  // ---------------------------------------------------------------------------

  // The energy is the four partials summed, never negative. Its terms are
  // paired low with low and high with high, so that synthesis can't reuse
  // the product sums and chain two carry paths.
  logic signed [32:0] term_re_low;
  logic signed [32:0] term_re_high;
  logic signed [32:0] term_im_low;
  logic signed [32:0] term_im_high;
  logic signed [32:0] product_re_next;
  logic signed [32:0] product_im_next;
  logic        [32:0] negated_re;
  logic        [32:0] negated_im;
  logic        [32:0] energy_next;
  logic        [32:0] magnitude_re;
  logic        [32:0] magnitude_im;
  logic        [32:0] magnitude;

  assign term_re_low     = 33'(partial_re_low);
  assign term_re_high    = 33'(partial_re_high) <<< 8;
  assign term_im_low     = 33'(partial_im_low);
  assign term_im_high    = 33'(partial_im_high) <<< 8;
  assign product_re_next = term_re_low + term_re_high;
  assign product_im_next = term_im_low + term_im_high;
  assign negated_re      = 33'(-product_re_next);
  assign negated_im      = 33'(-product_im_next);
  assign energy_next     = (term_re_low + term_im_low) + (term_re_high + term_im_high);

  assign magnitude_re = product_re_next[32] ? negated_re : product_re_next;
  assign magnitude_im = product_im_next[32] ? negated_im : product_im_next;
  assign magnitude    = partial_energy ? energy_next : (magnitude_re | magnitude_im);

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic         [5:0] product_length;
  logic signed  [9:0] product_base;
  logic               product_energy;

  always_ff @(posedge unit_clk) begin
    product_re     <= partial_energy ? energy_next : product_re_next;
    product_im     <= product_im_next;
    product_length <= 6'(bit_length(64'(magnitude)));
    product_base   <= partial_base;
    product_energy <= partial_energy;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalize, then round or truncate
  // ---------------------------------------------------------------------------

  // Shifting left by 33 - length puts the leading bit at bit 32 of the
  // product, and bits [33:17] are the top. A scaled value is rounded half up
  // and clipped as in the normalizer. The energy is a format F value, whose
  // mantissa is truncated to 15 bits.
  logic         [5:0] shift;
  logic        [33:0] step32_re;
  logic        [33:0] step32_im;
  logic        [31:0] step16_re;
  logic        [31:0] step16_im;
  logic signed [16:0] top_re;
  logic signed [16:0] top_im;
  logic               zero;

  assign shift     = 6'd33 - product_length;
  assign step32_re = shift[5] ? {product_re[1:0], 32'd0} : 34'(product_re);
  assign step32_im = shift[5] ? {product_im[1:0], 32'd0} : 34'(product_im);
  assign step16_re = shift[4] ? {step32_re[17:0], 14'd0} : step32_re[33:2];
  assign step16_im = shift[4] ? {step32_im[17:0], 14'd0} : step32_im[33:2];
  assign top_re    = shift_top(step16_re, shift[3:0]);
  assign top_im    = shift_top(step16_im, shift[3:0]);
  assign zero      = (product_length == '0);

  always_ff @(posedge unit_clk) begin
    if (product_energy) begin
      result_re <= {1'b0, top_re[15:1]};
      result_im <= '0;
    end else begin
      result_re <= round_clip(top_re);
      result_im <= round_clip(top_im);
    end
    result_exp  <= zero ? 10'sd0 : product_base + 10'(product_length);
    result_zero <= zero;
  end

endmodule
