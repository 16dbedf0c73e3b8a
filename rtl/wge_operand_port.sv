// ============================================================================
// wge_operand_port.sv    Operand beat sequencing, zero detection and ready
// ============================================================================
module wge_operand_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  // operand port
  input  logic         opd_valid,
  output logic         opd_ready,
  input  logic [255:0] opd_data,
  input  logic         opd_last,

  // applied tile shape
  input  logic [5:0]   rows,
  input  logic [5:0]   cols,
  input  logic [7:0]   lane_mask,
  input  logic         shape_pending,

  // engine state
  input  logic         lanes_idle,
  input  logic         batch_drained,
  input  logic [1:0]   act_slot_free,
  input  logic [1:0]   grad_slot_free,
  output logic         busy,
  output logic         engine_empty,

  // beat to the compressors, data straight from opd_data
  output logic         act_load,
  output logic         grad_load,
  output logic         load_half,
  output logic         load_last,
  output logic         load_end,
  output logic [2:0]   load_lane,
  output logic [15:0]  load_mask,
  output logic         act_end
);

  // Cycles after reset before lane_busy is trusted: the reset reaches the
  // lanes' own registers and their busy flag returns through the feet.
  localparam logic [2:0] SETTLE_CYCLES   = 3'd7;
  localparam logic [5:0] MAX_OUTSTANDING = 6'd63;

  function automatic logic [2:0] lowest_lane(input logic [7:0] lanes);
    lowest_lane = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (lanes[k]) begin
        lowest_lane = 3'(k);
      end
    end
  endfunction

  // ==========================================================================
  // Lane clearing after reset
  // ==========================================================================
  logic [2:0] settle_count;
  logic       lanes_cleared;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count  <= 3'd0;
      lanes_cleared <= 1'b0;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 3'd1;
    end else if (lanes_idle) begin
      lanes_cleared <= 1'b1;
    end
  end

  // ==========================================================================
  // Beat sequence: activation beats, then each active lane's gradient beats
  // ==========================================================================
  logic       seq_act;
  logic       seq_half;
  logic [2:0] seq_lane;
  logic       seq_act_next;
  logic       seq_half_next;
  logic [2:0] seq_lane_next;

  logic       act_two_beats;
  logic       grad_two_beats;
  logic       vector_last;
  logic [7:0] lanes_above;
  logic       token_last;
  logic       accept;
  logic       batch_end;

  assign act_two_beats  = cols > 6'd16;
  assign grad_two_beats = rows > 6'd16;
  assign vector_last    = seq_half || !(seq_act ? act_two_beats : grad_two_beats);
  assign lanes_above    = lane_mask & ~((8'd2 << seq_lane) - 8'd1);
  assign token_last     = !seq_act && vector_last && (lanes_above == 8'd0);
  assign accept         = opd_valid && opd_ready;
  assign batch_end      = accept && token_last && opd_last;

  always_comb begin
    seq_act_next  = seq_act;
    seq_half_next = seq_half;
    seq_lane_next = seq_lane;
    if (accept) begin
      if (!vector_last) begin
        seq_half_next = 1'b1;
      end else begin
        seq_half_next = 1'b0;
        if (seq_act) begin
          seq_act_next  = 1'b0;
          seq_lane_next = lowest_lane(lane_mask);
        end else if (lanes_above != 8'd0) begin
          seq_lane_next = lowest_lane(lanes_above);
        end else begin
          seq_act_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_act  <= 1'b1;
      seq_half <= 1'b0;
      seq_lane <= 3'd0;
    end else begin
      seq_act  <= seq_act_next;
      seq_half <= seq_half_next;
      seq_lane <= seq_lane_next;
    end
  end

  // ==========================================================================
  // Zero detection and shape mask
  // ==========================================================================
  // A BF16 channel with a zero exponent field is +0, -0 or subnormal.
  logic [5:0] dimension;

  assign dimension = seq_act ? cols : rows;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      load_mask[c] = ({1'b0, seq_half, 4'(c)} < dimension) && (opd_data[16*c+7 +: 8] != 8'd0);
    end
  end

  assign act_load  = accept && seq_act;
  assign grad_load = accept && !seq_act;
  assign load_half = seq_half;
  assign load_last = vector_last;
  assign load_end  = token_last && opd_last;
  assign load_lane = seq_lane;
  assign act_end   = batch_end;

  // ==========================================================================
  // Batch accounting
  // ==========================================================================
  logic       mid_batch;
  logic       mid_batch_next;
  logic [5:0] outstanding;
  logic [5:0] outstanding_next;

  assign mid_batch_next   = accept ? !batch_end : mid_batch;
  assign outstanding_next = outstanding + 6'(batch_end) - 6'(batch_drained);

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_batch   <= 1'b0;
      outstanding <= 6'd0;
    end else begin
      mid_batch   <= mid_batch_next;
      outstanding <= outstanding_next;
    end
  end

  assign busy         = mid_batch || (outstanding != 6'd0);
  assign engine_empty = !busy && lanes_idle;

  // ==========================================================================
  // Ready for the next beat
  // ==========================================================================
  // The ready flop looks at the state after this edge: the slot that the next
  // beat goes to, and whether a pending shape holds the next batch back.
  logic slot_free;
  logic ready_next;

  assign slot_free  = seq_act_next ? act_slot_free[seq_half_next] : grad_slot_free[seq_half_next];
  assign ready_next = lanes_cleared && slot_free
                   && !(shape_pending && !mid_batch_next)
                   && (outstanding_next != MAX_OUTSTANDING);

  // port_rst is the reset one cycle ahead of rst, so that opd_ready is
  // already low on the edge where the logic behind it enters reset.
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      opd_ready <= 1'b0;
    end else begin
      opd_ready <= ready_next;
    end
  end

endmodule
