// ============================================================================
// pct_collector.sv : result requests, record queue and output buffer
// ============================================================================

module pct_collector
  import pct_pkg::*;
#(
  parameter int ENTRY_W      = 5,
  parameter int RECORD_DEPTH = 8
)(
  input  logic                  clk,
  input  logic                  band_rst_n,
  input  logic                  dft_se,
  input  logic                  dft_tm,

  // Sequencer
  input  logic                  results_start,
  output logic                  results_done,

  // Group functions from the configuration beats
  input  logic                  entry_valid,
  input  logic [ENTRY_W-1:0]    entry_index,
  input  logic [3:0][CFG_W-1:0] lane_field,

  // Decoder errors
  input  logic                  error_valid,
  input  logic [7:0]            error_code,
  input  logic [7:0]            error_phase,
  output logic                  error_taken,

  // Slice results
  output logic                  request,
  output logic [SLICE_W-1:0]    request_slice,
  output logic [BANK_W-1:0]     request_bank,
  input  logic                  answer_valid,
  input  logic [KEY_W:0]        answer_data,
  input  logic [31:0]           dropped,

  // Result stream
  output logic                  res_valid,
  output logic [63:0]           res_data,
  input  logic                  res_ready
);

  // Record: kind, function, group, key or payload
  localparam int RECORD_W  = 4 + 1 + GROUP_W + 32;
  localparam int POINTER_W = 3;
  localparam int CREDIT_W  = POINTER_W + 1;

  logic                                  reset_n;
  logic                                  test_enable;
  logic [RECORD_DEPTH-1:0]               record_clk;

  logic [GROUPS-1:0]                     function_bits;
  logic [GROUP_W-1:0]                    answer_group;
  logic                                  answer_function;

  logic                                  active;
  logic [GROUP_W:0]                      issue_count;
  logic [GROUP_W:0]                      answer_count;
  logic                                  end_reserved;
  logic                                  issue_group;
  logic                                  issue_end;
  logic                                  write_end;
  logic                                  write_error;
  logic [CREDIT_W-1:0]                   credit;

  logic                                  record_write;
  logic [RECORD_W-1:0]                   record_in;
  logic [RECORD_DEPTH-1:0][RECORD_W-1:0] records;
  logic [POINTER_W-1:0]                  write_pointer;
  logic [POINTER_W-1:0]                  read_pointer;
  logic [CREDIT_W-1:0]                   record_count;
  logic                                  record_take;

  logic [RECORD_W-1:0]                   out_record;
  logic [RECORD_W-1:0]                   spare_record;
  logic                                  spare_valid;
  logic                                  out_free;
  logic                                  out_load;
  logic                                  spare_load;
  logic                                  out_clk;
  logic                                  spare_clk;

  // ==========================================================================
  // Reset, third stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset_n <= band_rst_n;
  end

  assign test_enable = dft_se | dft_tm;

  // ==========================================================================
  // Group functions
  // ==========================================================================

  for (genvar group = 0; group < GROUPS; group++) begin : g_function
    always_ff @(posedge clk) begin
      if (entry_valid && entry_index == ENTRY_W'(group / 4)) begin
        function_bits[group] <= lane_field[group % 4][PCT_W];
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // One credit per free record slot. A request takes its credit when issued,
  // so every answer finds room when it returns at the fixed latency.
  assign issue_group = active && issue_count != (GROUP_W+1)'(GROUPS) && credit != '0;
  assign issue_end   = active && issue_count == (GROUP_W+1)'(GROUPS) && !end_reserved && credit != '0;
  assign write_end   = end_reserved && answer_count == (GROUP_W+1)'(GROUPS);
  assign write_error = error_valid && !active && !end_reserved && credit != '0;
  assign error_taken = write_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active       <= 1'b0;
      issue_count  <= '0;
      answer_count <= '0;
      end_reserved <= 1'b0;
      results_done <= 1'b0;
    end else begin
      if (results_start) begin
        active <= 1'b1;
      end else if (issue_end) begin
        active <= 1'b0;
      end

      if (issue_group) begin
        issue_count <= issue_count + 1'b1;
      end else if (write_end) begin
        issue_count <= '0;
      end

      if (answer_valid) begin
        answer_count <= answer_count + 1'b1;
      end else if (write_end) begin
        answer_count <= '0;
      end

      if (issue_end) begin
        end_reserved <= 1'b1;
      end else if (write_end) begin
        end_reserved <= 1'b0;
      end

      results_done <= write_end;
    end
  end

  // The repeater registers the request, so it leaves here straight from the count
  assign request       = issue_group;
  assign request_slice = issue_count[SLICE_W-1:0];
  assign request_bank  = BANK_W'(issue_count[GROUP_W-1:SLICE_W]);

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
      assert (!(answer_valid && write_end));
      assert (!(answer_valid && answer_count >= issue_count));
    end
  end

  // ==========================================================================
  // Record queue
  // ==========================================================================

  // Eight entries cover the seven edges from a request to its record, so
  // requests run at one per cycle while res_ready stays 1.
  assign answer_group = answer_count[GROUP_W-1:0];

  always_comb begin
    answer_function = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      if (answer_group == GROUP_W'(group)) begin
        answer_function = function_bits[group];
      end
    end
  end

  always_comb begin
    record_write = 1'b1;
    if (answer_valid && answer_data[KEY_W]) begin
      record_in = {REC_EMPTY, answer_function, answer_group, 32'd0};
    end else if (answer_valid) begin
      record_in = {REC_RESULT, answer_function, answer_group, answer_data[KEY_W-1:0]};
    end else if (write_end) begin
      record_in = {REC_BATCH_END, 1'b0, GROUP_W'(GROUPS - 1), dropped};
    end else begin
      record_write = write_error;
      record_in    = {REC_ERROR, 1'b0, GROUP_W'(0), 16'd0, error_phase, error_code};
    end
  end

  assign record_take = record_count != '0 && !spare_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      record_count  <= '0;
      credit        <= CREDIT_W'(RECORD_DEPTH);
    end else begin
      if (record_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (record_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      record_count <= record_count + CREDIT_W'(record_write) - CREDIT_W'(record_take);
      credit       <= credit - CREDIT_W'(issue_group || issue_end || write_error) + CREDIT_W'(record_take);
    end
  end

  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
    pct_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_write && write_pointer == POINTER_W'(entry)),
      .test_enable (test_enable),
      .gated_clk   (record_clk[entry])
    );

    logic [RECORD_W-1:0] entry_record;

    always_ff @(posedge record_clk[entry]) begin
      entry_record <= record_in;
    end

    assign records[entry] = entry_record;
  end

  always_ff @(posedge clk) begin
    if (reset_n && assert_armed) begin
      assert (!(record_write && record_count == CREDIT_W'(RECORD_DEPTH)));
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two entries. res_ready only enables their loads, and the queue side
  // looks at the registered spare flag alone.
  assign out_free = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      res_valid   <= spare_valid || record_take;
      spare_valid <= 1'b0;
    end else if (record_take) begin
      spare_valid <= 1'b1;
    end
  end

  // Both entries load through clock gates, so res_ready fans out to two
  // enables instead of a mux on every record bit.
  assign out_load   = out_free && (spare_valid || record_take);
  assign spare_load = !out_free && record_take;

  pct_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  pct_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_record <= spare_valid ? spare_record : records[read_pointer];
  end

  always_ff @(posedge spare_clk) begin
    spare_record <= records[read_pointer];
  end

  assign res_data = {out_record[RECORD_W-1 -: 4],
                     19'd0,
                     out_record[GROUP_W+32],
                     1'b0,
                     out_record[GROUP_W+31:0]};

endmodule
