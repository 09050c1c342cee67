// ============================================================================
// pct_decoder.sv : beat decode, packet checks and port phase
// ============================================================================

module pct_decoder
  import pct_pkg::*;
#(
  parameter int ENTRY_W = 5
)(
  input  logic                  clk,
  input  logic                  band_rst_n,

  input  logic                  in_valid,
  input  logic [255:0]          in_data,
  input  logic                  in_ready,
  input  logic [1:0]            pass,

  output logic                  stop,
  output logic                  busy,

  output logic [3:0][CFG_W-1:0] lane_field,
  output logic [3:0]            lane_live,
  output logic [3:0]            lane_drop,
  output logic                  entry_valid,
  output logic [ENTRY_W-1:0]    entry_index,

  output logic                  batch_start,
  output logic                  marker,
  output logic                  abort,

  output logic                  error_valid,
  output logic [7:0]            error_code,
  output logic [7:0]            error_phase,
  input  logic                  error_taken
);

  localparam int ENTRY_BEATS = GROUPS / 4;

  logic               reset_n;
  logic [255:0]       beat;

  logic               accept;
  logic [7:0]         beat_type;
  logic               type_rows;
  logic               type_pass_end;
  logic               type_entry;
  logic               type_end;
  logic               type_other;
  logic [3:0]         lane_valid;
  logic [3:0]         lane_in_range;

  logic               phase_idle;
  logic               phase_config;
  logic               phase_rows;
  logic               phase_check;
  logic [ENTRY_W-1:0] entry_count;
  logic               entries_full;
  logic               entries_last;
  logic               last_pass;

  logic               take_rows;
  logic               take_entry;
  logic               take_end;
  logic               take_marker;
  logic               beat_error;
  logic [7:0]         beat_error_code;
  logic               crc_error;
  logic               finish;

  logic               end_valid;
  logic               verdict_valid;
  logic               verdict_good;

  // ==========================================================================
  // Reset, third stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset_n <= band_rst_n;
  end

  // ==========================================================================
  // Beat type at the pins
  // ==========================================================================

  // The phase flops are one-hot and the counter flags are registered, so
  // every decision below is a short function of the beat type at the pins.
  assign accept        = in_valid & in_ready;
  assign beat_type     = in_data[255:248];
  assign type_rows     = beat_type == BEAT_ROWS;
  assign type_pass_end = beat_type == BEAT_PASS_END;
  assign type_entry    = beat_type == BEAT_CFG_ENTRY;
  assign type_end      = beat_type == BEAT_CFG_END;
  assign type_other    = !type_rows && !type_pass_end && !type_entry && !type_end;
  assign last_pass     = pass == 2'(PASSES - 1);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane]    = in_data[64*lane + 39];
      lane_in_range[lane] = in_data[64*lane + 32 +: GROUP_W] < GROUP_W'(GROUPS);
    end
  end

  assign take_rows   = accept && type_rows && phase_rows;
  assign take_marker = accept && type_pass_end && phase_rows;
  assign take_entry  = accept && type_entry && (phase_idle || (phase_config && !entries_full));
  assign take_end    = accept && type_end && phase_config && entries_full;
  assign finish      = take_marker && last_pass;

  assign beat_error = accept && (type_other
                              || (type_end && (phase_idle || (phase_config && !entries_full)))
                              || (type_entry && phase_config && entries_full)
                              || ((type_rows || type_pass_end) && phase_config)
                              || ((type_entry || type_end) && phase_rows));

  always_comb begin
    if (type_other) begin
      beat_error_code = ERR_TYPE;
    end else if (phase_rows || type_rows || type_pass_end) begin
      beat_error_code = ERR_SEQUENCE;
    end else begin
      beat_error_code = ERR_LENGTH;
    end
  end

  // Any beat that ends a phase or is refused closes in_ready at its own
  // accepting edge, so the beat behind it always meets the new phase.
  assign stop = accept && !(type_rows && (phase_idle || phase_rows))
                       && !(type_entry && (phase_idle || (phase_config && !entries_full)));

  assign crc_error   = phase_check && verdict_valid && !verdict_good;
  assign batch_start = phase_check && verdict_valid && verdict_good;

  // ==========================================================================
  // Port phase
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_idle   <= 1'b1;
      phase_config <= 1'b0;
      phase_rows   <= 1'b0;
      phase_check  <= 1'b0;
    end else begin
      phase_idle   <= beat_error || crc_error || finish || (phase_idle && !take_entry);
      phase_config <= !beat_error && ((phase_config && !take_end) || (phase_idle && take_entry));
      phase_rows   <= batch_start || (phase_rows && !beat_error && !finish);
      phase_check  <= take_end || (phase_check && !verdict_valid);
    end
  end

  // Entry count of the open packet, with its last and full flags registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_count  <= '0;
      entries_last <= 1'b0;
      entries_full <= 1'b0;
    end else if (take_entry) begin
      entry_count  <= phase_idle ? ENTRY_W'(1) : entry_count + 1'b1;
      entries_last <= phase_idle ? ENTRY_BEATS == 2 : entry_count == ENTRY_W'(ENTRY_BEATS - 2);
      entries_full <= !phase_idle && entries_last;
    end else if (!phase_config || accept) begin
      entry_count  <= '0;
      entries_last <= 1'b0;
      entries_full <= 1'b0;
    end
  end

  // The marker flop covers the one cycle before the sequencer closes open
  assign busy = phase_check || error_valid || marker;

  // ==========================================================================
  // Pin register and beat class
  // ==========================================================================

  always_ff @(posedge clk) begin
    beat <= in_data;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_field
    assign lane_field[lane] = beat[64*lane +: CFG_W];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_live   <= '0;
      lane_drop   <= '0;
      entry_valid <= 1'b0;
      end_valid   <= 1'b0;
      marker      <= 1'b0;
      abort       <= 1'b0;
    end else begin
      lane_live   <= {4{take_rows}} & lane_valid & lane_in_range;
      lane_drop   <= {4{take_rows && pass == 2'd0}} & lane_valid & ~lane_in_range;
      entry_valid <= take_entry;
      end_valid   <= take_end;
      marker      <= take_marker;
      abort       <= beat_error && phase_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      entry_index <= phase_idle ? '0 : entry_count;
    end
  end

  // ==========================================================================
  // Configuration packet CRC
  // ==========================================================================

  pct_crc32c u_crc (
    .clk           (clk),
    .reset_n       (reset_n),
    .beat          (beat),
    .entry_valid   (entry_valid),
    .entry_first   (entry_index == '0),
    .end_valid     (end_valid),
    .verdict_valid (verdict_valid),
    .verdict_good  (verdict_good)
  );

  // ==========================================================================
  // Error record request
  // ==========================================================================

  // in_ready stays low while a record waits, so a second error cannot arrive.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else if (beat_error || crc_error) begin
      error_valid <= 1'b1;
    end else if (error_taken) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_error) begin
      error_code  <= beat_error_code;
      error_phase <= {6'd0, phase_rows, phase_config};
    end else if (crc_error) begin
      error_code  <= ERR_CRC;
      error_phase <= 8'd1;
    end
  end

  // Assertion guard
  // Registers, the reset stages too, hold random values until the first reset,
  // so the checks start once reset has been low for three edges here.
  logic [1:0] assert_reset_run = 2'd0;
  logic       assert_armed     = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert_reset_run <= 2'd0;
    end else if (assert_reset_run != 2'd3) begin
      assert_reset_run <= assert_reset_run + 2'd1;
    end else begin
      assert_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && assert_armed) begin
      assert (!(error_valid && (beat_error || crc_error)));
      assert (3'(phase_idle) + 3'(phase_config) + 3'(phase_rows) + 3'(phase_check) == 3'd1);
    end
  end

endmodule
