// ============================================================================
// wge_lane_slot_order.sv    Order of the activation loader's token slots
// ============================================================================
// Slots are allocated and freed in stream order, so the busy ones run from
// the oldest round the three slots. The scan, the read in flight and the
// matcher's take and retire each follow that order. The checker is bound
// into every lane, and a proof reads its ages through lane.dut.u_slot_order.
module wge_lane_slot_order (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      scan_slot,
  input  logic [1:0]      scan_index,
  input  logic [2:0]      slot_busy,
  input  logic [2:0][1:0] slot_captured,
  input  logic [2:0][3:0] slot_words,
  input  logic            pending,
  input  logic [1:0]      pending_slot,
  input  logic [1:0]      pending_index,
  input  logic            retire_pending,
  input  logic [1:0]      retire_slot,
  input  logic [1:0]      take_slot,
  input  logic [1:0]      current_slot,
  input  logic [2:0]      state
);

  localparam int SLOTS = 3;

  localparam logic [2:0] STATE_ROW   = 3'd2;
  localparam logic [2:0] STATE_FLUSH = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [1:0] steps);
    logic [2:0] sum;
    sum        = {1'b0, slot} + {1'b0, steps};
    slot_after = (sum >= 3'(SLOTS)) ? 2'(sum - 3'(SLOTS)) : sum[1:0];
  endfunction

  // header and the data words that the matcher needs are in
  function automatic logic fully_captured(input logic [1:0] slot);
    fully_captured = {1'b0, slot_captured[slot]} > ((slot_words[slot] < 4'd2) ? slot_words[slot][2:0] : 3'd2);
  endfunction

  // oldest busy slot, busy count, newest busy slot, slots by age
  logic [1:0]      oldest;
  logic [1:0]      busy_count;
  logic [1:0]      newest;
  logic [2:0][1:0] age_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 2'd0;
    end else if (retire_pending) begin
      oldest <= slot_after(oldest, 2'd1);
    end
  end

  always_comb begin
    busy_count = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      busy_count = busy_count + {1'b0, slot_busy[s]};
    end
    newest = slot_after(oldest, busy_count - 2'd1);
    for (int k = 0; k < SLOTS; k++) begin
      age_slot[k] = slot_after(oldest, 2'(k));
    end
  end

  logic running;
  logic ending;

  assign running = state == STATE_ROW;
  assign ending  = (state == STATE_FLUSH) || (state == STATE_DRAIN);

  always_comb begin
    if (!rst) begin
      assert (oldest != 2'd3);
      assert (scan_slot != 2'd3);
      assert (take_slot != 2'd3);
      assert (state <= STATE_DRAIN);

      // Busy slots from the oldest
      for (int k = 1; k < SLOTS; k++) begin
        if (slot_busy[age_slot[k]]) begin
          assert (slot_busy[age_slot[k - 1]]);
          assert (slot_captured[age_slot[k - 1]] != 2'd0);
        end
      end

      // Scan position
      if (busy_count == 2'd0) begin
        assert (scan_index == 2'd0);
        assert (scan_slot == oldest);
      end else if (scan_index != 2'd0) begin
        assert (scan_slot == newest);
      end else begin
        assert (scan_slot == slot_after(newest, 2'd1));
        assert (slot_captured[newest] != 2'd0);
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
        if (ending) begin
          assert (scan_slot != take_slot);
        end
      end

      // Header read in flight
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && (slot_captured[s] == 2'd0)) begin
          assert (pending && (pending_slot == 2'(s)) && (pending_index == 2'd0));
        end
      end

      // Read in flight
      if (pending) begin
        assert (pending_slot != 2'd3);
        assert (slot_busy[pending_slot]);
        assert (pending_index <= 2'd2);
        assert (slot_captured[pending_slot] == pending_index);
      end

      // Take and retire
      if (retire_pending) begin
        assert (retire_slot == oldest);
        assert (fully_captured(oldest));
        assert (slot_busy[oldest]);
      end
      if (running) begin
        assert (fully_captured(oldest));
        assert (!retire_pending);
        assert (current_slot == oldest);
        assert (slot_busy[oldest]);
        assert (take_slot == slot_after(oldest, 2'd1));
      end else begin
        assert (take_slot == (retire_pending ? slot_after(oldest, 2'd1) : oldest));
      end
      if (ending) begin
        assert (fully_captured(oldest));
        assert (!retire_pending);
        assert (slot_busy[oldest]);
      end
    end
  end

endmodule

bind wge_lane wge_lane_slot_order u_slot_order (
  .clk            (clk),
  .rst            (rst),
  .scan_slot      (u_act_loader.scan_slot),
  .scan_index     (u_act_loader.scan_index),
  .slot_busy      (u_act_loader.slot_busy),
  .slot_captured  (u_act_loader.slot_captured),
  .slot_words     (u_act_loader.slot_words),
  .pending        (u_act_loader.pending),
  .pending_slot   (u_act_loader.pending_slot),
  .pending_index  (u_act_loader.pending_index),
  .retire_pending (u_act_loader.retire_pending),
  .retire_slot    (u_act_loader.retire_slot),
  .take_slot      (u_act_loader.take_slot),
  .current_slot   (u_act_loader.current_slot),
  .state          (u_matcher.state)
);
