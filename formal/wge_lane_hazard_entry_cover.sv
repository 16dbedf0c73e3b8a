// ============================================================================
// wge_lane_hazard_entry_cover.sv    Reach of the hazard compare at window entry 4
// ============================================================================
// Two covers over the compare that the hazard_entry mutant drops. The first
// is entry 4 deciding part of an issue while a group is in M2, which shows
// that the depth reaches the situation at all. The second is the compare
// itself being true there, which would mean the mutant can issue differently.
module wge_lane_hazard_entry_cover (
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

  logic entry_decides;
  logic term;

  always_comb begin
    entry_decides = 1'b0;
    for (int k = 1; k < 4; k++) begin
      if (lane.dut.u_matcher.running && lane.dut.u_matcher.offset[k]
          && (lane.dut.u_matcher.remaining > 6'(4 - k))) begin
        entry_decides = 1'b1;
      end
    end
  end

  assign term = lane.dut.u_crossbar.m2_valid[0]
             && (lane.dut.u_crossbar.m2_row == lane.dut.u_matcher.current_row)
             && (lane.dut.u_crossbar.m2_col[0] == lane.dut.u_matcher.window_positions[1][0]);

  always_comb begin
    if (!lane.dut.rst) begin
      cover (entry_decides && lane.dut.u_crossbar.m2_valid[0]);
      cover (entry_decides && term);
    end
  end

endmodule
