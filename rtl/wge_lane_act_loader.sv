// ============================================================================
// wge_lane_act_loader.sv    Prepares activation tokens ahead of the matcher
// ============================================================================
module wge_lane_act_loader (
  input  logic                 clk,
  input  logic                 rst,

  // activation buffer
  input  logic [6:0]           write_pointer,
  output logic [6:0]           free_pointer,
  output logic                 ram_rd_en,
  output logic [5:0]           ram_rd_addr,
  input  logic [63:0]          ram_rd_data,

  // window reads, which take the read port first
  input  logic                 window_rd_en,
  input  logic [5:0]           window_rd_addr,

  // token hand-over
  input  logic                 take,
  input  logic                 retire,
  output logic                 next_ready,
  output logic                 next_end,
  output logic [5:0]           next_count,
  output logic [3:0]           next_words,
  output logic [5:0]           next_base,
  output logic [1:0][3:0][4:0] next_positions,
  output logic [1:0][3:0][4:0] current_positions,
  output logic [1:0][63:0]     current_data,
  input  logic [2:0]           refill_index,
  output logic [3:0][4:0]      refill_positions
);

  // Three token slots: the one the matcher runs, the one it takes next and
  // one being loaded, so that one-word tokens can follow each other every
  // two cycles.
  localparam int SLOTS = 3;

  // the largest buffer distance, beyond which a difference is negative
  localparam logic [6:0] DEPTH = 7'd64;

  function automatic logic [1:0] following(input logic [1:0] slot);
    following = (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // ==========================================================================
  // Slot storage
  // ==========================================================================
  logic [3:0][4:0]                 positions [SLOTS][8];
  logic [63:0]                     first_data [SLOTS][2];
  logic [SLOTS-1:0][6:0]           slot_base;
  logic [SLOTS-1:0][5:0]           slot_count;
  logic [SLOTS-1:0][3:0]           slot_words;
  logic [SLOTS-1:0]                slot_end;
  logic [SLOTS-1:0][1:0]           slot_captured;
  logic [SLOTS-1:0]                slot_busy;
  logic [1:0]                      take_slot;
  logic [1:0]                      current_slot;

  // ==========================================================================
  // Scan of the buffer: header, then data words 0 and 1 of each token
  // ==========================================================================
  logic [6:0] scan_base;
  logic [1:0] scan_slot;
  logic [1:0] scan_index;
  logic [3:0] scan_words;
  logic       header_known;
  logic [1:0] words_needed;
  logic [6:0] following_base;
  logic [6:0] scan_available;
  logic [6:0] following_available;
  logic [3:0] build_left;
  logic       build_room;
  logic       read_header;
  logic       read_data;
  logic       move_on;
  logic       read_following;
  logic       load_read;

  assign scan_words          = slot_words[scan_slot];
  assign header_known        = slot_captured[scan_slot] != 2'd0;
  assign following_base      = scan_base + 7'd1 + {3'd0, scan_words};
  assign scan_available      = write_pointer - scan_base;
  assign following_available = write_pointer - following_base;

  // Data words 0 and 1 are read before the header is decoded; a word that
  // turns out to follow the token is read harmlessly.
  always_comb begin
    if (header_known && (scan_words < 4'd2)) begin
      words_needed = scan_words[1:0];
    end else begin
      words_needed = 2'd2;
    end
  end

  // A header is read only when the list builder finishes the previous one
  // by the time the header arrives.
  assign build_room = build_left <= 4'd2;

  assign read_header = (scan_index == 2'd0)
                    && !slot_busy[scan_slot]
                    && build_room
                    && (scan_available != 7'd0)
                    && (scan_available <= DEPTH);

  assign read_data = (scan_index != 2'd0)
                  && (scan_index <= words_needed)
                  && (scan_available > {5'd0, scan_index})
                  && (scan_available <= DEPTH);

  assign move_on = (scan_index != 2'd0) && header_known && (scan_index > words_needed);

  assign read_following = move_on
                       && !slot_busy[following(scan_slot)]
                       && build_room
                       && (following_available != 7'd0)
                       && (following_available <= DEPTH);

  assign load_read   = !window_rd_en && (read_header || read_data || read_following);
  assign ram_rd_en   = window_rd_en || load_read;

  always_comb begin
    if (window_rd_en) begin
      ram_rd_addr = window_rd_addr;
    end else if (move_on) begin
      ram_rd_addr = following_base[5:0];
    end else begin
      ram_rd_addr = scan_base[5:0] + {4'd0, scan_index};
    end
  end

  // slot and word of each read
  logic       pending;
  logic [1:0] pending_slot;
  logic [1:0] pending_index;
  logic [1:0] allocate_slot;
  logic       allocate;

  assign allocate      = load_read && (read_header || read_following);
  assign allocate_slot = move_on ? following(scan_slot) : scan_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_base  <= 7'd0;
      scan_slot  <= 2'd0;
      scan_index <= 2'd0;
    end else if (move_on) begin
      scan_base  <= following_base;
      scan_slot  <= following(scan_slot);
      scan_index <= load_read ? 2'd1 : 2'd0;
    end else if (load_read) begin
      scan_index <= scan_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= load_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      pending_slot  <= allocate_slot;
      pending_index <= allocate ? 2'd0 : scan_index;
    end
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================
  // The header's nonzero and word counts were added when it entered the lane
  logic       capture_header;
  logic [5:0] header_count;
  logic [3:0] header_words;

  assign capture_header = pending && (pending_index == 2'd0);
  assign header_count   = ram_rd_data[45:40];
  assign header_words   = ram_rd_data[51:48];

  // ==========================================================================
  // Position list, four positions per cycle
  // ==========================================================================
  // For every bit the number of set bits below it, saturated at four, is
  // formed by a prefix network over unary counts; the bits with counts 0 to
  // 3 are the next four positions, and the rest stay for the next cycle.
  logic [31:0]      remaining;
  logic [1:0]       build_slot;
  logic [2:0]       build_word;
  logic             building;
  logic [5:0][31:0][3:0] prefix;
  logic [31:0][3:0] below;
  logic [3:0][31:0] lowest;
  logic [3:0][4:0]  found_position;

  function automatic logic [3:0] unary_sum(input logic [3:0] low, input logic [3:0] high);
    unary_sum[0] = low[0] | high[0];
    unary_sum[1] = low[1] | high[1] | (low[0] & high[0]);
    unary_sum[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    unary_sum[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
  endfunction

  assign building = remaining != 32'd0;

  for (genvar k = 0; k < 32; k++) begin : g_prefix_input
    assign prefix[0][k] = {3'd0, remaining[k]};
  end

  // Sklansky prefix: each upper half block adds the last count of its lower half
  for (genvar level = 0; level < 5; level++) begin : g_prefix_level
    for (genvar k = 0; k < 32; k++) begin : g_prefix_bit
      if (((k >> level) & 1) == 1) begin : g_add
        assign prefix[level + 1][k] = unary_sum(prefix[level][((k >> level) << level) - 1], prefix[level][k]);
      end else begin : g_pass
        assign prefix[level + 1][k] = prefix[level][k];
      end
    end
  end

  assign below[0] = 4'd0;

  for (genvar k = 1; k < 32; k++) begin : g_below
    assign below[k] = prefix[5][k - 1];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_found
    for (genvar k = 0; k < 32; k++) begin : g_bit
      if (lane == 0) begin : g_first
        assign lowest[lane][k] = remaining[k] && !below[k][0];
      end else begin : g_next
        assign lowest[lane][k] = remaining[k] && below[k][lane - 1] && !below[k][lane];
      end
    end

    always_comb begin
      found_position[lane] = 5'd0;
      for (int k = 0; k < 32; k++) begin
        if (lowest[lane][k]) begin
          found_position[lane] = found_position[lane] | 5'(k);
        end
      end
    end
  end

  logic [31:0] remaining_next;

  for (genvar k = 0; k < 32; k++) begin : g_remaining
    assign remaining_next[k] = remaining[k] && below[k][3];
  end

  // The next header may arrive in the cycle of the last build step
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining  <= 32'd0;
      build_left <= 4'd0;
    end else if (capture_header) begin
      remaining  <= ram_rd_data[31:0];
      build_left <= header_words;
    end else if (building) begin
      remaining  <= remaining_next;
      build_left <= build_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_header) begin
      build_slot <= pending_slot;
      build_word <= 3'd0;
    end else if (building) begin
      build_word <= build_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (building) begin
      positions[build_slot][build_word] <= found_position;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // Retirement is applied one cycle late, off the matcher's issue path
  logic       retire_pending;
  logic [1:0] retire_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_slot <= take ? take_slot : current_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate && (allocate_slot == 2'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (retire_pending && (retire_slot == 2'(slot))) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && (allocate_slot == 2'(slot))) begin
        slot_base[slot]     <= move_on ? following_base : scan_base;
        slot_captured[slot] <= 2'd0;
      end else if (pending && (pending_slot == 2'(slot))) begin
        slot_captured[slot] <= slot_captured[slot] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_header) begin
      slot_count[pending_slot] <= header_count;
      slot_words[pending_slot] <= header_words;
      slot_end[pending_slot]   <= ram_rd_data[33];
    end
  end

  always_ff @(posedge clk) begin
    if (pending && (pending_index != 2'd0)) begin
      first_data[pending_slot][pending_index[1]] <= ram_rd_data;
    end
  end

  // ==========================================================================
  // Hand-over to the matcher
  // ==========================================================================
  // All words of a token must be in the buffer before the window reads them.
  // Once true this stays true until the token retires, so it is registered;
  // it is cleared while the slot's word count is being written.
  logic [SLOTS-1:0] slot_present;
  logic [SLOTS-1:0] slot_arrived;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [6:0] available;
      available          = write_pointer - slot_base[slot];
      slot_arrived[slot] = (available > {3'd0, slot_words[slot]}) && (available <= DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_present[slot] <= slot_arrived[slot] && !(capture_header && (pending_slot == 2'(slot)));
    end
  end

  logic [3:0] take_words;
  logic       take_built;
  logic       take_captured;

  assign take_words    = slot_words[take_slot];
  assign take_built    = !((build_slot == take_slot) && building);
  assign take_captured = {1'b0, slot_captured[take_slot]} > ((take_words < 4'd2) ? take_words[2:0] : 3'd2);

  assign next_ready = slot_busy[take_slot]
                   && take_captured
                   && take_built
                   && slot_present[take_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      take_slot <= 2'd0;
    end else if (take) begin
      take_slot <= following(take_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_slot <= take_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pointer <= 7'd0;
    end else if (retire_pending) begin
      free_pointer <= slot_base[retire_slot] + 7'd1 + {3'd0, slot_words[retire_slot]};
    end
  end

  assign next_end          = slot_end[take_slot];
  assign next_count        = slot_count[take_slot];
  assign next_words        = take_words;
  assign next_base         = 6'(slot_base[take_slot]);
  assign next_positions    = {positions[take_slot][1], positions[take_slot][0]};
  assign current_positions = {positions[current_slot][1], positions[current_slot][0]};
  assign current_data      = {first_data[current_slot][1], first_data[current_slot][0]};
  assign refill_positions  = positions[current_slot][refill_index];

endmodule
