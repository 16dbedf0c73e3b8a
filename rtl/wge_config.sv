// ============================================================================
// wge_config.sv    Core-clock copy of the registers and tile shape
// ============================================================================
module wge_config (
  input  logic        clk,
  input  logic        rst,

  // register copy from the rp_clk domain, held while copy_req is high
  input  logic        copy_req,
  input  logic [5:0]  copy_rows,
  input  logic [5:0]  copy_cols,
  input  logic [7:0]  copy_lane_mask,
  input  logic [1:0]  copy_control,
  input  logic [15:0] copy_thermal,
  input  logic [15:0] copy_supply,
  input  logic        copy_clear_late,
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
  // The acknowledge (with the status snapshot) follows the capture by three
  // cycles, so that a shape the engine can take at once is applied before
  // the snapshot and reads back as applied.
  logic       req_seen;
  logic       capture;
  logic       holding;
  logic [1:0] hold_count;

  wge_sync u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (copy_req),
    .sync_out (req_seen)
  );

  assign capture = req_seen && !copy_ack && !holding;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_ack   <= 1'b0;
      holding    <= 1'b0;
      hold_count <= 2'd0;
    end else if (capture) begin
      holding    <= 1'b1;
      hold_count <= 2'd0;
    end else if (holding) begin
      hold_count <= hold_count + 2'd1;
      if (hold_count == 2'd2) begin
        holding  <= 1'b0;
        copy_ack <= 1'b1;
      end
    end else if (copy_ack && !req_seen) begin
      copy_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (holding && (hold_count == 2'd2)) begin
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
