// ============================================================================
// history_ingest_bad.sv : ingest whose requests are free every cycle
// ============================================================================
// Read in place of rls_ingest.sv by make formal-history-bad. With no parser,
// two samples of one state can be accepted in consecutive cycles, and the
// second must then be forwarded.
module rls_ingest (
  input  logic         srs_clk,
  input  logic         srs_rst_n,
  input  logic         srs_core_rst_n,
  input  logic [127:0] srs_tdata,
  input  logic         srs_tvalid,
  input  logic         srs_tlast,
  output logic         srs_tready,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  output logic         request_valid,
  input  logic         request_accept,
  output logic [2:0]   request_kind,
  output logic [6:0]   request_state,
  output logic [5:0]   request_tag,
  output logic [15:0]  request_value,
  output logic [127:0] request_sample,
  output logic [15:0]  drop_count,

  input  logic         scan_en
);
endmodule
