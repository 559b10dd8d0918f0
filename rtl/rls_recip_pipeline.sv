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
  logic residual_valid;
  logic refine_valid;
  logic refined_valid;

  assign unit_active = operand_valid | seed_valid | residual_valid | refine_valid | refined_valid | result_valid;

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
      residual_valid <= 1'b0;
      refine_valid   <= 1'b0;
      refined_valid  <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      seed_valid     <= operand_valid;
      residual_valid <= seed_valid;
      refine_valid   <= residual_valid;
      refined_valid  <= refine_valid;
      result_valid   <= refined_valid;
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
  // Stage 2: residual 2^30 - mant x seed
  // ---------------------------------------------------------------------------

  // The product lies in (0, 2^30), so its negation modulo 2^30 is the
  // residual.
  logic        [29:0] residual;
  logic        [14:0] residual_seed;
  logic signed  [7:0] residual_exp;
  logic               residual_saturated;

  always_ff @(posedge unit_clk) begin
    residual           <= 30'(-(seed_mant * seed));
    residual_seed      <= seed;
    residual_exp       <= seed_exp;
    residual_saturated <= seed_saturated;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: seed x residual by residual halves
  // ---------------------------------------------------------------------------

  logic        [29:0] refine_low;
  logic        [29:0] refine_high;
  logic signed  [7:0] refine_exp;
  logic               refine_saturated;

  always_ff @(posedge unit_clk) begin
    refine_low       <= residual_seed * residual[14:0];
    refine_high      <= residual_seed * residual[29:15];
    refine_exp       <= residual_exp;
    refine_saturated <= residual_saturated;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: refined value, seed x residual >> 29
  // ---------------------------------------------------------------------------

  // The low 15 bits of the low half meet no other term, so they carry
  // nothing into the sum.
  logic [30:0] refine_total;
  logic [15:0] refined;
  logic signed  [7:0] refined_exp;
  logic               refined_saturated;

  assign refine_total = 31'(refine_low[29:15]) + 31'(refine_high);

  always_ff @(posedge unit_clk) begin
    refined           <= refine_total[29:14];
    refined_exp       <= refine_exp;
    refined_saturated <= refine_saturated;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: normalize
  // ---------------------------------------------------------------------------

  // A refined value of 16 bits is shifted down by one, which raises the
  // exponent from -1 - exp to -exp.
  always_ff @(posedge unit_clk) begin
    if (refined_saturated) begin
      result_mant <= 16'h4000;
      result_exp  <= 8'sd1;
    end else if (refined[15]) begin
      result_mant <= {1'b0, refined[15:1]};
      result_exp  <= -refined_exp;
    end else begin
      result_mant <= {1'b0, refined[14:0]};
      result_exp  <= ~refined_exp;
    end
    result_saturated <= refined_saturated;
  end

endmodule
