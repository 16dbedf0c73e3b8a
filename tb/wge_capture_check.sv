// ============================================================================
// wge_capture_check.sv    Sensor capture phase, checked from the ports
// ============================================================================
`timescale 1ns/1ps

module wge_capture_check (
  input logic        clk,
  input logic        rst_n,
  input logic        thr_req,
  input logic        rp_clk,
  input logic        rp_req,
  input logic        rp_we,
  input logic [7:0]  rp_addr,
  input logic [31:0] rp_wdata,
  input logic        rp_ack,
  input logic [31:0] rp_rdata
);

  import wge_sensor_pkg::*;

  // Figures of the specification
  localparam int  CAPTURE_EDGE   = 15;       // clk edge after the fall of CLK that captures CODE and DONE
  localparam int  THROTTLE_EDGES = 3;        // thr_req follows a stored code at this edge after the capture
  localparam real STATUS_AGE_NS  = 1020.0;   // oldest CODES or STATUS read, 1 us, plus half an rp_clk period
  localparam real RELOAD_NS      = 2000.0;   // a domain takes the registers again after a reset of the other
  localparam real HISTORY_NS     = 5000.0;

  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_STATUS  = 6'h03;
  localparam logic [5:0] WORD_THERMAL = 6'h04;
  localparam logic [5:0] WORD_SUPPLY  = 6'h05;
  localparam logic [5:0] WORD_CODES   = 6'h06;

  // ==========================================================================
  // Resets seen at the ports
  // ==========================================================================
  // A domain is taken as reset once two of its clock edges have seen rst_n
  // low. The bench never gives a domain fewer edges than that.
  int unsigned clk_low_edges = 0;
  int unsigned rp_low_edges = 0;
  bit          clk_reset_seen = 1'b0;
  bit          rp_reset_seen = 1'b0;
  bit          started = 1'b0;
  realtime     last_clk_reset = -1.0e9;
  realtime     rp_reset_start = -1.0e9;
  realtime     rp_zero_until = -1.0e9;     // level bits read zero until a status copy arrives
  realtime     reset_start = -1.0e9;
  realtime     reset_end = -1.0e9;

  always @(posedge clk) begin
    clk_low_edges <= rst_n ? 0 : clk_low_edges + 1;
    if (!rst_n && clk_low_edges == 1) begin
      clk_reset_seen = 1'b1;
      last_clk_reset = $realtime;
      clear_event($realtime, $realtime + 10.0);
    end
  end

  always @(posedge rp_clk) begin
    rp_low_edges <= rst_n ? 0 : rp_low_edges + 1;
    if (!rst_n && rp_low_edges == 1) begin
      rp_reset_seen = 1'b1;
      rp_reset_start = $realtime;
    end
  end

  always @(negedge rst_n) begin
    reset_start = $realtime;
  end

  always @(posedge rst_n) begin
    reset_end = $realtime;
    if (rp_reset_seen && rp_reset_start >= reset_start) begin
      rp_zero_until = reset_end + RELOAD_NS + STATUS_AGE_NS;
      clear_event(rp_reset_start, reset_end + RELOAD_NS);
    end
    started = clk_reset_seen && rp_reset_seen;
  end

  // ==========================================================================
  // Conversions and their capture edge
  // ==========================================================================
  // The converter's model counts each falling edge of its CLK that finds EN
  // high, at the time of that edge, and raises DONE the bench's delay later.
  // The fall comes just after a clk edge, so the 15th clk edge after it is
  // the capture, and DONE is high there if the delay has passed. After a
  // reset of the clk domain EN may still be high from before, while the
  // engine arms nothing until a rising edge has driven EN again, so the
  // first conversion after such a reset may or may not be captured.
  int unsigned conversions_seen = 0;
  int unsigned edges_since_fall = 0;       // 0 while no conversion is pending
  realtime     fall_time = 0.0;
  real         fall_delay = 0.0;
  bit          fall_certain = 1'b0;
  bit          next_certain = 1'b0;
  int unsigned edges_since_store = 1000;   // clk edges since a capture that may store a code
  int unsigned captures = 0;
  realtime     last_done = -1.0e9;         // last capture that found DONE high
  realtime     last_late = -1.0e9;         // last capture that found DONE low
  realtime     last_late_possible = -1.0e9;

  always @(conversions) begin
    fall_time    = $realtime;
    fall_delay   = done_delay_ns;
    fall_certain = next_certain;
    next_certain = 1'b1;
  end

  always @(posedge clk) begin
    edges_since_store <= (edges_since_store < 1000) ? edges_since_store + 1 : edges_since_store;
    if (!rst_n && clk_low_edges == 1) begin
      edges_since_fall = 0;
      next_certain = 1'b0;
    end else if (conversions != conversions_seen) begin
      edges_since_fall = 1;
    end else if (edges_since_fall != 0) begin
      edges_since_fall++;
    end
    conversions_seen = conversions;

    if (edges_since_fall == CAPTURE_EDGE) begin
      edges_since_fall = 0;
      if (started && rst_n) begin
        captures++;
        if ($realtime - fall_time >= fall_delay) begin
          edges_since_store <= 0;
          last_done = $realtime;
        end else begin
          last_late_possible = $realtime;
          if (fall_certain) begin
            last_late = $realtime;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Throttle request timing
  // ==========================================================================
  // A code stored by a capture reaches thr_req at the third clk edge after
  // the capture edge, so a change of thr_req is seen one edge later, that far
  // from a capture. Only a write of CONTROL, THERMAL or SUPPLY in flight, or
  // the copy of the registers after a reset, may change it at another edge.
  logic write_open;
  logic reset_settled;

  assign write_open = rp_req && rp_we
                   && (rp_addr[7:2] == WORD_CONTROL || rp_addr[7:2] == WORD_THERMAL || rp_addr[7:2] == WORD_SUPPLY);

  always @(posedge clk) begin
    reset_settled <= started && rst_n && ($realtime - reset_end > RELOAD_NS + 200.0);
  end

  throttle_phase: assert property (@(posedge clk) disable iff (!rst_n)
      reset_settled && $changed(thr_req) |-> edges_since_store == THROTTLE_EDGES || write_open || $past(write_open))
    else $error("ERROR: thr_req changed with no register write in flight and not at the third clk edge after a capture");

  // ==========================================================================
  // Stored state against the captures
  // ==========================================================================
  // A read of CODES or STATUS returns a snapshot at most STATUS_AGE_NS old.
  // sensor_late must be set if and only if a capture found DONE low since
  // the last clear, and a valid bit needs a capture that found DONE high.
  // Clears (resets and sensor_late writes) are kept with the earliest and the
  // latest time at which they can act.
  realtime clear_first [$];
  realtime clear_last = -1.0e9;
  realtime clear_request = -1.0e9;

  function automatic void clear_event(input realtime first, input realtime last);
    clear_first.push_back(first);
    clear_last = (last > clear_last) ? last : clear_last;
    while (clear_first.size() > 0 && clear_first[0] < first - HISTORY_NS) begin
      void'(clear_first.pop_front());
    end
  endfunction

  function automatic bit cleared_between(input realtime after, input realtime latest);
    foreach (clear_first[k]) begin
      if (clear_first[k] > after && clear_first[k] <= latest) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_status(input logic [31:0] value, input realtime now);
    realtime oldest;
    oldest = now - STATUS_AGE_NS;
    if (value[2]) begin
      assert (last_late_possible >= oldest || (last_late_possible > -1.0e9 && !cleared_between(last_late_possible, oldest)))
        else $error("ERROR: STATUS.sensor_late is set, though every capture at the 15th clk edge after a fall of CLK %s",
                    "since the last clear found DONE high");
    end else if (now > rp_zero_until) begin
      assert (!(last_late < oldest && last_late > clear_last))
        else $error("ERROR: STATUS.sensor_late is clear, though the capture at %0.1f ns found DONE low", last_late);
    end
  endfunction

  function automatic void check_codes(input logic [31:0] value, input realtime now);
    if (value[17:16] != 2'b00) begin
      assert (last_done > last_clk_reset || last_clk_reset > now - STATUS_AGE_NS)
        else $error("ERROR: CODES shows a valid code, though no capture at the 15th clk edge after a fall of CLK %s",
                    "found DONE high since the last reset");
    end
  endfunction

  // Accesses as the bench sees them, at the falling edge of rp_clk
  logic rp_req_seen = 1'b0;
  logic rp_ack_seen = 1'b0;

  always @(negedge rp_clk) begin
    if (started && rst_n) begin
      if (rp_req === 1'b1 && rp_req_seen !== 1'b1 && rp_we === 1'b1 && rp_addr[7:2] == WORD_STATUS && rp_wdata[2]) begin
        clear_request = $realtime;
      end
      if (rp_ack === 1'b1 && rp_ack_seen !== 1'b1 && rp_req === 1'b1) begin
        if (rp_we === 1'b1 && rp_addr[7:2] == WORD_STATUS && rp_wdata[2]) begin
          clear_event(clear_request, $realtime);
        end else if (rp_we === 1'b0 && rp_addr[7:2] == WORD_CODES) begin
          check_codes(rp_rdata, $realtime);
        end else if (rp_we === 1'b0 && rp_addr[7:2] == WORD_STATUS) begin
          check_status(rp_rdata, $realtime);
        end
      end
    end
    rp_req_seen = rp_req;
    rp_ack_seen = rp_ack;
  end

endmodule
