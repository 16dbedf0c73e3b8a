// ============================================================================
// wge_lane_act_headers_proof.sv    Every activation header the loader takes is whole
// ============================================================================
// The loader finds each header from the one before it (base + 1 + words)
// and never decodes the stream itself. This lemma shows that every word it
// captures as a header was written as a header by the counter, so its
// nonzero count is at most 32 and its word count is the nonzero count
// divided by four, rounded up. The window_read proof assumes exactly that
// capture property and leaves the buffer contents free.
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

  function automatic logic header_whole(input logic [63:0] word);
    header_whole = (word[45:40] <= 6'd32) && ({3'd0, word[51:48]} == 7'(({1'b0, word[45:40]} + 7'd3) >> 2));
  endfunction

  // slot reached after the given number of steps round the three slots
  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [1:0] steps);
    logic [2:0] sum;
    sum        = {1'b0, slot} + {1'b0, steps};
    slot_after = (sum >= 3'(SLOTS)) ? 2'(sum - 3'(SLOTS)) : sum[1:0];
  endfunction

  // ==========================================================================
  // Design state
  // ==========================================================================
  logic                  rst;
  logic [63:0]           memory [64];
  logic [6:0]            write_pointer;
  logic [6:0]            free_pointer;
  logic [3:0]            data_left;
  logic                  written;
  logic [6:0]            next_header;
  logic [6:0]            stored;
  logic [6:0]            scan_base;
  logic [1:0]            scan_slot;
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
  logic [1:0]            retire_slot;
  logic [1:0]            take_slot;
  logic [1:0]            current_slot;
  logic [2:0]            state;
  logic                  running;

  assign rst            = lane.dut.rst;
  assign memory         = lane.dut.u_act_buffer.u_ram.u_ram.mem;
  assign write_pointer  = lane.dut.u_act_buffer.write_pointer;
  assign free_pointer   = lane.dut.u_act_loader.free_pointer;
  assign data_left      = lane.dut.u_act_counter.data_left;
  assign written        = lane.dut.act_valid_q;
  assign next_header    = write_pointer + {3'd0, data_left};
  assign stored         = write_pointer - free_pointer;
  assign scan_base      = lane.dut.u_act_loader.scan_base;
  assign scan_slot      = lane.dut.u_act_loader.scan_slot;
  assign scan_index     = lane.dut.u_act_loader.scan_index;
  assign slot_busy      = lane.dut.u_act_loader.slot_busy;
  assign slot_present   = lane.dut.u_act_loader.slot_present;
  assign pending        = lane.dut.u_act_loader.pending;
  assign pending_slot   = lane.dut.u_act_loader.pending_slot;
  assign pending_index  = lane.dut.u_act_loader.pending_index;
  assign retire_pending = lane.dut.u_act_loader.retire_pending;
  assign retire_slot    = lane.dut.u_act_loader.retire_slot;
  assign take_slot      = lane.dut.u_act_loader.take_slot;
  assign current_slot   = lane.dut.u_act_loader.current_slot;
  assign state          = lane.dut.u_matcher.state;
  assign running        = lane.dut.u_matcher.running;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_state
    assign slot_base[s]     = lane.dut.u_act_loader.slot_base[s];
    assign slot_words[s]    = lane.dut.u_act_loader.slot_words[s];
    assign slot_count[s]    = lane.dut.u_act_loader.slot_count[s];
    assign slot_captured[s] = lane.dut.u_act_loader.slot_captured[s];
  end

  // ==========================================================================
  // Ghost state
  // ==========================================================================
  // header_mark: the word at this address was written as a header.
  // read_address: address of the read in flight. oldest: the busy slot that
  // is freed next, as slots are freed in the order they are allocated.
  logic [63:0] header_mark = 64'd0;
  logic [5:0]  read_address;
  logic [1:0]  oldest;

  always_ff @(posedge clk) begin
    if (written) begin
      header_mark[write_pointer[5:0]] <= data_left == 4'd0;
    end
    if (lane.dut.u_act_loader.load_read) begin
      read_address <= lane.dut.u_act_loader.ram_rd_addr;
    end
    if (rst) begin
      oldest <= 2'd0;
    end else if (retire_pending) begin
      oldest <= slot_after(oldest, 2'd1);
    end
  end

  // a pointer inside the written and not yet freed part of the buffer
  function automatic logic live(input logic [6:0] pointer);
    live = (pointer - free_pointer) < stored;
  endfunction

  function automatic logic [6:0] successor(input logic [6:0] pointer);
    logic [63:0] word;
    word      = memory[pointer[5:0]];
    successor = pointer + 7'd1 + {3'd0, word[51:48]};
  endfunction

  // ==========================================================================
  // Property: a captured header is whole
  // ==========================================================================
  always_comb begin
    if (!rst && lane.dut.u_act_loader.capture_header) begin
      assert (header_whole(lane.dut.u_act_loader.ram_rd_data));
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
  // from the free pointer, so that a live word is one below stored.
  for (genvar a = 0; a < 64; a++) begin : g_address
    logic [5:0] distance;
    logic [3:0] words;
    logic [6:0] next_distance;
    logic [5:0] next_address;

    assign distance      = 6'(6'(a) - free_pointer[5:0]);
    assign words         = memory[a][51:48];
    assign next_distance = {1'b0, distance} + 7'd1 + {3'd0, words};
    assign next_address  = 6'(6'(a) + 6'd1 + {2'd0, words});

    always_comb begin
      if (header_mark[a]) begin
        assert (header_whole(memory[a]));
      end
      if (!rst && header_mark[a] && ({1'b0, distance} < stored)) begin
        assert ((next_distance == stored + {3'd0, data_left})
             || ((next_distance < stored) && header_mark[next_address]));
      end
    end
  end

  // Scan position and slots
  logic [1:0] busy_count;
  logic [1:0] newest;

  always_comb begin
    busy_count = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      busy_count = busy_count + {1'b0, slot_busy[s]};
    end
    newest = slot_after(oldest, busy_count - 2'd1);
  end

  always_comb begin
    if (!rst) begin
      assert ((free_pointer == next_header) || (live(free_pointer) && header_mark[free_pointer[5:0]]));
      assert ((scan_base == next_header) || (live(scan_base) && header_mark[scan_base[5:0]]));
      assert (oldest != 2'd3);
      assert (scan_slot != 2'd3);
      assert (take_slot != 2'd3);

      // busy slots run from the oldest, in stream order
      for (int k = 1; k < SLOTS; k++) begin
        if (slot_busy[slot_after(oldest, 2'(k))]) begin
          assert (slot_busy[slot_after(oldest, 2'(k - 1))]);
          assert (slot_captured[slot_after(oldest, 2'(k - 1))] != 2'd0);
          assert (slot_base[slot_after(oldest, 2'(k))] == successor(slot_base[slot_after(oldest, 2'(k - 1))]));
        end
      end
      if (busy_count == 2'd0) begin
        assert (free_pointer == scan_base);
        assert (scan_index == 2'd0);
        assert (scan_slot == oldest);
      end else begin
        assert (free_pointer == slot_base[oldest]);
        if (scan_index != 2'd0) begin
          assert (scan_slot == newest);
          assert (scan_base == slot_base[newest]);
        end else begin
          assert (scan_slot == slot_after(newest, 2'd1));
          assert (slot_captured[newest] != 2'd0);
          assert (scan_base == successor(slot_base[newest]));
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s]) begin
          assert (live(slot_base[s]));
          assert (header_mark[slot_base[s][5:0]]);
          if (slot_captured[s] == 2'd0) begin
            assert (pending && (pending_slot == 2'(s)) && (pending_index == 2'd0));
          end else begin
            assert (slot_words[s] == memory[slot_base[s][5:0]][51:48]);
            assert (slot_count[s] == memory[slot_base[s][5:0]][45:40]);
            if (slot_present[s]) begin
              assert ((write_pointer - slot_base[s]) > {3'd0, slot_words[s]});
            end
          end
        end
      end

      // The slot under the scan has issued scan_index reads, of which the
      // last may still be in flight, so the matcher cannot have taken it.
      if (scan_index != 2'd0) begin
        assert ({1'b0, slot_captured[scan_slot]} + {1'b0, pending && (pending_slot == scan_slot)} == {1'b0, scan_index});
        if (running) begin
          assert (scan_slot != current_slot);
        end
        if (retire_pending) begin
          assert (scan_slot != retire_slot);
        end
        if ((state == 3'd3) || (state == 3'd4)) begin
          assert (scan_slot != take_slot);
        end
      end

      // the read in flight returns the word at its address
      if (pending) begin
        assert (pending_slot != 2'd3);
        assert (slot_busy[pending_slot]);
        assert (pending_index <= 2'd2);
        assert (slot_captured[pending_slot] == pending_index);
        if (pending_index == 2'd0) begin
          assert (read_address == slot_base[pending_slot][5:0]);
          assert (lane.dut.u_act_loader.ram_rd_data[51:40] == memory[read_address][51:40]);
        end
      end

      // the matcher takes and retires slots in order
      assert (state <= 3'd4);
      if (retire_pending) begin
        assert (retire_slot == oldest);
        assert ({1'b0, slot_captured[oldest]} > ((slot_words[oldest] < 4'd2) ? slot_words[oldest][2:0] : 3'd2));
        assert (slot_busy[oldest]);
        assert (slot_captured[oldest] != 2'd0);
        assert ((write_pointer - slot_base[oldest]) > {3'd0, slot_words[oldest]});
      end
      if (running) begin
        assert ({1'b0, slot_captured[oldest]} > ((slot_words[oldest] < 4'd2) ? slot_words[oldest][2:0] : 3'd2));
        assert (!retire_pending);
        assert (current_slot == oldest);
        assert (slot_busy[oldest]);
        assert (slot_captured[oldest] != 2'd0);
        assert ((write_pointer - slot_base[oldest]) > {3'd0, slot_words[oldest]});
        assert (take_slot == slot_after(oldest, 2'd1));
      end else begin
        assert (take_slot == (retire_pending ? slot_after(oldest, 2'd1) : oldest));
      end
      if ((state == 3'd3) || (state == 3'd4)) begin
        assert ({1'b0, slot_captured[oldest]} > ((slot_words[oldest] < 4'd2) ? slot_words[oldest][2:0] : 3'd2));
        assert (!retire_pending);
        assert (slot_busy[oldest]);
        assert (slot_captured[oldest] != 2'd0);
        assert ((write_pointer - slot_base[oldest]) > {3'd0, slot_words[oldest]});
      end
    end
  end

endmodule
