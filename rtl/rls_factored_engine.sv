// ============================================================================
// rls_factored_engine.sv : two-slot datapath of the factored update
// ============================================================================

module rls_factored_engine
  import rls_factored_table_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          gate_force,
  input  logic          scan_en,

  input  logic          frame_start,
  output logic          frame_last,
  output logic          frame_idle,
  input  logic          start_valid,
  input  logic [2:0]    start_kind,
  input  logic [4:0]    start_state,

  input  logic [383:0]  ph1_operand,
  input  logic [15:0]   ph1_value,
  input  logic [383:0]  ph2_operand,
  input  logic [79:0]   ph1_config,
  input  logic          ph1_writeback,

  output logic          p_left_enable,
  output logic          p_left_write,
  output logic [7:0]    p_left_address,
  output logic [127:0]  p_left_wdata,
  input  logic [127:0]  p_left_rdata,
  output logic          p_right_enable,
  output logic          p_right_write,
  output logic [7:0]    p_right_address,
  output logic [127:0]  p_right_wdata,
  input  logic [127:0]  p_right_rdata,
  output logic          weights_enable,
  output logic          weights_write,
  output logic [7:0]    weights_address,
  output logic [127:0]  weights_wdata,
  input  logic [127:0]  weights_rdata,

  output logic          config_valid,
  output logic [7:0]    config_es,
  output logic [4:0]    config_ul,
  output logic [4:0]    config_wexp,
  output logic [4:0]    config_wl,
  output logic [15:0]   config_ilam_mant,
  output logic [7:0]    config_ilam_exp,
  output logic          config_sat_r,
  output logic          config_sat_e,

  output logic          result_valid,
  output logic [127:0]  result_y
);

  localparam logic [2:0] KIND_SAMPLE       = 3'd0;
  localparam logic [2:0] KIND_SET_LAMBDA   = 3'd1;
  localparam logic [2:0] KIND_RESET_MATRIX = 3'd3;

  localparam logic [2:0] PASS_F = 3'd1;
  localparam logic [2:0] PASS_T = 3'd2;
  localparam logic [2:0] PASS_E = 3'd3;
  localparam logic [2:0] PASS_U = 3'd4;
  localparam logic [2:0] PASS_W = 3'd5;
  localparam logic [2:0] PASS_Y = 3'd6;

  localparam logic [1:0] FMUL_A   = 2'd0;
  localparam logic [1:0] FMUL_DM0 = 2'd1;
  localparam logic [1:0] FMUL_DM1 = 2'd2;

  localparam logic [1:0] SCALE_ENERGY = 2'd0;
  localparam logic [1:0] SCALE_V      = 2'd1;
  localparam logic [1:0] SCALE_G      = 2'd2;

  localparam logic [1:0] FORM_PLAIN  = 2'd0;
  localparam logic [1:0] FORM_CONJ_A = 2'd1;
  localparam logic [1:0] FORM_CONJ_B = 2'd2;

  localparam logic signed [7:0] ES_INIT   = 8'sd8;
  localparam logic signed [4:0] WEXP_INIT = -5'sd4;
  localparam logic [31:0]       D_INIT    = {8'd0, 8'd6, 16'd25600};
  localparam int                GUARD     = 3;

  localparam int LAST_CYCLE  = FRAME_CYCLES - 1;
  localparam int RECIP_DELAY = 5;
  localparam int SCALE_DELAY = 3;
  localparam int CADD_DELAY  = 3;

  // Complex float: value (re, im) x 2^(exp-14)
  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
    logic signed [9:0]  exp;
    logic               zero;
  } cfloat_t;

  // Format F: mant x 2^(exp-14)
  typedef struct packed {
    logic [15:0]       mant;
    logic signed [9:0] exp;
  } fvalue_t;

  typedef struct packed {
    logic [2:0] pass;
    logic [2:0] row;
    logic [2:0] column;
    logic       slot;
    logic       first;
    logic       last;
    logic [1:0] buffer_a;
    logic [1:0] buffer_b;
    logic [7:0] es;
    logic [4:0] ul;
    logic [4:0] wexp;
    logic       writeback;
    logic [31:0] sample;
    logic [31:0] addend;
  } lane_stage_t;

  function automatic logic signed [7:0] clamp8(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 8'sd127;
    end else if (value < -12'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  function automatic logic [4:0] bit_length5(input logic [31:0] value);
    logic [4:0] length;
    length = '0;
    for (int index = 0; index < 32; index++) begin
      if (value[index]) begin
        length = 5'(index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    return value[31] ? 32'(-value) : 32'(value);
  endfunction

  function automatic logic [31:0] part(input logic [383:0] operand, input int index);
    return operand[32*index +: 32];
  endfunction

  function automatic fvalue_t normf_lambda(input logic [15:0] value);
    logic [4:0] length;
    fvalue_t    result;
    length = bit_length5({16'd0, value});
    result.exp = (length == 5'd0) ? 10'sd0 : 10'(signed'({1'b0, length})) - 10'sd16;
    if (length == 5'd16) begin
      result.mant = {1'b0, value[15:1]};
    end else begin
      result.mant = 16'(value << (5'd15 - length));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Frame and slots
  // --------------------------------------------------------------------------

  logic           running;
  logic [6:0]     cycle;
  logic           ph1_slot;
  logic           ph2_slot;
  frame_control_t ctl;
  logic           next_running;
  logic [6:0]     next_cycle;

  assign ph2_slot     = ~ph1_slot;
  assign frame_last   = running && cycle == 7'(LAST_CYCLE);
  assign frame_idle   = !running || frame_last;
  assign next_running = frame_start || (running && !frame_last);
  assign next_cycle   = frame_start ? 7'd0 : cycle + 7'd1;

  // The tap and t selects of the floating adder and the exponent maximum
  // are decoded a cycle ahead, with the table row.
  frame_control_t next_row;
  logic           next_ph1_slot;
  logic [27:0]    cadd_tap_hot;
  logic [27:0]    cadd_t_hot;
  logic [27:0]    pair_tap_hot;
  logic [7:0]     pair_g_hot;

  assign next_row      = frame_control(next_cycle);
  assign next_ph1_slot = frame_start ? ~ph1_slot : ph1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      cycle    <= '0;
      ph1_slot <= 1'b0;
      ctl      <= '0;
    end else begin
      running <= next_running;
      cycle   <= next_cycle;
      ctl     <= next_running ? next_row : '0;
      cadd_tap_hot <= 28'(1) << upper_index(next_row.cadd_i, next_row.cadd_j);
      cadd_t_hot   <= 28'(1) << upper_index(next_row.cadd_i, next_row.cadd_j);
      pair_tap_hot <= 28'(1) << upper_index(next_row.pair_i, next_row.pair_j);
      pair_g_hot   <= 8'(1) << next_row.pair_j;
      if (frame_start) begin
        ph1_slot <= ~ph1_slot;
      end
    end
  end

  logic [1:0]      slot_valid;
  logic [1:0][2:0] slot_kind;
  logic [1:0][4:0] slot_state;
  logic [1:0]      slot_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (frame_start) begin
      slot_valid[ph2_slot] <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      slot_kind[ph2_slot]  <= start_kind;
      slot_state[ph2_slot] <= start_state;
    end
  end

  assign slot_sample[0] = slot_valid[0] && slot_kind[0] == KIND_SAMPLE;
  assign slot_sample[1] = slot_valid[1] && slot_kind[1] == KIND_SAMPLE;

  logic ph1_sample;
  logic ph2_sample;
  logic ph1_reset;
  logic ph2_reset;

  assign ph1_sample = running && slot_sample[ph1_slot];
  assign ph2_sample = running && slot_sample[ph2_slot];
  assign ph1_reset  = running && slot_valid[ph1_slot] && slot_kind[ph1_slot] == KIND_RESET_MATRIX;
  assign ph2_reset  = running && slot_valid[ph2_slot] && slot_kind[ph2_slot] == KIND_RESET_MATRIX;

  // --------------------------------------------------------------------------
  // Configuration of each slot
  // --------------------------------------------------------------------------

  logic [1:0][7:0] slot_es;
  logic [1:0][4:0] slot_ul;
  logic [1:0][4:0] slot_wexp;
  logic [1:0][4:0] slot_wl;
  logic [1:0]      slot_writeback;
  logic [15:0]     lambda;
  fvalue_t         ilam;

  always_ff @(posedge clk) begin
    if (running && cycle == 7'd0) begin
      lambda             <= ph1_config[15:0];
      ilam.mant          <= ph1_config[31:16];
      ilam.exp           <= 10'(signed'(ph1_config[39:32]));
      slot_es[ph1_slot]   <= ph1_config[63:56];
      slot_ul[ph1_slot]   <= ph1_config[68:64];
      slot_wexp[ph1_slot] <= ph1_config[73:69];
      slot_wl[ph1_slot]   <= ph1_config[78:74];
    end
    if (running && cycle == 7'd1) begin
      slot_writeback[ph1_slot] <= ph1_writeback;
    end
  end

  fvalue_t           alpha_initial;

  assign alpha_initial = normf_lambda(lambda);

  // --------------------------------------------------------------------------
  // Sample vectors
  // --------------------------------------------------------------------------

  logic [7:0][31:0] x;
  logic [3:0][31:0] d;
  logic [7:0][31:0] z;

  for (genvar index = 0; index < 4; index++) begin : gen_vectors
    assign d[index]     = part(ph1_operand, index);
    assign x[index]     = part(ph1_operand, 4 + index);
    assign x[index + 4] = part(ph1_operand, 8 + index);
    assign z[index]     = part(ph2_operand, index);
    assign z[index + 4] = part(ph2_operand, 4 + index);
  end

  // --------------------------------------------------------------------------
  // SRAM access
  // --------------------------------------------------------------------------

  logic [2:0]       sram_enable;
  logic [2:0]       sram_write;
  logic [2:0][7:0]  sram_address;
  logic [2:0][127:0] sram_wdata;
  logic [2:0][127:0] sram_rdata;

  logic [127:0] read_buffer  [3*READ_BUFFERS];
  logic [2:0][WRITE_BUFFERS-1:0][3:0][31:0] write_buffer;
  logic [25:0]  d_next       [8];

  // A diagonal block holds D of its two rows in parts 0 and 3.
  function automatic logic is_diagonal(input int memory, input logic [2:0] word);
    if (memory == 0) begin
      return word[2:1] == {1'b0, word[0]};
    end
    return word[2:1] == {1'b1, word[0]};
  endfunction

  function automatic logic [31:0] d_word(input logic [25:0] value);
    return {8'd0, value[7:0], value[25:10]};
  endfunction

  // Entry (i, j), i < j, of the 28 strict upper entries, row by row
  function automatic logic [4:0] upper_index(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] base;
    case (row)
      3'd0:    base = 5'd0;
      3'd1:    base = 5'd7;
      3'd2:    base = 5'd13;
      3'd3:    base = 5'd18;
      3'd4:    base = 5'd22;
      3'd5:    base = 5'd25;
      default: base = 5'd27;
    endcase
    return base + 5'(column) - 5'(row) - 5'd1;
  endfunction


  logic [2:0]      fetch_valid;
  logic [2:0]      fetch_ph1;
  logic [2:0][1:0] fetch_buffer;
  logic [2:0][2:0] fetch_word;

  for (genvar memory = 0; memory < 3; memory++) begin : gen_sram
    logic       half;
    logic [4:0] state;
    logic       half_active;
    logic       half_reset;
    logic       writing;
    logic [1:0] buffer;
    logic [2:0] word;

    assign half        = ctl.sram_half[memory];
    assign state       = slot_state[half ? ph2_slot : ph1_slot];
    assign half_active = half ? ph2_sample : ph1_sample;
    assign half_reset  = half ? ph2_reset : ph1_reset;
    assign writing     = ctl.sram_write[memory] && slot_writeback[half ? ph2_slot : ph1_slot]
                         && (half_active || half_reset);
    assign buffer      = ctl.sram_wbuf[memory];
    assign word        = ctl.sram_word[memory];

    assign sram_enable[memory]  = (ctl.sram_read[memory] && half_active) || writing;
    assign sram_write[memory]   = writing;
    assign sram_address[memory] = {state, word};

    always_comb begin
      if (half_reset) begin
        sram_wdata[memory] = '0;
        if (memory < 2 && is_diagonal(memory, word)) begin
          sram_wdata[memory] = {D_INIT, 64'd0, D_INIT};
        end
      end else begin
        sram_wdata[memory] = write_buffer[memory][buffer];
        if (memory < 2 && is_diagonal(memory, word)) begin
          sram_wdata[memory][31:0]   = d_word(d_next[{word[2:1], 1'b0}]);
          sram_wdata[memory][127:96] = d_word(d_next[{word[2:1], 1'b1}]);
        end
      end
    end

    // Read data is registered one cycle after the read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_valid[memory] <= 1'b0;
      end else begin
        fetch_valid[memory] <= ctl.sram_read[memory] && half_active;
      end
    end

    always_ff @(posedge clk) begin
      fetch_ph1[memory]    <= !half;
      fetch_buffer[memory] <= ctl.sram_rbuf[memory];
      fetch_word[memory]   <= word;
    end
  end

  for (genvar memory = 0; memory < 3; memory++) begin : gen_read_memory
    for (genvar buffer = 0; buffer < READ_BUFFERS; buffer++) begin : gen_read_buffer
      rls_value_register #(.WIDTH(128)) read_register (
        .clk        (clk),
        .gate_force (gate_force),
        .scan_en    (scan_en),
        .write      (fetch_valid[memory] && fetch_buffer[memory] == 2'(buffer)),
        .write_data (sram_rdata[memory]),
        .value      (read_buffer[memory * READ_BUFFERS + buffer])
      );
    end
  end

  assign p_left_enable   = sram_enable[0];
  assign p_left_write    = sram_write[0];
  assign p_left_address  = sram_address[0];
  assign p_left_wdata    = sram_wdata[0];
  assign p_right_enable  = sram_enable[1];
  assign p_right_write   = sram_write[1];
  assign p_right_address = sram_address[1];
  assign p_right_wdata   = sram_wdata[1];
  assign weights_enable  = sram_enable[2];
  assign weights_write   = sram_write[2];
  assign weights_address = sram_address[2];
  assign weights_wdata   = sram_wdata[2];
  assign sram_rdata      = {weights_rdata, p_right_rdata, p_left_rdata};

  // D of the ph1 state, from the diagonal blocks as they are read
  fvalue_t d_value [8];

  // D(2I) sits in slot 0 and D(2I+1) in slot 3 of diagonal block (I, I),
  // which p_left holds for I = 0, 1 and p_right for I = 2, 3.
  for (genvar index = 0; index < 8; index++) begin : gen_d_value
    localparam int MEMORY = index / 4;
    localparam int BASE   = 96 * (index % 2);

    rls_value_register #(.WIDTH(26)) d_register (
      .clk        (clk),
      .gate_force (gate_force),
      .scan_en    (scan_en),
      .write      (fetch_valid[MEMORY] && fetch_ph1[MEMORY] && is_diagonal(MEMORY, fetch_word[MEMORY])
                   && fetch_word[MEMORY][2:1] == 2'(index / 2)),
      .write_data ({sram_rdata[MEMORY][BASE +: 16], 10'(signed'(sram_rdata[MEMORY][BASE + 16 +: 8]))}),
      .value      (d_value[index])
    );
  end

  // --------------------------------------------------------------------------
  // Values of the update
  // --------------------------------------------------------------------------

  // ph1 only
  cfloat_t f      [8];
  cfloat_t v      [8];
  cfloat_t t      [28];
  cfloat_t gain   [8];
  fvalue_t energy [8];
  fvalue_t a      [8];
  fvalue_t alpha  [9];
  fvalue_t dm0    [8];
  fvalue_t dm1    [8];
  fvalue_t dm2    [8];
  fvalue_t inv    [8];

  cfloat_t tap    [28];
  cfloat_t g      [8];

  // carried into ph2, indexed by slot first
  cfloat_t k      [16];
  cfloat_t e      [8];
  logic    [1:0][7:0]      es_next;
  logic    [1:0][4:0]      wexp_next;
  logic    [1:0]           sat_r;
  logic    [1:0]           sat_e;
  logic    [1:0][15:0]     ilam_next_mant;
  logic    [1:0][7:0]      ilam_next_exp;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  localparam int TAG_WIDTH = 14;

  logic [1:0]                 lane_result_valid;
  logic [1:0]                 lane_result_float;
  cfloat_t [1:0]              lane_float;
  logic [1:0][31:0]           lane_fixed_re;
  logic [1:0][31:0]           lane_fixed_im;
  logic [1:0]                 lane_flagged;
  logic [1:0]                 lane_limited;
  logic [1:0][TAG_WIDTH-1:0]  lane_result_tag;

  // Lane results by field, for the loops of the write-back
  logic [2:0]  result_pass   [2];
  logic [2:0]  result_row    [2];
  logic [2:0]  result_column [2];
  logic        result_slot   [2];
  logic [31:0] result_low    [2];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [2:0] pass;
    logic [2:0] row;
    logic [2:0] column;
    logic       slot;
    logic       valid;
    logic [1:0] block_row;
    logic [1:0] block_column;
    logic       memory_upper;
    logic       memory_mirror;
    logic [127:0] upper_word;
    logic [127:0] mirror_word;
    logic [127:0] weight_word;
    logic [31:0]  high_part;
    logic [31:0]  low_part;
    logic [31:0]  weight_part;
    logic signed [31:0] raw_re;
    logic signed [31:0] raw_im;

    assign pass          = ctl.lane_pass;
    assign row           = ctl.lane_i[lane];
    assign column        = ctl.lane_j[lane];
    assign slot          = (pass == PASS_W || pass == PASS_Y) ? ph2_slot : ph1_slot;
    assign valid         = ctl.lane_valid[lane] && running && slot_sample[slot];
    assign block_row     = row[2:1];
    assign block_column  = column[2:1];
    assign memory_upper  = block_column[1];
    assign memory_mirror = block_row[1];
    assign upper_word    = read_buffer[(memory_upper ? READ_BUFFERS : 0) + 32'(ctl.lane_rbuf_a[lane])];
    assign mirror_word   = read_buffer[(memory_mirror ? READ_BUFFERS : 0) + 32'(ctl.lane_rbuf_b[lane])];
    assign weight_word   = read_buffer[2 * READ_BUFFERS + 32'(ctl.lane_rbuf_a[lane])];
    assign weight_part   = weight_word[32*column[1:0] +: 32];

    // Entry (i, j) of U: high halves in the upper block, low halves in the
    // mirror block, or both in the diagonal block for j = i + 1 = 2I + 1.
    always_comb begin
      if (block_row == block_column) begin
        high_part = upper_word[32 +: 32];
        low_part  = upper_word[64 +: 32];
      end else begin
        high_part = upper_word[32*{row[0], column[0]} +: 32];
        low_part  = mirror_word[32*{column[0], row[0]} +: 32];
      end
      if (pass == PASS_E || pass == PASS_W || pass == PASS_Y) begin
        raw_re = 32'(signed'(weight_part[15:0]));
        raw_im = 32'(signed'(weight_part[31:16]));
      end else begin
        raw_re = {high_part[15:0], low_part[15:0]};
        raw_im = {high_part[31:16], low_part[31:16]};
      end
    end

    // Stage A: word parts picked, stages B and C: U entry normalized
    lane_stage_t        stage_a;
    lane_stage_t        stage_b;
    lane_stage_t        stage_c;
    logic               valid_a;
    logic               valid_b;
    logic               valid_c;
    logic signed [31:0] raw_re_a, raw_im_a, raw_re_b, raw_im_b, raw_re_c, raw_im_c;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_a <= 1'b0;
        valid_b <= 1'b0;
        valid_c <= 1'b0;
      end else begin
        valid_a <= valid;
        valid_b <= valid_a;
        valid_c <= valid_b;
      end
    end

    always_ff @(posedge clk) begin
      stage_a.pass     <= pass;
      stage_a.row      <= row;
      stage_a.column   <= column;
      stage_a.slot     <= slot;
      stage_a.first    <= ctl.lane_first[lane];
      stage_a.last     <= ctl.lane_last[lane];
      stage_a.buffer_a <= ctl.lane_wbuf_a[lane];
      stage_a.buffer_b <= ctl.lane_wbuf_b[lane];
      stage_a.es       <= slot_es[slot];
      stage_a.ul       <= slot_ul[slot];
      stage_a.wexp     <= slot_wexp[slot];
      stage_a.writeback <= slot_writeback[slot];
      stage_a.sample   <= (pass == PASS_Y) ? z[row] : x[row];
      stage_a.addend   <= (pass == PASS_F) ? x[column] : d[column[1:0]];
      raw_re_a         <= raw_re;
      raw_im_a         <= raw_im;
      stage_b          <= stage_a;
      stage_c          <= stage_b;
      raw_re_b         <= raw_re_a;
      raw_im_b         <= raw_im_a;
      raw_re_c         <= raw_re_b;
      raw_im_c         <= raw_im_b;
    end

    logic              norm_valid;
    cfloat_t           entry;

    rls_cfloat_norm entry_norm (
      .clk          (clk),
      .rst_n        (rst_n),
      .gate_force   (gate_force),
      .scan_en      (scan_en),
      .in_valid     (valid_a),
      .in_re        (37'(raw_re_a)),
      .in_im        (37'(raw_im_a)),
      .in_lsb       (10'(signed'(stage_a.es)) - 10'sd31),
      .result_valid (norm_valid),
      .result_re    (entry.re),
      .result_im    (entry.im),
      .result_exp   (entry.exp),
      .result_zero  (entry.zero)
    );

    // Stage D: issue fields
    logic signed [15:0] issue_a_re, issue_a_im, issue_b_re, issue_b_im;
    logic        [1:0]  issue_form;
    logic               issue_negate;
    logic               issue_product_enable;
    logic signed [11:0] issue_product_shift;
    logic signed [31:0] issue_addend_re, issue_addend_im;
    logic signed [11:0] issue_addend_shift;
    logic               issue_limit;
    logic               issue_normalize;
    logic signed [9:0]  issue_lsb;
    logic        [4:0]  issue_round_shift;
    logic               issue_wide;

    cfloat_t            tap_value;
    cfloat_t            g_value;
    cfloat_t            k_value;
    cfloat_t            e_value;
    cfloat_t            v_value;
    logic [31:0]        x_value;
    logic [31:0]        x_addend;
    logic [31:0]        z_value;
    logic [31:0]        d_addend;
    logic signed [9:0]  es_d;
    logic signed [9:0]  es_next_d;
    logic signed [9:0]  wexp_d;
    logic signed [9:0]  wexp_next_d;
    logic signed [9:0]  acc_u;
    logic signed [9:0]  acc_w;
    logic signed [9:0]  wexp_stored;

    // The value selects take a cycle of their own ahead of the issue stage:
    // one-hot selects are registered from stage A and the values from B, so
    // no decoded index fans out across the value registers in stage D.
    logic [27:0] tap_hot;
    logic [7:0]  g_hot;
    logic [15:0] k_hot;
    logic [7:0]  e_hot;
    logic [7:0]  v_hot;

    always_ff @(posedge clk) begin
      tap_hot <= 28'(1) << upper_index(stage_a.row, stage_a.column);
      g_hot   <= 8'(1) << stage_a.column;
      k_hot   <= 16'(1) << {stage_a.slot, stage_a.row};
      e_hot   <= 8'(1) << {stage_a.slot, stage_a.column[1:0]};
      v_hot   <= 8'(1) << stage_a.column;
    end

    always_ff @(posedge clk) begin
      cfloat_t tap_pick;
      cfloat_t g_pick;
      cfloat_t k_pick;
      cfloat_t e_pick;
      cfloat_t v_pick;
      tap_pick = '0;
      g_pick   = '0;
      k_pick   = '0;
      e_pick   = '0;
      v_pick   = '0;
      for (int index = 0; index < 28; index++) begin
        tap_pick = tap_pick | (tap[index] & {$bits(cfloat_t){tap_hot[index]}});
      end
      for (int index = 0; index < 16; index++) begin
        k_pick = k_pick | (k[index] & {$bits(cfloat_t){k_hot[index]}});
      end
      for (int index = 0; index < 8; index++) begin
        g_pick = g_pick | (g[index] & {$bits(cfloat_t){g_hot[index]}});
        e_pick = e_pick | (e[index] & {$bits(cfloat_t){e_hot[index]}});
        v_pick = v_pick | (v[index] & {$bits(cfloat_t){v_hot[index]}});
      end
      tap_value <= tap_pick;
      g_value   <= g_pick;
      k_value   <= k_pick;
      e_value   <= e_pick;
      v_value   <= v_pick;
    end
    assign x_value     = stage_c.sample;
    assign x_addend    = stage_c.addend;
    assign z_value     = stage_c.sample;
    assign d_addend    = stage_c.addend;
    assign es_d        = 10'(signed'(stage_c.es));
    assign es_next_d   = 10'(signed'(es_next[stage_c.slot]));
    assign wexp_d      = 10'(signed'(stage_c.wexp));
    assign wexp_next_d = 10'(signed'(wexp_next[stage_c.slot]));
    assign acc_u       = es_next_d - 10'sd31 - 10'(GUARD);
    assign acc_w       = wexp_next_d - 10'sd15 - 10'(GUARD);
    assign wexp_stored = stage_c.writeback ? wexp_next_d : wexp_d;

    // f and e pass lsbs of the issue's own slot
    logic signed [9:0] eu;
    logic signed [9:0] acc_f;
    logic signed [9:0] acc_f_low;
    logic signed [9:0] acc_f_high;
    logic signed [9:0] acc_e;

    assign eu         = es_d - 10'sd16 + ((stage_c.ul > 5'd15) ? 10'(stage_c.ul) - 10'sd15 : 10'sd0);
    assign acc_f_low  = (eu - 10'sd30 < -10'sd15) ? eu - 10'sd30 : -10'sd15;
    assign acc_f_high = ((eu + 10'sd1 > 10'sd0) ? eu + 10'sd1 : 10'sd0) - 10'sd31;
    assign acc_e      = wexp_d - 10'sd30;

    always_comb begin
      acc_f = acc_f_low;
      if (acc_f < -10'sd34) begin
        acc_f = -10'sd34;
      end
      if (acc_f < acc_f_high) begin
        acc_f = acc_f_high;
      end
    end

    always_comb begin
      issue_a_re           = entry.re;
      issue_a_im           = entry.im;
      issue_b_re           = x_value[15:0];
      issue_b_im           = x_value[31:16];
      issue_form           = FORM_CONJ_A;
      issue_negate         = 1'b0;
      issue_product_enable = 1'b1;
      issue_product_shift  = '0;
      issue_addend_re      = '0;
      issue_addend_im      = '0;
      issue_addend_shift   = '0;
      issue_limit          = 1'b0;
      issue_normalize      = 1'b1;
      issue_lsb            = '0;
      issue_round_shift    = '0;
      issue_wide           = 1'b0;
      case (stage_c.pass)
        PASS_F: begin
          issue_product_enable = stage_c.column != 3'd0 && !entry.zero;
          issue_product_shift  = 12'(entry.exp) - 12'sd29 - 12'(acc_f);
          issue_addend_re      = 32'(signed'(x_addend[15:0]));
          issue_addend_im      = 32'(signed'(x_addend[31:16]));
          issue_addend_shift   = -12'sd15 - 12'(acc_f);
          issue_lsb            = acc_f;
        end
        PASS_T: begin
          issue_b_re           = v_value.re;
          issue_b_im           = v_value.im;
          issue_form           = FORM_PLAIN;
          issue_product_enable = !entry.zero && !v_value.zero;
          issue_lsb            = entry.exp + v_value.exp - 10'sd28;
        end
        PASS_E: begin
          issue_a_re         = raw_re_c[15:0];
          issue_a_im         = raw_im_c[15:0];
          issue_negate       = 1'b1;
          issue_addend_re    = 32'(signed'(d_addend[15:0]));
          issue_addend_im    = 32'(signed'(d_addend[31:16]));
          issue_addend_shift = -12'sd15 - 12'(acc_e);
          issue_lsb          = acc_e;
        end
        PASS_U: begin
          issue_a_re           = tap_value.re;
          issue_a_im           = tap_value.im;
          issue_b_re           = g_value.re;
          issue_b_im           = g_value.im;
          issue_form           = FORM_PLAIN;
          issue_negate         = 1'b1;
          issue_product_enable = !tap_value.zero && !g_value.zero;
          issue_product_shift  = 12'(tap_value.exp) + 12'(g_value.exp) - 12'sd28 - 12'(acc_u);
          issue_addend_re      = raw_re_c;
          issue_addend_im      = raw_im_c;
          issue_addend_shift   = 12'(es_d) - 12'sd31 - 12'(acc_u);
          issue_limit          = 1'b1;
          issue_normalize      = 1'b0;
          issue_round_shift    = 5'(GUARD);
          issue_wide           = 1'b1;
        end
        PASS_W: begin
          issue_a_re           = k_value.re;
          issue_a_im           = k_value.im;
          issue_b_re           = e_value.re;
          issue_b_im           = e_value.im;
          issue_form           = FORM_CONJ_B;
          issue_product_enable = !k_value.zero && !e_value.zero;
          issue_product_shift  = 12'(k_value.exp) + 12'(e_value.exp) - 12'sd28 - 12'(acc_w);
          issue_addend_re      = raw_re_c;
          issue_addend_im      = raw_im_c;
          issue_addend_shift   = 12'(wexp_d) - 12'sd15 - 12'(acc_w);
          issue_limit          = 1'b1;
          issue_normalize      = 1'b0;
          issue_round_shift    = 5'(GUARD);
        end
        default: begin
          issue_a_re        = raw_re_c[15:0];
          issue_a_im        = raw_im_c[15:0];
          issue_b_re        = z_value[15:0];
          issue_b_im        = z_value[31:16];
          issue_normalize   = 1'b0;
          issue_round_shift = 5'(10'sd15 - wexp_stored);
        end
      endcase
    end

    logic [TAG_WIDTH-1:0] issue_tag;
    cfloat_t              result;

    assign issue_tag = {stage_c.pass, stage_c.row, stage_c.column, stage_c.slot,
                        stage_c.buffer_a, stage_c.buffer_b};

    rls_update_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) lane_unit (
      .clk                  (clk),
      .rst_n                (rst_n),
      .gate_force           (gate_force),
      .scan_en              (scan_en),
      .issue_valid          (valid_c),
      .issue_first          (stage_c.first),
      .issue_last           (stage_c.last),
      .issue_a_re           (issue_a_re),
      .issue_a_im           (issue_a_im),
      .issue_b_re           (issue_b_re),
      .issue_b_im           (issue_b_im),
      .issue_form           (issue_form),
      .issue_negate         (issue_negate),
      .issue_product_enable (issue_product_enable),
      .issue_product_shift  (clamp8(issue_product_shift)),
      .issue_addend_re      (issue_addend_re),
      .issue_addend_im      (issue_addend_im),
      .issue_addend_shift   (clamp8(issue_addend_shift)),
      .issue_limit          (issue_limit),
      .issue_normalize      (issue_normalize),
      .issue_lsb            (issue_lsb),
      .issue_round_shift    (issue_round_shift),
      .issue_wide           (issue_wide),
      .issue_tag            (issue_tag),
      .result_valid         (lane_result_valid[lane]),
      .result_float         (lane_result_float[lane]),
      .result_re            (result.re),
      .result_im            (result.im),
      .result_exp           (result.exp),
      .result_zero          (result.zero),
      .result_fixed_re      (lane_fixed_re[lane]),
      .result_fixed_im      (lane_fixed_im[lane]),
      .result_held          (lane_flagged[lane]),
      .result_limited       (lane_limited[lane]),
      .result_tag           (lane_result_tag[lane])
    );

    assign lane_float[lane] = result;
  end


  // --------------------------------------------------------------------------
  // Scalar units
  // --------------------------------------------------------------------------

  // Operands are registered from the value registers, one cycle before the
  // unit, so the table's value selects stay off the units' first stage.
  logic       fmul_valid, fadd_valid, recip_valid, scale_valid, cadd_valid;
  logic       pair_valid, es_valid, wexp_valid, hold_valid;
  logic       recip_lambda;
  logic [1:0] fmul_op, scale_op;
  logic [2:0] fmul_j, fadd_j, recip_j, scale_j, cadd_i, cadd_j, hold_j;
  logic       op_slot;
  fvalue_t    fmul_a, fmul_b, fadd_a, fadd_b, recip_operand, hold_held, hold_forgot;
  fvalue_t    scale_scalar;
  cfloat_t    scale_value, cadd_a, cadd_b;
  cfloat_t    pair_tap, pair_g;
  logic [7:0] storage_es;
  logic [4:0] storage_ul, weight_wl, weight_wexp;
  logic       scale_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmul_valid  <= 1'b0;
      fadd_valid  <= 1'b0;
      recip_valid <= 1'b0;
      scale_valid <= 1'b0;
      cadd_valid  <= 1'b0;
      pair_valid  <= 1'b0;
      es_valid    <= 1'b0;
      wexp_valid  <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      fmul_valid  <= ctl.fmul_valid && ph1_sample;
      fadd_valid  <= ctl.fadd_valid && ph1_sample;
      recip_valid <= ctl.recip_valid && (ph1_sample || (running && slot_valid[ph1_slot]
                       && slot_kind[ph1_slot] == KIND_SET_LAMBDA && ctl.recip_j == 3'd0));
      scale_valid <= ctl.scale_valid && ph1_sample;
      cadd_valid  <= ctl.cadd_valid && ph1_sample;
      pair_valid  <= ctl.pair_valid && ph1_sample;
      es_valid    <= ctl.es_valid && ph1_sample;
      wexp_valid  <= ctl.wexp_valid && ph1_sample;
      hold_valid  <= ctl.hold_valid && ph1_sample;
    end
  end

  fvalue_t lambda_f;
  cfloat_t f_pick;
  cfloat_t cadd_tap_pick;
  cfloat_t cadd_t_pick;
  cfloat_t pair_tap_pick;
  cfloat_t pair_g_pick;

  always_comb begin
    cadd_tap_pick = '0;
    cadd_t_pick   = '0;
    pair_tap_pick = '0;
    pair_g_pick   = '0;
    for (int index = 0; index < 28; index++) begin
      cadd_tap_pick = cadd_tap_pick | (tap[index] & {$bits(cfloat_t){cadd_tap_hot[index]}});
      pair_tap_pick = pair_tap_pick | (tap[index] & {$bits(cfloat_t){pair_tap_hot[index]}});
      cadd_t_pick = cadd_t_pick | (t[index] & {$bits(cfloat_t){cadd_t_hot[index]}});
    end
    for (int index = 0; index < 8; index++) begin
      pair_g_pick = pair_g_pick | (g[index] & {$bits(cfloat_t){pair_g_hot[index]}});
    end
  end

  assign f_pick = f[ctl.scale_j];
  assign lambda_f = normf_lambda(ph1_value);

  always_ff @(posedge clk) begin
    op_slot      <= ph1_slot;
    fmul_op      <= ctl.fmul_op;
    fmul_j       <= ctl.fmul_j;
    fadd_j       <= ctl.fadd_j;
    recip_j      <= ctl.recip_j;
    recip_lambda <= !slot_sample[ph1_slot];
    scale_op     <= ctl.scale_op;
    scale_j      <= ctl.scale_j;
    cadd_i       <= ctl.cadd_i;
    cadd_j       <= ctl.cadd_j;
    hold_j       <= ctl.hold_j;

    case (ctl.fmul_op)
      FMUL_A:   begin fmul_a <= d_value[ctl.fmul_j]; fmul_b <= energy[ctl.fmul_j]; end
      FMUL_DM0: begin fmul_a <= d_value[ctl.fmul_j]; fmul_b <= alpha[4'(ctl.fmul_j)]; end
      FMUL_DM1: begin fmul_a <= dm0[ctl.fmul_j];     fmul_b <= inv[ctl.fmul_j];   end
      default:  begin fmul_a <= dm1[ctl.fmul_j];     fmul_b <= ilam;              end
    endcase

    fadd_a <= (ctl.fadd_j == 3'd0) ? alpha_initial : alpha[4'(ctl.fadd_j)];
    fadd_b <= a[ctl.fadd_j];

    recip_operand <= slot_sample[ph1_slot] ? alpha[4'(ctl.recip_j) + 4'd1] : lambda_f;

    scale_energy <= ctl.scale_op == SCALE_ENERGY;
    case (ctl.scale_op)
      SCALE_ENERGY: begin
        scale_scalar <= '0;
        scale_value  <= f[ctl.scale_j];
      end
      SCALE_V: begin
        scale_scalar <= d_value[ctl.scale_j];
        scale_value  <= f[ctl.scale_j];
      end
      SCALE_G: begin
        scale_scalar <= inv[3'(ctl.scale_j - 3'd1)];
        scale_value  <= {f_pick.re, 16'(-f_pick.im), f_pick.exp, f_pick.zero};
      end
      default: begin
        scale_scalar <= inv[7];
        scale_value  <= gain[ctl.scale_j];
      end
    endcase

    cadd_a   <= cadd_tap_pick;
    cadd_b   <= cadd_t_pick;
    pair_tap <= pair_tap_pick;
    pair_g   <= pair_g_pick;

    storage_es  <= slot_es[ph1_slot];
    storage_ul  <= slot_ul[ph1_slot];
    weight_wl   <= slot_wl[ph1_slot];
    weight_wexp <= slot_wexp[ph1_slot];

    hold_held   <= dm1[ctl.hold_j];
    hold_forgot <= dm2[ctl.hold_j];
  end

  // fmul, fadd, d' select, es' and wexp'
  logic       fmul_result_valid, fadd_result_valid, select_result_valid;
  logic       storage_result_valid, weight_result_valid;
  logic [7:0] fmul_result_tag, fadd_result_tag, select_result_tag;
  logic [7:0] storage_result_tag, weight_result_tag;
  fvalue_t    fmul_result, fadd_result, select_result;
  logic       select_floored;
  logic [7:0] es_result;
  logic       es_limited;
  logic [4:0] wexp_result;
  logic       wexp_limited;
  logic       gain_valid;
  cfloat_t    gain_result;
  logic       error_valid;
  cfloat_t    error_result;

  rls_scalar_unit scalar_unit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .gate_force           (gate_force),
    .scan_en              (scan_en),
    .fmul_valid           (fmul_valid),
    .fmul_tag             ({2'd0, op_slot, fmul_op, fmul_j}),
    .fmul_a_mant          (fmul_a.mant),
    .fmul_a_exp           (fmul_a.exp),
    .fmul_b_mant          (fmul_b.mant),
    .fmul_b_exp           (fmul_b.exp),
    .fmul_result_valid    (fmul_result_valid),
    .fmul_result_tag      (fmul_result_tag),
    .fmul_result_mant     (fmul_result.mant),
    .fmul_result_exp      (fmul_result.exp),
    .fadd_valid           (fadd_valid),
    .fadd_tag             ({4'd0, op_slot, fadd_j}),
    .fadd_a_mant          (fadd_a.mant),
    .fadd_a_exp           (fadd_a.exp),
    .fadd_b_mant          (fadd_b.mant),
    .fadd_b_exp           (fadd_b.exp),
    .fadd_result_valid    (fadd_result_valid),
    .fadd_result_tag      (fadd_result_tag),
    .fadd_result_mant     (fadd_result.mant),
    .fadd_result_exp      (fadd_result.exp),
    .select_valid         (hold_valid),
    .select_tag           ({4'd0, op_slot, hold_j}),
    .held_mant            (hold_held.mant),
    .held_exp             (hold_held.exp),
    .forgot_mant          (hold_forgot.mant),
    .forgot_exp           (hold_forgot.exp),
    .select_result_valid  (select_result_valid),
    .select_result_tag    (select_result_tag),
    .d_next_mant          (select_result.mant),
    .d_next_exp           (select_result.exp),
    .d_next_floored       (select_floored),
    .pair_valid           (pair_valid),
    .pair_tap_exp         (pair_tap.exp),
    .pair_tap_zero        (pair_tap.zero),
    .pair_g_exp           (pair_g.exp),
    .pair_g_zero          (pair_g.zero),
    .storage_valid        (es_valid),
    .storage_tag          ({7'd0, op_slot}),
    .storage_es           (storage_es),
    .storage_ul           (storage_ul),
    .storage_result_valid (storage_result_valid),
    .storage_result_tag   (storage_result_tag),
    .es_next              (es_result),
    .es_limited           (es_limited),
    .gain_valid           (gain_valid),
    .gain_exp             (gain_result.exp),
    .gain_zero            (gain_result.zero),
    .error_valid          (error_valid),
    .error_exp            (error_result.exp),
    .error_zero           (error_result.zero),
    .weight_valid         (wexp_valid),
    .weight_tag           ({7'd0, op_slot}),
    .weight_wl            (weight_wl),
    .weight_wexp          (weight_wexp),
    .weight_result_valid  (weight_result_valid),
    .weight_result_tag    (weight_result_tag),
    .wexp_next            (wexp_result),
    .wexp_limited         (wexp_limited)
  );

  // Reciprocal
  logic              recip_result_valid;
  fvalue_t           recip_result;
  logic              recip_saturated;
  logic signed [7:0] recip_exp;
  logic [RECIP_DELAY-1:0][4:0] recip_line;

  rls_recip_pipeline recip_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_force       (gate_force),
    .scan_en          (scan_en),
    .operand_valid    (recip_valid),
    .operand_mant     (recip_operand.mant),
    .operand_exp      (recip_operand.exp[7:0]),
    .result_valid     (recip_result_valid),
    .result_mant      (recip_result.mant),
    .result_exp       (recip_exp),
    .result_saturated (recip_saturated)
  );

  assign recip_result.exp = 10'(recip_exp);

  always_ff @(posedge clk) begin
    recip_line <= {recip_line[RECIP_DELAY-2:0], {recip_lambda, op_slot, recip_j}};
  end

  // Scaler and energy
  logic                        scale_result_valid;
  cfloat_t                     scale_result;
  logic [SCALE_DELAY-1:0][5:0] scale_line;

  rls_cfloat_scale scale_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .in_valid     (scale_valid),
    .in_energy    (scale_energy),
    .scalar_mant  (scale_scalar.mant),
    .scalar_exp   (scale_scalar.exp),
    .value_re     (scale_value.re),
    .value_im     (scale_value.im),
    .value_exp    (scale_value.exp),
    .value_zero   (scale_value.zero),
    .result_valid (scale_result_valid),
    .result_re    (scale_result.re),
    .result_im    (scale_result.im),
    .result_exp   (scale_result.exp),
    .result_zero  (scale_result.zero)
  );

  always_ff @(posedge clk) begin
    scale_line <= {scale_line[SCALE_DELAY-2:0], {op_slot, scale_op, scale_j}};
  end

  // Floating adder of the partial gains
  logic                        cadd_result_valid;
  cfloat_t                     cadd_result;
  logic [CADD_DELAY-1:0][6:0]  cadd_line;

  rls_cfloat_add cadd_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .in_valid     (cadd_valid),
    .a_re         (cadd_a.re),
    .a_im         (cadd_a.im),
    .a_exp        (cadd_a.exp),
    .a_zero       (cadd_a.zero),
    .b_re         (cadd_b.re),
    .b_im         (cadd_b.im),
    .b_exp        (cadd_b.exp),
    .b_zero       (cadd_b.zero),
    .result_valid (cadd_result_valid),
    .result_re    (cadd_result.re),
    .result_im    (cadd_result.im),
    .result_exp   (cadd_result.exp),
    .result_zero  (cadd_result.zero)
  );

  always_ff @(posedge clk) begin
    cadd_line <= {cadd_line[CADD_DELAY-2:0], {op_slot, cadd_i, cadd_j}};
  end

  // k and e exponents feed the running maxima of wexp'
  logic [1:0] scale_done_op;
  logic [2:0] scale_done_j;
  logic       scale_done_slot;

  assign {scale_done_slot, scale_done_op, scale_done_j} = scale_line[SCALE_DELAY-1];
  assign gain_valid  = scale_result_valid && scale_done_op == 2'd3;
  assign gain_result = scale_result;

  // Both lanes end their e pass in one cycle, so the larger exponent is
  // given to the running maximum.
  logic [1:0] error_lane;

  assign error_lane[0] = lane_result_valid[0] && lane_result_tag[0][13:11] == PASS_E;
  assign error_lane[1] = lane_result_valid[1] && lane_result_tag[1][13:11] == PASS_E;
  assign error_valid   = |error_lane;

  always_comb begin
    if (error_lane[0] && error_lane[1]) begin
      if (lane_float[0].zero || (!lane_float[1].zero && lane_float[1].exp > lane_float[0].exp)) begin
        error_result = lane_float[1];
      end else begin
        error_result = lane_float[0];
      end
    end else if (error_lane[1]) begin
      error_result = lane_float[1];
    end else begin
      error_result = lane_float[0];
    end
  end

  // --------------------------------------------------------------------------
  // Result write-back into the value registers
  // --------------------------------------------------------------------------

  logic        [3:0][31:0] y;
  logic        [1:0][31:0] u_magnitude;
  logic        [31:0]      w_magnitude;

  // Registers written by one unit are clock-gated per entry, so the unit's
  // result bus is their only data input.
  localparam int CW = $bits(cfloat_t);
  localparam int FW = $bits(fvalue_t);

  // lanes
  for (genvar j = 0; j < 8; j++) begin : gen_f
    logic [1:0] hit;
    for (genvar lane = 0; lane < 2; lane++) begin : gen_hit
      assign hit[lane] = lane_result_valid[lane] && result_pass[lane] == PASS_F
                         && result_column[lane] == 3'(j);
    end
    rls_value_register #(.WIDTH(CW)) f_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (|hit), .write_data (hit[1] ? lane_float[1] : lane_float[0]), .value (f[j])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : gen_t_row
    localparam int BASE = 7 * i - i * (i - 1) / 2;

    for (genvar j = i + 1; j < 8; j++) begin : gen_t
      logic [1:0] hit;
      for (genvar lane = 0; lane < 2; lane++) begin : gen_hit
        assign hit[lane] = lane_result_valid[lane] && result_pass[lane] == PASS_T
                           && result_row[lane] == 3'(i) && result_column[lane] == 3'(j);
      end
      rls_value_register #(.WIDTH(CW)) t_register (
        .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
        .write (|hit), .write_data (hit[1] ? lane_float[1] : lane_float[0]),
        .value (t[BASE + j - i - 1])
      );
    end
  end

  for (genvar index = 0; index < 8; index++) begin : gen_e
    logic [1:0] hit;
    for (genvar lane = 0; lane < 2; lane++) begin : gen_hit
      assign hit[lane] = lane_result_valid[lane] && result_pass[lane] == PASS_E
                         && {result_slot[lane], result_column[lane][1:0]} == 3'(index);
    end
    rls_value_register #(.WIDTH(CW)) e_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (|hit), .write_data (hit[1] ? lane_float[1] : lane_float[0]), .value (e[index])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : gen_y
    logic [1:0] hit;
    for (genvar lane = 0; lane < 2; lane++) begin : gen_hit
      assign hit[lane] = lane_result_valid[lane] && result_pass[lane] == PASS_Y
                         && result_column[lane][1:0] == 2'(c);
    end
    rls_value_register #(.WIDTH(32)) y_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (|hit), .write_data (hit[1] ? result_low[1] : result_low[0]), .value (y[c])
    );
  end

  // scalar units
  for (genvar j = 0; j < 8; j++) begin : gen_scalar
    logic fmul_hit;
    logic scale_hit;
    logic cadd_hit;

    assign fmul_hit  = fmul_result_valid && fmul_result_tag[2:0] == 3'(j);
    assign scale_hit = scale_result_valid && scale_done_j == 3'(j);
    assign cadd_hit  = cadd_result_valid && cadd_line[CADD_DELAY-1][5:3] == 3'(j);

    rls_value_register #(.WIDTH(FW)) a_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (fmul_hit && fmul_result_tag[4:3] == FMUL_A), .write_data (fmul_result), .value (a[j])
    );
    rls_value_register #(.WIDTH(FW)) dm0_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (fmul_hit && fmul_result_tag[4:3] == FMUL_DM0), .write_data (fmul_result), .value (dm0[j])
    );
    rls_value_register #(.WIDTH(FW)) dm1_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (fmul_hit && fmul_result_tag[4:3] == FMUL_DM1), .write_data (fmul_result), .value (dm1[j])
    );
    rls_value_register #(.WIDTH(FW)) dm2_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (fmul_hit && fmul_result_tag[4:3] == 2'd3), .write_data (fmul_result), .value (dm2[j])
    );
    rls_value_register #(.WIDTH(FW)) alpha_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (fadd_result_valid && fadd_result_tag[2:0] == 3'(j)), .write_data (fadd_result),
      .value (alpha[j + 1])
    );
    rls_value_register #(.WIDTH(FW)) inv_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (recip_result_valid && !recip_line[RECIP_DELAY-1][4] && recip_line[RECIP_DELAY-1][2:0] == 3'(j)),
      .write_data (recip_result), .value (inv[j])
    );
    rls_value_register #(.WIDTH(26)) d_next_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (select_result_valid && select_result_tag[2:0] == 3'(j)),
      .write_data ({select_result.mant, select_result.exp}), .value (d_next[j])
    );
    rls_value_register #(.WIDTH(FW)) energy_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (scale_hit && scale_done_op == SCALE_ENERGY),
      .write_data ({scale_result.re, scale_result.exp}), .value (energy[j])
    );
    rls_value_register #(.WIDTH(CW)) v_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (scale_hit && scale_done_op == SCALE_V), .write_data (scale_result), .value (v[j])
    );
    rls_value_register #(.WIDTH(CW)) g_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (scale_hit && scale_done_op == SCALE_G), .write_data (scale_result), .value (g[j])
    );
    for (genvar slot = 0; slot < 2; slot++) begin : gen_k
      rls_value_register #(.WIDTH(CW)) k_register (
        .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
        .write (scale_hit && scale_done_op == 2'd3 && scale_done_slot == 1'(slot)),
        .write_data (scale_result), .value (k[8 * slot + j])
      );
    end

    // The last partial gain of row 7 is v7 itself, the others come from the adder.
    if (j == 7) begin : gen_gain_last
      rls_value_register #(.WIDTH(CW)) gain_register (
        .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
        .write (scale_hit && scale_done_op == SCALE_V), .write_data (scale_result), .value (gain[j])
      );
    end else begin : gen_gain
      rls_value_register #(.WIDTH(CW)) gain_register (
        .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
        .write (cadd_hit && cadd_line[CADD_DELAY-1][2:0] == 3'd7), .write_data (cadd_result),
        .value (gain[j])
      );
    end
  end

  // Tap (i, i+1) is v(i), every later tap of the row comes from the adder.
  for (genvar i = 0; i < 7; i++) begin : gen_tap_row
    localparam int BASE = 7 * i - i * (i - 1) / 2;

    rls_value_register #(.WIDTH(CW)) first_register (
      .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
      .write (scale_result_valid && scale_done_op == SCALE_V && scale_done_j == 3'(i)),
      .write_data (scale_result), .value (tap[BASE])
    );
    for (genvar j = i + 2; j < 8; j++) begin : gen_tap
      rls_value_register #(.WIDTH(CW)) tap_register (
        .clk (clk), .gate_force (gate_force), .scan_en (scan_en),
        .write (cadd_result_valid && cadd_line[CADD_DELAY-1][5:3] == 3'(i)
                && cadd_line[CADD_DELAY-1][2:0] == 3'(j - 1)),
        .write_data (cadd_result), .value (tap[BASE + j - i - 1])
      );
    end
  end

  fvalue_t alpha_start;

  assign alpha[0] = alpha_start;

  always_ff @(posedge clk) begin
    if (running && cycle == 7'd1) begin
      alpha_start <= alpha_initial;
    end
    if (storage_result_valid) begin
      es_next[storage_result_tag[0]] <= es_result;
    end
    if (weight_result_valid) begin
      wexp_next[weight_result_tag[0]] <= wexp_result;
    end
    if (recip_result_valid && recip_line[RECIP_DELAY-1][4]) begin
      ilam_next_mant[recip_line[RECIP_DELAY-1][3]] <= recip_result.mant;
      ilam_next_exp[recip_line[RECIP_DELAY-1][3]]  <= recip_exp;
    end
  end

  // Write words: U' high halves go to the upper block (or slot 1 of a
  // diagonal block), low halves to the mirror block (or slot 2), W' to its row.
  logic [1:0]      store_valid_a;
  logic [1:0]      store_valid_b;
  logic [1:0][1:0] store_memory_a;
  logic [1:0][1:0] store_memory_b;
  logic [1:0][1:0] store_buffer_a;
  logic [1:0][1:0] store_buffer_b;
  logic [1:0][1:0] store_position_a;
  logic [1:0][1:0] store_position_b;
  logic [1:0][31:0] store_data_a;
  logic [1:0][31:0] store_data_b;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_store
    logic [2:0] pass;
    logic [2:0] row;
    logic [2:0] column;
    logic       diagonal;

    assign pass     = lane_result_tag[lane][13:11];
    assign row      = lane_result_tag[lane][10:8];
    assign column   = lane_result_tag[lane][7:5];
    assign diagonal = row[2:1] == column[2:1];

    assign result_pass[lane]   = pass;
    assign result_row[lane]    = row;
    assign result_column[lane] = column;
    assign result_slot[lane]   = lane_result_tag[lane][4];
    assign result_low[lane]    = {lane_fixed_im[lane][15:0], lane_fixed_re[lane][15:0]};

    assign store_valid_a[lane]    = lane_result_valid[lane] && (pass == PASS_U || pass == PASS_W);
    assign store_valid_b[lane]    = lane_result_valid[lane] && pass == PASS_U;
    assign store_memory_a[lane]   = (pass == PASS_W) ? 2'd2 : {1'b0, column[2]};
    assign store_memory_b[lane]   = diagonal ? {1'b0, column[2]} : {1'b0, row[2]};
    assign store_buffer_a[lane]   = lane_result_tag[lane][3:2];
    assign store_buffer_b[lane]   = diagonal ? lane_result_tag[lane][3:2] : lane_result_tag[lane][1:0];
    assign store_position_a[lane] = (pass == PASS_W) ? column[1:0] : diagonal ? 2'd1 : {row[0], column[0]};
    assign store_position_b[lane] = diagonal ? 2'd2 : {column[0], row[0]};
    assign store_data_a[lane]     = (pass == PASS_W)
                                    ? {lane_fixed_im[lane][15:0], lane_fixed_re[lane][15:0]}
                                    : {lane_fixed_im[lane][31:16], lane_fixed_re[lane][31:16]};
    assign store_data_b[lane]     = {lane_fixed_im[lane][15:0], lane_fixed_re[lane][15:0]};
  end

  for (genvar memory = 0; memory < 3; memory++) begin : gen_write_memory
    for (genvar buffer = 0; buffer < WRITE_BUFFERS; buffer++) begin : gen_write_buffer
      for (genvar position = 0; position < 4; position++) begin : gen_write_position
        logic [1:0]  hit_a;
        logic [1:0]  hit_b;
        logic [31:0] data;

        for (genvar lane = 0; lane < 2; lane++) begin : gen_hit
          assign hit_a[lane] = store_valid_a[lane] && store_memory_a[lane] == 2'(memory)
                               && store_buffer_a[lane] == 2'(buffer) && store_position_a[lane] == 2'(position);
          assign hit_b[lane] = store_valid_b[lane] && store_memory_b[lane] == 2'(memory)
                               && store_buffer_b[lane] == 2'(buffer) && store_position_b[lane] == 2'(position);
        end

        // Lane 1 and the second store take priority, as in issue order.
        always_comb begin
          data = store_data_a[0];
          if (hit_b[0]) begin
            data = store_data_b[0];
          end
          if (hit_a[1]) begin
            data = store_data_a[1];
          end
          if (hit_b[1]) begin
            data = store_data_b[1];
          end
        end

        rls_value_register #(.WIDTH(32)) write_register (
          .clk        (clk),
          .gate_force (gate_force),
          .scan_en    (scan_en),
          .write      (|{hit_a, hit_b}),
          .write_data (data),
          .value      (write_buffer[memory][buffer][position])
        );
      end
    end
  end

  // Saturation flags and the largest stored parts of U' and W'
  always_ff @(posedge clk) begin
    if (frame_start) begin
      sat_r[ph2_slot] <= 1'b0;
      sat_e[ph2_slot] <= 1'b0;
    end
    begin
      if (recip_result_valid && recip_saturated) begin
        sat_r[recip_line[RECIP_DELAY-1][3]] <= 1'b1;
      end
      if (select_result_valid && select_floored) begin
        sat_e[select_result_tag[3]] <= 1'b1;
      end
      if (storage_result_valid && es_limited) begin
        sat_e[storage_result_tag[0]] <= 1'b1;
      end
      if (weight_result_valid && wexp_limited) begin
        sat_e[weight_result_tag[0]] <= 1'b1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_result_valid[lane] && (result_pass[lane] == PASS_U || result_pass[lane] == PASS_W)) begin
          if (lane_flagged[lane] || lane_limited[lane]) begin
            sat_e[result_slot[lane]] <= 1'b1;
          end
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        u_magnitude[slot] <= ((frame_start && ph2_slot == 1'(slot)) ? '0 : u_magnitude[slot])
                           | ((lane_result_valid[0] && lane_result_tag[0][13:11] == PASS_U
                               && result_slot[0] == 1'(slot))
                              ? magnitude(lane_fixed_re[0]) | magnitude(lane_fixed_im[0]) : '0)
                           | ((lane_result_valid[1] && lane_result_tag[1][13:11] == PASS_U
                               && result_slot[1] == 1'(slot))
                              ? magnitude(lane_fixed_re[1]) | magnitude(lane_fixed_im[1]) : '0);
      end
      w_magnitude <= (frame_start ? '0 : w_magnitude)
                   | ((lane_result_valid[0] && lane_result_tag[0][13:11] == PASS_W)
                      ? magnitude(32'(signed'(lane_fixed_re[0][15:0])))
                        | magnitude(32'(signed'(lane_fixed_im[0][15:0]))) : '0)
                   | ((lane_result_valid[1] && lane_result_tag[1][13:11] == PASS_W)
                      ? magnitude(32'(signed'(lane_fixed_re[1][15:0])))
                        | magnitude(32'(signed'(lane_fixed_im[1][15:0]))) : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic ph2_config_kind;

  assign ph2_config_kind = slot_valid[ph2_slot] && (slot_kind[ph2_slot] == KIND_SAMPLE
                           || slot_kind[ph2_slot] == KIND_SET_LAMBDA
                           || slot_kind[ph2_slot] == KIND_RESET_MATRIX);

  assign config_valid     = running && ctl.config_write && ph2_config_kind;
  assign config_es        = ph2_reset ? ES_INIT : es_next[ph2_slot];
  assign config_ul        = ph2_reset ? 5'd0 : bit_length5(u_magnitude[ph2_slot]);
  assign config_wexp      = ph2_reset ? WEXP_INIT : wexp_next[ph2_slot];
  assign config_wl        = ph2_reset ? 5'd0 : bit_length5(w_magnitude);
  assign config_ilam_mant = ilam_next_mant[ph2_slot];
  assign config_ilam_exp  = ilam_next_exp[ph2_slot];
  assign config_sat_r     = sat_r[ph2_slot];
  assign config_sat_e     = sat_e[ph2_slot];

  logic [4:0] result_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_timer <= '0;
    end else if (frame_last && slot_valid[ph2_slot]) begin
      result_timer <= 5'(RESULT_DELAY);
    end else if (result_timer != '0) begin
      result_timer <= result_timer - 5'd1;
    end
  end

  assign result_valid = result_timer == 5'd1;
  assign result_y     = {y[3], y[2], y[1], y[0]};

endmodule
