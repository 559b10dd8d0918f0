// ============================================================================
// rls_slice.sv : RLS slice of 32 prediction states
// ============================================================================

module rls_slice
  import rls_slice_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         disp_valid,
  input  logic [415:0] disp_data,
  output logic         disp_credit,

  output logic         res_valid,
  output logic [162:0] res_data,
  input  logic         res_credit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The frame table maps the update onto exactly two lanes.
  if (LANES != 2) begin : gen_lanes_unsupported
    $error("rls_slice: LANES = %0d is not supported, the frame table needs LANES = 2", LANES);
  end

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = &{1'b0, test_mode, scan_in};

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // rst_n is registered at the pin and only the registered copy fans out, so
  // the wire from the top and the slice's own reset logic each get a cycle.
  logic local_rst_n;

  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
  end

  // Every clock gate is open in reset, so synchronous reset reaches gated flops.
  logic gate_force;
  assign gate_force = ~local_rst_n;

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  logic                  head_valid;
  logic [1:0]            head_entry;
  logic                  head_pop;
  logic                  release_valid;
  logic [1:0]            release_entry;
  logic                  credit_grant;
  logic [2:0][31:0]      entry_value;
  logic [2:0][2:0]       entry_kind;
  logic [2:0][6:0]       entry_state;
  logic [2:0][5:0]       entry_tag;
  logic [2:0][15:0]      entry_snr;
  logic [1:0][1:0]       operand_entry;
  logic [1:0][383:0]     operand_data;

  rls_input_queue queue (
    .clk           (core_clk),
    .rst_n         (local_rst_n),
    .gate_force    (gate_force),
    .scan_en       (scan_en),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_credit   (disp_credit),
    .credit_grant  (credit_grant),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_pop      (head_pop),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .entry_value   (entry_value),
    .entry_kind    (entry_kind),
    .entry_state   (entry_state),
    .entry_tag     (entry_tag),
    .entry_snr     (entry_snr),
    .operand_entry (operand_entry),
    .operand_data  (operand_data)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic          frame_start;
  logic          frame_idle;
  logic          frame_last;
  logic          start_valid;
  logic [2:0]    start_kind;
  logic [4:0]    start_state;
  logic [15:0]   ph1_value;
  logic          ph1_writeback;

  logic          engine_config_valid;
  logic [7:0]    engine_es;
  logic [4:0]    engine_ul;
  logic [4:0]    engine_wexp;
  logic [4:0]    engine_wl;
  logic [15:0]   engine_ilam_mant;
  logic [7:0]    engine_ilam_exp;
  logic          sat_recip;
  logic          sat_exp;
  logic          engine_result_valid;
  logic [127:0]  prediction;

  logic          sweep_valid;
  logic [7:0]    sweep_address;
  logic          config_write;
  logic [4:0]    config_write_state;
  logic [79:0]   config_write_data;
  logic [4:0]    config_read_state;
  logic [79:0]   config_read_data;

  logic          result_push;
  logic [161:0]  result_word;
  logic          result_full;
  logic          result_send;

  rls_sequencer sequencer (
    .clk                 (core_clk),
    .rst_n               (local_rst_n),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .head_pop            (head_pop),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .credit_grant        (credit_grant),
    .entry_value         (entry_value),
    .entry_kind          (entry_kind),
    .entry_state         (entry_state),
    .entry_tag           (entry_tag),
    .entry_snr           (entry_snr),
    .frame_start         (frame_start),
    .frame_idle          (frame_idle),
    .frame_last          (frame_last),
    .start_valid         (start_valid),
    .start_kind          (start_kind),
    .start_state         (start_state),
    .operand_entry       (operand_entry),
    .ph1_value           (ph1_value),
    .ph1_writeback       (ph1_writeback),
    .engine_config_valid (engine_config_valid),
    .engine_es           (engine_es),
    .engine_ul           (engine_ul),
    .engine_wexp         (engine_wexp),
    .engine_wl           (engine_wl),
    .engine_ilam_mant    (engine_ilam_mant),
    .engine_ilam_exp     (engine_ilam_exp),
    .sat_recip           (sat_recip),
    .sat_exp             (sat_exp),
    .prediction          (prediction),
    .sweep_valid         (sweep_valid),
    .sweep_address       (sweep_address),
    .config_write        (config_write),
    .config_write_state  (config_write_state),
    .config_write_data   (config_write_data),
    .config_read_state   (config_read_state),
    .config_read_data    (config_read_data),
    .result_push         (result_push),
    .result_word         (result_word),
    .result_full         (result_full),
    .result_send         (result_send)
  );

  // --------------------------------------------------------------------------
  // Configuration bank
  // --------------------------------------------------------------------------

  rls_config_bank config_bank (
    .clk          (core_clk),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .write_enable (config_write),
    .write_state  (config_write_state),
    .write_data   (config_write_data),
    .read_state   (config_read_state),
    .read_data    (config_read_data)
  );

  // --------------------------------------------------------------------------
  // Update engine
  // --------------------------------------------------------------------------

  logic [2:0]        engine_enable;
  logic [2:0]        engine_write;
  logic [2:0][7:0]   engine_address;
  logic [2:0][127:0] engine_write_data;
  logic [2:0][127:0] sram_read_data;

  rls_factored_engine engine (
    .clk              (core_clk),
    .rst_n            (local_rst_n),
    .gate_force       (gate_force),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_last       (frame_last),
    .frame_idle       (frame_idle),
    .start_valid      (start_valid),
    .start_kind       (start_kind),
    .start_state      (start_state),
    .ph1_operand      (operand_data[0]),
    .ph1_value        (ph1_value),
    .ph2_operand      (operand_data[1]),
    .ph1_config       (config_read_data),
    .ph1_writeback    (ph1_writeback),
    .p_left_enable    (engine_enable[0]),
    .p_left_write     (engine_write[0]),
    .p_left_address   (engine_address[0]),
    .p_left_wdata     (engine_write_data[0]),
    .p_left_rdata     (sram_read_data[0]),
    .p_right_enable   (engine_enable[1]),
    .p_right_write    (engine_write[1]),
    .p_right_address  (engine_address[1]),
    .p_right_wdata    (engine_write_data[1]),
    .p_right_rdata    (sram_read_data[1]),
    .weights_enable   (engine_enable[2]),
    .weights_write    (engine_write[2]),
    .weights_address  (engine_address[2]),
    .weights_wdata    (engine_write_data[2]),
    .weights_rdata    (sram_read_data[2]),
    .config_valid     (engine_config_valid),
    .config_es        (engine_es),
    .config_ul        (engine_ul),
    .config_wexp      (engine_wexp),
    .config_wl        (engine_wl),
    .config_ilam_mant (engine_ilam_mant),
    .config_ilam_exp  (engine_ilam_exp),
    .config_sat_r     (sat_recip),
    .config_sat_e     (sat_exp),
    .result_valid     (engine_result_valid),
    .result_y         (prediction)
  );

  // The sequencer reads the prediction at its own retire step.
  logic unused_result;
  assign unused_result = &{1'b0, engine_result_valid};

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  // After reset the sweep writes the initial words of all 32 states.
  logic [2:0]        sram_enable;
  logic [2:0]        sram_write;
  logic [2:0][7:0]   sram_address;
  logic [2:0][127:0] sram_write_data;
  logic [2:0]        sweep_diagonal;

  assign sweep_diagonal[0] = sweep_address[2:1] == {1'b0, sweep_address[0]};
  assign sweep_diagonal[1] = sweep_address[2:1] == {1'b1, sweep_address[0]};
  assign sweep_diagonal[2] = 1'b0;

  for (genvar memory = 0; memory < 3; memory++) begin : gen_memory
    assign sram_enable[memory]     = sweep_valid || engine_enable[memory];
    assign sram_write[memory]      = sweep_valid || engine_write[memory];
    assign sram_address[memory]    = sweep_valid ? sweep_address : engine_address[memory];
    assign sram_write_data[memory] = sweep_valid ? (sweep_diagonal[memory] ? BLOCK_DIAG_INITIAL : '0)
                                                 : engine_write_data[memory];
  end

  rls_sram_256x128 p_left (
    .clk        (core_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  rls_sram_256x128 p_right (
    .clk        (core_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  rls_sram_256x128 weights (
    .clk        (core_clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  // --------------------------------------------------------------------------
  // Result stage
  // --------------------------------------------------------------------------

  rls_result_stage result_stage (
    .clk        (core_clk),
    .rst_n      (local_rst_n),
    .push       (result_push),
    .push_word  (result_word),
    .full       (result_full),
    .send       (result_send),
    .res_credit (res_credit),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

endmodule
