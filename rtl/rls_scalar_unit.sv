// =============================================================================
// rls_scalar_unit.sv : format F arithmetic and exponent rules of the update
// =============================================================================

module rls_scalar_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_force,
  input  logic               scan_en,

  input  logic               fmul_valid,
  input  logic         [7:0] fmul_tag,
  input  logic        [15:0] fmul_a_mant,
  input  logic signed  [9:0] fmul_a_exp,
  input  logic        [15:0] fmul_b_mant,
  input  logic signed  [9:0] fmul_b_exp,
  output logic               fmul_result_valid,
  output logic         [7:0] fmul_result_tag,
  output logic        [15:0] fmul_result_mant,
  output logic signed  [9:0] fmul_result_exp,

  input  logic               fadd_valid,
  input  logic         [7:0] fadd_tag,
  input  logic        [15:0] fadd_a_mant,
  input  logic signed  [9:0] fadd_a_exp,
  input  logic        [15:0] fadd_b_mant,
  input  logic signed  [9:0] fadd_b_exp,
  output logic               fadd_result_valid,
  output logic         [7:0] fadd_result_tag,
  output logic        [15:0] fadd_result_mant,
  output logic signed  [9:0] fadd_result_exp,

  input  logic               select_valid,
  input  logic         [7:0] select_tag,
  input  logic        [15:0] held_mant,
  input  logic signed  [9:0] held_exp,
  input  logic        [15:0] forgot_mant,
  input  logic signed  [9:0] forgot_exp,
  output logic               select_result_valid,
  output logic         [7:0] select_result_tag,
  output logic        [15:0] d_next_mant,
  output logic signed  [9:0] d_next_exp,
  output logic               d_next_floored,

  input  logic               pair_valid,
  input  logic signed  [9:0] pair_tap_exp,
  input  logic               pair_tap_zero,
  input  logic signed  [9:0] pair_g_exp,
  input  logic               pair_g_zero,
  input  logic               storage_valid,
  input  logic         [7:0] storage_tag,
  input  logic signed  [7:0] storage_es,
  input  logic         [4:0] storage_ul,
  output logic               storage_result_valid,
  output logic         [7:0] storage_result_tag,
  output logic signed  [7:0] es_next,
  output logic               es_limited,

  input  logic               gain_valid,
  input  logic signed  [9:0] gain_exp,
  input  logic               gain_zero,
  input  logic               error_valid,
  input  logic signed  [9:0] error_exp,
  input  logic               error_zero,
  input  logic               weight_valid,
  input  logic         [7:0] weight_tag,
  input  logic         [4:0] weight_wl,
  input  logic signed  [4:0] weight_wexp,
  output logic               weight_result_valid,
  output logic         [7:0] weight_result_tag,
  output logic signed  [4:0] wexp_next,
  output logic               wexp_limited
);

  localparam int FMUL_LATENCY    = 2;
  localparam int FADD_LATENCY    = 2;
  localparam int SELECT_LATENCY  = 1;
  localparam int STORAGE_LATENCY = 1;
  localparam int WEIGHT_LATENCY  = 1;

  localparam logic signed  [9:0] D_EXP_MAX = 10'sd40;
  localparam logic signed  [9:0] D_EXP_MIN = -10'sd24;
  localparam logic signed [11:0] ES_MAX    = 12'sd32;
  localparam logic signed [11:0] ES_MIN    = -12'sd128;
  localparam logic signed  [9:0] U_TOP     = 10'sd24;
  localparam logic signed [11:0] W_EXP_MAX = 12'sd14;
  localparam logic signed [11:0] W_EXP_MIN = -12'sd4;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_active;
  logic fmul_partial_valid;
  logic fadd_aligned_valid;

  assign unit_active = fmul_valid | fadd_valid | select_valid | pair_valid | storage_valid
                     | gain_valid | error_valid | weight_valid | fmul_partial_valid
                     | fadd_aligned_valid | fmul_result_valid | fadd_result_valid
                     | select_result_valid | storage_result_valid | weight_result_valid;

  rls_clock_gate unit_gate (
    .clk       (clk),
    .enable    (unit_active),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      fmul_partial_valid   <= 1'b0;
      fmul_result_valid    <= 1'b0;
      fadd_aligned_valid   <= 1'b0;
      fadd_result_valid    <= 1'b0;
      select_result_valid  <= 1'b0;
      storage_result_valid <= 1'b0;
      weight_result_valid  <= 1'b0;
    end else begin
      fmul_partial_valid   <= fmul_valid;
      fmul_result_valid    <= fmul_partial_valid;
      fadd_aligned_valid   <= fadd_valid;
      fadd_result_valid    <= fadd_aligned_valid;
      select_result_valid  <= select_valid;
      storage_result_valid <= storage_valid;
      weight_result_valid  <= weight_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // fmul, stage 1: partial products
  // ---------------------------------------------------------------------------

  // Bit 15 of an F mantissa is zero in every value of the update, and every
  // nonzero mantissa has bit 14 set, so the mantissa paths are 15 bits wide.
  // F exponents take 10 bits here, because d alpha and held can leave the 8
  // bits of a stored F value. A result exponent beyond 10 bits wraps.
  logic        [22:0] fmul_low;
  logic        [21:0] fmul_high;
  logic signed  [9:0] fmul_base;
  logic               fmul_zero;
  logic         [7:0] fmul_partial_tag;

  always_ff @(posedge unit_clk) begin
    fmul_low         <= fmul_a_mant[14:0] * fmul_b_mant[7:0];
    fmul_high        <= fmul_a_mant[14:0] * fmul_b_mant[14:8];
    fmul_base        <= fmul_a_exp + fmul_b_exp;
    fmul_zero        <= (fmul_a_mant == '0) || (fmul_b_mant == '0);
    fmul_partial_tag <= fmul_tag;
  end

  // ---------------------------------------------------------------------------
  // fmul, stage 2: product and its top 15 bits
  // ---------------------------------------------------------------------------

  // The product of two mantissas in [2^14, 2^15) has 29 or 30 bits.
  logic        [29:0] fmul_product;
  logic signed  [9:0] fmul_base_next;

  assign fmul_product   = {fmul_high, 8'd0} + 30'(fmul_low);
  assign fmul_base_next = fmul_base + 10'sd1;

  always_ff @(posedge unit_clk) begin
    if (fmul_zero) begin
      fmul_result_mant <= '0;
      fmul_result_exp  <= '0;
    end else if (fmul_product[29]) begin
      fmul_result_mant <= {1'b0, fmul_product[29:15]};
      fmul_result_exp  <= fmul_base_next;
    end else begin
      fmul_result_mant <= {1'b0, fmul_product[28:14]};
      fmul_result_exp  <= fmul_base;
    end
    fmul_result_tag <= fmul_partial_tag;
  end

  // ---------------------------------------------------------------------------
  // fadd, stage 1: order and align
  // ---------------------------------------------------------------------------

  // A zero operand loses the order, so the other passes through unchanged,
  // and with both zero the result is b exactly. The low mantissa is then
  // zero, so its distance does not matter.
  logic               fadd_a_zero;
  logic               fadd_b_zero;
  logic signed [10:0] fadd_a_over_b;
  logic signed [10:0] fadd_b_over_a;
  logic               fadd_a_high;
  logic signed [10:0] fadd_distance;
  logic        [14:0] fadd_low;
  logic        [14:0] fadd_low_aligned;

  assign fadd_a_zero      = (fadd_a_mant == '0);
  assign fadd_b_zero      = (fadd_b_mant == '0);
  assign fadd_a_over_b    = 11'(fadd_a_exp) - 11'(fadd_b_exp);
  assign fadd_b_over_a    = 11'(fadd_b_exp) - 11'(fadd_a_exp);
  assign fadd_a_high      = !fadd_a_zero && (fadd_b_zero || !fadd_a_over_b[10]);
  assign fadd_distance    = fadd_a_high ? fadd_a_over_b : fadd_b_over_a;
  assign fadd_low         = fadd_a_high ? fadd_b_mant[14:0] : fadd_a_mant[14:0];
  assign fadd_low_aligned = (fadd_distance[10:4] != '0) ? '0 : (fadd_low >> fadd_distance[3:0]);

  logic        [14:0] fadd_high_mant;
  logic        [14:0] fadd_aligned;
  logic signed  [9:0] fadd_high_exp;
  logic         [7:0] fadd_aligned_tag;

  always_ff @(posedge unit_clk) begin
    fadd_high_mant   <= fadd_a_high ? fadd_a_mant[14:0] : fadd_b_mant[14:0];
    fadd_high_exp    <= fadd_a_high ? fadd_a_exp : fadd_b_exp;
    fadd_aligned     <= fadd_low_aligned;
    fadd_aligned_tag <= fadd_tag;
  end

  // ---------------------------------------------------------------------------
  // fadd, stage 2: sum and carry
  // ---------------------------------------------------------------------------

  logic [15:0] fadd_sum;

  assign fadd_sum = {1'b0, fadd_high_mant} + {1'b0, fadd_aligned};

  always_ff @(posedge unit_clk) begin
    if (fadd_sum[15]) begin
      fadd_result_mant <= {1'b0, fadd_sum[15:1]};
      fadd_result_exp  <= fadd_high_exp + 10'sd1;
    end else begin
      fadd_result_mant <= fadd_sum;
      fadd_result_exp  <= fadd_high_exp;
    end
    fadd_result_tag <= fadd_aligned_tag;
  end

  // ---------------------------------------------------------------------------
  // d' select
  // ---------------------------------------------------------------------------

  // A zero forgot is never floored, and one above D_EXP_MAX still takes the
  // held branch, since only its exponent is tested there.
  logic forgot_high;
  logic held_high;
  logic forgot_low;

  assign forgot_high = forgot_exp > D_EXP_MAX;
  assign held_high   = held_exp > D_EXP_MAX;
  assign forgot_low  = (forgot_mant != '0) && (forgot_exp < D_EXP_MIN);

  always_ff @(posedge unit_clk) begin
    if (forgot_high && held_high) begin
      d_next_mant <= 16'h7fff;
      d_next_exp  <= D_EXP_MAX;
    end else if (forgot_high) begin
      d_next_mant <= held_mant;
      d_next_exp  <= held_exp;
    end else if (forgot_low) begin
      d_next_mant <= 16'h4000;
      d_next_exp  <= D_EXP_MIN;
    end else begin
      d_next_mant <= forgot_mant;
      d_next_exp  <= forgot_exp;
    end
    d_next_floored    <= !forgot_high && forgot_low;
    select_result_tag <= select_tag;
  end

  // ---------------------------------------------------------------------------
  // es', running maximum of the pair exponents
  // ---------------------------------------------------------------------------

  // The maximum is kept with the bound's margin of 4 added. A pair that
  // arrives with the final step opens the next set, so one frame's pairs may
  // follow the previous final without a gap.
  logic               pair_live;
  logic signed [11:0] pair_bound;
  logic               pair_any;
  logic signed [11:0] pair_top;

  assign pair_live  = pair_valid && !pair_tap_zero && !pair_g_zero;
  assign pair_bound = 12'(pair_tap_exp) + 12'(pair_g_exp) + 12'sd4;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pair_any <= 1'b0;
    end else if (pair_live) begin
      pair_any <= 1'b1;
    end else if (storage_valid) begin
      pair_any <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pair_live && (storage_valid || !pair_any || pair_bound > pair_top)) begin
      pair_top <= pair_bound;
    end
  end

  // ---------------------------------------------------------------------------
  // es', final step
  // ---------------------------------------------------------------------------

  logic signed  [9:0] es_base;
  logic signed [11:0] es_wanted;

  assign es_base   = (storage_ul != '0) ? 10'(storage_es) + 10'(storage_ul) - U_TOP : 10'(storage_es);
  assign es_wanted = (pair_any && pair_top > 12'(es_base)) ? pair_top : 12'(es_base);

  always_ff @(posedge unit_clk) begin
    if (es_wanted > ES_MAX) begin
      es_next <= ES_MAX[7:0];
    end else if (es_wanted < ES_MIN) begin
      es_next <= ES_MIN[7:0];
    end else begin
      es_next <= es_wanted[7:0];
    end
    es_limited         <= (es_wanted > ES_MAX) || (es_wanted < ES_MIN);
    storage_result_tag <= storage_tag;
  end

  // ---------------------------------------------------------------------------
  // wexp', running maxima of the gain and error exponents
  // ---------------------------------------------------------------------------

  logic               gain_live;
  logic               gain_any;
  logic signed  [9:0] gain_top;
  logic               error_live;
  logic               error_any;
  logic signed  [9:0] error_top;

  assign gain_live  = gain_valid && !gain_zero;
  assign error_live = error_valid && !error_zero;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      gain_any  <= 1'b0;
      error_any <= 1'b0;
    end else begin
      if (gain_live) begin
        gain_any <= 1'b1;
      end else if (weight_valid) begin
        gain_any <= 1'b0;
      end
      if (error_live) begin
        error_any <= 1'b1;
      end else if (weight_valid) begin
        error_any <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (gain_live && (weight_valid || !gain_any || gain_exp > gain_top)) begin
      gain_top <= gain_exp;
    end
    if (error_live && (weight_valid || !error_any || error_exp > error_top)) begin
      error_top <= error_exp;
    end
  end

  // ---------------------------------------------------------------------------
  // wexp', final step
  // ---------------------------------------------------------------------------

  // The least exponent is top + 1, so top is tested against the limits less
  // one. With neither bound present the result is W_EXP_MIN.
  logic               weight_held;
  logic               weight_growth;
  logic signed [11:0] weight_top_held;
  logic signed [11:0] weight_top_growth;
  logic signed [11:0] weight_top;

  assign weight_held       = (weight_wl != '0);
  assign weight_growth     = gain_any && error_any;
  assign weight_top_held   = 12'(signed'({1'b0, weight_wl})) + 12'(weight_wexp) - 12'sd15;
  assign weight_top_growth = 12'(gain_top) + 12'(error_top) + 12'sd3;

  always_comb begin
    if (weight_held && (!weight_growth || weight_top_held > weight_top_growth)) begin
      weight_top = weight_top_held;
    end else begin
      weight_top = weight_top_growth;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!(weight_held || weight_growth) || weight_top < W_EXP_MIN) begin
      wexp_next <= W_EXP_MIN[4:0];
    end else if (weight_top >= W_EXP_MAX) begin
      wexp_next <= W_EXP_MAX[4:0];
    end else begin
      wexp_next <= 5'(weight_top + 12'sd1);
    end
    wexp_limited      <= (weight_held || weight_growth) && weight_top >= W_EXP_MAX;
    weight_result_tag <= weight_tag;
  end

endmodule
