// ============================================================================
// pct_reset_tb.sv : four-state reset check of the engine RTL
// ============================================================================

module pct_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pct_pkg::*;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Edges are counted from 1. rst_n is sampled low at edges RESET_EDGE to
  // RESET_EDGE + 3, so E = RESET_EDGE + RESET_EDGES.
  localparam int RESET_EDGE   = 3;
  localparam int RESET_EDGES  = 4;
  localparam int RELEASE_EDGE = RESET_EDGE + RESET_EDGES;
  localparam int READY_LIMIT  = 400;
  localparam int AFTER_READY  = 32;
  localparam int REPORT_LIMIT = 12;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     in_valid;
  logic                     in_ready;
  logic [255:0]             in_data;
  logic                     res_valid;
  logic                     res_ready;
  logic [63:0]              res_data;
  logic                     dft_se;
  logic                     dft_tm;
  logic [ENGINE_CHAINS-1:0] dft_si;
  logic [ENGINE_CHAINS-1:0] dft_so;

  pct_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .dft_se    (dft_se),
    .dft_tm    (dft_tm),
    .dft_si    (dft_si),
    .dft_so    (dft_so)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // A ROWS beat without valid lanes is offered in every cycle. It is harmless
  // in IDLE, so any record or accepted beat during reset shows up as a fault.
  initial begin
    rst_n     = 1'b1;
    in_valid  = 1'b1;
    in_data   = {8'h01, 248'd0};
    res_ready = 1'b1;
    dft_se    = 1'b0;
    dft_tm    = 1'b0;
    dft_si    = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each check runs at the falling edge and judges what the next rising edge
  // will sample.
  int edge_count   = 0;
  int faults       = 0;
  int checks       = 0;
  int ready_edge   = -1;
  int stop_edge    = -1;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fault(input string what, input int at_edge);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("fault at edge %0d (E%+0d): %s", at_edge, at_edge - RELEASE_EDGE, what);
    end
  endtask

  task automatic expect_known(input string name, input logic [63:0] value, input int at_edge);
    checks++;
    if ($isunknown(value)) begin
      fault($sformatf("%s unknown (%h)", name, value), at_edge);
    end
  endtask

  task automatic expect_low(input string name, input logic [63:0] value, input int at_edge);
    checks++;
    if (value !== '0) begin
      fault($sformatf("%s not 0 in reset (%h)", name, value), at_edge);
    end
  endtask

  int next_edge;

  always @(negedge clk) begin
    next_edge = edge_count + 1;

    rst_n <= !(next_edge >= RESET_EDGE && next_edge < RELEASE_EDGE);

    // No transfer in reset
    if (next_edge >= RESET_EDGE + 2 && next_edge <= RELEASE_EDGE + 3) begin
      expect_low("in_ready", 64'(in_ready), next_edge);
    end
    if (next_edge >= RESET_EDGE + 4 && next_edge <= RELEASE_EDGE + 3) begin
      expect_low("res_valid", 64'(res_valid), next_edge);
      expect_low("slice row_ready", dut.row_ready, next_edge);
      expect_low("slice res_valid", dut.slice_res_valid, next_edge);
      expect_low("slice sta_idle", dut.sta_idle, next_edge);
    end

    // Known after release
    if (next_edge >= RELEASE_EDGE) begin
      expect_known("in_ready", 64'(in_ready), next_edge);
      expect_known("res_valid", 64'(res_valid), next_edge);
      expect_known("slice row_ready", dut.row_ready, next_edge);
      expect_known("slice res_valid", dut.slice_res_valid, next_edge);
      expect_known("slice sta_idle", dut.sta_idle, next_edge);
      expect_known("dft_so", 64'(dft_so), next_edge);
      checks++;
      if (res_valid === 1'b1) begin
        fault("record offered without a batch", next_edge);
      end
    end

    if (ready_edge < 0 && next_edge > RELEASE_EDGE && in_ready === 1'b1) begin
      ready_edge = next_edge;
      stop_edge  = next_edge + AFTER_READY;
    end

    if (next_edge == stop_edge || next_edge == RELEASE_EDGE + READY_LIMIT) begin
      if (ready_edge < 0) begin
        fault($sformatf("in_ready still 0 %0d edges after release", READY_LIMIT), next_edge);
      end else begin
        $display("in_ready first 1 at edge E+%0d", ready_edge - RELEASE_EDGE);
      end
      $display("%0d checks over %0d edges, %0d faults", checks, next_edge, faults);
      if (faults == 0) begin
        $display("PASS reset-sim");
      end else begin
        $display("FAIL reset-sim");
      end
      $finish;
    end
  end

endmodule
