// ============================================================================
// wge_lane_hazard_entry_proof.sv    Hazard compare at window entry 4 against M2
// ============================================================================
// The mutant drops one term of the read-after-write check: slot 0 of the
// group in M2 (issued two cycles earlier) against window entry 4 (matcher,
// entry_hazard, e = 4, s = 0, q = 0). Entry 4 decides an issue only while a
// row runs with the window offset at 1, 2 or 3 and the entry holds a valid
// candidate. The proof asserts that the term is false in every such cycle,
// so the mutant issues exactly as the design does.
//
// A group in M2 of the same row was taken from the token's position list
// before the window's offset, and the list rises, so its column is below
// entry 4. A group of an earlier row can still be in M2 only in the first
// two cycles of a row. In the first the offset is at 0, and in the second
// the group is the previous row's last, whose row index is lower, because
// the gradient parser sends a token's rows in rising order. The invariants
// below make this inductive. The buffer contents are free, and a captured
// header is assumed whole, with a nonzero count equal to the ones in its
// bitmap. That assumption is the act_headers lemma.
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

  localparam int SLOTS = 3;

  wge_lane_formal lane (.*);

  // A start inside a row could issue differently before the reset acts
  always_comb begin
    if (lane.first_step) begin
      assume (!lane.dut.u_matcher.running);
    end
  end

  function automatic logic [5:0] ones(input logic [31:0] bits);
    ones = 6'd0;
    for (int k = 0; k < 32; k++) begin
      ones = ones + {5'd0, bits[k]};
    end
  endfunction

  // bits at or below the position are clear
  function automatic logic all_above(input logic [31:0] bits, input logic [4:0] position);
    all_above = (bits & ((32'd2 << position) - 32'd1)) == 32'd0;
  endfunction

  // ==========================================================================
  // Design state
  // ==========================================================================
  logic                 rst;
  logic                 running;
  logic [1:0][3:0][4:0] window;
  logic [4:0]           entry [8];
  logic [2:0]           word_index;
  logic [3:0]           offset;
  logic [1:0]           offset_index;
  logic [5:0]           remaining;
  logic [5:0]           current_count;
  logic [4:0]           current_row;
  logic [1:0]           current_slot;
  logic                 init_row;
  logic [3:0]           issue;
  logic [4:0]           last_issued;
  logic [SLOTS-1:0]     slot_busy;
  logic [1:0]           slot_captured [SLOTS];
  logic [5:0]           slot_count [SLOTS];
  logic [4:0]           list [SLOTS][32];
  logic                 building;
  logic [1:0]           build_slot;
  logic [2:0]           build_word;
  logic [3:0]           build_left;
  logic [31:0]          build_bits;

  assign rst           = lane.dut.rst;
  assign running       = lane.dut.u_matcher.running;
  assign window        = lane.dut.u_matcher.window_positions;
  assign word_index    = lane.dut.u_matcher.word_index;
  assign offset        = lane.dut.u_matcher.offset;
  assign remaining     = lane.dut.u_matcher.remaining;
  assign current_count = lane.dut.u_matcher.current_count;
  assign current_row   = lane.dut.u_matcher.current_row;
  assign current_slot  = lane.dut.u_act_loader.current_slot;
  assign init_row      = lane.dut.u_matcher.init_row;
  assign issue         = lane.dut.u_matcher.issue;
  assign slot_busy     = lane.dut.u_act_loader.slot_busy;
  assign building      = lane.dut.u_act_loader.building;
  assign build_slot    = lane.dut.u_act_loader.build_slot;
  assign build_word    = lane.dut.u_act_loader.build_word;
  assign build_left    = lane.dut.u_act_loader.build_left;
  assign build_bits    = lane.dut.u_act_loader.remaining;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry[e] = window[e / 4][e % 4];
  end

  // one-hot offset to its index
  assign offset_index = {offset[3] || offset[2], offset[3] || offset[1]};

  // column of the last product of the group issued now
  always_comb begin
    last_issued = 5'd0;
    for (int m = 0; m < 4; m++) begin
      if (issue[m]) begin
        last_issued = lane.dut.u_matcher.candidate_col[m];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_state
    assign slot_captured[s] = lane.dut.u_act_loader.slot_captured[s];
    assign slot_count[s]    = lane.dut.u_act_loader.slot_count[s];
    for (genvar i = 0; i < 32; i++) begin : g_list
      assign list[s][i] = lane.dut.u_act_loader.positions[s][i / 4][i % 4];
    end
  end

  // ==========================================================================
  // Captured headers are whole and count their bitmap (the act_headers lemma)
  // ==========================================================================
  logic [63:0] header;

  assign header = lane.dut.u_act_loader.ram_rd_data;

  always_comb begin
    if (!rst && lane.dut.u_act_loader.capture_header) begin
      assume (header[45:40] == ones(header[31:0]));
      assume ({3'd0, header[51:48]} == 7'(({1'b0, header[45:40]} + 7'd3) >> 2));
    end
  end

  // ==========================================================================
  // Property: the dropped term is false where entry 4 decides
  // ==========================================================================
  logic term;

  assign term = lane.dut.u_crossbar.m2_valid[0]
             && (lane.dut.u_crossbar.m2_row == current_row)
             && (lane.dut.u_crossbar.m2_col[0] == window[1][0]);

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      if (running && offset[k] && (remaining > 6'(4 - k))) begin
        assert (!term);
      end
    end
  end

  // ==========================================================================
  // Ghost state of the row in progress
  // ==========================================================================
  // age: cycles since the row started, saturating. issued, last_column: the
  // row has issued, and the column of its last product. previous_row: index
  // of the row before, when the row follows another of the same token.
  // m1_here, m2_here: the group in M1 or M2 was issued in this row.
  logic [1:0] age;
  logic       issued;
  logic [4:0] last_column;
  logic       follows_row;
  logic [4:0] previous_row;
  logic       m1_here;
  logic       m2_here;

  always_ff @(posedge clk) begin
    if (init_row) begin
      age          <= 2'd0;
      issued       <= 1'b0;
      follows_row  <= running;
      previous_row <= current_row;
    end else begin
      if (age != 2'd3) begin
        age <= age + 2'd1;
      end
      if (issue[0]) begin
        issued      <= 1'b1;
        last_column <= last_issued;
      end
    end
    m1_here <= !init_row;
    m2_here <= m1_here && !init_row;
  end

  // ==========================================================================
  // Invariants: position lists
  // ==========================================================================
  // A slot's list rises over its nonzero count, or over the words built so
  // far while the builder works on it, and the bits still to build lie
  // above the last position built.
  logic [6:0] build_done;
  logic [4:0] build_last;
  logic       matcher_holds;

  assign build_done    = {2'd0, build_word, 2'd0};
  assign build_last    = list[build_slot][5'({build_word, 2'd0} - 5'd1)];
  assign matcher_holds = running || lane.dut.u_act_loader.retire_pending
                      || (lane.dut.u_matcher.state == 3'd3) || (lane.dut.u_matcher.state == 3'd4);

  always_comb begin
    if (!rst) begin
      assert ({2'd0, build_left} == ((ones(build_bits) + 6'd3) >> 2));

      // a header read waits until the build before it ends in time
      if (lane.dut.u_act_loader.pending && (lane.dut.u_act_loader.pending_index == 2'd0)) begin
        assert (build_left <= 4'd1);
      end
      if (building) begin
        assert (build_slot != 2'd3);
        assert (slot_busy[build_slot]);
        assert (slot_captured[build_slot] != 2'd0);
        assert (build_done + {1'b0, ones(build_bits)} == {1'b0, slot_count[build_slot]});
        if (build_word != 3'd0) begin
          assert (all_above(build_bits, build_last));
        end
        // the slot that the matcher holds is built
        if (matcher_holds) begin
          assert (build_slot != lane.dut.u_slot_order.oldest);
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_list
    logic [6:0] valid;

    assign valid = (building && (build_slot == 2'(s))) ? build_done : {1'b0, slot_count[s]};

    always_comb begin
      if (!rst && slot_busy[s] && (slot_captured[s] != 2'd0)) begin
        assert (slot_count[s] <= 6'd32);
      end
    end

    for (genvar i = 0; i < 31; i++) begin : g_rise
      always_comb begin
        if (!rst && slot_busy[s] && (slot_captured[s] != 2'd0) && (7'(i + 1) < valid)) begin
          assert (list[s][i] < list[s][i + 1]);
        end
      end
    end
  end

  // ==========================================================================
  // Invariants: matcher window against the current list
  // ==========================================================================
  // Window entry e holds list entry 4 * word_index + e.
  logic [6:0] consumed;

  assign consumed = {2'd0, word_index, 2'd0} + {5'd0, offset_index} + {1'b0, remaining};

  always_comb begin
    if (!rst && running) begin
      assert ((offset == 4'b0001) || (offset == 4'b0010) || (offset == 4'b0100) || (offset == 4'b1000));
      assert (current_count == slot_count[current_slot]);
      assert (current_count <= 6'd32);
      for (int e = 0; e < 4; e++) begin
        assert (window[0][e] == list[current_slot][{word_index, 2'(e)}]);
        assert (window[1][e] == list[current_slot][{3'(word_index + 3'd1), 2'(e)}]);
      end
      if (remaining != 6'd0) begin
        assert (consumed == {1'b0, current_count});
      end
      for (int e = 0; e < 7; e++) begin
        if ({2'd0, word_index, 2'd0} + 7'(e + 1) < {1'b0, current_count}) begin
          assert (entry[e] < entry[e + 1]);
        end
      end
    end
  end

  // ==========================================================================
  // Invariants: issued groups against the row in progress
  // ==========================================================================
  always_comb begin
    if (!rst && running) begin
      if (age == 2'd0) begin
        assert (offset == 4'b0001);
        assert (word_index == 3'd0);
      end
      if (follows_row) begin
        assert (previous_row < current_row);
      end
      if (issued && (remaining != 6'd0)) begin
        assert (last_column < entry[offset_index]);
      end

      // group in M1
      if (lane.dut.u_matcher.issue_valid[0]) begin
        if (m1_here) begin
          assert (issued);
          assert (lane.dut.u_matcher.issue_row == current_row);
          assert (lane.dut.u_matcher.issue_col[0] <= last_column);
        end else begin
          assert (age == 2'd0);
          assert (follows_row);
          assert (lane.dut.u_matcher.issue_row == previous_row);
        end
      end

      // group in M2
      if (lane.dut.u_crossbar.m2_valid[0]) begin
        if (m2_here) begin
          assert (issued);
          assert (lane.dut.u_crossbar.m2_row == current_row);
          assert (lane.dut.u_crossbar.m2_col[0] <= last_column);
        end else begin
          assert (age <= 2'd1);
          if (age == 2'd1) begin
            assert (follows_row);
            assert (lane.dut.u_crossbar.m2_row == previous_row);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Invariants: gradient rows in rising order within a token
  // ==========================================================================
  // The head of the row queue, or the parser's bitmap when the queue is
  // empty, holds the next row of the token while its last row has not come.
  logic [1:0]  row_count;
  logic        row_head;
  logic        row_tail;
  logic        parser_data;
  logic [31:0] parser_bits;
  logic        head_data;
  logic        second_data;
  logic        newest_data;
  logic [4:0]  head_index;
  logic [4:0]  second_index;
  logic [4:0]  newest_index;
  logic        head_last;
  logic        newest_last;

  assign row_count    = lane.dut.u_grd_parser.row_count;
  assign row_head     = lane.dut.u_grd_parser.row_head;
  assign row_tail     = lane.dut.u_grd_parser.row_tail;
  assign parser_data  = lane.dut.u_grd_parser.in_data;
  assign parser_bits  = lane.dut.u_grd_parser.remaining;
  assign head_data    = !lane.dut.u_grd_parser.row_queue[row_head].empty && !lane.dut.u_grd_parser.row_queue[row_head].batch_end;
  assign second_data  = !lane.dut.u_grd_parser.row_queue[!row_head].empty && !lane.dut.u_grd_parser.row_queue[!row_head].batch_end;
  assign newest_data  = !lane.dut.u_grd_parser.row_queue[!row_tail].empty && !lane.dut.u_grd_parser.row_queue[!row_tail].batch_end;
  assign head_index   = lane.dut.u_grd_parser.row_queue[row_head].index;
  assign second_index = lane.dut.u_grd_parser.row_queue[!row_head].index;
  assign newest_index = lane.dut.u_grd_parser.row_queue[!row_tail].index;
  assign head_last    = lane.dut.u_grd_parser.row_queue[row_head].last_row;
  assign newest_last  = lane.dut.u_grd_parser.row_queue[!row_tail].last_row;

  always_comb begin
    if (!rst) begin
      assert (row_count <= 2'd2);
      assert ((row_count == 2'd1) == (row_head != row_tail));
      if ((lane.dut.u_matcher.state == 3'd3) || (lane.dut.u_matcher.state == 3'd4)) begin
        assert (row_count != 2'd0);
      end
      if (parser_data) begin
        assert (parser_bits != 32'd0);
      end
      if ((row_count == 2'd2) && head_data && !head_last) begin
        assert (second_data);
        assert (head_index < second_index);
      end
      if ((row_count != 2'd0) && newest_data && !newest_last) begin
        assert (parser_data);
        assert (all_above(parser_bits, newest_index));
      end
      if (running && !lane.dut.u_matcher.current_last) begin
        if (row_count != 2'd0) begin
          assert (head_data);
          assert (current_row < head_index);
        end else begin
          assert (parser_data);
          assert (all_above(parser_bits, current_row));
        end
      end
    end
  end

endmodule
