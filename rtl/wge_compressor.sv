// ============================================================================
// wge_compressor.sv    Packs operand vectors into bitmap and nonzero words
// ============================================================================
module wge_compressor #(
  // 1: one stream to every active lane (activations); 0: each vector to its own lane
  parameter bit BROADCAST = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   lane_mask,
  input  logic [7:0]   lane_ready,

  // beats from the operand port
  input  logic         load_valid,
  input  logic         load_half,
  input  logic         load_last,
  input  logic         load_end,
  input  logic [2:0]   load_lane,
  input  logic [15:0]  load_mask,
  input  logic [255:0] load_data,
  input  logic         end_in,
  output logic [1:0]   slot_free,

  // stream word to the feet
  output logic [7:0]   out_send,
  output logic [63:0]  out_word
);

  localparam logic [63:0] END_WORD = 64'h0000_0002_0000_0000;

  // ==========================================================================
  // Beat slots: channels 0..15 and 16..31 of a vector
  // ==========================================================================
  logic [255:0]      low_data;
  logic [255:0]      high_data;
  logic [15:0]       low_mask;
  logic [15:0]       high_mask;
  logic              low_full;
  logic              high_full;
  // The low slot already holds the next vector while the current one
  // finishes from the high slot.
  logic              low_next;

  logic              header_pending;
  logic              header_sent;
  logic [2:0]        vector_lane;
  logic              vector_end;
  logic [7:0]        end_lanes;

  logic              low_current;
  logic [31:0]       pick_mask;
  logic [511:0]      pick_data;

  assign low_current = low_full && !low_next;
  assign pick_mask   = {high_full ? high_mask : 16'd0, low_current ? low_mask : 16'd0};
  assign pick_data   = {high_data, low_data};

  // ==========================================================================
  // Next four nonzeros
  // ==========================================================================
  // Count of set bits up to each position, saturated at four and held as a
  // thermometer (bit t: more than t bits), by a log-depth prefix. In each
  // level a position joins the top of the lower half of its block, which that
  // level leaves unchanged, so the update can be done in place.
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    count_add[0] = a[0] | b[0];
    count_add[1] = a[1] | b[1] | (a[0] & b[0]);
    count_add[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    count_add[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  function automatic logic [127:0] running_counts(input logic [31:0] mask);
    logic [127:0] counts;
    for (int c = 0; c < 32; c++) begin
      counts[4*c +: 4] = {3'd0, mask[c]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int c = 0; c < 32; c++) begin
        if (((c >> level) & 1) == 1) begin
          counts[4*c +: 4] = count_add(counts[4*c +: 4], counts[4*(((c >> level) << level) - 1) +: 4]);
        end
      end
    end
    return counts;
  endfunction

  // four bits per channel position: the count of set bits below it
  logic [127:0] below;
  logic [31:0]  select0;
  logic [31:0]  select1;
  logic [31:0]  select2;
  logic [31:0]  select3;
  logic [31:0]  used;
  logic         more_after;
  logic [63:0]  data_word;

  assign below = running_counts({pick_mask[30:0], 1'b0});

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      select0[c] = pick_mask[c] && !below[4*c];
      select1[c] = pick_mask[c] && below[4*c] && !below[4*c+1];
      select2[c] = pick_mask[c] && below[4*c+1] && !below[4*c+2];
      select3[c] = pick_mask[c] && below[4*c+2] && !below[4*c+3];
      used[c]    = pick_mask[c] && !below[4*c+3];
    end
  end

  assign more_after = |(pick_mask & ~used);

  // unused slots of the last word stay zero
  always_comb begin
    data_word = 64'd0;
    for (int c = 0; c < 32; c++) begin
      data_word[15:0]  = data_word[15:0]  | (pick_data[16*c +: 16] & {16{select0[c]}});
      data_word[31:16] = data_word[31:16] | (pick_data[16*c +: 16] & {16{select1[c]}});
      data_word[47:32] = data_word[47:32] | (pick_data[16*c +: 16] & {16{select2[c]}});
      data_word[63:48] = data_word[63:48] | (pick_data[16*c +: 16] & {16{select3[c]}});
    end
  end

  // ==========================================================================
  // What leaves this cycle
  // ==========================================================================
  logic       vector_ok;
  logic       end_ok;
  logic [7:0] end_pick;
  logic       send_data;
  logic       send_end;
  logic       send_header;
  logic       vector_done;

  if (BROADCAST) begin : g_broadcast
    // every active lane takes the word
    assign vector_ok = &(lane_ready | ~lane_mask);
    assign end_ok    = vector_ok;
    assign end_pick  = end_lanes;
  end else begin : g_private
    logic [7:0] end_candidates;

    assign vector_ok      = lane_ready[vector_lane];
    assign end_candidates = end_lanes & lane_ready;
    assign end_ok         = end_candidates != 8'd0;
    assign end_pick       = end_candidates & (~end_candidates + 8'd1);
  end

  // Data of the current vector first, then the end words of a finished
  // batch, then the next header.
  assign send_data   = header_sent && vector_ok;
  assign send_end    = !header_sent && (end_lanes != 8'd0) && end_ok;
  assign send_header = !header_sent && (end_lanes == 8'd0) && header_pending && vector_ok;
  assign vector_done = (send_data && !more_after) || (send_header && (pick_mask == 32'd0));

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic        load_low;
  logic        load_high;
  logic [15:0] low_mask_after;
  logic [15:0] high_mask_after;
  logic        header_out;
  logic        low_release;
  logic        high_release;
  logic        low_full_next;
  logic        high_full_next;

  assign load_low        = load_valid && !load_half;
  assign load_high       = load_valid && load_half;
  assign low_mask_after  = send_data ? (low_mask & ~used[15:0]) : low_mask;
  assign high_mask_after = send_data ? (high_mask & ~used[31:16]) : high_mask;
  assign header_out      = header_sent || send_header;
  assign low_release     = low_current && header_out && (low_mask_after == 16'd0);
  assign high_release    = high_full && header_out && (high_mask_after == 16'd0);
  assign low_full_next   = (low_full && !low_release) || load_low;
  assign high_full_next  = (high_full && !high_release) || load_high;
  assign slot_free       = {!high_full_next, !low_full_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      low_full  <= 1'b0;
      high_full <= 1'b0;
      low_next  <= 1'b0;
    end else begin
      low_full  <= low_full_next;
      high_full <= high_full_next;
      if (load_low) begin
        low_next <= high_full && !high_release;
      end else if (vector_done) begin
        low_next <= 1'b0;
      end
    end
  end

  // Masks of an empty slot stay zero, so a one-beat vector's header has
  // zeros above channel 15.
  always_ff @(posedge clk) begin
    if (rst) begin
      low_mask  <= 16'd0;
      high_mask <= 16'd0;
    end else begin
      if (load_low) begin
        low_mask <= load_mask;
      end else if (low_current) begin
        low_mask <= low_mask_after;
      end
      if (load_high) begin
        high_mask <= load_mask;
      end else begin
        high_mask <= high_mask_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_low) begin
      low_data <= load_data;
    end
    if (load_high) begin
      high_data <= load_data;
    end
  end

  // ==========================================================================
  // Vector and end-of-batch state
  // ==========================================================================
  logic vector_open;

  assign vector_open = header_pending || header_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
      header_sent    <= 1'b0;
      vector_end     <= 1'b0;
      end_lanes      <= 8'd0;
    end else begin
      if (load_valid && load_last) begin
        header_pending <= 1'b1;
      end else if (send_header) begin
        header_pending <= 1'b0;
      end

      if (vector_done) begin
        header_sent <= 1'b0;
      end else if (send_header) begin
        header_sent <= 1'b1;
      end

      // An end without a beat (activations) waits for the open vector.
      if (load_valid && load_last) begin
        vector_end <= load_end;
      end else if (end_in && vector_open && !vector_done) begin
        vector_end <= 1'b1;
      end else if (vector_done) begin
        vector_end <= 1'b0;
      end

      if ((vector_done && vector_end) || (end_in && !(vector_open && !vector_done))) begin
        end_lanes <= lane_mask;
      end else if (send_end) begin
        end_lanes <= end_lanes & ~end_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_last) begin
      vector_lane <= load_lane;
    end
  end

  // ==========================================================================
  // Output register at the hub
  // ==========================================================================
  logic [7:0] vector_lanes;

  assign vector_lanes = BROADCAST ? lane_mask : (8'd1 << vector_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_send <= 8'd0;
    end else if (send_end) begin
      out_send <= end_pick;
    end else if (send_data || send_header) begin
      out_send <= vector_lanes;
    end else begin
      out_send <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_end) begin
      out_word <= END_WORD;
    end else if (send_header) begin
      out_word <= {32'd0, pick_mask};
    end else if (send_data) begin
      out_word <= data_word;
    end
  end

endmodule
