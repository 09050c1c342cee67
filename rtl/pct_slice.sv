// ============================================================================
// pct_slice.sv : Ashwell-PCT slice, one group per bank
// ============================================================================

module pct_slice
  import pct_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      row_valid,
  input  logic [BANK_W+KEY_W-1:0]   row_data,
  output logic                      row_ready,

  input  logic                      cfg_valid,
  input  logic [BANK_W-1:0]         cfg_bank,
  input  logic [CFG_W-1:0]          cfg_data,

  input  logic [1:0]                ctl_pass,
  input  logic                      ctl_batch_start,
  input  logic                      ctl_rank_start,
  input  logic                      ctl_scan_start,
  input  logic                      ctl_clear_start,

  input  logic                      res_req,
  input  logic [BANK_W-1:0]         res_bank,
  output logic                      res_valid,
  output logic [KEY_W:0]            res_data,

  output logic                      sta_idle,

  input  logic                      dft_se,
  input  logic                      dft_tm,
  input  logic [SLICE_CHAINS-1:0]   dft_si,
  output logic [SLICE_CHAINS-1:0]   dft_so
);

  logic                          reset_n;
  logic                          test_enable;

  logic                          pin_row_valid;
  logic [BANK_W-1:0]             pin_row_bank;
  logic [KEY_W-1:0]              pin_row_key;
  logic                          pin_cfg_valid;
  logic [BANK_W-1:0]             pin_cfg_bank;
  logic [CFG_W-1:0]              pin_cfg_data;
  logic [1:0]                    pin_pass;
  logic                          pin_batch_start;
  logic                          pin_rank_start;
  logic                          pin_scan_start;
  logic                          pin_clear_start;
  logic                          pin_res_req;
  logic [BANK_W-1:0]             pin_res_bank;

  logic [BANKS-1:0]              intake_valid;
  logic [DIGIT_W-1:0]            intake_digit;
  logic [BANKS-1:0]              count_enable;

  logic                          sweep_valid;
  logic                          sweep_read;
  logic [WORD_ADDR_W-1:0]        sweep_word;
  logic [BANKS-1:0][WORD_W-1:0]  bank_read_data;
  logic [BANKS-1:0]              bank_row_write;
  logic [BANKS-1:0]              bank_busy;

  logic                          update_valid;
  logic [1:0]                    update_pass;
  logic [BANKS-1:0]              update_found;
  logic [BANKS-1:0][DIGIT_W-1:0] update_bucket;
  logic [BANKS-1:0][COUNT_W-1:0] update_index;
  logic                          scan_rows_blocked;
  logic                          scan_busy;

  logic                          rank_valid;
  logic [BANK_W-1:0]             rank_bank;
  logic [COUNT_W-1:0]            rank_value;
  logic                          rank_busy;

  logic [BANKS-1:0][PCT_W-1:0]   code;
  logic [BANKS-1:0]              median;
  logic [BANKS-1:0][COUNT_W-1:0] count;
  logic [BANKS-1:0][COUNT_W-1:0] rank_index;
  logic [BANKS-1:0][KEY_W-1:0]   prefix;
  logic [BANKS-1:0]              empty;

  logic [KEY_W:0]                result;
  logic                          idle;

  logic [BANKS-1:0]              intake_age1;
  logic [BANKS-1:0]              intake_age2;

  // ==========================================================================
  // Reset and test controls
  // ==========================================================================

  // Reset pin register, the third and last reset stage
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Clock gates are held open in shift and in test mode
  assign test_enable = dft_se | dft_tm;

  assign dft_so = '0;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_row_valid   <= 1'b0;
      pin_cfg_valid   <= 1'b0;
      pin_batch_start <= 1'b0;
      pin_rank_start  <= 1'b0;
      pin_scan_start  <= 1'b0;
      pin_clear_start <= 1'b0;
      pin_res_req     <= 1'b0;
    end else begin
      pin_row_valid   <= row_valid & row_ready;
      pin_cfg_valid   <= cfg_valid;
      pin_batch_start <= ctl_batch_start;
      pin_rank_start  <= ctl_rank_start;
      pin_scan_start  <= ctl_scan_start;
      pin_clear_start <= ctl_clear_start;
      pin_res_req     <= res_req;
    end
  end

  always_ff @(posedge clk) begin
    pin_row_bank <= row_data[BANK_W+KEY_W-1:KEY_W];
    pin_row_key  <= row_data[KEY_W-1:0];
    pin_cfg_bank <= cfg_bank;
    pin_cfg_data <= cfg_data;
    pin_pass     <= ctl_pass;
    pin_res_bank <= res_bank;
  end

  // ==========================================================================
  // Intake
  // ==========================================================================

  pct_intake u_intake (
    .clk          (clk),
    .reset_n      (reset_n),
    .pin_valid    (pin_row_valid),
    .pin_bank     (pin_row_bank),
    .pin_key      (pin_row_key),
    .pass         (pin_pass),
    .prefix       (prefix),
    .row_valid    (intake_valid),
    .row_digit    (intake_digit),
    .count_enable (count_enable)
  );

  // ==========================================================================
  // Bank pipelines
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pct_bank_pipe u_pipe (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .row_valid   (intake_valid[bank]),
      .row_digit   (intake_digit),
      .sweep_valid (sweep_valid),
      .sweep_read  (sweep_read),
      .sweep_word  (sweep_word),
      .read_data   (bank_read_data[bank]),
      .row_write   (bank_row_write[bank]),
      .busy        (bank_busy[bank])
    );
  end

  // Latency check: a row in the intake register is written three edges later,
  // the seventh edge after the top accepts its beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_age1 <= '0;
      intake_age2 <= '0;
    end else begin
      intake_age1 <= intake_valid;
      intake_age2 <= intake_age1;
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
      assert (bank_row_write == intake_age2);
    end
  end

  // ==========================================================================
  // Scan and clear
  // ==========================================================================

  pct_scan u_scan (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .scan_start    (pin_scan_start),
    .clear_start   (pin_clear_start),
    .pass          (pin_pass),
    .rank_index    (rank_index),
    .read_data     (bank_read_data),
    .sweep_valid   (sweep_valid),
    .sweep_read    (sweep_read),
    .sweep_word    (sweep_word),
    .update_valid  (update_valid),
    .update_pass   (update_pass),
    .update_found  (update_found),
    .update_bucket (update_bucket),
    .update_index  (update_index),
    .rows_blocked  (scan_rows_blocked),
    .busy          (scan_busy)
  );

  // Every rank must be loaded before a scan copies it
  always_ff @(posedge clk) begin
    if (reset_n && assert_armed) begin
      assert (!(pin_scan_start && rank_busy));
    end
  end

  // ==========================================================================
  // Rank multiplier and group state
  // ==========================================================================

  pct_rank_mul u_rank_mul (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .start       (pin_rank_start),
    .count       (count),
    .code        (code),
    .median      (median),
    .rank_valid  (rank_valid),
    .rank_bank   (rank_bank),
    .rank_value  (rank_value),
    .busy        (rank_busy)
  );

  pct_group_state u_group_state (
    .clk           (clk),
    .cfg_valid     (pin_cfg_valid),
    .cfg_bank      (pin_cfg_bank),
    .cfg_data      (pin_cfg_data),
    .batch_start   (pin_batch_start),
    .count_enable  (count_enable),
    .rank_valid    (rank_valid),
    .rank_bank     (rank_bank),
    .rank_value    (rank_value),
    .update_valid  (update_valid),
    .update_pass   (update_pass),
    .update_found  (update_found),
    .update_bucket (update_bucket),
    .update_index  (update_index),
    .code          (code),
    .median        (median),
    .count         (count),
    .rank_index    (rank_index),
    .prefix        (prefix),
    .empty         (empty)
  );

  // ==========================================================================
  // Result port
  // ==========================================================================

  always_comb begin
    result = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pin_res_bank == BANK_W'(bank)) begin
        result = {empty[bank], prefix[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= pin_res_req;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_res_req) begin
      res_data <= result;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Both flags also take rst_n from the pin, so they fall at the same edge as
  // the reset register and no row is accepted into logic held in reset.
  assign idle = ~pin_row_valid
              & ~|intake_valid
              & ~|bank_busy
              & ~scan_busy
              & ~rank_busy;

  always_ff @(posedge clk) begin
    row_ready <= rst_n & reset_n & ~scan_rows_blocked;
    sta_idle  <= rst_n & reset_n & idle;
  end

endmodule
