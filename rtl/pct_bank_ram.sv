// ============================================================================
// pct_bank_ram.sv : bank histogram memory wrapper
// ============================================================================

module pct_bank_ram
  import pct_pkg::*;
(
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [WORD_ADDR_W-1:0] read_word,
  output logic [WORD_W-1:0]      read_data,
  input  logic                   write_enable,
  input  logic [WORD_ADDR_W-1:0] write_word,
  input  logic [WORD_W-1:0]      write_data,
  input  logic [WORD_W-1:0]      write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_word),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_word),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
