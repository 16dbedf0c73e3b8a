// ============================================================================
// wge_lane_window_read_proof.sv    Activation buffer read enable against its mutant
// ============================================================================
// The mutant holds the activation buffer's read enable high (act loader,
// window_rd_en stuck at 1 in window_rd_en || load_read). The address is the
// same function, so both read the same word whenever the design reads. The
// mutant's extra reads change only the buffer's output register and, through
// it, the matcher's two data window words. The proof tracks whether each of
// these equals the design's and asserts it wherever they are used: the
// loader takes the output only in the cycle after its own read, and a data
// word reaches a multiplier only for an issued product.
module wge_lane_window_read_proof (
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

  localparam int PRODUCTS = 4;

  wge_lane_formal lane (.*);

  // same_output: the buffer's output register; same_word: data window words
  logic       same_output = 1'b1;
  logic [1:0] same_word = 2'b11;

  always_ff @(posedge clk) begin
    same_output <= lane.dut.u_act_loader.ram_rd_en;
    if (lane.dut.u_matcher.issue_first) begin
      same_word <= 2'b11;
    end else if (lane.dut.u_matcher.issue_advance) begin
      same_word <= {same_output, same_word[1]};
    end
  end

  always_comb begin
    if (lane.dut.u_act_loader.pending) begin
      assert (same_output);
    end
    for (int m = 0; m < PRODUCTS; m++) begin
      for (int k = 0; k < 4; k++) begin
        if (lane.dut.u_matcher.issue_valid[m] && lane.dut.u_matcher.issue_offset[k]) begin
          assert (same_word[(k + m) / 4]);
        end
      end
    end
  end

endmodule
