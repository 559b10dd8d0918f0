// =============================================================================
// rls_cfloat_pkg.sv : helpers of the complex-float units
// =============================================================================

package rls_cfloat_pkg;

  // Bit length of a magnitude: the leading one is smeared down, isolated and
  // encoded, so the depth grows with the log of the width.
  function automatic logic [6:0] bit_length(input logic [63:0] value);
    logic [63:0] smeared;
    logic [63:0] leading;
    logic  [6:0] length;
    smeared = value;
    for (int step = 1; step < 64; step = step * 2) begin
      smeared = smeared | (smeared >> step);
    end
    leading = smeared & ~(smeared >> 1);
    length  = '0;
    for (int index = 0; index < 64; index++) begin
      length = length | (leading[index] ? 7'(index + 1) : 7'd0);
    end
    return length;
  endfunction

  // Round half up from the 17-bit top of the normalized value, then clip
  // to +/-32767.
  function automatic logic [15:0] round_clip(input logic signed [16:0] top);
    logic signed [17:0] rounded;
    rounded = (18'(top) + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -18'sd32767) begin
      return 16'sh8001;
    end
    return rounded[15:0];
  endfunction

endpackage
