// ============================================================================
// rls_value_register.sv : clock-gated value register
// ============================================================================

module rls_value_register #(
  parameter int WIDTH = 43
) (
  input  logic             clk,
  input  logic             gate_force,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic value_clk;

  rls_clock_gate value_gate (
    .clk       (clk),
    .enable    (write),
    .force_on  (gate_force),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= write_data;
  end

endmodule
