// ============================================================================
// wge_lane_crossbar.sv    Routes product slots to the four accumulator banks
// ============================================================================
module wge_lane_crossbar #(
  parameter int PRODUCTS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // issued group in stage M1
  input  logic [PRODUCTS-1:0]           m1_valid,
  input  logic [4:0]                    m1_row,
  input  logic [PRODUCTS-1:0][4:0]      m1_col,

  // later stages, for the hazard check and the datapath enables
  output logic [2:0][PRODUCTS-1:0]      flight_valid,
  output logic [2:0][4:0]               flight_row,
  output logic [2:0][PRODUCTS-1:0][4:0] flight_col,
  output logic [PRODUCTS-1:0]           m2_valid,
  output logic [PRODUCTS-1:0]           a1_valid,
  output logic [PRODUCTS-1:0]           a2_valid,

  // bank words to the adders (A1) and their sums back (end of A3)
  output logic [PRODUCTS-1:0][31:0]     a1_accumulator,
  input  logic [PRODUCTS-1:0][31:0]     a3_sum,

  // drain and clear
  input  logic                          drain_rd,
  input  logic [1:0]                    drain_bank,
  input  logic [6:0]                    drain_word,
  input  logic                          drain_half,
  input  logic                          clear_wr,
  input  logic [6:0]                    clear_word,
  output logic [31:0]                   drain_data,
  output logic                          pipeline_empty
);

  localparam int BANKS = 4;

  // ==========================================================================
  // Group tags through M2, A1, A2 and A3
  // ==========================================================================
  logic [PRODUCTS-1:0]      a3_valid;
  logic [4:0]               m2_row;
  logic [4:0]               a1_row;
  logic [4:0]               a2_row;
  logic [4:0]               a3_row;
  logic [PRODUCTS-1:0][4:0] m2_col;
  logic [PRODUCTS-1:0][4:0] a1_col;
  logic [PRODUCTS-1:0][4:0] a2_col;
  logic [PRODUCTS-1:0][4:0] a3_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= '0;
      a1_valid <= '0;
      a2_valid <= '0;
      a3_valid <= '0;
    end else begin
      m2_valid <= m1_valid;
      a1_valid <= m2_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid[0]) begin
      m2_row <= m1_row;
      m2_col <= m1_col;
    end
    if (m2_valid[0]) begin
      a1_row <= m2_row;
      a1_col <= m2_col;
    end
    if (a1_valid[0]) begin
      a2_row <= a1_row;
      a2_col <= a1_col;
    end
    if (a2_valid[0]) begin
      a3_row <= a2_row;
      a3_col <= a2_col;
    end
  end

  assign flight_valid = {a2_valid, a1_valid, m2_valid};
  assign flight_row   = {a2_row, a1_row, m2_row};
  assign flight_col   = {a2_col, a1_col, m2_col};

  // ==========================================================================
  // Bank port registers
  // ==========================================================================
  logic [BANKS-1:0]       bank_rd_en;
  logic [BANKS-1:0][6:0]  bank_rd_addr;
  logic [BANKS-1:0][63:0] bank_rd_data;
  logic [BANKS-1:0]       bank_wr_en;
  logic [BANKS-1:0][6:0]  bank_wr_addr;
  logic [BANKS-1:0][63:0] bank_wr_data;
  logic [BANKS-1:0][1:0]  bank_wr_half;

  logic [BANKS-1:0]       rd_en_next;
  logic [BANKS-1:0][6:0]  rd_addr_next;
  logic [BANKS-1:0]       wr_en_next;
  logic [BANKS-1:0][6:0]  wr_addr_next;
  logic [BANKS-1:0][63:0] wr_data_next;
  logic [BANKS-1:0][1:0]  wr_half_next;

  // bank, word and half of each slot in M1 and A3
  logic [PRODUCTS-1:0][1:0] read_bank;
  logic [PRODUCTS-1:0][6:0] read_word;
  logic [PRODUCTS-1:0][1:0] write_bank;
  logic [PRODUCTS-1:0][6:0] write_word;
  logic [PRODUCTS-1:0]      write_half;

  for (genvar m = 0; m < PRODUCTS; m++) begin : g_place
    assign read_bank[m]  = m1_col[m][2:1];
    assign read_word[m]  = {m1_row, m1_col[m][4:3]};
    assign write_bank[m] = a3_col[m][2:1];
    assign write_word[m] = {a3_row, a3_col[m][4:3]};
    assign write_half[m] = a3_col[m][0];
  end

  // Read routing in M1. Products of a group that share a bank share its
  // word, so the addresses of all slots on a bank can be ORed together.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_en_next[b]   = drain_rd && (drain_bank == 2'(b));
      rd_addr_next[b] = rd_en_next[b] ? drain_word : 7'd0;
      for (int m = 0; m < PRODUCTS; m++) begin
        if (m1_valid[m] && (read_bank[m] == 2'(b))) begin
          rd_en_next[b]   = 1'b1;
          rd_addr_next[b] = rd_addr_next[b] | read_word[m];
        end
      end
    end
  end

  // Write merge in A3: the two halves of a word may come from two slots
  for (genvar b = 0; b < BANKS; b++) begin : g_merge
    logic        drain_here;
    logic [31:0] sum_low;
    logic [31:0] sum_high;

    assign drain_here = drain_rd && (drain_bank == 2'(b));

    always_comb begin
      wr_en_next[b]   = clear_wr || drain_here;
      wr_addr_next[b] = clear_wr ? clear_word : (drain_here ? drain_word : 7'd0);
      wr_half_next[b] = clear_wr ? 2'b11 : (drain_here ? {drain_half, !drain_half} : 2'b00);
      sum_low         = 32'd0;
      sum_high        = 32'd0;
      for (int m = 0; m < PRODUCTS; m++) begin
        if (a3_valid[m] && (write_bank[m] == 2'(b))) begin
          wr_en_next[b]   = 1'b1;
          wr_addr_next[b] = wr_addr_next[b] | write_word[m];
          if (write_half[m]) begin
            sum_high           = sum_high | a3_sum[m];
            wr_half_next[b][1] = 1'b1;
          end else begin
            sum_low            = sum_low | a3_sum[m];
            wr_half_next[b][0] = 1'b1;
          end
        end
      end
      wr_data_next[b] = {sum_high, sum_low};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_en <= '0;
      bank_wr_en <= '0;
    end else begin
      bank_rd_en <= rd_en_next;
      bank_wr_en <= wr_en_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rd_en_next[b]) begin
        bank_rd_addr[b] <= rd_addr_next[b];
      end
      if (wr_en_next[b]) begin
        bank_wr_addr[b] <= wr_addr_next[b];
        bank_wr_data[b] <= wr_data_next[b];
        bank_wr_half[b] <= wr_half_next[b];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wge_bank_ram u_bank (
      .clk     (clk),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (bank_rd_addr[b]),
      .rd_data (bank_rd_data[b]),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (bank_wr_addr[b]),
      .wr_data (bank_wr_data[b]),
      .wr_mask ({{32{bank_wr_half[b][1]}}, {32{bank_wr_half[b][0]}}})
    );
  end

  // ==========================================================================
  // Words back to the slots (A1) and to the drain
  // ==========================================================================
  // One-hot half-word selects, registered in M2, keep the bank's output path
  // to the adders at two gate levels.
  logic [PRODUCTS-1:0][7:0] a1_select;

  for (genvar m = 0; m < PRODUCTS; m++) begin : g_return
    always_ff @(posedge clk) begin
      if (m2_valid[m]) begin
        a1_select[m] <= 8'd1 << m2_col[m][2:0];
      end
    end

    always_comb begin
      a1_accumulator[m] = 32'd0;
      for (int half = 0; half < 2 * BANKS; half++) begin
        logic [63:0] word;
        word = bank_rd_data[half / 2];
        if (a1_select[m][half]) begin
          a1_accumulator[m] = a1_accumulator[m] | word[32 * (half % 2) +: 32];
        end
      end
    end
  end

  logic [1:0] drain_bank_read;
  logic       drain_half_read;
  logic [1:0] drain_bank_data;
  logic       drain_half_data;

  always_ff @(posedge clk) begin
    if (drain_rd) begin
      drain_bank_read <= drain_bank;
      drain_half_read <= drain_half;
    end
    drain_bank_data <= drain_bank_read;
    drain_half_data <= drain_half_read;
  end

  logic [63:0] drain_word_data;

  assign drain_word_data = bank_rd_data[drain_bank_data];
  assign drain_data      = drain_half_data ? drain_word_data[63:32] : drain_word_data[31:0];

  assign pipeline_empty = (m1_valid == '0) && (m2_valid == '0) && (a1_valid == '0)
                       && (a2_valid == '0) && (a3_valid == '0) && (bank_wr_en == '0);

endmodule
