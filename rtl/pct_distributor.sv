// ============================================================================
// pct_distributor.sv : row distribution band, credits and in_ready
// ============================================================================

module pct_distributor
  import pct_pkg::*;
#(
  parameter int ENTRY_W = 5
)(
  input  logic                                clk,
  input  logic                                rst_n,
  output logic                                band_rst_n,
  input  logic                                dft_se,
  input  logic                                dft_tm,

  // Input stream
  output logic                                in_ready,
  input  logic                                open,
  input  logic                                busy,
  input  logic                                stop,

  // Decoder pin stage
  input  logic [3:0][CFG_W-1:0]               lane_field,
  input  logic [3:0]                          lane_live,
  input  logic [3:0]                          lane_drop,
  input  logic                                entry_valid,
  input  logic [ENTRY_W-1:0]                  entry_index,
  input  logic                                batch_start,

  // Sequencer
  input  logic [1:0]                          pass,
  input  logic                                seq_batch_start,
  input  logic                                seq_rank_start,
  input  logic                                seq_scan_start,
  input  logic                                seq_clear_start,
  output logic                                band_empty,
  output logic                                slices_idle,

  // Collector
  input  logic                                request,
  input  logic [SLICE_W-1:0]                  request_slice,
  input  logic [BANK_W-1:0]                   request_bank,
  output logic                                answer_valid,
  output logic [KEY_W:0]                      answer_data,
  output logic [31:0]                         dropped,

  // Slices
  output logic                                slice_rst_n,
  output logic [SLICES-1:0]                   row_valid,
  output logic [SLICES-1:0][BANK_W+KEY_W-1:0] row_data,
  input  logic [SLICES-1:0]                   row_ready,
  output logic [SLICES-1:0]                   cfg_valid,
  output logic [BANK_W-1:0]                   cfg_bank,
  output logic [SLICES-1:0][CFG_W-1:0]        cfg_data,
  output logic [1:0]                          ctl_pass,
  output logic                                ctl_batch_start,
  output logic                                ctl_rank_start,
  output logic                                ctl_scan_start,
  output logic                                ctl_clear_start,
  output logic [SLICES-1:0]                   res_req,
  output logic [SLICES-1:0][BANK_W-1:0]       res_bank,
  input  logic [SLICES-1:0]                   res_valid,
  input  logic [SLICES-1:0][KEY_W:0]          res_data,
  input  logic [SLICES-1:0]                   sta_idle
);

  localparam int COLUMNS    = SLICES / 2;
  localparam int SLOT_W     = 4;
  localparam int CAPACITY   = (1 << SLOT_W) + 1;
  localparam int ROOM_LIMIT = CAPACITY - 8;

  logic                         pin_rst_n;
  logic                         reset_n;
  logic                         test_enable;

  logic [1:0]                   cfg_half;

  logic [SLICES-1:0][3:0]       beat_match;
  logic [SLICES-1:0][2:0]       beat_rows;
  logic [SLICES-1:0]            room;
  logic                         ready_hold;
  logic                         ready_stop;
  logic [SLICES-1:0]            owed;

  logic [2:0]                   drop_rows;
  logic [2:0]                   drop_rows_q;
  logic [32:0]                  dropped_sum;

  logic [3:0][CFG_W-1:0]        band_lane;
  logic [SLICES-1:0][3:0]       band_match;
  logic [SLICES-1:0][2:0]       band_rows;
  logic [1:0]                   band_cfg_valid;
  logic [SLICES-1:0]            band_request;
  logic [BANK_W-1:0]            band_request_bank;
  logic [SLICES-1:0]            station_pop;
  logic [SLICES-1:0]            pop_return;
  logic [SLICES-1:0]            idle_return;
  logic [SLICES-1:0][KEY_W+1:0] chain_in;
  logic [SLICES-1:0][KEY_W+1:0] chain_out;
  logic [3:0][KEY_W-1:0]        station_key;
  logic [3:0][BANK_W-1:0]       station_bank;

  // ==========================================================================
  // Reset, first and third stages
  // ==========================================================================

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    reset_n <= band_rst_n;
  end

  assign slice_rst_n = band_rst_n;
  assign test_enable = dft_se | dft_tm;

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

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Each slice has a thermometer count of the rows sent towards it that its
  // station has not yet been seen to pass on. Rows are counted when they
  // leave the pin stage and pops come back one edge late, so the count never
  // falls below the rows really held by the repeater and the queue.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    logic [3:0]          match;
    logic [4:1]          at_least;
    logic [2:0]          rows;
    logic [CAPACITY-1:0] owed_rows;
    logic [CAPACITY-1:0] drained;
    logic [CAPACITY+3:0] sum;

    for (genvar lane = 0; lane < 4; lane++) begin : g_match
      assign match[lane] = lane_live[lane] && lane_field[lane][KEY_W +: SLICE_W] == SLICE_W'(slice);
    end

    assign at_least[1] = |match;
    assign at_least[2] = (match[0] & match[1])
                       | (match[0] & match[2])
                       | (match[0] & match[3])
                       | (match[1] & match[2])
                       | (match[1] & match[3])
                       | (match[2] & match[3]);
    assign at_least[3] = (match[0] & match[1] & match[2])
                       | (match[0] & match[1] & match[3])
                       | (match[0] & match[2] & match[3])
                       | (match[1] & match[2] & match[3]);
    assign at_least[4] = &match;
    assign rows        = 3'(at_least[1]) + 3'(at_least[2]) + 3'(at_least[3]) + 3'(at_least[4]);

    // Pop first, then add the pin-stage rows as a shift of the thermometer
    assign drained = pop_return[slice] ? owed_rows >> 1 : owed_rows;
    assign sum     = {drained, 4'b1111} >> (3'd4 - rows);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed_rows <= '0;
      end else begin
        owed_rows <= sum[CAPACITY-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n && assert_armed) begin
        assert (sum[CAPACITY+3:CAPACITY] == '0);
        assert (!(pop_return[slice] && !owed_rows[0]));
      end
    end

    // Room is judged on the count before the pin-stage beat, that beat's own
    // rows, and four rows each for the beat at the pins and the next one.
    assign room[slice] = !owed_rows[ROOM_LIMIT]
                      && !(at_least[1] && owed_rows[ROOM_LIMIT-1])
                      && !(at_least[2] && owed_rows[ROOM_LIMIT-2])
                      && !(at_least[3] && owed_rows[ROOM_LIMIT-3])
                      && !(at_least[4] && owed_rows[ROOM_LIMIT-4]);

    assign owed[slice]       = owed_rows[0];
    assign beat_match[slice] = match;
    assign beat_rows[slice]  = rows;
  end

  // ==========================================================================
  // in_ready
  // ==========================================================================

  // Cleared from the first reset stage, one stage ahead of the logic behind it.
  // The terms from the pins (stop) and from the band (room) are registered
  // apart and joined by one gate, so the beat type at the pins meets only its
  // own decode before a flop.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      ready_hold <= 1'b0;
      ready_stop <= 1'b0;
    end else begin
      ready_hold <= open && !busy && &room;
      ready_stop <= stop;
    end
  end

  assign in_ready = ready_hold && !ready_stop;

  // ==========================================================================
  // Band empty
  // ==========================================================================

  // Pin stage, repeater and every queue, judged on registered counts
  assign band_empty  = owed == '0 && lane_live == '0;
  assign slices_idle = &idle_return;

  // ==========================================================================
  // Rows out of range, pass 1
  // ==========================================================================

  assign drop_rows = 3'(lane_drop[0]) + 3'(lane_drop[1]) + 3'(lane_drop[2]) + 3'(lane_drop[3]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_rows_q <= '0;
    end else begin
      drop_rows_q <= drop_rows;
    end
  end

  assign dropped_sum = 33'(dropped) + 33'(drop_rows_q);

  always_ff @(posedge clk) begin
    if (!reset_n || batch_start) begin
      dropped <= '0;
    end else if (drop_rows_q != '0) begin
      dropped <= dropped_sum[32] ? '1 : dropped_sum[31:0];
    end
  end

  // ==========================================================================
  // Band repeater
  // ==========================================================================

  // Entry beat j carries groups 4j to 4j+3: slices 0 to 3 on even beats and
  // 4 to 7 on odd beats, all of bank j/2.
  assign cfg_half[0] = entry_valid && !entry_index[0];
  assign cfg_half[1] = entry_valid && entry_index[0];

  pct_repeater u_repeater (
    .clk              (clk),
    .pin_rst_n        (pin_rst_n),
    .band_rst_n       (band_rst_n),
    .lane_in          (lane_field),
    .match_in         (beat_match),
    .rows_in          (beat_rows),
    .cfg_valid_in     (cfg_half),
    .cfg_bank_in      (BANK_W'(entry_index >> 1)),
    .lane_out         (band_lane),
    .match_out        (band_match),
    .rows_out         (band_rows),
    .cfg_valid_out    (band_cfg_valid),
    .cfg_bank_out     (cfg_bank),
    .pass_in          (pass),
    .batch_start_in   (seq_batch_start),
    .rank_start_in    (seq_rank_start),
    .scan_start_in    (seq_scan_start),
    .clear_start_in   (seq_clear_start),
    .pass_out         (ctl_pass),
    .batch_start_out  (ctl_batch_start),
    .rank_start_out   (ctl_rank_start),
    .scan_start_out   (ctl_scan_start),
    .clear_start_out  (ctl_clear_start),
    .request_in       (request),
    .request_slice_in (request_slice),
    .request_bank_in  (request_bank),
    .request_out      (band_request),
    .request_bank_out (band_request_bank),
    .pop_in           (station_pop),
    .idle_in          (sta_idle),
    .pop_out          (pop_return),
    .idle_out         (idle_return)
  );

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_valid[slice] = band_cfg_valid[slice / 4];
      cfg_data[slice]  = band_lane[slice % 4];
    end
  end

  // ==========================================================================
  // Stations
  // ==========================================================================

  // The result chain runs east to west through each column, lower station
  // first, and reaches the collector through station 0.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (column == COLUMNS - 1) begin
        chain_in[column + COLUMNS] = '0;
      end else begin
        chain_in[column + COLUMNS] = chain_out[column + 1];
      end
      chain_in[column] = chain_out[column + COLUMNS];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign station_key[lane]  = band_lane[lane][KEY_W-1:0];
    assign station_bank[lane] = band_lane[lane][KEY_W+SLICE_W +: BANK_W];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_station
    pct_station #(
      .SLICE  (slice),
      .SLOT_W (SLOT_W)
    ) u_station (
      .clk                (clk),
      .band_rst_n         (band_rst_n),
      .test_enable        (test_enable),
      .lane_key           (station_key),
      .lane_bank          (station_bank),
      .lane_match         (band_match[slice]),
      .arrivals           (band_rows[slice]),
      .row_valid          (row_valid[slice]),
      .row_data           (row_data[slice]),
      .row_ready          (row_ready[slice]),
      .pop                (station_pop[slice]),
      .request            (band_request[slice]),
      .request_bank       (band_request_bank),
      .slice_request      (res_req[slice]),
      .slice_request_bank (res_bank[slice]),
      .answer_valid       (res_valid[slice]),
      .answer_data        (res_data[slice]),
      .chain_in           (chain_in[slice]),
      .chain_out          (chain_out[slice])
    );
  end

  assign answer_valid = chain_out[0][KEY_W+1];
  assign answer_data  = chain_out[0][KEY_W:0];

endmodule
