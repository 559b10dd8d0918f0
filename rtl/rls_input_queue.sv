// ============================================================================
// rls_input_queue.sv : three dispatch entries and their order
// ============================================================================

module rls_input_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_force,
  input  logic             scan_en,

  input  logic             disp_valid,
  input  logic [415:0]     disp_data,
  output logic             disp_credit,

  input  logic             credit_grant,
  output logic             head_valid,
  output logic [1:0]       head_entry,
  input  logic             head_pop,
  input  logic             release_valid,
  input  logic [1:0]       release_entry,

  output logic [2:0][31:0] entry_value,
  output logic [2:0][2:0]  entry_kind,
  output logic [2:0][6:0]  entry_state,
  output logic [2:0][5:0]  entry_tag,
  output logic [2:0][15:0] entry_snr,

  input  logic [1:0][1:0]  operand_entry,
  output logic [1:0][383:0] operand_data
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         port_valid;
  logic [415:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= disp_valid;
    end
  end

  // The port register takes the bus in every cycle. A clock gate enabled by
  // disp_valid sat on an early branch of the tree and left the enable and the
  // data about 50 ps of the 250 ps that the port budget gives inside.
  always_ff @(posedge clk) begin
    port_data <= disp_data;
  end

  // --------------------------------------------------------------------------
  // Entry allocation
  // --------------------------------------------------------------------------

  // Entry 2 is taken only when entries 0 and 1 are both busy, so it needs no
  // busy flag of its own.
  logic [1:0] entry_busy;
  logic [1:0] allocate;
  logic [2:0] load;

  always_comb begin
    if (!entry_busy[0]) begin
      allocate = 2'd0;
    end else if (!entry_busy[1]) begin
      allocate = 2'd1;
    end else begin
      allocate = 2'd2;
    end
  end

  always_comb begin
    load = '0;
    load[allocate] = port_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (load[e]) begin
          entry_busy[e] <= 1'b1;
        end else if (release_valid && release_entry == 2'(e)) begin
          entry_busy[e] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [415:0] entry_data [3];

  for (genvar e = 0; e < 3; e++) begin : gen_entry
    logic         entry_clk;
    logic [415:0] data;

    rls_clock_gate entry_gate (
      .clk       (clk),
      .enable    (load[e]),
      .force_on  (gate_force),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= port_data;
    end

    assign entry_data[e]  = data;
    assign entry_value[e] = entry_data[e][31:0];
    assign entry_kind[e]  = entry_data[e][386:384];
    assign entry_state[e] = entry_data[e][393:387];
    assign entry_tag[e]   = entry_data[e][399:394];
    assign entry_snr[e]   = entry_data[e][415:400];
  end

  // Operands of the ph1 and ph2 operations
  for (genvar half = 0; half < 2; half++) begin : gen_operand
    always_comb begin
      case (operand_entry[half])
        2'd0:    operand_data[half] = entry_data[0][383:0];
        2'd1:    operand_data[half] = entry_data[1][383:0];
        default: operand_data[half] = entry_data[2][383:0];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch order
  // --------------------------------------------------------------------------

  logic [2:0][1:0] order;
  logic [1:0]      order_count;

  assign head_valid = order_count != 2'd0;
  assign head_entry = order[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else if (port_valid && !head_pop) begin
      order_count <= order_count + 2'd1;
    end else if (head_pop && !port_valid) begin
      order_count <= order_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      order[0] <= order[1];
      order[1] <= order[2];
    end
    if (port_valid) begin
      order[head_pop ? order_count - 2'd1 : order_count] <= allocate;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= release_valid | credit_grant;
    end
  end

endmodule
