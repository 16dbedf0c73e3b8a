// ============================================================================
// wge_lane_formal.sv    Lane with free inputs for the lane proofs
// ============================================================================
// Every input is free in every cycle, with two constraints. The start:
// rst_n is low for the shortest low time from power-up, and the lane's rst_n
// register already holds that low level, as after any earlier edge with
// rst_n low. The senders: once a stream's ready is low, at most 8 more words
// arrive until it is high again, as the lane's flow control allows.
// Registers start with arbitrary values.
module wge_lane_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        act_valid,
  input logic [63:0] act_data,
  input logic        grd_valid,
  input logic [63:0] grd_data,
  input logic        ldr_ready,
  input logic [5:0]  cfg_rows,
  input logic [5:0]  cfg_cols,
  input logic        scan_en,
  input logic        test_mode,
  input logic [3:0]  scan_in
);

  localparam int RESET_MIN = 3;
  localparam int IN_FLIGHT = 8;

  logic        act_ready;
  logic        grd_ready;
  logic        ldr_valid;
  logic [31:0] ldr_data;
  logic        lane_busy;
  logic [3:0]  scan_out;

  wge_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_data  (act_data),
    .grd_valid (grd_valid),
    .grd_ready (grd_ready),
    .grd_data  (grd_data),
    .ldr_valid (ldr_valid),
    .ldr_ready (ldr_ready),
    .ldr_data  (ldr_data),
    .cfg_rows  (cfg_rows),
    .cfg_cols  (cfg_cols),
    .lane_busy (lane_busy),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Power-up reset
  logic [1:0] step = 2'd0;
  logic       first_step;

  assign first_step = step == 2'd0;

  always_ff @(posedge clk) begin
    if (step != 2'(RESET_MIN)) begin
      step <= step + 2'd1;
    end
  end

  always_comb begin
    if (step != 2'(RESET_MIN)) begin
      assume (!rst_n);
    end
    if (first_step) begin
      assume (!dut.rst_n_q);
    end
  end

  // Senders
  logic [3:0] act_late = 4'd0;
  logic [3:0] grd_late = 4'd0;

  always_ff @(posedge clk) begin
    if (act_ready || !rst_n) begin
      act_late <= 4'd0;
    end else if (act_valid) begin
      act_late <= act_late + 4'd1;
    end
    if (grd_ready || !rst_n) begin
      grd_late <= 4'd0;
    end else if (grd_valid) begin
      grd_late <= grd_late + 4'd1;
    end
  end

  always_comb begin
    if (act_valid && !act_ready && rst_n) begin
      assume (act_late < 4'(IN_FLIGHT));
    end
    if (grd_valid && !grd_ready && rst_n) begin
      assume (grd_late < 4'(IN_FLIGHT));
    end
  end

endmodule
