// ============================================================================
// rls_output.sv : output FIFO and prediction stream
// ============================================================================

module rls_output (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         result_valid,
  input  logic [162:0] result_data,
  output logic         output_credit,

  output logic [127:0] pred_tdata,
  output logic         pred_tvalid,
  output logic         pred_tlast,
  input  logic         pred_tready
);

  localparam logic [15:0] MARKER = 16'hA5C3;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   level;
  logic         read_fire;
  logic         read_arrive;
  logic [255:0] ram_read;

  logic [162:0] slot [0:1];
  logic         slot_write;
  logic         slot_read;
  logic [1:0]   slot_count;
  logic         slot_pop;
  logic [162:0] head;
  logic [127:0] header;

  logic         stream_valid;
  logic         stream_last;
  logic         data_phase;
  logic         advance;
  logic         port_rst_n;

  // ==========================================================================
  // Entry store
  // ==========================================================================

  // Writes from the return chain win the single port
  assign level     = write_pointer - read_pointer;
  assign read_fire = ~result_valid & (level != 7'd0) & ({1'b0, slot_count} + {2'd0, read_arrive} < 3'd2);

  rls_sram_64x256 output_fifo (
    .clk        (core_clk),
    .enable     (result_valid | read_fire),
    .write      (result_valid),
    .address    (result_valid ? write_pointer[5:0] : read_pointer[5:0]),
    .write_data ({93'd0, result_data}),
    .read_data  (ram_read)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      read_arrive   <= 1'b0;
      output_credit <= 1'b0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_fire) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_arrive   <= read_fire;
      output_credit <= read_fire;
    end
  end

  // Credit conservation
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(result_valid && level == 7'd64)) else $error("result written to a full output FIFO");
    end
  end

  // ==========================================================================
  // Read-ahead slots
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
      slot_count <= 2'd0;
    end else begin
      if (read_arrive) begin
        slot_write <= ~slot_write;
      end
      if (slot_pop) begin
        slot_read <= ~slot_read;
      end
      slot_count <= slot_count + {1'b0, read_arrive} - {1'b0, slot_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_arrive) begin
      slot[slot_write] <= ram_read[162:0];
    end
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  assign head   = slot[slot_read];
  assign header = {MARKER, 1'b1, head[130:128], 4'd2, head[143:138], 63'd0, head[162:144], 9'd0, head[137:131]};

  assign advance  = ~stream_valid | pred_tready;
  assign slot_pop = advance & (slot_count != 2'd0) & data_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      data_phase   <= 1'b0;
      stream_last  <= 1'b0;
    end else if (advance) begin
      stream_valid <= (slot_count != 2'd0);
      if (slot_count != 2'd0) begin
        data_phase  <= ~data_phase;
        stream_last <= data_phase;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && slot_count != 2'd0) begin
      pred_tdata <= data_phase ? head[127:0] : header;
    end
  end

  // ==========================================================================
  // Port reset
  // ==========================================================================

  // pred_tvalid and pred_tlast fall two core_clk edges after core_rst_n,
  // through a synchronizer of their own beside the port, because the unit
  // itself enters reset later at the end of the reset pipeline. It is an
  // ordinary two-flop synchronizer, so the port changes only at clock edges.
  rls_sync port_reset (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (port_rst_n)
  );

  assign pred_tvalid = stream_valid & port_rst_n;
  assign pred_tlast  = stream_last & port_rst_n;

endmodule
