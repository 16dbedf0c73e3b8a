// ============================================================================
// wge_scan_flush_tb.sv    Shifts a pattern through every scan chain
// ============================================================================
// The chain lengths and inversions come as plusargs (+length0=723
// +invert0=1 ...) from the chain table of the database.
`timescale 1ns/1ps

module wge_scan_flush_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  localparam int      CHAINS       = TOP_LEVEL ? 8 : 4;
  localparam realtime SHIFT_PERIOD = 10.0;            // scan shift at 100 MHz
  localparam int      EXTRA_BITS   = 256;             // compared beyond the longest chain
  localparam int      MAX_BITS     = 16384;           // longest pattern the bench keeps

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // ==========================================================================
  // Level under test, in shift mode with every other input at zero
  // ==========================================================================
  if (TOP_LEVEL) begin : g_top
    logic [255:0] drn_data;
    logic [31:0]  rp_rdata;
    logic         opd_ready;
    logic         drn_valid;
    logic         drn_last;
    logic         rp_ack;
    logic         thr_req;
    wge dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .opd_valid (1'b0),
      .opd_ready (opd_ready),
      .opd_data  (256'd0),
      .opd_last  (1'b0),
      .drn_valid (drn_valid),
      .drn_ready (1'b0),
      .drn_data  (drn_data),
      .drn_last  (drn_last),
      .rp_clk    (clk),
      .rp_req    (1'b0),
      .rp_we     (1'b0),
      .rp_addr   (8'd0),
      .rp_wdata  (32'd0),
      .rp_ack    (rp_ack),
      .rp_rdata  (rp_rdata),
      .thr_req   (thr_req),
      .scan_en   (1'b1),
      .test_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : g_lane
    logic        act_ready;
    logic        grd_ready;
    logic        ldr_valid;
    logic [31:0] ldr_data;
    logic        lane_busy;
    wge_lane dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .act_valid (1'b0),
      .act_ready (act_ready),
      .act_data  (64'd0),
      .grd_valid (1'b0),
      .grd_ready (grd_ready),
      .grd_data  (64'd0),
      .ldr_valid (ldr_valid),
      .ldr_ready (1'b0),
      .ldr_data  (ldr_data),
      .cfg_rows  (6'd32),
      .cfg_cols  (6'd32),
      .lane_busy (lane_busy),
      .scan_en   (1'b1),
      .test_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // ==========================================================================
  // Flush
  // ==========================================================================
  // Bit n enters before rising edge n and, through a chain of L registers,
  // leaves after rising edge n + L - 1, inverted if the chain inverts.
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          pattern [CHAINS][MAX_BITS];
  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  initial begin
    int unsigned longest;
    int unsigned cycles;
    int unsigned failures;
    logic [15:0] lfsr [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given_length;
      int given_invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("ERROR no length or inversion given for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 + 16'(chain * 7919);
      first_mismatch[chain] = -1;
    end
    cycles = longest + EXTRA_BITS;
    if (cycles > MAX_BITS) begin
      $display("ERROR chains of %0d registers exceed the bench's %0d bits", longest, MAX_BITS);
      $display("BENCH FAIL");
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Output of the previous rising edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - int'(length[chain]);
        if (source >= 0 && scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end

      // Next input bit: a 16-bit LFSR per chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = cycles - length[chain];
      if (mismatches[chain] > 0) begin
        $display("ERROR chain %0d (%0d registers, %0s): %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting",
                 mismatches[chain], compared, first_mismatch[chain]);
        failures++;
      end else begin
        $display("- chain %0d (%0d registers, %0s): %0d bits shifted through",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", compared);
      end
    end
    $display("FIGURE broken_chains %0d", failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
