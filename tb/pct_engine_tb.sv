// ============================================================================
// pct_engine_tb.sv : engine self-checking testbench
// ============================================================================

module pct_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pct_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [39:0] CODE_ONE      = 40'h80_0000_0000;
  localparam logic [39:0] CODE_HALF     = 40'h40_0000_0000;
  localparam int          ENTRY_BEATS   = GROUPS / 4;
  localparam int          GROUP_LIMIT   = 1 << GROUP_W;
  localparam int          RESET_EDGES   = 4;
  localparam int          WORKLOAD_ROWS = 2048;
  localparam int          ERROR_LIMIT   = 10;
  localparam int          QUIET_CYCLES  = 24;
  localparam int          DRAIN_LIMIT   = 60000;

  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_CONFIG = 1;
  localparam int PHASE_ROWS   = 2;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_LOW     = 3;

  // ==========================================================================
  // Engine under test
  // ==========================================================================

  logic                     clk       = 1'b0;
  logic                     rst_n;
  logic                     in_valid;
  logic                     in_ready;
  logic [255:0]             in_data;
  logic                     res_valid;
  logic                     res_ready;
  logic [63:0]              res_data;
  logic                     dft_se    = 1'b0;
  logic                     dft_tm    = 1'b0;
  logic [ENGINE_CHAINS-1:0] dft_si    = '0;
  logic [ENGINE_CHAINS-1:0] dft_so;

  pct_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .dft_se    (dft_se),
    .dft_tm    (dft_tm),
    .dft_si    (dft_si),
    .dft_so    (dft_so)
  );

  // Test control hold
  // The flow constraints give every change of dft_se and dft_tm ten cycles
  // (a multicycle path), so each value must be held at least that long.
  localparam int TEST_CONTROL_HOLD = 10;

  int         test_control_age  = TEST_CONTROL_HOLD;
  logic [1:0] test_control_last = 2'b00;

  always @(posedge clk) begin
    if ({dft_se, dft_tm} !== test_control_last) begin
      if (test_control_age < TEST_CONTROL_HOLD)
        $fatal(1, "dft_se or dft_tm changed %0d cycles after its last change", test_control_age);
      test_control_age = 0;
    end else if (test_control_age < TEST_CONTROL_HOLD) begin
      test_control_age++;
    end
    test_control_last = {dft_se, dft_tm};
  end

  // A pulse on dft_se shorter than the hold, for the check's own test
  initial begin
    if ($test$plusargs("test_control_pulse")) begin
      repeat (20) @(negedge clk);
      dft_se = 1'b1;
      repeat (3) @(negedge clk);
      dft_se = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state: reference model, stimulus and stream checks
  // ==========================================================================

  // Kept in a class so that Verilator compiles each method once instead of
  // inlining the model into every call site of the test sequences.
  class bench_state;

    // Run
    string        test_name           = "workload";
    longint       cycle               = 0;
    longint       cycle_limit         = 200000;
    int           error_count         = 0;
    bit           stop                = 0;

    // Random numbers
    logic [63:0]  random_state        = 64'h9E37_79B9_7F4A_7C15;

    // Reference model
    int           model_phase         = PHASE_IDLE;
    int           model_entries       = 0;
    logic [31:0]  model_crc           = '1;
    int           model_pass          = 0;
    logic [31:0]  model_dropped       = 0;
    logic [39:0]  model_code          [GROUPS];
    logic         model_median        [GROUPS];
    // Sized by the whole group field, not by GROUPS. Verilator 5.046 applies
    // push_back on an element of a queue array whose size is not a power of two
    // to a temporary and then overwrites the element, so at 56 groups the lists
    // lost their keys.
    logic [31:0]  model_keys          [GROUP_LIMIT][$];
    logic [63:0]  expected            [$];
    longint       model_started       = 0;
    longint       batch_starts        [$];
    string        error_trace         = "";
    bit           abort_pending       = 0;
    int           batches_done        = 0;

    // Input stream source
    logic [255:0] drive_beats         [$];
    int unsigned  drive_gaps          [$];
    logic [255:0] staged_beats        [$];
    bit           staging             = 0;
    bit           drop_on_reset       = 1;
    int           gap_percent         = 0;
    int           gap_max             = 1;
    int           fill_percent        = 100;
    bit           shuffle_passes      = 0;

    // Result stream sink
    int           ready_mode          = READY_ALWAYS;
    int           ready_percent       = 100;
    logic [31:0]  ready_pattern       = '1;
    int           ready_length        = 1;
    int           ready_index         = 0;

    // Batch being planned
    logic [39:0]  plan_code           [GROUPS];
    logic         plan_median         [GROUPS];
    logic [31:0]  plan_keys           [$];
    logic [6:0]   plan_groups         [$];

    // Port history
    int           reset_countdown     = RESET_EDGES - 1;
    int           reset_low_edges     = 0;
    int           reset_age           = 0;
    bit           clear_pending       = 1;
    bit           reset_done          = 0;
    longint       release_cycle       = 0;
    int           low_run_since_abort = 0;
    longint       accepted_beats      = 0;
    longint       accepted_records    = 0;
    longint       last_batch_cycles   = 0;
    logic         previous_rst_n      = 1'b0;
    bit           previous_rows_fire  = 0;
    bit           watch_rows_ready    = 0;
    int           rows_ready_drops    = 0;
    logic         previous_valid      = 1'b0;
    logic         previous_ready      = 1'b0;
    logic [63:0]  previous_data       = '0;
    logic [65:0]  start_outputs       = '0;

    // Reset window, R + 2 to E + 3
    bit           traffic_in_reset    = 0;
    int           window_edges        = 0;
    int           window_offers       = 0;
    int           window_readies      = 0;
    int           windows_checked     = 0;

    // Next values for the engine inputs
    logic         next_rst_n          = 1'b0;
    logic         next_in_valid       = 1'b0;
    logic [255:0] next_in_data        = '0;
    logic         next_res_ready      = 1'b0;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // Own generator, so that a run repeats exactly whatever the simulator seeds.
    function void reseed(int unsigned value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ {value, ~value};
      if (random_state == 0) random_state = 64'd1;
    endfunction

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int unsigned random_below(int unsigned limit);
      return random32() % limit;
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [255:0] random_beat();
      logic [255:0] beat;
      for (int word = 0; word < 8; word++) beat[32*word +: 32] = random32();
      return beat;
    endfunction

    // ------------------------------------------------------------------------
    // Records, CRC and rank arithmetic
    // ------------------------------------------------------------------------

    function logic [63:0] result_record(int group, logic [31:0] key, logic median);
      return {REC_RESULT, 19'd0, median, 1'b0, 7'(group), key};
    endfunction

    function logic [63:0] empty_record(int group, logic median);
      return {REC_EMPTY, 19'd0, median, 1'b0, 7'(group), 32'd0};
    endfunction

    function logic [63:0] batch_end_record(logic [31:0] dropped);
      return {REC_BATCH_END, 20'd0, 1'b0, 7'(GROUPS - 1), dropped};
    endfunction

    function logic [63:0] error_record(logic [7:0] code, int phase);
      return {REC_ERROR, 44'd0, 8'(phase), code};
    endfunction

    function string describe(logic [63:0] record);
      string text;
      case (record[63:60])
        REC_RESULT:    text = $sformatf("RESULT group %0d key %08h function %0d", record[38:32], record[31:0], record[40]);
        REC_EMPTY:     text = $sformatf("EMPTY group %0d function %0d", record[38:32], record[40]);
        REC_BATCH_END: text = $sformatf("BATCH_END dropped %0d", record[31:0]);
        REC_ERROR:     text = $sformatf("ERROR code %0d phase %0d", record[7:0], record[15:8]);
        default:       text = "unknown kind";
      endcase
      return $sformatf("%s (%016h)", text, record);
    endfunction

    function logic [31:0] crc32c_bits(logic [31:0] state, logic [255:0] data, int bits);
      for (int index = 0; index < bits; index++) begin
        if (state[0] ^ data[index]) state = (state >> 1) ^ 32'h82F6_3B78;
        else state = state >> 1;
      end
      return state;
    endfunction

    function int unsigned expected_rank(int unsigned n, logic [39:0] code, logic median);
      logic [39:0] effective;
      logic [79:0] product;
      logic [79:0] rank;
      effective = median ? CODE_HALF : (code > CODE_ONE ? CODE_ONE : code);
      product = 80'(n) * 80'(effective);
      rank = (product + 80'(CODE_ONE) - 80'd1) >> PCT_FRAC_W;
      if (rank == 0) rank = 1;
      if (rank > 80'(n)) rank = 80'(n);
      return rank[31:0];
    endfunction

    // Host encoding: truncate p x 2^39.
    function logic [39:0] code_from_hundredths(int unsigned hundredths);
      logic [63:0] wide;
      wide = (64'(hundredths) << PCT_FRAC_W) / 64'd100;
      return wide[39:0];
    endfunction

    function int unsigned rank_from_hundredths(int unsigned n, int unsigned hundredths);
      longint unsigned rank;
      rank = (longint'(n) * hundredths + 99) / 100;
      if (rank == 0) rank = 1;
      if (rank > n) rank = n;
      return int'(rank);
    endfunction

    function logic [39:0] code_for_rank(int unsigned rank, int unsigned n);
      logic [63:0] wide;
      wide = (64'(rank) << PCT_FRAC_W) / 64'(n);
      return wide[39:0];
    endfunction

    function void report_error(string message);
      error_count++;
      $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
      if (error_count >= ERROR_LIMIT) stop = 1;
    endfunction

    function void self_test();
      logic [255:0] text;
      logic [31:0]  crc;
      int unsigned  sizes [6] = '{1, 7, 10, 20, 99, 1000003};
      text = '0;
      text[71:0] = {"9", "8", "7", "6", "5", "4", "3", "2", "1"};
      crc = ~crc32c_bits('1, text, 72);
      if (crc != 32'hE306_9283) report_error($sformatf("bench CRC-32C of 123456789 is %08h", crc));
      for (int hundredths = 0; hundredths <= 100; hundredths++)
        foreach (sizes[index])
          if (expected_rank(sizes[index], code_from_hundredths(hundredths), 1'b0) != rank_from_hundredths(sizes[index], hundredths))
            report_error($sformatf("bench rank arithmetic at p = %0d/100, n = %0d", hundredths, sizes[index]));
      if (expected_rank(10, code_from_hundredths(10) + 1, 1'b0) != 2 || expected_rank(20, code_from_hundredths(5) + 1, 1'b0) != 2)
        report_error("bench rank arithmetic: a rounded-up code must select rank 2");

      // Key lists, one push per group
      for (int group = 0; group < GROUPS; group++) model_keys[group].push_back(32'(group));
      for (int group = 0; group < GROUPS; group++) begin
        if (model_keys[group].size() != 1 || model_keys[group][0] != 32'(group))
          report_error($sformatf("bench key list of group %0d holds %0d keys after one push", group, model_keys[group].size()));
        model_keys[group].delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reference model, fed with every accepted beat
    // ------------------------------------------------------------------------

    function void model_reset();
      model_phase = PHASE_IDLE;
      model_entries = 0;
      model_pass = 0;
    endfunction

    function void model_error(logic [7:0] code);
      expected.push_back(error_record(code, model_phase));
      error_trace = {error_trace, $sformatf("%0d.%0d ", code, model_phase)};
      if (model_phase == PHASE_ROWS) begin
        abort_pending = 1;
        low_run_since_abort = 0;
      end
      model_phase = PHASE_IDLE;
    endfunction

    function void model_take_entry(logic [255:0] beat);
      for (int lane = 0; lane < 4; lane++) begin
        model_code[4*model_entries + lane] = beat[64*lane +: 40];
        model_median[4*model_entries + lane] = beat[64*lane + 40];
      end
      model_crc = crc32c_bits(model_crc, beat, 256);
      model_entries++;
    endfunction

    function void model_count_rows(logic [255:0] beat);
      int group;
      if (model_pass != 1) return;
      for (int lane = 0; lane < 4; lane++) begin
        if (!beat[64*lane + 39]) continue;
        group = int'(beat[64*lane + 32 +: 7]);
        if (group >= GROUPS) begin
          if (model_dropped != '1) model_dropped++;
        end else begin
          model_keys[group].push_back(beat[64*lane +: 32]);
        end
      end
    endfunction

    function void model_results();
      logic [31:0] sorted [$];
      int unsigned rank;
      for (int group = 0; group < GROUPS; group++) begin
        if (model_keys[group].size() == 0) begin
          expected.push_back(empty_record(group, model_median[group]));
        end else begin
          sorted = model_keys[group];
          sorted.sort();
          rank = expected_rank(sorted.size(), model_code[group], model_median[group]);
          expected.push_back(result_record(group, sorted[rank - 1], model_median[group]));
        end
      end
      expected.push_back(batch_end_record(model_dropped));
      batch_starts.push_back(model_started);
      batches_done++;
    endfunction

    function void model_accept(logic [255:0] beat);
      logic [7:0] beat_type;
      beat_type = beat[255:248];
      case (model_phase)
        PHASE_IDLE: begin
          if (beat_type == BEAT_CFG_ENTRY) begin
            if (abort_pending && low_run_since_abort < WORDS)
              report_error($sformatf("configuration accepted after an abort without %0d cycles of in_ready low for the clear sweep", WORDS));
            abort_pending = 0;
            model_phase = PHASE_CONFIG;
            model_entries = 0;
            model_crc = '1;
            model_started = cycle;
            model_take_entry(beat);
          end else if (beat_type == BEAT_CFG_END) begin
            model_error(ERR_LENGTH);
          end else if (beat_type != BEAT_ROWS && beat_type != BEAT_PASS_END) begin
            model_error(ERR_TYPE);
          end
        end
        PHASE_CONFIG: begin
          if (beat_type == BEAT_CFG_ENTRY) begin
            if (model_entries == ENTRY_BEATS) model_error(ERR_LENGTH);
            else model_take_entry(beat);
          end else if (beat_type == BEAT_CFG_END) begin
            if (model_entries != ENTRY_BEATS) begin
              model_error(ERR_LENGTH);
            end else if (beat[31:0] != ~model_crc) begin
              model_error(ERR_CRC);
            end else begin
              model_phase = PHASE_ROWS;
              model_pass = 1;
              model_dropped = 0;
              for (int group = 0; group < GROUPS; group++) model_keys[group].delete();
            end
          end else if (beat_type == BEAT_ROWS || beat_type == BEAT_PASS_END) begin
            model_error(ERR_SEQUENCE);
          end else begin
            model_error(ERR_TYPE);
          end
        end
        default: begin
          if (beat_type == BEAT_ROWS) begin
            model_count_rows(beat);
          end else if (beat_type == BEAT_PASS_END) begin
            if (model_pass < PASSES) begin
              model_pass++;
            end else begin
              model_results();
              model_phase = PHASE_IDLE;
              model_pass = 0;
            end
          end else if (beat_type == BEAT_CFG_ENTRY || beat_type == BEAT_CFG_END) begin
            model_error(ERR_SEQUENCE);
          end else begin
            model_error(ERR_TYPE);
          end
        end
      endcase
    endfunction

    function void check_error_trace(string wanted, string label);
      if (error_trace != wanted)
        report_error($sformatf("%s: model produced errors '%s', scenario needs '%s'", label, error_trace, wanted));
      error_trace = "";
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function int unsigned next_gap();
      if (gap_percent == 0 || !chance(gap_percent)) return 0;
      return 1 + random_below(gap_max);
    endfunction

    function void send(logic [255:0] beat, int unsigned gap);
      if (staging) begin
        staged_beats.push_back(beat);
      end else begin
        drive_beats.push_back(beat);
        drive_gaps.push_back(gap);
      end
    endfunction

    function void drop_last_beat();
      if (staging) begin
        void'(staged_beats.pop_back());
      end else begin
        void'(drive_beats.pop_back());
        void'(drive_gaps.pop_back());
      end
    endfunction

    function void send_config(int entries, logic [31:0] crc_flip, int corrupt_beat, int corrupt_bit);
      logic [255:0] beat;
      logic [31:0]  crc;
      int           group;
      crc = '1;
      for (int index = 0; index < entries; index++) begin
        beat = random_beat();
        beat[255:248] = BEAT_CFG_ENTRY;
        for (int lane = 0; lane < 4; lane++) begin
          group = (4*index + lane) % GROUPS;
          beat[64*lane +: 41] = {plan_median[group], plan_code[group]};
        end
        crc = crc32c_bits(crc, beat, 256);
        if (index == corrupt_beat) beat[corrupt_bit] = ~beat[corrupt_bit];
        send(beat, next_gap());
      end
      beat = random_beat();
      beat[255:248] = BEAT_CFG_END;
      beat[31:0] = ~crc ^ crc_flip;
      send(beat, next_gap());
    endfunction

    function void send_plan_rows(int first, int last);
      int           order [$];
      int           swap;
      int           other;
      int           next;
      logic [255:0] beat;
      for (int index = first; index < last; index++) order.push_back(index);
      if (shuffle_passes) begin
        for (int index = order.size() - 1; index > 0; index--) begin
          other = random_below(index + 1);
          swap = order[index];
          order[index] = order[other];
          order[other] = swap;
        end
      end
      next = 0;
      while (next < order.size()) begin
        beat = random_beat();
        beat[255:248] = BEAT_ROWS;
        for (int lane = 0; lane < 4; lane++) begin
          if (next < order.size() && chance(fill_percent)) begin
            beat[64*lane +: 40] = {1'b1, plan_groups[order[next]], plan_keys[order[next]]};
            next++;
          end else begin
            beat[64*lane + 39] = 1'b0;
          end
        end
        send(beat, next_gap());
      end
    endfunction

    function void send_marker(int unsigned gap);
      logic [255:0] beat;
      beat = random_beat();
      beat[255:248] = BEAT_PASS_END;
      send(beat, gap);
    endfunction

    function void send_typed(logic [7:0] beat_type);
      logic [255:0] beat;
      beat = random_beat();
      beat[255:248] = beat_type;
      send(beat, next_gap());
    endfunction

    function void send_batch();
      send_config(ENTRY_BEATS, 0, -1, 0);
      for (int pass = 0; pass < PASSES; pass++) begin
        send_plan_rows(0, plan_keys.size());
        send_marker(next_gap());
      end
    endfunction

    function void send_garbage(int beats);
      for (int beat = 0; beat < beats; beat++) begin
        case (random_below(6))
          0:       send_typed(BEAT_ROWS);
          1:       send_typed(BEAT_PASS_END);
          2:       send_typed(BEAT_CFG_ENTRY);
          3:       send_typed(BEAT_CFG_END);
          default: send_typed(8'(random32()));
        endcase
      end
    endfunction

    function void set_gap(int unsigned gap);
      if (!staging && drive_gaps.size() > 0) drive_gaps[drive_gaps.size() - 1] = gap;
    endfunction

    function void use_ready(int mode, int percent);
      ready_mode = mode;
      ready_percent = percent;
    endfunction

    function void use_pattern(logic [31:0] pattern, int length);
      ready_mode = READY_PATTERN;
      ready_pattern = pattern;
      ready_length = length;
      ready_index = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Batch plans
    // ------------------------------------------------------------------------

    function void plan_clear_rows();
      plan_keys.delete();
      plan_groups.delete();
    endfunction

    function void plan_row(logic [31:0] key, int group);
      plan_keys.push_back(key);
      plan_groups.push_back(7'(group));
    endfunction

    function void plan_thin_rows(int keep_one_in);
      for (int index = plan_keys.size() - 1; index >= 0; index--) begin
        if (index % keep_one_in != 0) begin
          plan_keys.delete(index);
          plan_groups.delete(index);
        end
      end
    endfunction

    function logic [39:0] random_code();
      logic [39:0] code;
      code = {8'(random32()), random32()};
      case (random_below(8))
        0:       return code;
        1, 2:    return {1'b0, code[38:0]};
        3:       return 40'd0;
        4:       return CODE_ONE;
        5:       return CODE_ONE - 40'd1;
        default: return code_from_hundredths(random_below(101));
      endcase
    endfunction

    function void plan_random_config();
      for (int group = 0; group < GROUPS; group++) begin
        plan_median[group] = chance(20);
        plan_code[group] = random_code();
      end
    endfunction

    function void plan_percent(int group, int hundredths);
      plan_median[group] = 1'b0;
      plan_code[group] = code_from_hundredths(hundredths);
    endfunction

    function logic [31:0] random_key(int shape, logic [31:0] base);
      logic [31:0] key;
      key = random32();
      case (shape)
        1:       return base ^ 32'(random_below(4));
        2:       return {base[31:8], key[7:0]};
        3:       return {base[31:16], 8'(random_below(3)), key[7:0]};
        4: begin
          case (random_below(3))
            0:       return 32'd0;
            1:       return '1;
            default: return base;
          endcase
        end
        default: return key;
      endcase
    endfunction

    function int random_group(int spread, int hot);
      case (spread)
        1:       return chance(70) ? (hot + 8 * random_below(3)) % GROUPS : random_below(GROUPS);
        2:       return chance(15) ? GROUPS + random_below(GROUP_LIMIT - GROUPS) : random_below(GROUPS);
        3:       return (hot + 9 * random_below(5)) % GROUPS;
        default: return random_below(GROUPS);
      endcase
    endfunction

    function void plan_random_rows(int count, int shape, int spread);
      logic [31:0] base;
      int          hot;
      base = random32();
      hot = random_below(GROUPS);
      for (int row = 0; row < count; row++) plan_row(random_key(shape, base), random_group(spread, hot));
    endfunction

    function void plan_good_batch(int rows);
      plan_random_config();
      plan_clear_rows();
      plan_random_rows(rows, random_below(5), random_below(3));
    endfunction

    // Keys for one group whose selected digit walks buckets 0x40 and 0x41 (one
    // word) at distances 1, 2 and 3, with repeats and rows on other words between.
    function void plan_adjacent_buckets(int group, int digit);
      logic [7:0]  walk [22] = '{8'h40, 8'h41, 8'h40, 8'h10, 8'h41, 8'h40, 8'h10, 8'h90, 8'h41, 8'h41, 8'h40,
                                 8'h40, 8'h40, 8'h40, 8'h41, 8'h41, 8'h41, 8'h40, 8'h41, 8'h40, 8'h41, 8'h3F};
      logic [31:0] base;
      logic [31:0] key;
      base = random32();
      foreach (walk[index]) begin
        key = random32();
        case (digit)
          1:       key[31:24] = walk[index];
          2:       key = {base[31:24], walk[index], key[15:0]};
          3:       key = {base[31:16], walk[index], key[7:0]};
          default: key = {base[31:8], walk[index]};
        endcase
        plan_row(key, group);
      end
    endfunction

    // ------------------------------------------------------------------------
    // One clock edge: sample, check, choose the next inputs
    // ------------------------------------------------------------------------

    function void clock_edge(logic rst_n, logic in_valid, logic in_ready, logic [255:0] in_data,
                             logic res_valid, logic res_ready, logic [63:0] res_data);
      bit releasing;
      bit in_fire;
      bit res_fire;
      int ready_mode_now;
      bit in_window;
      string window_edge;

      cycle++;
      if (cycle == 1) start_outputs = {in_ready, res_valid, res_data};
      if (cycle >= cycle_limit) begin
        report_error("watchdog: run did not finish");
        stop = 1;
      end

      // Reset tracking
      releasing = !rst_n && reset_countdown == 0;
      if (!rst_n && reset_low_edges == 0) begin
        reset_age = 0;
        clear_pending = 1;
      end else if (reset_age < 1000000) begin
        reset_age++;
      end
      reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
      if (rst_n && !previous_rst_n) release_cycle = cycle;

      // Records still in flight are lost once the collector is in reset.
      if (reset_age == RESET_EDGES) begin
        reset_done = 1;
        expected.delete();
        batch_starts.delete();
        model_reset();
        abort_pending = 0;
      end

      // No transfer while the logic is in reset
      // in_ready is cleared at R + 1 and res_valid at R + 3, and the logic
      // runs again from E + 3, so both must be 0 at every edge in between.
      in_window = (!rst_n && reset_low_edges >= 3) || (rst_n && reset_done && cycle - release_cycle <= 3);
      if (in_window) begin
        if (rst_n) window_edge = $sformatf("E + %0d", cycle - release_cycle);
        else window_edge = $sformatf("R + %0d", reset_low_edges - 1);
        if (in_ready !== 1'b0)
          report_error($sformatf("in_ready %b at edge %s of reset, in_valid %b", in_ready, window_edge, in_valid));
        if (reset_age >= RESET_EDGES && res_valid !== 1'b0)
          report_error($sformatf("res_valid at edge %s of reset, res_ready %b, %s", window_edge, res_ready, describe(res_data)));
        window_edges++;
        if (in_valid) window_offers++;
        if (res_ready) window_readies++;
      end
      if (rst_n && reset_done && cycle - release_cycle == 3) begin
        if (traffic_in_reset && (window_offers != window_edges || window_readies != window_edges))
          report_error($sformatf("reset released at cycle %0d: in_valid 1 at %0d and res_ready 1 at %0d of its %0d edges",
                                 release_cycle, window_offers, window_readies, window_edges));
        windows_checked++;
        window_edges = 0;
        window_offers = 0;
        window_readies = 0;
      end

      // Ports around reset and the clear sweep
      if (reset_age >= 2 && $isunknown(in_ready)) report_error("in_ready unknown");
      if (reset_age >= RESET_EDGES && $isunknown(res_valid)) report_error("res_valid unknown");
      if (res_valid === 1'b1 && $isunknown(res_data)) report_error("res_data unknown while res_valid");
      if (clear_pending && !in_window && reset_age >= RESET_EDGES && res_valid !== 1'b0)
        report_error($sformatf("res_valid during the clear sweep, %s", describe(res_data)));
      if (clear_pending && rst_n && in_ready === 1'b1) begin
        if (cycle - release_cycle < WORDS)
          report_error($sformatf("in_ready rose %0d cycles after reset, before a clear sweep could end", cycle - release_cycle));
        clear_pending = 0;
      end
      if (abort_pending && in_ready === 1'b0) low_run_since_abort++;
      else if (abort_pending && low_run_since_abort < WORDS) low_run_since_abort = 0;

      // Input stream
      in_fire = in_valid && in_ready === 1'b1;
      if (in_fire) begin
        if (drive_beats.size() > 0) begin
          void'(drive_beats.pop_front());
          void'(drive_gaps.pop_front());
        end
        accepted_beats++;
        model_accept(in_data);
      end
      if (watch_rows_ready && previous_rows_fire && in_valid && in_ready !== 1'b1) rows_ready_drops++;
      previous_rows_fire = in_fire && in_data[255:248] == BEAT_ROWS && model_phase == PHASE_ROWS;

      // Result stream
      if (previous_valid && !previous_ready && rst_n && previous_rst_n && reset_age > 8) begin
        if (res_valid !== 1'b1)
          report_error($sformatf("res_valid fell without a transfer, record was %s", describe(previous_data)));
        else if (res_data !== previous_data)
          report_error($sformatf("res_data changed while stalled: %s became %s", describe(previous_data), describe(res_data)));
      end
      res_fire = reset_done && res_valid === 1'b1 && res_ready;
      if (res_fire) begin
        accepted_records++;
        if (expected.size() == 0) begin
          report_error($sformatf("unexpected record %s", describe(res_data)));
        end else begin
          if (res_data !== expected[0])
            report_error($sformatf("record %0d: got %s, expected %s", accepted_records, describe(res_data), describe(expected[0])));
          void'(expected.pop_front());
        end
        if (res_data[63:60] == REC_BATCH_END && batch_starts.size() > 0)
          last_batch_cycles = cycle - batch_starts.pop_front();
      end
      previous_rst_n = rst_n;
      previous_valid = res_valid === 1'b1;
      previous_ready = res_ready;
      previous_data = res_data;

      // Next input beat
      if (releasing) begin
        if (drop_on_reset) begin
          drive_beats.delete();
          drive_gaps.delete();
        end
        while (staged_beats.size() > 0) begin
          drive_beats.push_back(staged_beats.pop_front());
          drive_gaps.push_back(0);
        end
      end
      if (drive_beats.size() > 0 && drive_gaps[0] > 0) begin
        drive_gaps[0] = drive_gaps[0] - 1;
        next_in_valid = 1'b0;
        next_in_data = random_beat();
      end else if (drive_beats.size() > 0) begin
        next_in_valid = 1'b1;
        next_in_data = drive_beats[0];
      end else begin
        next_in_valid = 1'b0;
        next_in_data = random_beat();
      end

      // Next result ready, held low until the first reset has reached the collector
      if (!reset_done) ready_mode_now = READY_LOW;
      else ready_mode_now = ready_mode;
      case (ready_mode_now)
        READY_ALWAYS:  next_res_ready = 1'b1;
        READY_RANDOM:  next_res_ready = chance(ready_percent);
        READY_PATTERN: begin
          next_res_ready = ready_pattern[ready_index];
          ready_index = (ready_index + 1) % ready_length;
        end
        default:       next_res_ready = 1'b0;
      endcase

      // Reset request
      next_rst_n = reset_countdown == 0;
      if (reset_countdown > 0) reset_countdown--;

      // res_ready held at 1 from the reset request to E + 3
      if (traffic_in_reset && (!next_rst_n || !rst_n || cycle - release_cycle < 3)) next_res_ready = 1'b1;
    endfunction

  endclass

  bench_state bench = new;

  // ==========================================================================
  // Clock and edge process
  // ==========================================================================

  real half_period = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    res_ready = 1'b0;
  end

  task automatic finish_run();
    if (bench.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", bench.error_count, bench.test_name);
      $error("testbench found %0d errors", bench.error_count);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    bench.clock_edge(rst_n, in_valid, in_ready, in_data, res_valid, res_ready, res_data);
    if (bench.stop) finish_run();
    rst_n <= bench.next_rst_n;
    in_valid <= bench.next_in_valid;
    in_data <= bench.next_in_data;
    res_ready <= bench.next_res_ready;
  end

  // ==========================================================================
  // Sequencing helpers (falling edge)
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (bench.drive_beats.size() != 0 || bench.staged_beats.size() != 0 || bench.expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited == DRAIN_LIMIT) begin
        bench.report_error($sformatf("time-out: %0d beats not accepted, %0d records not received, next %s, in_ready %b, res_valid %b",
                                     bench.drive_beats.size(), bench.expected.size(),
                                     bench.expected.size() > 0 ? bench.describe(bench.expected[0]) : "none", in_ready, res_valid));
        finish_run();
      end
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  task automatic wait_for_pass(int pass, int beats_into_pass);
    int     waited;
    longint mark;
    waited = 0;
    while (!(bench.model_phase == PHASE_ROWS && bench.model_pass == pass)) begin
      @(negedge clk);
      waited++;
      if (waited == DRAIN_LIMIT) begin
        bench.report_error($sformatf("time-out waiting for pass %0d", pass));
        finish_run();
      end
    end
    mark = bench.accepted_beats;
    while (bench.accepted_beats < mark + beats_into_pass && bench.model_pass == pass) @(negedge clk);
  endtask

  task automatic wait_records(int count);
    longint mark;
    int     waited;
    mark = bench.accepted_records;
    waited = 0;
    while (bench.accepted_records < mark + count) begin
      @(negedge clk);
      waited++;
      if (waited == DRAIN_LIMIT) begin
        bench.report_error($sformatf("time-out waiting for %0d records", count));
        finish_run();
      end
    end
  endtask

  task automatic reset_engine(int low_edges);
    bench.reset_countdown = low_edges;
    wait_cycles(low_edges + 1);
  endtask

  // The next batch is staged, so that its first beat is offered in the first cycle after reset.
  task automatic reset_then_batch(int low_edges, int rows);
    bench.staging = 1;
    bench.plan_good_batch(rows);
    bench.send_batch();
    bench.staging = 0;
    reset_engine(low_edges);
    wait_drained();
  endtask

  task automatic good_batch_after(string wanted, string label, bit reuse_rows);
    bench.plan_random_config();
    if (!reuse_rows) begin
      bench.plan_clear_rows();
      bench.plan_random_rows(60 + bench.random_below(120), bench.random_below(5), bench.random_below(2));
    end
    bench.send_batch();
    wait_drained();
    bench.check_error_trace(wanted, label);
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic run_workload();
    bench.use_ready(READY_ALWAYS, 100);
    bench.gap_percent = 0;
    bench.fill_percent = 100;
    bench.shuffle_passes = 0;
    bench.plan_random_config();
    bench.plan_clear_rows();
    for (int row = 0; row < WORKLOAD_ROWS; row++) bench.plan_row(bench.random32(), bench.random_below(GROUPS));
    bench.send_batch();
    wait_drained();
    $display("FIGURE batch_cycles %0d", bench.last_batch_cycles);
    $display("FIGURE batch_rows %0d", WORKLOAD_ROWS);
    $display("batch cycles per (rows + 560): %0.4f, goal 1.05", real'(bench.last_batch_cycles) / real'(WORKLOAD_ROWS + 560));
  endtask

  // ==========================================================================
  // Run: random batches with back-pressure
  // ==========================================================================

  task automatic run_random(int unsigned seed);
    for (int round = 0; round < 3; round++) begin
      bench.reseed(seed * 7919 + round);
      bench.use_ready(READY_RANDOM, 30 + 30 * round);
      bench.gap_percent = 40 - 15 * round;
      bench.gap_max = 1 + 3 * round;
      bench.shuffle_passes = 1;
      for (int batch = 0; batch < 5; batch++) begin
        bench.fill_percent = 40 + bench.random_below(61);
        bench.plan_random_config();
        bench.plan_clear_rows();
        if (batch != 2) bench.plan_random_rows(bench.random_below(360), batch, (batch + round) % 4);
        bench.send_batch();
        if (bench.chance(50)) begin
          bench.send_plan_rows(0, bench.plan_keys.size() < 12 ? bench.plan_keys.size() : 12);
          bench.send_marker(bench.next_gap());
        end
      end
      wait_drained();
    end
  endtask

  // ==========================================================================
  // Run: packet and sequence errors
  // ==========================================================================

  task automatic run_errors();
    string wanted;

    bench.use_ready(READY_RANDOM, 70);
    bench.gap_percent = 10;
    bench.gap_max = 3;
    bench.shuffle_passes = 1;
    bench.fill_percent = 90;

    // CRC
    bench.plan_good_batch(80);
    bench.send_config(ENTRY_BEATS, 32'd1 << bench.random_below(32), -1, 0);
    bench.send_plan_rows(0, bench.plan_keys.size());
    bench.send_marker(0);
    good_batch_after("1.1 ", "bad CRC field", 1);
    bench.plan_good_batch(80);
    bench.send_config(ENTRY_BEATS, 0, 5, 64 * 2 + 50);
    good_batch_after("1.1 ", "ignored entry bit changed after the CRC", 1);

    // Length
    bench.send_config(ENTRY_BEATS - 1, 0, -1, 0);
    good_batch_after("2.1 ", "short packet", 0);
    bench.send_typed(BEAT_CFG_END);
    good_batch_after("2.0 ", "end beat alone", 0);
    bench.send_config(ENTRY_BEATS + 1, 0, -1, 0);
    good_batch_after("2.1 2.0 ", "long packet", 0);

    // Sequence during CONFIG
    bench.send_config(5, 0, -1, 0);
    bench.drop_last_beat();
    bench.send_typed(BEAT_ROWS);
    bench.send_config(ENTRY_BEATS - 5, 0, -1, 0);
    good_batch_after("3.1 2.1 ", "rows during configuration", 0);
    bench.send_config(ENTRY_BEATS, 0, -1, 0);
    bench.drop_last_beat();
    bench.send_marker(0);
    bench.send_typed(BEAT_CFG_END);
    good_batch_after("3.1 2.0 ", "marker during configuration", 0);

    // Sequence during ROWS, which aborts the batch
    bench.plan_good_batch(300);
    bench.send_config(ENTRY_BEATS, 0, -1, 0);
    bench.send_plan_rows(0, bench.plan_keys.size());
    bench.send_marker(0);
    bench.send_plan_rows(0, bench.plan_keys.size() / 2);
    bench.send_typed(BEAT_CFG_ENTRY);
    bench.send_plan_rows(bench.plan_keys.size() / 2, bench.plan_keys.size());
    bench.send_marker(0);
    good_batch_after("3.2 ", "entry beat in pass 2", 1);
    bench.plan_good_batch(300);
    bench.send_config(ENTRY_BEATS, 0, -1, 0);
    for (int pass = 0; pass < 3; pass++) begin
      bench.send_plan_rows(0, bench.plan_keys.size());
      bench.send_marker(0);
    end
    bench.send_plan_rows(0, bench.plan_keys.size() - 5);
    bench.send_typed(BEAT_CFG_END);
    bench.send_marker(0);
    good_batch_after("3.2 ", "end beat in pass 4", 1);

    // Unknown type in each phase
    bench.send_typed(8'h00);
    good_batch_after("4.0 ", "type 00 in idle", 0);
    bench.send_config(3, 0, -1, 0);
    bench.drop_last_beat();
    bench.send_typed(8'h03);
    good_batch_after("4.1 ", "type 03 in configuration", 0);
    bench.plan_good_batch(200);
    bench.send_config(ENTRY_BEATS, 0, -1, 0);
    for (int pass = 0; pass < 2; pass++) begin
      bench.send_plan_rows(0, bench.plan_keys.size());
      bench.send_marker(0);
    end
    bench.send_plan_rows(0, bench.plan_keys.size() / 3);
    bench.send_typed(8'hFF);
    bench.send_plan_rows(0, bench.plan_keys.size());
    bench.send_marker(0);
    bench.send_marker(0);
    good_batch_after("4.2 ", "type FF in pass 3", 1);
    bench.plan_good_batch(200);
    bench.send_config(ENTRY_BEATS, 0, -1, 0);
    bench.send_typed(8'h12);
    bench.send_plan_rows(0, bench.plan_keys.size());
    good_batch_after("4.2 ", "type 12 as first row beat", 1);

    // More errors than the record buffers hold, result stream stalled
    wanted = "";
    bench.use_ready(READY_LOW, 0);
    bench.gap_percent = 0;
    for (int beat = 0; beat < 16; beat++) begin
      bench.send_typed(8'h00);
      wanted = {wanted, "4.0 "};
    end
    wait_cycles(400);
    bench.use_ready(READY_ALWAYS, 100);
    for (int waited = 0; waited < 400 && (bench.drive_beats.size() != 0 || bench.expected.size() != 0); waited++)
      @(negedge clk);
    if (bench.expected.size() != 0) begin
      bench.report_error($sformatf("%0d ERROR records lost behind a stalled result stream", bench.expected.size()));
      bench.expected.delete();
    end
    good_batch_after(wanted, "errors behind a stalled result stream", 0);
  endtask

  // ==========================================================================
  // Run: design review cases
  // ==========================================================================

  task automatic run_review();
    int          rows;
    logic [39:0] boundary;

    // R1: forwarding on the word address, every bank of slice 5 busy
    bench.use_ready(READY_ALWAYS, 100);
    bench.gap_percent = 0;
    bench.fill_percent = 100;
    bench.shuffle_passes = 0;
    for (int batch = 0; batch < 6; batch++) begin
      bench.plan_random_config();
      bench.plan_clear_rows();
      for (int bank = 0; bank < BANKS; bank++) begin
        bench.plan_adjacent_buckets(8 * bank + 5, 1 + bank % 4);
        bench.plan_median[8 * bank + 5] = 1'b0;
        bench.plan_code[8 * bank + 5] = bench.code_for_rank(1 + (4 * batch + 3 * bank) % 22, 22);
      end
      bench.send_batch();
    end
    wait_drained();

    // R2: next pass's first beat right after the marker, first rows right after the end beat
    bench.plan_random_config();
    bench.plan_median[9] = 1'b1;
    bench.plan_clear_rows();
    for (int row = 0; row < 4; row++) bench.plan_row(32'h1000_0000 * (row + 1), 9);
    bench.plan_random_rows(40, 0, 0);
    bench.plan_row(32'h0000_0001, 9);
    bench.send_batch();
    wait_drained();

    // R3: result stream patterns 0,1,0,1,1 and alternating, then long stalls
    bench.use_pattern(32'b11010, 5);
    bench.plan_good_batch(100);
    bench.send_batch();
    wait_drained();
    bench.use_pattern(32'b10, 2);
    bench.plan_good_batch(100);
    bench.send_batch();
    wait_drained();
    bench.use_pattern(32'h8000_0000, 32);
    bench.plan_good_batch(60);
    bench.send_batch();
    wait_drained();

    bench.use_ready(READY_ALWAYS, 100);

    // S1: after a pause, one beat to one slice, marker on the next cycle
    bench.plan_random_config();
    for (int pause = 0; pause < 7; pause++) begin
      bench.plan_clear_rows();
      bench.plan_random_rows(60, 0, 0);
      rows = bench.plan_keys.size();
      for (int row = 0; row < 4; row++) bench.plan_row({8'hC3, 8'h00, 16'(bench.random32())}, 8 * (row % 2) + 2);
      bench.plan_median[2] = 1'b0;
      bench.plan_median[10] = 1'b0;
      bench.plan_code[2] = bench.code_for_rank(1 + pause % 2, 2);
      bench.plan_code[10] = bench.code_for_rank(2 - pause % 2, 2);
      bench.send_config(ENTRY_BEATS, 0, -1, 0);
      for (int pass = 0; pass < PASSES; pass++) begin
        bench.send_plan_rows(0, rows);
        bench.send_plan_rows(rows, rows + 4);
        bench.set_gap(pause == 6 ? 40 : pause);
        bench.send_marker(0);
      end
    end
    wait_drained();

    // S2: truncated percentile codes
    bench.plan_random_config();
    bench.plan_clear_rows();
    bench.plan_percent(0, 10);
    bench.plan_percent(1, 5);
    bench.plan_percent(2, 30);
    bench.plan_percent(3, 99);
    for (int row = 0; row < 10; row++) bench.plan_row(bench.random32(), 0);
    for (int row = 0; row < 20; row++) bench.plan_row(bench.random32(), 1);
    for (int row = 0; row < 10; row++) bench.plan_row(bench.random32(), 2);
    for (int row = 0; row < 100; row++) bench.plan_row(bench.random32(), 3);
    if (bench.expected_rank(10, bench.plan_code[0], 1'b0) != 1 || bench.expected_rank(20, bench.plan_code[1], 1'b0) != 1)
      bench.report_error("truncated codes of 0.1 and 0.05 must select rank 1");
    bench.send_batch();
    wait_drained();

    // Large groups next to a rank boundary
    // Each slice gets one group of 1024 rows with code k x 2^29 -/+ 1, so n x code
    // lies 1024 below or above k x 2^39. A multiplier error of 2^10 or more in
    // that direction moves the rank by one.
    bench.plan_random_config();
    bench.plan_clear_rows();
    for (int slice = 0; slice < SLICES; slice++) begin
      boundary = 40'(1 + 131 * slice) << 29;
      bench.plan_median[SLICES * (slice % BANKS) + slice] = 1'b0;
      bench.plan_code[SLICES * (slice % BANKS) + slice] = slice % 2 == 1 ? boundary - 40'd1 : boundary + 40'd1;
    end
    for (int row = 0; row < 1024; row++)
      for (int slice = 0; slice < SLICES; slice++) bench.plan_row(bench.random32(), SLICES * (slice % BANKS) + slice);
    bench.send_batch();
    wait_drained();

    // in_ready through sparse row beats
    bench.plan_random_config();
    bench.plan_clear_rows();
    for (int row = 0; row < 160; row++) bench.plan_row(bench.random32(), (9 * row) % GROUPS);
    bench.fill_percent = 25;
    bench.rows_ready_drops = 0;
    bench.watch_rows_ready = 1;
    bench.send_batch();
    wait_drained();
    bench.watch_rows_ready = 0;
    bench.fill_percent = 100;
    if (bench.rows_ready_drops != 0)
      bench.report_error($sformatf("in_ready fell %0d times after a row beat while every slice queue had room", bench.rows_ready_drops));
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  task automatic run_reset();
    bench.use_ready(READY_RANDOM, 60);
    bench.gap_percent = 10;
    bench.gap_max = 2;
    bench.shuffle_passes = 1;
    bench.fill_percent = 100;

    // First batch after power-up
    bench.plan_good_batch(120);
    bench.send_batch();
    wait_drained();

    // Alone, at minimum length
    wait_cycles(200);
    reset_then_batch(RESET_EDGES, 120);

    // During ROWS of pass 2, traffic on both streams
    bench.plan_good_batch(400);
    bench.send_batch();
    wait_for_pass(2, 30);
    reset_then_batch(RESET_EDGES, 120);

    // During SCAN
    bench.plan_good_batch(400);
    bench.send_batch();
    wait_for_pass(3, 0);
    wait_cycles(60);
    reset_then_batch(RESET_EDGES, 120);

    // During RESULTS with the result stream stalled
    bench.use_ready(READY_LOW, 0);
    bench.plan_good_batch(100);
    bench.send_batch();
    while (bench.batches_done == 0 || bench.drive_beats.size() != 0) @(negedge clk);
    for (int waited = 0; waited < 1000 && res_valid !== 1'b1; waited++) @(negedge clk);
    if (res_valid !== 1'b1) bench.report_error("no record offered while the result stream was stalled");
    wait_cycles(10);
    bench.use_ready(READY_RANDOM, 60);
    reset_then_batch(RESET_EDGES, 120);

    // During the clear sweep, then one long reset
    reset_engine(RESET_EDGES);
    wait_cycles(50);
    reset_then_batch(RESET_EDGES, 60);
    reset_then_batch(20, 60);

    // Random start state: garbage traffic with a reset inside it
    for (int round = 0; round < 2; round++) begin
      bench.send_garbage(300);
      wait_cycles(100 + bench.random_below(200));
      bench.drop_on_reset = round == 0;
      reset_then_batch(RESET_EDGES, 100);
      bench.drop_on_reset = 1;
    end
    bench.error_trace = "";

    // R6: reset with counts in the banks, then a sparse batch of the same keys
    for (int pass = 1; pass <= 3; pass += 2) begin
      bench.plan_random_config();
      bench.plan_clear_rows();
      bench.plan_random_rows(600, 3, 0);
      bench.send_batch();
      wait_for_pass(pass, 100);
      bench.staging = 1;
      bench.plan_random_config();
      bench.plan_thin_rows(8);
      bench.send_batch();
      bench.staging = 0;
      reset_engine(RESET_EDGES);
      wait_drained();
    end

    // Resets at random points of a batch
    for (int round = 0; round < 6; round++) begin
      bench.plan_good_batch(200 + bench.random_below(200));
      bench.send_batch();
      wait_cycles(bench.random_below(1600));
      reset_then_batch(RESET_EDGES + bench.random_below(3), 80);
    end
  endtask

  // ==========================================================================
  // Run: minimum-length resets at random cycles
  // ==========================================================================

  localparam int RANDOM_RESETS = 8;
  localparam int RECORD_RESETS = 4;

  // The batch queued behind the interrupted one keeps in_valid at 1 through
  // each reset, and traffic_in_reset holds res_ready at 1.
  task automatic run_reset_random();
    int resets;
    int span;

    if (bench.start_outputs == '0)
      bench.report_error("ports all 0 before the first reset, so the start state was not randomized");
    bench.use_ready(READY_RANDOM, 70);
    bench.gap_percent = 0;
    bench.shuffle_passes = 1;
    bench.fill_percent = 100;

    // Batch staged behind the power-up reset
    wait_drained();
    resets = 1;

    // At a random cycle of a batch
    for (int round = 0; round < RANDOM_RESETS; round++) begin
      bench.plan_good_batch(100 + bench.random_below(300));
      span = bench.plan_keys.size() + 700;
      bench.send_batch();
      bench.plan_good_batch(100);
      bench.send_batch();
      wait_cycles(bench.random_below(span));
      reset_then_batch(RESET_EDGES, 80);
      resets++;
    end

    // While records stream out at one per cycle
    bench.use_ready(READY_ALWAYS, 100);
    for (int round = 0; round < RECORD_RESETS; round++) begin
      bench.plan_good_batch(60 + bench.random_below(100));
      bench.send_batch();
      bench.plan_good_batch(100);
      bench.send_batch();
      wait_records(1 + bench.random_below(GROUPS - 8));
      reset_then_batch(RESET_EDGES, 80);
      resets++;
    end

    if (bench.windows_checked != resets)
      bench.report_error($sformatf("%0d resets applied, %0d checked with traffic on both streams", resets, bench.windows_checked));
  endtask

  // ==========================================================================
  // Run: group mapping
  // ==========================================================================

  task automatic run_mapping();
    bench.use_ready(READY_ALWAYS, 100);
    bench.gap_percent = 5;
    bench.gap_max = 2;
    bench.shuffle_passes = 1;
    bench.fill_percent = 100;

    // Every group used, keys tagged with their group, every lane with its own rank and function
    bench.plan_clear_rows();
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < 4 + group % 5; row++) bench.plan_row({8'(group), 24'(bench.random32())}, group);
      bench.plan_median[group] = group % 3 == 0;
      bench.plan_code[group] = bench.code_for_rank(1 + group % (4 + group % 5), 4 + group % 5);
    end
    bench.send_batch();
    wait_drained();

    // R4: last bank groups get another rank in each batch
    bench.plan_random_config();
    bench.plan_clear_rows();
    for (int group = GROUPS - SLICES; group < GROUPS; group++)
      for (int row = 0; row < 12 + group - (GROUPS - SLICES); row++) bench.plan_row(bench.random32(), group);
    bench.plan_random_rows(100, 0, 0);
    for (int batch = 0; batch < 3; batch++) begin
      for (int group = 0; group < GROUPS; group++)
        bench.plan_percent(group, batch == 1 ? 95 : 5 + 20 * batch + group % 7);
      bench.send_batch();
      wait_drained();
    end

    // One slice alone, then one bank alone
    for (int slice = 0; slice < SLICES; slice++) begin
      bench.plan_random_config();
      bench.plan_clear_rows();
      for (int bank = 0; bank < BANKS; bank++)
        for (int row = 0; row < 3 + bank; row++) bench.plan_row(bench.random32(), 8 * bank + slice);
      bench.send_batch();
    end
    for (int bank = 0; bank < BANKS; bank += BANKS - 1) begin
      bench.plan_random_config();
      bench.plan_clear_rows();
      for (int slice = 0; slice < SLICES; slice++)
        for (int row = 0; row < 5; row++) bench.plan_row(bench.random32(), 8 * bank + slice);
      bench.send_batch();
    end
    wait_drained();

    // Out-of-range groups must not alias onto the groups below them
    bench.plan_random_config();
    bench.plan_clear_rows();
    for (int group = 0; group < GROUPS; group++) begin
      bench.plan_percent(group, 0);
      bench.plan_row(32'h0000_0100 + group, GROUPS + group % (GROUP_LIMIT - GROUPS));
      if (group % 2 == 1) bench.plan_row(32'hF000_0000 + group, group);
    end
    bench.send_batch();
    wait_drained();

    // First and last group only
    bench.plan_random_config();
    bench.plan_clear_rows();
    for (int row = 0; row < 9; row++) begin
      bench.plan_row(bench.random32(), 0);
      bench.plan_row(bench.random32(), GROUPS - 1);
    end
    bench.send_batch();
    wait_drained();
  endtask

  // ==========================================================================
  // Run: groups above 2^23 rows (outside the sign-off runs)
  // ==========================================================================

  // The last bank's groups in slices 0 and 7 (48 and 55) get LARGE_ROWS rows
  // each, one row of each in every beat. At 95% and at 1.0 both rank indices
  // lie above 2^23, so bit 23 of a count, of a rank and of the scan's remaining
  // index carries the result. The rows are generated on the fly, because a
  // stored plan of this size would not fit the bench's queues. +rows=N
  // shortens the run for a trial of the run itself.
  localparam int LARGE_ROWS  = (1 << 23) + (1 << 20);
  localparam int LARGE_QUEUE = 32;

  function automatic logic [255:0] large_beat(int unsigned row);
    logic [255:0] beat;
    beat = '0;
    beat[255:248] = BEAT_ROWS;
    beat[0 +: 40] = {1'b1, 7'(GROUPS - SLICES), 32'(row) * 32'h9E37_79B1};
    beat[64 +: 40] = {1'b1, 7'(GROUPS - 1), ~(32'(row) * 32'h85EB_CA6B)};
    return beat;
  endfunction

  task automatic run_large();
    int unsigned rows;
    rows = LARGE_ROWS;
    void'($value$plusargs("rows=%d", rows));
    bench.cycle_limit = 3 * PASSES * longint'(rows) + 200000;
    bench.use_ready(READY_ALWAYS, 100);
    bench.gap_percent = 0;
    bench.plan_random_config();
    bench.plan_percent(GROUPS - SLICES, 95);
    bench.plan_median[GROUPS - 1] = 1'b0;
    bench.plan_code[GROUPS - 1] = CODE_ONE;
    bench.send_config(ENTRY_BEATS, 0, -1, 0);
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int unsigned row = 0; row < rows; row++) begin
        bench.send(large_beat(row), 0);
        while (bench.drive_beats.size() >= LARGE_QUEUE && !bench.stop) @(negedge clk);
      end
      bench.send_marker(0);
    end
    if (rows == LARGE_ROWS && bench.expected_rank(rows, bench.plan_code[GROUPS - SLICES], 1'b0) <= (1 << 23))
      bench.report_error($sformatf("%0d rows put no rank of group %0d above 2^23", rows, GROUPS - SLICES));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", seed));
    bench.reseed(seed);
    bench.self_test();

    // Traffic through the power-up reset
    if (bench.test_name == "reset_random") begin
      bench.traffic_in_reset = 1;
      bench.send_garbage(8);
      bench.staging = 1;
      bench.plan_good_batch(120);
      bench.send_batch();
      bench.staging = 0;
    end
    wait_cycles(RESET_EDGES + 1);

    case (bench.test_name)
      "workload":     run_workload();
      "random":       run_random(seed);
      "errors":       run_errors();
      "review":       run_review();
      "reset":        run_reset();
      "reset_random": run_reset_random();
      "mapping":      run_mapping();
      "large":        run_large();
      default:        bench.report_error($sformatf("unknown test %s", bench.test_name));
    endcase

    wait_drained();
    if (bench.model_phase != PHASE_IDLE) bench.report_error("run ended inside a batch");
    $display("test %s: %0d beats, %0d records, %0d batches, %0d resets, %0d cycles", bench.test_name, bench.accepted_beats,
             bench.accepted_records, bench.batches_done, bench.windows_checked, bench.cycle);
    finish_run();
  end

endmodule
