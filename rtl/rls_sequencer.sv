// ============================================================================
// rls_sequencer.sv : two-slot frames and slice control
// ============================================================================

module rls_sequencer
  import rls_slice_pkg::*;
  import rls_factored_table_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               head_valid,
  input  logic [1:0]         head_entry,
  output logic               head_pop,
  output logic               release_valid,
  output logic [1:0]         release_entry,
  output logic               credit_grant,
  input  logic [2:0][31:0]   entry_value,
  input  logic [2:0][2:0]    entry_kind,
  input  logic [2:0][6:0]    entry_state,
  input  logic [2:0][5:0]    entry_tag,
  input  logic [2:0][15:0]   entry_snr,

  output logic               frame_start,
  input  logic               frame_idle,
  input  logic               frame_last,
  output logic               start_valid,
  output logic [2:0]         start_kind,
  output logic [4:0]         start_state,
  output logic [1:0][1:0]    operand_entry,
  output logic [15:0]        ph1_value,
  output logic               ph1_writeback,

  input  logic               engine_config_valid,
  input  logic [7:0]         engine_es,
  input  logic [4:0]         engine_ul,
  input  logic [4:0]         engine_wexp,
  input  logic [4:0]         engine_wl,
  input  logic [15:0]        engine_ilam_mant,
  input  logic [7:0]         engine_ilam_exp,
  input  logic               sat_recip,
  input  logic               sat_exp,
  input  logic [127:0]       prediction,

  output logic               sweep_valid,
  output logic [7:0]         sweep_address,

  output logic               config_write,
  output logic [4:0]         config_write_state,
  output logic [79:0]        config_write_data,
  output logic [4:0]         config_read_state,
  input  logic [79:0]        config_read_data,

  output logic               result_push,
  output logic [161:0]       result_word,
  input  logic               result_full,
  input  logic               result_send
);

  localparam int STEP_CONFIG_MERGE  = CONFIG_WRITE_CYCLE - 1;
  localparam int STEP_CONFIG_WRITE  = CONFIG_WRITE_CYCLE;
  localparam int STEP_RESULT_READ   = CONFIG_WRITE_CYCLE + 1;
  localparam int STEP_RESULT_DATA   = CONFIG_WRITE_CYCLE + 2;

  // --------------------------------------------------------------------------
  // Phase and frame step
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PHASE_SWEEP,
    PHASE_CREDIT,
    PHASE_RUN
  } phase_t;

  phase_t     phase;
  logic [7:0] sweep_count;
  logic [6:0] step;
  logic       running;

  // The slot in the first half of its update (ph1) in the current frame; the
  // other slot runs the second half (ph2).
  logic       first_slot;
  logic       second_slot;

  assign second_slot = ~first_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= PHASE_SWEEP;
      sweep_count <= '0;
    end else begin
      case (phase)
        PHASE_SWEEP: begin
          sweep_count <= sweep_count + 8'd1;
          if (sweep_count == 8'd255) begin
            phase <= PHASE_CREDIT;
          end
        end
        PHASE_CREDIT: begin
          sweep_count <= sweep_count + 8'd1;
          if (sweep_count == 8'd4) begin
            phase <= PHASE_RUN;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      step       <= '0;
      first_slot <= 1'b0;
    end else if (frame_start) begin
      running    <= 1'b1;
      step       <= '0;
      first_slot <= ~first_slot;
    end else if (frame_last) begin
      running <= 1'b0;
    end else if (running) begin
      step <= step + 7'd1;
    end
  end

  assign sweep_valid   = phase == PHASE_SWEEP;
  assign sweep_address = sweep_count;

  // Three entries are advertised, one every other cycle, after the sweep.
  assign credit_grant = phase == PHASE_CREDIT && !sweep_count[0];

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic [1:0]      slot_valid;
  logic [1:0][1:0] slot_entry;
  logic [1:0][2:0] slot_kind;
  logic [1:0][4:0] slot_state;

  logic [4:0]      head_state;
  logic            head_admit;
  logic [1:0]      results_owed;
  logic            room;

  always_comb begin
    case (head_entry)
      2'd0:    head_state = entry_state[0][6:2];
      2'd1:    head_state = entry_state[1][6:2];
      default: head_state = entry_state[2][6:2];
    endcase
  end

  // The ph1 operation of the last frame moves to ph2 with the next frame, so
  // a request for its state is held until that write-back has ended.
  assign head_admit = head_valid && !(slot_valid[first_slot] && head_state == slot_state[first_slot]);
  assign room       = results_owed < 2'd2;

  // A frame starts one cycle after the last, once the retired result counts.
  always_comb begin
    frame_start = 1'b0;
    if (phase == PHASE_RUN && frame_idle && !frame_last) begin
      frame_start = slot_valid[first_slot] ? room : head_admit;
    end
  end

  assign head_pop    = frame_start && head_admit;
  assign start_valid = head_admit;
  assign start_kind  = entry_kind[head_entry];
  assign start_state = head_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (frame_start) begin
      slot_valid[second_slot] <= head_admit;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      slot_entry[second_slot] <= head_entry;
      slot_kind[second_slot]  <= entry_kind[head_entry];
      slot_state[second_slot] <= head_state;
    end
  end

  logic [2:0]  first_kind;
  logic [2:0]  second_kind;
  logic [4:0]  second_state;
  logic [1:0]  first_entry;
  logic [1:0]  second_entry;
  logic [31:0] second_value;
  logic        first_active;
  logic        second_active;

  assign first_kind    = slot_kind[first_slot];
  assign second_kind   = slot_kind[second_slot];
  assign second_state  = slot_state[second_slot];
  assign first_entry   = slot_entry[first_slot];
  assign second_entry  = slot_entry[second_slot];
  assign second_value  = entry_value[second_entry];
  assign first_active  = running && slot_valid[first_slot];
  assign second_active = running && slot_valid[second_slot];

  assign operand_entry = {second_entry, first_entry};

  always_comb begin
    case (first_entry)
      2'd0:    ph1_value = entry_value[0][15:0];
      2'd1:    ph1_value = entry_value[1][15:0];
      default: ph1_value = entry_value[2][15:0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Write-back enable and threshold flag
  // --------------------------------------------------------------------------

  logic [1:0] writeback_enable;
  logic [1:0] below_threshold;
  logic       snr_below_threshold;
  logic       threshold_step;

  assign threshold_step      = first_active && step == 7'd0;
  assign snr_below_threshold = entry_snr[first_entry] < config_read_data[55:40];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_enable <= '0;
      below_threshold  <= '0;
    end else if (threshold_step) begin
      writeback_enable[first_slot] <= first_kind == KIND_SAMPLE || first_kind == KIND_RESET_MATRIX;
      below_threshold[first_slot]  <= snr_below_threshold;
    end
  end

  assign ph1_writeback = writeback_enable[first_slot];

  // --------------------------------------------------------------------------
  // Configuration bank
  // --------------------------------------------------------------------------

  logic [15:0] sat_count;
  logic        config_step;
  logic        count_saturation;
  logic [79:0] merged;

  always_comb begin
    if (frame_start) begin
      config_read_state = head_state;
    end else if (step == 7'(STEP_CONFIG_MERGE) || step == 7'(STEP_RESULT_READ)) begin
      config_read_state = second_state;
    end else begin
      config_read_state = slot_state[first_slot];
    end
  end

  assign config_step = second_active && step == 7'(STEP_CONFIG_WRITE);

  // Word: lambda [15:0], ilam [39:16], threshold [55:40], es [63:56],
  // ul [68:64], wexp [73:69], wl [78:74]
  always_comb begin
    merged       = config_read_data;
    config_write = 1'b0;
    if (config_step) begin
      case (second_kind)
        KIND_SAMPLE: begin
          merged[78:56] = {engine_wl, engine_wexp, engine_ul, engine_es};
          config_write  = writeback_enable[second_slot];
        end
        KIND_SET_LAMBDA: begin
          merged[15:0]  = second_value[15:0];
          merged[39:16] = {engine_ilam_exp, engine_ilam_mant};
          config_write  = 1'b1;
        end
        KIND_SET_THRESHOLD: begin
          merged[55:40] = second_value[15:0];
          config_write  = 1'b1;
        end
        KIND_RESET_MATRIX: begin
          merged[78:56] = STATE_FIELDS_INITIAL;
          config_write  = writeback_enable[second_slot];
        end
        default: ;
      endcase
    end
    if (sweep_valid) begin
      config_write = 1'b1;
    end
  end

  assign config_write_state = sweep_valid ? sweep_count[7:3] : second_state;
  assign config_write_data  = sweep_valid ? CONFIG_INITIAL : merged;

  logic unused_engine_config;
  assign unused_engine_config = &{1'b0, engine_config_valid};

  // --------------------------------------------------------------------------
  // Saturation count
  // --------------------------------------------------------------------------

  always_comb begin
    count_saturation = 1'b0;
    if (config_step && second_kind == KIND_SAMPLE) begin
      count_saturation = sat_recip || sat_exp;
    end
    if (config_step && second_kind == KIND_SET_LAMBDA) begin
      count_saturation = sat_recip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_count <= '0;
    end else if (count_saturation && sat_count != 16'hffff) begin
      sat_count <= sat_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration result data
  // --------------------------------------------------------------------------

  logic [127:0] data_word;

  always_ff @(posedge clk) begin
    if (second_active && step == 7'(STEP_RESULT_DATA)) begin
      data_word <= {16'd0, second_value[31:16], sat_count, config_read_data};
    end
  end

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------

  // The token waits for the last prediction entries to land and, if need be,
  // for the result stage to empty.
  logic       token_active;
  logic [4:0] token_delay;
  logic [1:0] token_entry;
  logic       token_updated;
  logic       token_below;
  logic       token_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_active <= 1'b0;
      token_delay  <= '0;
    end else if (frame_last && slot_valid[second_slot]) begin
      token_active <= 1'b1;
      token_delay  <= '0;
    end else if (result_push) begin
      token_active <= 1'b0;
    end else if (token_active && token_delay != 5'(RESULT_DELAY - 1)) begin
      token_delay <= token_delay + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last && slot_valid[second_slot]) begin
      token_entry   <= second_entry;
      token_sample  <= second_kind == KIND_SAMPLE;
      token_updated <= writeback_enable[second_slot];
      token_below   <= below_threshold[second_slot];
    end
  end

  assign result_push   = token_active && token_delay == 5'(RESULT_DELAY - 1) && !result_full;
  assign release_valid = result_push;
  assign release_entry = token_entry;

  assign result_word = {
    token_sample && token_updated,
    token_sample && token_below,
    token_sample ? entry_snr[token_entry] : 16'd0,
    entry_tag[token_entry],
    entry_state[token_entry],
    entry_kind[token_entry],
    token_sample ? prediction : data_word
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_owed <= '0;
    end else if (frame_last && slot_valid[second_slot] && !result_send) begin
      results_owed <= results_owed + 2'd1;
    end else if (result_send && !(frame_last && slot_valid[second_slot])) begin
      results_owed <= results_owed - 2'd1;
    end
  end

endmodule
