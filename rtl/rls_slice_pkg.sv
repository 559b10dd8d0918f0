// ============================================================================
// rls_slice_pkg.sv : slice request kinds and initial values
// ============================================================================

package rls_slice_pkg;

  // --------------------------------------------------------------------------
  // Request kinds
  // --------------------------------------------------------------------------

  localparam logic [2:0] KIND_SAMPLE        = 3'd0;
  localparam logic [2:0] KIND_SET_LAMBDA    = 3'd1;
  localparam logic [2:0] KIND_SET_THRESHOLD = 3'd2;
  localparam logic [2:0] KIND_RESET_MATRIX  = 3'd3;

  // --------------------------------------------------------------------------
  // Initial and default values
  // --------------------------------------------------------------------------

  localparam logic [15:0] LAMBDA_DEFAULT    = 16'd32113;
  localparam logic [15:0] ILAM_MANT_DEFAULT = 16'd16718;
  localparam logic [7:0]  ILAM_EXP_DEFAULT  = 8'd0;

  // es 8, ul 0, wexp -4, wl 0
  localparam logic [22:0] STATE_FIELDS_INITIAL = {5'd0, 5'b11100, 5'd0, 8'd8};

  localparam logic [79:0] CONFIG_INITIAL = {1'b0, STATE_FIELDS_INITIAL, 16'd0, ILAM_EXP_DEFAULT,
                                            ILAM_MANT_DEFAULT, LAMBDA_DEFAULT};

  // D = (25600, 6) in parts 0 and 3 of a diagonal block, so P = 100 I
  localparam logic [31:0]  D_INITIAL          = {8'd0, 8'd6, 16'd25600};
  localparam logic [127:0] BLOCK_DIAG_INITIAL = {D_INITIAL, 64'd0, D_INITIAL};

endpackage
