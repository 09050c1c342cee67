// ============================================================================
// pct_repeater.sv : mid-band repeater registers, both directions
// ============================================================================

module pct_repeater
  import pct_pkg::*;
(
  input  logic                   clk,
  input  logic                   pin_rst_n,
  output logic                   band_rst_n,

  // Eastbound lanes and configuration
  input  logic [3:0][CFG_W-1:0]  lane_in,
  input  logic [SLICES-1:0][3:0] match_in,
  input  logic [SLICES-1:0][2:0] rows_in,
  input  logic [1:0]             cfg_valid_in,
  input  logic [BANK_W-1:0]      cfg_bank_in,
  output logic [3:0][CFG_W-1:0]  lane_out,
  output logic [SLICES-1:0][3:0] match_out,
  output logic [SLICES-1:0][2:0] rows_out,
  output logic [1:0]             cfg_valid_out,
  output logic [BANK_W-1:0]      cfg_bank_out,

  // Eastbound sequencer controls
  input  logic [1:0]             pass_in,
  input  logic                   batch_start_in,
  input  logic                   rank_start_in,
  input  logic                   scan_start_in,
  input  logic                   clear_start_in,
  output logic [1:0]             pass_out,
  output logic                   batch_start_out,
  output logic                   rank_start_out,
  output logic                   scan_start_out,
  output logic                   clear_start_out,

  // Eastbound result requests
  input  logic                   request_in,
  input  logic [SLICE_W-1:0]     request_slice_in,
  input  logic [BANK_W-1:0]      request_bank_in,
  output logic [SLICES-1:0]      request_out,
  output logic [BANK_W-1:0]      request_bank_out,

  // Westbound status
  input  logic [SLICES-1:0]      pop_in,
  input  logic [SLICES-1:0]      idle_in,
  output logic [SLICES-1:0]      pop_out,
  output logic [SLICES-1:0]      idle_out
);

  logic reset_n;

  // ==========================================================================
  // Reset, second and third stages
  // ==========================================================================

  // The second stage drives every slice and the third-stage copy of every
  // top unit, so both levels leave reset at the same edge.
  always_ff @(posedge clk) begin
    band_rst_n <= pin_rst_n;
  end

  always_ff @(posedge clk) begin
    reset_n <= band_rst_n;
  end

  // ==========================================================================
  // Eastbound
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_out       <= '0;
      rows_out        <= '0;
      cfg_valid_out   <= '0;
      batch_start_out <= 1'b0;
      rank_start_out  <= 1'b0;
      scan_start_out  <= 1'b0;
      clear_start_out <= 1'b0;
      request_out     <= '0;
    end else begin
      match_out       <= match_in;
      rows_out        <= rows_in;
      cfg_valid_out   <= cfg_valid_in;
      batch_start_out <= batch_start_in;
      rank_start_out  <= rank_start_in;
      scan_start_out  <= scan_start_in;
      clear_start_out <= clear_start_in;
      for (int slice = 0; slice < SLICES; slice++) begin
        request_out[slice] <= request_in && request_slice_in == SLICE_W'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_out         <= lane_in;
    cfg_bank_out     <= cfg_bank_in;
    pass_out         <= pass_in;
    request_bank_out <= request_bank_in;
  end

  // ==========================================================================
  // Westbound
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_out  <= '0;
      idle_out <= '0;
    end else begin
      pop_out  <= pop_in;
      idle_out <= idle_in;
    end
  end

endmodule
