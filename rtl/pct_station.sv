// ============================================================================
// pct_station.sv : band station beside one slice row port
// ============================================================================

module pct_station
  import pct_pkg::*;
#(
  parameter int SLICE  = 0,
  parameter int SLOT_W = 4
)(
  input  logic                    clk,
  input  logic                    band_rst_n,
  input  logic                    test_enable,

  input  logic [3:0][KEY_W-1:0]   lane_key,
  input  logic [3:0][BANK_W-1:0]  lane_bank,
  input  logic [3:0]              lane_match,
  input  logic [2:0]              arrivals,

  output logic                    row_valid,
  output logic [BANK_W+KEY_W-1:0] row_data,
  input  logic                    row_ready,
  output logic                    pop,

  input  logic                    request,
  input  logic [BANK_W-1:0]       request_bank,
  output logic                    slice_request,
  output logic [BANK_W-1:0]       slice_request_bank,

  input  logic                    answer_valid,
  input  logic [KEY_W:0]          answer_data,
  input  logic [KEY_W+1:0]        chain_in,
  output logic [KEY_W+1:0]        chain_out
);

  localparam int ROW_W    = BANK_W + KEY_W;
  localparam int COLUMNS  = SLICES / 2;
  localparam int POSITION = SLICE % COLUMNS;
  localparam int DELAY    = COLUMNS - 1 - POSITION;
  localparam int DEPTH    = 1 << SLOT_W;
  localparam int LINES    = DEPTH / 4;
  localparam int STORED_W = SLOT_W + 1;

  logic                   reset_n;

  logic [3:0][ROW_W-1:0]  lane_row;
  logic [3:0][1:0]        lane_offset;
  logic [ROW_W-1:0]       first_row;

  logic [SLOT_W-1:0]      write_slot;
  logic [SLOT_W-1:0]      read_slot;
  logic [3:0][1:0]        way_rank;
  logic [3:0]             way_write;
  logic [3:0][SLOT_W-3:0] way_line;
  logic [3:0][ROW_W-1:0]  way_row;
  logic [LINES-1:0][3:0]  entry_clk;
  logic [DEPTH*ROW_W-1:0] storage;
  logic [ROW_W-1:0]       stored_row;
  logic [STORED_W-1:0]    stored_count;
  logic [STORED_W-1:0]    stored_count_next;
  logic                   stored;

  logic                   head_free;
  logic                   advance;

  logic [KEY_W+1:0]       answer;

  // ==========================================================================
  // Reset, third stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset_n <= band_rst_n;
  end

  // ==========================================================================
  // Lanes for this slice
  // ==========================================================================

  // The lane match and the row count of this slice arrive decoded from the
  // repeater, which keeps the decode out of the entry clock-gate enables.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_row[lane] = {lane_bank[lane], lane_key[lane]};
    end
  end

  assign lane_offset[0] = 2'd0;
  assign lane_offset[1] = 2'(lane_match[0]);
  assign lane_offset[2] = 2'(lane_match[0]) + 2'(lane_match[1]);
  assign lane_offset[3] = 2'(lane_match[0]) + 2'(lane_match[1]) + 2'(lane_match[2]);

  always_comb begin
    first_row = lane_row[3];
    for (int lane = 2; lane >= 0; lane--) begin
      if (lane_match[lane]) begin
        first_row = lane_row[lane];
      end
    end
  end

  // ==========================================================================
  // Queue storage
  // ==========================================================================

  // Slot s sits in way s % 4, so the rows of one beat always land in
  // different ways and each way needs one lane select, not each entry.
  // Every matching lane is written, the first one too. When the queue was
  // empty the head register takes that first lane at the same edge and the
  // read slot steps over it, so the write side never depends on row_ready.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_rank[way]  = 2'(way) - write_slot[1:0];
      way_write[way] = 3'(way_rank[way]) < arrivals;
      way_line[way]  = (SLOT_W-2)'((write_slot + SLOT_W'(way_rank[way])) >> 2);
      way_row[way]   = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_match[lane] && lane_offset[lane] == way_rank[way]) begin
          way_row[way] = way_row[way] | lane_row[lane];
        end
      end
    end
  end

  // One clock gate per entry stands in for an enable mux on every bit
  for (genvar line = 0; line < LINES; line++) begin : g_line
    for (genvar way = 0; way < 4; way++) begin : g_way
      pct_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (way_write[way] && way_line[way] == (SLOT_W-2)'(line)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[line][way])
      );

      logic [ROW_W-1:0] entry_row;

      always_ff @(posedge entry_clk[line][way]) begin
        entry_row <= way_row[way];
      end

      assign storage[ROW_W*(4*line + way) +: ROW_W] = entry_row;
    end
  end

  assign stored_row = storage[ROW_W*read_slot +: ROW_W];

  // ==========================================================================
  // Pointers and head register
  // ==========================================================================

  assign head_free = !row_valid || row_ready;
  assign pop       = row_valid && row_ready;
  assign advance   = head_free && (stored || lane_match != '0);

  assign stored_count_next = stored_count + STORED_W'(arrivals) - STORED_W'(advance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot   <= '0;
      read_slot    <= '0;
      stored_count <= '0;
      stored       <= 1'b0;
      row_valid    <= 1'b0;
    end else begin
      write_slot   <= write_slot + SLOT_W'(arrivals);
      read_slot    <= read_slot + SLOT_W'(advance);
      stored_count <= stored_count_next;
      stored       <= stored_count_next != '0;
      row_valid    <= !head_free || advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_data <= stored ? stored_row : first_row;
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

  // The credits at the west end keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (reset_n && assert_armed) begin
      assert (stored_count + STORED_W'(arrivals) <= STORED_W'(DEPTH) + STORED_W'(advance));
    end
  end

  // ==========================================================================
  // Result request, delayed to equalize the round trip
  // ==========================================================================

  // A request waits one stage for every column between this slice and the
  // east end, and its answer then travels the same number of chain stages
  // back, so every slice answers the collector after the same latency.
  if (DELAY == 0) begin : g_direct
    assign slice_request      = request;
    assign slice_request_bank = request_bank;
  end else begin : g_delay
    logic [DELAY-1:0]             request_delay;
    logic [DELAY-1:0][BANK_W-1:0] bank_delay;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_delay <= '0;
      end else begin
        request_delay <= DELAY'({request_delay, request});
      end
    end

    always_ff @(posedge clk) begin
      bank_delay <= (DELAY*BANK_W)'({bank_delay, request_bank});
    end

    assign slice_request      = request_delay[DELAY-1];
    assign slice_request_bank = bank_delay[DELAY-1];
  end

  // ==========================================================================
  // Result chain
  // ==========================================================================

  assign answer = answer_valid ? {1'b1, answer_data} : '0;

  // Upper stations hold the chain register of their column, and the lower
  // station of a column only merges its answer on the way to it. Column 0
  // needs no register because the collector record queue is next to it.
  if (SLICE < COLUMNS && POSITION != 0) begin : g_chain_register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        chain_out <= '0;
      end else begin
        chain_out <= chain_in | answer;
      end
    end
  end else begin : g_chain_merge
    assign chain_out = chain_in | answer;
  end

endmodule
