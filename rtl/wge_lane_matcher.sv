// ============================================================================
// wge_lane_matcher.sv    Picks the next nonzero activations each cycle
// ============================================================================
module wge_lane_matcher #(
  parameter int PRODUCTS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clearing,

  // tokens from the loader
  input  logic                          next_ready,
  input  logic                          next_end,
  input  logic [5:0]                    next_count,
  input  logic [3:0]                    next_words,
  input  logic [5:0]                    next_base,
  input  logic [1:0][3:0][4:0]          next_positions,
  input  logic [1:0][3:0][4:0]          current_positions,
  input  logic [1:0][63:0]              current_data,
  output logic [2:0]                    refill_index,
  input  logic [3:0][4:0]               refill_positions,
  output logic                          take,
  output logic                          retire,

  // activation window reads
  output logic                          window_rd_en,
  output logic [5:0]                    window_rd_addr,
  input  logic [63:0]                   act_rd_data,

  // gradient rows
  input  logic                          row_valid,
  input  logic                          row_empty,
  input  logic                          row_end,
  input  logic [4:0]                    row_index,
  input  logic [15:0]                   row_value,
  input  logic                          row_last,
  output logic                          row_pop,

  // issued products in stages M2, A1 and A2
  input  logic [2:0][PRODUCTS-1:0]      flight_valid,
  input  logic [2:0][4:0]               flight_row,
  input  logic [2:0][PRODUCTS-1:0][4:0] flight_col,

  // end of batch
  input  logic                          pipeline_empty,
  output logic                          drain_start,
  input  logic                          drain_done,
  output logic                          busy,

  // issue registers, and the activations selected in stage M1
  output logic [PRODUCTS-1:0]           issue_valid,
  output logic [4:0]                    issue_row,
  output logic [PRODUCTS-1:0][4:0]      issue_col,
  output logic [15:0]                   issue_gradient,
  output logic [PRODUCTS-1:0][15:0]     issue_activation
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_TOKEN,
    STATE_ROW,
    STATE_FLUSH,
    STATE_DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  // window over data words w and w+1 of the current token, positions only
  logic [1:0][3:0][4:0] window_positions;
  logic [2:0]           word_index;
  logic [3:0]           offset;
  logic [5:0]           remaining;

  // current token and row
  logic [5:0]           current_count;
  logic [3:0]           current_words;
  logic [5:0]           current_base;
  logic [4:0]           current_row;
  logic [15:0]          current_gradient;
  logic                 current_last;

  // ==========================================================================
  // Window entries: conflicts and hazards, straight from registers
  // ==========================================================================
  // Candidate m is window entry offset + m. Everything that decides the
  // issue is formed per entry and only then selected by the one-hot offset,
  // so the compare trees start at the registers.
  localparam int ENTRIES = 3 + PRODUCTS;

  logic [4:0] flat_positions [8];

  for (genvar e = 0; e < 8; e++) begin : g_flat
    assign flat_positions[e] = window_positions[e / 4][e % 4];
  end

  // Two products may share a bank only when they share its word, which in
  // one row means the same column pair (j = 2m and 2m+1).
  logic [PRODUCTS-1:0] entry_conflict [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int back = 0; back < PRODUCTS; back++) begin
        entry_conflict[e][back] = 1'b0;
        if ((back > 0) && (e >= back)) begin
          entry_conflict[e][back] = (flat_positions[e - back][2:1] == flat_positions[e][2:1])
                                 && (flat_positions[e - back][4:1] != flat_positions[e][4:1]);
        end
      end
    end
  end

  // Read-after-write hazard. A group issued in cycle t reads its bank words
  // in t+2 (M2) and writes them in t+6 (W); a read sees a write made at
  // least one cycle earlier. So a new read may not meet any product issued
  // one to four cycles before, now in M1, M2, A1 or A2, on the same entry.
  // The group in M1 is left out: it was issued in the previous cycle, which
  // held the same row (other columns), another row of the same token (other
  // rows) or no issue at all (a token change always takes one cycle).
  localparam int HAZARD_STAGES = 3;

  logic [HAZARD_STAGES-1:0]    hazard_row_match;
  logic [ENTRIES-1:0]          entry_hazard;

  always_comb begin
    for (int s = 0; s < HAZARD_STAGES; s++) begin
      hazard_row_match[s] = flight_row[s] == current_row;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_hazard[e] = 1'b0;
      for (int s = 0; s < HAZARD_STAGES; s++) begin
        logic [PRODUCTS-1:0]      stage_valid;
        logic [PRODUCTS-1:0][4:0] stage_col;
        stage_valid = flight_valid[s];
        stage_col   = flight_col[s];
        for (int q = 0; q < PRODUCTS; q++) begin
          if (stage_valid[q] && hazard_row_match[s] && (stage_col[q] == flat_positions[e])) begin
            entry_hazard[e] = 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Issue: longest prefix free of conflicts and hazards
  // ==========================================================================
  logic                      running;
  logic [PRODUCTS-1:0]       candidate_valid;
  logic [PRODUCTS-1:0]       candidate_free;
  logic [PRODUCTS-1:0][4:0]  candidate_col;
  logic [PRODUCTS-1:0]       issue;
  logic [PRODUCTS:0]         issue_count_is;
  logic                      row_done;
  logic                      advance;

  assign running = state == STATE_ROW;

  always_comb begin
    for (int m = 0; m < PRODUCTS; m++) begin
      candidate_valid[m] = remaining > 6'(m);
      candidate_free[m]  = 1'b0;
      candidate_col[m]   = 5'd0;
      for (int k = 0; k < 4; k++) begin
        if (offset[k]) begin
          candidate_free[m] = !entry_hazard[k + m];
          candidate_col[m]  = flat_positions[k + m];
          for (int back = 1; back < PRODUCTS; back++) begin
            if ((back <= m) && entry_conflict[k + m][back]) begin
              candidate_free[m] = 1'b0;
            end
          end
        end
      end
    end
  end

  always_comb begin
    logic chain;
    chain = running;
    for (int m = 0; m < PRODUCTS; m++) begin
      chain    = chain && candidate_valid[m] && candidate_free[m];
      issue[m] = chain;
    end
  end

  // issue count, one-hot
  always_comb begin
    issue_count_is[0] = !issue[0];
    for (int k = 1; k < PRODUCTS; k++) begin
      issue_count_is[k] = issue[k - 1] && !issue[k];
    end
    issue_count_is[PRODUCTS] = issue[PRODUCTS - 1];
  end

  // The row is done when the count issued equals the count remaining
  always_comb begin
    row_done = 1'b0;
    for (int k = 0; k <= PRODUCTS; k++) begin
      if (issue_count_is[k] && (remaining == 6'(k))) begin
        row_done = running;
      end
    end
  end

  // the group reaches into the window's second word
  always_comb begin
    advance = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (offset[k] && (3 - k < PRODUCTS)) begin
        advance = issue[3 - k];
      end
    end
  end

  // ==========================================================================
  // Token and row sequence
  // ==========================================================================
  logic init_row;
  logic init_from_next;

  always_comb begin
    state_next     = state;
    take           = 1'b0;
    retire         = 1'b0;
    row_pop        = 1'b0;
    drain_start    = 1'b0;
    init_row       = 1'b0;
    init_from_next = 1'b0;
    unique case (state)
      STATE_CLEAR: begin
        if (!clearing) begin
          state_next = STATE_TOKEN;
        end
      end
      STATE_TOKEN: begin
        if (next_ready && row_valid) begin
          if (next_end) begin
            if (row_end) begin
              state_next = STATE_FLUSH;
            end
          end else if (row_empty) begin
            take    = 1'b1;
            retire  = 1'b1;
            row_pop = 1'b1;
          end else if (!row_end) begin
            take           = 1'b1;
            row_pop        = 1'b1;
            init_row       = 1'b1;
            init_from_next = 1'b1;
            state_next     = STATE_ROW;
          end
        end
      end
      STATE_ROW: begin
        if (row_done) begin
          if (current_last) begin
            retire     = 1'b1;
            state_next = STATE_TOKEN;
          end else if (row_valid) begin
            row_pop  = 1'b1;
            init_row = 1'b1;
          end
        end
      end
      STATE_FLUSH: begin
        if (pipeline_empty) begin
          drain_start = 1'b1;
          state_next  = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_done) begin
          take       = 1'b1;
          retire     = 1'b1;
          row_pop    = 1'b1;
          state_next = STATE_TOKEN;
        end
      end
      default: begin
        state_next = STATE_CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_CLEAR;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Position window
  // ==========================================================================
  logic [3:0] words_ahead;

  assign refill_index = word_index + 3'd2;
  assign words_ahead  = {1'b0, word_index} + {3'd0, advance} + 4'd2;

  always_ff @(posedge clk) begin
    if (init_row) begin
      current_row      <= row_index;
      current_gradient <= row_value;
      current_last     <= row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (init_row && init_from_next) begin
      current_count <= next_count;
      current_words <= next_words;
      current_base  <= next_base;
    end
  end

  // next offset and remaining count for each possible issue count
  logic [3:0] offset_next;
  logic [5:0] remaining_next;

  always_comb begin
    offset_next    = 4'd0;
    remaining_next = 6'd0;
    for (int k = 0; k <= PRODUCTS; k++) begin
      if (issue_count_is[k]) begin
        for (int lane = 0; lane < 4; lane++) begin
          offset_next[(lane + k) % 4] = offset_next[(lane + k) % 4] | offset[lane];
        end
        remaining_next = remaining_next | (remaining - 6'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_row) begin
      word_index <= 3'd0;
      offset     <= 4'd1;
      remaining  <= init_from_next ? next_count : current_count;
    end else if (running) begin
      word_index <= word_index + {2'd0, advance};
      offset     <= offset_next;
      remaining  <= remaining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (init_row) begin
      window_positions <= init_from_next ? next_positions : current_positions;
    end else if (advance) begin
      window_positions <= {refill_positions, window_positions[1]};
    end
  end

  // Each read fetches the word that the window needs after one more advance
  always_ff @(posedge clk) begin
    if (rst) begin
      window_rd_en <= 1'b0;
    end else if (init_row) begin
      window_rd_en <= init_from_next ? (next_words > 4'd2) : (current_words > 4'd2);
    end else if (running && !row_done) begin
      window_rd_en <= words_ahead + 4'd1 <= current_words;
    end else begin
      window_rd_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_row) begin
      window_rd_addr <= (init_from_next ? next_base : current_base) + 6'd3;
    end else if (advance) begin
      window_rd_addr <= window_rd_addr + 6'd1;
    end
  end

  // ==========================================================================
  // Issue registers (stage M1)
  // ==========================================================================
  logic [3:0] issue_offset;
  logic       issue_first;
  logic       issue_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= issue;
    end
  end

  // Only the valid bits follow the issue decision; the rest load every cycle
  always_ff @(posedge clk) begin
    if (running) begin
      issue_row      <= current_row;
      issue_gradient <= current_gradient;
      issue_col      <= candidate_col;
      issue_offset   <= offset;
    end
  end

  always_ff @(posedge clk) begin
    issue_first   <= init_row;
    issue_advance <= advance;
  end

  // ==========================================================================
  // Data window, one cycle behind the position window
  // ==========================================================================
  // The words of the group issued in F are selected in M1, so the issue
  // decision never steers 16-bit values. The window's next word is on the
  // buffer's read port in the cycle after an advance and is registered there.
  logic [63:0]      data_word0;
  logic [63:0]      data_word1;
  logic [7:0][15:0] data_values;

  always_ff @(posedge clk) begin
    if (issue_first) begin
      data_word0 <= current_data[0];
      data_word1 <= current_data[1];
    end else if (issue_advance) begin
      data_word0 <= data_word1;
      data_word1 <= act_rd_data;
    end
  end

  assign data_values = {data_word1, data_word0};

  // one-hot offset, so each operand is a four-way AND-OR
  always_comb begin
    for (int m = 0; m < PRODUCTS; m++) begin
      issue_activation[m] = 16'd0;
      for (int k = 0; k < 4; k++) begin
        if (issue_offset[k]) begin
          issue_activation[m] = issue_activation[m] | data_values[k + m];
        end
      end
    end
  end

  assign busy = (state == STATE_ROW) || (state == STATE_FLUSH) || (state == STATE_DRAIN) || (issue_valid != '0);

endmodule
