// ============================================================================
// wge_lane_drain.sv    Clears the banks after reset and drains the tile
// ============================================================================
module wge_lane_drain (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  cfg_rows,
  input  logic [5:0]  cfg_cols,
  input  logic        ldr_ready,
  input  logic        start,
  output logic        done,
  output logic        clearing,

  // bank requests, registered by the crossbar
  output logic        drain_rd,
  output logic [1:0]  drain_bank,
  output logic [6:0]  drain_word,
  output logic        drain_half,
  output logic        clear_wr,
  output logic [6:0]  clear_word,
  input  logic [31:0] drain_data,

  // drain port, registered at the lane edge
  output logic        ldr_valid_next,
  output logic [31:0] ldr_data_next,
  output logic        busy
);

  // ==========================================================================
  // Clear after reset: zero every word of every bank
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b1;
      clear_word <= 7'd0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
      if (clear_word == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_wr = clearing;

  // ==========================================================================
  // Drain in row-major order, zero written behind each read
  // ==========================================================================
  logic       active;
  logic [4:0] row;
  logic [4:0] col;
  logic       row_end;
  logic       tile_end;

  assign drain_rd   = active && ldr_ready;
  assign row_end    = {1'b0, col} == cfg_cols - 6'd1;
  assign tile_end   = row_end && ({1'b0, row} == cfg_rows - 6'd1);
  assign done       = drain_rd && tile_end;
  assign drain_bank = col[2:1];
  assign drain_word = {row, col[4:3]};
  assign drain_half = col[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row <= 5'd0;
      col <= 5'd0;
    end else if (drain_rd) begin
      if (row_end) begin
        row <= row + 5'd1;
        col <= 5'd0;
      end else begin
        col <= col + 5'd1;
      end
    end
  end

  // read in flight, then the word on the bank's output
  logic bank_read;
  logic bank_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= 1'b0;
      bank_data <= 1'b0;
    end else begin
      bank_read <= drain_rd;
      bank_data <= bank_read;
    end
  end

  assign ldr_valid_next = bank_data;
  assign ldr_data_next  = drain_data;
  assign busy           = clearing || active || bank_read || bank_data;

endmodule
