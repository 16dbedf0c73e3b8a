// ============================================================================
// wge_tb.sv    Self-checking top-level testbench of the engine
// ============================================================================
`timescale 1ns/1ps

module wge_tb;

  import wge_sensor_pkg::*;

  // --------------------------------------------------------------------------
  // Limits and register map
  // --------------------------------------------------------------------------
  localparam int BEATS_MAX    = 8192;
  localparam int DRAIN_MAX    = 16384;
  localparam int COMMANDS_MAX = 256;
  localparam int META_MAX     = 512;
  localparam int BATCHES_MAX  = 64;

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_SHAPE   = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [7:0] REG_STATUS  = 8'h0C;
  localparam logic [7:0] REG_THERMAL = 8'h10;
  localparam logic [7:0] REG_SUPPLY  = 8'h14;
  localparam logic [7:0] REG_CODES   = 8'h18;

  localparam logic [31:0] ID_VALUE      = 32'h5747_4501;
  localparam logic [31:0] SHAPE_RESET   = 32'h00FF_2020;
  localparam logic [31:0] THERMAL_RESET = 32'h0000_7F7F;
  localparam logic [31:0] SUPPLY_RESET  = 32'h0000_8080;

  localparam logic [31:0] STATUS_SHAPE_PENDING = 32'h01;
  localparam logic [31:0] STATUS_BUSY          = 32'h02;
  localparam logic [31:0] STATUS_SENSOR_LATE   = 32'h04;
  localparam logic [31:0] STATUS_CFG_ERROR     = 32'h08;
  localparam logic [31:0] STATUS_THR_REQ       = 32'h10;
  localparam logic [31:0] STATUS_THERMAL_TRIP  = 32'h20;
  localparam logic [31:0] STATUS_SUPPLY_TRIP   = 32'h40;

  // Timing figures of the specification
  localparam real RESET_MIN_NS       = 40.0;   // shortest rst_n pulse
  localparam int  READY_AFTER_RESET  = 150;    // clk cycles from rst_n rising to opd_ready
  localparam real STATUS_AGE_NS      = 1000.0; // oldest level bit or code seen in a read
  localparam real RELOAD_NS          = 2000.0; // clk domain holds the registers again
  localparam int  RESET_EDGES        = 4;      // edges for a synchroniser to pass reset
  localparam int  PRODUCTS           = 4;      // products per lane per cycle, the lane's default
  localparam real TOKEN_CYCLES_MAX   = 85.0;   // cycles per token at 50% density and four products

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  real          period_ns = 1.0666;
  real          rp_period_ns = 10.0;
  bit           clk_running = 1'b1;
  bit           rp_running = 1'b1;
  logic         clk = 1'b0;
  logic         rp_clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         opd_valid = 1'b0;
  logic         opd_ready;
  logic [255:0] opd_data = '0;
  logic         opd_last = 1'b0;
  logic         drn_valid;
  logic         drn_ready = 1'b0;
  logic [255:0] drn_data;
  logic         drn_last;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [7:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         thr_req;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  wge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .opd_valid (opd_valid),
    .opd_ready (opd_ready),
    .opd_data  (opd_data),
    .opd_last  (opd_last),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .drn_last  (drn_last),
    .rp_clk    (rp_clk),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .thr_req   (thr_req),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  wge_capture_check u_capture_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .thr_req  (thr_req),
    .rp_clk   (rp_clk),
    .rp_req   (rp_req),
    .rp_we    (rp_we),
    .rp_addr  (rp_addr),
    .rp_wdata (rp_wdata),
    .rp_ack   (rp_ack),
    .rp_rdata (rp_rdata)
  );

  // A stopped clock stays low, so that restarting it gives a clean rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = clk_running ? ~clk : 1'b0;
    end
  end

  initial begin
    #(rp_period_ns / 4.0);
    forever begin
      #(rp_period_ns / 2.0);
      rp_clk = rp_running ? ~rp_clk : 1'b0;
    end
  end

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

  task automatic finish_run();
    $display("sensor captures checked: %0d", u_capture_check.captures);
    if (ready_cycles_max >= 0) begin
      $display("FIGURE ready_after_reset_cycles %0d", ready_cycles_max);
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Own generator, so that a run repeats whatever seeds the simulator's
  int unsigned random_state = 32'h2545_F491;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  logic [287:0] opd_mem [BEATS_MAX];
  logic [259:0] drn_mem [DRAIN_MAX];
  logic [127:0] cmd_mem [COMMANDS_MAX];
  logic [31:0]  meta [META_MAX];

  int beat_total;
  int drain_total;
  int command_total;
  int batch_total;
  int first_tokens;
  int pair_total;
  int batch_first_beat [BATCHES_MAX];
  int batch_beats [BATCHES_MAX];
  int batch_first_drain [BATCHES_MAX];
  int batch_drains [BATCHES_MAX];
  logic [31:0] batch_shape [BATCHES_MAX];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/top_", name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "opd.hex"}, opd_mem);
    $readmemh({folder, "drn.hex"}, drn_mem);
    $readmemh({folder, "cmd.hex"}, cmd_mem);
    beat_total    = int'(meta[0]);
    drain_total   = int'(meta[1]);
    command_total = int'(meta[2]);
    batch_total   = int'(meta[3]);
    first_tokens  = int'(meta[4]);
    pair_total    = int'(meta[5]);
    if (beat_total > BEATS_MAX || drain_total > DRAIN_MAX || command_total > COMMANDS_MAX || batch_total > BATCHES_MAX
        || batch_total == 0) begin
      fail($sformatf("case %s does not fit the bench's tables", name));
      finish_run();
    end
    for (int b = 0; b < batch_total; b++) begin
      batch_first_beat[b]  = int'(meta[6 + 5 * b]);
      batch_beats[b]       = int'(meta[7 + 5 * b]);
      batch_first_drain[b] = int'(meta[8 + 5 * b]);
      batch_drains[b]      = int'(meta[9 + 5 * b]);
      batch_shape[b]       = meta[10 + 5 * b];
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle counts and reset tracking
  // --------------------------------------------------------------------------
  // The bench drives and samples every port on the falling edge of its clock.
  // Outputs are registered, so what is seen there is what the next rising
  // edge uses, and a handshake seen there completes at that edge.
  longint cycle = 0;
  longint rp_cycle = 0;
  int     clk_reset_edges = 0;             // clk edges seen with rst_n low
  int     rp_reset_edges = 0;
  bit     clk_reset_seen = 1'b0;           // the clk domain has seen rst_n low since its last rise
  bit     started = 1'b0;                  // the first reset is over

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      clk_reset_edges <= clk_reset_edges + 1;
      clk_reset_seen <= 1'b1;
    end else begin
      clk_reset_edges <= 0;
    end
  end

  always @(posedge rp_clk) begin
    rp_cycle <= rp_cycle + 1;
    rp_reset_edges <= rst_n ? 0 : rp_reset_edges + 1;
  end

  // --------------------------------------------------------------------------
  // clk-domain port checks
  // --------------------------------------------------------------------------
  longint rise_cycle = 0;                 // clk edges before rst_n last rose
  bit     waiting_ready = 1'b0;
  longint ready_cycles_max = -1;           // longest wait for opd_ready in the run
  int     ready_falls = 0;                 // falls of opd_ready outside reset
  logic   ready_seen = 1'b0;

  longint rise_rp_cycle = 0;               // rp_clk edges before rst_n last rose

  always @(posedge rst_n) begin
    rise_cycle = cycle;
    rise_rp_cycle = rp_cycle;
  end

  // The wait for opd_ready counts the clk edges after rst_n rises, up to the
  // edge that raises it.
  initial begin
    forever begin
      @(negedge clk);
      if (clk_reset_edges >= RESET_EDGES) begin
        if (opd_ready !== 1'b0 || drn_valid !== 1'b0) begin
          fail($sformatf("opd_ready %b, drn_valid %b while the clk domain is in reset", opd_ready, drn_valid));
        end
      end
      if (!rst_n) begin
        waiting_ready = 1'b0;
      end else if (clk_reset_seen) begin
        clk_reset_seen = 1'b0;
        waiting_ready = 1'b1;
      end else if (waiting_ready) begin
        if (opd_ready === 1'b1) begin
          waiting_ready = 1'b0;
          ready_cycles_max = (cycle - rise_cycle > ready_cycles_max) ? cycle - rise_cycle : ready_cycles_max;
        end else if (cycle - rise_cycle == READY_AFTER_RESET) begin
          fail($sformatf("opd_ready still low %0d clk cycles after rst_n rose; the specification allows %0d",
                         READY_AFTER_RESET, READY_AFTER_RESET));
        end else if (cycle - rise_cycle > 2 * READY_AFTER_RESET) begin
          waiting_ready = 1'b0;
        end
      end
      if (rst_n && clk_reset_edges == 0 && ready_seen === 1'b1 && opd_ready === 1'b0) begin
        ready_falls++;
      end
      ready_seen = opd_ready;
      if (started && rst_n && !waiting_ready && $isunknown({opd_ready, drn_valid, thr_req})) begin
        fail($sformatf("unknown output after reset: opd_ready %b drn_valid %b thr_req %b", opd_ready, drn_valid, thr_req));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand feeder
  // --------------------------------------------------------------------------
  int     accepted = 0;                    // beats taken, as counted in the case's numbering
  int     gap_percent = 0;                 // beats preceded by a random gap
  bit     feeding = 1'b0;
  int     generation = 0;                  // a reset in a run abandons the batches of the last generation
  longint first_accept_cycle = -1;
  longint last_accept_cycle [BATCHES_MAX];
  int     command_done = 0;

  function automatic bit held_by_command(input int beat);
    for (int c = command_done; c < command_total; c++) begin
      if (int'(cmd_mem[c][87:72]) <= beat) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int batch_of_beat(input int beat);
    for (int b = 0; b < batch_total; b++) begin
      if (beat < batch_first_beat[b] + batch_beats[b]) begin
        return b;
      end
    end
    return batch_total - 1;
  endfunction

  // Offers beats first..last-1, from the next falling edge of clk on. Each
  // pass ends on a falling edge; a beat is driven there and taken at the next
  // rising edge if opd_ready is seen high.
  task automatic feed(input int first, input int last, input bit offer_at_once = 1'b0);
    int beat;
    int own;
    own = generation;
    beat = first;
    feeding = 1'b1;
    @(negedge clk);
    accepted = first;
    while (beat < last && own == generation) begin
      logic [287:0] entry;
      int           gap;
      entry = opd_mem[beat];
      gap = offer_at_once ? 0 : int'(entry[271:260]);
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        gap += 1 + random_below(6);
      end
      while ((held_by_command(beat) || drained < int'(entry[287:272]) || gap > 0) && own == generation) begin
        if (!held_by_command(beat) && drained >= int'(entry[287:272])) begin
          gap--;
        end
        opd_valid = 1'b0;
        @(negedge clk);
      end
      if (own != generation) begin
        break;
      end
      opd_valid = 1'b1;
      opd_data = entry[255:0];
      opd_last = entry[256];
      while (opd_ready !== 1'b1 && own == generation) begin
        @(negedge clk);
      end
      if (own != generation) begin
        break;
      end
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      if (entry[256]) begin
        last_accept_cycle[batch_of_beat(beat)] = cycle;
      end
      beat++;
      accepted = beat;
      offer_at_once = 1'b0;
      @(negedge clk);
      opd_valid = 1'b0;
    end
    opd_valid = 1'b0;
    opd_last = 1'b0;
    feeding = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Drain checker and drn_ready
  // --------------------------------------------------------------------------
  int           drained = 0;               // drain beats taken, in the case's numbering
  int           drain_end = 0;             // beats expected until here
  bit           random_drain_ready = 1'b0;
  bit           hold_drain = 1'b0;
  bit           checking = 1'b0;
  int           ready_dwell = 0;
  longint       first_drain_cycle [BATCHES_MAX];
  longint       last_drain_cycle = 0;
  longint       last_progress = 0;
  logic         held_valid = 1'b0;
  logic [256:0] held_beat;

  function automatic int batch_of_drain(input int index);
    for (int b = 0; b < batch_total; b++) begin
      if (index < batch_first_drain[b] + batch_drains[b]) begin
        return b;
      end
    end
    return batch_total - 1;
  endfunction

  function automatic string lane_words(input logic [255:0] data);
    string text;
    text = "";
    for (int k = 7; k >= 0; k--) begin
      text = {text, $sformatf(" %08h", data[32 * k +: 32])};
    end
    return text;
  endfunction

  initial begin
    forever begin
      @(negedge clk);

      // drn_ready for the coming edge
      if (!rst_n || hold_drain) begin
        drn_ready = 1'b0;
      end else if (random_drain_ready) begin
        if (ready_dwell == 0) begin
          drn_ready = ~drn_ready;
          ready_dwell = drn_ready ? random_below(12) : random_below(8);
        end else begin
          ready_dwell--;
        end
      end else begin
        drn_ready = 1'b1;
      end

      // a held beat stays until it is taken
      if (rst_n && clk_reset_edges == 0 && held_valid && (drn_valid !== 1'b1 || {drn_last, drn_data} !== held_beat)) begin
        fail("drain beat changed or withdrawn before it was taken");
      end
      held_valid = drn_valid === 1'b1 && drn_ready !== 1'b1 && rst_n;
      held_beat = {drn_last, drn_data};

      if (rst_n && checking && drn_valid === 1'b1) begin
        int b;
        int place;
        b = batch_of_drain(drained);
        place = drained - batch_first_drain[b];
        if (drained >= drain_end) begin
          if (drn_ready) begin
            fail($sformatf("drain beat with none expected (after %0d beats): last %b%s", drained, drn_last,
                           lane_words(drn_data)));
          end
        end else begin
          if (place == 0 && first_drain_cycle[b] < 0) begin
            first_drain_cycle[b] = cycle;
          end
          if (drn_ready) begin
            logic [259:0] expected;
            expected = drn_mem[drained];
            if (drn_data !== expected[255:0] || drn_last !== expected[256]) begin
              int columns;
              columns = int'(batch_shape[b][13:8]);
              fail($sformatf("drain beat %0d (batch %0d, beat %0d: row %0d, column %0d) lanes 7..0\n  expected last %b%s\n  got      last %b%s",
                             drained, b, place, place / columns, place % columns, expected[256], lane_words(expected[255:0]),
                             drn_last, lane_words(drn_data)));
            end
            drained++;
            last_drain_cycle = cycle;
            last_progress = cycle;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port master and checks
  // --------------------------------------------------------------------------
  bit          rp_busy = 1'b0;
  bit          prompt_release = 1'b0;     // release each request at its acknowledge
  longint      ack_rp_cycle = 0;           // rp_clk cycle at which the last access was acknowledged
  logic        access_aborted;
  logic [31:0] first_rdata;
  bit          reading = 1'b0;
  logic        rp_ack_seen = 1'b0;

  // Four-phase rules: a change of rp_ack at a rising edge of rp_clk must
  // follow the rp_req sampled at that edge.
  logic rp_req_at_edge = 1'b0;

  always @(posedge rp_clk) begin
    rp_req_at_edge <= rp_req;
  end

  initial begin
    forever begin
      @(negedge rp_clk);
      if (rp_reset_edges >= RESET_EDGES - 1 && rp_ack !== 1'b0) begin
        fail("rp_ack high while the register domain is in reset");
      end
      if (rst_n && rp_reset_edges == 0 && started) begin
        if ($isunknown(rp_ack)) begin
          fail("rp_ack unknown after reset");
        end
        if (rp_ack === 1'b1 && rp_ack_seen === 1'b0 && rp_req_at_edge !== 1'b1) begin
          fail("rp_ack rose with no request");
        end
        if (rp_ack === 1'b0 && rp_ack_seen === 1'b1 && rp_req_at_edge === 1'b1) begin
          fail("rp_ack fell while rp_req was still high");
        end
        if (rp_ack === 1'b1 && rp_ack_seen === 1'b1 && reading && rp_rdata !== first_rdata) begin
          fail("rp_rdata changed while rp_ack was high");
        end
      end
      rp_ack_seen = rp_ack;
    end
  end

  // One access. A reset of the register domain during it ends it, as the
  // master's own reset would; a reset of the clk domain alone does not.
  task automatic rp_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    longint start;
    while (rp_busy) @(negedge rp_clk);
    rp_busy = 1'b1;
    access_aborted = 1'b0;
    @(negedge rp_clk);
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    reading = !write;
    start = rp_cycle;
    do begin
      @(negedge rp_clk);
      if (rp_reset_edges != 0) begin
        access_aborted = 1'b1;
      end else if (rp_cycle - start > 400) begin
        fail($sformatf("no rp_ack %s address %02h within 400 rp_clk cycles", write ? "writing" : "reading", address));
        access_aborted = 1'b1;
      end
    end while (rp_ack !== 1'b1 && !access_aborted);
    ack_rp_cycle = rp_cycle;
    rdata = rp_rdata;
    first_rdata = rp_rdata;

    // hold the request a little longer at random, then release it
    if (!access_aborted && !prompt_release) begin
      repeat (random_below(3)) @(negedge rp_clk);
    end
    rp_req = 1'b0;
    reading = 1'b0;
    start = rp_cycle;
    while (rp_ack !== 1'b0 && rp_reset_edges == 0) begin
      @(negedge rp_clk);
      if (rp_cycle - start > 400) begin
        fail("rp_ack did not fall within 400 rp_clk cycles");
        break;
      end
    end
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    rp_busy = 1'b0;
  endtask

  task automatic rp_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    rp_access(1'b1, address, data, ignored);
  endtask

  task automatic rp_read(input logic [7:0] address, output logic [31:0] data);
    rp_access(1'b0, address, '0, data);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    rp_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("read of %02h gave %08h, expected %08h under mask %08h", address, value, expected, mask));
    end
  endtask

  // Reads until the masked value matches; level bits and codes may be up to
  // 1 us old, so the wait allows that and the crossing.
  task automatic poll_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input real limit_ns = STATUS_AGE_NS + 1000.0);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      rp_read(address, value);
      if ((value & mask) === (expected & mask)) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("read of %02h still %08h after %0.0f ns, expected %08h under mask %08h", address, value, limit_ns,
                       expected, mask));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Case commands
  // --------------------------------------------------------------------------
  task automatic run_commands(input int first, input int last);
    int own;
    own = generation;
    for (int c = first; c < last && own == generation; c++) begin
      logic [127:0] entry;
      entry = cmd_mem[c];
      while ((accepted < int'(entry[119:104]) || drained < int'(entry[103:88])) && own == generation) @(negedge rp_clk);
      if (own != generation) begin
        break;
      end
      unique case (entry[127:120])
        8'd0: rp_write(entry[71:64], entry[31:0]);
        8'd1: poll_expect(entry[71:64], entry[31:0], entry[63:32]);
        default: read_expect(entry[71:64], entry[31:0], entry[63:32]);
      endcase
      command_done = c + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset and waits
  // --------------------------------------------------------------------------
  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit);
    longint start;
    start = cycle;
    @(negedge clk);
    while (opd_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("opd_ready low for %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_drained(input int target, input int limit);
    longint start;
    int     own;
    own = generation;
    start = cycle;
    while (drained < target && own == generation) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d drain beats after %0d cycles", drained, target, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
    @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    longint budget;
    budget = 300000;
    void'($value$plusargs("cycles=%d", budget));
    forever begin
      #(period_ns * 1000.0);
      if (real'($realtime) > real'(budget) * period_ns) begin
        fail($sformatf("watchdog: the run took longer than %0d clk periods", budget));
        finish_run();
      end
      if (checking && drained < drain_end && cycle - last_progress > 30000) begin
        fail($sformatf("watchdog: no drain beat for 30000 cycles (%0d of %0d taken, %0d operand beats accepted)",
                       drained, drain_end, accepted));
        finish_run();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic expect_batches(input int first, input int last);
    drained = batch_first_drain[first];
    drain_end = batch_first_drain[last - 1] + batch_drains[last - 1];
    for (int b = first; b < last; b++) begin
      first_drain_cycle[b] = -1;
    end
    last_progress = cycle;
    checking = 1'b1;
  endtask

  // Operand beats, commands and drain checks of batches first..last-1
  task automatic run_batches(input int first, input int last, input bit offer_at_once = 1'b0);
    int first_command;
    int last_command;
    int own;
    own = generation;
    expect_batches(first, last);
    first_command = command_total;
    last_command = 0;
    for (int c = 0; c < command_total; c++) begin
      if (int'(cmd_mem[c][87:72]) >= batch_first_beat[first]
          && int'(cmd_mem[c][87:72]) <= batch_first_beat[last - 1] + batch_beats[last - 1]) begin
        first_command = (c < first_command) ? c : first_command;
        last_command = c + 1;
      end
    end
    command_done = (first_command < last_command) ? first_command : command_total;
    fork
      feed(batch_first_beat[first], batch_first_beat[last - 1] + batch_beats[last - 1], offer_at_once);
      if (first_command < last_command) begin
        run_commands(first_command, last_command);
      end
    join
    // a reset that abandons these batches also ends the wait for their drain
    if (own == generation) begin
      wait_drained(drain_end, 200000);
    end
    command_done = command_total;
  endtask

  task automatic start_run(input real low_ns = RESET_MIN_NS);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    started = 1'b1;
  endtask

  task automatic quiet_end();
    checking = 1'b1;
    drain_end = drained;
    repeat (200) @(negedge clk);
  endtask

  task automatic check_pairs();
    for (int p = 0; p < pair_total; p++) begin
      int     first;
      int     second;
      longint latency [2];
      first = int'(meta[6 + 5 * batch_total + p] >> 16);
      second = int'(meta[6 + 5 * batch_total + p] & 32'hFFFF);
      latency[0] = first_drain_cycle[first] - last_accept_cycle[first];
      latency[1] = first_drain_cycle[second] - last_accept_cycle[second];
      $display("cycles from opd_last to the first drain beat: batch %0d %0d, batch %0d %0d", first, latency[0], second,
               latency[1]);
      if (latency[0] != latency[1]) begin
        fail($sformatf("batch %0d takes %0d cycles and its reference batch %0d %0d: %s", first, latency[0], second,
                       latency[1], "the issue groups or token hand-overs differ"));
      end
    end
  endtask

  // Every case whose batches run back to back from one reset
  task automatic test_case();
    start_run();
    wait_ready(READY_AFTER_RESET + 10);
    run_batches(0, batch_total);
    check_pairs();
    quiet_end();
  endtask

  task automatic test_workload();
    real cycles_per_token;
    start_run();
    wait_ready(READY_AFTER_RESET + 10);
    run_batches(0, 1);
    // cycles_per_token runs from the first operand beat accepted to the first
    // drain beat valid. The drain starts once the last bank write of the batch
    // is done, so this is the accumulation time of the 64 tokens.
    cycles_per_token = real'(first_drain_cycle[0] - first_accept_cycle) / real'(first_tokens);
    $display("FIGURE cycles_per_token %0.2f", cycles_per_token);
    $display("FIGURE products_per_cycle %0d", PRODUCTS);
    if (cycles_per_token * real'(PRODUCTS) / 4.0 > TOKEN_CYCLES_MAX) begin
      fail($sformatf("%0.2f cycles per token at %0d products a cycle; the specification allows %0.0f at four",
                     cycles_per_token, PRODUCTS, TOKEN_CYCLES_MAX));
    end
    $display("FIGURE drain_cycles %0d", last_drain_cycle - first_drain_cycle[0] + 1);
    $display("FIGURE sustained_cycles_per_token %0.2f", real'(last_drain_cycle - first_accept_cycle + 1) / real'(first_tokens));
    quiet_end();
  endtask

  // --------------------------------------------------------------------------
  // Register port run
  // --------------------------------------------------------------------------
  task automatic test_regport();
    logic [31:0] value;

    // a request in the first rp_clk cycle after reset
    rst_n = 1'b0;
    #(RESET_MIN_NS + 3.0);
    rst_n = 1'b1;
    started = 1'b1;
    read_expect(REG_ID, ID_VALUE);

    // reset values
    read_expect(REG_SHAPE, SHAPE_RESET);
    read_expect(REG_CONTROL, 32'h0);
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_THERMAL, THERMAL_RESET);
    read_expect(REG_SUPPLY, SUPPLY_RESET);
    read_expect(REG_CODES, 32'h0);

    // unused addresses read zero and ignore writes
    for (int k = 0; k < 5; k++) begin
      logic [7:0] unused;
      unused = (k == 0) ? 8'h1C : (k == 1) ? 8'h20 : (k == 2) ? 8'h44 : (k == 3) ? 8'h80 : 8'hFC;
      rp_write(unused, 32'hFFFF_FFFF);
      read_expect(unused, 32'h0);
    end
    read_expect(REG_SHAPE, SHAPE_RESET);
    read_expect(REG_CONTROL, 32'h0);
    read_expect(REG_THERMAL, THERMAL_RESET);

    // address bits 1:0 are ignored
    read_expect(8'h01, ID_VALUE);
    read_expect(8'h07, SHAPE_RESET);
    rp_write(8'h13, 32'h0000_2211);
    read_expect(REG_THERMAL, 32'h0000_2211);

    // write and read back, unused bits read zero
    rp_write(REG_CONTROL, 32'hFFFF_FFFE);
    read_expect(REG_CONTROL, 32'h2);
    rp_write(REG_CONTROL, 32'h0000_0002);
    read_expect(REG_CONTROL, 32'h2);
    rp_write(REG_CONTROL, 32'h0);
    read_expect(REG_CONTROL, 32'h0);
    rp_write(REG_THERMAL, 32'hFFFF_8001);
    read_expect(REG_THERMAL, 32'h0000_8001);
    rp_write(REG_SUPPLY, 32'h1234_7F80);
    read_expect(REG_SUPPLY, 32'h0000_7F80);
    rp_write(REG_SHAPE, 32'hFFA5_D1C5);
    read_expect(REG_SHAPE, 32'h00A5_1105);
    rp_write(REG_SHAPE, 32'h0001_0101);
    read_expect(REG_SHAPE, 32'h0001_0101);
    rp_write(REG_SHAPE, SHAPE_RESET);
    read_expect(REG_SHAPE, SHAPE_RESET);

    // read-only registers ignore writes
    rp_write(REG_ID, 32'h0);
    read_expect(REG_ID, ID_VALUE);
    rp_write(REG_CODES, 32'hFFFF_FFFF);
    read_expect(REG_CODES, 32'h0);
    rp_write(REG_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_STATUS, 32'h0);

    // a dropped SHAPE write sets cfg_error; writing 0 keeps it, writing 1 clears it
    rp_write(REG_SHAPE, 32'h00FF_2000);
    read_expect(REG_SHAPE, SHAPE_RESET);
    poll_expect(REG_STATUS, STATUS_CFG_ERROR, STATUS_CFG_ERROR);
    rp_write(REG_STATUS, 32'h0);
    read_expect(REG_STATUS, STATUS_CFG_ERROR, STATUS_CFG_ERROR);
    rp_write(REG_STATUS, STATUS_CFG_ERROR);
    poll_expect(REG_STATUS, 32'h0, STATUS_CFG_ERROR);
    read_expect(REG_STATUS, 32'h0);

    // busy and shape_pending while a batch waits in its drain (drn_ready held
    // low); the batch keeps its shape and opd_ready stays low until the change applies
    expect_batches(0, 1);
    hold_drain = 1'b1;
    feed(batch_first_beat[0], batch_beats[0]);
    poll_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_SHAPE_PENDING);
    rp_write(REG_SHAPE, 32'h00FF_1010);
    poll_expect(REG_STATUS, STATUS_SHAPE_PENDING | STATUS_BUSY, STATUS_SHAPE_PENDING | STATUS_BUSY);
    read_expect(REG_SHAPE, 32'h00FF_1010);
    repeat (20) begin
      @(negedge clk);
      if (opd_ready !== 1'b0) begin
        fail("opd_ready high while a shape change waits for a batch to drain");
      end
    end
    hold_drain = 1'b0;
    wait_drained(drain_end, 100000);
    wait_ready(1000);
    poll_expect(REG_STATUS, 32'h0, STATUS_SHAPE_PENDING | STATUS_BUSY);
    wait_ns(STATUS_AGE_NS + 200.0);
    read_expect(REG_STATUS, 32'h0);
    quiet_end();
  endtask

  // --------------------------------------------------------------------------
  // Reset run
  // --------------------------------------------------------------------------
  // Batches of the top_reset case: 0..5 32x32 with every lane, 6 is 4x6 with
  // lanes 0x5A, 7 is 8x8 with lanes 0x0F, 8 is 32x32 with one token.
  task automatic abandon();
    generation++;
    checking = 1'b0;
    opd_valid = 1'b0;
    opd_last = 1'b0;
  endtask

  task automatic set_shape(input logic [31:0] shape);
    rp_write(REG_SHAPE, shape);
    read_expect(REG_SHAPE, shape);
  endtask

  // Reset of one domain alone: the other domain's clock stops just before
  // rst_n falls and starts again just after it rises, so that domain sees no
  // edge with rst_n low.
  task automatic reset_clk_domain_alone();
    rp_running = 1'b0;
    #(0.1);
    pulse_reset(RESET_MIN_NS);
    #(0.1);
    rp_running = 1'b1;
  endtask

  task automatic reset_register_domain_alone();
    clk_running = 1'b0;
    #(0.1);
    pulse_reset(RESET_MIN_NS);
    #(0.1);
    clk_running = 1'b1;
  endtask

  // Points of a write's crossing at which one domain alone is reset: a write
  // takes up to 9 rp_clk cycles to its acknowledge and up to 3 more to its end.
  // Copies between the domains follow each other at a steady pace, so a write
  // started a fixed number of cycles after the acknowledge of the one before
  // meets the copies at the same place each time.
  localparam int CLK_RESET_POINTS = 112;   // clk cycles, 12 rp_clk cycles
  localparam int RP_RESET_POINTS  = 24;    // half rp_clk cycles
  localparam int WRITE_SPACING    = 8;     // rp_clk cycles from an acknowledge to the next write

  task automatic test_reset();
    int          seed_delay;
    int          errors_before;
    int unsigned reset_conversions;
    realtime     reset_end;

    // minimum reset, an operand beat offered in the first cycle after it
    $display("reset run: minimum reset, beat offered at once");
    start_run(RESET_MIN_NS);
    run_batches(0, 1, 1'b1);

    // reset in the middle of a batch, then a clean batch
    $display("reset run: reset in a batch");
    fork
      run_batches(1, 2);
      begin
        while (accepted < batch_first_beat[1] + batch_beats[1] / 2) @(negedge clk);
        abandon();
        pulse_reset(RESET_MIN_NS);
      end
    join
    wait_ready(READY_AFTER_RESET + 10);
    run_batches(2, 3);

    // reset in the middle of a drain, then a clean batch
    $display("reset run: reset in a drain");
    fork
      run_batches(3, 4);
      begin
        while (drained < batch_first_drain[3] + 300) @(negedge clk);
        abandon();
        pulse_reset(RESET_MIN_NS);
      end
    join
    wait_ready(READY_AFTER_RESET + 10);
    run_batches(4, 5);

    // minimum reset from a random point of a batch
    $display("reset run: reset at a random point");
    seed_delay = random_below(1500);
    fork
      run_batches(5, 6);
      begin
        repeat (seed_delay) @(negedge clk);
        abandon();
        #(random_below(1000) * 0.001);
        pulse_reset(RESET_MIN_NS);
      end
    join
    wait_ready(READY_AFTER_RESET + 10);
    run_batches(0, 1);

    // reset at each phase of a SHAPE write's crossing; the write is lost
    $display("reset run: reset in a register write");
    // (a write takes six to nine rp_clk cycles from request to acknowledge)
    for (int phase = 0; phase < 22; phase++) begin
      fork
        rp_write(REG_SHAPE, batch_shape[6]);
        begin
          @(posedge rp_req);
          #(rp_period_ns / 2.0 * phase + 0.37);
          pulse_reset(RESET_MIN_NS);
        end
      join
      read_expect(REG_SHAPE, SHAPE_RESET);
      if (phase % 4 == 1) begin
        wait_ready(READY_AFTER_RESET + 10);
        run_batches(8, 9);
      end
    end
    set_shape(batch_shape[6]);
    run_batches(6, 7);

    // clk domain alone (rp_clk stopped): the engine takes the registers again
    $display("reset run: clk domain alone");
    set_shape(batch_shape[7]);
    run_batches(7, 8);
    fork
      run_batches(7, 8);
      begin
        while (accepted < batch_first_beat[7] + batch_beats[7] / 2) @(negedge clk);
        abandon();
        @(negedge rp_clk);
        rp_running = 1'b0;
        pulse_reset(RESET_MIN_NS);
        #(rp_period_ns);
        rp_running = 1'b1;
      end
    join
    wait_ns(RELOAD_NS);
    run_batches(7, 8);

    // clk domain alone with the reset shape, an operand beat in the first cycle after it
    $display("reset run: clk domain alone, beat offered at once");
    set_shape(SHAPE_RESET);
    @(negedge rp_clk);
    rp_running = 1'b0;
    pulse_reset(RESET_MIN_NS);
    run_batches(8, 9, 1'b1);
    rp_running = 1'b1;

    // register domain alone (clk stopped) in the middle of a batch: the
    // registers return to reset, the batch keeps its shape, the next takes the reset shape
    $display("reset run: register domain alone");
    set_shape(batch_shape[7]);
    fork
      run_batches(7, 8);
      begin
        while (accepted < batch_first_beat[7] + batch_beats[7] / 2) @(negedge clk);
        @(negedge clk);
        clk_running = 1'b0;
        pulse_reset(RESET_MIN_NS);
        fork
          read_expect(REG_SHAPE, SHAPE_RESET);
        join_none
        #(RESET_MIN_NS);
        clk_running = 1'b1;
      end
    join
    read_expect(REG_CONTROL, 32'h0);
    run_batches(8, 9);

    // clk domain alone at each clk cycle of a SHAPE write, from the request
    // to the end of the access: the write is acknowledged and kept, and the
    // engine takes it again from the next copy. The clk domain's copy of the
    // registers returns to reset, sensor enable included, so with the sensor
    // enabled the first conversion after the reset shows that a full copy,
    // SHAPE with it, has arrived. An empty engine lowers opd_ready for two
    // cycles when it applies a shape, so a second fall would show a replay.
    $display("reset run: clk domain alone in each cycle of a register write");
    rp_write(REG_CONTROL, 32'h1);
    for (int point = 0; point < CLK_RESET_POINTS; point++) begin
      errors_before = errors;
      rp_write(REG_SHAPE, batch_shape[7]);
      while (rp_cycle < ack_rp_cycle + WRITE_SPACING) @(negedge rp_clk);
      fork
        rp_write(REG_SHAPE, batch_shape[6]);
        begin
          @(posedge rp_req);
          repeat (point + 1) @(negedge clk);
          reset_clk_domain_alone();
          ready_falls = 0;
          reset_conversions = conversions;
          reset_end = $realtime;
        end
      join
      while (conversions == reset_conversions && $realtime - reset_end < RELOAD_NS + 3.0 * CONVERSION_NS) begin
        @(negedge clk);
      end
      if (conversions == reset_conversions) begin
        fail($sformatf("no copy of the registers reached the clk domain within %0.0f ns of its reset", RELOAD_NS));
      end
      wait_ready(READY_AFTER_RESET + 10);
      if (ready_falls > 1) begin
        fail($sformatf("the engine applied a shape %0d times after the reset, expected at most once", ready_falls));
      end
      run_batches(6, 7);
      read_expect(REG_SHAPE, batch_shape[6]);
      poll_expect(REG_STATUS, 32'h0, STATUS_SHAPE_PENDING | STATUS_BUSY | STATUS_CFG_ERROR);
      if (errors != errors_before) begin
        $display("  (clk domain reset %0d clk cycles after the SHAPE write's request)", point);
      end
    end
    rp_write(REG_CONTROL, 32'h0);

    // register domain alone at each half rp_clk cycle of a SHAPE write: the
    // write is lost, CONTROL and cfg_error return to reset, and the engine
    // takes the reset shape as a new write. Once the copy of a later write
    // has arrived, no change may be pending.
    $display("reset run: register domain alone in each cycle of a register write");
    for (int point = 0; point < RP_RESET_POINTS; point++) begin
      errors_before = errors;
      rp_write(REG_CONTROL, 32'h2);
      rp_write(REG_SHAPE, 32'h00FF_2000);
      rp_write(REG_SHAPE, batch_shape[7]);
      while (rp_cycle < ack_rp_cycle + WRITE_SPACING) @(negedge rp_clk);
      fork
        rp_write(REG_SHAPE, batch_shape[6]);
        begin
          @(posedge rp_req);
          #(rp_period_ns / 2.0 * point + 0.37);
          reset_register_domain_alone();
        end
      join
      read_expect(REG_SHAPE, SHAPE_RESET);
      read_expect(REG_CONTROL, 32'h0);
      rp_write(REG_CONTROL, 32'h0);
      poll_expect(REG_STATUS, 32'h0, STATUS_SHAPE_PENDING | STATUS_BUSY | STATUS_CFG_ERROR, RELOAD_NS);
      if (point % 6 == 1) begin
        run_batches(8, 9);
      end
      if (errors != errors_before) begin
        $display("  (register domain reset %0.1f rp_clk cycles after the SHAPE write's request)", point / 2.0);
      end
    end
    test_copy_clk_alone();
    quiet_end();
  endtask

  // --------------------------------------------------------------------------
  // Reset cycles run
  // --------------------------------------------------------------------------
  // Minimum resets of both domains in each clk cycle of a register write, and
  // of each domain alone and of both from random points of the traffic, each
  // followed by an access on both ports in the first cycle after it.
  localparam int FULL_RESET_POINTS = 112;  // clk cycles, 12 rp_clk cycles
  localparam int RANDOM_POINTS     = 10;
  localparam int CLK_ALONE_EDGES   = 4;    // clk edges that reset the clk domain alone
  localparam int RP_ALONE_EDGES    = 2;    // rp_clk edges that reset the register domain alone

  typedef enum int {
    RESET_BOTH,
    RESET_CLK_STOPPED,                      // clk domain alone for 40 ns, rp_clk stopped
    RESET_CLK_EDGES,                        // clk domain alone for four clk edges, between two rp_clk edges
    RESET_RP_STOPPED,                       // register domain alone for 40 ns, clk stopped
    RESET_RP_EDGES                          // register domain alone for two rp_clk edges, clk stopped
  } reset_kind_t;

  // Thermal codes on both sides of the thresholds, so that thr_req follows captures
  bit varying_codes = 1'b0;

  initial begin
    forever begin
      #(150.0);
      if (varying_codes) begin
        thermal_code = (random_below(2) != 0) ? 8'h40 : 8'h10;
      end
    end
  end

  // A read requested once the register domain is in reset and held, or in
  // the first rp_clk cycle after rst_n rises. The domain leaves reset at the
  // second rp_clk edge after the rise, so the answer comes at the third to
  // fifth edge and never earlier.
  task automatic read_after_reset(input logic [7:0] address, input logic [31:0] expected, input bit from_reset);
    longint edges;
    wait (rst_n === 1'b0);
    while (rp_busy) @(negedge rp_clk);
    rp_busy = 1'b1;

    // An access that the reset ended may still show its rp_ack, and the
    // domain serves requests until rst_n has passed its synchroniser.
    while (rp_ack !== 1'b0) @(negedge rp_clk);
    if (from_reset) begin
      while (rst_n === 1'b0 && rp_reset_edges < RESET_EDGES - 1) @(negedge rp_clk);
    end
    if (!from_reset || rst_n === 1'b1) begin
      wait (rst_n === 1'b1);
      #0;
      if (rp_clk !== 1'b0 || rp_cycle != rise_rp_cycle) begin
        @(negedge rp_clk);
      end
    end
    while (rp_ack !== 1'b0) @(negedge rp_clk);
    rp_we = 1'b0;
    rp_addr = address;
    rp_wdata = '0;
    rp_req = 1'b1;
    while (rp_ack !== 1'b1 && (!rst_n || rp_cycle - rise_rp_cycle <= 5)) @(negedge rp_clk);
    edges = rp_cycle - rise_rp_cycle;
    if (rp_ack !== 1'b1) begin
      fail($sformatf("no rp_ack by the fifth rp_clk edge after rst_n rose, reading address %02h", address));
    end else if (!rst_n || edges < 3) begin
      fail($sformatf("rp_ack at the %0d. rp_clk edge after rst_n rose, while the register domain is in reset", edges));
    end else if (rp_rdata !== expected) begin
      fail($sformatf("read of %02h right after the reset gave %08h, expected %08h", address, rp_rdata, expected));
    end
    rp_req = 1'b0;
    while (rp_ack !== 1'b0 && rp_cycle - rise_rp_cycle < 400) @(negedge rp_clk);
    rp_addr = '0;
    rp_busy = 1'b0;
  endtask

  // The other domain's clock stops before rst_n falls and starts after it
  // rises; the short resets are as long as the specification's minimum for
  // one domain alone.
  task automatic reset_of_kind(input reset_kind_t kind);
    unique case (kind)
      RESET_BOTH: begin
        pulse_reset(RESET_MIN_NS);
      end
      RESET_CLK_STOPPED: begin
        reset_clk_domain_alone();
      end
      RESET_CLK_EDGES: begin
        @(posedge rp_clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CLK_ALONE_EDGES) @(posedge clk);
        #(0.1);
        rst_n = 1'b1;
      end
      RESET_RP_STOPPED: begin
        reset_register_domain_alone();
      end
      RESET_RP_EDGES: begin
        @(posedge rp_clk);
        clk_running = 1'b0;
        #(1.0);
        rst_n = 1'b0;
        repeat (RP_ALONE_EDGES) @(posedge rp_clk);
        #(1.0);
        rst_n = 1'b1;
        #(0.1);
        clk_running = 1'b1;
      end
    endcase
  endtask

  function automatic bit resets_rp(input reset_kind_t kind);
    return kind == RESET_BOTH || kind == RESET_RP_STOPPED || kind == RESET_RP_EDGES;
  endfunction

  function automatic bit resets_clk(input reset_kind_t kind);
    return kind == RESET_BOTH || kind == RESET_CLK_STOPPED || kind == RESET_CLK_EDGES;
  endfunction

  task automatic test_reset_cycles();
    int errors_before;

    start_run(RESET_MIN_NS);

    // Both domains at each clk cycle of a SHAPE write, from its request to
    // the end of the access. The write is lost. A read requested in the
    // reset, or in the first rp_clk cycle after it, returns the reset shape.
    // The write before it starts a fixed number of cycles ahead, so that each
    // point meets the copies between the domains at the same place.
    $display("reset cycles run: both domains in each clk cycle of a register write");
    for (int point = 0; point < FULL_RESET_POINTS; point++) begin
      errors_before = errors;
      rp_write(REG_SHAPE, batch_shape[7]);
      while (rp_cycle < ack_rp_cycle + WRITE_SPACING) @(negedge rp_clk);
      fork
        rp_write(REG_SHAPE, batch_shape[6]);
        begin
          @(posedge rp_req);
          repeat (point + 1) @(negedge clk);
          fork
            pulse_reset(RESET_MIN_NS);
            read_after_reset(REG_SHAPE, SHAPE_RESET, point % 2 == 0);
          join
        end
      join
      if (point % 4 == 3) begin
        set_shape(batch_shape[6]);
        wait_ready(READY_AFTER_RESET + 10);
        run_batches(6, 7);
      end
      if (errors != errors_before) begin
        $display("  (both domains reset %0d clk cycles after the SHAPE write's request)", point);
      end
    end
    set_shape(SHAPE_RESET);
    wait_ready(READY_AFTER_RESET + 10);

    // Each domain alone and both together, at random points of a batch and
    // its drain, with the sensor converting, thr_req following the codes and
    // a register write in flight now and then. A beat is offered in the first
    // clk cycle after a reset of the clk domain, and a read requested in the
    // first rp_clk cycle after a reset of the register domain.
    $display("reset cycles run: each domain alone and both, from random points");
    for (int point = 0; point < RANDOM_POINTS; point++) begin
      reset_kind_t kind;
      int          batch;
      int          delay;
      bit          writing;

      errors_before = errors;
      kind = reset_kind_t'((point + seed) % 5);
      batch = (random_below(2) != 0) ? 8 : random_below(6);
      writing = random_below(2) != 0;
      rp_write(REG_THERMAL, 32'h0000_2030);
      rp_write(REG_CONTROL, 32'h3);
      varying_codes = 1'b1;
      gap_percent = resets_clk(kind) ? random_below(30) : 0;
      random_drain_ready = random_below(2) != 0;
      delay = resets_clk(kind) ? random_below(2 * batch_beats[batch] + batch_drains[batch] + 200)
                               : random_below(batch_beats[batch]);
      fork
        run_batches(batch, batch + 1);
        begin
          repeat (delay) @(negedge clk);
          if (writing) begin
            fork
              rp_write((random_below(2) != 0) ? REG_THERMAL : REG_STATUS,
                       (random_below(2) != 0) ? 32'h0000_2030 : STATUS_SENSOR_LATE);
            join_none
            #(random_below(60) * 1.0);
          end
          #(random_below(1000) * 0.001);
          if (resets_clk(kind)) begin
            abandon();
          end
          fork
            begin
              reset_of_kind(kind);
              if (resets_clk(kind)) begin
                run_batches(8, 9, 1'b1);
              end
            end
            if (resets_rp(kind)) begin
              read_after_reset(REG_SHAPE, SHAPE_RESET, random_below(2) != 0);
            end else begin
              wait (rst_n === 1'b0);
              wait (rst_n === 1'b1);
              read_expect(REG_CONTROL, 32'h3);
            end
          join
        end
      join
      varying_codes = 1'b0;
      while (rp_busy) @(negedge rp_clk);
      read_expect(REG_SHAPE, SHAPE_RESET);
      read_expect(REG_CONTROL, resets_rp(kind) ? 32'h0 : 32'h3);
      poll_expect(REG_STATUS, 32'h0, STATUS_SHAPE_PENDING | STATUS_BUSY | STATUS_CFG_ERROR, RELOAD_NS);
      if (kind == RESET_BOTH) begin
        read_expect(REG_CODES, 32'h0);
      end
      if (errors != errors_before) begin
        $display("  (%s at point %0d, batch %0d, %0d clk cycles into it)", kind.name(), point, batch, delay);
      end
    end
    rp_write(REG_CONTROL, 32'h0);
    test_copy_rp_alone();
    quiet_end();
  endtask

  // --------------------------------------------------------------------------
  // Register copy across a reset of one domain alone
  // --------------------------------------------------------------------------
  // A write is acknowledged only once the clk domain has taken the copy that
  // carries it, with a status snapshot taken after that (interface
  // specification 6.1 and 6.3), whichever domain a reset reaches alone.
  //
  // Register domain alone, at its minimum of two rp_clk edges, with clk
  // stopped at each clk cycle of a copy and kept stopped for longer than
  // 45 ns after rst_n rises: the copy that the clk side took before the
  // reset is not taken for the next one. A write made in the first cycle
  // after the reset is acknowledged once its copy, with the reset shape and
  // the clear of sensor_late, has arrived, and a batch offered at its
  // acknowledge runs in the reset shape to its last beat.
  //
  // clk domain alone, with rp_clk stopped at each rp_clk edge of a write's
  // copy and started again 1.9 ns after rst_n rises, and by a short pulse of
  // four to eight clk edges between two rp_clk edges: a busy engine is reset,
  // and the write is acknowledged only after the copy is taken again, so a
  // STATUS read right after it shows the engine idle.
  localparam int  COPY_CLK_POINTS  = 60;    // clk cycles, one copy between the domains (six rp_clk cycles) and more
  localparam int  COPY_RP_POINTS   = 12;    // rp_clk edges from a write's request past its acknowledge
  localparam real RESTART_AFTER_NS = 1.9;   // rp_clk's first edge after rst_n rises

  bit acked_at_reset = 1'b0;                // the write was acknowledged, or over, when rst_n fell

  // Stops clk on a falling edge, resets the register domain alone across two
  // rp_clk edges, and starts clk again restart_ns after rst_n rises.
  task automatic reset_rp_clk_stopped(input real restart_ns);
    clk_running = 1'b0;
    @(posedge rp_clk);
    #(1.0);
    rst_n = 1'b0;
    repeat (RP_ALONE_EDGES) @(posedge rp_clk);
    #(1.0);
    rst_n = 1'b1;
    fork
      begin
        #(restart_ns);
        clk_running = 1'b1;
      end
    join_none
  endtask

  // Stops rp_clk after a rising edge and resets the clk domain alone for
  // about 64 ns; rp_clk rises again RESTART_AFTER_NS after rst_n does. The
  // clock generator's rising edges fall on a 5 ns grid from 2.5 ns.
  task automatic reset_clk_rp_stopped();
    real edge_ns;
    rp_running = 1'b0;
    #(1.0);
    acked_at_reset = rp_ack === 1'b1 || rp_req === 1'b0;
    rst_n = 1'b0;
    edge_ns = 2.5 + 5.0 * $ceil(($realtime + 64.0 - 2.5) / 5.0);
    #(edge_ns - RESTART_AFTER_NS - $realtime);
    rst_n = 1'b1;
    #(0.1);
    rp_running = 1'b1;
  endtask

  // Resets the clk domain alone by rst_n low across clk_edges clk edges,
  // between two rp_clk edges, with both clocks running.
  task automatic reset_clk_short(input int clk_edges);
    @(posedge rp_clk);
    #(0.2);
    acked_at_reset = rp_ack === 1'b1 || rp_req === 1'b0;
    rst_n = 1'b0;
    repeat (clk_edges) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
  endtask

  task automatic test_copy_rp_alone();
    int  errors_before;
    real restart_ns [4] = '{46.0, 60.0, 90.0, 127.0};

    $display("reset cycles run: register domain alone with clk stopped at each clk cycle of a copy");
    for (int point = 0; point < COPY_CLK_POINTS; point++) begin
      errors_before = errors;
      rp_write(REG_SHAPE, batch_shape[7]);
      poll_expect(REG_STATUS, 32'h0, STATUS_SHAPE_PENDING, RELOAD_NS);
      done_delay_ns = 20.0;
      rp_write(REG_CONTROL, 32'h3);
      poll_expect(REG_STATUS, STATUS_SENSOR_LATE, STATUS_SENSOR_LATE);
      done_delay_ns = 10.0;
      rp_write(REG_CONTROL, 32'h3);
      while (rp_cycle < ack_rp_cycle + WRITE_SPACING) @(negedge rp_clk);
      repeat (point) @(negedge clk);
      reset_rp_clk_stopped(restart_ns[point % 4]);
      fork
        rp_write(REG_CONTROL, 32'h0);
        begin
          wait (rp_ack === 1'b1);
          run_batches(8, 9, 1'b1);
        end
      join
      read_expect(REG_STATUS, 32'h0, STATUS_SENSOR_LATE | STATUS_CFG_ERROR);
      read_expect(REG_SHAPE, SHAPE_RESET);
      poll_expect(REG_STATUS, 32'h0, STATUS_SHAPE_PENDING | STATUS_BUSY, RELOAD_NS);
      if (errors != errors_before) begin
        $display("  (clk stopped %0d clk cycles into the copy, started %0.0f ns after rst_n rose)", point,
                 restart_ns[point % 4]);
      end
    end
  endtask

  task automatic test_copy_clk_alone();
    int errors_before;

    $display("reset run: clk domain alone at each rp_clk edge of a write's copy");
    for (int point = 0; point < 2 * COPY_RP_POINTS; point++) begin
      errors_before = errors;
      hold_drain = 1'b1;
      fork
        run_batches(8, 9);
        begin
          while (accepted < batch_first_beat[8] + batch_beats[8]) @(negedge clk);
          poll_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
          rp_write(REG_THERMAL, THERMAL_RESET);
          while (rp_cycle < ack_rp_cycle + WRITE_SPACING) @(negedge rp_clk);
          prompt_release = 1'b1;
          fork
            rp_write(REG_CONTROL, 32'h0);
            begin
              @(posedge rp_req);
              repeat (point / 2 + 1) @(posedge rp_clk);
              abandon();
              if (point % 2 == 0) begin
                reset_clk_rp_stopped();
              end else begin
                reset_clk_short(CLK_ALONE_EDGES + (point / 2) % 5);
              end
            end
          join
          if (!acked_at_reset) begin
            read_expect(REG_STATUS, 32'h0, STATUS_BUSY);
          end
          prompt_release = 1'b0;
        end
      join
      hold_drain = 1'b0;
      poll_expect(REG_STATUS, 32'h0, STATUS_SHAPE_PENDING | STATUS_BUSY | STATUS_CFG_ERROR, RELOAD_NS);
      if (errors != errors_before) begin
        $display("  (clk domain reset %s after rp_clk edge %0d of the write)",
                 (point % 2 == 0) ? "with rp_clk stopped" : "by a short pulse", point / 2 + 1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sensor run
  // --------------------------------------------------------------------------
  localparam int  CAPTURE_EDGES  = 15;    // clk edges from the falling edge of CLK to the capture
  localparam real CONVERSION_NS  = 34.2;  // one cnv_clk period, rounded up
  localparam int  DIVIDER_PHASES = 32;    // clk cycles in one cnv_clk period
  localparam int  FALL_PHASE     = 16;    // cnv_clk falls on the edge into this phase
  localparam int  ENABLES_MAX    = 256;   // enables tried before a missing phase fails the run

  // Divider phase after each clk edge: 0 to 15 with cnv_clk high, 16 to 31
  // with it low. The bench follows it from the sensor model's count of
  // conversions, each of which starts at a fall of cnv_clk, so that nothing
  // inside the engine is read. It is unknown (-1) from a reset of the clk
  // domain until the next conversion.
  int          divider_phase = -1;
  int unsigned conversions_seen = 0;

  // Enables seen at each phase, marked by thr_req rising (see the sensor run)
  bit          recording_enables = 1'b0;
  int          enable_phase_hits [DIVIDER_PHASES] = '{default: 0};
  int          enable_phase = -1;
  logic        thr_req_seen = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (clk_reset_edges != 0) begin
        divider_phase = -1;
      end else if (conversions != conversions_seen) begin
        if (divider_phase >= 0 && divider_phase != FALL_PHASE - 1) begin
          fail($sformatf("cnv_clk fell after divider phase %0d, expected %0d", divider_phase, FALL_PHASE - 1));
        end
        divider_phase = FALL_PHASE;
      end else if (divider_phase >= 0) begin
        divider_phase = (divider_phase + 1) % DIVIDER_PHASES;
      end
      conversions_seen = conversions;

      if (recording_enables && thr_req === 1'b1 && thr_req_seen !== 1'b1) begin
        if (divider_phase < 0) begin
          fail("thr_req rose for an enable while the divider phase was unknown");
        end else begin
          enable_phase = divider_phase;
          enable_phase_hits[divider_phase]++;
        end
      end
      thr_req_seen = thr_req;
    end
  end

  function automatic int phases_hit();
    int count;
    count = 0;
    for (int p = 0; p < DIVIDER_PHASES; p++) begin
      count += (enable_phase_hits[p] != 0) ? 1 : 0;
    end
    return count;
  endfunction

  task automatic set_codes(input logic [7:0] thermal, input logic [7:0] supply);
    thermal_code = thermal;
    supply_code = supply;
  endtask

  task automatic expect_codes(input logic [7:0] thermal, input logic [7:0] supply);
    poll_expect(REG_CODES, {14'd0, 2'b11, supply, thermal}, 32'h0003_FFFF);
  endtask

  // thr_req must settle at level within a few conversions and then hold
  task automatic expect_throttle(input logic level, input string why);
    realtime start;
    start = $realtime;
    while (thr_req !== level) begin
      @(negedge clk);
      if ($realtime - start > 12.0 * CONVERSION_NS) begin
        fail($sformatf("thr_req not %b after %0.0f ns: %s", level, 12.0 * CONVERSION_NS, why));
        return;
      end
    end
    repeat (int'(6.0 * CONVERSION_NS / period_ns)) begin
      @(negedge clk);
      if (thr_req !== level) begin
        fail($sformatf("thr_req left %b: %s", level, why));
        return;
      end
    end
  endtask

  task automatic test_sensor();
    real   capture_ns;
    int    start_count;
    int    enables;
    string missing;
    string hits;

    start_run();
    read_expect(REG_CODES, 32'h0);

    // codes in time; no throttle with the reset thresholds
    done_delay_ns = 10.0;
    set_codes(8'h20, 8'hF0);
    rp_write(REG_CONTROL, 32'h3);
    expect_codes(8'h20, 8'hF0);
    read_expect(REG_STATUS, 32'h0, STATUS_SENSOR_LATE | STATUS_THR_REQ | STATUS_THERMAL_TRIP | STATUS_SUPPLY_TRIP);
    expect_throttle(1'b0, "reset thresholds");

    // thermal: tripped at code >= trip, released below release
    rp_write(REG_THERMAL, 32'h0000_2832);
    set_codes(8'd45, 8'hF0);
    expect_throttle(1'b0, "thermal 45 below trip 50");
    set_codes(8'd50, 8'hF0);
    expect_throttle(1'b1, "thermal 50 at trip 50");
    poll_expect(REG_STATUS, STATUS_THR_REQ | STATUS_THERMAL_TRIP, STATUS_THR_REQ | STATUS_THERMAL_TRIP | STATUS_SUPPLY_TRIP);
    set_codes(8'd40, 8'hF0);
    expect_throttle(1'b1, "thermal 40 inside the hysteresis");
    rp_write(REG_CONTROL, 32'h1);
    expect_throttle(1'b0, "throttle disabled");
    read_expect(REG_STATUS, STATUS_THERMAL_TRIP, STATUS_THR_REQ | STATUS_THERMAL_TRIP);
    rp_write(REG_CONTROL, 32'h3);
    expect_throttle(1'b1, "throttle enabled again");
    set_codes(8'd39, 8'hF0);
    expect_throttle(1'b0, "thermal 39 below release 40");
    poll_expect(REG_STATUS, 32'h0, STATUS_THR_REQ | STATUS_THERMAL_TRIP);

    // thermal comparison is signed
    rp_write(REG_THERMAL, 32'h0000_F0F6);
    set_codes(8'd5, 8'hF0);
    expect_throttle(1'b1, "thermal 5 above trip -10");
    set_codes(8'hEF, 8'hF0);
    expect_throttle(1'b0, "thermal -17 below release -16");
    rp_write(REG_THERMAL, THERMAL_RESET);

    // supply: tripped at code <= trip, released above release
    rp_write(REG_SUPPLY, 32'h0000_D8CE);
    set_codes(8'h20, 8'hD3);
    expect_throttle(1'b0, "supply -45 above trip -50");
    set_codes(8'h20, 8'hCE);
    expect_throttle(1'b1, "supply -50 at trip -50");
    poll_expect(REG_STATUS, STATUS_THR_REQ | STATUS_SUPPLY_TRIP, STATUS_THR_REQ | STATUS_THERMAL_TRIP | STATUS_SUPPLY_TRIP);
    set_codes(8'h20, 8'hD8);
    expect_throttle(1'b1, "supply -40 inside the hysteresis");
    set_codes(8'h20, 8'hD9);
    expect_throttle(1'b0, "supply -39 above release -40");
    rp_write(REG_SUPPLY, 32'h0000_140A);
    set_codes(8'h20, 8'hFB);
    expect_throttle(1'b1, "supply -5 below trip 10");
    set_codes(8'h20, 8'h15);
    expect_throttle(1'b0, "supply 21 above release 20");
    rp_write(REG_SUPPLY, SUPPLY_RESET);

    // both at once, each released alone
    rp_write(REG_THERMAL, 32'h0000_2832);
    rp_write(REG_SUPPLY, 32'h0000_D8CE);
    set_codes(8'd60, 8'hC0);
    expect_throttle(1'b1, "both tripped");
    set_codes(8'd20, 8'hC0);
    expect_throttle(1'b1, "supply still tripped");
    set_codes(8'd20, 8'h00);
    expect_throttle(1'b0, "both released");
    rp_write(REG_THERMAL, THERMAL_RESET);
    rp_write(REG_SUPPLY, SUPPLY_RESET);

    // Capture phase from the ports: the capture is at the 15th clk edge after
    // the falling edge of CLK. DONE 0.1 ns before it is taken, 0.1 ns after it is late.
    capture_ns = CAPTURE_EDGES * 2.0 * real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    done_delay_ns = 14.0;
    set_codes(8'h11, 8'h22);
    expect_codes(8'h11, 8'h22);
    done_delay_ns = capture_ns - 0.1;
    wait_ns(2.0 * CONVERSION_NS);
    set_codes(8'h33, 8'h44);
    expect_codes(8'h33, 8'h44);
    read_expect(REG_STATUS, 32'h0, STATUS_SENSOR_LATE);
    // a conversion already started keeps its own delay, so the codes change
    // only once every conversion in flight is late
    done_delay_ns = capture_ns + 0.1;
    wait_ns(2.0 * CONVERSION_NS);
    set_codes(8'h55, 8'h66);
    poll_expect(REG_STATUS, STATUS_SENSOR_LATE, STATUS_SENSOR_LATE);
    wait_ns(4.0 * CONVERSION_NS);
    read_expect(REG_CODES, 32'h0003_4433);
    done_delay_ns = 20.0;
    wait_ns(4.0 * CONVERSION_NS);
    read_expect(REG_CODES, 32'h0003_4433);

    // the sticky bit stays set with conversions in time again, across the
    // copies of 2 us, and clears by W1C
    done_delay_ns = 10.0;
    expect_codes(8'h55, 8'h66);
    wait_ns(RELOAD_NS);
    read_expect(REG_STATUS, STATUS_SENSOR_LATE, STATUS_SENSOR_LATE);
    rp_write(REG_STATUS, STATUS_SENSOR_LATE);
    poll_expect(REG_STATUS, 32'h0, STATUS_SENSOR_LATE);

    // DR-7: enable at every divider phase; no capture is late and thr_req is
    // known. Thermal thresholds of -128 keep the thermal comparison tripped,
    // so thr_req follows the throttle enable. The enable is written together
    // with the throttle enable, both arrive in one copy of CONTROL, and thr_req
    // rises a fixed number of clk edges after the sensor enable reaches the
    // sensor control: the divider phase at that rise marks the enable's phase.
    // The crossing delays each enable by a varying number of cycles, so the
    // phase it reaches is not chosen; enables go on, at staggered points,
    // until every phase is hit.
    rp_write(REG_THERMAL, 32'h0000_8080);
    expect_throttle(1'b1, "thermal always tripped");
    start_count = int'(conversions);
    enables = 0;
    recording_enables = 1'b1;
    while (phases_hit() < DIVIDER_PHASES && enables < ENABLES_MAX) begin
      rp_write(REG_CONTROL, 32'h2);
      wait_ns(3.0 * CONVERSION_NS + enables * period_ns);
      rp_write(REG_CONTROL, 32'h0);
      enable_phase = -1;
      rp_write(REG_CONTROL, 32'h3);
      if (enable_phase < 0) begin
        fail("thr_req did not rise for an enable before its write was acknowledged");
      end
      wait_ns(2.0 * CONVERSION_NS + (enables % 7) * period_ns);
      enables++;
    end
    recording_enables = 1'b0;
    missing = "";
    hits = "";
    for (int p = 0; p < DIVIDER_PHASES; p++) begin
      hits = {hits, $sformatf(" %0d", enable_phase_hits[p])};
      if (enable_phase_hits[p] == 0) begin
        missing = {missing, $sformatf(" %0d", p)};
      end
    end
    $display("enables at divider phases 0..31 (%0d enables):%s", enables, hits);
    if (missing != "") begin
      fail($sformatf("DR-7: no enable was seen at divider phase%s in %0d enables", missing, enables));
    end
    if (int'(conversions) - start_count < enables) begin
      fail($sformatf("only %0d conversions in %0d enables", int'(conversions) - start_count, enables));
    end
    rp_write(REG_THERMAL, THERMAL_RESET);
    wait_ns(STATUS_AGE_NS);
    read_expect(REG_STATUS, 32'h0, STATUS_SENSOR_LATE);

    // the register domain alone in reset clears the sticky bit of the clk domain
    done_delay_ns = capture_ns + 2.0;
    poll_expect(REG_STATUS, STATUS_SENSOR_LATE, STATUS_SENSOR_LATE);
    done_delay_ns = 10.0;
    wait_ns(2.0 * CONVERSION_NS);
    @(negedge clk);
    clk_running = 1'b0;
    pulse_reset(RESET_MIN_NS);
    #(RESET_MIN_NS);
    clk_running = 1'b1;
    read_expect(REG_CONTROL, 32'h0);
    poll_expect(REG_STATUS, 32'h0, STATUS_SENSOR_LATE, RELOAD_NS);
    expect_throttle(1'b0, "registers in reset");

    // a full reset with the sensor running: the codes start again unknown to CODES
    rp_write(REG_CONTROL, 32'h3);
    expect_codes(8'h55, 8'h66);
    pulse_reset(RESET_MIN_NS);
    read_expect(REG_CODES, 32'h0);
    read_expect(REG_STATUS, 32'h0);
    quiet_end();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  string test_name = "workload";
  int    seed = 1;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E37_79B9;

    // DONE half a clk cycle before the capture edge, later than the 14 ns of
    // the converter's datasheet but in time for the engine. A capture one
    // edge early then finds DONE low, which the capture check sees in the
    // stored codes. The sensor run sets its own delays.
    void'($value$plusargs("period_ns=%f", period_ns));
    done_delay_ns = CAPTURE_EDGES * 2.0 * real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0 - 0.5;
    for (int b = 0; b < BATCHES_MAX; b++) begin
      first_drain_cycle[b] = -1;
    end

    case (test_name)
      "workload": begin
        load_case("workload");
        test_workload();
      end
      "backpressure": begin
        load_case("backpressure");
        gap_percent = 25;
        random_drain_ready = 1'b1;
        test_case();
      end
      "random": begin
        load_case($sformatf("random_%0d", seed));
        gap_percent = 15;
        random_drain_ready = 1'b1;
        test_case();
      end
      "regport": begin
        load_case("regport");
        test_regport();
      end
      "reset": begin
        load_case("reset");
        test_reset();
      end
      "reset_cycles": begin
        load_case("reset");
        test_reset_cycles();
      end
      "sensor": begin
        test_sensor();
      end
      default: begin
        load_case(test_name);
        test_case();
      end
    endcase
    finish_run();
  end

endmodule
