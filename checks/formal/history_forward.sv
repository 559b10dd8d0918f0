// ============================================================================
// history_forward.sv : ingest and history, forward select properties
// ============================================================================

module history_forward (
  input  logic         clk,
  input  logic         srs_rst_n,
  input  logic         srs_core_rst_n,
  input  logic         core_rst_n,
  input  logic         unit_rst_n,
  input  logic [127:0] srs_tdata,
  input  logic         srs_tvalid,
  input  logic         srs_tlast,
  input  logic         slices_swept,
  input  logic [3:0]   slice_ready
);

  logic         srs_tready;
  logic         history_ready;
  logic         request_valid;
  logic         request_accept;
  logic [2:0]   request_kind;
  logic [6:0]   request_state;
  logic [5:0]   request_tag;
  logic [15:0]  request_value;
  logic [127:0] request_sample;
  logic [15:0]  drop_count;

  logic         op_valid;
  logic [2:0]   op_kind;
  logic [6:0]   op_state;
  logic [5:0]   op_tag;
  logic [15:0]  op_value;
  logic [127:0] op_sample;
  logic [127:0] op_previous;
  logic [127:0] op_earlier;

  logic         started = 1'b0;
  logic         sample_accept;
  logic         sample_before;
  logic [6:0]   state_before;
  logic         sample_earlier;
  logic [6:0]   state_earlier;
  logic         forward_taken;

  // ==========================================================================
  // Units
  // ==========================================================================

  // One clock drives both sides of the ingest. They meet only in the cut-out
  // FIFO and synchronizers, whose outputs are free, so the parser still sees
  // every beat order that the ports can give.
  rls_ingest ingest (
    .srs_clk        (clk),
    .srs_rst_n      (srs_rst_n),
    .srs_core_rst_n (srs_core_rst_n),
    .srs_tdata      (srs_tdata),
    .srs_tvalid     (srs_tvalid),
    .srs_tlast      (srs_tlast),
    .srs_tready     (srs_tready),
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (history_ready & slices_swept),
    .request_valid  (request_valid),
    .request_accept (request_accept),
    .request_kind   (request_kind),
    .request_state  (request_state),
    .request_tag    (request_tag),
    .request_value  (request_value),
    .request_sample (request_sample),
    .drop_count     (drop_count),
    .scan_en        (1'b0)
  );

  rls_history history (
    .core_clk       (clk),
    .rst_n          (unit_rst_n),
    .request_valid  (request_valid),
    .request_accept (request_accept),
    .request_kind   (request_kind),
    .request_state  (request_state),
    .request_tag    (request_tag),
    .request_value  (request_value),
    .request_sample (request_sample),
    .slice_ready    (slice_ready),
    .history_ready  (history_ready),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_state       (op_state),
    .op_tag         (op_tag),
    .op_value       (op_value),
    .op_sample      (op_sample),
    .op_previous    (op_previous),
    .op_earlier     (op_earlier)
  );

  // ==========================================================================
  // Request history
  // ==========================================================================

  assign sample_accept = request_accept & (request_kind == 3'd0);
  assign forward_taken = history.forward & history.read_valid;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    sample_before  <= sample_accept;
    state_before   <= request_state;
    sample_earlier <= sample_before;
    state_earlier  <= state_before;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The resets are free and independent after the first cycle, which
  // includes the top's order of reset release.
  always_comb begin
    if (!started) begin
      both_units_reset: assume (!core_rst_n && !unit_rst_n);
    end
  end

  always_comb begin
    if (started) begin
      samples_spaced: assert (!(sample_before && sample_accept));
      sample_never_forwarded: assert (!(forward_taken && history.read_kind == 3'd0));
      forward_after_own_sample: assert (!forward_taken || (sample_earlier && state_earlier == history.read_state));
    end
  end

  // ==========================================================================
  // Covers
  // ==========================================================================

  always_comb begin
    if (started) begin
      configuration_after_sample: cover (sample_before && request_accept && request_kind != 3'd0 && request_state == state_before);
      configuration_forwarded: cover (forward_taken && history.read_kind != 3'd0);
    end
  end

endmodule
