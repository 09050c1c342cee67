// ============================================================================
// pct_rank_mul.sv : pipelined rank multiplier serving every bank
// ============================================================================

module pct_rank_mul
  import pct_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          start,
  input  logic [BANKS-1:0][COUNT_W-1:0] count,
  input  logic [BANKS-1:0][PCT_W-1:0]   code,
  input  logic [BANKS-1:0]              median,
  output logic                          rank_valid,
  output logic [BANK_W-1:0]             rank_bank,
  output logic [COUNT_W-1:0]            rank_value,
  output logic                          busy
);

  // Product of a 32-bit count and a code of at most 2^39
  localparam int PRODUCT_W = COUNT_W + PCT_W - 1;
  localparam int HIGH_W    = PRODUCT_W - PCT_FRAC_W;

  typedef logic [PRODUCT_W-1:0] row_t;

  function automatic row_t csa_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t csa_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic                   mul_clk;
  logic                   mul_enable;

  logic                   issue_active;
  logic [BANK_W-1:0]      issue_bank;
  logic                   issue;
  logic [COUNT_W-1:0]     issue_count;
  logic [PCT_W-1:0]       issue_code;
  logic                   issue_median;
  logic [PCT_W-1:0]       factor;

  logic                   operand_valid;
  logic [BANK_W-1:0]      operand_bank;
  logic [COUNT_W-1:0]     operand_count;
  logic [PCT_W-1:0]       operand_factor;

  row_t                   partial [COUNT_W+1];
  row_t                   level_a [22];
  row_t                   level_b [15];
  row_t                   level_c [10];
  row_t                   level_d [7];
  row_t                   level_e [5];
  row_t                   level_f [4];
  row_t                   level_g [3];

  logic                   stage1_valid;
  logic [BANK_W-1:0]      stage1_bank;
  row_t                   stage1_rows [7];

  logic                   stage2_valid;
  logic [BANK_W-1:0]      stage2_bank;
  row_t                   stage2_sum;
  row_t                   stage2_carry;

  logic                   stage3_valid;
  logic [BANK_W-1:0]      stage3_bank;
  logic [HIGH_W-1:0]      stage3_sum;
  logic [HIGH_W-1:0]      stage3_carry;
  logic                   stage3_carry_in;

  logic                   stage4_valid;
  logic [BANK_W-1:0]      stage4_bank;
  logic [COUNT_W-1:0]     stage4_rank;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign mul_enable = issue | operand_valid | stage1_valid | stage2_valid | stage3_valid;

  pct_clock_gate u_mul_gate (
    .clk         (clk),
    .enable      (mul_enable),
    .test_enable (test_enable),
    .gated_clk   (mul_clk)
  );

  // ==========================================================================
  // Issue, one bank per cycle
  // ==========================================================================

  assign issue = start | issue_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      issue_bank   <= '0;
    end else if (issue) begin
      issue_active <= issue_bank != BANK_W'(BANKS - 1);
      issue_bank   <= (issue_bank == BANK_W'(BANKS - 1)) ? '0 : issue_bank + 1'b1;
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
      assert (!(start && issue_active));
    end
  end

  always_comb begin
    issue_count  = '0;
    issue_code   = '0;
    issue_median = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (issue_bank == BANK_W'(bank)) begin
        issue_count  = count[bank];
        issue_code   = code[bank];
        issue_median = median[bank];
      end
    end
  end

  // Factor: MEDIAN uses 2^38, codes of 2^39 and above act as 2^39.
  // A zero code is raised to 1, which still gives rank 1 for every count
  // below 2^39 and removes the zero product from the rank rule.
  always_comb begin
    if (issue_median) begin
      factor = PCT_W'(1) << (PCT_FRAC_W - 1);
    end else if (issue_code[PCT_W-1]) begin
      factor = PCT_W'(1) << PCT_FRAC_W;
    end else if (issue_code == '0) begin
      factor = PCT_W'(1);
    end else begin
      factor = issue_code;
    end
  end

  // ==========================================================================
  // Operand register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge mul_clk) begin
    operand_bank   <= issue_bank;
    operand_count  <= issue_count;
    operand_factor <= factor;
  end

  // ==========================================================================
  // Stage 1: partial products, 33 rows to 7
  // ==========================================================================

  // The all-ones row subtracts one, so the upper bits give ceil(P / 2^39) - 1,
  // which is the rank held as an index from zero.
  always_comb begin
    for (int bit_index = 0; bit_index < COUNT_W; bit_index++) begin
      partial[bit_index] = {PRODUCT_W{operand_count[bit_index]}} & (row_t'(operand_factor) << bit_index);
    end
    partial[COUNT_W] = '1;

    for (int i = 0; i < 11; i++) begin
      level_a[2*i]   = csa_sum(partial[3*i], partial[3*i+1], partial[3*i+2]);
      level_a[2*i+1] = csa_carry(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end

    for (int i = 0; i < 7; i++) begin
      level_b[2*i]   = csa_sum(level_a[3*i], level_a[3*i+1], level_a[3*i+2]);
      level_b[2*i+1] = csa_carry(level_a[3*i], level_a[3*i+1], level_a[3*i+2]);
    end
    level_b[14] = level_a[21];

    for (int i = 0; i < 5; i++) begin
      level_c[2*i]   = csa_sum(level_b[3*i], level_b[3*i+1], level_b[3*i+2]);
      level_c[2*i+1] = csa_carry(level_b[3*i], level_b[3*i+1], level_b[3*i+2]);
    end

    for (int i = 0; i < 3; i++) begin
      level_d[2*i]   = csa_sum(level_c[3*i], level_c[3*i+1], level_c[3*i+2]);
      level_d[2*i+1] = csa_carry(level_c[3*i], level_c[3*i+1], level_c[3*i+2]);
    end
    level_d[6] = level_c[9];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
    end
  end

  always_ff @(posedge mul_clk) begin
    stage1_bank <= operand_bank;
    for (int row = 0; row < 7; row++) begin
      stage1_rows[row] <= level_d[row];
    end
  end

  // ==========================================================================
  // Stage 2: 7 rows to sum and carry
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level_e[2*i]   = csa_sum(stage1_rows[3*i], stage1_rows[3*i+1], stage1_rows[3*i+2]);
      level_e[2*i+1] = csa_carry(stage1_rows[3*i], stage1_rows[3*i+1], stage1_rows[3*i+2]);
    end
    level_e[4] = stage1_rows[6];

    level_f[0] = csa_sum(level_e[0], level_e[1], level_e[2]);
    level_f[1] = csa_carry(level_e[0], level_e[1], level_e[2]);
    level_f[2] = level_e[3];
    level_f[3] = level_e[4];

    level_g[0] = csa_sum(level_f[0], level_f[1], level_f[2]);
    level_g[1] = csa_carry(level_f[0], level_f[1], level_f[2]);
    level_g[2] = level_f[3];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge mul_clk) begin
    stage2_bank  <= stage1_bank;
    stage2_sum   <= csa_sum(level_g[0], level_g[1], level_g[2]);
    stage2_carry <= csa_carry(level_g[0], level_g[1], level_g[2]);
  end

  // ==========================================================================
  // Stage 3: carry out of the fraction bits
  // ==========================================================================

  // Only the carry of the lower 39 bits is needed: a + b carries out exactly
  // when a > ~b.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge mul_clk) begin
    stage3_bank     <= stage2_bank;
    stage3_sum      <= stage2_sum[PRODUCT_W-1:PCT_FRAC_W];
    stage3_carry    <= stage2_carry[PRODUCT_W-1:PCT_FRAC_W];
    stage3_carry_in <= stage2_sum[PCT_FRAC_W-1:0] > ~stage2_carry[PCT_FRAC_W-1:0];
  end

  // ==========================================================================
  // Stage 4: final add
  // ==========================================================================

  // The three-operand add fills the cycle on its own, so the rank is
  // registered here and not behind the bank select of the group state.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge mul_clk) begin
    stage4_bank <= stage3_bank;
    stage4_rank <= stage3_sum + stage3_carry + COUNT_W'(stage3_carry_in);
  end

  assign rank_valid = stage4_valid;
  assign rank_bank  = stage4_bank;
  assign rank_value = stage4_rank;

  assign busy = issue | operand_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid;

endmodule
