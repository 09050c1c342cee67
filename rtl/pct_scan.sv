// ============================================================================
// pct_scan.sv : bank sweep, rank search and clear
// ============================================================================

module pct_scan
  import pct_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          scan_start,
  input  logic                          clear_start,
  input  logic [1:0]                    pass,
  input  logic [BANKS-1:0][COUNT_W-1:0] rank_index,
  input  logic [BANKS-1:0][WORD_W-1:0]  read_data,

  output logic                          sweep_valid,
  output logic                          sweep_read,
  output logic [WORD_ADDR_W-1:0]        sweep_word,

  output logic                          update_valid,
  output logic [1:0]                    update_pass,
  output logic [BANKS-1:0]              update_found,
  output logic [BANKS-1:0][DIGIT_W-1:0] update_bucket,
  output logic [BANKS-1:0][COUNT_W-1:0] update_index,

  output logic                          rows_blocked,
  output logic                          busy
);

  logic                               accumulate_clk;
  logic                               accumulate_enable;

  logic                               read_valid;
  logic                               data_valid;
  logic                               pair_valid;
  logic                               last_word;

  logic [WORD_ADDR_W-1:0]             pair_word;
  logic [1:0]                         scan_pass;
  logic [BANKS-1:0][COUNT_W-1:0]      low_count;
  logic [BANKS-1:0][COUNT_W-1:0]      pair_count;
  logic [BANKS-1:0][COUNT_W-1:0]      remaining;
  logic [BANKS-1:0]                   found;
  logic [BANKS-1:0][WORD_ADDR_W-1:0]  found_word;
  logic [BANKS-1:0]                   found_low_borrow;
  logic [BANKS-1:0][COUNT_W-1:0]      found_difference;

  logic [BANKS-1:0]                   pair_borrow;
  logic [BANKS-1:0][COUNT_W-1:0]      pair_difference;
  logic [BANKS-1:0]                   low_borrow;
  logic [BANKS-1:0][COUNT_W-1:0]      low_difference;

  // ==========================================================================
  // Sweep, one word of every bank per cycle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_valid <= 1'b0;
    end else if (scan_start || clear_start) begin
      sweep_valid <= 1'b1;
    end else if (sweep_valid && sweep_word == WORD_ADDR_W'(WORDS - 1)) begin
      sweep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start || clear_start) begin
      sweep_read <= scan_start;
      sweep_word <= '0;
    end else if (sweep_valid) begin
      sweep_word <= sweep_word + 1'b1;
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
      assert (!(scan_start && clear_start));
      assert (!((scan_start || clear_start) && (sweep_valid || read_valid || data_valid || pair_valid || update_valid)));
    end
  end

  // Scan words follow the bank pipe: read, read data, pair sum, compare
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid   <= 1'b0;
      data_valid   <= 1'b0;
      pair_valid   <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid   <= sweep_valid & sweep_read;
      data_valid   <= read_valid;
      pair_valid   <= data_valid;
      update_valid <= pair_valid & last_word;
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  assign accumulate_enable = scan_start | data_valid | pair_valid;

  pct_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  assign last_word = pair_word == WORD_ADDR_W'(WORDS - 1);

  always_ff @(posedge accumulate_clk) begin
    if (scan_start) begin
      scan_pass <= pass;
      pair_word <= '0;
    end else if (pair_valid) begin
      pair_word <= pair_word + 1'b1;
    end
  end

  // Rank is held as an index from zero, so bucket b holds the rank exactly
  // when the index is below the counts up to and including b. One subtract
  // per bank then gives both the compare (its borrow) and the next index.
  // The index within the found bucket goes to its own register, so the loop
  // keeps a two-way select. The low borrow is registered beside the
  // difference and picks between it and the held remaining index in the next
  // cycle, because the borrow is late and would otherwise fan out to every
  // index bit.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    assign {pair_borrow[bank], pair_difference[bank]} = {1'b0, remaining[bank]} - {1'b0, pair_count[bank]};
    assign {low_borrow[bank], low_difference[bank]}   = {1'b0, remaining[bank]} - {1'b0, low_count[bank]};

    // Pair sum, one stage ahead of the compare
    always_ff @(posedge accumulate_clk) begin
      if (data_valid) begin
        low_count[bank]  <= read_data[bank][COUNT_W-1:0];
        pair_count[bank] <= read_data[bank][COUNT_W-1:0] + read_data[bank][WORD_W-1:COUNT_W];
      end
    end

    // Compare and subtract
    always_ff @(posedge accumulate_clk) begin
      if (scan_start) begin
        remaining[bank] <= rank_index[bank];
        found[bank]     <= 1'b0;
      end else if (pair_valid && !found[bank]) begin
        if (pair_borrow[bank]) begin
          found[bank]            <= 1'b1;
          found_word[bank]       <= pair_word;
          found_low_borrow[bank] <= low_borrow[bank];
          found_difference[bank] <= low_difference[bank];
        end else begin
          remaining[bank] <= pair_difference[bank];
        end
      end
    end

    // Remaining is held once the bucket is found
    assign update_bucket[bank] = {found_word[bank], ~found_low_borrow[bank]};
    assign update_index[bank]  = found_low_borrow[bank] ? remaining[bank] : found_difference[bank];

  end

  // ==========================================================================
  // Results and status
  // ==========================================================================

  assign update_pass   = scan_pass;
  assign update_found  = found;

  // Rows may enter again once the last read data has been taken, because the
  // new prefix is loaded before a row accepted then reaches the compare.
  assign rows_blocked = scan_start | clear_start | sweep_valid | read_valid | data_valid;
  assign busy         = rows_blocked | pair_valid | update_valid;

endmodule
