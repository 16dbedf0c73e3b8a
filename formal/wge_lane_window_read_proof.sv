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
//
// The invariants below make the proof inductive. The buffer contents are
// free, and a captured header is assumed whole. That assumption is the
// act_headers lemma, so this proof holds only once act_headers passes.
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
  localparam int SLOTS    = 3;

  wge_lane_formal lane (.*);

  // same_output: the buffer's output register; same_word: data window words
  logic       same_output = 1'b1;
  logic [1:0] same_word = 2'b11;
  logic [1:0] same_word_next;

  always_comb begin
    if (lane.dut.u_matcher.issue_first) begin
      same_word_next = 2'b11;
    end else if (lane.dut.u_matcher.issue_advance) begin
      same_word_next = {same_output, same_word[1]};
    end else begin
      same_word_next = same_word;
    end
  end

  always_ff @(posedge clk) begin
    same_output <= lane.dut.u_act_loader.ram_rd_en;
    same_word   <= same_word_next;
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

  // ==========================================================================
  // Captured headers are whole (the act_headers lemma)
  // ==========================================================================
  function automatic logic words_match(input logic [5:0] count, input logic [3:0] words);
    words_match = (count <= 6'd32) && ({3'd0, words} == 7'(({1'b0, count} + 7'd3) >> 2));
  endfunction

  logic rst;

  assign rst = lane.dut.rst;

  always_comb begin
    if (!rst && lane.dut.u_act_loader.capture_header) begin
      assume (words_match(lane.dut.u_act_loader.ram_rd_data[45:40], lane.dut.u_act_loader.ram_rd_data[51:48]));
    end
  end

  // ==========================================================================
  // Slot counts, on top of the bound wge_lane_slot_order
  // ==========================================================================
  logic running;

  assign running = lane.dut.u_matcher.running;

  always_comb begin
    if (!rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lane.dut.u_act_loader.slot_busy[s] && (lane.dut.u_act_loader.slot_captured[s] != 2'd0)) begin
          assert (words_match(lane.dut.u_act_loader.slot_count[s], lane.dut.u_act_loader.slot_words[s]));
        end
      end
    end
  end

  // ==========================================================================
  // Matcher window against the current token
  // ==========================================================================
  // A row has consumed 4 * word_index + offset of the token's nonzeros, so
  // the rest are in the window's second word only when the token has a
  // word after word_index, and that word was read in the cycle the window
  // last advanced.
  logic [2:0] word_index;
  logic [3:0] offset;
  logic [5:0] remaining;
  logic [5:0] current_count;
  logic [3:0] current_words;
  logic [1:0] offset_index;
  logic [6:0] consumed;

  assign word_index    = lane.dut.u_matcher.word_index;
  assign offset        = lane.dut.u_matcher.offset;
  assign remaining     = lane.dut.u_matcher.remaining;
  assign current_count = lane.dut.u_matcher.current_count;
  assign current_words = lane.dut.u_matcher.current_words;

  always_comb begin
    offset_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (offset[k]) begin
        offset_index = offset_index | 2'(k);
      end
    end
  end

  assign consumed = {2'd0, word_index, 2'd0} + {5'd0, offset_index} + {1'b0, remaining};

  always_comb begin
    if (!rst && running) begin
      assert ((offset == 4'b0001) || (offset == 4'b0010) || (offset == 4'b0100) || (offset == 4'b1000));
      assert (words_match(current_count, current_words));
      if (remaining != 6'd0) begin
        assert (consumed == {1'b0, current_count});
        assert (lane.dut.u_matcher.window_rd_en == ({1'b0, word_index} + 4'd3 <= current_words));
        assert (same_word_next[0]);
        assert (same_word_next[1] || ({1'b0, word_index} + 4'd1 >= current_words));
      end
    end
  end

endmodule
