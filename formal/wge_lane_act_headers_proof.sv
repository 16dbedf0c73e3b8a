// ============================================================================
// wge_lane_act_headers_proof.sv    Every activation header the loader takes is whole
// ============================================================================
// The loader finds each header from the one before it (base + 1 + words)
// and never decodes the stream itself. This lemma shows that every word it
// captures as a header was written as a header by the counter, so its
// nonzero count is the number of ones in its bitmap, at most 32, and its
// word count is the nonzero count divided by four, rounded up. The
// window_read and hazard_entry proofs assume that capture property and
// leave the buffer contents free. The buffer model keeps only the bitmap
// and the counts of each word.
module wge_lane_act_headers_proof (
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

  // counts field of a word: word count in [11:8], nonzero count in [5:0]
  function automatic logic header_whole(input logic [11:0] counts);
    header_whole = (counts[5:0] <= 6'd32) && ({3'd0, counts[11:8]} == 7'(({1'b0, counts[5:0]} + 7'd3) >> 2));
  endfunction

  // ones in a bitmap, summed as the counter sums them
  function automatic logic [5:0] bitmap_count(input logic [31:0] bitmap);
    logic [7:0][2:0] nibble_count;
    for (int nibble = 0; nibble < 8; nibble++) begin
      nibble_count[nibble] = ({2'd0, bitmap[4 * nibble]} + {2'd0, bitmap[4 * nibble + 1]})
                           + ({2'd0, bitmap[4 * nibble + 2]} + {2'd0, bitmap[4 * nibble + 3]});
    end
    bitmap_count = (({3'd0, nibble_count[0]} + {3'd0, nibble_count[1]})
                  + ({3'd0, nibble_count[2]} + {3'd0, nibble_count[3]}))
                 + (({3'd0, nibble_count[4]} + {3'd0, nibble_count[5]})
                  + ({3'd0, nibble_count[6]} + {3'd0, nibble_count[7]}));
  endfunction

  function automatic logic header_fields(input logic [11:0] counts, input logic [31:0] bitmap);
    header_fields = header_whole(counts) && (counts[5:0] == bitmap_count(bitmap));
  endfunction

  // ==========================================================================
  // Design state
  // ==========================================================================
  logic                  rst;
  logic [11:0]           counts [64];
  logic [31:0]           bitmaps [64];
  logic [6:0]            write_pointer;
  logic [6:0]            free_pointer;
  logic [3:0]            data_left;
  logic                  written;
  logic [6:0]            next_header;
  logic [6:0]            stored;
  logic [6:0]            scan_base;
  logic [1:0]            scan_index;
  logic [SLOTS-1:0]      slot_busy;
  logic [6:0]            slot_base [SLOTS];
  logic [3:0]            slot_words [SLOTS];
  logic [5:0]            slot_count [SLOTS];
  logic [1:0]            slot_captured [SLOTS];
  logic [SLOTS-1:0]      slot_present;
  logic                  pending;
  logic [1:0]            pending_slot;
  logic [1:0]            pending_index;
  logic                  retire_pending;
  logic [2:0]            state;
  logic                  running;
  logic [1:0]            oldest;
  logic [1:0]            newest;
  logic [1:0]            busy_count;
  logic [1:0]            age_slot [SLOTS];

  assign rst            = lane.dut.rst;
  assign write_pointer  = lane.dut.u_act_buffer.write_pointer;
  assign free_pointer   = lane.dut.u_act_loader.free_pointer;
  assign data_left      = lane.dut.u_act_counter.data_left;
  assign written        = lane.dut.act_valid_q;
  assign next_header    = write_pointer + {3'd0, data_left};
  assign stored         = write_pointer - free_pointer;
  assign scan_base      = lane.dut.u_act_loader.scan_base;
  assign scan_index     = lane.dut.u_act_loader.scan_index;
  assign slot_busy      = lane.dut.u_act_loader.slot_busy;
  assign slot_present   = lane.dut.u_act_loader.slot_present;
  assign pending        = lane.dut.u_act_loader.pending;
  assign pending_slot   = lane.dut.u_act_loader.pending_slot;
  assign pending_index  = lane.dut.u_act_loader.pending_index;
  assign retire_pending = lane.dut.u_act_loader.retire_pending;
  assign state          = lane.dut.u_matcher.state;
  assign running        = lane.dut.u_matcher.running;
  assign oldest         = lane.dut.u_slot_order.oldest;
  assign newest         = lane.dut.u_slot_order.newest;
  assign busy_count     = lane.dut.u_slot_order.busy_count;

  for (genvar a = 0; a < 64; a++) begin : g_counts
    assign counts[a]  = lane.dut.u_act_buffer.u_ram.u_ram.mem[a][43:32];
    assign bitmaps[a] = lane.dut.u_act_buffer.u_ram.u_ram.mem[a][31:0];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_state
    assign slot_base[s]     = lane.dut.u_act_loader.slot_base[s];
    assign slot_words[s]    = lane.dut.u_act_loader.slot_words[s];
    assign slot_count[s]    = lane.dut.u_act_loader.slot_count[s];
    assign slot_captured[s] = lane.dut.u_act_loader.slot_captured[s];
    assign age_slot[s]      = lane.dut.u_slot_order.age_slot[s];
  end

  // ==========================================================================
  // Ghost state
  // ==========================================================================
  // header_mark: the word at this address was written as a header.
  // read_address: address of the read in flight.
  logic [63:0] header_mark = 64'd0;
  logic [5:0]  read_address;

  always_ff @(posedge clk) begin
    if (written) begin
      header_mark[write_pointer[5:0]] <= data_left == 4'd0;
    end
    if (lane.dut.u_act_loader.load_read) begin
      read_address <= lane.dut.u_act_loader.ram_rd_addr;
    end
  end

  // a pointer inside the written and not yet freed part of the buffer
  function automatic logic live(input logic [6:0] pointer);
    live = (pointer - free_pointer) < stored;
  endfunction

  // header after a captured slot's, from the slot's own word count
  function automatic logic [6:0] successor(input logic [1:0] slot);
    successor = slot_base[slot] + 7'd1 + {3'd0, slot_words[slot]};
  endfunction

  // ==========================================================================
  // Property: a captured header is whole
  // ==========================================================================
  always_comb begin
    if (!rst && lane.dut.u_act_loader.capture_header) begin
      assert (header_fields(lane.dut.u_act_loader.ram_rd_data[51:40], lane.dut.u_act_loader.ram_rd_data[31:0]));
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================
  // Buffer occupancy against the sender's flow control
  logic [7:0] in_buffer;

  assign in_buffer = {1'b0, stored} + {7'd0, written};

  always_comb begin
    assert (lane.act_late <= 4'd8);
    if (!rst) begin
      assert (stored <= 7'd64);
      assert (in_buffer <= 8'd64);
      assert (data_left <= 4'd8);
      if (lane.act_ready) begin
        assert (in_buffer <= 8'd55);
      end else begin
        assert (in_buffer + 8'd8 - {4'd0, lane.act_late} <= 8'd64);
      end
    end
  end

  // Stream words: headers are whole, and each live header points to the
  // next header or to the one the counter writes next. Distances are taken
  // back from the write pointer (1 to 64), which a retirement leaves alone.
  for (genvar a = 0; a < 64; a++) begin : g_address
    logic [6:0] back;
    logic [4:0] reach;
    logic [5:0] next_address;

    assign back         = {1'b0, 6'(write_pointer[5:0] - 6'(a) - 6'd1)} + 7'd1;
    assign reach        = 5'd1 + {1'b0, counts[a][11:8]};
    assign next_address = 6'(6'(a) + 6'd1 + {2'd0, counts[a][11:8]});

    always_comb begin
      if (header_mark[a]) begin
        assert (header_fields(counts[a], bitmaps[a]));
      end
      if (!rst && header_mark[a] && (back <= stored)) begin
        assert (({2'd0, reach} == back + {3'd0, data_left})
             || (({2'd0, reach} < back) && header_mark[next_address]));
      end
    end
  end

  // Slot bases against the stream; the slot order itself is checked by
  // the bound wge_lane_slot_order.
  logic [3:0] oldest_words;
  logic [6:0] oldest_base;
  logic       oldest_held;

  assign oldest_words = slot_words[oldest];
  assign oldest_base  = slot_base[oldest];
  assign oldest_held  = retire_pending || running || (state == 3'd3) || (state == 3'd4);

  always_comb begin
    if (!rst) begin
      assert ((free_pointer == next_header) || (live(free_pointer) && header_mark[free_pointer[5:0]]));
      assert ((scan_base == next_header) || (live(scan_base) && header_mark[scan_base[5:0]]));

      // busy slots in stream order
      for (int k = 1; k < SLOTS; k++) begin
        if (slot_busy[age_slot[k]]) begin
          assert (slot_base[age_slot[k]] == successor(age_slot[k - 1]));
        end
      end
      if (busy_count == 2'd0) begin
        assert (free_pointer == scan_base);
      end else begin
        assert (free_pointer == oldest_base);
        if (scan_index != 2'd0) begin
          assert (scan_base == slot_base[newest]);
        end else begin
          assert (scan_base == successor(newest));
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s]) begin
          assert (live(slot_base[s]));
          assert (header_mark[slot_base[s][5:0]]);
          if (slot_captured[s] != 2'd0) begin
            assert (slot_words[s] == counts[slot_base[s][5:0]][11:8]);
            assert (slot_count[s] == counts[slot_base[s][5:0]][5:0]);
            if (slot_present[s]) begin
              assert ((write_pointer - slot_base[s]) > {3'd0, slot_words[s]});
            end
          end
        end
      end

      // the header read in flight returns the word at its address
      if (pending && (pending_index == 2'd0)) begin
        assert (read_address == slot_base[pending_slot][5:0]);
        assert (lane.dut.u_act_loader.ram_rd_data[51:40] == counts[read_address]);
        assert (lane.dut.u_act_loader.ram_rd_data[31:0] == bitmaps[read_address]);
      end

      // the slot that the matcher holds has all its words
      if (oldest_held) begin
        assert ((write_pointer - oldest_base) > {3'd0, oldest_words});
      end
    end
  end

endmodule
