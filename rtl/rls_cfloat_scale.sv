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
  logic raw_valid;
  logic product_valid;

  assign unit_active = in_valid | raw_valid | product_valid | result_valid;

  rls_clock_gate unit_gate (
    .clk       (clk),
    .enable    (unit_active),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      raw_valid     <= 1'b0;
      product_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      raw_valid     <= in_valid;
      product_valid <= raw_valid;
      result_valid  <= product_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: products
  // ---------------------------------------------------------------------------

  // Both multipliers take a part of the value as their second operand. The
  // first operand is the scalar, or in energy mode the same part, so the
  // products are re^2 and im^2. The result exponent is base plus the
  // product's bit length.
  logic signed [15:0] live_re;
  logic signed [15:0] live_im;
  logic signed [16:0] multiplicand_re;
  logic signed [16:0] multiplicand_im;
  logic signed  [9:0] base;

  assign live_re         = value_zero ? 16'sd0 : value_re;
  assign live_im         = value_zero ? 16'sd0 : value_im;
  assign multiplicand_re = in_energy ? 17'(live_re) : 17'(scalar_mant);
  assign multiplicand_im = in_energy ? 17'(live_im) : 17'(scalar_mant);
  assign base            = in_energy ? (value_exp <<< 1) - 10'sd29 : scalar_exp + value_exp - 10'sd29;

  logic signed [32:0] raw_re;
  logic signed [32:0] raw_im;
  logic signed  [9:0] raw_base;
  logic               raw_energy;

  always_ff @(posedge unit_clk) begin
    raw_re     <= multiplicand_re * live_re;
    raw_im     <= multiplicand_im * live_im;
    raw_base   <= base;
    raw_energy <= in_energy;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: energy and the bit length
  // ---------------------------------------------------------------------------

  // The energy is the two squares summed, never negative.
  logic        [32:0] energy_next;
  logic        [32:0] magnitude_re;
  logic        [32:0] magnitude_im;
  logic        [32:0] magnitude;

  assign energy_next  = raw_re + raw_im;
  assign magnitude_re = raw_re[32] ? 33'(-raw_re) : raw_re;
  assign magnitude_im = raw_im[32] ? 33'(-raw_im) : raw_im;
  assign magnitude    = raw_energy ? energy_next : (magnitude_re | magnitude_im);

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic         [5:0] product_length;
  logic signed  [9:0] product_base;
  logic               product_energy;

  always_ff @(posedge unit_clk) begin
    product_re     <= raw_energy ? energy_next : raw_re;
    product_im     <= raw_im;
    product_length <= 6'(bit_length(64'(magnitude)));
    product_base   <= raw_base;
    product_energy <= raw_energy;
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
