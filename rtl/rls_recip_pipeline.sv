// =============================================================================
// rls_recip_pipeline.sv : pipelined reciprocal, seed table and Newton step
// =============================================================================

module rls_recip_pipeline (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_force,
  input  logic              scan_en,

  input  logic              operand_valid,
  input  logic       [15:0] operand_mant,
  input  logic signed [7:0] operand_exp,

  output logic              result_valid,
  output logic       [15:0] result_mant,
  output logic signed [7:0] result_exp,
  output logic              result_saturated
);

  localparam int LATENCY = 5;

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  // Entry i in bits [15i+14:15i] is floor(floor(2^23 / (129 + 2i) + 1) / 2).
  typedef logic [64*15-1:0] seed_table_t;

  function automatic seed_table_t seed_table();
    seed_table_t entries;
    for (int index = 0; index < 64; index++) begin
      entries[15*index +: 15] = 15'((((1 << 23) / (129 + 2 * index)) + 1) >> 1);
    end
    return entries;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_active;
  logic seed_valid;
  logic product_valid;
  logic residual_valid;
  logic refine_valid;

  assign unit_active = operand_valid | seed_valid | product_valid | residual_valid | refine_valid | result_valid;

  rls_clock_gate unit_gate (
    .clk       (clk),
    .enable    (unit_active),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      seed_valid     <= 1'b0;
      product_valid  <= 1'b0;
      residual_valid <= 1'b0;
      refine_valid   <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      seed_valid     <= operand_valid;
      product_valid  <= seed_valid;
      residual_valid <= product_valid;
      refine_valid   <= residual_valid;
      result_valid   <= refine_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: seed
  // ---------------------------------------------------------------------------

  // Mantissa bit 15 is never set in format F. Every other nonzero mantissa,
  // normalized or not, gives a refined value of 15 or 16 bits.
  logic        [14:0] seed_mant;
  logic        [14:0] seed;
  logic signed  [7:0] seed_exp;
  logic               seed_saturated;

  always_ff @(posedge unit_clk) begin
    seed_mant      <= operand_mant[14:0];
    seed           <= SEED[15*operand_mant[13:8] +: 15];
    seed_exp       <= operand_exp;
    seed_saturated <= (operand_mant == '0) || (operand_exp < -8'sd1);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: mant x seed by seed bytes
  // ---------------------------------------------------------------------------

  logic        [22:0] product_low;
  logic        [21:0] product_high;
  logic        [14:0] product_seed;
  logic signed  [7:0] product_exp;
  logic signed  [7:0] product_exp_negated;
  logic               product_saturated;

  always_ff @(posedge unit_clk) begin
    product_low         <= seed_mant * seed[7:0];
    product_high        <= seed_mant * seed[14:8];
    product_seed        <= seed;
    product_exp         <= seed_exp;
    product_exp_negated <= -seed_exp;
    product_saturated   <= seed_saturated;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: residual 2^30 - mant x seed
  // ---------------------------------------------------------------------------

  // The product lies in (0, 2^30), so its negation modulo 2^30 is the
  // residual. The two inverted partials plus 2 give it in one carry-save sum.
  logic        [29:0] residual;
  logic        [14:0] residual_seed;
  logic signed  [7:0] residual_exp;
  logic signed  [7:0] residual_exp_negated;
  logic               residual_saturated;

  always_ff @(posedge unit_clk) begin
    residual             <= ~30'(product_low) + ~(30'(product_high) << 8) + 30'd2;
    residual_seed        <= product_seed;
    residual_exp         <= product_exp;
    residual_exp_negated <= product_exp_negated;
    residual_saturated   <= product_saturated;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: seed x residual by residual bytes
  // ---------------------------------------------------------------------------

  logic        [22:0] refine_byte0;
  logic        [22:0] refine_byte1;
  logic        [22:0] refine_byte2;
  logic        [20:0] refine_byte3;
  logic signed  [7:0] refine_exp;
  logic signed  [7:0] refine_exp_negated;
  logic               refine_saturated;

  always_ff @(posedge unit_clk) begin
    refine_byte0       <= residual_seed * residual[7:0];
    refine_byte1       <= residual_seed * residual[15:8];
    refine_byte2       <= residual_seed * residual[23:16];
    refine_byte3       <= residual_seed * residual[29:24];
    refine_exp         <= residual_exp;
    refine_exp_negated <= residual_exp_negated;
    refine_saturated   <= residual_saturated;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: refined value, normalized
  // ---------------------------------------------------------------------------

  // A refined value of 16 bits is shifted down by one, which raises the
  // exponent from -1 - exp to -exp.
  logic [44:0] refine_total;
  logic [15:0] refined;

  assign refine_total = 45'(refine_byte0) + (45'(refine_byte1) << 8) + (45'(refine_byte2) << 16)
                      + (45'(refine_byte3) << 24);
  assign refined      = refine_total[44:29];

  always_ff @(posedge unit_clk) begin
    if (refine_saturated) begin
      result_mant <= 16'h4000;
      result_exp  <= 8'sd1;
    end else if (refined[15]) begin
      result_mant <= {1'b0, refined[15:1]};
      result_exp  <= refine_exp_negated;
    end else begin
      result_mant <= {1'b0, refined[14:0]};
      result_exp  <= ~refine_exp;
    end
    result_saturated <= refine_saturated;
  end

endmodule
