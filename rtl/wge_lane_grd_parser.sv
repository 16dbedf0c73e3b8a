// ============================================================================
// wge_lane_grd_parser.sv    Turns gradient words into rows for the matcher
// ============================================================================
module wge_lane_grd_parser (
  input  logic        clk,
  input  logic        rst,

  // gradient buffer
  input  logic [6:0]  write_pointer,
  output logic [6:0]  read_pointer,
  output logic        ram_rd_en,
  output logic [5:0]  ram_rd_addr,
  input  logic [63:0] ram_rd_data,

  // row queue head
  output logic        row_valid,
  output logic        row_empty,
  output logic        row_end,
  output logic [4:0]  row_index,
  output logic [15:0] row_value,
  output logic        row_last,
  input  logic        row_pop,
  output logic        busy
);

  // ==========================================================================
  // Buffer reads into a two-word queue
  // ==========================================================================
  logic        read_outstanding;
  logic [1:0]  word_count;
  logic [1:0]  word_credit;
  logic [1:0][63:0] word_queue;
  logic        word_head;
  logic        word_tail;
  logic        word_pop;

  // The word popped this cycle frees its place, so reads keep one a cycle
  assign word_credit = word_count + {1'b0, read_outstanding} - {1'b0, word_pop};
  assign ram_rd_en   = (write_pointer != read_pointer) && (word_credit < 2'd2);
  assign ram_rd_addr = read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer     <= 7'd0;
      read_outstanding <= 1'b0;
      word_count       <= 2'd0;
      word_head        <= 1'b0;
      word_tail        <= 1'b0;
    end else begin
      read_outstanding <= ram_rd_en;
      if (ram_rd_en) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (read_outstanding) begin
        word_tail <= !word_tail;
      end
      if (word_pop) begin
        word_head <= !word_head;
      end
      word_count <= word_count + {1'b0, read_outstanding} - {1'b0, word_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_outstanding) begin
      word_queue[word_tail] <= ram_rd_data;
    end
  end

  // ==========================================================================
  // Header and data word decode, one row per cycle
  // ==========================================================================
  logic        word_valid;
  logic [63:0] word;
  logic        in_data;
  logic [31:0] remaining;
  logic [1:0]  slot;
  logic [31:0] remaining_after;
  logic [4:0]  lowest_position;
  logic        row_space;
  logic        push;
  logic        push_empty;
  logic        push_end;
  logic        push_last;
  logic [15:0] push_value;

  assign word_valid      = word_count != 2'd0;
  assign word            = word_queue[word_head];
  assign remaining_after = remaining & (remaining - 32'd1);
  assign push_last       = remaining_after == 32'd0;
  assign push_value      = word[{slot, 4'd0} +: 16];

  // one-hot lowest bit, encoded by OR trees
  logic [31:0] lowest;

  assign lowest = remaining ^ remaining_after;

  always_comb begin
    lowest_position = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (lowest[bit_index]) begin
        lowest_position = lowest_position | 5'(bit_index);
      end
    end
  end

  always_comb begin
    push       = 1'b0;
    push_empty = 1'b0;
    push_end   = 1'b0;
    word_pop   = 1'b0;
    if (word_valid && row_space) begin
      if (!in_data) begin
        word_pop   = 1'b1;
        push       = word[33] || (word[31:0] == 32'd0);
        push_end   = word[33];
        push_empty = !word[33];
      end else begin
        push     = 1'b1;
        word_pop = (slot == 2'd3) || push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_data <= 1'b0;
    end else if (word_valid && row_space) begin
      if (!in_data) begin
        in_data <= !word[33] && (word[31:0] != 32'd0);
      end else if (push_last) begin
        in_data <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && row_space) begin
      if (!in_data) begin
        remaining <= word[31:0];
        slot      <= 2'd0;
      end else begin
        remaining <= remaining_after;
        slot      <= slot + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Row queue, two entries
  // ==========================================================================
  typedef struct packed {
    logic        empty;
    logic        last_row;
    logic        batch_end;
    logic [4:0]  index;
    logic [15:0] value;
  } row_entry_t;

  row_entry_t [1:0] row_queue;
  logic [1:0]       row_count;
  logic             row_head;
  logic             row_tail;
  row_entry_t       push_entry;
  row_entry_t       head_entry;

  assign row_space = row_count != 2'd2;

  always_comb begin
    push_entry.empty     = push_empty;
    push_entry.last_row  = push_last;
    push_entry.batch_end = push_end;
    push_entry.index     = lowest_position;
    push_entry.value     = push_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 2'd0;
      row_head  <= 1'b0;
      row_tail  <= 1'b0;
    end else begin
      if (push) begin
        row_tail <= !row_tail;
      end
      if (row_pop) begin
        row_head <= !row_head;
      end
      row_count <= row_count + {1'b0, push} - {1'b0, row_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      row_queue[row_tail] <= push_entry;
    end
  end

  assign head_entry = row_queue[row_head];
  assign row_valid  = row_count != 2'd0;
  assign row_empty  = head_entry.empty;
  assign row_end    = head_entry.batch_end;
  assign row_index  = head_entry.index;
  assign row_value  = head_entry.value;
  assign row_last   = head_entry.last_row;

  assign busy = read_outstanding || word_valid || in_data || row_valid;

endmodule
