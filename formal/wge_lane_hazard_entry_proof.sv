// ============================================================================
// wge_lane_hazard_entry_proof.sv    Hazard compare at window entry 4 against M2
// ============================================================================
// The mutant drops one term of the read-after-write check: slot 0 of the
// group in M2 (issued two cycles earlier) against window entry 4 (matcher,
// entry_hazard, e = 4, s = 0, q = 0). Entry 4 decides an issue only while a
// row runs with the window offset at 1, 2 or 3 and the entry holds a valid
// candidate. The proof asserts that the term is false in every such cycle,
// so the mutant issues exactly as the design does. The hazard_entry_cover
// task covers the same compare within a bounded depth. The start excludes
// a matcher already inside a row, as a start of zeros does.
module wge_lane_hazard_entry_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        act_valid,
  input logic [63:0] act_data,
  input logic        grd_valid,
  input logic [63:0] grd_data,
  input logic        ldr_ready,
  input logic [5:0]  cfg_rows,
  input logic [5:0]  cfg_cols,
  input logic        scan_en,
  input logic        test_mode,
  input logic [3:0]  scan_in
);

  wge_lane_formal lane (.*);

  logic term;

  assign term = lane.dut.u_crossbar.m2_valid[0]
             && (lane.dut.u_crossbar.m2_row == lane.dut.u_matcher.current_row)
             && (lane.dut.u_crossbar.m2_col[0] == lane.dut.u_matcher.window_positions[1][0]);

  // A start inside a row could issue differently before the reset acts
  always_comb begin
    if (lane.first_step) begin
      assume (!lane.dut.u_matcher.running);
    end
  end

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      if (lane.dut.u_matcher.running && lane.dut.u_matcher.offset[k]
          && (lane.dut.u_matcher.remaining > 6'(4 - k))) begin
        assert (!term);
      end
    end
  end

endmodule
