// ============================================================================
// reset_paths_bad.sv : reset synchronizer output reaching unreset logic
// ============================================================================
// Read by make ci-reset-paths-bad. The synchronized reset reaches a counter's
// enable, a storage word's clock-gate enable and an output port, none of
// which it resets. The reset flop, the pipeline stage and the forced gate
// beside them follow the rule and must not be reported.
module reset_paths_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       valid,
  input  logic [7:0] value,
  output logic       ready_out,
  output logic [3:0] count,
  output logic [7:0] word,
  output logic [7:0] shadow,
  output logic       stage
);

  logic sync_rst_n;
  logic ready;
  logic word_clk;
  logic shadow_clk;

  rls_reset_sync reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (sync_rst_n)
  );

  // Rule kept: reset flop, pipeline stage
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= valid;
    end
  end

  always_ff @(posedge clk) begin
    stage <= sync_rst_n;
  end

  // Rule kept: gate forced open in reset, its flops reset
  rls_clock_gate shadow_gate (
    .clk       (clk),
    .enable    (valid),
    .force_on  (~sync_rst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!sync_rst_n) begin
      shadow <= 8'd0;
    end else begin
      shadow <= value;
    end
  end

  // Rule broken: counter enable, storage gate enable, output port
  always_ff @(posedge clk) begin
    if (valid && sync_rst_n) begin
      count <= count + 4'd1;
    end
  end

  rls_clock_gate word_gate (
    .clk       (clk),
    .enable    (valid & sync_rst_n),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= value;
  end

  assign ready_out = ready & sync_rst_n;

endmodule
