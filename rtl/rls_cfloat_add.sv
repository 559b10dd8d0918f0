// =============================================================================
// rls_cfloat_add.sv : complex float adder of the gain chain
// =============================================================================

module rls_cfloat_add
  import rls_cfloat_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_force,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed  [9:0] a_exp,
  input  logic               a_zero,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed  [9:0] b_exp,
  input  logic               b_zero,

  output logic               result_valid,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im,
  output logic signed  [9:0] result_exp,
  output logic               result_zero
);

  localparam int LATENCY = 3;
  localparam int CHAIN_GUARD = 2;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_active;
  logic aligned_valid;
  logic sum_valid;

  assign unit_active = in_valid | aligned_valid | sum_valid | result_valid;

  rls_clock_gate unit_gate (
    .clk       (clk),
    .enable    (unit_active),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      sum_valid     <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      aligned_valid <= in_valid;
      sum_valid     <= aligned_valid;
      result_valid  <= sum_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: align to the larger exponent
  // ---------------------------------------------------------------------------

  // A zero operand has no exponent, so the other one sets the top and the
  // zero one adds nothing. The sum is then the other operand normalized
  // again, which is the operand itself for every output of the normalizer.
  // The lower operand is floored, so a negative part shifted out entirely
  // leaves -1, and 17 places of shift already reach that.
  logic signed [10:0] a_ahead;
  logic signed [10:0] b_ahead;
  logic               a_high;
  logic signed [15:0] a_live_re;
  logic signed [15:0] a_live_im;
  logic signed [15:0] b_live_re;
  logic signed [15:0] b_live_im;
  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic        [10:0] distance;
  logic         [4:0] amount;

  assign a_ahead   = 11'(a_exp) - 11'(b_exp);
  assign b_ahead   = 11'(b_exp) - 11'(a_exp);
  assign a_high    = b_zero || (!a_zero && !a_ahead[10]);
  assign a_live_re = a_zero ? 16'sd0 : a_re;
  assign a_live_im = a_zero ? 16'sd0 : a_im;
  assign b_live_re = b_zero ? 16'sd0 : b_re;
  assign b_live_im = b_zero ? 16'sd0 : b_im;
  assign low_re    = a_high ? b_live_re : a_live_re;
  assign low_im    = a_high ? b_live_im : a_live_im;
  assign distance  = a_high ? a_ahead : b_ahead;
  assign amount    = (distance > 11'd17) ? 5'd17 : distance[4:0];

  logic signed [15:0] aligned_high_re;
  logic signed [15:0] aligned_high_im;
  logic signed [17:0] aligned_low_re;
  logic signed [17:0] aligned_low_im;
  logic signed  [9:0] aligned_top;

  always_ff @(posedge unit_clk) begin
    aligned_high_re <= a_high ? a_live_re : b_live_re;
    aligned_high_im <= a_high ? a_live_im : b_live_im;
    aligned_low_re  <= (18'(low_re) <<< CHAIN_GUARD) >>> amount;
    aligned_low_im  <= (18'(low_im) <<< CHAIN_GUARD) >>> amount;
    aligned_top     <= a_high ? a_exp : b_exp;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sum and its bit length
  // ---------------------------------------------------------------------------

  logic signed [18:0] sum_re_next;
  logic signed [18:0] sum_im_next;
  logic        [18:0] magnitude_re;
  logic        [18:0] magnitude_im;

  assign sum_re_next  = (19'(aligned_high_re) <<< CHAIN_GUARD) + 19'(aligned_low_re);
  assign sum_im_next  = (19'(aligned_high_im) <<< CHAIN_GUARD) + 19'(aligned_low_im);
  assign magnitude_re = sum_re_next[18] ? 19'(-sum_re_next) : sum_re_next;
  assign magnitude_im = sum_im_next[18] ? 19'(-sum_im_next) : sum_im_next;

  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic         [4:0] sum_length;
  logic signed  [9:0] sum_top;

  always_ff @(posedge unit_clk) begin
    sum_re     <= sum_re_next;
    sum_im     <= sum_im_next;
    sum_length <= 5'(bit_length(64'(magnitude_re | magnitude_im)));
    sum_top    <= aligned_top;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalize, round and clip
  // ---------------------------------------------------------------------------

  // The sum's lsb is top - 14 - CHAIN_GUARD, so the exponent is
  // top - 17 + length. Shifting left by 19 - length puts the leading bit at
  // bit 18, and bits [19:3] are rounded. The window below the 20-bit shifted
  // sum is zero.
  logic         [4:0] shift;
  logic        [19:0] step16_re;
  logic        [19:0] step16_im;
  logic               zero;

  assign shift     = 5'd19 - sum_length;
  assign step16_re = shift[4] ? {sum_re[3:0], 16'd0} : 20'(sum_re);
  assign step16_im = shift[4] ? {sum_im[3:0], 16'd0} : 20'(sum_im);
  assign zero      = (sum_length == '0);

  always_ff @(posedge unit_clk) begin
    result_re   <= round_clip(shift_top({step16_re, 12'd0}, shift[3:0]));
    result_im   <= round_clip(shift_top({step16_im, 12'd0}, shift[3:0]));
    result_exp  <= zero ? 10'sd0 : sum_top + 10'(sum_length) - 10'sd17;
    result_zero <= zero;
  end

endmodule
