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

  // Top 17 bits of a 32-bit window shifted left by 0 to 15. The largest
  // step comes first, and each step keeps only the bits that can still
  // reach the top.
  function automatic logic [16:0] shift_top(input logic [31:0] window, input logic [3:0] shift);
    logic [23:0] step8;
    logic [19:0] step4;
    logic [17:0] step2;
    step8 = shift[3] ? window[23:0] : window[31:8];
    step4 = shift[2] ? step8[19:0] : step8[23:4];
    step2 = shift[1] ? step4[17:0] : step4[19:2];
    return shift[0] ? step2[16:0] : step2[17:1];
  endfunction

  // Round half up from the 17-bit top of the normalized value, then clip
  // to +/-32767. Only a top of 2^16 - 1 or -2^16 rounds to 2^15 in 16 bits.
  function automatic logic [15:0] round_clip(input logic signed [16:0] top);
    logic [15:0] rounded;
    rounded = top[16:1] + 16'(top[0]);
    if (rounded == 16'h8000) begin
      return top[16] ? 16'h8001 : 16'h7fff;
    end
    return rounded;
  endfunction

endpackage
