// =============================================================================
// rls_factored_engine_tb.sv : self-checking testbench of the factored engine
// =============================================================================

`timescale 1ns/1ps

module rls_factored_engine_tb;

  import rls_factored_table_pkg::FRAME_CYCLES;

  localparam int STATES            = 32;
  localparam int MEMORY_WORDS      = 256;
  localparam int CONTENT_WORDS     = 3 * MEMORY_WORDS + STATES;
  localparam int MAX_OPERATIONS    = 4096;
  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int RESET_CYCLES      = 4;
  localparam int RESULT_WAIT       = FRAME_CYCLES;
  localparam int DRAIN_CYCLES      = 2 * FRAME_CYCLES;
  localparam int FRAME_BOUND       = FRAME_CYCLES + 256;

  localparam logic [2:0] SAMPLE        = 3'd0;
  localparam logic [2:0] SET_LAMBDA    = 3'd1;
  localparam logic [2:0] SET_THRESHOLD = 3'd2;
  localparam logic [2:0] RESET_MATRIX  = 3'd3;
  localparam logic [2:0] READ_CONFIG   = 3'd4;

  // One line of engine_operations.hex, with how to start the operation and
  // what the engine must return for it
  typedef struct packed {
    logic   [7:0] gap;
    logic         empty;
    logic   [2:0] kind;
    logic   [4:0] state;
    logic         writeback;
    logic         config_valid;
    logic  [15:0] value;
    logic [383:0] operand;
    logic   [7:0] es;
    logic   [4:0] ul;
    logic   [4:0] wexp;
    logic   [4:0] wl;
    logic  [15:0] ilam_mant;
    logic   [7:0] ilam_exp;
    logic         sat_r;
    logic         sat_e;
    logic  [79:0] config_word;
    logic [127:0] y;
  } operation_t;

  // Configuration word of one local state
  typedef struct packed {
    logic        spare;
    logic  [4:0] wl;
    logic  [4:0] wexp;
    logic  [4:0] ul;
    logic  [7:0] es;
    logic [15:0] threshold;
    logic  [7:0] ilam_exp;
    logic [15:0] ilam_mant;
    logic [15:0] lambda;
  } config_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and engine
  // ---------------------------------------------------------------------------

  logic clk;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  // The reset forces the clock gates open, as in the slice.
  logic rst_n;
  logic gate_force;
  logic scan_en;

  assign gate_force = !rst_n;
  assign scan_en    = 1'b0;

  logic         frame_start;
  logic         frame_idle;
  logic         start_valid;
  logic   [2:0] start_kind;
  logic   [4:0] start_state;
  logic [383:0] ph1_operand;
  logic  [15:0] ph1_value;
  logic [383:0] ph2_operand;
  logic  [79:0] ph1_config;
  logic         ph1_writeback;
  logic         p_left_enable;
  logic         p_left_write;
  logic   [7:0] p_left_address;
  logic [127:0] p_left_wdata;
  logic [127:0] p_left_rdata;
  logic         p_right_enable;
  logic         p_right_write;
  logic   [7:0] p_right_address;
  logic [127:0] p_right_wdata;
  logic [127:0] p_right_rdata;
  logic         weights_enable;
  logic         weights_write;
  logic   [7:0] weights_address;
  logic [127:0] weights_wdata;
  logic [127:0] weights_rdata;
  logic         config_valid;
  logic   [7:0] config_es;
  logic   [4:0] config_ul;
  logic   [4:0] config_wexp;
  logic   [4:0] config_wl;
  logic  [15:0] config_ilam_mant;
  logic   [7:0] config_ilam_exp;
  logic         config_sat_r;
  logic         config_sat_e;
  logic         result_valid;
  logic [127:0] result_y;

  rls_factored_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_force       (gate_force),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_idle       (frame_idle),
    .start_valid      (start_valid),
    .start_kind       (start_kind),
    .start_state      (start_state),
    .ph1_operand      (ph1_operand),
    .ph1_value        (ph1_value),
    .ph2_operand      (ph2_operand),
    .ph1_config       (ph1_config),
    .ph1_writeback    (ph1_writeback),
    .p_left_enable    (p_left_enable),
    .p_left_write     (p_left_write),
    .p_left_address   (p_left_address),
    .p_left_wdata     (p_left_wdata),
    .p_left_rdata     (p_left_rdata),
    .p_right_enable   (p_right_enable),
    .p_right_write    (p_right_write),
    .p_right_address  (p_right_address),
    .p_right_wdata    (p_right_wdata),
    .p_right_rdata    (p_right_rdata),
    .weights_enable   (weights_enable),
    .weights_write    (weights_write),
    .weights_address  (weights_address),
    .weights_wdata    (weights_wdata),
    .weights_rdata    (weights_rdata),
    .config_valid     (config_valid),
    .config_es        (config_es),
    .config_ul        (config_ul),
    .config_wexp      (config_wexp),
    .config_wl        (config_wl),
    .config_ilam_mant (config_ilam_mant),
    .config_ilam_exp  (config_ilam_exp),
    .config_sat_r     (config_sat_r),
    .config_sat_e     (config_sat_e),
    .result_valid     (result_valid),
    .result_y         (result_y)
  );

  // ---------------------------------------------------------------------------
  // SRAM models
  // ---------------------------------------------------------------------------

  // p_left, p_right and weights, in that order everywhere below
  string        sram_names   [3] = '{"p_left", "p_right", "weights"};
  logic [127:0] memory       [3][MEMORY_WORDS];
  logic         sram_enable  [3];
  logic         sram_write   [3];
  logic   [7:0] sram_address [3];
  logic [127:0] sram_wdata   [3];
  logic [127:0] sram_rdata   [3];
  logic         read_pending [3];
  logic [127:0] read_word    [3];
  int           write_count  [3];
  int           read_count   [3];

  assign sram_enable[0]  = p_left_enable;
  assign sram_write[0]   = p_left_write;
  assign sram_address[0] = p_left_address;
  assign sram_wdata[0]   = p_left_wdata;
  assign sram_enable[1]  = p_right_enable;
  assign sram_write[1]   = p_right_write;
  assign sram_address[1] = p_right_address;
  assign sram_wdata[1]   = p_right_wdata;
  assign sram_enable[2]  = weights_enable;
  assign sram_write[2]   = weights_write;
  assign sram_address[2] = weights_address;
  assign sram_wdata[2]   = weights_wdata;
  assign p_left_rdata    = sram_rdata[0];
  assign p_right_rdata   = sram_rdata[1];
  assign weights_rdata   = sram_rdata[2];

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // engine_start.hex and engine_final.hex hold p_left, p_right and weights
  // by address, then the 32 configuration words
  string                         case_folder = "tests/cases";
  logic [$bits(operation_t)-1:0] operations [MAX_OPERATIONS];
  logic                  [127:0] contents_start [CONTENT_WORDS];
  logic                  [127:0] contents_final [CONTENT_WORDS];
  logic                   [31:0] count_words [2];
  int                            operation_count;
  int                            frame_total;

  // ---------------------------------------------------------------------------
  // Sequencer state
  // ---------------------------------------------------------------------------

  config_t     bank [STATES];
  config_t     config_read [MAX_OPERATIONS];
  int          config_seen [MAX_OPERATIONS];
  logic [23:0] written [MAX_OPERATIONS];
  longint      ended [MAX_OPERATIONS];
  int          awaiting [$];

  // position is the frame cycle of the present cycle, and from
  // FRAME_CYCLES - 1 on the engine is idle. ph1_index and ph2_index are the
  // operations of the present frame, -1 for none.
  int          position;
  logic        framed = 1'b0;
  int          ph1_index = -1;
  int          ph2_index = -1;
  int          ph2_operand_index = -1;
  int          next_line = 0;
  logic        empty_done = 1'b0;
  logic        started;
  logic        release_operand;
  logic        running = 1'b0;
  logic        finished = 1'b0;
  logic        reset_before = 1'b1;
  int          reset_count = RESET_CYCLES;
  int          drain = 0;

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  // +corrupt=N flips bit 0 of one expected value of operation N (y, ilam,
  // es or the configuration word, by kind), so a working bench reports
  // exactly that operation.
  int     corrupt_index = -1;
  int     errors = 0;
  longint cycle = 0;
  int     timeout_cycles = 0;

  int     frames_started = 0;
  int     empty_frames = 0;
  int     back_to_back = 0;
  int     idle_cycles = 0;
  int     results = 0;
  int     config_count = 0;
  int     skipped = 0;
  int     sat_r_count = 0;
  int     sat_e_count = 0;
  int     config_first = FRAME_CYCLES;
  int     config_last = -1;
  longint result_first = 1 << 30;
  longint result_last = 0;
  int     kind_count [5];

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("rls_factored_engine_tb: FAIL %s", message);
    end
  endtask

  function automatic string kind_name(input logic [2:0] kind);
    case (kind)
      SAMPLE:        return "SAMPLE";
      SET_LAMBDA:    return "SET_LAMBDA";
      SET_THRESHOLD: return "SET_THRESHOLD";
      RESET_MATRIX:  return "RESET_MATRIX";
      READ_CONFIG:   return "READ_CONFIG";
      default:       return "unknown";
    endcase
  endfunction

  function automatic operation_t expected(input int index);
    operation_t line;
    line = operation_t'(operations[index]);
    if (index == corrupt_index) begin
      case (line.kind)
        SAMPLE:       line.y[0]           = ~line.y[0];
        SET_LAMBDA:   line.ilam_mant[0]   = ~line.ilam_mant[0];
        RESET_MATRIX: line.es[0]          = ~line.es[0];
        READ_CONFIG:  line.config_word[0] = ~line.config_word[0];
        default:      ;
      endcase
    end
    return line;
  endfunction

  function automatic logic [383:0] noise384();
    logic [383:0] value;
    for (int part = 0; part < 12; part++) begin
      value[32 * part +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [127:0] noise128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // An operation may write the words of its own state from its frame_start
  // to its result, when it is a RESET_MATRIX or a SAMPLE with write-back.
  // A RESET_MATRIX must write all 24 of them.
  function automatic logic writes_state(input int index, input int state);
    operation_t line;
    if (index < 0) begin
      return 1'b0;
    end
    line = operation_t'(operations[index]);
    return int'(line.state) == state
           && (line.kind == RESET_MATRIX || (line.kind == SAMPLE && line.writeback));
  endfunction

  function automatic int skipping_operation(input int index, input int state);
    operation_t line;
    if (index < 0) begin
      return -1;
    end
    line = operation_t'(operations[index]);
    return (int'(line.state) == state && line.kind == SAMPLE && !line.writeback) ? index : -1;
  endfunction

  task automatic check_write(input int sram, input logic [7:0] address);
    int state;
    int skipping;
    int writer;
    state = int'(address[7:3]);
    writer = writes_state(ph1_index, state) ? ph1_index : writes_state(ph2_index, state) ? ph2_index : -1;
    skipping = skipping_operation(ph1_index, state);
    if (skipping < 0) begin
      skipping = skipping_operation(ph2_index, state);
    end
    foreach (awaiting[position_in_queue]) begin
      if (writer < 0 && writes_state(awaiting[position_in_queue], state)) begin
        writer = awaiting[position_in_queue];
      end
      if (skipping < 0) begin
        skipping = skipping_operation(awaiting[position_in_queue], state);
      end
    end
    if (writer >= 0) begin
      written[writer][8 * sram + int'(address[2:0])] = 1'b1;
      return;
    end
    if (skipping >= 0) begin
      fail($sformatf("operation %0d: %s written at address %0d in cycle %0d, a SAMPLE with write-back 0",
                     skipping, sram_names[sram], address, cycle));
    end else begin
      fail($sformatf("cycle %0d: %s written at address %0d, no RESET_MATRIX or written SAMPLE of state %0d in flight",
                     cycle, sram_names[sram], address, state));
    end
  endtask

  // Read data are valid in the cycle after the read and noise otherwise.
  // Writes land at once, so a later read sees them.
  task automatic model_srams();
    for (int sram = 0; sram < 3; sram++) begin
      sram_rdata[sram] = read_pending[sram] ? read_word[sram] : noise128();
      read_pending[sram] = 1'b0;
      if (sram_enable[sram] === 1'b0) begin
        continue;
      end
      if (reset_before) begin
        if (sram_enable[sram] === 1'b1 && sram_write[sram] === 1'b1) begin
          fail($sformatf("cycle %0d: %s written in reset", cycle, sram_names[sram]));
        end
        continue;
      end
      if (sram_enable[sram] !== 1'b1 || $isunknown(sram_write[sram]) || $isunknown(sram_address[sram])) begin
        fail($sformatf("cycle %0d: %s enable %b write %b address %h", cycle, sram_names[sram],
                       sram_enable[sram], sram_write[sram], sram_address[sram]));
        continue;
      end
      if (sram_write[sram]) begin
        check_write(sram, sram_address[sram]);
        memory[sram][sram_address[sram]] = sram_wdata[sram];
        write_count[sram]++;
      end else begin
        read_pending[sram] = 1'b1;
        read_word[sram] = memory[sram][sram_address[sram]];
        read_count[sram]++;
      end
    end
  endtask

  task automatic check_reset_outputs();
    if (config_valid === 1'b1 || result_valid === 1'b1) begin
      fail($sformatf("cycle %0d: config_valid %b result_valid %b in reset", cycle, config_valid, result_valid));
    end
  endtask

  task automatic check_frame_idle();
    logic idle;
    idle = position >= FRAME_CYCLES - 1;
    if (frame_idle !== idle) begin
      fail($sformatf("cycle %0d: frame_idle %b in frame cycle %0d, expected %b", cycle, frame_idle,
                     position, idle));
    end
  endtask

  // config_valid comes once in the ph2 frame of a SAMPLE, SET_LAMBDA or
  // RESET_MATRIX. The bank takes the fields of the kind, and those of a
  // SAMPLE only with write-back.
  task automatic check_config();
    operation_t line;
    int         index;
    logic       mismatch;
    if (config_valid === 1'b0) begin
      return;
    end
    if (config_valid !== 1'b1) begin
      fail($sformatf("cycle %0d: config_valid is %b", cycle, config_valid));
      return;
    end
    if (ph2_index < 0) begin
      fail($sformatf("cycle %0d: config_valid outside the ph2 frame of an operation", cycle));
      return;
    end
    index = ph2_index;
    line = expected(index);
    config_seen[index]++;
    if (!line.config_valid) begin
      fail($sformatf("operation %0d: config_valid for %s in frame cycle %0d", index,
                     kind_name(line.kind), position));
      return;
    end
    if (config_seen[index] > 1) begin
      fail($sformatf("operation %0d: config_valid again in frame cycle %0d", index, position));
      return;
    end
    config_count++;
    config_first = position < config_first ? position : config_first;
    config_last  = position > config_last ? position : config_last;
    case (line.kind)
      SAMPLE: begin
        mismatch = config_sat_r !== line.sat_r || config_sat_e !== line.sat_e;
        if (line.writeback) begin
          mismatch |= config_es !== line.es || config_ul !== line.ul || config_wexp !== line.wexp
                      || config_wl !== line.wl;
        end
        if (mismatch) begin
          fail($sformatf("operation %0d: SAMPLE of state %0d write-back %b: es %0d ul %0d wexp %0d wl %0d sat_r %b sat_e %b, expected es %0d ul %0d wexp %0d wl %0d sat_r %b sat_e %b",
                         index, line.state, line.writeback, $signed(config_es), config_ul,
                         $signed(config_wexp), config_wl, config_sat_r, config_sat_e, $signed(line.es),
                         line.ul, $signed(line.wexp), line.wl, line.sat_r, line.sat_e));
        end
        sat_r_count += int'(config_sat_r === 1'b1);
        sat_e_count += int'(config_sat_e === 1'b1);
        if (line.writeback) begin
          bank[line.state].es   = config_es;
          bank[line.state].ul   = config_ul;
          bank[line.state].wexp = config_wexp;
          bank[line.state].wl   = config_wl;
        end
      end
      SET_LAMBDA: begin
        if (config_ilam_mant !== line.ilam_mant || config_ilam_exp !== line.ilam_exp
            || config_sat_r !== line.sat_r) begin
          fail($sformatf("operation %0d: SET_LAMBDA %0d of state %0d: ilam (%0d, %0d) sat_r %b, expected (%0d, %0d) sat_r %b",
                         index, line.value, line.state, config_ilam_mant, $signed(config_ilam_exp),
                         config_sat_r, line.ilam_mant, $signed(line.ilam_exp), line.sat_r));
        end
        bank[line.state].lambda    = line.value;
        bank[line.state].ilam_mant = config_ilam_mant;
        bank[line.state].ilam_exp  = config_ilam_exp;
      end
      default: begin
        if (config_es !== line.es || config_ul !== line.ul || config_wexp !== line.wexp
            || config_wl !== line.wl) begin
          fail($sformatf("operation %0d: RESET_MATRIX of state %0d: es %0d ul %0d wexp %0d wl %0d, expected es %0d ul %0d wexp %0d wl %0d",
                         index, line.state, $signed(config_es), config_ul, $signed(config_wexp),
                         config_wl, $signed(line.es), line.ul, $signed(line.wexp), line.wl));
        end
        bank[line.state].es   = config_es;
        bank[line.state].ul   = config_ul;
        bank[line.state].wexp = config_wexp;
        bank[line.state].wl   = config_wl;
      end
    endcase
  endtask

  // result_valid comes once for every operation, in order, after its ph2
  // frame has ended and within RESULT_WAIT cycles of that.
  task automatic check_result();
    operation_t line;
    int         index;
    longint     latency;
    if (result_valid === 1'b0) begin
      return;
    end
    if (result_valid !== 1'b1) begin
      fail($sformatf("cycle %0d: result_valid is %b", cycle, result_valid));
      return;
    end
    if (awaiting.size() == 0) begin
      if (ph2_index >= 0) begin
        fail($sformatf("operation %0d: result_valid in frame cycle %0d of its ph2 frame", ph2_index, position));
      end else begin
        fail($sformatf("cycle %0d: result_valid with no operation waiting for it", cycle));
      end
      return;
    end
    index = awaiting.pop_front();
    line = expected(index);
    latency = cycle - ended[index];
    result_first = latency < result_first ? latency : result_first;
    result_last  = latency > result_last ? latency : result_last;
    results++;
    if (line.kind == SAMPLE && result_y !== line.y) begin
      fail($sformatf("operation %0d: SAMPLE of state %0d write-back %b: y %h, expected %h", index,
                     line.state, line.writeback, result_y, line.y));
    end
    if (line.kind == RESET_MATRIX && written[index] != '1) begin
      fail($sformatf("operation %0d: RESET_MATRIX of state %0d left words unwritten (mask %h of p_left, p_right, weights)",
                     index, line.state, written[index]));
    end
    if (line.kind == READ_CONFIG && config_read[index] !== config_t'(line.config_word)) begin
      fail($sformatf("operation %0d: READ_CONFIG of state %0d: %h, expected %h", index, line.state,
                     config_read[index], line.config_word));
    end
    release_operand = index == ph2_operand_index;
  endtask

  // The ph2 operation of a frame waits for its result from the frame's last
  // cycle on. A result still missing then belongs to the frame before, and
  // is dropped so that later results are not taken for it.
  task automatic close_frame();
    operation_t line;
    int         index;
    if (!framed || position != FRAME_CYCLES - 1 || ph2_index < 0) begin
      return;
    end
    line = operation_t'(operations[ph2_index]);
    if (line.config_valid && config_seen[ph2_index] == 0) begin
      fail($sformatf("operation %0d: no config_valid in the ph2 frame of %s", ph2_index, kind_name(line.kind)));
    end
    while (awaiting.size() > 0) begin
      index = awaiting.pop_front();
      fail($sformatf("operation %0d: no result_valid before the next ph2 frame ended", index));
      results++;
    end
    awaiting.push_back(ph2_index);
    ended[ph2_index] = cycle;
    ph2_index = -1;
  endtask

  task automatic overdue_results();
    int index;
    while (awaiting.size() > 0 && cycle - ended[awaiting[0]] > longint'(RESULT_WAIT)) begin
      index = awaiting.pop_front();
      fail($sformatf("operation %0d: no result_valid within %0d cycles of its ph2 frame", index, RESULT_WAIT));
      results++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  // Each line starts after its gap of idle cycles, behind an empty frame
  // when it asks for one, and a last empty frame carries the last operation
  // through ph2.
  task automatic start_frame();
    operation_t line;
    operation_t entering;
    logic       empty_frame;
    int         gap;
    started = 1'b0;
    if (!running || frames_started >= frame_total) begin
      return;
    end
    if (next_line < operation_count) begin
      line = operation_t'(operations[next_line]);
      empty_frame = line.empty && !empty_done;
      gap = empty_done ? 0 : int'(line.gap);
    end else begin
      line = '0;
      empty_frame = 1'b1;
      gap = 0;
    end
    if (position < FRAME_CYCLES - 1 + gap || frame_idle !== 1'b1) begin
      return;
    end

    // ph2 takes the operation that leaves ph1
    ph2_index = ph1_index;
    ph2_operand_index = ph1_index;
    release_operand = 1'b0;
    if (ph2_index >= 0) begin
      entering = operation_t'(operations[ph2_index]);
      if (entering.kind == SET_THRESHOLD) begin
        bank[entering.state].threshold = entering.value;
      end
    end

    if (empty_frame) begin
      ph1_index = -1;
      empty_done = next_line < operation_count;
      empty_frames++;
    end else begin
      if (ph2_index >= 0 && entering.state == line.state) begin
        fail($sformatf("operation %0d: the vectors start state %0d as it enters ph2", next_line, line.state));
      end
      ph1_index = next_line;
      config_read[next_line] = bank[line.state];
      kind_count[line.kind]++;
      skipped += int'(line.kind == SAMPLE && !line.writeback);
      next_line++;
      empty_done = 1'b0;
    end

    frame_start = 1'b1;
    start_valid = !empty_frame;
    start_kind  = empty_frame ? 3'($urandom) : line.kind;
    start_state = empty_frame ? 5'($urandom) : line.state;
    back_to_back += int'(framed && position == FRAME_CYCLES - 1);
    idle_cycles += framed ? position - (FRAME_CYCLES - 1) : 0;
    framed = 1'b1;
    frames_started++;
    started = 1'b1;
  endtask

  // Operands and values are held in their windows and noise outside them.
  task automatic drive_inputs();
    operation_t line;
    if (!started) begin
      frame_start = 1'b0;
      start_valid = 1'($urandom);
      start_kind  = 3'($urandom);
      start_state = 5'($urandom);
    end

    ph1_operand = noise384();
    ph1_value   = 16'($urandom);
    if (ph1_index >= 0 && (started || position <= FRAME_CYCLES - 1)) begin
      line = operation_t'(operations[ph1_index]);
      if (line.kind == SAMPLE) begin
        ph1_operand = line.operand;
      end
      if (line.kind == SET_LAMBDA) begin
        ph1_value = line.value;
      end
    end

    ph2_operand = noise384();
    if (ph2_operand_index >= 0) begin
      line = operation_t'(operations[ph2_operand_index]);
      if (line.kind == SAMPLE) begin
        ph2_operand = line.operand;
      end
    end
    if (release_operand) begin
      ph2_operand_index = -1;
    end

    ph1_config    = 80'({$urandom, $urandom, $urandom});
    ph1_writeback = 1'($urandom);
    if (ph1_index >= 0 && !started && position == 0) begin
      ph1_config = config_read[ph1_index];
    end
    if (ph1_index >= 0 && !started && position == 1) begin
      line = operation_t'(operations[ph1_index]);
      ph1_writeback = line.writeback;
    end
  endtask

  // Everything happens at the falling edge. The engine's outputs of the
  // cycle are checked and the SRAMs answered, then the inputs are driven.
  always @(negedge clk) begin
    if (reset_count > 0) begin
      reset_count--;
      rst_n = reset_count > 0 ? 1'b0 : 1'b1;
    end
    running = rst_n && !finished;
    started = 1'b0;
    release_operand = 1'b0;

    model_srams();
    if (reset_before) begin
      check_reset_outputs();
    end else begin
      check_frame_idle();
      check_config();
      check_result();
      close_frame();
      overdue_results();
    end
    start_frame();
    drive_inputs();
    reset_before = !rst_n;

    if (running && frames_started == frame_total && awaiting.size() == 0 && ph2_index < 0
        && position >= FRAME_CYCLES - 1) begin
      drain++;
      finished = drain >= DRAIN_CYCLES;
    end
    position = started ? 0 : (position < (1 << 30) ? position + 1 : position);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic check_contents();
    config_t final_config;
    for (int sram = 0; sram < 3; sram++) begin
      for (int address = 0; address < MEMORY_WORDS; address++) begin
        if (memory[sram][address] !== contents_final[MEMORY_WORDS * sram + address]) begin
          fail($sformatf("final %s word %0d (state %0d): %h, expected %h", sram_names[sram], address,
                         address / 8, memory[sram][address], contents_final[MEMORY_WORDS * sram + address]));
        end
      end
    end
    for (int state = 0; state < STATES; state++) begin
      final_config = config_t'(contents_final[3 * MEMORY_WORDS + state][79:0]);
      if (bank[state] !== final_config) begin
        fail($sformatf("final configuration of state %0d: %h, expected %h", state, bank[state], final_config));
      end
    end
  endtask

  initial begin
    operation_t corrupted;
    rst_n = 1'b0;
    frame_start = 1'b0;
    start_valid = 1'b0;
    start_kind = '0;
    start_state = '0;
    ph1_operand = '0;
    ph1_value = '0;
    ph2_operand = '0;
    ph1_config = '0;
    ph1_writeback = 1'b0;
    position = FRAME_CYCLES - 1;
    for (int sram = 0; sram < 3; sram++) begin
      read_pending[sram] = 1'b0;
      read_word[sram] = '0;
      sram_rdata[sram] = '0;
      write_count[sram] = 0;
      read_count[sram] = 0;
    end
    for (int kind = 0; kind < 5; kind++) begin
      kind_count[kind] = 0;
    end

    if ($value$plusargs("cases=%s", case_folder)) begin
      $display("rls_factored_engine_tb: vectors from %s", case_folder);
    end

    count_words[0] = '0;
    count_words[1] = '0;
    $readmemh({case_folder, "/engine_count.hex"}, count_words);
    operation_count = int'(count_words[0]);
    frame_total = int'(count_words[1]);
    if (operation_count < 1 || operation_count > MAX_OPERATIONS || frame_total <= operation_count) begin
      $display("rls_factored_engine_tb: no usable counts in %s/engine_count.hex", case_folder);
      $display("BENCH FAIL: 1 errors");
      $finish;
    end
    $readmemh({case_folder, "/engine_operations.hex"}, operations, 0, operation_count - 1);
    $readmemh({case_folder, "/engine_start.hex"}, contents_start);
    $readmemh({case_folder, "/engine_final.hex"}, contents_final);
    if ($value$plusargs("corrupt=%d", corrupt_index)) begin
      corrupted = operation_t'(operations[corrupt_index]);
      $display("rls_factored_engine_tb: expected result of operation %0d (%s) corrupted", corrupt_index,
               kind_name(corrupted.kind));
    end

    // the slice's sweep, preloaded
    for (int sram = 0; sram < 3; sram++) begin
      for (int address = 0; address < MEMORY_WORDS; address++) begin
        memory[sram][address] = contents_start[MEMORY_WORDS * sram + address];
      end
    end
    for (int state = 0; state < STATES; state++) begin
      bank[state] = config_t'(contents_start[3 * MEMORY_WORDS + state][79:0]);
    end
    for (int index = 0; index < operation_count; index++) begin
      config_seen[index] = 0;
      written[index] = '0;
    end
    timeout_cycles = frame_total * FRAME_BOUND + 10000;

    wait (finished);
    @(posedge clk);
    if (next_line != operation_count || frames_started != frame_total || results != operation_count) begin
      fail($sformatf("%0d of %0d operations started, %0d of %0d frames, %0d results", next_line,
                     operation_count, frames_started, frame_total, results));
    end
    check_contents();

    $display("rls_factored_engine_tb: %0d operations: %0d SAMPLE (%0d without write-back), %0d SET_LAMBDA, %0d SET_THRESHOLD, %0d RESET_MATRIX, %0d READ_CONFIG",
             next_line, kind_count[0], skipped, kind_count[1], kind_count[2], kind_count[3], kind_count[4]);
    $display("rls_factored_engine_tb: %0d frames of %0d cycles (%0d empty, %0d back to back), %0d idle cycles between frames, %0d cycles in all",
             frames_started, FRAME_CYCLES, empty_frames, back_to_back, idle_cycles, cycle);
    $display("rls_factored_engine_tb: %0d config_valid in frame cycles %0d to %0d, %0d results %0d to %0d cycles after the ph2 frame",
             config_count, config_first, config_last, results, result_first, result_last);
    $display("rls_factored_engine_tb: sat_r %0d, sat_e %0d; writes p_left %0d, p_right %0d, weights %0d; reads %0d, %0d, %0d",
             sat_r_count, sat_e_count, write_count[0], write_count[1], write_count[2], read_count[0],
             read_count[1], read_count[2]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    wait (timeout_cycles > 0);
    repeat (timeout_cycles) @(posedge clk);
    $display("rls_factored_engine_tb: FAIL watchdog expired after %0d cycles, %0d of %0d frames started, %0d results",
             timeout_cycles, frames_started, frame_total, results);
    $display("BENCH FAIL: %0d errors", errors + 1);
    $finish;
  end

endmodule
