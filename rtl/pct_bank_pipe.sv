// ============================================================================
// pct_bank_pipe.sv : bank read-increment-write pipeline
// ============================================================================

module pct_bank_pipe
  import pct_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic                   row_valid,
  input  logic [DIGIT_W-1:0]     row_digit,
  input  logic                   sweep_valid,
  input  logic                   sweep_read,
  input  logic [WORD_ADDR_W-1:0] sweep_word,
  output logic [WORD_W-1:0]      read_data,
  output logic                   row_write,
  output logic                   busy
);

  localparam int HALF_W = WORD_W / 2;

  logic                   pipe_clk;
  logic                   pipe_enable;

  logic                   request_read;
  logic [WORD_ADDR_W-1:0] request_word;

  logic                   read_increment;
  logic                   read_zero;
  logic [WORD_ADDR_W-1:0] read_word;
  logic                   read_half;
  logic                   match_forward1;
  logic                   match_forward2;

  logic                   data_increment;
  logic                   data_zero;
  logic [WORD_ADDR_W-1:0] data_word;
  logic                   data_half;
  logic                   take_forward1;
  logic                   take_forward2;
  logic                   take_memory;
  logic [WORD_W-1:0]      ram_data;
  logic [WORD_W-1:0]      memory_data;

  logic [WORD_W-1:0]      base_word;
  logic [HALF_W-1:0]      base_count;
  logic [HALF_W-1:0]      next_count;
  logic [WORD_W-1:0]      write_data;
  logic [WORD_W-1:0]      write_mask;
  logic                   write_enable;

  logic                   forward1_valid;
  logic [WORD_ADDR_W-1:0] forward1_word;
  logic [WORD_W-1:0]      forward1_data;
  logic [WORD_W-1:0]      forward2_data;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign pipe_enable = row_valid | sweep_valid | read_increment | read_zero | data_increment | data_zero | forward1_valid;

  pct_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // ==========================================================================
  // Read request
  // ==========================================================================

  assign request_read = row_valid | (sweep_valid & sweep_read);
  assign request_word = sweep_valid ? sweep_word : row_digit[DIGIT_W-1:1];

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
      assert (!(row_valid && sweep_valid));
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_increment <= 1'b0;
      read_zero      <= 1'b0;
    end else begin
      read_increment <= row_valid;
      read_zero      <= sweep_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_word <= request_word;
    read_half <= row_digit[0];
  end

  // Forward selects, decided one stage early
  assign match_forward1 = read_increment & data_increment & (read_word == data_word);
  assign match_forward2 = read_increment & forward1_valid & (read_word == forward1_word);

  // ==========================================================================
  // Data stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_increment <= 1'b0;
      data_zero      <= 1'b0;
    end else begin
      data_increment <= read_increment;
      data_zero      <= read_zero;
    end
  end

  always_ff @(posedge pipe_clk) begin
    data_word     <= read_word;
    data_half     <= read_half;
    take_forward1 <= match_forward1;
    take_forward2 <= match_forward2 & ~match_forward1;
    take_memory   <= read_increment & ~match_forward1 & ~match_forward2;
    memory_data   <= ram_data;
  end

  // ==========================================================================
  // Increment and write
  // ==========================================================================

  // A sweep clears every take flag and the carry-in, so the same path writes zero.
  assign base_word = ({WORD_W{take_forward1}} & forward1_data)
                   | ({WORD_W{take_forward2}} & forward2_data)
                   | ({WORD_W{take_memory}} & memory_data);

  assign base_count = data_half ? base_word[WORD_W-1:HALF_W] : base_word[HALF_W-1:0];
  assign next_count = base_count + HALF_W'(data_increment);

  assign write_data   = data_half ? {next_count, base_word[HALF_W-1:0]} : {base_word[WORD_W-1:HALF_W], next_count};
  assign write_mask   = {{HALF_W{data_half | data_zero}}, {HALF_W{~data_half | data_zero}}};
  assign write_enable = data_increment | data_zero;

  pct_bank_ram u_ram (
    .clk          (clk),
    .read_enable  (request_read),
    .read_word    (request_word),
    .read_data    (ram_data),
    .write_enable (write_enable),
    .write_word   (data_word),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // ==========================================================================
  // Forward registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward1_valid <= 1'b0;
    end else begin
      forward1_valid <= data_increment;
    end
  end

  always_ff @(posedge pipe_clk) begin
    forward1_word <= data_word;
    forward1_data <= write_data;
    forward2_data <= forward1_data;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign read_data = memory_data;
  assign row_write = data_increment;
  assign busy      = read_increment | read_zero | data_increment | data_zero;

endmodule
