// ============================================================================
// rls_top.sv : Aldergrove-RLS channel predictor top level
// ============================================================================

module rls_top (
  input  logic         core_clk,
  input  logic         srs_clk,
  input  logic         core_rst_n,
  input  logic         srs_rst_n,

  input  logic [127:0] srs_tdata,
  input  logic         srs_tvalid,
  input  logic         srs_tlast,
  output logic         srs_tready,

  output logic [127:0] pred_tdata,
  output logic         pred_tvalid,
  output logic         pred_tlast,
  input  logic         pred_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_sync_rst_n;
  logic         srs_sync_rst_n;
  logic         srs_core_rst_n;
  logic         unit_rst_n;
  logic [3:0]   slice_rst_n;
  logic         output_rst_n;

  logic         request_valid;
  logic         request_accept;
  logic [2:0]   request_kind;
  logic [6:0]   request_state;
  logic [5:0]   request_tag;
  logic [15:0]  request_value;
  logic [127:0] request_sample;
  logic [15:0]  drop_count;

  logic [3:0]   slice_ready;
  logic         slices_swept;
  logic         history_ready;

  logic         op_valid;
  logic [2:0]   op_kind;
  logic [6:0]   op_state;
  logic [5:0]   op_tag;
  logic [15:0]  op_value;
  logic [127:0] op_sample;
  logic [127:0] op_previous;
  logic [127:0] op_earlier;

  logic [3:0]   disp_valid;
  logic [415:0] disp_data;
  logic [3:0]   disp_credit;
  logic [3:0]   res_valid;
  logic [162:0] res_data [0:3];
  logic [3:0]   res_credit;
  logic [3:0]   north_valid;
  logic [162:0] north_data [0:3];
  logic [3:0]   chain_valid;
  logic [162:0] chain_data [0:3];
  logic         output_credit;

  logic [3:0]   chain_scan [0:4];

  // ==========================================================================
  // Resets
  // ==========================================================================

  rls_reset_sync core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  rls_reset_sync srs_reset (
    .clk         (srs_clk),
    .async_rst_n (srs_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (srs_sync_rst_n)
  );

  // Core reset as an ordinary srs_clk signal, not a reset synchronizer,
  // because it gates srs_tready and must change only at srs_clk edges.
  rls_sync srs_core_reset (
    .clk      (srs_clk),
    .async_in (core_rst_n),
    .sync_out (srs_core_rst_n)
  );

  // The core reset runs down the strip as a pipeline, one stage beside each
  // slice and its return stage and a last one for the output unit, so that no
  // register drives the whole strip. Units enter and leave reset in order
  // from north to south, which is safe because nothing moves between them
  // until every slice has finished its sweep.
  always_ff @(posedge core_clk) begin
    unit_rst_n     <= core_sync_rst_n;
    slice_rst_n[0] <= unit_rst_n;
    slice_rst_n[1] <= slice_rst_n[0];
    slice_rst_n[2] <= slice_rst_n[1];
    slice_rst_n[3] <= slice_rst_n[2];
    output_rst_n   <= slice_rst_n[3];
  end

  // ==========================================================================
  // Ingest, history and dispatch
  // ==========================================================================

  rls_ingest ingest (
    .srs_clk        (srs_clk),
    .srs_rst_n      (srs_sync_rst_n),
    .srs_core_rst_n (srs_core_rst_n),
    .srs_tdata      (srs_tdata),
    .srs_tvalid     (srs_tvalid),
    .srs_tlast      (srs_tlast),
    .srs_tready     (srs_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .core_ready     (history_ready & slices_swept),
    .request_valid  (request_valid),
    .request_accept (request_accept),
    .request_kind   (request_kind),
    .request_state  (request_state),
    .request_tag    (request_tag),
    .request_value  (request_value),
    .request_sample (request_sample),
    .drop_count     (drop_count),
    .scan_en        (scan_en)
  );

  rls_history history (
    .core_clk       (core_clk),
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

  rls_dispatch dispatch (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n),
    .issue         (request_accept),
    .issue_slice   (request_state[1:0]),
    .slice_ready   (slice_ready),
    .slices_swept  (slices_swept),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_state      (op_state),
    .op_tag        (op_tag),
    .op_value      (op_value),
    .op_sample     (op_sample),
    .op_previous   (op_previous),
    .op_earlier    (op_earlier),
    .drop_count    (drop_count),
    .output_credit (output_credit),
    .disp_credit   (disp_credit),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data)
  );

  // ==========================================================================
  // Slices and return chain, north to south
  // ==========================================================================

  assign chain_scan[0] = scan_in[3:0];

  assign north_valid   = {chain_valid[2:0], 1'b0};
  assign north_data[0] = 163'd0;
  assign north_data[1] = chain_data[0];
  assign north_data[2] = chain_data[1];
  assign north_data[3] = chain_data[2];

  rls_slice slice_0 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[0]),
    .disp_valid  (disp_valid[0]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_credit  (res_credit[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain_scan[0]),
    .scan_out    (chain_scan[1])
  );

  rls_slice slice_1 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[1]),
    .disp_valid  (disp_valid[1]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_credit  (res_credit[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain_scan[1]),
    .scan_out    (chain_scan[2])
  );

  rls_slice slice_2 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[2]),
    .disp_valid  (disp_valid[2]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_credit  (res_credit[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (chain_scan[3])
  );

  rls_slice slice_3 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[3]),
    .disp_valid  (disp_valid[3]),
    .disp_data   (disp_data),
    .disp_credit (disp_credit[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_credit  (res_credit[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain_scan[3]),
    .scan_out    (chain_scan[4])
  );

  rls_return return_0 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[0]),
    .north_valid (north_valid[0]),
    .north_data  (north_data[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_credit  (res_credit[0]),
    .south_valid (chain_valid[0]),
    .south_data  (chain_data[0])
  );

  rls_return return_1 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[1]),
    .north_valid (north_valid[1]),
    .north_data  (north_data[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_credit  (res_credit[1]),
    .south_valid (chain_valid[1]),
    .south_data  (chain_data[1])
  );

  rls_return return_2 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[2]),
    .north_valid (north_valid[2]),
    .north_data  (north_data[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_credit  (res_credit[2]),
    .south_valid (chain_valid[2]),
    .south_data  (chain_data[2])
  );

  rls_return return_3 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[3]),
    .north_valid (north_valid[3]),
    .north_data  (north_data[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_credit  (res_credit[3]),
    .south_valid (chain_valid[3]),
    .south_data  (chain_data[3])
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  rls_output result_output (
    .core_clk      (core_clk),
    .rst_n         (output_rst_n),
    .core_rst_n    (core_rst_n),
    .result_valid  (chain_valid[3]),
    .result_data   (chain_data[3]),
    .output_credit (output_credit),
    .pred_tdata    (pred_tdata),
    .pred_tvalid   (pred_tvalid),
    .pred_tlast    (pred_tlast),
    .pred_tready   (pred_tready)
  );

  // Chains 0 to 3 run through slice_0 and slice_1, chains 4 to 7 through
  // slice_2 and slice_3. The flow stitches the top's own flops into all eight
  assign scan_out = {chain_scan[4], chain_scan[2]};

endmodule
