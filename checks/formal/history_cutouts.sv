// ============================================================================
// history_cutouts.sv : free-output FIFO, synchronizer and SRAM
// ============================================================================

module rls_ingest_fifo (
  input  logic         srs_clk,
  input  logic         srs_rst_n,
  input  logic         write_valid,
  input  logic [128:0] write_beat,
  output logic         write_running,
  output logic [3:0]   write_level,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         read_enable,
  output logic         read_ready,
  output logic [128:0] read_beat,
  output logic         read_flush,
  output logic         read_idle,
  input  logic         scan_en
);
endmodule

module rls_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);
endmodule

module rls_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);
endmodule
