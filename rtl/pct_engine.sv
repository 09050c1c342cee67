// ============================================================================
// pct_engine.sv : Ashwell-PCT engine top level
// ============================================================================

module pct_engine
  import pct_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [255:0]             in_data,

  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [63:0]              res_data,

  input  logic                     dft_se,
  input  logic                     dft_tm,
  input  logic [ENGINE_CHAINS-1:0] dft_si,
  output logic [ENGINE_CHAINS-1:0] dft_so
);

  localparam int ENTRY_W = 5;

  logic                                band_rst_n;
  logic                                slice_rst_n;

  // Decoder
  logic                                stop;
  logic                                busy;
  logic [3:0][CFG_W-1:0]               lane_field;
  logic [3:0]                          lane_live;
  logic [3:0]                          lane_drop;
  logic                                entry_valid;
  logic [ENTRY_W-1:0]                  entry_index;
  logic                                batch_start;
  logic                                marker;
  logic                                abort;
  logic                                error_valid;
  logic [7:0]                          error_code;
  logic [7:0]                          error_phase;
  logic                                error_taken;

  // Sequencer
  logic                                open;
  logic [1:0]                          pass;
  logic                                seq_batch_start;
  logic                                seq_rank_start;
  logic                                seq_scan_start;
  logic                                seq_clear_start;
  logic                                results_start;
  logic                                results_done;
  logic                                band_empty;
  logic                                slices_idle;

  // Collector
  logic                                request;
  logic [SLICE_W-1:0]                  request_slice;
  logic [BANK_W-1:0]                   request_bank;
  logic                                answer_valid;
  logic [KEY_W:0]                      answer_data;
  logic [31:0]                         dropped;

  // Slice ports
  logic [SLICES-1:0]                   row_valid;
  logic [SLICES-1:0][BANK_W+KEY_W-1:0] row_data;
  logic [SLICES-1:0]                   row_ready;
  logic [SLICES-1:0]                   cfg_valid;
  logic [BANK_W-1:0]                   cfg_bank;
  logic [SLICES-1:0][CFG_W-1:0]        cfg_data;
  logic [1:0]                          ctl_pass;
  logic                                ctl_batch_start;
  logic                                ctl_rank_start;
  logic                                ctl_scan_start;
  logic                                ctl_clear_start;
  logic [SLICES-1:0]                   res_req;
  logic [SLICES-1:0][BANK_W-1:0]       res_bank;
  logic [SLICES-1:0]                   slice_res_valid;
  logic [SLICES-1:0][KEY_W:0]          slice_res_data;
  logic [SLICES-1:0]                   sta_idle;

  // Top chains are stitched at scan insertion
  assign dft_so[TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Top units
  // ==========================================================================

  pct_decoder #(
    .ENTRY_W (ENTRY_W)
  ) u_decoder (
    .clk         (clk),
    .band_rst_n  (band_rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .pass        (pass),
    .stop        (stop),
    .busy        (busy),
    .lane_field  (lane_field),
    .lane_live   (lane_live),
    .lane_drop   (lane_drop),
    .entry_valid (entry_valid),
    .entry_index (entry_index),
    .batch_start (batch_start),
    .marker      (marker),
    .abort       (abort),
    .error_valid (error_valid),
    .error_code  (error_code),
    .error_phase (error_phase),
    .error_taken (error_taken)
  );

  pct_distributor #(
    .ENTRY_W (ENTRY_W)
  ) u_distributor (
    .clk             (clk),
    .rst_n           (rst_n),
    .band_rst_n      (band_rst_n),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .in_ready        (in_ready),
    .open            (open),
    .busy            (busy),
    .stop            (stop),
    .lane_field      (lane_field),
    .lane_live       (lane_live),
    .lane_drop       (lane_drop),
    .entry_valid     (entry_valid),
    .entry_index     (entry_index),
    .batch_start     (batch_start),
    .pass            (pass),
    .seq_batch_start (seq_batch_start),
    .seq_rank_start  (seq_rank_start),
    .seq_scan_start  (seq_scan_start),
    .seq_clear_start (seq_clear_start),
    .band_empty      (band_empty),
    .slices_idle     (slices_idle),
    .request         (request),
    .request_slice   (request_slice),
    .request_bank    (request_bank),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .dropped         (dropped),
    .slice_rst_n     (slice_rst_n),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_ready       (row_ready),
    .cfg_valid       (cfg_valid),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req),
    .res_bank        (res_bank),
    .res_valid       (slice_res_valid),
    .res_data        (slice_res_data),
    .sta_idle        (sta_idle)
  );

  pct_sequencer u_sequencer (
    .clk             (clk),
    .band_rst_n      (band_rst_n),
    .batch_start     (batch_start),
    .marker          (marker),
    .abort           (abort),
    .band_empty      (band_empty),
    .slices_idle     (slices_idle),
    .results_done    (results_done),
    .open            (open),
    .pass            (pass),
    .ctl_batch_start (seq_batch_start),
    .ctl_rank_start  (seq_rank_start),
    .ctl_scan_start  (seq_scan_start),
    .ctl_clear_start (seq_clear_start),
    .results_start   (results_start)
  );

  pct_collector #(
    .ENTRY_W (ENTRY_W)
  ) u_collector (
    .clk           (clk),
    .band_rst_n    (band_rst_n),
    .dft_se        (dft_se),
    .dft_tm        (dft_tm),
    .results_start (results_start),
    .results_done  (results_done),
    .entry_valid   (entry_valid),
    .entry_index   (entry_index),
    .lane_field    (lane_field),
    .error_valid   (error_valid),
    .error_code    (error_code),
    .error_phase   (error_phase),
    .error_taken   (error_taken),
    .request       (request),
    .request_slice (request_slice),
    .request_bank  (request_bank),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .dropped       (dropped),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  pct_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[0]),
    .row_data        (row_data[0]),
    .row_ready       (row_ready[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[0]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[0]),
    .res_bank        (res_bank[0]),
    .res_valid       (slice_res_valid[0]),
    .res_data        (slice_res_data[0]),
    .sta_idle        (sta_idle[0]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pct_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[1]),
    .row_data        (row_data[1]),
    .row_ready       (row_ready[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[1]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[1]),
    .res_bank        (res_bank[1]),
    .res_valid       (slice_res_valid[1]),
    .res_data        (slice_res_data[1]),
    .sta_idle        (sta_idle[1]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pct_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[2]),
    .row_data        (row_data[2]),
    .row_ready       (row_ready[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[2]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[2]),
    .res_bank        (res_bank[2]),
    .res_valid       (slice_res_valid[2]),
    .res_data        (slice_res_data[2]),
    .sta_idle        (sta_idle[2]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pct_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[3]),
    .row_data        (row_data[3]),
    .row_ready       (row_ready[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[3]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[3]),
    .res_bank        (res_bank[3]),
    .res_valid       (slice_res_valid[3]),
    .res_data        (slice_res_data[3]),
    .sta_idle        (sta_idle[3]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pct_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[4]),
    .row_data        (row_data[4]),
    .row_ready       (row_ready[4]),
    .cfg_valid       (cfg_valid[4]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[4]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[4]),
    .res_bank        (res_bank[4]),
    .res_valid       (slice_res_valid[4]),
    .res_data        (slice_res_data[4]),
    .sta_idle        (sta_idle[4]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 4*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 4*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pct_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[5]),
    .row_data        (row_data[5]),
    .row_ready       (row_ready[5]),
    .cfg_valid       (cfg_valid[5]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[5]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[5]),
    .res_bank        (res_bank[5]),
    .res_valid       (slice_res_valid[5]),
    .res_data        (slice_res_data[5]),
    .sta_idle        (sta_idle[5]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 5*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 5*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pct_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[6]),
    .row_data        (row_data[6]),
    .row_ready       (row_ready[6]),
    .cfg_valid       (cfg_valid[6]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[6]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[6]),
    .res_bank        (res_bank[6]),
    .res_valid       (slice_res_valid[6]),
    .res_data        (slice_res_data[6]),
    .sta_idle        (sta_idle[6]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 6*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 6*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pct_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .row_valid       (row_valid[7]),
    .row_data        (row_data[7]),
    .row_ready       (row_ready[7]),
    .cfg_valid       (cfg_valid[7]),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data[7]),
    .ctl_pass        (ctl_pass),
    .ctl_batch_start (ctl_batch_start),
    .ctl_rank_start  (ctl_rank_start),
    .ctl_scan_start  (ctl_scan_start),
    .ctl_clear_start (ctl_clear_start),
    .res_req         (res_req[7]),
    .res_bank        (res_bank[7]),
    .res_valid       (slice_res_valid[7]),
    .res_data        (slice_res_data[7]),
    .sta_idle        (sta_idle[7]),
    .dft_se          (dft_se),
    .dft_tm          (dft_tm),
    .dft_si          (dft_si[TOP_CHAINS + 7*SLICE_CHAINS +: SLICE_CHAINS]),
    .dft_so          (dft_so[TOP_CHAINS + 7*SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
