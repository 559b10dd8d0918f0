// =============================================================================
// rls_cfloat_norm.sv : complex float normalizer of lane sums
// =============================================================================

module rls_cfloat_norm
  import rls_cfloat_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_force,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic signed [36:0] in_re,
  input  logic signed [36:0] in_im,
  input  logic signed  [9:0] in_lsb,

  output logic               result_valid,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im,
  output logic signed  [9:0] result_exp,
  output logic               result_zero
);

  localparam int LATENCY = 2;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_active;
  logic value_valid;

  assign unit_active = in_valid | value_valid | result_valid;

  rls_clock_gate unit_gate (
    .clk       (clk),
    .enable    (unit_active),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      value_valid <= in_valid;
      result_valid <= value_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: bit length of the larger part, and normalize
  // ---------------------------------------------------------------------------

  // The bit length of the larger magnitude is that of the two magnitudes
  // ORed, so no comparison is needed. Shifting left by 37 - length puts the
  // leading bit at bit 36, and bits [37:21] are then the value scaled to
  // 2^(16 - length), floored. That is the right shift of the rounding, or
  // the exact left shift of a short value. The shift takes its largest step
  // first, and each step keeps only the bits that can still reach [37:21].
  logic        [36:0] magnitude_re;
  logic        [36:0] magnitude_im;
  logic         [5:0] length;
  logic         [5:0] shift;

  assign magnitude_re = in_re[36] ? 37'(-in_re) : in_re;
  assign magnitude_im = in_im[36] ? 37'(-in_im) : in_im;
  assign length       = 6'(bit_length(64'(magnitude_re | magnitude_im)));
  assign shift        = 6'd37 - length;

  // Bits [37:0], then [37:6] of the value shifted by 32 and 16
  logic [37:0] step32_re;
  logic [37:0] step32_im;
  logic [31:0] step16_re;
  logic [31:0] step16_im;

  assign step32_re = shift[5] ? {in_re[5:0], 32'd0} : 38'(in_re);
  assign step32_im = shift[5] ? {in_im[5:0], 32'd0} : 38'(in_im);
  assign step16_re = shift[4] ? {step32_re[21:0], 10'd0} : step32_re[37:6];
  assign step16_im = shift[4] ? {step32_im[21:0], 10'd0} : step32_im[37:6];

  logic signed [16:0] value_re;
  logic signed [16:0] value_im;
  logic         [5:0] value_length;
  logic signed  [9:0] value_lsb;

  always_ff @(posedge unit_clk) begin
    value_re     <= shift_top(step16_re, shift[3:0]);
    value_im     <= shift_top(step16_im, shift[3:0]);
    value_length <= length;
    value_lsb    <= in_lsb;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: round and clip
  // ---------------------------------------------------------------------------

  logic zero;

  assign zero = (value_length == '0);

  always_ff @(posedge unit_clk) begin
    result_re   <= round_clip(value_re);
    result_im   <= round_clip(value_im);
    result_exp  <= zero ? 10'sd0 : value_lsb + 10'(value_length) - 10'sd1;
    result_zero <= zero;
  end

endmodule
