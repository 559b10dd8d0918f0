// ============================================================================
// rls_config_bank.sv : per-state lambda, reciprocal, threshold, exponents
// ============================================================================

module rls_config_bank (
  input  logic        clk,
  input  logic        gate_force,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_state,
  input  logic [79:0] write_data,

  input  logic [4:0]  read_state,
  output logic [79:0] read_data
);

  // Word: lambda [15:0], ilam [39:16], threshold [55:40], es [63:56],
  // ul [68:64], wexp [73:69], wl [78:74]
  logic [79:0] bank [32];

  for (genvar s = 0; s < 32; s++) begin : gen_state
    logic        state_clk;
    logic [79:0] word;

    rls_clock_gate state_gate (
      .clk       (clk),
      .enable    (write_enable && write_state == 5'(s)),
      .force_on  (gate_force),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      word <= write_data;
    end

    assign bank[s] = word;
  end

  always_ff @(posedge clk) begin
    read_data <= bank[read_state];
  end

endmodule
