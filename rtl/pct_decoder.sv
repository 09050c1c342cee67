// ============================================================================
// pct_decoder.sv : beat decode, packet checks and port phase
// ============================================================================

module pct_decoder
  import pct_pkg::*;
#(
  parameter int ENTRY_W = 5
)(
  input  logic               clk,
  input  logic               band_rst_n,

  input  logic               in_valid,
  input  logic [255:0]       in_data,
  input  logic               in_ready,
  input  logic [1:0]         pass,

  output logic               stop,
  output logic               busy,

  output logic [255:0]       beat,
  output logic [3:0]         lane_live,
  output logic [3:0]         lane_drop,
  output logic               entry_valid,
  output logic [ENTRY_W-1:0] entry_index,

  output logic               batch_start,
  output logic               marker,
  output logic               abort,

  output logic               error_valid,
  output logic [7:0]         error_code,
  output logic [7:0]         error_phase,
  input  logic               error_taken
);

  localparam int ENTRY_BEATS = GROUPS / 4;

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_CONFIG = 2'd1;
  localparam logic [1:0] PHASE_ROWS   = 2'd2;
  localparam logic [1:0] PHASE_CHECK  = 2'd3;

  logic               reset_n;

  logic               accept;
  logic [7:0]         beat_type;
  logic               type_rows;
  logic               type_pass_end;
  logic               type_entry;
  logic               type_end;
  logic               entries_full;
  logic               last_pass;
  logic [3:0]         lane_valid;
  logic [3:0]         lane_in_range;

  logic [1:0]         phase_q;
  logic [1:0]         phase_next;
  logic [ENTRY_W-1:0] entry_count_q;
  logic [ENTRY_W-1:0] entry_count_next;
  logic               take_rows;
  logic               take_entry;
  logic               take_end;
  logic               take_marker;
  logic [7:0]         beat_error;
  logic               crc_error;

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

  assign accept        = in_valid & in_ready;
  assign beat_type     = in_data[255:248];
  assign type_rows     = beat_type == BEAT_ROWS;
  assign type_pass_end = beat_type == BEAT_PASS_END;
  assign type_entry    = beat_type == BEAT_CFG_ENTRY;
  assign type_end      = beat_type == BEAT_CFG_END;
  assign entries_full  = entry_count_q == ENTRY_W'(ENTRY_BEATS);
  assign last_pass     = pass == 2'(PASSES - 1);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane]    = in_data[64*lane + 39];
      lane_in_range[lane] = in_data[64*lane + 32 +: GROUP_W] < GROUP_W'(GROUPS);
    end
  end

  // Any beat that ends a phase or is refused closes in_ready at its own
  // accepting edge, so the beat behind it always meets the new phase.
  always_comb begin
    stop = accept;
    if (type_rows && (phase_q == PHASE_IDLE || phase_q == PHASE_ROWS)) begin
      stop = 1'b0;
    end
    if (type_entry && (phase_q == PHASE_IDLE || (phase_q == PHASE_CONFIG && !entries_full))) begin
      stop = 1'b0;
    end
  end

  // ==========================================================================
  // Port phase
  // ==========================================================================

  always_comb begin
    phase_next       = phase_q;
    entry_count_next = entry_count_q;
    take_rows        = 1'b0;
    take_entry       = 1'b0;
    take_end         = 1'b0;
    take_marker      = 1'b0;
    beat_error       = 8'd0;

    if (accept) begin
      case (phase_q)
        PHASE_IDLE: begin
          if (type_entry) begin
            phase_next       = PHASE_CONFIG;
            entry_count_next = ENTRY_W'(1);
            take_entry       = 1'b1;
          end else if (type_end) begin
            beat_error = ERR_LENGTH;
          end else if (!type_rows && !type_pass_end) begin
            beat_error = ERR_TYPE;
          end
        end

        PHASE_CONFIG: begin
          if (type_entry && !entries_full) begin
            entry_count_next = entry_count_q + 1'b1;
            take_entry       = 1'b1;
          end else if (type_entry) begin
            beat_error = ERR_LENGTH;
          end else if (type_end && entries_full) begin
            phase_next = PHASE_CHECK;
            take_end   = 1'b1;
          end else if (type_end) begin
            beat_error = ERR_LENGTH;
          end else if (type_rows || type_pass_end) begin
            beat_error = ERR_SEQUENCE;
          end else begin
            beat_error = ERR_TYPE;
          end
        end

        PHASE_ROWS: begin
          if (type_rows) begin
            take_rows = 1'b1;
          end else if (type_pass_end) begin
            take_marker = 1'b1;
            if (last_pass) begin
              phase_next = PHASE_IDLE;
            end
          end else if (type_entry || type_end) begin
            beat_error = ERR_SEQUENCE;
          end else begin
            beat_error = ERR_TYPE;
          end
        end

        default: begin
        end
      endcase
    end

    if (beat_error != 8'd0) begin
      phase_next = PHASE_IDLE;
    end

    if (phase_q == PHASE_CHECK && verdict_valid) begin
      if (verdict_good) begin
        phase_next = PHASE_ROWS;
      end else begin
        phase_next = PHASE_IDLE;
      end
    end

    if (phase_next != PHASE_CONFIG) begin
      entry_count_next = '0;
    end
  end

  assign crc_error = phase_q == PHASE_CHECK && verdict_valid && !verdict_good;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q       <= PHASE_IDLE;
      entry_count_q <= '0;
    end else begin
      phase_q       <= phase_next;
      entry_count_q <= entry_count_next;
    end
  end

  // The marker flop covers the one cycle before the sequencer closes open
  assign busy = phase_q == PHASE_CHECK || error_valid || marker;

  // ==========================================================================
  // Pin register and beat class
  // ==========================================================================

  always_ff @(posedge clk) begin
    beat <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_live   <= '0;
      lane_drop   <= '0;
      entry_valid <= 1'b0;
      end_valid   <= 1'b0;
      marker      <= 1'b0;
      abort       <= 1'b0;
      batch_start <= 1'b0;
    end else begin
      lane_live   <= {4{take_rows}} & lane_valid & lane_in_range;
      lane_drop   <= {4{take_rows && pass == 2'd0}} & lane_valid & ~lane_in_range;
      entry_valid <= take_entry;
      end_valid   <= take_end;
      marker      <= take_marker;
      abort       <= beat_error != 8'd0 && phase_q == PHASE_ROWS;
      batch_start <= phase_q == PHASE_CHECK && verdict_valid && verdict_good;
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      entry_index <= phase_q == PHASE_CONFIG ? entry_count_q : '0;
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
    end else if (beat_error != 8'd0 || crc_error) begin
      error_valid <= 1'b1;
    end else if (error_taken) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_error != 8'd0) begin
      error_code  <= beat_error;
      error_phase <= {6'd0, phase_q};
    end else if (crc_error) begin
      error_code  <= ERR_CRC;
      error_phase <= {6'd0, PHASE_CONFIG};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(error_valid && (beat_error != 8'd0 || crc_error)));
    end
  end

endmodule
