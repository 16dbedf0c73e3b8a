// ============================================================================
// wge.sv    Weight-gradient engine: eight lanes around the shared top
// ============================================================================
module wge (
  input  logic         clk,
  input  logic         rst_n,

  // operand port
  input  logic         opd_valid,
  output logic         opd_ready,
  input  logic [255:0] opd_data,
  input  logic         opd_last,

  // drain port
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [255:0] drn_data,
  output logic         drn_last,

  // register port
  input  logic         rp_clk,
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  // throttle request
  output logic         thr_req,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  // rst_n is synchronised into each domain; every register behind it is
  // reset synchronously, except the two synchronisers of the register copy,
  // which the other domain's reset clears at once (wge_regs, wge_config).
  logic clk_rst_n_sync;
  logic clk_port_rst;
  logic clk_rst;
  logic rp_rst_n_sync;
  logic rp_rst;

  wge_sync u_clk_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (clk_rst_n_sync)
  );

  // The ports close on the synchroniser's output, a cycle before the
  // registered reset reaches the logic behind them.
  assign clk_port_rst = !clk_rst_n_sync;

  always_ff @(posedge clk) begin
    clk_rst <= clk_port_rst;
  end

  wge_sync u_rp_reset_sync (
    .clk      (rp_clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (rp_rst_n_sync)
  );

  assign rp_rst = !rp_rst_n_sync;

  // ==========================================================================
  // Register block (rp_clk) and its core-clock copy
  // ==========================================================================
  logic        copy_req;
  logic [5:0]  copy_rows;
  logic [5:0]  copy_cols;
  logic [7:0]  copy_lane_mask;
  logic [1:0]  copy_control;
  logic [15:0] copy_thermal;
  logic [15:0] copy_supply;
  logic        copy_clear_late;
  logic        copy_taken;
  logic        copy_ack;
  logic [23:0] status;
  logic [23:0] status_copy;

  wge_regs u_regs (
    .rp_clk          (rp_clk),
    .rst             (rp_rst),
    .core_rst        (clk_rst),
    .rp_req          (rp_req),
    .rp_we           (rp_we),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .copy_req        (copy_req),
    .copy_rows       (copy_rows),
    .copy_cols       (copy_cols),
    .copy_lane_mask  (copy_lane_mask),
    .copy_control    (copy_control),
    .copy_thermal    (copy_thermal),
    .copy_supply     (copy_supply),
    .copy_clear_late (copy_clear_late),
    .copy_taken      (copy_taken),
    .copy_ack        (copy_ack),
    .status_copy     (status_copy)
  );

  logic [5:0]  rows;
  logic [5:0]  cols;
  logic [7:0]  lane_mask;
  logic        shape_pending;
  logic        engine_empty;
  logic        sensor_enable;
  logic        throttle_enable;
  logic [15:0] thermal_limits;
  logic [15:0] supply_limits;
  logic        clear_late;

  wge_config u_config (
    .clk             (clk),
    .rst             (clk_rst),
    .reg_rst         (rp_rst),
    .copy_req        (copy_req),
    .copy_rows       (copy_rows),
    .copy_cols       (copy_cols),
    .copy_lane_mask  (copy_lane_mask),
    .copy_control    (copy_control),
    .copy_thermal    (copy_thermal),
    .copy_supply     (copy_supply),
    .copy_clear_late (copy_clear_late),
    .copy_taken      (copy_taken),
    .copy_ack        (copy_ack),
    .status          (status),
    .status_copy     (status_copy),
    .engine_empty    (engine_empty),
    .opd_ready       (opd_ready),
    .rows            (rows),
    .cols            (cols),
    .lane_mask       (lane_mask),
    .shape_pending   (shape_pending),
    .sensor_enable   (sensor_enable),
    .throttle_enable (throttle_enable),
    .thermal_limits  (thermal_limits),
    .supply_limits   (supply_limits),
    .clear_late      (clear_late)
  );

  // ==========================================================================
  // Sensor and throttle
  // ==========================================================================
  logic       cnv_clk;
  logic       sensor_en;
  logic       sensor_sel;
  logic [7:0] sensor_code;
  logic       sensor_done;
  logic       sensor_late;
  logic       thermal_tripped;
  logic       supply_tripped;
  logic [7:0] thermal_code;
  logic [7:0] supply_code;
  logic       thermal_valid;
  logic       supply_valid;

  wge_sensor_ctrl u_sensor_ctrl (
    .clk                  (clk),
    .rst                  (clk_rst),
    .test_mode            (test_mode),
    .sensor_enable        (sensor_enable),
    .throttle_enable      (throttle_enable),
    .thermal_trip_code    (thermal_limits[7:0]),
    .thermal_release_code (thermal_limits[15:8]),
    .supply_trip_code     (supply_limits[7:0]),
    .supply_release_code  (supply_limits[15:8]),
    .clear_late           (clear_late),
    .cnv_clk              (cnv_clk),
    .sensor_en            (sensor_en),
    .sensor_sel           (sensor_sel),
    .sensor_code          (sensor_code),
    .sensor_done          (sensor_done),
    .thr_req              (thr_req),
    .sensor_late          (sensor_late),
    .thermal_tripped      (thermal_tripped),
    .supply_tripped       (supply_tripped),
    .thermal_code         (thermal_code),
    .supply_code          (supply_code),
    .thermal_valid        (thermal_valid),
    .supply_valid         (supply_valid)
  );

  wge_sensor u_sensor (
    .CLK  (cnv_clk),
    .EN   (sensor_en),
    .SEL  (sensor_sel),
    .CODE (sensor_code),
    .DONE (sensor_done)
  );

  // ==========================================================================
  // Operand port and compressors
  // ==========================================================================
  logic        busy;
  logic        lanes_idle;
  logic        batch_drained;
  logic [1:0]  act_slot_free;
  logic [1:0]  grad_slot_free;
  logic        act_load;
  logic        grad_load;
  logic        load_half;
  logic        load_last;
  logic        load_end;
  logic [2:0]  load_lane;
  logic [15:0] load_mask;
  logic        act_end;

  wge_operand_port u_operand_port (
    .clk            (clk),
    .rst            (clk_rst),
    .port_rst       (clk_port_rst),
    .opd_valid      (opd_valid),
    .opd_ready      (opd_ready),
    .opd_data       (opd_data),
    .opd_last       (opd_last),
    .rows           (rows),
    .cols           (cols),
    .lane_mask      (lane_mask),
    .shape_pending  (shape_pending),
    .lanes_idle     (lanes_idle),
    .batch_drained  (batch_drained),
    .act_slot_free  (act_slot_free),
    .grad_slot_free (grad_slot_free),
    .busy           (busy),
    .engine_empty   (engine_empty),
    .act_load       (act_load),
    .grad_load      (grad_load),
    .load_half      (load_half),
    .load_last      (load_last),
    .load_end       (load_end),
    .load_lane      (load_lane),
    .load_mask      (load_mask),
    .act_end        (act_end)
  );

  logic [7:0]  act_ready_seen;
  logic [7:0]  grd_ready_seen;
  logic [7:0]  lane_busy_seen;
  logic [7:0]  act_send;
  logic [63:0] act_word;
  logic [7:0]  grd_send;
  logic [63:0] grd_word;

  wge_compressor #(
    .BROADCAST (1'b1)
  ) u_act_compressor (
    .clk        (clk),
    .rst        (clk_rst),
    .lane_mask  (lane_mask),
    .lane_ready (act_ready_seen),
    .load_valid (act_load),
    .load_half  (load_half),
    .load_last  (load_last),
    .load_end   (1'b0),
    .load_lane  (3'd0),
    .load_mask  (load_mask),
    .load_data  (opd_data),
    .end_in     (act_end),
    .slot_free  (act_slot_free),
    .out_send   (act_send),
    .out_word   (act_word)
  );

  wge_compressor #(
    .BROADCAST (1'b0)
  ) u_grad_compressor (
    .clk        (clk),
    .rst        (clk_rst),
    .lane_mask  (lane_mask),
    .lane_ready (grd_ready_seen),
    .load_valid (grad_load),
    .load_half  (load_half),
    .load_last  (load_last),
    .load_end   (load_end),
    .load_lane  (load_lane),
    .load_mask  (load_mask),
    .load_data  (opd_data),
    .end_in     (1'b0),
    .slot_free  (grad_slot_free),
    .out_send   (grd_send),
    .out_word   (grd_word)
  );

  assign lanes_idle = lane_busy_seen == 8'd0;

  // ==========================================================================
  // Drain collector
  // ==========================================================================
  logic [7:0]       lane_ldr_valid;
  logic [7:0]       lane_ldr_ready;
  logic [7:0][31:0] lane_ldr_data;

  wge_drain u_drain (
    .clk           (clk),
    .rst           (clk_rst),
    .port_rst      (clk_port_rst),
    .rows          (rows),
    .cols          (cols),
    .lane_mask     (lane_mask),
    .ldr_valid     (lane_ldr_valid),
    .ldr_data      (lane_ldr_data),
    .ldr_ready     (lane_ldr_ready),
    .drn_valid     (drn_valid),
    .drn_ready     (drn_ready),
    .drn_data      (drn_data),
    .drn_last      (drn_last),
    .batch_drained (batch_drained)
  );

  // ==========================================================================
  // Status for the register block
  // ==========================================================================
  assign status = {supply_code, thermal_code, supply_valid, thermal_valid,
                   supply_tripped, thermal_tripped, thr_req, sensor_late,
                   busy, shape_pending};

  // ==========================================================================
  // Lanes and their port registers
  // ==========================================================================
  // Each top scan chain k runs through lane k's four chains in order.
  logic [7:0]       lane_rst_n;
  logic [7:0]       lane_act_valid;
  logic [7:0]       lane_act_ready;
  logic [7:0][63:0] lane_act_data;
  logic [7:0]       lane_grd_valid;
  logic [7:0]       lane_grd_ready;
  logic [7:0][63:0] lane_grd_data;
  logic [7:0]       lane_busy;
  logic [7:0][3:0]  lane_scan_out;

  wge_foot u_foot0 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[0]),
    .act_word       (act_word),
    .grd_send       (grd_send[0]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[0]),
    .act_valid      (lane_act_valid[0]),
    .act_data       (lane_act_data[0]),
    .act_ready      (lane_act_ready[0]),
    .grd_valid      (lane_grd_valid[0]),
    .grd_data       (lane_grd_data[0]),
    .grd_ready      (lane_grd_ready[0]),
    .lane_busy      (lane_busy[0]),
    .act_ready_seen (act_ready_seen[0]),
    .grd_ready_seen (grd_ready_seen[0]),
    .lane_busy_seen (lane_busy_seen[0])
  );

  wge_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .act_valid (lane_act_valid[0]),
    .act_ready (lane_act_ready[0]),
    .act_data  (lane_act_data[0]),
    .grd_valid (lane_grd_valid[0]),
    .grd_ready (lane_grd_ready[0]),
    .grd_data  (lane_grd_data[0]),
    .ldr_valid (lane_ldr_valid[0]),
    .ldr_ready (lane_ldr_ready[0]),
    .ldr_data  (lane_ldr_data[0]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[0][2:0], scan_in[0]}),
    .scan_out  (lane_scan_out[0])
  );

  wge_foot u_foot1 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[1]),
    .act_word       (act_word),
    .grd_send       (grd_send[1]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[1]),
    .act_valid      (lane_act_valid[1]),
    .act_data       (lane_act_data[1]),
    .act_ready      (lane_act_ready[1]),
    .grd_valid      (lane_grd_valid[1]),
    .grd_data       (lane_grd_data[1]),
    .grd_ready      (lane_grd_ready[1]),
    .lane_busy      (lane_busy[1]),
    .act_ready_seen (act_ready_seen[1]),
    .grd_ready_seen (grd_ready_seen[1]),
    .lane_busy_seen (lane_busy_seen[1])
  );

  wge_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .act_valid (lane_act_valid[1]),
    .act_ready (lane_act_ready[1]),
    .act_data  (lane_act_data[1]),
    .grd_valid (lane_grd_valid[1]),
    .grd_ready (lane_grd_ready[1]),
    .grd_data  (lane_grd_data[1]),
    .ldr_valid (lane_ldr_valid[1]),
    .ldr_ready (lane_ldr_ready[1]),
    .ldr_data  (lane_ldr_data[1]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[1][2:0], scan_in[1]}),
    .scan_out  (lane_scan_out[1])
  );

  wge_foot u_foot2 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[2]),
    .act_word       (act_word),
    .grd_send       (grd_send[2]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[2]),
    .act_valid      (lane_act_valid[2]),
    .act_data       (lane_act_data[2]),
    .act_ready      (lane_act_ready[2]),
    .grd_valid      (lane_grd_valid[2]),
    .grd_data       (lane_grd_data[2]),
    .grd_ready      (lane_grd_ready[2]),
    .lane_busy      (lane_busy[2]),
    .act_ready_seen (act_ready_seen[2]),
    .grd_ready_seen (grd_ready_seen[2]),
    .lane_busy_seen (lane_busy_seen[2])
  );

  wge_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .act_valid (lane_act_valid[2]),
    .act_ready (lane_act_ready[2]),
    .act_data  (lane_act_data[2]),
    .grd_valid (lane_grd_valid[2]),
    .grd_ready (lane_grd_ready[2]),
    .grd_data  (lane_grd_data[2]),
    .ldr_valid (lane_ldr_valid[2]),
    .ldr_ready (lane_ldr_ready[2]),
    .ldr_data  (lane_ldr_data[2]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[2][2:0], scan_in[2]}),
    .scan_out  (lane_scan_out[2])
  );

  wge_foot u_foot3 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[3]),
    .act_word       (act_word),
    .grd_send       (grd_send[3]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[3]),
    .act_valid      (lane_act_valid[3]),
    .act_data       (lane_act_data[3]),
    .act_ready      (lane_act_ready[3]),
    .grd_valid      (lane_grd_valid[3]),
    .grd_data       (lane_grd_data[3]),
    .grd_ready      (lane_grd_ready[3]),
    .lane_busy      (lane_busy[3]),
    .act_ready_seen (act_ready_seen[3]),
    .grd_ready_seen (grd_ready_seen[3]),
    .lane_busy_seen (lane_busy_seen[3])
  );

  wge_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .act_valid (lane_act_valid[3]),
    .act_ready (lane_act_ready[3]),
    .act_data  (lane_act_data[3]),
    .grd_valid (lane_grd_valid[3]),
    .grd_ready (lane_grd_ready[3]),
    .grd_data  (lane_grd_data[3]),
    .ldr_valid (lane_ldr_valid[3]),
    .ldr_ready (lane_ldr_ready[3]),
    .ldr_data  (lane_ldr_data[3]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[3][2:0], scan_in[3]}),
    .scan_out  (lane_scan_out[3])
  );

  wge_foot u_foot4 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[4]),
    .act_word       (act_word),
    .grd_send       (grd_send[4]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[4]),
    .act_valid      (lane_act_valid[4]),
    .act_data       (lane_act_data[4]),
    .act_ready      (lane_act_ready[4]),
    .grd_valid      (lane_grd_valid[4]),
    .grd_data       (lane_grd_data[4]),
    .grd_ready      (lane_grd_ready[4]),
    .lane_busy      (lane_busy[4]),
    .act_ready_seen (act_ready_seen[4]),
    .grd_ready_seen (grd_ready_seen[4]),
    .lane_busy_seen (lane_busy_seen[4])
  );

  wge_lane u_lane4 (
    .clk       (clk),
    .rst_n     (lane_rst_n[4]),
    .act_valid (lane_act_valid[4]),
    .act_ready (lane_act_ready[4]),
    .act_data  (lane_act_data[4]),
    .grd_valid (lane_grd_valid[4]),
    .grd_ready (lane_grd_ready[4]),
    .grd_data  (lane_grd_data[4]),
    .ldr_valid (lane_ldr_valid[4]),
    .ldr_ready (lane_ldr_ready[4]),
    .ldr_data  (lane_ldr_data[4]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[4][2:0], scan_in[4]}),
    .scan_out  (lane_scan_out[4])
  );

  wge_foot u_foot5 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[5]),
    .act_word       (act_word),
    .grd_send       (grd_send[5]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[5]),
    .act_valid      (lane_act_valid[5]),
    .act_data       (lane_act_data[5]),
    .act_ready      (lane_act_ready[5]),
    .grd_valid      (lane_grd_valid[5]),
    .grd_data       (lane_grd_data[5]),
    .grd_ready      (lane_grd_ready[5]),
    .lane_busy      (lane_busy[5]),
    .act_ready_seen (act_ready_seen[5]),
    .grd_ready_seen (grd_ready_seen[5]),
    .lane_busy_seen (lane_busy_seen[5])
  );

  wge_lane u_lane5 (
    .clk       (clk),
    .rst_n     (lane_rst_n[5]),
    .act_valid (lane_act_valid[5]),
    .act_ready (lane_act_ready[5]),
    .act_data  (lane_act_data[5]),
    .grd_valid (lane_grd_valid[5]),
    .grd_ready (lane_grd_ready[5]),
    .grd_data  (lane_grd_data[5]),
    .ldr_valid (lane_ldr_valid[5]),
    .ldr_ready (lane_ldr_ready[5]),
    .ldr_data  (lane_ldr_data[5]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[5][2:0], scan_in[5]}),
    .scan_out  (lane_scan_out[5])
  );

  wge_foot u_foot6 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[6]),
    .act_word       (act_word),
    .grd_send       (grd_send[6]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[6]),
    .act_valid      (lane_act_valid[6]),
    .act_data       (lane_act_data[6]),
    .act_ready      (lane_act_ready[6]),
    .grd_valid      (lane_grd_valid[6]),
    .grd_data       (lane_grd_data[6]),
    .grd_ready      (lane_grd_ready[6]),
    .lane_busy      (lane_busy[6]),
    .act_ready_seen (act_ready_seen[6]),
    .grd_ready_seen (grd_ready_seen[6]),
    .lane_busy_seen (lane_busy_seen[6])
  );

  wge_lane u_lane6 (
    .clk       (clk),
    .rst_n     (lane_rst_n[6]),
    .act_valid (lane_act_valid[6]),
    .act_ready (lane_act_ready[6]),
    .act_data  (lane_act_data[6]),
    .grd_valid (lane_grd_valid[6]),
    .grd_ready (lane_grd_ready[6]),
    .grd_data  (lane_grd_data[6]),
    .ldr_valid (lane_ldr_valid[6]),
    .ldr_ready (lane_ldr_ready[6]),
    .ldr_data  (lane_ldr_data[6]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[6][2:0], scan_in[6]}),
    .scan_out  (lane_scan_out[6])
  );

  wge_foot u_foot7 (
    .clk            (clk),
    .rst            (clk_rst),
    .act_send       (act_send[7]),
    .act_word       (act_word),
    .grd_send       (grd_send[7]),
    .grd_word       (grd_word),
    .lane_rst_n     (lane_rst_n[7]),
    .act_valid      (lane_act_valid[7]),
    .act_data       (lane_act_data[7]),
    .act_ready      (lane_act_ready[7]),
    .grd_valid      (lane_grd_valid[7]),
    .grd_data       (lane_grd_data[7]),
    .grd_ready      (lane_grd_ready[7]),
    .lane_busy      (lane_busy[7]),
    .act_ready_seen (act_ready_seen[7]),
    .grd_ready_seen (grd_ready_seen[7]),
    .lane_busy_seen (lane_busy_seen[7])
  );

  wge_lane u_lane7 (
    .clk       (clk),
    .rst_n     (lane_rst_n[7]),
    .act_valid (lane_act_valid[7]),
    .act_ready (lane_act_ready[7]),
    .act_data  (lane_act_data[7]),
    .grd_valid (lane_grd_valid[7]),
    .grd_ready (lane_grd_ready[7]),
    .grd_data  (lane_grd_data[7]),
    .ldr_valid (lane_ldr_valid[7]),
    .ldr_ready (lane_ldr_ready[7]),
    .ldr_data  (lane_ldr_data[7]),
    .cfg_rows  (rows),
    .cfg_cols  (cols),
    .lane_busy (lane_busy[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({lane_scan_out[7][2:0], scan_in[7]}),
    .scan_out  (lane_scan_out[7])
  );

  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign scan_out[k] = lane_scan_out[k][3];
  end

endmodule
