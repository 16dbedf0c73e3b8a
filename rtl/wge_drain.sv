// ============================================================================
// wge_drain.sv    Collects the lanes' drain words into drain port beats
// ============================================================================
module wge_drain (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic [5:0]       rows,
  input  logic [5:0]       cols,
  input  logic [7:0]       lane_mask,

  // lane drain words
  input  logic [7:0]       ldr_valid,
  input  logic [7:0][31:0] ldr_data,
  output logic [7:0]       ldr_ready,

  // drain port
  output logic             drn_valid,
  input  logic             drn_ready,
  output logic [255:0]     drn_data,
  output logic             drn_last,
  output logic             batch_drained
);

  // Fourteen words a lane: the lane's eight in flight, one landing on the
  // edge where ready falls, and five for the lane's five-edge turnaround from
  // ready rising to its next word, so that a paused lane leaves no gap.
  localparam int DEPTH        = 14;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Per-lane queues with a shared read pointer
  // ==========================================================================
  logic                    take;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [DEPTH-1:0]        read_select;
  logic [7:0]              head_valid;
  logic [7:0][31:0]        head_data;

  assign read_pointer_next = !take ? read_pointer
                           : (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0
                           : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_next;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      read_select[i] = read_pointer == POINTER_BITS'(i);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane
    wge_drain_fifo #(
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk               (clk),
      .rst               (rst),
      .active            (lane_mask[k]),
      .in_valid          (ldr_valid[k]),
      .in_data           (ldr_data[k]),
      .in_ready          (ldr_ready[k]),
      .pop               (take && lane_mask[k]),
      .read_pointer_next (read_pointer_next),
      .read_select       (read_select),
      .out_valid         (head_valid[k]),
      .out_data          (head_data[k])
    );
  end

  // ==========================================================================
  // Beat assembly in row-major order
  // ==========================================================================
  // A beat leaves once every active lane has its word. The queues of
  // inactive lanes give zero.
  logic [4:0] row;
  logic [4:0] col;
  logic       row_end;
  logic       tile_end;

  assign take     = (&(head_valid | ~lane_mask)) && (!drn_valid || drn_ready);
  assign row_end  = {1'b0, col} == cols - 6'd1;
  assign tile_end = row_end && ({1'b0, row} == rows - 6'd1);

  // drn_valid falls one cycle ahead of the reset of the logic behind it
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      drn_valid <= 1'b0;
      drn_last  <= 1'b0;
      row       <= 5'd0;
      col       <= 5'd0;
    end else if (take) begin
      drn_valid <= 1'b1;
      drn_last  <= tile_end;
      col       <= row_end ? 5'd0 : col + 5'd1;
      row       <= tile_end ? 5'd0 : row + 5'(row_end);
    end else if (drn_ready) begin
      drn_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < 8; k++) begin
        drn_data[32*k +: 32] <= head_data[k];
      end
    end
  end

  assign batch_drained = drn_valid && drn_ready && drn_last;

endmodule
