// ============================================================================
// pct_intake.sv : prefix filter, digit select and bank decode
// ============================================================================

module pct_intake
  import pct_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          pin_valid,
  input  logic [BANK_W-1:0]             pin_bank,
  input  logic [KEY_W-1:0]              pin_key,
  input  logic [1:0]                    pass,
  input  logic [BANKS-1:0][KEY_W-1:0]   prefix,
  output logic [BANKS-1:0]              row_valid,
  output logic [DIGIT_W-1:0]            row_digit,
  output logic [BANKS-1:0]              count_enable
);

  logic [KEY_W-1:0]   prefix_mask;
  logic [DIGIT_W-1:0] digit;
  logic [BANKS-1:0]   row_hit;

  // Prefix mask and digit by pass
  always_comb begin
    case (pass)
      2'd0: begin
        prefix_mask = 32'h0000_0000;
        digit       = pin_key[31:24];
      end
      2'd1: begin
        prefix_mask = 32'hFF00_0000;
        digit       = pin_key[23:16];
      end
      2'd2: begin
        prefix_mask = 32'hFFFF_0000;
        digit       = pin_key[15:8];
      end
      default: begin
        prefix_mask = 32'hFFFF_FF00;
        digit       = pin_key[7:0];
      end
    endcase
  end

  // Bank decode and prefix compare
  // Every bank compares against its own prefix in parallel, so the bank
  // select does not sit in front of the 24-bit compare.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign row_hit[bank] = pin_valid
                         && pin_bank == BANK_W'(bank)
                         && ((pin_key ^ prefix[bank]) & prefix_mask) == '0;
  end

  // Intake register
  // The pass-1 count enable has a register per bank, because one shared
  // pass flag fanned out to every count incrementer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid    <= '0;
      count_enable <= '0;
    end else begin
      row_valid    <= row_hit;
      count_enable <= row_hit & {BANKS{pass == 2'd0}};
    end
  end

  always_ff @(posedge clk) begin
    row_digit <= digit;
  end

endmodule
