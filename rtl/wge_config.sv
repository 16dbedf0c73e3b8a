// ============================================================================
// wge_config.sv    Core-clock copy of the registers and tile shape
// ============================================================================
module wge_config (
  input  logic        clk,
  input  logic        rst,
  // the rp_clk domain's reset, which clears the request synchroniser
  input  logic        reg_rst,

  // register copy from the rp_clk domain, held while copy_req is high
  input  logic        copy_req,
  input  logic [5:0]  copy_rows,
  input  logic [5:0]  copy_cols,
  input  logic [7:0]  copy_lane_mask,
  input  logic [1:0]  copy_control,
  input  logic [15:0] copy_thermal,
  input  logic [15:0] copy_supply,
  input  logic        copy_clear_late,
  output logic        copy_taken,
  output logic        copy_ack,

  // status copy to the rp_clk domain, held while copy_ack is high
  input  logic [23:0] status,
  output logic [23:0] status_copy,

  // applied tile shape
  input  logic        engine_empty,
  input  logic        opd_ready,
  output logic [5:0]  rows,
  output logic [5:0]  cols,
  output logic [7:0]  lane_mask,
  output logic        shape_pending,

  // settings that apply on arrival
  output logic        sensor_enable,
  output logic        throttle_enable,
  output logic [15:0] thermal_limits,
  output logic [15:0] supply_limits,
  output logic        clear_late
);

  // ==========================================================================
  // Four-phase handshake, receiving side
  // ==========================================================================
  // The acknowledge has two levels. copy_taken rises on the edge that takes
  // a copy, and copy_ack three cycles later with the status snapshot, so
  // that a shape the engine can take at once is applied before the snapshot
  // and reads back as applied. Both fall once the request has fallen. A copy
  // that is taken but not yet acknowledged is thus never hidden from the
  // register side, which starts the next copy only when both are low. This
  // domain's reset lowers both and also clears the register side's
  // synchroniser of them at once (wge_regs), so a copy lost to it is never
  // acknowledged. In the same way the register side's reset clears the
  // request synchroniser here at once, also with clk stopped, so that a
  // request synchronised before that reset is never taken for the next one.
  logic       req_meta;
  logic       req_seen;
  logic       capture;
  logic [1:0] hold_count;

  always_ff @(posedge clk or posedge reg_rst) begin
    if (reg_rst) begin
      req_meta <= 1'b0;
      req_seen <= 1'b0;
    end else if (rst) begin
      req_meta <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_meta <= copy_req;
      req_seen <= req_meta;
    end
  end

  assign capture = req_seen && !copy_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_taken <= 1'b0;
      copy_ack   <= 1'b0;
      hold_count <= 2'd0;
    end else if (capture) begin
      copy_taken <= 1'b1;
      hold_count <= 2'd0;
    end else if (copy_taken && !copy_ack) begin
      hold_count <= hold_count + 2'd1;
      if (hold_count == 2'd2) begin
        copy_ack <= 1'b1;
      end
    end else if (copy_ack && !req_seen) begin
      copy_taken <= 1'b0;
      copy_ack   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_taken && !copy_ack && (hold_count == 2'd2)) begin
      status_copy <= status;
    end
  end

  // ==========================================================================
  // Received registers
  // ==========================================================================
  logic [5:0] copy_rows_q;
  logic [5:0] copy_cols_q;
  logic [7:0] copy_lane_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_rows_q      <= 6'd32;
      copy_cols_q      <= 6'd32;
      copy_lane_mask_q <= 8'hFF;
      sensor_enable    <= 1'b0;
      throttle_enable  <= 1'b0;
      thermal_limits   <= 16'h7F7F;
      supply_limits    <= 16'h8080;
      clear_late       <= 1'b0;
    end else begin
      clear_late <= capture && copy_clear_late;
      if (capture) begin
        copy_rows_q      <= copy_rows;
        copy_cols_q      <= copy_cols;
        copy_lane_mask_q <= copy_lane_mask;
        sensor_enable    <= copy_control[0];
        throttle_enable  <= copy_control[1];
        thermal_limits   <= copy_thermal;
        supply_limits    <= copy_supply;
      end
    end
  end

  // ==========================================================================
  // Tile shape, applied only while the engine is empty
  // ==========================================================================
  // opd_ready is already low when the shape changes, so no beat is taken
  // under the old shape on the edge that applies the new one.
  logic apply;

  assign shape_pending = {copy_rows_q, copy_cols_q, copy_lane_mask_q} != {rows, cols, lane_mask};
  assign apply         = shape_pending && engine_empty && !opd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows      <= 6'd32;
      cols      <= 6'd32;
      lane_mask <= 8'hFF;
    end else if (apply) begin
      rows      <= copy_rows_q;
      cols      <= copy_cols_q;
      lane_mask <= copy_lane_mask_q;
    end
  end

endmodule
