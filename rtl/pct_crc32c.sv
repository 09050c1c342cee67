// ============================================================================
// pct_crc32c.sv : beat-parallel CRC-32C packet check
// ============================================================================

module pct_crc32c (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] beat,
  input  logic         entry_valid,
  input  logic         entry_first,
  input  logic         end_valid,
  output logic         verdict_valid,
  output logic         verdict_good
);

  // ==========================================================================
  // Matrices
  // ==========================================================================

  // Parallel form of "Design and Implementation of Parallel CRC for High
  // Speed Application", section 3: state' = F x state xor H x beat, for the
  // reflected polynomial with beat bit 0 entering first.
  localparam logic [31:0] POLY = 32'h82F6_3B78;

  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    logic [31:0] next;
    next = state >> 1;
    if (state[0]) begin
      next = next ^ POLY;
    end
    return next;
  endfunction

  function automatic logic [31:0] shift_beat(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < 256; step++) begin
      next = shift_zero(next);
    end
    return next;
  endfunction

  // Row k (bits 256k and up) holds the beat bits that feed state bit k
  function automatic logic [32*256-1:0] data_matrix();
    logic [32*256-1:0] matrix;
    logic [31:0]       column;
    matrix = '0;
    column = POLY;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      for (int row = 0; row < 32; row++) begin
        matrix[256*row + bit_index] = column[row];
      end
      column = shift_zero(column);
    end
    return matrix;
  endfunction

  // Row k (bits 32k and up) holds the state bits that feed state bit k
  function automatic logic [32*32-1:0] state_matrix();
    logic [32*32-1:0] matrix;
    logic [31:0]      column;
    matrix = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = shift_beat(32'd1 << bit_index);
      for (int row = 0; row < 32; row++) begin
        matrix[32*row + bit_index] = column[row];
      end
    end
    return matrix;
  endfunction

  // Flat vectors, because some simulators take no packed array parameters
  localparam logic [32*256-1:0] H_MATRIX  = data_matrix();
  localparam logic [32*32-1:0]  F_MATRIX  = state_matrix();
  localparam logic [31:0]       INIT_TERM = shift_beat(32'hFFFF_FFFF);

  logic [31:0] data_term;
  logic [31:0] data_term_q;
  logic        term_valid_q;
  logic        term_first_q;
  logic [31:0] state_term;
  logic [31:0] state_q;
  logic [31:0] expected_q;
  logic        check_q;

  // ==========================================================================
  // Data term, one stage ahead of the state loop
  // ==========================================================================

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      data_term[row] = ^(H_MATRIX[256*row +: 256] & beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_term_q  <= data_term;
    term_first_q <= entry_first;
  end

  // ==========================================================================
  // State loop
  // ==========================================================================

  // The first beat of a packet starts from all ones, so its state term is
  // the constant F x 0xFFFFFFFF.
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      state_term[row] = ^(F_MATRIX[32*row +: 32] & state_q);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      if (term_first_q) begin
        state_q <= INIT_TERM ^ data_term_q;
      end else begin
        state_q <= state_term ^ data_term_q;
      end
    end
  end

  // ==========================================================================
  // End beat compare
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_q       <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      check_q       <= end_valid;
      verdict_valid <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      expected_q <= beat[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (check_q) begin
      verdict_good <= ~state_q == expected_q;
    end
  end

endmodule
