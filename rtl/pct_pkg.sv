// ============================================================================
// pct_pkg.sv : Ashwell-PCT sizes and encodings
// ============================================================================

package pct_pkg;

  // Sizing
  localparam int BANKS       = 7;
  localparam int SLICES      = 8;
  localparam int GROUPS      = SLICES * BANKS;
  localparam int GROUP_W     = 7;
  localparam int BANK_W      = 4;
  localparam int SLICE_W     = 3;
  localparam int KEY_W       = 32;
  localparam int DIGIT_W     = 8;
  localparam int PASSES      = 4;
  localparam int WORDS       = 128;
  localparam int WORD_ADDR_W = 7;
  localparam int WORD_W      = 64;
  localparam int COUNT_W     = 32;

  // Percentile code: value = code / 2^39, 1.0 = 2^39
  localparam int PCT_FRAC_W  = 39;
  localparam int PCT_W       = 40;
  localparam int CFG_W       = PCT_W + 1;

  // Beat types (in_data[255:248])
  localparam logic [7:0] BEAT_ROWS      = 8'h01;
  localparam logic [7:0] BEAT_PASS_END  = 8'h02;
  localparam logic [7:0] BEAT_CFG_ENTRY = 8'h10;
  localparam logic [7:0] BEAT_CFG_END   = 8'h11;

  // Record kinds (res_data[63:60])
  localparam logic [3:0] REC_RESULT    = 4'h1;
  localparam logic [3:0] REC_EMPTY     = 4'h2;
  localparam logic [3:0] REC_BATCH_END = 4'h3;
  localparam logic [3:0] REC_ERROR     = 4'hE;

  // Error codes
  localparam logic [7:0] ERR_CRC      = 8'h01;
  localparam logic [7:0] ERR_LENGTH   = 8'h02;
  localparam logic [7:0] ERR_SEQUENCE = 8'h03;
  localparam logic [7:0] ERR_TYPE     = 8'h04;

  // Function
  localparam logic FUNC_PERCENTILE = 1'b0;
  localparam logic FUNC_MEDIAN     = 1'b1;

  // Scan chains
  localparam int SLICE_CHAINS  = 4;
  localparam int TOP_CHAINS    = 4;
  localparam int ENGINE_CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS;

endpackage
