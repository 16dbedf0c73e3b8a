// ============================================================================
// wge_four_state_tb.sv    Four-state reset bench of the engine's control outputs
// ============================================================================
`timescale 1ns/1ps

module wge_four_state_tb;

  // Clocks and reset of the Briarwood-WGE interface specification, section 2
  localparam realtime CLK_PERIOD    = 1.0666;
  localparam realtime RP_CLK_PERIOD = 10.0;
  localparam realtime RESET_LENGTH  = 40.0;
  // Long enough for the lanes' bank clearing (150 cycles at most) and several
  // register copies between the domains
  localparam realtime WATCH_LENGTH  = 2000.0;

  logic         clk       = 1'b0;
  logic         rp_clk    = 1'b0;
  logic         rst_n     = 1'b0;

  // Every input driven to a known value from the start
  logic         opd_valid = 1'b0;
  logic [255:0] opd_data  = '0;
  logic         opd_last  = 1'b0;
  logic         drn_ready = 1'b1;
  logic         rp_req    = 1'b0;
  logic         rp_we     = 1'b0;
  logic [7:0]   rp_addr   = '0;
  logic [31:0]  rp_wdata  = '0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;

  logic         opd_ready;
  logic         drn_valid;
  logic [255:0] drn_data;
  logic         drn_last;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         thr_req;
  logic [7:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RP_CLK_PERIOD / 2) rp_clk = !rp_clk;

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

  // ==========================================================================
  // Unknown control outputs after reset
  // ==========================================================================
  // A reduction XOR is unknown when any bit is X or Z; $isunknown on a
  // concatenation reported known values as unknown in Icarus 13.
  localparam int SIGNALS = 6;
  string       names [SIGNALS] = '{"opd_ready", "drn_valid", "drn_last", "rp_ack", "thr_req", "scan_out"};
  int unsigned unknown [SIGNALS];
  realtime     first_unknown [SIGNALS];
  logic        watching = 1'b0;

  always @(negedge clk) begin
    logic [SIGNALS-1:0] is_unknown;
    if (watching) begin
      is_unknown[0] = (^opd_ready) === 1'bx;
      is_unknown[1] = (^drn_valid) === 1'bx;
      is_unknown[2] = (^drn_last)  === 1'bx;
      is_unknown[3] = (^rp_ack)    === 1'bx;
      is_unknown[4] = (^thr_req)   === 1'bx;
      is_unknown[5] = (^scan_out)  === 1'bx;
      for (int index = 0; index < SIGNALS; index++) begin
        if (is_unknown[index]) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    int unsigned failures;
    int unsigned samples;

    // Reset for the minimum length with both clocks running
    #(RESET_LENGTH);
    rst_n    = 1'b1;
    watching = 1'b1;
    $display("- rst_n rises at %0.3f ns", $realtime);
    #(WATCH_LENGTH);
    watching = 1'b0;

    failures = 0;
    samples  = int'(WATCH_LENGTH / CLK_PERIOD);
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] > 0) begin
        $display("ERROR %s unknown in %0d of about %0d samples, first at %0.3f ns (%0.3f ns after rst_n rose)",
                 names[index], unknown[index], samples, first_unknown[index],
                 first_unknown[index] - RESET_LENGTH);
        failures++;
      end else begin
        $display("- %s known in every sample", names[index]);
      end
    end
    $display("FIGURE unknown_control_outputs %0d", failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
