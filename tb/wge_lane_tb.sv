// ============================================================================
// wge_lane_tb.sv    Self-checking testbench of one accumulation lane
// ============================================================================
`timescale 1ns/1ps

module wge_lane_tb;

  // --------------------------------------------------------------------------
  // Limits of the case files
  // --------------------------------------------------------------------------
  localparam int WORDS_MAX   = 8192;
  localparam int DRAIN_MAX   = 32768;
  localparam int META_MAX    = 512;
  localparam int BATCHES_MAX = 64;
  localparam int IN_FLIGHT   = 8;       // words a sender may keep in flight after ready falls
  localparam int LATE_DRAIN  = 4;       // drain words that may arrive after ldr_ready falls
  localparam int RESET_MIN   = 3;       // shortest rst_n low time, in cycles
  localparam int CLEAR_WORDS = 128;     // bank words zeroed after reset
  localparam int CLEAR_LIMIT = 150;     // cycles from reset to ready, as the top's opd_ready
  localparam int PRODUCTS    = 4;       // products per cycle, the lane's default
  localparam real TOKEN_CYCLES_MAX = 85.0;  // cycles per token at 50% density and four products

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------
  real         period_ns = 1.0666;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        act_valid = 1'b0;
  logic        act_ready;
  logic [63:0] act_data = '0;
  logic        grd_valid = 1'b0;
  logic        grd_ready;
  logic [63:0] grd_data = '0;
  logic        ldr_valid;
  logic        ldr_ready = 1'b1;
  logic [31:0] ldr_data;
  logic [5:0]  cfg_rows = 6'd32;
  logic [5:0]  cfg_cols = 6'd32;
  logic        lane_busy;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  wge_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_data  (act_data),
    .grd_valid (grd_valid),
    .grd_ready (grd_ready),
    .grd_data  (grd_data),
    .ldr_valid (ldr_valid),
    .ldr_ready (ldr_ready),
    .ldr_data  (ldr_data),
    .cfg_rows  (cfg_rows),
    .cfg_cols  (cfg_cols),
    .lane_busy (lane_busy),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  logic [95:0] act_mem [WORDS_MAX];
  logic [95:0] grd_mem [WORDS_MAX];
  logic [31:0] ldr_mem [DRAIN_MAX];
  logic [31:0] meta [META_MAX];

  int          stream_count [2];
  int          drain_total;
  int          batch_total;
  int          first_tokens;
  int          pair_total;
  int          batch_rows [BATCHES_MAX];
  int          batch_cols [BATCHES_MAX];
  int          batch_stream_first [2][BATCHES_MAX + 1];
  int          batch_drain_first [BATCHES_MAX + 1];

  string       test_name = "workload";
  int          seed = 1;

  // Own generator, so that a run repeats whatever seeds the simulator's
  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    void'(random_below(2));
    word[63:32] = random_state;
    void'(random_below(2));
    word[31:0] = random_state;
    return word;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/lane_", name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "act.hex"}, act_mem);
    $readmemh({folder, "grd.hex"}, grd_mem);
    $readmemh({folder, "ldr.hex"}, ldr_mem);
    stream_count[0] = int'(meta[0]);
    stream_count[1] = int'(meta[1]);
    drain_total     = int'(meta[2]);
    batch_total     = int'(meta[3]);
    first_tokens    = int'(meta[4]);
    pair_total      = int'(meta[5]);
    if (stream_count[0] > WORDS_MAX || stream_count[1] > WORDS_MAX || drain_total > DRAIN_MAX || batch_total > BATCHES_MAX
        || batch_total == 0) begin
      $display("ERROR: case %s does not fit the bench's tables", name);
      finish_run(1'b1);
    end
    batch_drain_first[0] = 0;
    for (int b = 0; b < batch_total; b++) begin
      batch_rows[b]            = int'(meta[6 + 4 * b] >> 8);
      batch_cols[b]            = int'(meta[6 + 4 * b] & 32'hFF);
      batch_stream_first[0][b] = int'(meta[7 + 4 * b]);
      batch_stream_first[1][b] = int'(meta[8 + 4 * b]);
      batch_drain_first[b + 1] = batch_drain_first[b] + int'(meta[9 + 4 * b]);
    end
    batch_stream_first[0][batch_total] = stream_count[0];
    batch_stream_first[1][batch_total] = stream_count[1];
    if (batch_drain_first[batch_total] != drain_total) begin
      $display("ERROR: case %s has inconsistent drain counts", name);
      finish_run(1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %t: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run(input bit failed);
    if (failed || errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Cycle count and ready views
  // --------------------------------------------------------------------------
  // The bench drives and samples on the falling edge of clk. Every lane output
  // is registered, so what is seen there is what the next rising edge uses.
  longint cycle = 0;
  int     ready_delay [2] = '{0, 0};
  logic   ready_history [2][16];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int d = 15; d > 0; d--) begin
      ready_history[0][d] <= ready_history[0][d - 1];
      ready_history[1][d] <= ready_history[1][d - 1];
    end
    ready_history[0][0] <= act_ready;
    ready_history[1][0] <= grd_ready;
  end

  // A sender sees ready ready_delay cycles late, as the top's spine flops make it.
  function automatic logic ready_seen(input int s);
    if (ready_delay[s] == 0) begin
      return (s == 0) ? act_ready : grd_ready;
    end
    return ready_history[s][ready_delay[s] - 1];
  endfunction

  // --------------------------------------------------------------------------
  // Stream senders
  // --------------------------------------------------------------------------
  int     sent [2] = '{0, 0};
  int     released_batch = -1;
  bit     stop_senders = 1'b0;
  int     random_gaps [2] = '{0, 0};       // percent of words preceded by a random gap
  int     longest_gap [2] = '{6, 6};
  longint end_sent_cycle [2][BATCHES_MAX];
  longint first_sent_cycle = -1;
  int     drained = 0;
  int     stop_after [2] = '{-1, -1};      // stop sending once this many words are sent
  bit     force_first = 1'b0;              // first word goes out at once, whatever ready shows

  function automatic int batch_of_word(input int s, input int w);
    for (int b = 0; b < batch_total; b++) begin
      if (w < batch_stream_first[s][b + 1]) begin
        return b;
      end
    end
    return batch_total - 1;
  endfunction

  task automatic drive_word(input int s, input logic valid, input logic [63:0] data);
    if (s == 0) begin
      act_valid = valid;
      act_data  = data;
    end else begin
      grd_valid = valid;
      grd_data  = data;
    end
  endtask

  // Each pass of the loop ends on a falling edge with the next word's value
  // not yet driven; the lane takes what is driven at the next rising edge.
  task automatic send_stream(input int s, input int first, input int last);
    int w;
    int gap;
    w = first;
    while (w < last && !stop_senders) begin
      logic [95:0] entry;
      entry = (s == 0) ? act_mem[w] : grd_mem[w];

      // batch release, wait for drains, gaps
      gap = int'(entry[79:68]);
      if (random_gaps[s] > 0 && random_below(100) < random_gaps[s]) begin
        gap += random_below(longest_gap[s] + 1);
      end
      if (stop_after[s] >= 0 && sent[s] >= stop_after[s]) begin
        break;
      end
      while ((released_batch < batch_of_word(s, w) || drained < int'(entry[95:80]) || gap > 0 || !ready_seen(s))
             && !stop_senders && !(force_first && w == first)) begin
        if (released_batch >= batch_of_word(s, w) && drained >= int'(entry[95:80]) && gap > 0) begin
          gap--;
        end
        drive_word(s, 1'b0, '0);
        @(negedge clk);
      end
      if (stop_senders) begin
        break;
      end
      drive_word(s, 1'b1, entry[63:0]);
      if (first_sent_cycle < 0) begin
        first_sent_cycle = cycle;
      end
      if (entry[63:0] == 64'h2_0000_0000) begin
        end_sent_cycle[s][batch_of_word(s, w)] = cycle;
      end
      sent[s]++;
      w++;
      @(negedge clk);
    end
    drive_word(s, 1'b0, '0);
  endtask

  // Releases each batch; a new tile shape is applied only to an empty lane.
  task automatic release_batches(input int first, input int last);
    for (int b = first; b < last && !stop_senders; b++) begin
      if (cfg_rows != 6'(batch_rows[b]) || cfg_cols != 6'(batch_cols[b])) begin
        while ((drained < batch_drain_first[b] || lane_busy) && !stop_senders) @(negedge clk);
        cfg_rows = 6'(batch_rows[b]);
        cfg_cols = 6'(batch_cols[b]);
        repeat (3) @(negedge clk);
      end
      released_batch = b;
    end
  endtask

  task automatic run_batches(input int first, input int last);
    released_batch = first - 1;
    fork
      release_batches(first, last);
      send_stream(0, batch_stream_first[0][first], batch_stream_first[0][last]);
      send_stream(1, batch_stream_first[1][first], batch_stream_first[1][last]);
    join
  endtask

  // --------------------------------------------------------------------------
  // Drain checker and ldr_ready
  // --------------------------------------------------------------------------
  int     expect_index = 0;                // next expected drain word
  int     expect_end = 0;                  // words expected until here
  longint first_drain_cycle [BATCHES_MAX];
  longint last_drain_cycle = 0;
  int     late_words = 0;                  // drain words taken since ldr_ready fell
  int     most_late_words = 0;
  bit     checking = 1'b0;
  longint last_progress = 0;
  bit     random_drain_ready = 1'b0;
  int     ready_dwell = 0;

  function automatic int batch_of_drain(input int index);
    for (int b = 0; b < batch_total; b++) begin
      if (index < batch_drain_first[b + 1]) begin
        return b;
      end
    end
    return batch_total - 1;
  endfunction

  initial begin
    forever begin
      @(negedge clk);

      // ldr_ready: random dwell times in some runs
      if (random_drain_ready) begin
        if (ready_dwell == 0) begin
          ldr_ready = ~ldr_ready;
          ready_dwell = ldr_ready ? 1 + random_below(40) : 1 + random_below(24);
        end else begin
          ready_dwell--;
        end
      end else begin
        ldr_ready = 1'b1;
      end

      // The next rising edge takes the word on the port together with the
      // ldr_ready just driven, so a word that is on the port in the cycle in
      // which ldr_ready falls already counts as late.
      if (rst_n && checking) begin
        if (ldr_valid) begin
          if (expect_index >= expect_end) begin
            fail($sformatf("drain word %08h with no word expected (after %0d words)", ldr_data, expect_index));
          end else begin
            int b;
            int place;
            b = batch_of_drain(expect_index);
            place = expect_index - batch_drain_first[b];
            if (place == 0) begin
              first_drain_cycle[b] = cycle;
            end
            if (ldr_data !== ldr_mem[expect_index]) begin
              fail($sformatf("drain word %0d (batch %0d, row %0d, column %0d): expected %08h, got %08h", expect_index, b,
                             place / batch_cols[b], place % batch_cols[b], ldr_mem[expect_index], ldr_data));
            end
            expect_index++;
            drained++;
            last_drain_cycle = cycle;
          end
          last_progress = cycle;
          if (!ldr_ready) begin
            late_words++;
            if (late_words > most_late_words) begin
              most_late_words = late_words;
            end
            if (late_words > LATE_DRAIN) begin
              fail($sformatf("edge %0d: drain word %0d after ldr_ready fell, at most %0d may arrive", cycle + 1,
                             late_words, LATE_DRAIN));
            end
          end
        end
      end
      if (ldr_ready) begin
        late_words = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------
  bit     reset_done = 1'b0;
  longint reset_rise_cycle = 0;
  int     busy_after_reset = 0;
  bit     clearing = 1'b0;
  bit     words_in_clear = 1'b0;
  longint idle_since = 0;
  int     stream_target [2] = '{0, 0};

  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        reset_done = 1'b0;
        busy_after_reset = 0;
      end else if (!reset_done) begin
        reset_done = 1'b1;
        reset_rise_cycle = cycle;
        idle_since = cycle;
        clearing = 1'b1;
        words_in_clear = act_valid || grd_valid;
      end else begin
        if ($isunknown({ldr_valid, act_ready, grd_ready, lane_busy})) begin
          fail("an output is unknown after reset");
        end

        // the clear after reset: lane_busy high for every bank word, and no drain word
        if (clearing) begin
          words_in_clear |= act_valid || grd_valid;
          if (lane_busy) begin
            busy_after_reset++;
          end else begin
            clearing = 1'b0;
            if (busy_after_reset < CLEAR_WORDS) begin
              fail($sformatf("lane_busy was high for %0d cycles after reset, the clear takes %0d", busy_after_reset,
                             CLEAR_WORDS));
            end
          end
          if (ldr_valid) begin
            fail("drain word during the clear after reset");
          end
          // Words taken during the clear keep lane_busy high after it, so
          // then only its length is checked.
          if (clearing && words_in_clear && busy_after_reset >= CLEAR_WORDS) begin
            clearing = 1'b0;
          end else if (clearing && cycle - reset_rise_cycle > CLEAR_LIMIT) begin
            fail($sformatf("lane_busy still high %0d cycles after reset", CLEAR_LIMIT));
            clearing = 1'b0;
          end
        end

        // an empty lane is idle
        if (act_valid || grd_valid || ldr_valid || drained != expect_end || sent[0] != stream_target[0]
            || sent[1] != stream_target[1]) begin
          idle_since = cycle;
        end else if (cycle - idle_since > 64 && lane_busy && !clearing) begin
          fail("lane_busy stays high with every word sent and drained");
          idle_since = cycle;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset, waits and watchdog
  // --------------------------------------------------------------------------
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    act_valid = 1'b0;
    grd_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_idle(input int limit);
    longint start;
    start = cycle;
    @(negedge clk);
    while (lane_busy || drained < expect_end) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("lane not idle after %0d cycles (%0d of %0d drain words)", limit, drained, expect_end));
        finish_run(1'b1);
      end
    end
  endtask

  initial begin
    longint budget;
    budget = 400000;
    void'($value$plusargs("cycles=%d", budget));
    forever begin
      @(negedge clk);
      if (cycle > budget) begin
        fail($sformatf("watchdog: run not finished after %0d cycles", budget));
        finish_run(1'b1);
      end
      if (checking && cycle - last_progress > 20000) begin
        fail($sformatf("watchdog: no drain word for 20000 cycles (%0d of %0d)", drained, expect_end));
        finish_run(1'b1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic expect_batches(input int first, input int last);
    expect_index = batch_drain_first[first];
    expect_end = batch_drain_first[last];
    drained = batch_drain_first[first];
    stream_target[0] = batch_stream_first[0][last] - batch_stream_first[0][first];
    stream_target[1] = batch_stream_first[1][last] - batch_stream_first[1][first];
    sent[0] = 0;
    sent[1] = 0;
    last_progress = cycle;
  endtask

  // A reset discards what was sent and not drained.
  task automatic abandon_batches();
    expect_end = drained;
    expect_index = drained;
    stream_target[0] = sent[0];
    stream_target[1] = sent[1];
  endtask

  task automatic check_pairs();
    for (int p = 0; p < pair_total; p++) begin
      int first;
      int second;
      longint latency [2];
      first = int'(meta[6 + 4 * batch_total + p] >> 16);
      second = int'(meta[6 + 4 * batch_total + p] & 32'hFFFF);
      foreach (latency[k]) begin
        int b;
        b = (k == 0) ? first : second;
        latency[k] = first_drain_cycle[b] - ((end_sent_cycle[0][b] > end_sent_cycle[1][b]) ? end_sent_cycle[0][b]
                                                                                            : end_sent_cycle[1][b]);
      end
      $display("latency from end word to first drain word: batch %0d %0d cycles, batch %0d %0d cycles", first, latency[0],
               second, latency[1]);
      if (latency[0] != latency[1]) begin
        fail($sformatf("batch %0d takes %0d cycles, its reference batch %0d takes %0d: %s", first, latency[0], second,
                       latency[1], "the issue groups or token hand-overs differ"));
      end
    end
  endtask

  task automatic run_whole_case();
    expect_batches(0, batch_total);
    checking = 1'b1;
    run_batches(0, batch_total);
    wait_idle(200000);
  endtask

  task automatic run_reset();
    // mid-token: part of a batch, then reset
    expect_batches(0, 1);
    expect_end = 0;
    stop_after[0] = 7;
    stop_after[1] = 5;
    checking = 1'b1;
    run_batches(0, 1);
    repeat (20) @(negedge clk);
    stop_after[0] = -1;
    stop_after[1] = -1;
    checking = 1'b0;
    apply_reset(3);
    abandon_batches();
    wait_idle(1000);

    // clean batch
    expect_batches(1, 2);
    checking = 1'b1;
    run_batches(1, 2);
    wait_idle(50000);

    // mid-drain: reset, as long as the top's shortest, after about half the drain words
    expect_batches(2, 3);
    fork
      run_batches(2, 3);
      begin
        while (drained < batch_drain_first[2] + 500) @(negedge clk);
        stop_senders = 1'b1;
        checking = 1'b0;
        apply_reset(38);
      end
    join
    stop_senders = 1'b0;
    abandon_batches();
    wait_idle(1000);

    // clean batch; it must start from a cleared tile
    expect_batches(3, 4);
    checking = 1'b1;
    run_batches(3, 4);
    wait_idle(50000);
  endtask

  // --------------------------------------------------------------------------
  // Resets of minimum length at random points of traffic
  // --------------------------------------------------------------------------
  // Edges are numbered from the first rising edge of clk, which is edge 1.
  // At a falling edge the next rising edge is cycle + 1.
  typedef enum int {
    POINT_SEND,
    POINT_ACCUMULATE,
    POINT_DRAIN,
    POINT_CLEAR,
    POINT_IDLE
  } point_t;

  string  point_name [5] = '{"sending", "accumulation", "drain", "clear", "idle"};
  bit     reset_checks = 1'b0;
  int     reset_edges = 0;
  int     ready_in_reset = 0;
  int     drain_in_reset = 0;
  int     idle_in_reset = 0;
  int     reset_count = 0;
  longint rise_edge = 0;
  int     batches_first_edge [2] = '{0, 0};   // clean batches started at the first, second edge
  int     batches_failed [2] = '{0, 0};

  // What the lane shows at every rising edge at which its logic is in reset:
  // from the second edge with rst_n low to the first edge with it high, since
  // the lane registers rst_n. Outputs are read before the edge updates them,
  // as a receiver takes them.
  bit rst_n_before = 1'b0;

  always @(posedge clk) begin
    if (reset_checks && !rst_n_before) begin
      reset_edges++;
      if (act_ready !== 1'b0 || grd_ready !== 1'b0) begin
        ready_in_reset++;
        fail($sformatf("edge %0d: lane in reset, act_ready %b and grd_ready %b (both must be low)", cycle + 1, act_ready,
                       grd_ready));
      end
      if (ldr_valid !== 1'b0) begin
        drain_in_reset++;
        fail($sformatf("edge %0d: lane in reset, a drain word is offered (ldr_ready %b)", cycle + 1, ldr_ready));
      end
      if (lane_busy !== 1'b1) begin
        idle_in_reset++;
        fail($sformatf("edge %0d: lane in reset, lane_busy %b (must be high)", cycle + 1, lane_busy));
      end
    end
    rst_n_before <= rst_n;
  end

  // rst_n low for exactly that many rising edges, with random words on both
  // streams if noise is set; returns at the falling edge at which rst_n rises.
  task automatic pulse_reset(input int edges, input bit noise);
    rst_n = 1'b0;
    for (int k = 0; k < edges; k++) begin
      act_valid = noise && (random_below(4) != 0);
      act_data  = random_word();
      grd_valid = noise && (random_below(4) != 0);
      grd_data  = random_word();
      @(negedge clk);
    end
    rst_n = 1'b1;
    act_valid = 1'b0;
    act_data  = '0;
    grd_valid = 1'b0;
    grd_data  = '0;
    rise_edge = cycle + 1;
    reset_count++;
  endtask

  // Waits for a random point of the given kind in the batch that is running
  task automatic reach_point(input point_t point, input int b);
    longint start;
    int     target;
    start = cycle;
    unique case (point)
      POINT_SEND: begin
        repeat (1 + random_below(30)) @(negedge clk);
      end
      POINT_ACCUMULATE: begin
        while ((sent[0] < stream_target[0] || sent[1] < stream_target[1]) && cycle - start < 5000) @(negedge clk);
        repeat (random_below(120)) @(negedge clk);
      end
      POINT_DRAIN: begin
        target = batch_drain_first[b] + 1 + random_below(batch_drain_first[b + 1] - batch_drain_first[b] - 2);
        while (drained < target && cycle - start < 10000) @(negedge clk);
        repeat (random_below(3)) @(negedge clk);
      end
      POINT_CLEAR: begin
        repeat (1 + random_below(120)) @(negedge clk);
      end
      POINT_IDLE: begin
      end
    endcase
    stop_senders = 1'b1;
  endtask

  // Part of batch b, then a reset at a random point of the given kind
  task automatic interrupted_batch(input int b, input point_t point, input bit after_reset, input bit first_edge);
    string place;
    expect_batches(b, b + 1);
    checking = 1'b1;
    released_batch = b;
    stop_senders = 1'b0;
    force_first = after_reset;
    if (after_reset) begin
      @(negedge clk);
    end
    if (after_reset && !first_edge) begin
      @(negedge clk);
    end
    fork
      send_stream(0, batch_stream_first[0][b], batch_stream_first[0][b + 1]);
      send_stream(1, batch_stream_first[1][b], batch_stream_first[1][b + 1]);
      reach_point(point, b);
    join
    checking = 1'b0;
    force_first = 1'b0;
    stop_senders = 1'b0;
    place = $sformatf("%0d of %0d activation and %0d of %0d gradient words sent, %0d of %0d drain words taken",
                      sent[0], stream_target[0], sent[1], stream_target[1], drained - batch_drain_first[b],
                      batch_drain_first[b + 1] - batch_drain_first[b]);
    pulse_reset(RESET_MIN, random_below(4) != 0);
    $display("reset %0d: rst_n low at edges %0d to %0d, %s point of batch %0d (%s)", reset_count, rise_edge - RESET_MIN,
             rise_edge - 1, point_name[point], b, place);
    abandon_batches();
  endtask

  // Batch b in full, its first words at the first or second edge after the
  // lane's reset ends, which is the second or third edge after rst_n rose.
  // The lane takes a word whenever valid is high, so these go out while
  // ready is still low. A failed batch is followed by a reset, so that the
  // next one starts from a known state.
  task automatic clean_batch(input int b, input bit first_edge);
    longint start;
    int     errors_before;
    bit     finished;
    string  which;
    which = "second";
    if (first_edge) begin
      which = "first";
    end
    errors_before = errors;
    expect_batches(b, b + 1);
    checking = 1'b1;
    released_batch = b;
    stop_senders = 1'b0;
    force_first = 1'b1;
    @(negedge clk);
    if (!first_edge) begin
      @(negedge clk);
    end
    start = cycle;
    fork
      send_stream(0, batch_stream_first[0][b], batch_stream_first[0][b + 1]);
      send_stream(1, batch_stream_first[1][b], batch_stream_first[1][b + 1]);
      begin
        finished = 1'b0;
        while (!finished && cycle - start < 8000) begin
          @(negedge clk);
          finished = sent[0] == stream_target[0] && sent[1] == stream_target[1] && drained == expect_end && !lane_busy;
        end
        stop_senders = 1'b1;
      end
    join
    checking = 1'b0;
    force_first = 1'b0;
    stop_senders = 1'b0;
    batches_first_edge[first_edge ? 0 : 1]++;
    if (!finished) begin
      fail($sformatf("batch %0d, sent from edge %0d: %0d of %0d drain words after 8000 cycles", b, start + 1,
                     drained - batch_drain_first[b], batch_drain_first[b + 1] - batch_drain_first[b]));
    end
    if (errors != errors_before) begin
      batches_failed[first_edge ? 0 : 1]++;
      $display("batch %0d, first words at edge %0d (%s edge after the lane left reset): FAIL, %0d errors", b, start + 1, which,
               errors - errors_before);
      abandon_batches();
      pulse_reset(RESET_MIN, 1'b0);
      $display("reset %0d: rst_n low at edges %0d to %0d, after the failed batch", reset_count, rise_edge - RESET_MIN,
               rise_edge - 1);
      while (lane_busy) @(negedge clk);
    end else begin
      $display("batch %0d, first words at edge %0d (%s edge after the lane left reset): pass", b, start + 1, which);
    end
  endtask

  task automatic run_reset_random();
    point_t points [10] = '{POINT_SEND, POINT_DRAIN, POINT_ACCUMULATE, POINT_CLEAR, POINT_IDLE, POINT_SEND,
                            POINT_ACCUMULATE, POINT_DRAIN, POINT_CLEAR, POINT_DRAIN};
    random_drain_ready = 1'b1;

    // from the power-up state: rst_n has been low since time zero
    repeat (RESET_MIN) @(negedge clk);
    rst_n = 1'b1;
    rise_edge = cycle + 1;
    $display("reset 0: rst_n low at edges 1 to %0d, from the power-up state", rise_edge - 1);
    reset_checks = 1'b1;
    clean_batch(0, 1'b1);

    for (int i = 0; i < 10; i++) begin
      bit first_edge;
      first_edge = (i % 2) == 0;
      if (points[i] == POINT_CLEAR || points[i] == POINT_IDLE) begin
        pulse_reset(RESET_MIN, random_below(4) != 0);
        $display("reset %0d: rst_n low at edges %0d to %0d, lane idle", reset_count, rise_edge - RESET_MIN,
                 rise_edge - 1);
      end
      if (points[i] != POINT_IDLE) begin
        interrupted_batch(1 + 2 * i, points[i], points[i] == POINT_CLEAR, first_edge);
      end
      clean_batch(2 + 2 * i, first_edge);
    end

    $display("edges with rst_n low after power-up: %0d", reset_edges);
    $display("of these, act_ready or grd_ready high at %0d, ldr_valid high at %0d, lane_busy low at %0d", ready_in_reset,
             drain_in_reset, idle_in_reset);
    $display("clean batches failed: %0d of %0d sent from the first edge after the lane left reset, %0d of %0d from the second",
             batches_failed[0], batches_first_edge[0], batches_failed[1], batches_first_edge[1]);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E37_79B9;
    load_case(test_name);

    // reset at the start of every run; the random reset run makes its own
    rst_n = 1'b0;
    if (test_name != "reset_random") begin
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      wait_idle(1000);
    end

    case (test_name)
      "workload": begin
        longint start;
        real    cycles_per_token;
        run_whole_case();
        start = first_sent_cycle;
        // The drain starts once the lane's last bank write of the batch is done,
        // so the first drain word marks the end of accumulation.
        cycles_per_token = real'(first_drain_cycle[0] - start) / real'(first_tokens);
        $display("FIGURE cycles_per_token %0.2f", cycles_per_token);
        $display("FIGURE products_per_cycle %0d", PRODUCTS);
        if (cycles_per_token * real'(PRODUCTS) / 4.0 > TOKEN_CYCLES_MAX) begin
          fail($sformatf("%0.2f cycles per token at %0d products a cycle; the specification allows %0.0f at four",
                         cycles_per_token, PRODUCTS, TOKEN_CYCLES_MAX));
        end
        $display("FIGURE drain_cycles %0d", last_drain_cycle - first_drain_cycle[0] + 1);
        $display("FIGURE sustained_cycles_per_token %0.2f", real'(last_drain_cycle - start + 1) / real'(first_tokens));
      end
      "hazards": begin
        run_whole_case();
        check_pairs();
      end
      "backpressure": begin
        // the activation sender uses all eight words in flight; gradient
        // words come late and in bursts, so rows wait for their words
        ready_delay[0] = IN_FLIGHT - 1;
        ready_delay[1] = 4;
        random_gaps[0] = 10;
        random_gaps[1] = 35;
        longest_gap[1] = 12;
        random_drain_ready = 1'b1;
        run_whole_case();
      end
      "reset": begin
        run_reset();
      end
      "reset_random": begin
        run_reset_random();
      end
      default: begin
        run_whole_case();
      end
    endcase
    if (random_drain_ready) begin
      $display("most drain words after ldr_ready fell: %0d (at most %0d may arrive)", most_late_words, LATE_DRAIN);
    end
    repeat (50) @(negedge clk);
    finish_run(1'b0);
  end

endmodule
