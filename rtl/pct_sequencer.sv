// ============================================================================
// pct_sequencer.sv : pass sequencing and slice control pulses
// ============================================================================

module pct_sequencer
  import pct_pkg::*;
(
  input  logic       clk,
  input  logic       band_rst_n,

  input  logic       batch_start,
  input  logic       marker,
  input  logic       abort,
  input  logic       band_empty,
  input  logic       slices_idle,
  input  logic       results_done,

  output logic       open,
  output logic [1:0] pass,
  output logic       ctl_batch_start,
  output logic       ctl_rank_start,
  output logic       ctl_scan_start,
  output logic       ctl_clear_start,
  output logic       results_start
);

  // ==========================================================================
  // Latencies
  // ==========================================================================

  // Slice, in edges after its pin register captures the row or the pulse:
  // row to its count write, scan start to the first read, to the first row
  // taken and to prefix and rank written, rank start to the last rank, clear
  // start to the last zero write. The multiplier issues one bank an edge and
  // has four stages behind the issue.
  localparam int SLICE_ROW_WRITE  = 4;
  localparam int SLICE_SCAN_READ  = 2;
  localparam int SLICE_SCAN_ROWS  = 133;
  localparam int SLICE_SCAN_DONE  = 133;
  localparam int SLICE_RANK_DONE  = BANKS + 5;
  localparam int SLICE_CLEAR_DONE = 131;

  // Top: control flop to slice pin, results start to the earliest request
  // at a slice pin, open to the first accepting edge, beat acceptance to
  // slice pin, and the last row at a slice pin to the edge that sees the
  // band empty
  localparam int CTL_EDGES     = 2;
  localparam int REQUEST_EDGES = 2;
  localparam int READY_EDGES   = 2;
  localparam int BAND_EDGES    = 3;
  localparam int EMPTY_LAG     = 2;

  // The next pass opens OPEN_AHEAD cycles before its first row could enter a
  // slice. Those beats wait in the queues behind row_ready, which the slices
  // hold low until the scan no longer needs the bank, and the wait hides the
  // band latency. Ten beats is about what the queues take at the credit limit
  // when groups are spread evenly.
  localparam int OPEN_AHEAD = 10;

  // The scan must read word 0 after the last row is written. The empty flag
  // already lags the last row by EMPTY_LAG edges, so the settle count is
  // often zero.
  localparam int DRAIN_GAP     = SLICE_ROW_WRITE + 1 - EMPTY_LAG - CTL_EDGES - SLICE_SCAN_READ;
  localparam int DRAIN_CYCLES  = DRAIN_GAP > 0 ? DRAIN_GAP : 0;
  localparam int RANK_CYCLES   = SLICE_RANK_DONE;
  localparam int SWEEP_CYCLES  = SLICE_SCAN_DONE;
  localparam int OPEN_CYCLES   = CTL_EDGES + SLICE_SCAN_ROWS - BAND_EDGES - READY_EDGES - OPEN_AHEAD;
  localparam int RESULT_CYCLES = CTL_EDGES + SLICE_SCAN_DONE - REQUEST_EDGES;
  localparam int CLEAR_CYCLES  = CTL_EDGES + SLICE_CLEAR_DONE;
  localparam int FLUSH_CYCLES  = SLICE_ROW_WRITE;

  localparam int TIMER_W = 8;

  typedef enum logic [2:0] {
    STATE_FLUSH,
    STATE_CLEAR,
    STATE_IDLE,
    STATE_ROWS,
    STATE_DRAIN,
    STATE_RANK,
    STATE_SCAN,
    STATE_RESULTS
  } state_t;

  logic               reset_n;
  state_t             state;
  state_t             state_next;
  logic [TIMER_W-1:0] timer;
  logic [TIMER_W-1:0] timer_next;
  logic [TIMER_W-1:0] sweep_timer;
  logic [1:0]         pass_next;
  logic               band_settled;
  logic               issue_batch;
  logic               issue_rank;
  logic               issue_scan;
  logic               issue_clear;
  logic               issue_results;

  // ==========================================================================
  // Reset, third stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset_n <= band_rst_n;
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  assign band_settled = band_empty && sweep_timer == '0;

  always_comb begin
    state_next    = state;
    timer_next    = timer == '0 ? '0 : timer - 1'b1;
    pass_next     = pass;
    issue_batch   = 1'b0;
    issue_rank    = 1'b0;
    issue_scan    = 1'b0;
    issue_clear   = 1'b0;
    issue_results = 1'b0;

    case (state)
      // Clear sweep after reset or an abort, once the band and slices are quiet
      STATE_FLUSH: begin
        if (!band_settled) begin
          timer_next = TIMER_W'(FLUSH_CYCLES);
        end else if (timer == '0 && slices_idle) begin
          issue_clear = 1'b1;
          timer_next  = TIMER_W'(CLEAR_CYCLES - 1);
          state_next  = STATE_CLEAR;
        end
      end

      STATE_CLEAR: begin
        if (timer == '0) begin
          pass_next  = 2'd0;
          state_next = STATE_IDLE;
        end
      end

      STATE_IDLE: begin
        if (batch_start) begin
          issue_batch = 1'b1;
          pass_next   = 2'd0;
          state_next  = STATE_ROWS;
        end
      end

      STATE_ROWS: begin
        if (abort) begin
          timer_next = TIMER_W'(FLUSH_CYCLES);
          state_next = STATE_FLUSH;
        end else if (marker) begin
          timer_next = TIMER_W'(DRAIN_CYCLES);
          state_next = STATE_DRAIN;
        end
      end

      // Marker release: pin stage, repeater and every queue empty
      STATE_DRAIN: begin
        if (!band_settled) begin
          timer_next = TIMER_W'(DRAIN_CYCLES);
        end else if (timer == '0 && pass == 2'd0) begin
          issue_rank = 1'b1;
          timer_next = TIMER_W'(RANK_CYCLES - 1);
          state_next = STATE_RANK;
        end else if (timer == '0) begin
          issue_scan = 1'b1;
          timer_next = pass == 2'(PASSES - 1) ? TIMER_W'(RESULT_CYCLES - 1) : TIMER_W'(OPEN_CYCLES - 1);
          state_next = STATE_SCAN;
        end
      end

      STATE_RANK: begin
        if (timer == '0) begin
          issue_scan = 1'b1;
          timer_next = TIMER_W'(OPEN_CYCLES - 1);
          state_next = STATE_SCAN;
        end
      end

      STATE_SCAN: begin
        if (timer == '0 && pass == 2'(PASSES - 1)) begin
          issue_results = 1'b1;
          state_next    = STATE_RESULTS;
        end else if (timer == '0) begin
          pass_next  = pass + 1'b1;
          state_next = STATE_ROWS;
        end
      end

      STATE_RESULTS: begin
        if (results_done) begin
          pass_next  = 2'd0;
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_FLUSH;
      timer <= TIMER_W'(FLUSH_CYCLES);
      pass  <= 2'd0;
      open  <= 1'b0;
    end else begin
      state <= state_next;
      timer <= timer_next;
      pass  <= pass_next;
      open  <= state_next == STATE_IDLE || state_next == STATE_ROWS;
    end
  end

  // Scan and clear sweeps must not overlap in the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_timer <= '0;
    end else if (issue_scan || issue_clear) begin
      sweep_timer <= TIMER_W'(SWEEP_CYCLES - 1);
    end else if (sweep_timer != '0) begin
      sweep_timer <= sweep_timer - 1'b1;
    end
  end

  // ==========================================================================
  // Control pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_batch_start <= 1'b0;
      ctl_rank_start  <= 1'b0;
      ctl_scan_start  <= 1'b0;
      ctl_clear_start <= 1'b0;
      results_start   <= 1'b0;
    end else begin
      ctl_batch_start <= issue_batch;
      ctl_rank_start  <= issue_rank;
      ctl_scan_start  <= issue_scan;
      ctl_clear_start <= issue_clear;
      results_start   <= issue_results;
    end
  end

endmodule
