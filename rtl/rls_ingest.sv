// ============================================================================
// rls_ingest.sv : SRS stream ingest, framing and header check
// ============================================================================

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

  localparam logic [15:0] MARKER = 16'hA5C3;

  typedef enum logic [1:0] {
    HEADER = 2'd0,
    DATA   = 2'd1,
    DROP   = 2'd2
  } parse_t;

  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         ready;
  logic         packet_open;
  logic         packet_open_next;
  logic         discard;
  logic         stream_enable;
  logic         stream_enable_sync;
  logic         write_running;
  logic [3:0]   write_level;
  logic [4:0]   write_demand;

  logic         read_enable;
  logic         read_ready;
  logic [128:0] read_beat;
  logic         read_flush;
  logic         read_idle;
  logic         held_valid;
  logic         consume;
  logic         needs_slot;
  parse_t       parse;

  logic [127:0] beat;
  logic         last;
  logic [3:0]   kind;
  logic [3:0]   length;
  logic         kind_known;
  logic         length_ok;
  logic         last_ok;
  logic         header_good;
  logic         sample_header;
  logic         drop_packet;

  logic [6:0]   header_state;
  logic [5:0]   header_tag;
  logic [15:0]  header_value;

  // ==========================================================================
  // srs_clk side: port registers and framing
  // ==========================================================================

  always_ff @(posedge srs_clk) begin
    beat_data <= srs_tdata;
    beat_last <= srs_tlast;
  end

  assign packet_open_next = beat_valid ? ~beat_last : packet_open;
  assign write_demand     = {1'b0, write_level} + {4'd0, beat_valid} + {4'd0, ready};

  // Ready counts the beat in the port register and one more in flight
  always_ff @(posedge srs_clk) begin
    if (!srs_rst_n) begin
      beat_valid  <= 1'b0;
      ready       <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      beat_valid  <= srs_tvalid & srs_tready;
      ready       <= write_running & srs_core_rst_n & stream_enable_sync & (write_demand <= 5'd7);
      packet_open <= packet_open_next;
    end
  end

  // Discard is not cleared by srs_rst_n, because a clear that reached it an
  // edge before beat_valid and write_running would let a discarded beat into
  // the FIFO. It reloads from the cleared packet state while writes are off.
  always_ff @(posedge srs_clk) begin
    if (!write_running || !srs_core_rst_n) begin
      discard <= packet_open_next;
    end else if (beat_valid && beat_last) begin
      discard <= 1'b0;
    end
  end

  // Flop outputs only, so that srs_tready changes at srs_clk edges alone
  assign srs_tready = ready & srs_core_rst_n;

  rls_sync stream_enable_crossing (
    .clk      (srs_clk),
    .async_in (stream_enable),
    .sync_out (stream_enable_sync)
  );

  // ==========================================================================
  // Clock crossing
  // ==========================================================================

  rls_ingest_fifo fifo (
    .srs_clk       (srs_clk),
    .srs_rst_n     (srs_rst_n),
    .write_valid   (beat_valid & ~discard),
    .write_beat    ({beat_last, beat_data}),
    .write_running (write_running),
    .write_level   (write_level),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .read_enable   (read_enable),
    .read_ready    (read_ready),
    .read_beat     (read_beat),
    .read_flush    (read_flush),
    .read_idle     (read_idle),
    .scan_en       (scan_en)
  );

  // ==========================================================================
  // core_clk side: header check
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_enable <= 1'b0;
    end else begin
      stream_enable <= core_ready & read_idle;
    end
  end

  assign beat          = read_beat[127:0];
  assign last          = read_beat[128];
  assign kind          = beat[111:108];
  assign length        = beat[107:104];
  assign sample_header = (kind == 4'd0);
  assign kind_known    = (kind <= 4'd4);
  assign length_ok     = sample_header ? (length == 4'd2) : (length == 4'd1);
  assign last_ok       = sample_header ? ~last : last;
  assign header_good   = (beat[127:112] == MARKER) & kind_known & length_ok & last_ok;

  assign needs_slot  = ((parse == HEADER) & header_good & ~sample_header) | ((parse == DATA) & last);
  assign consume     = held_valid & (~needs_slot | request_accept);
  assign read_enable = read_ready & (~held_valid | consume);
  assign drop_packet = consume & (((parse == HEADER) & ~header_good) | ((parse == DATA) & ~last));

  // Beat register in front of the parser
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else if (read_enable) begin
      held_valid <= 1'b1;
    end else if (consume) begin
      held_valid <= 1'b0;
    end
  end

  // A flush drops a partial packet without counting it. A complete request
  // still held in the beat register is kept, because its packet has ended.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || (read_flush && !held_valid)) begin
      parse <= HEADER;
    end else if (consume) begin
      case (parse)
        HEADER: begin
          if (header_good && sample_header) begin
            parse <= DATA;
          end else if (!header_good && !last) begin
            parse <= DROP;
          end
        end
        DATA: begin
          if (last) begin
            parse <= HEADER;
          end else begin
            parse <= DROP;
          end
        end
        default: begin
          if (last) begin
            parse <= HEADER;
          end
        end
      endcase
    end
  end

  // Sample header fields
  always_ff @(posedge core_clk) begin
    if (consume && parse == HEADER) begin
      header_state <= beat[6:0];
      header_tag   <= beat[103:98];
      header_value <= beat[31:16];
    end
  end

  // Drop count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_packet && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  // The beat register holds a request until the history accepts it
  assign request_valid  = held_valid & needs_slot;
  assign request_kind   = (parse == DATA) ? 3'd0 : kind[2:0];
  assign request_state  = (parse == DATA) ? header_state : beat[6:0];
  assign request_tag    = (parse == DATA) ? header_tag : beat[103:98];
  assign request_value  = (parse == DATA) ? header_value : beat[31:16];
  assign request_sample = beat;

endmodule
