// ============================================================================
// rls_ingest_fifo.sv : asynchronous beat FIFO with reset handshake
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

  // Bit 0 of the state is the flush request itself, so the synchronizer
  // sees a flop output and never a decoding glitch.
  typedef enum logic [2:0] {
    WAIT_LOW = 3'b000,
    REQUEST  = 3'b001,
    ZERO     = 3'b011,
    RELEASE  = 3'b010,
    IDLE     = 3'b100
  } handshake_t;

  logic [128:0] beats [0:7];

  logic [3:0]   write_pointer;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_sync;
  logic [3:0]   read_pointer_sync;
  logic         flush_needed;
  logic         flush_ack;
  logic         flush_request_sync;
  logic         write_enable;

  logic [3:0]   read_pointer;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_sync;
  logic         flush_needed_sync;
  logic         flush_ack_sync;
  logic         flush_request;
  handshake_t   handshake;

  // ==========================================================================
  // Write side (srs_clk)
  // ==========================================================================

  // Decided from flops only. srs_rst_n asserts between edges and could shut
  // a word's gate while the pointer still advances past it.
  assign write_enable = write_valid & write_running;

  // Storage clocks are not forced on in reset, because a forced clock would
  // overwrite beats that the read side can still take before the flush.
  for (genvar entry = 0; entry < 8; entry++) begin : storage
    logic         entry_clk;
    logic         entry_write;
    logic [128:0] entry_beat;

    assign entry_write = write_enable & (write_pointer[2:0] == entry);

    rls_clock_gate gate (
      .clk       (srs_clk),
      .enable    (entry_write),
      .force_on  (1'b0),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= write_beat;
    end

    assign beats[entry] = entry_beat;
  end

  // Pointer not reset, zeroed only inside the handshake
  always_ff @(posedge srs_clk) begin
    if (flush_request_sync) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  // Handshake, write half
  always_ff @(posedge srs_clk) begin
    if (!srs_rst_n) begin
      flush_needed  <= 1'b1;
      flush_ack     <= 1'b0;
      write_running <= 1'b0;
    end else begin
      flush_ack     <= flush_request_sync;
      write_running <= ~flush_request_sync & ~flush_ack & ~flush_needed;
      if (flush_request_sync) begin
        flush_needed <= 1'b0;
      end
    end
  end

  // Occupancy from the write side, never below the true level
  assign read_pointer_sync[3] = read_gray_sync[3];
  assign read_pointer_sync[2] = read_pointer_sync[3] ^ read_gray_sync[2];
  assign read_pointer_sync[1] = read_pointer_sync[2] ^ read_gray_sync[1];
  assign read_pointer_sync[0] = read_pointer_sync[1] ^ read_gray_sync[0];
  assign write_level = write_pointer - read_pointer_sync;

  rls_sync #(.WIDTH(4)) read_gray_crossing (
    .clk      (srs_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  rls_sync flush_request_crossing (
    .clk      (srs_clk),
    .async_in (flush_request),
    .sync_out (flush_request_sync)
  );

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================

  rls_sync #(.WIDTH(4)) write_gray_crossing (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  rls_sync flush_needed_crossing (
    .clk      (core_clk),
    .async_in (flush_needed),
    .sync_out (flush_needed_sync)
  );

  rls_sync flush_ack_crossing (
    .clk      (core_clk),
    .async_in (flush_ack),
    .sync_out (flush_ack_sync)
  );

  // Handshake, read half
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      handshake <= WAIT_LOW;
    end else begin
      case (handshake)
        WAIT_LOW: begin
          if (!flush_ack_sync) begin
            handshake <= REQUEST;
          end
        end
        REQUEST: begin
          if (flush_ack_sync) begin
            handshake <= ZERO;
          end
        end
        ZERO: begin
          handshake <= RELEASE;
        end
        RELEASE: begin
          if (!flush_ack_sync) begin
            handshake <= IDLE;
          end
        end
        default: begin
          if (flush_needed_sync) begin
            handshake <= WAIT_LOW;
          end
        end
      endcase
    end
  end

  assign flush_request = handshake[0];
  assign read_flush    = (handshake == ZERO);
  assign read_idle     = (handshake == IDLE) & ~flush_needed_sync;
  assign read_ready    = read_idle & (write_gray_sync != read_gray);

  // Read pointer zeroed one cycle before the request falls
  always_ff @(posedge core_clk) begin
    if (handshake == ZERO) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray    <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_beat <= beats[read_pointer[2:0]];
    end
  end

endmodule
