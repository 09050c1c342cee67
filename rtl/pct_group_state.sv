// ============================================================================
// pct_group_state.sv : per-bank code, count, rank and prefix
// ============================================================================

module pct_group_state
  import pct_pkg::*;
(
  input  logic                          clk,

  input  logic                          cfg_valid,
  input  logic [BANK_W-1:0]             cfg_bank,
  input  logic [CFG_W-1:0]              cfg_data,
  input  logic                          batch_start,
  input  logic [BANKS-1:0]              count_enable,

  input  logic                          rank_valid,
  input  logic [BANK_W-1:0]             rank_bank,
  input  logic [COUNT_W-1:0]            rank_value,

  input  logic                          update_valid,
  input  logic [1:0]                    update_pass,
  input  logic [BANKS-1:0]              update_found,
  input  logic [BANKS-1:0][DIGIT_W-1:0] update_bucket,
  input  logic [BANKS-1:0][COUNT_W-1:0] update_index,

  output logic [BANKS-1:0][PCT_W-1:0]   code,
  output logic [BANKS-1:0]              median,
  output logic [BANKS-1:0][COUNT_W-1:0] count,
  output logic [BANKS-1:0][COUNT_W-1:0] rank_index,
  output logic [BANKS-1:0][KEY_W-1:0]   prefix,
  output logic [BANKS-1:0]              empty
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // Configuration
    always_ff @(posedge clk) begin
      if (cfg_valid && cfg_bank == BANK_W'(bank)) begin
        code[bank]   <= cfg_data[PCT_W-1:0];
        median[bank] <= cfg_data[PCT_W];
      end
    end

    // Row count and empty flag
    always_ff @(posedge clk) begin
      if (batch_start) begin
        count[bank] <= '0;
        empty[bank] <= 1'b1;
      end else if (count_enable[bank]) begin
        count[bank] <= count[bank] + 1'b1;
        empty[bank] <= 1'b0;
      end
    end

    // Rank index, from the multiplier and then from every scan
    always_ff @(posedge clk) begin
      if (rank_valid && rank_bank == BANK_W'(bank)) begin
        rank_index[bank] <= rank_value;
      end else if (update_valid && update_found[bank]) begin
        rank_index[bank] <= update_index[bank];
      end
    end

    // Prefix, one digit per pass from the top
    always_ff @(posedge clk) begin
      if (batch_start) begin
        prefix[bank] <= '0;
      end else if (update_valid && update_found[bank]) begin
        case (update_pass)
          2'd0:    prefix[bank][31:24] <= update_bucket[bank];
          2'd1:    prefix[bank][23:16] <= update_bucket[bank];
          2'd2:    prefix[bank][15:8]  <= update_bucket[bank];
          default: prefix[bank][7:0]   <= update_bucket[bank];
        endcase
      end
    end

  end

endmodule
